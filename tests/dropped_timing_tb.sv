// Directed test of STATUS bit dropped

`timescale 1ns / 1ps

module dropped_timing_tb;

  localparam logic [6:0] ADDRESS_CONTROL = 7'h01;
  localparam logic [6:0] ADDRESS_STATUS = 7'h02;
  localparam int STATUS_DROPPED = 5;
  localparam real CLK_PERIOD_NS = 8.5;
  localparam real HOST_PERIOD_NS = 10.0;
  localparam real HOST_OUTPUT_DELAY_NS = 1.0;
  localparam real SPI_HALF_PERIOD_NS = 25.0;
  localparam real SPI_SELECT_LEAD_NS = 25.0;
  localparam real SPI_SELECT_GAP_NS = 50.0;
  localparam int RESET_CYCLES = 32;

  // Cycles after which the bit must still read 1
  localparam int HOLD_CYCLES = 100;

  // Chip pins
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic host_clk = 1'b0;
  logic host_valid = 1'b0;
  logic [15:0] host_data = 16'h0000;
  wire host_ready;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  wire scan_out;
  wire dac_clk;
  wire dac_valid;
  wire [15:0] dac_x;
  wire [15:0] dac_y;
  wire [7:0] dac_dwell;

  pipsissewa dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (1'b0),
    .scan_out   (scan_out),
    .host_clk   (host_clk),
    .host_valid (host_valid),
    .host_data  (host_data),
    .host_ready (host_ready),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .dac_clk    (dac_clk),
    .dac_valid  (dac_valid),
    .dac_x      (dac_x),
    .dac_y      (dac_y),
    .dac_dwell  (dac_dwell),
    .dac_ready  (1'b1)
  );

  // Probes inside the design
  // The decomposer's primitive handshake, and the STATUS value that the
  // SPI read multiplexer selects and a read's sample edge loads
  wire probe_valid = dut.core.decomposer.primitive_valid;
  wire probe_ready = dut.core.decomposer.primitive_ready;
  wire [127:0] probe_data = dut.core.decomposer.primitive_data;
  wire [15:0] probe_status = dut.core.registers.status_value;
  wire probe_read_strobe = dut.core.registers.read_strobe;
  wire [6:0] probe_read_address = dut.core.registers.read_address;

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #3.3;
    forever #(HOST_PERIOD_NS / 2.0) host_clk = ~host_clk;
  end

  int misses = 0;
  int expect_offset = 1;

  function automatic void miss(string message);
    misses = misses + 1;
    $display("dropped_timing: MISS at %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void say(string message);
    $display("dropped_timing: %s", message);
  endfunction

  // Primitives
  function automatic logic [127:0] open_field(logic [7:0] set_number);
    return {4'd1, 116'h5A5A_1234_0F0F_CAFE_7766_55, set_number};
  endfunction

  function automatic logic [127:0] close_field();
    return {4'd2, 124'h3C3C_0001_FFFF_1357_9BDF_2468_ACE};
  endfunction

  function automatic logic [127:0] other_type(logic [3:0] kind);
    return {kind, 124'h0123_4567_89AB_CDEF_FEDC_BA98_765};
  endfunction

  function automatic logic [127:0] trapezoid(int y_bottom, int y_top, int x_left, int x_right, int size);
    return {4'd0, 12'd0, 8'h4D, 8'(size), 16'd0, 16'd0, 16'(x_right), 16'(x_left), 16'(y_top), 16'(y_bottom)};
  endfunction

  // Cycle monitor
  // Each clk cycle is judged at its falling edge, half a cycle from either
  // rising edge: the handshake seen then is taken at the rising edge that
  // ends the cycle, and the STATUS value seen then is what a read whose
  // sample strobe falls in this cycle loads.
  longint cycle = 0;
  bit monitor_armed = 1'b0;
  bit field_open = 1'b0;
  bit dropped_expected = 1'b0;
  longint drop_cycle = -1;
  int drops_seen = 0;
  int cycles_at_one = 0;
  longint strobe_cycle = -1;

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin : monitor
    bit drops;
    logic [3:0] kind;
    if (monitor_armed) begin

      // A primitive taken at the end of this cycle
      if (probe_valid === 1'b1 && probe_ready === 1'b1) begin
        kind = probe_data[127:124];
        drops = 1'b0;
        case (kind)
          4'd0: drops = !field_open || probe_data[103:96] == 8'd0;
          4'd1: field_open = 1'b1;
          4'd2: begin
            drops = !field_open;
            field_open = 1'b0;
          end
          default: drops = 1'b1;
        endcase
        if (drops) begin
          drops_seen = drops_seen + 1;
          if (drop_cycle < 0) drop_cycle = cycle;
        end
      end else if (probe_valid !== 1'b0 && probe_valid !== 1'b1 || probe_ready !== 1'b0 && probe_ready !== 1'b1) begin
        miss($sformatf("cycle %0d: the primitive handshake is unknown (valid %b, ready %b)", cycle, probe_valid, probe_ready));
      end

      // The bit in this cycle: 1 from the cycle after the drop (expect_offset 1)
      dropped_expected = drop_cycle >= 0 && cycle >= drop_cycle + expect_offset;
      if (probe_status[STATUS_DROPPED] !== dropped_expected) begin
        if (drop_cycle < 0)
          miss($sformatf("cycle %0d: STATUS is 0x%04h, dropped should be %b (no drop yet)", cycle, probe_status, dropped_expected));
        else
          miss($sformatf("cycle %0d, %0d after the cycle of the drop: STATUS is 0x%04h, dropped should be %b",
                         cycle, cycle - drop_cycle, probe_status, dropped_expected));
      end
      if (dropped_expected && probe_status[STATUS_DROPPED] === 1'b1) cycles_at_one = cycles_at_one + 1;
      if (probe_read_strobe === 1'b1 && probe_read_address == ADDRESS_STATUS) strobe_cycle = cycle;
    end
  end

  // Host FPGA: beats 1 ns after each rising edge of host_clk, while host_ready allows
  logic [127:0] host_queue [$];
  int host_beat = 0;
  logic host_ready_seen = 1'b0;
  bit host_enabled = 1'b0;

  initial begin : host_model
    forever begin
      @(posedge host_clk);
      if (host_valid === 1'b1 && host_ready_seen === 1'b1) begin
        if (host_beat == 7) begin
          host_beat = 0;
          void'(host_queue.pop_front());
        end else begin
          host_beat = host_beat + 1;
        end
      end
      #(HOST_OUTPUT_DELAY_NS);
      host_ready_seen = host_ready;
      if (host_enabled && host_queue.size() > 0) begin
        host_valid = 1'b1;
        host_data = host_queue[0][16 * host_beat +: 16];
      end else begin
        host_valid = 1'b0;
        host_data = 16'h0000;
      end
    end
  end

  task automatic wait_host_empty();
    realtime start;
    start = $realtime;
    while (host_queue.size() > 0) begin
      @(posedge host_clk);
      if ($realtime - start > 20000.0) begin
        miss("the host port took no primitive for 20 us");
        return;
      end
    end
  endtask

  // SPI master at 20 MHz
  task automatic spi_frame(input logic [31:0] frame, output logic [15:0] read_data);
    read_data = 16'h0000;
    spi_cs_n = 1'b0;
    spi_mosi = frame[31];
    #(SPI_SELECT_LEAD_NS);
    for (int edge_index = 0; edge_index < 32; edge_index++) begin
      if (edge_index >= 9 && edge_index <= 24) read_data[24 - edge_index] = spi_miso;
      spi_sclk = 1'b1;
      #(SPI_HALF_PERIOD_NS);
      spi_sclk = 1'b0;
      if (edge_index < 31) spi_mosi = frame[30 - edge_index];
      #(SPI_HALF_PERIOD_NS);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(SPI_SELECT_GAP_NS);
  endtask

  task automatic spi_write(logic [6:0] address, logic [15:0] data);
    logic [15:0] ignored;
    spi_frame({1'b0, address, data, 8'h00}, ignored);
  endtask

  task automatic spi_read(logic [6:0] address, output logic [15:0] data);
    spi_frame({1'b1, address, 16'h0000, 8'h00}, data);
  endtask

  // datapath_reset, then wait for host_ready to fall and rise again
  task automatic clean_datapath();
    realtime start;
    monitor_armed = 1'b0;
    host_enabled = 1'b0;
    spi_write(ADDRESS_CONTROL, 16'h0001);
    repeat (8) @(posedge clk);
    spi_write(ADDRESS_CONTROL, 16'h0000);
    start = $realtime;
    while (host_ready !== 1'b1) begin
      @(posedge host_clk);
      if ($realtime - start > 20000.0) begin
        miss("host_ready did not rise after datapath_reset");
        return;
      end
    end
    repeat (4) @(posedge clk);
    field_open = 1'b0;
    dropped_expected = 1'b0;
    drop_cycle = -1;
    drops_seen = 0;
    cycles_at_one = 0;
    strobe_cycle = -1;
    @(negedge clk);
    monitor_armed = 1'b1;
  endtask

  // One kind of drop: prefix primitives, the primitive to drop, and a field after it
  task automatic drop_case(string what, logic [127:0] prefix [$], logic [127:0] dropped, bit finish_field);
    logic [15:0] status;
    clean_datapath();
    foreach (prefix[index]) host_queue.push_back(prefix[index]);
    host_queue.push_back(dropped);
    if (finish_field) begin
      host_queue.push_back(trapezoid(240, 244, 296, 310, 2));
      host_queue.push_back(close_field());
    end
    host_queue.push_back(open_field(8'h00));
    host_queue.push_back(trapezoid(1200, 1203, 1200, 1220, 1));
    host_queue.push_back(close_field());
    host_enabled = 1'b1;
    wait_host_empty();
    repeat (HOLD_CYCLES) @(posedge clk);
    spi_read(ADDRESS_STATUS, status);
    if (drops_seen != 1) miss($sformatf("%s: %0d drops seen at the decomposer's handshake, expected 1", what, drops_seen));
    if (cycles_at_one < HOLD_CYCLES) miss($sformatf("%s: dropped read 1 in only %0d cycles after the drop", what, cycles_at_one));
    if (status[STATUS_DROPPED] !== 1'b1) miss($sformatf("%s: STATUS read at the pins is 0x%04h after the drop", what, status));
    say($sformatf("%s: taken in cycle %0d, dropped read 1 from the next cycle on for %0d cycles", what, drop_cycle, cycles_at_one));
  endtask

  // Reads at the pins whose sample cycle sweeps across the cycle of a drop
  task automatic read_sweep();
    realtime start;
    realtime read_delay;
    realtime drop_time;
    realtime strobe_time;
    logic [15:0] status;
    longint offset;
    logic expected;
    int at_drop;
    int after_drop;
    int reads;
    int host_periods;
    int offset_reads [17];
    string histogram;

    // Measure where a lone drop and a read's sample cycle fall from a common start
    clean_datapath();
    @(posedge host_clk);
    start = $realtime;
    fork
      begin
        host_queue.push_back(other_type(4'd9));
        host_enabled = 1'b1;
      end
      spi_read(ADDRESS_STATUS, status);
    join
    wait_host_empty();
    repeat (20) @(posedge clk);
    @(negedge clk);
    if (drop_cycle < 0 || strobe_cycle < 0) begin
      miss("read sweep: the calibration saw no drop or no read strobe");
      return;
    end
    drop_time = real'(drop_cycle - cycle) * CLK_PERIOD_NS + $realtime - start;
    strobe_time = real'(strobe_cycle - cycle) * CLK_PERIOD_NS + $realtime - start;
    say($sformatf("read sweep: the drop falls %0.1f ns and a read's sample %0.1f ns after the start", drop_time, strobe_time));

    // Hold the host back by whole host_clk periods so that every read of the
    // sweep starts at or after the common start, then sweep the read's start
    // in quarter cycles over four cycles each side of the drop
    host_periods = 0;
    while (drop_time + host_periods * HOST_PERIOD_NS - strobe_time - 4.0 * CLK_PERIOD_NS < 0.0) host_periods = host_periods + 1;
    at_drop = 0;
    after_drop = 0;
    reads = 0;
    foreach (offset_reads[index]) offset_reads[index] = 0;
    for (int step = -16; step <= 16; step++) begin
      read_delay = drop_time + host_periods * HOST_PERIOD_NS - strobe_time + real'(step) * CLK_PERIOD_NS / 4.0;
      clean_datapath();
      @(posedge host_clk);
      fork
        begin
          repeat (host_periods) @(posedge host_clk);
          host_queue.push_back(other_type(4'd9));
          host_enabled = 1'b1;
        end
        begin
          #(read_delay);
          spi_read(ADDRESS_STATUS, status);
        end
      join
      wait_host_empty();
      repeat (4) @(posedge clk);
      if (drop_cycle < 0 || strobe_cycle < 0) begin
        miss($sformatf("read sweep step %0d: no drop or no read strobe seen", step));
        continue;
      end
      offset = strobe_cycle - drop_cycle;
      expected = offset >= expect_offset;
      reads = reads + 1;
      if (offset == 0) at_drop = at_drop + 1;
      if (offset == 1) after_drop = after_drop + 1;
      if (offset >= -8 && offset <= 8) offset_reads[offset + 8] = offset_reads[offset + 8] + 1;
      if (status[STATUS_DROPPED] !== expected)
        miss($sformatf("read sweep step %0d: the read sampled %0d cycles after the cycle of the drop and returned STATUS 0x%04h at the pins, dropped should be %b",
                       step, offset, status, expected));
    end
    say($sformatf("read sweep: %0d reads at the pins, %0d sampled in the cycle of the drop, %0d in the cycle after", reads, at_drop, after_drop));
    histogram = "";
    foreach (offset_reads[index]) if (offset_reads[index] > 0) histogram = {histogram, $sformatf(" %0d at %0d", offset_reads[index], index - 8)};
    say($sformatf("read sweep: reads by sample cycle after the cycle of the drop:%s", histogram));
    if (at_drop == 0 || after_drop == 0) miss("read sweep: no read sampled in the cycle of the drop or in the one after");
  endtask

  initial begin : main
    logic [127:0] prefix [$];
    if (!$value$plusargs("expect_offset=%d", expect_offset)) expect_offset = 1;
    say($sformatf("start, expecting dropped from %0d cycles after the cycle of the drop%s", expect_offset,
                  expect_offset == 1 ? "" : " (a bad expectation, to show that the test fails)"));

    // Reset
    rst_n = 1'b0;
    #(RESET_CYCLES * HOST_PERIOD_NS + 10.0);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);

    // The fields use set 0, so commit the identity map to it
    spi_write(7'h11, 16'h4000);
    spi_write(7'h17, 16'h4000);
    spi_write(7'h1C, 16'h0000);

    // Types 3 to 15, every other one inside an open field
    for (int kind = 3; kind < 16; kind++) begin
      prefix.delete();
      if (kind % 2 == 0) begin
        prefix.push_back(open_field(8'h00));
        prefix.push_back(trapezoid(200 + kind, 210 + kind, 300, 306, 2));
      end
      drop_case($sformatf("type %0d %s a field", kind, kind % 2 == 0 ? "inside" : "outside"), prefix, other_type(4'(kind)), kind % 2 == 0);
    end

    // Trapezoids outside a field and of size 0
    prefix.delete();
    drop_case("trapezoid with no field open", prefix, trapezoid(700, 702, 700, 704, 1), 1'b0);
    prefix = '{open_field(8'h00), trapezoid(800, 801, 800, 803, 1), close_field()};
    drop_case("trapezoid after a close", prefix, trapezoid(802, 804, 800, 804, 1), 1'b0);
    prefix = '{open_field(8'h00), trapezoid(900, 902, 900, 902, 1)};
    drop_case("trapezoid of size 0 inside a field", prefix, trapezoid(904, 908, 900, 908, 0), 1'b1);

    // Closes with no field open
    prefix.delete();
    drop_case("close with no field open", prefix, close_field(), 1'b0);
    prefix = '{open_field(8'h00), trapezoid(1100, 1101, 1100, 1102, 1), close_field()};
    drop_case("close after a close", prefix, close_field(), 1'b0);

    // Reads at the pins around the cycle of a drop
    read_sweep();

    monitor_armed = 1'b0;
    if (misses == 0) begin
      say("PASS");
      $finish;
    end else begin
      say($sformatf("%0d misses", misses));
      say("FAIL");
      $fatal(1, "dropped_timing: %0d misses", misses);
    end
  end

  initial begin : watchdog
    #(5000000.0);
    say("watchdog: still running after 5 ms");
    say("FAIL");
    $fatal(1, "dropped_timing: watchdog");
  end

endmodule
