// Pipsissewa testbench

`timescale 1ns / 1ps

module pipsissewa_tb;

  // Part under test, from the define that the chip is built with
`ifdef HALF_SHOTS
  localparam int HALF_SHOTS = `HALF_SHOTS;
`else
  localparam int HALF_SHOTS = 1024;
`endif
  localparam bit LARGE_FIELD = (HALF_SHOTS == 2048);
  localparam string PART_NAME = LARGE_FIELD ? "large-field part pipsissewa_lf" : "standard part pipsissewa";
  localparam string CASE_FOLDER = LARGE_FIELD ? "tests/cases/lf" : "tests/cases";

  // Register map
  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_CONTROL = 7'h01;
  localparam logic [6:0] ADDRESS_STATUS = 7'h02;
  localparam logic [6:0] ADDRESS_SHOTS_LO = 7'h03;
  localparam logic [6:0] ADDRESS_SHOTS_HI = 7'h04;
  localparam logic [6:0] ADDRESS_COMMITTED = 7'h05;
  localparam logic [6:0] ADDRESS_COEFF_0 = 7'h10;
  localparam logic [6:0] ADDRESS_COEFF_11 = 7'h1B;
  localparam logic [6:0] ADDRESS_COMMIT = 7'h1C;
  localparam logic [15:0] CHIP_ID = LARGE_FIELD ? 16'h5054 : 16'h5053;
  localparam logic [15:0] OTHER_CHIP_ID = LARGE_FIELD ? 16'h5053 : 16'h5054;

  // Status bits
  localparam int STATUS_HOST_FLUSH = 0;
  localparam int STATUS_FIFO_EMPTY = 1;
  localparam int STATUS_IDLE = 2;
  localparam int STATUS_COMMIT_BUSY = 3;
  localparam int STATUS_DAC_STOPPED = 4;
  localparam int STATUS_DROPPED = 5;

  // Case storage
  localparam int MAX_SETS = 256;
  localparam int MAX_PRIMITIVES = 8192;
  localparam int MAX_WORDS = 32768;
  localparam int MAX_SEGMENTS = 1024;

  // Port timing
  localparam real HOST_PERIOD_NS = 10.0;
  localparam real HOST_OUTPUT_DELAY_NS = 1.0;
  localparam real SPI_HALF_PERIOD_NS = 25.0;
  localparam real SPI_SELECT_LEAD_NS = 25.0;
  localparam real SPI_SELECT_GAP_NS = 50.0;
  localparam real SPI_MISO_WINDOW_NS = 20.0;
  localparam int RESET_CYCLES = 32;
  localparam int WORDS_AFTER_STOP = 3;
  localparam int RESUME_PERIODS = 4;
  localparam int WINDOW_ENTRIES = 16;
  localparam real TEST_CLK_PERIOD_NS = 40.0;

  // Close of a field to its first word at the pins, with the window empty
  // (interface specification, section Throughput)
  localparam real CLOSE_TO_WORD_MAX_CYCLES = 50.0;

  // Rule for mixed field sizes (interface specification, section
  // Throughput): the pipeline's cycles inside the rule and the tolerance
  localparam int RULE_PIPELINE_CYCLES = 14;
  localparam int RULE_TOLERANCE_CYCLES = 2;

  // Chip pins
  logic clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic scan_in;
  wire scan_out;
  logic host_clk;
  logic host_valid;
  logic [15:0] host_data;
  wire host_ready;
  logic spi_sclk;
  logic spi_cs_n;
  logic spi_mosi;
  wire spi_miso;
  wire dac_clk;
  wire dac_valid;
  wire [15:0] dac_x;
  wire [15:0] dac_y;
  wire [7:0] dac_dwell;
  logic dac_ready;

  pipsissewa dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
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
    .dac_ready  (dac_ready)
  );

  // Run control
  string test_name;
  int seed;
  int error_count = 0;
  realtime watchdog_ns;
  logic [31:0] random_state;
  int reset_count;

  // Start every check disarmed, since a netlist run may fill the bench's variables at random
  bit checks_armed = 1'b0;
  bit out_of_reset = 1'b0;
  bit in_reset = 1'b0;
  realtime dac_last_rise;
  realtime dac_last_change;
  bit dac_rise_known;
  int clk_edges_since_dac_rise;
  realtime spi_last_rise;
  bit spi_rise_since_reset = 1'b0;

  function automatic void fail(string message);
    error_count = error_count + 1;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
    if (error_count >= 10) begin
      $display("BENCH FAIL: stopping after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // Keep the generator in the bench so that every simulator draws the same numbers
  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic string hex_word(logic [39:0] word);
    return $sformatf("x=%04h y=%04h dwell=%02h", word[39:24], word[23:8], word[7:0]);
  endfunction

  // Clock control
  real clk_period_ns;
  bit clk_running;
  bit host_clk_running;

  // Stop each clock low so that a stop never makes a short pulse
  initial begin : core_clock
    clk = 1'b0;
    clk_running = 1'b1;
    clk_period_ns = 8.5;
    if ($value$plusargs("period_ns=%f", clk_period_ns)) begin
      if (clk_period_ns <= 0.0) clk_period_ns = 8.5;
    end
    forever begin
      #(clk_period_ns / 2.0);
      if (clk_running || clk) clk = ~clk;
    end
  end

  initial begin : host_clock
    host_clk = 1'b0;
    host_clk_running = 1'b1;
    #3.3;
    forever begin
      #(HOST_PERIOD_NS / 2.0);
      if (host_clk_running || host_clk) host_clk = ~host_clk;
    end
  end

  function automatic realtime reset_length_ns();
    realtime core_length;
    realtime host_length;
    core_length = RESET_CYCLES * clk_period_ns;
    host_length = RESET_CYCLES * HOST_PERIOD_NS;
    return (core_length > host_length) ? core_length : host_length;
  endfunction

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Test cases
  int case_sets;
  int case_primitives;
  int case_words;
  int case_segments;
  int case_replacement_sets;
  logic [31:0] case_size [4];
  logic [199:0] case_coefficients [MAX_SETS];
  logic [199:0] case_replacement [MAX_SETS];
  logic [127:0] case_primitive [MAX_PRIMITIVES];
  logic [39:0] case_expect [MAX_WORDS];
  logic [39:0] case_expect_new [MAX_WORDS];
  logic [31:0] case_segment_words [MAX_SEGMENTS];
  int segment_first [MAX_SEGMENTS + 1];

  // Count a case file's data lines
  function automatic int count_lines(string path);
    int descriptor;
    int lines;
    string text;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) return -1;
    lines = 0;
    while (!$feof(descriptor)) begin
      text = "";
      if ($fgets(text, descriptor) == 0) break;
      if (text.len() >= 2 && text.substr(0, 1) == "//") continue;
      if (text.len() == 0 || text[0] == "\n" || text[0] == " ") continue;
      lines = lines + 1;
    end
    $fclose(descriptor);
    return lines;
  endfunction

  task automatic read_case_file(string name, string kind, int expected_lines, output bit ok);
    string path;
    int lines;
    path = $sformatf("%s/%s.%s.hex", CASE_FOLDER, name, kind);
    lines = count_lines(path);
    ok = 1'b0;
    if (lines < 0) begin
      fail($sformatf("case file %s is missing", path));
    end else if (expected_lines >= 0 && lines != expected_lines) begin
      fail($sformatf("case file %s has %0d lines, the size file says %0d", path, lines, expected_lines));
    end else begin
      ok = 1'b1;
    end
  endtask

  task automatic load_case(string name);
    bit ok;
    int total;
    int errors_before;
    string base;
    errors_before = error_count;
    base = $sformatf("%s/%s", CASE_FOLDER, name);

    // Read the sizes first
    read_case_file(name, "size", 4, ok);
    if (!ok) begin
      $display("BENCH FAIL: case %s cannot be read", name);
      $finish;
      return;
    end
    $readmemh({base, ".size.hex"}, case_size);
    case_sets = int'(case_size[0]);
    case_primitives = int'(case_size[1]);
    case_words = int'(case_size[2]);
    case_segments = int'(case_size[3]);
    if (case_sets > MAX_SETS || case_primitives > MAX_PRIMITIVES || case_words > MAX_WORDS || case_segments > MAX_SEGMENTS) begin
      $display("BENCH FAIL: case %s is larger than the bench's arrays", name);
      $finish;
      return;
    end

    // Read the stimulus and the expected words
    read_case_file(name, "coeff", case_sets, ok);
    if (ok) $readmemh({base, ".coeff.hex"}, case_coefficients);
    read_case_file(name, "prim", case_primitives, ok);
    if (ok) $readmemh({base, ".prim.hex"}, case_primitive);
    read_case_file(name, "expect", case_words, ok);
    if (ok) $readmemh({base, ".expect.hex"}, case_expect);
    read_case_file(name, "segments", case_segments, ok);
    if (ok) $readmemh({base, ".segments.hex"}, case_segment_words);
    if (error_count != errors_before) begin
      $display("BENCH FAIL: case %s cannot be read", name);
      $finish;
      return;
    end

    // Read the replacement set of the rewrite case
    case_replacement_sets = 0;
    if (name == "rewrite") begin
      case_replacement_sets = count_lines({base, ".coeff2.hex"});
      read_case_file(name, "coeff2", -1, ok);
      if (ok) $readmemh({base, ".coeff2.hex"}, case_replacement);
      read_case_file(name, "expect2", case_words, ok);
      if (ok) $readmemh({base, ".expect2.hex"}, case_expect_new);
    end

    // Find where each segment starts
    total = 0;
    for (int index = 0; index < case_segments; index++) begin
      segment_first[index] = total;
      total = total + int'(case_segment_words[index]);
    end
    segment_first[case_segments] = total;
    if (total != case_words) fail($sformatf("case %s: segments hold %0d words, the size file says %0d", name, total, case_words));
    note($sformatf("case %s: %0d sets, %0d primitives, %0d words, %0d segments", name, case_sets, case_primitives, case_words, case_segments));
  endtask

  function automatic logic [3:0] primitive_type(int index);
    return case_primitive[index][127:124];
  endfunction

  // Decomposer state as the primitives taken at the host port leave it
  bit shadow_field_open;
  bit shadow_dropped;

  function automatic void shadow_clear();
    shadow_field_open = 1'b0;
    shadow_dropped = 1'b0;
  endfunction

  function automatic void shadow_take(logic [127:0] entry);
    case (entry[127:124])
      4'd0: if (!shadow_field_open || entry[103:96] == 8'd0) shadow_dropped = 1'b1;
      4'd1: shadow_field_open = 1'b1;
      4'd2: begin
        if (!shadow_field_open) shadow_dropped = 1'b1;
        shadow_field_open = 1'b0;
      end
      default: shadow_dropped = 1'b1;
    endcase
  endfunction

  // host_ready through datapath_reset
  // The window opens at rising edge 23 of the frame that sets the bit and
  // closes at rising edge 23 of the frame that clears it, or when rst_n
  // falls or test_mode rises. host_ready is sampled 8 clk periods after
  // the opening edge, at every rising edge of clk and at every change of
  // host_ready after that, whether or not host_clk runs.
  localparam int DATAPATH_READY_FALL_CYCLES = 8;
  int datapath_window = 0;
  bit datapath_window_open = 1'b0;
  int datapath_set_count [2] = '{0, 0};
  int datapath_fall_count [2] = '{0, 0};
  real datapath_fall_min [2];
  real datapath_fall_max [2];

  always @(negedge rst_n or posedge test_mode) datapath_window_open = 1'b0;

  task automatic watch_datapath_ready();
    int window;
    int stopped;
    realtime edge_time;
    realtime deadline;
    real cycles;
    window = datapath_window;
    edge_time = $realtime;
    stopped = host_clk_running ? 0 : 1;
    deadline = edge_time + DATAPATH_READY_FALL_CYCLES * clk_period_ns;
    datapath_set_count[stopped] = datapath_set_count[stopped] + 1;

    // Time the fall
    if (host_ready === 1'b1) begin
      while (host_ready === 1'b1 && datapath_window == window && datapath_window_open && $realtime < deadline) @(host_ready or posedge clk);
      if (host_ready !== 1'b1) begin
        cycles = ($realtime - edge_time) / clk_period_ns;
        note($sformatf("host_ready fell %0.2f clk cycles after rising edge 23 of the frame that set datapath_reset, with host_clk %s", cycles, stopped ? "stopped" : "running"));
        if (datapath_fall_count[stopped] == 0 || cycles < datapath_fall_min[stopped]) datapath_fall_min[stopped] = cycles;
        if (datapath_fall_count[stopped] == 0 || cycles > datapath_fall_max[stopped]) datapath_fall_max[stopped] = cycles;
        datapath_fall_count[stopped] = datapath_fall_count[stopped] + 1;
        if (cycles > DATAPATH_READY_FALL_CYCLES)
          fail($sformatf("host_ready fell %0.2f clk cycles after rising edge 23 of the frame that set datapath_reset, with host_clk %s, later than %0d", cycles, stopped ? "stopped" : "running", DATAPATH_READY_FALL_CYCLES));
      end
    end

    // Keep it at 0 until the window closes
    if ($realtime < deadline) #(deadline - $realtime);
    while (datapath_window == window && datapath_window_open) begin
      if (checks_armed && host_ready !== 1'b0) begin
        fail($sformatf("host_ready is %b %0.2f clk cycles after rising edge 23 of the frame that set datapath_reset, with host_clk %s at the set, and must stay 0 from %0d cycles until the bit is cleared",
                       host_ready, ($realtime - edge_time) / clk_period_ns, stopped ? "stopped" : "running", DATAPATH_READY_FALL_CYCLES));
        break;
      end
      @(host_ready or posedge clk or negedge datapath_window_open);
    end
  endtask

  task automatic control_written(logic value);
    if (!value) begin
      datapath_window_open = 1'b0;
    end else if (!datapath_window_open) begin
      datapath_window = datapath_window + 1;
      datapath_window_open = 1'b1;
      fork
        watch_datapath_ready();
      join_none
    end
  endtask

  function automatic void report_datapath_falls();
    for (int stopped = 0; stopped < 2; stopped++) begin
      if (datapath_fall_count[stopped] > 0)
        note($sformatf("datapath_reset set %0d times with host_clk %s, host_ready 1 at rising edge 23 in %0d of them and falling %0.2f to %0.2f clk cycles later, at most %0d allowed",
                       datapath_set_count[stopped], stopped ? "stopped" : "running", datapath_fall_count[stopped], datapath_fall_min[stopped], datapath_fall_max[stopped], DATAPATH_READY_FALL_CYCLES));
      else if (datapath_set_count[stopped] > 0)
        note($sformatf("datapath_reset set %0d times with host_clk %s, host_ready already 0 at rising edge 23 each time", datapath_set_count[stopped], stopped ? "stopped" : "running"));
    end
  endfunction

  // SPI master
  realtime spi_mosi_delay_ns;
  realtime spi_sample_time;
  bit spi_active;
  bit spi_abort;
  bit spi_previous_complete;
  logic [15:0] staging_shadow [12];

  // Send a frame of up to 32 bits
  task automatic spi_frame(input logic [31:0] frame, input int edges, output logic [15:0] read_data);
    int generation;
    bit check_first_edge;
    logic sampled;
    if (spi_active) fail("two SPI frames at once in the bench");
    spi_active = 1'b1;
    generation = reset_count;
    check_first_edge = spi_previous_complete;
    read_data = 16'h0000;

    // Select and present bit 31
    spi_cs_n = 1'b0;
    spi_mosi = frame[31];
    #(SPI_SELECT_LEAD_NS);

    // Shift, sampling spi_miso just ahead of each rising edge
    for (int edge_index = 0; edge_index < edges && !spi_abort; edge_index++) begin
      sampled = spi_miso;
      if (edge_index >= 9 && edge_index <= 24) begin
        read_data[24 - edge_index] = sampled;
        if (sampled !== 1'b0 && sampled !== 1'b1 && reset_count == generation && rst_n === 1'b1) fail($sformatf("spi_miso is %b at rising edge %0d", sampled, edge_index));
      end else if ((edge_index > 0 || check_first_edge) && reset_count == generation && rst_n === 1'b1 && sampled !== 1'b0) begin
        fail($sformatf("spi_miso is %b at rising edge %0d, outside the data bits", sampled, edge_index));
      end
      if (edge_index == 7) spi_sample_time = $realtime;
      spi_sclk = 1'b1;
      if (edge_index == 23 && !frame[31] && frame[30:24] == ADDRESS_CONTROL && reset_count == generation && rst_n === 1'b1) control_written(frame[8]);
      #(SPI_HALF_PERIOD_NS);
      spi_sclk = 1'b0;
      if (edge_index < 31) begin
        #(spi_mosi_delay_ns);
        spi_mosi = frame[30 - edge_index];
        #(SPI_HALF_PERIOD_NS - spi_mosi_delay_ns);
      end else begin
        #(SPI_HALF_PERIOD_NS);
      end
    end

    // Deselect and keep the gap
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(SPI_SELECT_GAP_NS);
    spi_previous_complete = (edges == 32) && !spi_abort && (reset_count == generation);
    spi_active = 1'b0;
  endtask

  task automatic spi_write(logic [6:0] address, logic [15:0] data);
    logic [15:0] ignored;
    int generation;
    generation = reset_count;
    spi_frame({1'b0, address, data, 8'(random_word())}, 32, ignored);
    if (address >= ADDRESS_COEFF_0 && address <= ADDRESS_COEFF_11 && reset_count == generation) staging_shadow[address - ADDRESS_COEFF_0] = data;
  endtask

  // Send random bits in the ignored fields of a read
  task automatic spi_read(logic [6:0] address, output logic [15:0] data);
    spi_frame({1'b1, address, 16'(random_word()), 8'(random_word())}, 32, data);
  endtask

  task automatic expect_register(logic [6:0] address, logic [15:0] expected, string what);
    logic [15:0] value;
    spi_read(address, value);
    if (value !== expected) fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h", what, address, value, expected));
  endtask

  task automatic expect_status_bit(int bit_index, logic expected, string what);
    logic [15:0] value;
    spi_read(ADDRESS_STATUS, value);
    if (value[bit_index] !== expected) fail($sformatf("%s: STATUS is 0x%04h, bit %0d should be %b", what, value, bit_index, expected));
  endtask

  task automatic read_shots(output int count);
    logic [15:0] low;
    logic [15:0] high;
    spi_read(ADDRESS_SHOTS_LO, low);
    spi_read(ADDRESS_SHOTS_HI, high);
    count = int'({high, low});
  endtask

  // Coefficient sets
  task automatic stage_set(logic [199:0] entry);
    for (int index = 0; index < 12; index++) begin
      if (entry[16 * index +: 16] !== staging_shadow[index]) spi_write(ADDRESS_COEFF_0 + 7'(index), entry[16 * index +: 16]);
    end
  endtask

  task automatic commit_set(logic [7:0] set_number);
    spi_write(ADDRESS_COMMIT, {8'h00, set_number});
  endtask

  task automatic commit_case_sets();
    logic [15:0] status;
    note($sformatf("committing %0d coefficient sets", case_sets));
    for (int index = 0; index < case_sets; index++) begin
      stage_set(case_coefficients[index]);
      commit_set(case_coefficients[index][199:192]);
    end
    spi_read(ADDRESS_STATUS, status);
    if (status[STATUS_COMMIT_BUSY] !== 1'b0) fail($sformatf("STATUS is 0x%04h after the last commit, commit_busy should be 0", status));
    if (case_sets > 0) expect_register(ADDRESS_COMMITTED, {8'h00, case_coefficients[case_sets - 1][199:192]}, "COMMITTED after the case's sets");
  endtask

  // Host FPGA
  int host_primitive;
  int host_beat;
  int host_end;
  int host_limit;
  int host_gap_percent;
  bit host_hold;
  bit host_wait_fall;
  bit host_wait_rise;
  bit host_eager;
  logic host_ready_seen;
  realtime host_beat_time;
  realtime primitive_time [MAX_PRIMITIVES];
  int host_edges;

  // Restart at beat 0 after host_ready falls and rises
  function automatic void host_restart(int first, int last, bit eager);
    host_hold = 1'b1;
    host_primitive = first;
    host_beat = 0;
    host_end = last;
    host_limit = last;
    host_eager = eager;
  endfunction

  function automatic void host_send(int first, int last);
    host_primitive = first;
    host_beat = 0;
    host_end = last;
    host_limit = last;
  endfunction

  // Start at the first edge that shows host_ready = 1, without waiting for a fall
  function automatic void host_start_on_ready(int first, int last);
    host_hold = 1'b0;
    host_wait_fall = 1'b0;
    host_wait_rise = 1'b1;
    host_eager = 1'b0;
    host_send(first, last);
  endfunction

  // Drive each beat 1 ns after the edge. host_ready read then is the value that the next edge takes.
  initial begin : host_model
    host_valid = 1'b0;
    host_data = 16'h0000;
    host_primitive = 0;
    host_beat = 0;
    host_end = 0;
    host_limit = 0;
    host_gap_percent = 0;
    host_hold = 1'b0;
    host_wait_fall = 1'b0;
    host_wait_rise = 1'b0;
    host_eager = 1'b0;
    host_ready_seen = 1'b0;
    host_beat_time = 0.0;
    host_edges = 0;
    forever begin
      @(posedge host_clk);
      host_edges = host_edges + 1;

      // Count the beat taken at this edge
      if (host_valid === 1'b1 && host_ready_seen === 1'b1 && !host_hold && !host_wait_fall && !host_wait_rise) begin
        host_beat_time = $realtime;
        if (host_beat == 7) begin
          shadow_take(case_primitive[host_primitive]);
          primitive_time[host_primitive] = $realtime;
          host_beat = 0;
          host_primitive = host_primitive + 1;
        end else begin
          host_beat = host_beat + 1;
        end
      end
      #(HOST_OUTPUT_DELAY_NS);
      host_ready_seen = host_ready;

      // Follow the restart rule
      if (host_hold) begin
        host_hold = 1'b0;
        host_wait_fall = 1'b1;
      end
      if (host_wait_fall && host_ready_seen === 1'b0) begin
        host_wait_fall = 1'b0;
        host_wait_rise = 1'b1;
      end
      if (host_wait_rise && host_ready_seen === 1'b1) host_wait_rise = 1'b0;

      // Offer the next beat
      if (host_wait_fall || (host_wait_rise && !host_eager)) begin
        host_valid = 1'b0;
        host_data = 16'(random_word());
      end else if (host_primitive < host_end && host_primitive < host_limit && random_below(100) >= host_gap_percent) begin
        host_valid = 1'b1;
        host_data = case_primitive[host_primitive][16 * host_beat +: 16];
      end else begin
        host_valid = 1'b0;
        host_data = 16'(random_word());
      end
    end
  end

  task automatic wait_host_sent(int count, realtime timeout);
    realtime start;
    start = $realtime;
    while (host_primitive < count) begin
      @(posedge host_clk);
      if ($realtime - start > timeout) begin
        fail($sformatf("host port took only %0d of %0d primitives in %0.0f ns", host_primitive, count, timeout));
        return;
      end
    end
  endtask

  // DAC board
  int board_words;
  int board_index;
  int board_segment;
  int board_taken;
  bit board_rewrite;
  bit board_unordered;
  int board_pending [logic [39:0]];
  bit board_new_seen;
  int board_old_words;
  bit board_commit_started;
  int board_new_from;
  bit board_gap_check;
  bit board_stopped;
  int board_stop_words;
  int board_ready_edges;
  int board_resume_edges;
  bit board_resume_check;
  realtime board_word_time [MAX_SEGMENTS + 1];
  realtime board_last_time [MAX_SEGMENTS + 1];

  function automatic void board_flush();
    board_words = 0;
    board_index = 0;
    board_segment = 0;
    board_taken = 0;
    board_resume_check = 1'b0;
  endfunction

  function automatic void board_start();
    board_words = case_words;
    board_index = 0;
    board_segment = 0;
    board_new_seen = 1'b0;
    board_old_words = 0;
    board_commit_started = 1'b0;
    board_new_from = case_words;
    board_resume_check = 1'b0;
  endfunction

  function automatic void board_check(logic [39:0] got);
    logic [39:0] expected;
    logic [39:0] replaced;
    int position;
    expected = case_expect[board_index];
    position = board_index - segment_first[board_segment];

    // Without the start position the order is unknown, so take each segment as a set of words
    if (board_unordered) begin
      if (position == 0) begin
        board_pending.delete();
        for (int index = segment_first[board_segment]; index < segment_first[board_segment + 1]; index++) begin
          if (board_pending.exists(case_expect[index])) board_pending[case_expect[index]] = board_pending[case_expect[index]] + 1;
          else board_pending[case_expect[index]] = 1;
        end
      end
      if (board_pending.exists(got) && board_pending[got] > 0) board_pending[got] = board_pending[got] - 1;
      else fail($sformatf("word %0d (segment %0d, word %0d of it): %s is not a word of the segment, or came twice", board_index, board_segment, position, hex_word(got)));
      return;
    end

    if (!board_rewrite) begin
      if (got !== expected) fail($sformatf("word %0d (segment %0d, word %0d of it): expected %s, got %s", board_index, board_segment, position, hex_word(expected), hex_word(got)));
      return;
    end

    // Accept the old or the new set, never old after new
    replaced = case_expect_new[board_index];
    if (expected === replaced) begin
      if (got !== expected) fail($sformatf("word %0d (segment %0d): expected %s, got %s", board_index, board_segment, hex_word(expected), hex_word(got)));
    end else if (got === replaced) begin
      if (!board_commit_started) fail($sformatf("word %0d uses the new set before its commit: %s", board_index, hex_word(got)));
      if (!board_new_seen) note($sformatf("word %0d is the first with the new set", board_index));
      board_new_seen = 1'b1;
    end else if (got === expected) begin
      board_old_words = board_old_words + 1;
      if (board_new_seen) fail($sformatf("word %0d uses the old set after a word with the new set: %s", board_index, hex_word(got)));
      if (board_index >= board_new_from) fail($sformatf("word %0d of a field started after the commit uses the old set: %s", board_index, hex_word(got)));
    end else begin
      fail($sformatf("word %0d (segment %0d): expected %s (old set) or %s (new set), got %s", board_index, board_segment, hex_word(expected), hex_word(replaced), hex_word(got)));
    end
  endfunction

  // Note a fall of dac_ready between two dac_clk edges
  // The chip samples dac_ready on clk, so even a pulse shorter than a
  // dac_clk period is a stop, and the board counts it as one.
  bit board_ready_dropped;

  always @(negedge dac_ready) begin
    board_ready_dropped = 1'b1;
  end

  always @(posedge dac_clk) begin : board
    logic ready;
    logic valid;
    logic [39:0] word;
    bit in_segment;
    ready = dac_ready;
    if (board_ready_dropped) ready = 1'b0;
    board_ready_dropped = 1'b0;
    valid = dac_valid;
    word = {dac_x, dac_y, dac_dwell};
    if (checks_armed) begin

      // Count words after a stop from the first edge that sees dac_ready low
      if (ready === 1'b0) begin
        if (!board_stopped) board_stop_words = 0;
        board_stopped = 1'b1;
        board_ready_edges = 0;
        if (valid === 1'b1) begin
          board_stop_words = board_stop_words + 1;
          if (board_stop_words > WORDS_AFTER_STOP) fail($sformatf("%0d words after dac_ready fell, at most %0d allowed", board_stop_words, WORDS_AFTER_STOP));
        end
      end else begin
        if (board_stopped) begin
          board_resume_check = 1'b1;
          board_resume_edges = 0;
        end
        board_stopped = 1'b0;
        board_ready_edges = board_ready_edges + 1;
      end

      in_segment = (board_index < board_words) && (board_index > segment_first[board_segment]);

      // Take and check a word
      if (valid === 1'b1) begin
        if (board_index >= board_words) begin
          fail($sformatf("unexpected word %s after %0d of %0d words", hex_word(word), board_index, board_words));
        end else begin
          if (board_index == segment_first[board_segment]) board_word_time[board_segment] = $realtime;
          board_check(word);
          board_index = board_index + 1;
          board_taken = board_taken + 1;
          if (board_index == segment_first[board_segment + 1]) begin
            board_last_time[board_segment] = $realtime;
            if (case_segments <= 16) note($sformatf("segment %0d done, %0d words", board_segment, case_segment_words[board_segment]));
            board_segment = board_segment + 1;
          end
        end
        board_resume_check = 1'b0;
      end else if (valid !== 1'b0) begin
        fail($sformatf("dac_valid is %b", valid));
      end else begin

        // A closed segment streams without a gap while dac_ready is high
        if (board_gap_check && in_segment && board_ready_edges > 2 * RESUME_PERIODS)
          fail($sformatf("gap of one dac_clk period before word %0d, inside segment %0d, %0d periods after dac_ready rose", board_index, board_segment, board_ready_edges));

        // After a stop the next word follows within four periods
        if (board_resume_check && ready === 1'b1) begin
          board_resume_edges = board_resume_edges + 1;
          if (board_resume_edges > RESUME_PERIODS) begin
            board_resume_check = 1'b0;
            if (in_segment) fail($sformatf("no word within %0d dac_clk periods after dac_ready rose, inside segment %0d", RESUME_PERIODS, board_segment));
          end
        end
      end
    end
  end

  task automatic wait_board_done(realtime timeout);
    realtime start;
    int last_index;
    start = $realtime;
    last_index = board_index;
    while (board_index < board_words) begin
      #(1000.0);
      if (board_index != last_index) begin
        start = $realtime;
        last_index = board_index;
      end
      if ($realtime - start > timeout) begin
        fail($sformatf("no word for %0.0f ns; took %0d of %0d words", timeout, board_index, board_words));
        return;
      end
    end
  endtask

  // Wait for a word count
  task automatic wait_board_index(int count, realtime timeout);
    realtime start;
    start = $realtime;
    while (board_index < count) begin
      #(100.0);
      if ($realtime - start > timeout) begin
        fail($sformatf("took %0d of %0d words in %0.0f ns", board_index, count, timeout));
        return;
      end
    end
  endtask

  // Pin checks
  function automatic realtime output_hold_ns();
    return clk_period_ns / 2.0 - 0.25;
  endfunction

  // Output word changes half a clk period after a rising edge of dac_clk
  always @(dac_x or dac_y or dac_dwell or dac_valid) begin : output_timing
    if (checks_armed && out_of_reset) begin
      if (dac_clk !== 1'b1 || $realtime - dac_last_rise < output_hold_ns())
        fail($sformatf("output word changed %0.2f ns after the rising edge of dac_clk, with dac_clk %b", $realtime - dac_last_rise, dac_clk));
    end
    dac_last_change = $realtime;
  end

  // dac_clk runs at clk / 2 and toggles on the falling edge of clk
  always @(posedge dac_clk) begin : output_clock_rise
    if (checks_armed && out_of_reset) begin
      if ($realtime - dac_last_change < output_hold_ns())
        fail($sformatf("output word changed %0.2f ns before a rising edge of dac_clk", $realtime - dac_last_change));
      if (clk !== 1'b0) fail("dac_clk rose away from a falling edge of clk");
      if (dac_rise_known && ($realtime - dac_last_rise > 2.0 * clk_period_ns + 0.01 || $realtime - dac_last_rise < 2.0 * clk_period_ns - 0.01))
        fail($sformatf("dac_clk period is %0.2f ns", $realtime - dac_last_rise));
    end
    dac_rise_known = checks_armed && out_of_reset;
    dac_last_rise = $realtime;
    clk_edges_since_dac_rise = 0;
  end

  always @(negedge dac_clk) begin : output_clock_fall
    if (checks_armed && out_of_reset && clk !== 1'b0) fail("dac_clk fell away from a falling edge of clk");
  end

  // Watch the control outputs in the core clock domain
  always @(posedge clk) begin : core_monitor
    clk_edges_since_dac_rise = clk_edges_since_dac_rise + 1;
    if (checks_armed && out_of_reset) begin
      if (clk_edges_since_dac_rise > 2) fail("dac_clk stopped out of reset");
      if (dac_valid !== 1'b0 && dac_valid !== 1'b1) fail($sformatf("dac_valid is %b out of reset", dac_valid));
    end
    if (checks_armed && in_reset) begin
      if (dac_clk !== 1'b0) fail("dac_clk is not low in reset");
      if (dac_valid !== 1'b0) fail("dac_valid is not 0 in reset");
    end
  end

  always @(posedge host_clk) begin : host_monitor
    if (checks_armed && in_reset && host_ready !== 1'b0) fail("host_ready is not 0 in reset");
    if (checks_armed && out_of_reset && host_ready !== 1'b0 && host_ready !== 1'b1) fail($sformatf("host_ready is %b out of reset", host_ready));
  end

  // host_ready at each host_clk edge after a restart of the port
  bit port_watch_on = 1'b0;
  int port_watch_edges;
  int port_watch_rise;
  int port_watch_fall;
  string port_watch_trace;

  always @(posedge host_clk) begin : port_watch
    if (port_watch_on) begin
      port_watch_edges = port_watch_edges + 1;
      if (port_watch_edges <= 32) port_watch_trace = {port_watch_trace, (host_ready === 1'b1) ? "1" : (host_ready === 1'b0) ? "0" : "x"};
      if (host_ready === 1'b1 && port_watch_rise < 0) port_watch_rise = port_watch_edges;
      if (host_ready !== 1'b1 && port_watch_rise >= 0 && port_watch_fall < 0) port_watch_fall = port_watch_edges;
    end
  end

  function automatic void port_watch_start();
    port_watch_edges = 0;
    port_watch_rise = -1;
    port_watch_fall = -1;
    port_watch_trace = "";
    port_watch_on = 1'b1;
  endfunction

  // Wait for host_ready at 1 on two successive host_clk edges, and show STATUS if it never comes
  task automatic wait_port_open(realtime timeout, string what, output bit opened);
    realtime start;
    logic [15:0] status;
    logic previous;
    start = $realtime;
    opened = 1'b0;
    previous = 1'b0;
    while (!opened && $realtime - start < timeout) begin
      @(posedge host_clk);
      opened = (host_ready === 1'b1 && previous === 1'b1);
      previous = host_ready;
    end
    if (!opened) begin
      spi_read(ADDRESS_STATUS, status);
      fail($sformatf("%s: host_ready still 0 %0.0f ns later (%0d host_clk edges), STATUS is 0x%04h", what, timeout, port_watch_edges, status));
    end
  endtask

  // Check the port's opening after a restart
  // A short field never fills the FIFO, so a fall of host_ready after its
  // rise is a flush of a port that had already opened.
  task automatic check_port_opening(string what);
    port_watch_on = 1'b0;
    if (port_watch_rise < 0) begin
      fail($sformatf("%s: host_ready never rose in %0d host_clk edges", what, port_watch_edges));
      return;
    end
    note($sformatf("%s: host_ready first 1 at host_clk edge %0d, edges %s", what, port_watch_rise, port_watch_trace));
    if (port_watch_rise == 1)
      fail($sformatf("%s: host_ready is 1 at the first host_clk edge, before the host side can have been flushed (edges %s)", what, port_watch_trace));
    else if (port_watch_fall >= 0)
      fail($sformatf("%s: host_ready rose at host_clk edge %0d and fell again at edge %0d before the field was sent (edges %s)", what, port_watch_rise, port_watch_fall, port_watch_trace));
  endtask

  // Time the fall of host_ready after rst_n falls, in clk cycles
  int ready_fall_count = 0;
  // host_ready falls within 8 clk cycles of rst_n falling, pad included
  localparam int READY_FALL_MAX_CYCLES = 8;
  real ready_fall_cycles;
  real ready_fall_min_cycles;
  real ready_fall_max_cycles;

  task automatic time_ready_fall();
    ready_fall_cycles = -1.0;
    fork
      begin
        realtime start;
        wait (rst_n === 1'b0);
        start = $realtime;
        while (host_ready === 1'b1 && rst_n === 1'b0) @(host_ready or rst_n);
        if (host_ready === 1'b1) begin
          fail("host_ready stayed 1 until rst_n rose");
        end else begin
          ready_fall_cycles = ($realtime - start) / clk_period_ns;
          if (ready_fall_cycles > READY_FALL_MAX_CYCLES)
            fail($sformatf("host_ready fell %0.2f clk cycles after rst_n, later than %0d", ready_fall_cycles, READY_FALL_MAX_CYCLES));
          if (ready_fall_count == 0 || ready_fall_cycles < ready_fall_min_cycles) ready_fall_min_cycles = ready_fall_cycles;
          if (ready_fall_count == 0 || ready_fall_cycles > ready_fall_max_cycles) ready_fall_max_cycles = ready_fall_cycles;
          ready_fall_count = ready_fall_count + 1;
        end
      end
    join_none
  endtask

  // spi_miso changes only just after a rising edge of spi_sclk
  always @(posedge spi_sclk) begin : spi_clock_rise
    spi_last_rise = $realtime;
    if (rst_n === 1'b1) spi_rise_since_reset = 1'b1;
  end

  always @(spi_miso) begin : miso_timing
    if (checks_armed && spi_rise_since_reset) begin
      if (spi_sclk !== 1'b1 || $realtime - spi_last_rise > SPI_MISO_WINDOW_NS)
        fail($sformatf("spi_miso changed %0.2f ns after the last rising edge of spi_sclk, with spi_sclk %b", $realtime - spi_last_rise, spi_sclk));
    end
  end

  // Resets
  bit release_host_clk_stopped;

  // Pulse rst_n and optionally restart the case
  task automatic pulse_rst_n(realtime length, bit restart);
    realtime settle;
    realtime released;
    int generation;
    settle = 8 * clk_period_ns + 0.1;
    note($sformatf("rst_n falls for %0.1f ns with %0d of %0d words taken, host at primitive %0d beat %0d", length, board_index, board_words, host_primitive, host_beat));
    rst_n = 1'b0;
    reset_count = reset_count + 1;
    generation = reset_count;
    out_of_reset = 1'b0;
    spi_rise_since_reset = 1'b0;
    spi_previous_complete = 1'b0;
    if (spi_active) spi_abort = 1'b1;
    host_restart(0, restart ? case_primitives : 0, 1'b1);

    // The board forgets its words once the reset has taken effect
    #(settle);
    board_flush();
    shadow_clear();
    in_reset = 1'b1;
    for (int index = 0; index < 12; index++) staging_shadow[index] = 16'h0000;
    #(length - settle);
    if (release_host_clk_stopped) begin
      host_clk_running = 1'b0;
      #(2.0 * HOST_PERIOD_NS);
    end
    in_reset = 1'b0;
    if (restart) board_start();
    rst_n = 1'b1;
    released = $realtime;
    spi_abort = 1'b0;
    fork
      begin
        wait_clk(16);
        if (reset_count == generation) out_of_reset = 1'b1;
      end
      begin
        // dac_clk starts 9.5 to 10.5 clk cycles after the release
        @(posedge dac_clk);
        if (reset_count == generation && ($realtime - released < 9.5 * clk_period_ns - 0.1 || $realtime - released > 10.5 * clk_period_ns + 0.1))
          fail($sformatf("dac_clk first rose %0.2f ns after rst_n rose, expected %0.2f to %0.2f ns", $realtime - released, 9.5 * clk_period_ns, 10.5 * clk_period_ns));
      end
    join_none
  endtask

  // Reset at the minimum length
  task automatic reset_chip();
    pulse_rst_n(reset_length_ns(), 1'b0);
    checks_armed = 1'b1;
    wait_clk(4);
  endtask

  // Set datapath_reset, optionally clear it and restart the case
  // host_ready is checked from the SPI master, at rising edge 23 of the
  // frame that sets the bit (see control_written).
  task automatic datapath_reset(realtime hold, bit clear, bit restart);
    int generation;
    generation = reset_count;
    note($sformatf("datapath_reset set with %0d of %0d words taken, host at primitive %0d beat %0d", board_index, board_words, host_primitive, host_beat));
    host_restart(0, restart ? case_primitives : 0, 1'b0);
    fork
      begin
        // dac_valid is 0 four clk cycles after the frame
        @(posedge spi_cs_n);
        #(4.0 * clk_period_ns + 0.1);
        if (reset_count == generation) begin
          board_flush();
          shadow_clear();
          if (restart) board_start();
        end
      end
    join_none
    spi_write(ADDRESS_CONTROL, 16'h0001);
    #(hold);
    if (clear) begin
      wait_clk(6);
      spi_write(ADDRESS_CONTROL, 16'h0000);
    end
  endtask

  // Stream the loaded case
  task automatic stream_case(realtime timeout);
    board_start();
    host_send(0, case_primitives);
    wait_board_done(timeout);
  endtask

  task automatic check_shots(string what);
    int count;
    read_shots(count);
    if (count != board_taken) fail($sformatf("%s: SHOTS reads %0d, the board took %0d words", what, count, board_taken));
  endtask

  // Leave host_flush out during datapath_reset, since the handshake may still run
  task automatic check_idle(string what, bit in_datapath_reset);
    logic [15:0] status;
    spi_read(ADDRESS_STATUS, status);
    if (status[STATUS_IDLE] !== 1'b1 || status[STATUS_FIFO_EMPTY] !== 1'b1 || status[STATUS_COMMIT_BUSY] !== 1'b0 || status[STATUS_DAC_STOPPED] !== !dac_ready)
      fail($sformatf("%s: STATUS is 0x%04h", what, status));
    if (status[STATUS_DROPPED] !== shadow_dropped)
      fail($sformatf("%s: STATUS is 0x%04h, dropped should be %b after the primitives sent", what, status, shadow_dropped));
    if (!in_datapath_reset && status[STATUS_HOST_FLUSH] !== 1'b0) fail($sformatf("%s: STATUS is 0x%04h, host_flush should be 0", what, status));
  endtask

  // Write and read back a register
  task automatic first_transfer(logic [6:0] address, logic [15:0] value, string what);
    spi_write(address, value);
    expect_register(address, value, what);
  endtask

  // Expect host_ready low after a restart
  task automatic expect_host_ready_drop(string what);
    bit seen_low;
    seen_low = 1'b0;
    repeat (3) begin
      @(posedge host_clk);
      #(HOST_OUTPUT_DELAY_NS);
      if (host_ready === 1'b0) seen_low = 1'b1;
    end
    if (!seen_low) fail($sformatf("host_ready stayed high for three host_clk edges %s", what));
  endtask

  // Peak workload and throughput
  task automatic run_workload();
    realtime start;
    realtime finish;
    int words;
    reset_chip();
    load_case("workload");
    commit_case_sets();
    board_gap_check = 1'b1;
    note("sending the workload");
    stream_case(20000.0);
    if (case_segments < 6) begin
      fail("the workload needs at least six fields");
      return;
    end
    start = board_word_time[1];
    finish = board_word_time[case_segments - 1];
    words = segment_first[case_segments - 1] - segment_first[1];
    note($sformatf("%0d words from the first word of field 2 to the first word of field %0d in %0.1f ns", words, case_segments, finish - start));
    $display("FIGURE shot_rate_msps %0.3f", words * 1000.0 / (finish - start));

    // Bound the power window to fields 2 and 3
    // Every SRAM idles while the sets are committed, and the host port
    // sends its last primitive about three fields before the end, so only
    // whole fields in the middle of the stream are the peak case. Two
    // fields give each bank of both queue halves the same accesses.
    $display("FIGURE power_from_ns %0.1f", board_word_time[1]);
    $display("FIGURE power_to_ns %0.1f", board_word_time[3]);
    check_shots("after the workload");
    check_idle("after the workload", 1'b0);
  endtask

  // Stream one case
  task automatic run_stream(string name);
    reset_chip();
    load_case(name);
    commit_case_sets();
    board_gap_check = 1'b1;
    note($sformatf("sending the %s case", name));
    stream_case(20000.0);
    check_shots($sformatf("after the %s case", name));
    check_idle($sformatf("after the %s case", name), 1'b0);
  endtask

  // Random case with gaps and stops
  bit stopper_running;
  bit stopper_done;

  task automatic run_random();
    reset_chip();
    load_case("random");
    commit_case_sets();
    board_gap_check = 1'b1;
    host_gap_percent = 30;
    note("sending the random case with host gaps and output stops");
    stopper_running = 1'b1;
    stopper_done = 1'b0;
    fork
      begin
        while (stopper_running) begin
          #(real'(random_below(3000)) + 0.37);
          dac_ready = 1'b0;
          #(real'(random_below(random_below(4) == 0 ? 3000 : 120)) + 0.71);
          dac_ready = 1'b1;
        end
        stopper_done = 1'b1;
      end
    join_none
    stream_case(40000.0);
    stopper_running = 1'b0;
    wait (stopper_done);
    host_gap_percent = 0;
    check_shots("after the random case");
    check_idle("after the random case", 1'b0);
  endtask

  // Check that the case's segments are its fields cut into halves
  // A field makes a segment for every HALF_SHOTS shots and one for the
  // rest, and a field with no shots makes none.
  task automatic expect_fields(string name, int fields [$]);
    int sizes [$];
    int left;
    string text;
    foreach (fields[field]) begin
      for (left = fields[field]; left > HALF_SHOTS; left -= HALF_SHOTS) sizes.push_back(HALF_SHOTS);
      if (left > 0) sizes.push_back(left);
    end
    text = "";
    foreach (sizes[index]) text = {text, $sformatf(" %0d", sizes[index])};
    if (case_segments != sizes.size()) begin
      fail($sformatf("the %s case holds %0d segments, its fields make%s", name, case_segments, text));
      return;
    end
    foreach (sizes[index]) begin
      if (int'(case_segment_words[index]) != sizes[index]) begin
        fail($sformatf("segment %0d of the %s case holds %0d words, its fields make%s", index, name, case_segment_words[index], text));
        return;
      end
    end
    note($sformatf("the %s case makes segments of%s shots on the %s", name, text, PART_NAME));
  endtask

  // Segment rules
  task automatic run_segments();
    reset_chip();
    load_case("segments");
    expect_fields("segments", '{HALF_SHOTS, 5, 4, 1, 0, HALF_SHOTS, HALF_SHOTS + 1});
    commit_case_sets();
    board_gap_check = 1'b1;
    note("sending the segments case");
    stream_case(20000.0);
    check_shots("after the segments case");
    check_idle("after the segments case", 1'b0);
  endtask

  // Fields around the half sizes of both parts
  // The first pass streams them at full rate. The second, after a
  // datapath_reset, holds each close back, so that no word of a field of
  // up to HALF_SHOTS shots may leave before its close.
  task automatic run_fields();
    int fields [$];
    reset_chip();
    load_case("fields");
    fields = '{1024, 1500, 2048, 2049};
    expect_fields("fields", fields);
    commit_case_sets();
    board_gap_check = 1'b1;
    note("sending fields of 1,024, 1,500, 2,048 and 2,049 shots");
    stream_case(20000.0);
    check_shots("after the fields case");
    note("sending the fields again, each close held back");
    datapath_reset(0.0, 1'b1, 1'b0);
    latency_count = 0;
    stream_held_closes("fields", fields);
    note($sformatf("%0d fields: first word %0.2f to %0.2f clk cycles after the close", latency_count, latency_min_ns / clk_period_ns, latency_max_ns / clk_period_ns));
    check_shots("after the held fields");
    check_idle("after the fields case", 1'b0);
  endtask

  // Pause of the rule for mixed field sizes before a segment
  // Segment k + 2 waits for the last min(n(k), WINDOW_ENTRIES) shots of
  // segment k and all of segment k + 1. The second segment has no segment k
  // before it.
  function automatic int rule_pause(int segment);
    int pause;
    int left_of_k;
    if (segment == 0) return 0;
    left_of_k = 0;
    if (segment >= 2) left_of_k = (int'(case_segment_words[segment - 2]) < WINDOW_ENTRIES) ? int'(case_segment_words[segment - 2]) : WINDOW_ENTRIES;
    pause = int'(case_segment_words[segment]) - 2 * (int'(case_segment_words[segment - 1]) + left_of_k) + RULE_PIPELINE_CYCLES;
    return (pause > 0) ? pause : 0;
  endfunction

  // Stream of mixed field sizes at full rate
  // Each pause between two segments is held to the rule's cycles within
  // RULE_TOLERANCE_CYCLES. The stripes of the case let the decomposer make
  // a shot a cycle.
  task automatic run_mixed(string name, int fields [$]);
    int pause_cycles;
    int rule_cycles;
    int rule_total;
    int measured_total;
    realtime pause_ns;
    realtime span_ns;
    reset_chip();
    load_case(name);
    expect_fields(name, fields);
    commit_case_sets();
    board_gap_check = 1'b1;
    note($sformatf("sending the %s case at full rate", name));
    stream_case(20000.0);
    if (board_index != case_words) return;

    // Compare each pause with the rule
    rule_total = 0;
    measured_total = 0;
    for (int segment = 1; segment < case_segments; segment++) begin
      rule_cycles = rule_pause(segment);
      pause_ns = board_word_time[segment] - board_last_time[segment - 1] - 2.0 * clk_period_ns;
      pause_cycles = $rtoi(pause_ns / clk_period_ns + 0.5);
      rule_total = rule_total + rule_cycles;
      measured_total = measured_total + pause_cycles;
      note($sformatf("segment %0d of %0d shots after one of %0d: pause of %0d clk cycles, the rule gives %0d", segment, case_segment_words[segment], case_segment_words[segment - 1], pause_cycles, rule_cycles));
      if (pause_cycles < rule_cycles - RULE_TOLERANCE_CYCLES || pause_cycles > rule_cycles + RULE_TOLERANCE_CYCLES)
        fail($sformatf("pause of %0d clk cycles before segment %0d (%0d shots after %0d), the rule gives %0d within %0d", pause_cycles, segment, case_segment_words[segment], case_segment_words[segment - 1], rule_cycles, RULE_TOLERANCE_CYCLES));
    end

    // Rate over the whole stream, measured and by the rule
    span_ns = board_last_time[case_segments - 1] + 2.0 * clk_period_ns - board_word_time[0];
    note($sformatf("%0d words in %0.1f ns, %0d clk cycles of pauses against the rule's %0d", case_words, span_ns, measured_total, rule_total));
    $display("FIGURE %s_shot_rate_msps %0.3f", name, case_words * 1000.0 / span_ns);
    $display("FIGURE %s_rule_shot_rate_msps %0.3f", name, case_words * 1000.0 / ((2.0 * case_words + rule_total) * clk_period_ns));
    check_shots($sformatf("after the %s case", name));
    check_idle($sformatf("after the %s case", name), 1'b0);
  endtask

  // Chip ID of the part, read with the ignored bits at 0 and at 1, and after writes
  task automatic check_id_frames(string what);
    logic [15:0] value;
    spi_frame({1'b1, ADDRESS_ID, 16'h0000, 8'h00}, 32, value);
    if (value !== CHIP_ID) fail($sformatf("ID %s, ignored bits at 0: reads 0x%04h, the %s has 0x%04h", what, value, PART_NAME, CHIP_ID));
    spi_frame({1'b1, ADDRESS_ID, 16'hFFFF, 8'hFF}, 32, value);
    if (value !== CHIP_ID) fail($sformatf("ID %s, ignored bits at 1: reads 0x%04h, the %s has 0x%04h", what, value, PART_NAME, CHIP_ID));
    spi_write(ADDRESS_ID, OTHER_CHIP_ID);
    spi_write(ADDRESS_ID, 16'h0000);
    spi_write(ADDRESS_ID, 16'hFFFF);
    expect_register(ADDRESS_ID, CHIP_ID, $sformatf("ID %s, after writes to it", what));
  endtask

  task automatic run_id();
    note($sformatf("%s, ID 0x%04h", PART_NAME, CHIP_ID));

    // The first frame starts 4 clk cycles after the release
    reset_chip();
    expect_register(ADDRESS_ID, CHIP_ID, "ID in the first frame after rst_n");
    check_id_frames("after rst_n");

    // Read it in datapath_reset and while words stream
    datapath_reset(0.0, 1'b0, 1'b0);
    expect_register(ADDRESS_ID, CHIP_ID, "ID in datapath_reset");
    spi_write(ADDRESS_CONTROL, 16'h0000);
    load_case("small");
    commit_case_sets();
    board_gap_check = 1'b1;
    board_start();
    host_send(0, case_primitives);
    for (int read = 0; read < 4; read++) expect_register(ADDRESS_ID, CHIP_ID, "ID while the small case streams");
    wait_board_done(20000.0);
    check_id_frames("after the small case");
    check_shots("after the ID reads");
    check_idle("after the ID reads", 1'b0);

    // Read it in the first frame after a reset cut into a frame
    fork
      spi_write(ADDRESS_COEFF_0, 16'h5054);
      begin
        #(400.0);
        pulse_rst_n(reset_length_ns(), 1'b0);
      end
    join
    wait_clk(4);
    expect_register(ADDRESS_ID, CHIP_ID, "ID in the first frame after rst_n cut a frame");
    expect_register(ADDRESS_COEFF_0, 16'h0000, "COEFF_0 written across rst_n");
  endtask

  // Coefficient rewrite while streaming
  task automatic run_rewrite();
    int commit_word;
    logic [7:0] set_number;
    reset_chip();
    load_case("rewrite");
    expect_fields("rewrite", '{48, 2600, 40, 64});
    if (case_replacement_sets != 1) fail($sformatf("the rewrite case holds %0d replacement sets, the run takes one", case_replacement_sets));
    commit_case_sets();

    // Stage the replacement first, since twelve staging writes take longer than the field
    set_number = case_replacement[0][199:192];
    stage_set(case_replacement[0]);
    board_rewrite = 1'b1;
    board_gap_check = 1'b1;
    note($sformatf("sending the rewrite case; set %0d is committed again inside the long field", set_number));
    board_start();
    host_send(0, case_primitives);

    // Commit about a third of the way into the long field
    commit_word = segment_first[1] + 900;
    wait_board_index(commit_word, 100000.0);
    board_commit_started = 1'b1;
    note($sformatf("COMMIT of set %0d starts at word %0d", set_number, board_index));
    commit_set(set_number);
    note($sformatf("COMMIT frame ended at word %0d", board_index));

    // The last field starts long after the commit and uses the new set throughout
    board_new_from = segment_first[case_segments - 1];
    wait_board_done(20000.0);
    if (!board_new_seen) fail("no word used the new set");
    expect_register(ADDRESS_COMMITTED, {8'h00, set_number}, "COMMITTED after the rewrite");
    check_shots("after the rewrite case");
    check_idle("after the rewrite case", 1'b0);
    board_rewrite = 1'b0;
    resend_with_old_set(set_number);
  endtask

  // Commit the old values of the last field's set and send that field again
  // No other set comes between the two sends, so the chip must read the set
  // again although the field in use already has it. The beam starts where
  // the first send left it, so the field is checked as a set of words.
  task automatic resend_with_old_set(logic [7:0] set_number);
    int first;
    int words;
    int last_segment;
    first = case_primitives;
    for (int index = case_primitives - 1; index >= 0 && first == case_primitives; index--) begin
      if (primitive_type(index) == 4'd1) first = index;
    end
    for (int index = 0; index < case_sets; index++) begin
      if (case_coefficients[index][199:192] == set_number) begin
        stage_set(case_coefficients[index]);
        commit_set(set_number);
      end
    end
    note($sformatf("set %0d committed with its old values; its last field is sent again", set_number));

    // Keep the last field alone in the case arrays
    last_segment = case_segments - 1;
    words = segment_first[case_segments] - segment_first[last_segment];
    for (int index = first; index < case_primitives; index++) case_primitive[index - first] = case_primitive[index];
    for (int index = 0; index < words; index++) case_expect[index] = case_expect[segment_first[last_segment] + index];
    case_segment_words[0] = case_segment_words[last_segment];
    case_primitives = case_primitives - first;
    case_words = words;
    case_segments = 1;
    segment_first[0] = 0;
    segment_first[1] = words;
    board_unordered = 1'b1;
    stream_case(20000.0);
    board_unordered = 1'b0;
    check_shots("after the field sent again");
    check_idle("after the field sent again", 1'b0);
  endtask

  // Output stops
  task automatic run_stalls();
    localparam realtime LONG_STOP_NS = 8000.0;
    int durations [8];
    logic [15:0] status;
    int phase;
    int duration;
    int target;
    int words_left;
    reset_chip();
    load_case("workload");
    commit_case_sets();

    // Fill the chip while the board holds dac_ready low
    note("filling the chip with dac_ready low");
    dac_ready = 1'b0;
    board_start();
    host_send(0, case_primitives);
    #(40000.0 * HALF_SHOTS / 1024);
    spi_read(ADDRESS_STATUS, status);
    if (status[STATUS_DAC_STOPPED] !== 1'b1 || status[STATUS_IDLE] !== 1'b0 || status[STATUS_FIFO_EMPTY] !== 1'b0 || status[STATUS_HOST_FLUSH] !== 1'b0 || status[STATUS_DROPPED] !== 1'b0)
      fail($sformatf("STATUS is 0x%04h with the chip full and stopped", status));
    if (board_index != 0) fail($sformatf("%0d words sent while dac_ready was low from the start", board_index));
    @(posedge dac_clk);
    #(3.1);
    dac_ready = 1'b1;

    // Sweep the fall over 16 phases of a dac_clk period, for 8 stop lengths
    board_gap_check = 1'b1;
    durations = '{1, 2, 3, 4, 6, 11, 37, 150};
    note("sweeping dac_ready stops over the issue pattern");
    for (int stop = 0; stop < 128 && board_index + 64 < board_words; stop++) begin
      phase = stop % 16;
      duration = durations[stop / 16];
      target = board_index + 12 + random_below(24);
      while (board_index < target) @(posedge dac_clk);
      #(0.3 + phase * 2.0 * clk_period_ns / 16.0);
      dac_ready = 1'b0;
      repeat (duration) @(posedge dac_clk);
      #(0.3 + ((phase * 7) % 16) * 2.0 * clk_period_ns / 16.0);
      dac_ready = 1'b1;
      if (stop % 16 == 15) note($sformatf("stops of %0d periods done at word %0d", duration, board_index));
    end
    wait_board_done(20000.0);
    check_shots("after the stall sweep");
    check_idle("after the stall sweep", 1'b0);

    // Stop for long just before the end of each segment in the second half
    // The queue then holds the segment's last word while the decomposer
    // refills the half behind it. Which word it holds depends on the depth
    // of the pipeline, so the nine stops leave 26 to 34 words, one apart.
    note("long stops near the ends of segments 1, 3 and 5");
    for (int pass = 0; pass < 3; pass++) begin
      datapath_reset(0.0, 1'b1, 1'b1);
      for (int segment = 1; segment + 1 < case_segments; segment += 2) begin
        words_left = 26 + 3 * pass + segment / 2;
        while (board_index < segment_first[segment + 1] - words_left) @(posedge dac_clk);
        #(3.3);
        dac_ready = 1'b0;
        #(LONG_STOP_NS);
        dac_ready = 1'b1;
        note($sformatf("pass %0d: stopped for %0.0f ns with %0d words of segment %0d left", pass + 1, LONG_STOP_NS, words_left, segment));
      end
      wait_board_done(20000.0);
      check_shots($sformatf("after long stops, pass %0d", pass + 1));
    end
    check_idle("after the long stops", 1'b0);
  endtask

  // Register access
  task automatic run_spi();
    logic [15:0] value;
    int count;

    // First transfers after reset
    reset_chip();
    note("first transfers after the reset");
    first_transfer(ADDRESS_COEFF_0 + 7'd5, 16'hA5C3, "first transfer after rst_n");

    // Reset values
    note("reset values");
    expect_register(ADDRESS_ID, CHIP_ID, "ID");
    check_id_frames("after the first transfer");
    expect_register(ADDRESS_CONTROL, 16'h0000, "CONTROL after reset");
    expect_register(ADDRESS_SHOTS_LO, 16'h0000, "SHOTS_LO after reset");
    expect_register(ADDRESS_SHOTS_HI, 16'h0000, "SHOTS_HI after reset");
    expect_register(ADDRESS_COMMITTED, 16'h0000, "COMMITTED after reset");
    for (int index = 0; index < 12; index++) begin
      if (index != 5) expect_register(ADDRESS_COEFF_0 + 7'(index), 16'h0000, "COEFF after reset");
    end
    expect_status_bit(STATUS_DROPPED, 1'b0, "dropped after reset");
    check_idle("after reset", 1'b0);

    // Staging registers hold every bit
    note("staging registers");
    for (int index = 0; index < 12; index++) spi_write(ADDRESS_COEFF_0 + 7'(index), 16'(random_word()));
    for (int index = 0; index < 12; index++) expect_register(ADDRESS_COEFF_0 + 7'(index), staging_shadow[index], "COEFF read back");
    for (int index = 0; index < 16; index++) begin
      spi_write(ADDRESS_COEFF_0 + 7'(index % 12), 16'(1 << index));
      expect_register(ADDRESS_COEFF_0 + 7'(index % 12), 16'(1 << index), "COEFF walking one");
      spi_write(ADDRESS_COEFF_0 + 7'(index % 12), ~16'(1 << index));
      expect_register(ADDRESS_COEFF_0 + 7'(index % 12), ~16'(1 << index), "COEFF walking zero");
    end

    // Read-only and unused addresses drop writes
    note("read-only and unused addresses");
    spi_write(ADDRESS_ID, 16'h1234);
    spi_write(ADDRESS_STATUS, 16'hFFFF);
    spi_write(ADDRESS_SHOTS_LO, 16'h5555);
    spi_write(ADDRESS_SHOTS_HI, 16'hAAAA);
    spi_write(ADDRESS_COMMITTED, 16'h00FF);
    for (int address = 6; address < 128; address++) begin
      if (address < 16 || address > 28) spi_write(7'(address), 16'(random_word()));
    end
    expect_register(ADDRESS_ID, CHIP_ID, "ID after a write");
    expect_register(ADDRESS_CONTROL, 16'h0000, "CONTROL after writes elsewhere");
    expect_register(ADDRESS_SHOTS_LO, 16'h0000, "SHOTS_LO after a write");
    expect_register(ADDRESS_SHOTS_HI, 16'h0000, "SHOTS_HI after a write");
    expect_register(ADDRESS_COMMITTED, 16'h0000, "COMMITTED after a write");
    for (int index = 0; index < 12; index++) expect_register(ADDRESS_COEFF_0 + 7'(index), staging_shadow[index], "COEFF after writes elsewhere");
    check_idle("after writes to read-only addresses", 1'b0);
    for (int address = 6; address < 128; address++) begin
      if (address < 16 || address > 28) expect_register(7'(address), 16'h0000, "unused address");
    end

    // Frames cut short before and after bit 8
    note("frames cut short");
    spi_frame({1'b0, ADDRESS_COEFF_0 + 7'd3, 16'h7E81, 8'h00}, 23, value);
    expect_register(ADDRESS_COEFF_0 + 7'd3, staging_shadow[3], "write cut before bit 8");
    spi_frame({1'b0, ADDRESS_COEFF_0 + 7'd3, 16'h7E81, 8'h00}, 24, value);
    staging_shadow[3] = 16'h7E81;
    expect_register(ADDRESS_COEFF_0 + 7'd3, 16'h7E81, "write cut after bit 8");
    spi_frame({1'b0, ADDRESS_COEFF_0 + 7'd4, 16'h1111, 8'h00}, 3, value);
    spi_frame({1'b1, ADDRESS_ID, 16'h0000, 8'h00}, 17, value);
    expect_register(ADDRESS_COEFF_0 + 7'd4, staging_shadow[4], "write cut after three bits");
    expect_register(ADDRESS_ID, CHIP_ID, "read after a cut frame");

    // Frames of 40 edges, where spi_miso stays 0 after the data bits
    note("frames of 40 edges");
    spi_frame({1'b1, ADDRESS_COEFF_0 + 7'd3, 16'h0000, 8'h00}, 40, value);
    if (value !== staging_shadow[3]) fail($sformatf("COEFF_3 reads 0x%04h in a frame of 40 edges, expected 0x%04h", value, staging_shadow[3]));
    spi_frame({1'b0, ADDRESS_COEFF_0 + 7'd6, 16'h9D62, 8'h00}, 40, value);
    staging_shadow[6] = 16'h9D62;
    expect_register(ADDRESS_COEFF_0 + 7'd6, 16'h9D62, "write in a frame of 40 edges");

    // spi_mosi settling late in the bit
    note("spi_mosi changing 20 ns after each falling edge");
    spi_mosi_delay_ns = 20.0;
    spi_write(ADDRESS_COEFF_0 + 7'd7, 16'hC33C);
    expect_register(ADDRESS_COEFF_0 + 7'd7, 16'hC33C, "write with late spi_mosi");
    expect_register(ADDRESS_ID, CHIP_ID, "ID with late spi_mosi");
    spi_mosi_delay_ns = 0.0;

    // CONTROL and datapath_reset with no traffic
    note("CONTROL");
    spi_write(ADDRESS_CONTROL, 16'h0001);
    expect_register(ADDRESS_CONTROL, 16'h0001, "CONTROL set");
    check_idle("in datapath_reset", 1'b1);
    spi_write(ADDRESS_CONTROL, 16'h0000);
    expect_register(ADDRESS_CONTROL, 16'h0000, "CONTROL cleared");
    for (int index = 0; index < 12; index++) expect_register(ADDRESS_COEFF_0 + 7'(index), staging_shadow[index], "COEFF kept through datapath_reset");

    // Commits, COMMITTED and the word counter
    note("commits and the word counter");
    load_case("small");
    commit_case_sets();
    spi_write(ADDRESS_COMMIT, 16'h00C4);
    spi_write(ADDRESS_COMMIT, {8'h00, case_coefficients[case_sets - 1][199:192]});
    expect_register(ADDRESS_COMMITTED, {8'h00, case_coefficients[case_sets - 1][199:192]}, "COMMITTED after two commits");
    stream_case(20000.0);
    check_shots("after the small case");
    spi_read(ADDRESS_SHOTS_HI, value);
    if (value !== 16'h0000) fail($sformatf("SHOTS_HI reads 0x%04h", value));

    // dac_stopped follows dac_ready
    note("dac_stopped");
    dac_ready = 1'b0;
    wait_clk(8);
    expect_status_bit(STATUS_DAC_STOPPED, 1'b1, "dac_ready low");
    dac_ready = 1'b1;
    wait_clk(8);
    expect_status_bit(STATUS_DAC_STOPPED, 1'b0, "dac_ready high");

    // Counter and first transfers after datapath_reset
    note("datapath_reset with the case done");
    datapath_reset(0.0, 1'b1, 1'b0);
    first_transfer(ADDRESS_COEFF_0 + 7'd9, 16'h0FF0, "first transfer after datapath_reset");
    expect_register(ADDRESS_SHOTS_LO, 16'h0000, "SHOTS_LO after datapath_reset");
    expect_register(ADDRESS_COMMITTED, {8'h00, case_coefficients[case_sets - 1][199:192]}, "COMMITTED kept through datapath_reset");
    stream_case(20000.0);
    read_shots(count);
    if (count != case_words) fail($sformatf("SHOTS reads %0d after the second stream, expected %0d", count, case_words));

    // STATUS idle while a single shot passes through
    note("STATUS read as single shots pass");
    check_idle_in_flight();
    check_shots("after the single shots");
    check_idle("after the single shots", 1'b0);
  endtask

  // Commit the identity map, under which each word is the shot's own x, y and dwell
  task automatic commit_identity(logic [7:0] set_number);
    logic [199:0] identity;
    identity = '0;
    identity[199:192] = set_number;
    identity[16 +: 16] = 16'h4000;
    identity[7 * 16 +: 16] = 16'h4000;
    stage_set(identity);
    commit_set(set_number);
  endtask

  // Cases built in the bench
  // Only the identity map and trapezoids without slope are used, so the
  // expected words follow from the decomposition and the window order in
  // the specification. The beam position starts at (0, 0), so a built
  // case must be sent after a reset or a datapath_reset.
  bit build_field_open;
  int build_drops;
  int build_beam_x;
  int build_beam_y;
  int build_x [$];
  int build_y [$];
  logic [7:0] build_dwell [$];
  int build_words_at [MAX_PRIMITIVES];

  function automatic logic [127:0] random_bits();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  function automatic logic [127:0] open_field(logic [7:0] set_number);
    logic [127:0] entry;
    entry = random_bits();
    entry[127:124] = 4'd1;
    entry[7:0] = set_number;
    return entry;
  endfunction

  function automatic logic [127:0] close_field();
    logic [127:0] entry;
    entry = random_bits();
    entry[127:124] = 4'd2;
    return entry;
  endfunction

  function automatic logic [127:0] other_type(logic [3:0] kind);
    logic [127:0] entry;
    entry = random_bits();
    entry[127:124] = kind;
    return entry;
  endfunction

  function automatic logic [127:0] trapezoid(int y_bottom, int y_top, int x_left, int x_right, int size, logic [7:0] dwell);
    return {4'd0, 12'd0, dwell, 8'(size), 16'd0, 16'd0, 16'(x_right), 16'(x_left), 16'(y_top), 16'(y_bottom)};
  endfunction

  function automatic void build_start();
    case_sets = 0;
    case_primitives = 0;
    case_words = 0;
    case_segments = 0;
    segment_first[0] = 0;
    build_field_open = 1'b0;
    build_drops = 0;
    build_beam_x = 0;
    build_beam_y = 0;
    build_x.delete();
    build_y.delete();
    build_dwell.delete();
  endfunction

  // Order the open field's shots as the window does and append their words
  function automatic void build_close();
    int window [$];
    int next;
    int best;
    int distance;
    int best_distance;
    int shot;
    build_field_open = 1'b0;
    if (build_x.size() == 0) return;
    if (build_x.size() > HALF_SHOTS || case_words + build_x.size() > MAX_WORDS || case_segments >= MAX_SEGMENTS) begin
      fail("bench: a built field is longer than one segment or overflows the case arrays");
      return;
    end
    next = 0;
    while (window.size() < WINDOW_ENTRIES && next < build_x.size()) begin
      window.push_back(next);
      next = next + 1;
    end
    while (window.size() > 0) begin
      best = 0;
      best_distance = 0;
      for (int slot = 0; slot < window.size(); slot++) begin
        distance = (build_x[window[slot]] > build_beam_x ? build_x[window[slot]] - build_beam_x : build_beam_x - build_x[window[slot]])
                 + (build_y[window[slot]] > build_beam_y ? build_y[window[slot]] - build_beam_y : build_beam_y - build_y[window[slot]]);
        if (slot == 0 || distance < best_distance) begin
          best = slot;
          best_distance = distance;
        end
      end
      shot = window[best];
      window.delete(best);
      case_expect[case_words] = {16'(build_x[shot]), 16'(build_y[shot]), build_dwell[shot]};
      case_words = case_words + 1;
      build_beam_x = build_x[shot];
      build_beam_y = build_y[shot];
      if (next < build_x.size()) begin
        window.push_back(next);
        next = next + 1;
      end
    end
    case_segment_words[case_segments] = build_x.size();
    case_segments = case_segments + 1;
    segment_first[case_segments] = case_words;
    build_x.delete();
    build_y.delete();
    build_dwell.delete();
  endfunction

  // Append a primitive and follow the rules of the primitive format
  function automatic void build_primitive(logic [127:0] entry);
    int size;
    if (case_primitives >= MAX_PRIMITIVES) begin
      fail("bench: a built case overflows the primitive array");
      return;
    end
    case_primitive[case_primitives] = entry;
    case (entry[127:124])
      4'd0: begin
        size = int'(entry[103:96]);
        if (!build_field_open || size == 0) begin
          build_drops = build_drops + 1;
        end else if (entry[95:64] != 32'd0) begin
          fail("bench: built trapezoids have no slope");
        end else begin
          for (int y = int'(entry[15:0]); y < int'(entry[31:16]); y += size) begin
            for (int x = int'(entry[47:32]); x < int'(entry[63:48]); x += size) begin
              build_x.push_back(x);
              build_y.push_back(y);
              build_dwell.push_back(entry[111:104]);
            end
          end
        end
      end
      4'd1: begin
        if (build_field_open) build_close();
        build_field_open = 1'b1;
      end
      4'd2: begin
        if (build_field_open) build_close();
        else build_drops = build_drops + 1;
      end
      default: build_drops = build_drops + 1;
    endcase
    build_words_at[case_primitives] = case_words;
    case_primitives = case_primitives + 1;
  endfunction

  // Send the built case up to a primitive and wait for the words of the fields closed by then
  task automatic send_through(int last);
    host_limit = last;
    wait_host_sent(last, 20000.0);
    if (last > 0) wait_board_index(build_words_at[last - 1], 20000.0);
    #(500.0);
  endtask

  // Build fields of one shot each, corrected with the identity set
  task automatic load_single_shots(int fields, logic [7:0] set_number);
    logic [15:0] x;
    logic [15:0] y;
    logic [7:0] dwell;
    commit_identity(set_number);
    case_primitives = 3 * fields;
    case_words = fields;
    case_segments = fields;
    for (int field = 0; field < fields; field++) begin
      x = 16'(12000 + 977 * field);
      y = 16'(50000 - 1231 * field);
      dwell = 8'(17 + field);
      case_primitive[3 * field] = {4'd1, 116'd0, set_number};
      case_primitive[3 * field + 1] = {4'd0, 12'd0, dwell, 8'd1, 16'd0, 16'd0, x + 16'd1, x, y + 16'd1, y};
      case_primitive[3 * field + 2] = {4'd2, 124'd0};
      case_expect[field] = {x, y, dwell};
      case_segment_words[field] = 1;
      segment_first[field] = field;
    end
    segment_first[fields] = fields;
  endtask

  // Read STATUS at a new point of a single shot's passage in each field
  // From the close's last beat until its word leaves, the shot is in the
  // decomposer, queue, window, corrector or output port, so idle reads 0
  // once the FIFO is empty. The read's sample point moves 20 ns a field.
  task automatic check_idle_in_flight();
    localparam int FIELDS = 12;
    localparam realtime SAMPLE_EDGE_NS = SPI_SELECT_LEAD_NS + 7 * 2.0 * SPI_HALF_PERIOD_NS;
    localparam realtime PRIMITIVES_NS = 3 * 8 * HOST_PERIOD_NS;
    logic [15:0] status;
    realtime offset;
    realtime close_time;
    realtime word_time;
    int judged;
    load_single_shots(FIELDS, 8'hE7);
    board_start();
    judged = 0;
    for (int field = 0; field < FIELDS; field++) begin
      offset = 40.0 + 20.0 * field;
      fork
        begin
          if (offset < SAMPLE_EDGE_NS - PRIMITIVES_NS) #(SAMPLE_EDGE_NS - PRIMITIVES_NS - offset);
          host_send(3 * field, 3 * field + 3);
        end
        begin
          if (offset > SAMPLE_EDGE_NS - PRIMITIVES_NS) #(offset - SAMPLE_EDGE_NS + PRIMITIVES_NS);
          spi_read(ADDRESS_STATUS, status);
        end
      join
      wait_board_index(field + 1, 5000.0);
      close_time = host_beat_time;
      word_time = board_word_time[field];

      // Judge only reads that sampled between the close and the word
      if (spi_sample_time >= close_time && spi_sample_time <= word_time - 4.0 * clk_period_ns) begin
        judged = judged + 1;
        if (status[STATUS_FIFO_EMPTY] === 1'b1 && status[STATUS_IDLE] !== 1'b0)
          fail($sformatf("STATUS is 0x%04h %0.1f ns after the close and %0.1f ns before the word of field %0d", status, spi_sample_time - close_time, word_time - spi_sample_time, field));
      end
    end
    note($sformatf("%0d of %0d STATUS reads sampled with a shot inside", judged, FIELDS));
    if (judged < FIELDS / 2) fail("too few STATUS reads sampled with a shot inside; the sweep misses the pipeline");
  endtask

  // Resets in mid-traffic
  task automatic run_resets();
    int kind;
    realtime offset;
    logic [6:0] address;
    int count;
    reset_chip();
    load_case("small");
    commit_case_sets();
    board_gap_check = 1'b1;
    note("first stream");
    stream_case(20000.0);

    for (int iteration = 0; iteration < 24; iteration++) begin
      kind = iteration % 3;
      offset = 3.7 + iteration * 67.3;
      address = ADDRESS_COEFF_0 + 7'(iteration % 12);

      // Start the case from a clean datapath, sometimes with the output stopped until every stage is full
      datapath_reset(0.0, 1'b1, 1'b1);
      dac_ready = (iteration % 4 != 3);
      host_gap_percent = (iteration % 2 == 1) ? 20 : 0;
      #(97.0 * iteration);
      if (!dac_ready) #(3000.0);
      case (kind)
        0: begin
          note($sformatf("reset %0d: rst_n %0.1f ns into a write frame", iteration, offset));
          fork
            spi_write(address, 16'hBEEF);
            begin
              #(offset);
              pulse_rst_n(reset_length_ns(), 1'b1);
            end
          join
          wait_clk(4);
        end
        1: begin
          @(posedge host_clk);
          #(0.1 + real'((iteration * 137) % 1000) / 100.0);
          note($sformatf("reset %0d: datapath_reset", iteration));
          datapath_reset(0.0, 1'b1, 1'b1);
        end
        default: begin
          note($sformatf("reset %0d: rst_n %0.1f ns into datapath_reset", iteration, offset));
          datapath_reset(0.0, 1'b0, 1'b0);
          #(offset);
          pulse_rst_n(reset_length_ns(), 1'b1);
          wait_clk(4);
        end
      endcase
      dac_ready = 1'b1;
      host_gap_percent = 0;

      // Check first transfers and registers
      first_transfer(ADDRESS_COEFF_0 + 7'((iteration + 6) % 12), 16'(16'h1357 * (iteration + 1)), "first transfer after a reset");
      if (kind == 0) expect_register(address, 16'h0000, "COEFF written across rst_n");
      expect_register(ADDRESS_CONTROL, 16'h0000, "CONTROL after a reset");

      // Check the restarted case
      wait_board_done(20000.0);
      read_shots(count);
      if (count != case_words) fail($sformatf("SHOTS reads %0d after reset %0d, expected %0d", count, iteration, case_words));
    end

    // A whole frame inside a long reset is dropped
    note("write frame wholly inside rst_n");
    fork
      pulse_rst_n(4000.0, 1'b1);
      begin
        #(600.0);
        spi_write(ADDRESS_COEFF_0, 16'h4321);
      end
    join
    staging_shadow[0] = 16'h0000;
    wait_clk(4);
    expect_register(ADDRESS_COEFF_0, 16'h0000, "write during rst_n");
    wait_board_done(20000.0);
    check_shots("after the resets");
    check_idle("after the resets", 1'b0);
  endtask

  // Clock stops and single-domain resets
  task automatic run_clock_stops();
    int stop_at;
    reset_chip();
    load_case("small");
    commit_case_sets();
    board_gap_check = 1'b1;

    // Set and clear datapath_reset with host_clk stopped
    note("datapath_reset set and cleared with host_clk stopped");
    board_start();
    host_send(0, case_primitives);
    stop_at = 4 + random_below(3);
    wait (host_primitive == stop_at && host_beat == 3);
    host_clk_running = 1'b0;
    datapath_reset(0.0, 1'b0, 1'b1);
    expect_status_bit(STATUS_HOST_FLUSH, 1'b1, "datapath_reset with host_clk stopped");
    expect_register(ADDRESS_CONTROL, 16'h0001, "CONTROL with host_clk stopped");
    spi_write(ADDRESS_CONTROL, 16'h0000);
    expect_status_bit(STATUS_HOST_FLUSH, 1'b1, "datapath_reset cleared with host_clk stopped");
    expect_status_bit(STATUS_FIFO_EMPTY, 1'b1, "datapath_reset cleared with host_clk stopped");
    #(2000.0);
    if (board_index != 0) fail("words sent with the host side in its flush");
    note("host_clk restarts");
    host_clk_running = 1'b1;
    expect_host_ready_drop("after the restart");
    wait_board_done(20000.0);
    check_idle("after the restart", 1'b0);
    check_shots("after the restart");

    // Set datapath_reset with host_clk stopped, restart, then clear
    note("datapath_reset set with host_clk stopped and cleared after it restarts");
    datapath_reset(0.0, 1'b1, 1'b0);
    board_start();
    host_send(0, case_primitives);
    wait (host_primitive == 2 && host_beat == 6);
    host_clk_running = 1'b0;
    datapath_reset(0.0, 1'b0, 1'b1);
    #(500.0);
    host_clk_running = 1'b1;
    expect_host_ready_drop("after the restart in datapath_reset");
    #(1000.0);
    spi_write(ADDRESS_CONTROL, 16'h0000);
    wait_board_done(20000.0);
    check_shots("after datapath_reset across a host_clk stop");

    // Release rst_n with host_clk stopped
    note("rst_n released with host_clk stopped");
    datapath_reset(0.0, 1'b1, 1'b0);
    board_start();
    host_send(0, case_primitives);
    wait_board_index(10, 20000.0);
    release_host_clk_stopped = 1'b1;
    pulse_rst_n(reset_length_ns(), 1'b1);
    release_host_clk_stopped = 1'b0;
    wait_clk(4);
    first_transfer(ADDRESS_COEFF_0 + 7'd2, 16'h2468, "first transfer after rst_n with host_clk stopped");
    expect_status_bit(STATUS_FIFO_EMPTY, 1'b1, "rst_n released with host_clk stopped");
    expect_status_bit(STATUS_IDLE, 1'b1, "rst_n released with host_clk stopped");
    if (host_ready !== 1'b0) fail("host_ready is not 0 with the host side in reset");
    if (board_index != 0) fail("words sent with the host side in reset");
    note("host_clk restarts");
    host_clk_running = 1'b1;
    wait_board_done(20000.0);
    check_shots("after rst_n across a host_clk stop");
    check_idle("after rst_n across a host_clk stop", 1'b0);

    // Reset the core side alone
    note("core side reset alone, host_clk stopped inside a primitive");
    datapath_reset(0.0, 1'b1, 1'b0);
    board_start();
    host_send(0, case_primitives);
    wait (host_primitive == 3 && host_beat == 5);
    host_clk_running = 1'b0;
    #(20.0);
    rst_n = 1'b0;
    reset_count = reset_count + 1;
    out_of_reset = 1'b0;
    spi_previous_complete = 1'b0;
    spi_rise_since_reset = 1'b0;
    host_restart(0, case_primitives, 1'b1);
    #(8 * clk_period_ns + 0.1);
    board_flush();
    shadow_clear();
    in_reset = 1'b1;
    for (int index = 0; index < 12; index++) staging_shadow[index] = 16'h0000;
    #((RESET_CYCLES - 8) * clk_period_ns);
    in_reset = 1'b0;
    board_start();
    rst_n = 1'b1;
    wait_clk(4);
    first_transfer(ADDRESS_COEFF_0 + 7'd11, 16'h5AA5, "first transfer after a core side reset");
    expect_register(ADDRESS_COMMITTED, 16'h0000, "COMMITTED after a core side reset");
    expect_status_bit(STATUS_FIFO_EMPTY, 1'b1, "core side reset with host_clk stopped");
    out_of_reset = 1'b1;
    note("host_clk restarts");
    host_clk_running = 1'b1;
    wait_board_done(20000.0);
    check_shots("after a core side reset");
    check_idle("after a core side reset", 1'b0);

    // Reset the host side alone
    note("host side reset alone, clk stopped, half a primitive sent");
    datapath_reset(0.0, 1'b1, 1'b0);
    board_start();
    host_send(0, case_primitives);
    host_limit = 6;
    wait (host_primitive == 5 && host_beat == 3);
    host_limit = 5;
    #(3000.0);
    expect_status_bit(STATUS_FIFO_EMPTY, 1'b1, "half a primitive read");
    out_of_reset = 1'b0;
    clk_running = 1'b0;
    #(20.0);
    rst_n = 1'b0;
    host_restart(5, case_primitives, 1'b1);
    #(4.0 * HOST_PERIOD_NS);
    in_reset = 1'b1;
    #((RESET_CYCLES - 4) * HOST_PERIOD_NS);
    in_reset = 1'b0;
    rst_n = 1'b1;
    #(1000.0);
    note("clk restarts");
    clk_running = 1'b1;
    wait_clk(16);
    out_of_reset = 1'b1;
    wait_board_done(20000.0);
    check_shots("after a host side reset");
    check_idle("after a host side reset", 1'b0);
  endtask

  // Field of four shots on the identity set, sent after a reset
  localparam logic [7:0] RESTART_SET = 8'h3C;

  function automatic void build_restart_field();
    build_start();
    build_primitive(open_field(RESTART_SET));
    build_primitive(trapezoid(21000, 21004, 33000, 33004, 2, 8'hC4));
    build_primitive(close_field());
  endfunction

  // Send the restart field from the first edge that shows host_ready = 1
  // The specification lets a host start there after a reset, so every beat
  // taken from that edge on must reach the decomposer.
  task automatic send_on_first_ready(string what);
    bit opened;
    int errors_before;
    build_restart_field();
    board_start();
    host_start_on_ready(0, case_primitives);
    port_watch_start();
    note($sformatf("%s: host_clk restarts, the host starts at the first edge that shows host_ready = 1", what));
    errors_before = error_count;
    host_clk_running = 1'b1;
    wait_port_open(2000.0, what, opened);
    if (opened) wait_board_done(20000.0);
    check_port_opening(what);

    // Skip the register checks after a fault above, since they would only repeat it
    if (error_count != errors_before) return;
    check_shots(what);
    check_idle(what, 1'b0);
  endtask

  // Pulse rst_n for 40 clk cycles with host_clk stopped from before the fall
  task automatic reset_across_host_stop(string what);
    logic ready_before;
    logic ready_at_release;
    note($sformatf("%s: host_clk stops with host_ready %b", what, host_ready));
    host_clk_running = 1'b0;
    #(2.0 * HOST_PERIOD_NS);
    ready_before = host_ready;
    ready_fall_cycles = -1.0;
    if (ready_before === 1'b1) time_ready_fall();
    pulse_rst_n(40.0 * clk_period_ns, 1'b0);
    if (ready_fall_cycles >= 0.0) note($sformatf("%s: host_ready fell %0.2f clk cycles after rst_n, with host_clk stopped", what, ready_fall_cycles));

    // The port stays closed until host_clk runs
    ready_at_release = host_ready;
    if (ready_at_release !== 1'b0) fail($sformatf("%s: host_ready is %b at the release of rst_n, with host_clk stopped since before the reset", what, host_ready));
    wait_clk(50);
    if (ready_at_release === 1'b0 && host_ready !== 1'b0) fail($sformatf("%s: host_ready is %b 50 clk cycles after rst_n rose, with host_clk still stopped", what, host_ready));
    send_on_first_ready(what);
  endtask

  // Wait for a point at which clk, dac_clk and host_clk stand at the phases they had at time 0
  task automatic align_clocks();
    longint core_ps;
    longint host_ps;
    longint divisor;
    longint remainder;
    longint common_ps;
    longint now_ps;
    core_ps = longint'(2.0 * clk_period_ns * 1000.0);
    host_ps = longint'(HOST_PERIOD_NS * 1000.0);
    divisor = core_ps;
    remainder = host_ps;
    while (remainder != 0) begin
      common_ps = divisor % remainder;
      divisor = remainder;
      remainder = common_ps;
    end
    common_ps = core_ps / divisor * host_ps;
    now_ps = longint'($realtime * 1000.0);
    #(real'((common_ps - now_ps % common_ps) % common_ps) / 1000.0);
  endtask

  // Fill the host FIFO with dac_ready low, then let the core side read it
  // dac_ready rises at a fixed phase of the clocks, so every pass sees
  // host_ready rise at the same host_clk edge after it. With stop_edge above
  // 0, host_clk stops just after that edge instead.
  task automatic fill_and_drain(int stop_edge, output int rise_edge);
    int quiet_edges;
    int edges;
    realtime start;
    datapath_reset(0.0, 1'b1, 1'b0);
    build_start();
    for (int field = 0; field < 50; field++) begin
      build_primitive(open_field(RESTART_SET));
      build_primitive(trapezoid(5000 + 20 * field, 5008 + 20 * field, 7000 + 10 * (field % 7), 7008 + 10 * (field % 7), 1, 8'(field)));
      build_primitive(close_field());
    end
    dac_ready = 1'b0;
    board_start();
    host_send(0, case_primitives);

    // Full once host_ready has stayed 0 for 2 us
    quiet_edges = 0;
    start = $realtime;
    while (quiet_edges < 200 && $realtime - start < 40000.0) begin
      @(posedge host_clk);
      quiet_edges = (host_ready === 1'b0) ? quiet_edges + 1 : 0;
    end
    if (quiet_edges < 200) fail($sformatf("host FIFO not full with dac_ready low, host at primitive %0d of %0d", host_primitive, case_primitives));

    align_clocks();
    dac_ready = 1'b1;
    rise_edge = -1;
    edges = 0;
    while (rise_edge < 0 && edges < 2000) begin
      @(posedge host_clk);
      edges = edges + 1;
      if (host_ready === 1'b1) begin
        rise_edge = edges;
      end else if (edges == stop_edge) begin
        #(HOST_OUTPUT_DELAY_NS);
        host_clk_running = 1'b0;
        return;
      end
    end
    if (rise_edge < 0) fail("host_ready did not rise after dac_ready rose with the host FIFO full");
  endtask

  // Stop host_clk with host_ready at 0 just after the core side has read from a full FIFO
  task automatic stop_as_fifo_drains();
    int rise_edge;
    int unused;

    // Turn off the gap check, since the second pass's datapath_reset cuts the first inside a segment
    board_gap_check = 1'b0;
    fill_and_drain(0, rise_edge);
    note($sformatf("host_ready rises at host_clk edge %0d after dac_ready rises with the host FIFO full", rise_edge));
    fill_and_drain(rise_edge - 2, unused);
    if (host_ready !== 1'b0) fail($sformatf("host_ready is %b when host_clk stops two edges before its rise", host_ready));
    #(1000.0);
    note($sformatf("host_clk stopped two edges before host_ready rises, %0d words taken", board_index));
    board_gap_check = 1'b1;
  endtask

  // Host side reset alone after a datapath_reset cleared with host_clk stopped
  task automatic host_reset_after_stopped_flush();
    string what;
    bit opened;
    what = "host side reset after a flush cleared with host_clk stopped";
    note($sformatf("%s: datapath_reset set with host_clk running", what));
    datapath_reset(0.0, 1'b0, 1'b0);
    wait_clk(6);

    // Clear it with host_clk stopped, then stop clk
    host_clk_running = 1'b0;
    #(2.0 * HOST_PERIOD_NS);
    spi_write(ADDRESS_CONTROL, 16'h0000);
    out_of_reset = 1'b0;
    clk_running = 1'b0;
    #(20.0);
    note($sformatf("%s: clk stopped, host_clk restarts", what));
    host_clk_running = 1'b1;
    #(5.0 * HOST_PERIOD_NS);

    // Reset the host side alone for 40 host_clk cycles
    rst_n = 1'b0;
    host_restart(0, 0, 1'b1);
    #(4.0 * HOST_PERIOD_NS);
    in_reset = 1'b1;
    #(36.0 * HOST_PERIOD_NS);
    in_reset = 1'b0;
    rst_n = 1'b1;
    #(1000.0);

    // Restart clk, after which the handshake must complete and traffic go on
    load_case("small");
    board_start();
    host_restart(0, case_primitives, 1'b1);
    port_watch_start();
    note($sformatf("%s: clk restarts", what));
    clk_running = 1'b1;
    fork
      begin
        wait_clk(16);
        out_of_reset = 1'b1;
      end
    join_none
    wait_port_open(2000.0, $sformatf("%s, clk restarted", what), opened);
    if (!opened) return;
    note($sformatf("%s: host_ready rose at host_clk edge %0d after clk restarted", what, port_watch_rise));
    wait_board_done(20000.0);
    port_watch_on = 1'b0;
    check_shots(what);
    check_idle(what, 1'b0);
  endtask

  // rst_n across host_clk stops, and the host side reset after a stopped flush
  task automatic run_reset_host_stops();
    commit_identity(RESTART_SET);
    note("rst_n with host_clk stopped, the chip idle");
    if (host_ready !== 1'b1) fail($sformatf("host_ready is %b with the chip idle", host_ready));
    reset_across_host_stop("rst_n across a host_clk stop, chip idle");
    note("rst_n with host_clk stopped, the host FIFO full and read");
    stop_as_fifo_drains();
    reset_across_host_stop("rst_n across a host_clk stop, FIFO full");
    host_reset_after_stopped_flush();
  endtask

  // Power-up with host_clk stopped
  // host_clk has not run since power-up, so the host side keeps its
  // power-up state through rst_n. The port must stay closed until host_clk
  // runs and the flush handshake has completed.
  task automatic run_power_up();
    host_clk_running = 1'b0;
    note("power-up with host_clk stopped, rst_n low for 32 clk cycles");
    pulse_rst_n(RESET_CYCLES * clk_period_ns, 1'b0);
    checks_armed = 1'b1;
    wait_clk(4);
    if (host_ready !== 1'b0) fail($sformatf("host_ready is %b after rst_n, with host_clk stopped since power-up", host_ready));
    commit_identity(RESTART_SET);
    #(3000.0);
    send_on_first_ready("power-up with host_clk stopped");
  endtask

  // Word counter carry
  task automatic run_counters();
    int taken_first;
    int taken_last;
    logic [15:0] low;
    logic [15:0] high;
    reset_chip();
    load_case("workload");
    commit_case_sets();
    board_gap_check = 1'b1;
    host_gap_percent = 30;
    note("first pass, in order");
    stream_case(20000.0);
    check_shots("after the first pass");

    // Later passes start from the last beam position, so their order is not known
    board_unordered = 1'b1;
    for (int pass = 2; pass <= 9; pass++) begin
      note($sformatf("pass %0d, each segment as a set", pass));
      board_start();
      host_send(0, case_primitives);
      if (board_taken < 65536 && board_taken + case_words > 65536) begin
        while (board_taken < 65536 - 80) @(posedge dac_clk);

        // Read the copy across the carry
        taken_first = board_taken;
        spi_read(ADDRESS_SHOTS_LO, low);
        taken_last = board_taken;
        spi_read(ADDRESS_SHOTS_HI, high);
        note($sformatf("SHOTS read as 0x%04h%04h with %0d to %0d words taken, now %0d", high, low, taken_first, taken_last, board_taken));
        if (int'({high, low}) < taken_first || int'({high, low}) > taken_last + 2) fail($sformatf("SHOTS reads %0d while the board took %0d to %0d words", int'({high, low}), taken_first, taken_last));
        if (board_taken <= 65536 + 2) fail("the carry came before the SHOTS_HI read; the run needs a later read");
        spi_read(ADDRESS_SHOTS_HI, high);
        if (high !== 16'h0000) fail($sformatf("SHOTS_HI reads 0x%04h again after the carry, the copy taken with SHOTS_LO is 0", high));

        // A new SHOTS_LO read takes the carry
        taken_first = board_taken;
        spi_read(ADDRESS_SHOTS_LO, low);
        taken_last = board_taken;
        spi_read(ADDRESS_SHOTS_HI, high);
        if (int'({high, low}) < taken_first || int'({high, low}) > taken_last + 2) fail($sformatf("SHOTS reads %0d while the board took %0d to %0d words", int'({high, low}), taken_first, taken_last));
      end
      wait_board_done(20000.0);
    end
    board_unordered = 1'b0;
    host_gap_percent = 0;
    check_shots("after nine passes");
    check_idle("after nine passes", 1'b0);
  endtask

  // Latency from a field's close to its first word with the window empty
  realtime latency_min_ns;
  realtime latency_max_ns;
  int latency_count;

  function automatic void check_latency(realtime close_time, realtime word_time, string what);
    realtime latency;
    latency = word_time - close_time;
    if (latency_count == 0 || latency < latency_min_ns) latency_min_ns = latency;
    if (latency_count == 0 || latency > latency_max_ns) latency_max_ns = latency;
    latency_count = latency_count + 1;
    note($sformatf("%s: first word %0.2f ns (%0.2f clk cycles) after the close", what, latency, latency / clk_period_ns));
    if (latency > CLOSE_TO_WORD_MAX_CYCLES * clk_period_ns)
      fail($sformatf("%s: first word %0.2f ns after the close's last beat, at most %0.1f clk cycles (%0.2f ns) allowed", what, latency, CLOSE_TO_WORD_MAX_CYCLES, CLOSE_TO_WORD_MAX_CYCLES * clk_period_ns));
  endfunction

  function automatic void report_latency();
    $display("FIGURE close_to_word_min_ns %0.2f", latency_min_ns);
    $display("FIGURE close_to_word_max_ns %0.2f", latency_max_ns);
    note($sformatf("%0d fields: first word %0.2f to %0.2f clk cycles after the close", latency_count, latency_min_ns / clk_period_ns, latency_max_ns / clk_period_ns));
  endfunction

  // Send the loaded case with each field's close held back until the window has emptied
  // The hold also gives the decomposer two cycles for each of the field's
  // shots, so that the close meets an idle decomposer and its latency can
  // be judged. No word may leave before its segment closes.
  task automatic stream_held_closes(string name, int fields [$]);
    int closer [$];
    int field;
    int sent;
    int early;
    int segment;
    bit open;

    // Find the primitive that closes each field
    open = 1'b0;
    for (int index = 0; index < case_primitives && closer.size() < fields.size(); index++) begin
      if (open && (primitive_type(index) == 4'd1 || primitive_type(index) == 4'd2)) begin
        closer.push_back(index);
        open = 1'b0;
      end
      if (primitive_type(index) == 4'd1) open = 1'b1;
    end
    if (closer.size() != fields.size()) begin
      fail($sformatf("the %s case closes %0d fields, not %0d", name, closer.size(), fields.size()));
      return;
    end

    // Hold each close
    board_gap_check = 1'b1;
    board_start();
    host_send(0, case_primitives);
    sent = 0;
    for (field = 0; field < fields.size(); field++) begin
      host_limit = closer[field];
      wait_host_sent(closer[field], 40000.0);
      wait_board_index(sent, 40000.0);
      #(3000.0 + 2 * fields[field] * clk_period_ns);

      // A full first segment may leave before the close, but nothing of a segment still open
      early = (fields[field] > HALF_SHOTS) ? HALF_SHOTS : 0;
      if (board_index < sent || board_index > sent + early) fail($sformatf("%0d words sent before field %0d closed, expected %0d to %0d", board_index, field + 1, sent, sent + early));
      note($sformatf("field %0d of %0d shots held open with %0d words sent", field + 1, fields[field], board_index));
      sent = sent + fields[field];
    end
    host_limit = case_primitives;
    wait_board_done(20000.0);

    // Each close came with the window empty; a field longer than a half starts before its close
    segment = 0;
    for (field = 0; field < fields.size(); field++) begin
      if (fields[field] > 0 && fields[field] <= HALF_SHOTS) check_latency(primitive_time[closer[field]], board_word_time[segment], $sformatf("field %0d of %0d shots", field + 1, fields[field]));
      segment = segment + (fields[field] + HALF_SHOTS - 1) / HALF_SHOTS;
    end
  endtask

  // Start-up and held field closes
  task automatic run_startup();
    int fields [$];
    int errors_before;
    reset_chip();
    load_case("segments");
    fields = '{HALF_SHOTS, 5, 4, 1, 0, HALF_SHOTS, HALF_SHOTS + 1};
    errors_before = error_count;
    expect_fields("segments", fields);
    if (error_count != errors_before) return;
    commit_case_sets();
    latency_count = 0;
    stream_held_closes("segments", fields);
    check_shots("after the start-up run");
    check_idle("after the start-up run", 1'b0);
  endtask

  // Dropped primitives and STATUS bit dropped
  task automatic expect_dropped(logic expected, string what);
    logic [15:0] status;
    if (shadow_dropped !== expected) fail($sformatf("bench: %s expects dropped %b, the primitives sent give %b", what, expected, shadow_dropped));
    spi_read(ADDRESS_STATUS, status);
    if (status[STATUS_DROPPED] !== expected) fail($sformatf("%s: STATUS is 0x%04h, dropped should be %b", what, status, expected));
  endtask

  // Clear the datapath and see dropped at 0 while CONTROL holds it and after
  task automatic clear_dropped_by_datapath_reset(string what);
    datapath_reset(0.0, 1'b0, 1'b0);
    expect_dropped(1'b0, $sformatf("datapath_reset set %s", what));
    spi_write(ADDRESS_CONTROL, 16'h0000);
    expect_dropped(1'b0, $sformatf("datapath_reset cleared %s", what));
  endtask

  task automatic run_dropped();
    localparam logic [7:0] SET_A = 8'h5D;
    localparam logic [7:0] SET_B = 8'hA2;
    int marks [4];
    int drop_index;
    int drop_end;
    int kind;
    string what;
    reset_chip();
    expect_dropped(1'b0, "after reset");
    expect_dropped(1'b0, "after reset, read again");
    commit_identity(SET_A);
    commit_identity(SET_B);
    board_gap_check = 1'b1;

    // Build fields in which nothing is dropped
    note("fields with nothing dropped");
    build_start();
    build_primitive(open_field(SET_A));
    build_primitive(trapezoid(1000, 1004, 2000, 2012, 2, 8'h31));
    build_primitive(trapezoid(1010, 1011, 1990, 2000, 1, 8'h32));
    build_primitive(close_field());
    marks[0] = case_primitives;
    build_primitive(open_field(SET_B));
    build_primitive(trapezoid(3000, 3003, 3000, 3009, 3, 8'h33));
    build_primitive(open_field(SET_A));
    build_primitive(trapezoid(3100, 3102, 2900, 2960, 2, 8'h34));
    build_primitive(close_field());
    marks[1] = case_primitives;
    build_primitive(open_field(SET_B));
    build_primitive(trapezoid(4000, 4004, 4100, 4100, 1, 8'h35));
    build_primitive(trapezoid(4000, 4000, 4100, 4110, 1, 8'h36));
    build_primitive(trapezoid(4000, 4010, 4110, 4100, 1, 8'h37));
    build_primitive(close_field());
    build_primitive(open_field(SET_A));
    build_primitive(close_field());
    marks[2] = case_primitives;
    build_primitive(open_field(SET_B));
    build_primitive(trapezoid(5000, 5005, 5000, 5008, 1, 8'h38));
    build_primitive(close_field());
    marks[3] = case_primitives;
    if (build_drops != 0) fail("bench: the fields without drops drop a primitive");

    // Send them in four parts and read STATUS after each
    board_start();
    host_send(0, case_primitives);
    send_through(marks[0]);
    expect_dropped(1'b0, "after a field of two trapezoids");
    send_through(marks[1]);
    expect_dropped(1'b0, "after an open field while a field was open");
    send_through(marks[2]);
    expect_dropped(1'b0, "after trapezoids without shots and an empty field");
    send_through(marks[3]);
    expect_dropped(1'b0, "after a field longer than the window");
    expect_dropped(1'b0, "read again");
    check_shots("after the fields with nothing dropped");

    // Each kind of dropped primitive from a clean datapath
    // Kinds 0 to 12 are types 3 to 15, every other one inside an open
    // field; the field must go on around it.
    for (kind = 0; kind < 18; kind++) begin
      clear_dropped_by_datapath_reset($sformatf("before drop %0d", kind));
      build_start();
      if (kind < 13) begin
        what = $sformatf("type %0d outside a field", kind + 3);
        if (kind % 2 == 1) what = $sformatf("type %0d inside a field", kind + 3);
        if (kind % 2 == 1) begin
          build_primitive(open_field(SET_A));
          build_primitive(trapezoid(200 + kind, 210 + kind, 300, 306, 2, 8'(kind)));
        end
        drop_index = case_primitives;
        build_primitive(other_type(4'(kind + 3)));
      end else begin
        case (kind)
          13: begin
            what = "trapezoid with no field open";
            drop_index = case_primitives;
            build_primitive(trapezoid(700, 702, 700, 704, 1, 8'h71));
          end
          14: begin
            what = "trapezoid after a close";
            build_primitive(open_field(SET_B));
            build_primitive(trapezoid(800, 801, 800, 803, 1, 8'h81));
            build_primitive(close_field());
            drop_index = case_primitives;
            build_primitive(trapezoid(802, 804, 800, 804, 1, 8'h82));
          end
          15: begin
            what = "trapezoid of size 0 inside a field";
            build_primitive(open_field(SET_A));
            build_primitive(trapezoid(900, 902, 900, 902, 1, 8'h91));
            drop_index = case_primitives;
            build_primitive(trapezoid(904, 908, 900, 908, 0, 8'h92));
          end
          16: begin
            what = "close with no field open";
            drop_index = case_primitives;
            build_primitive(close_field());
          end
          default: begin
            what = "close after a close";
            build_primitive(open_field(SET_B));
            build_primitive(trapezoid(1100, 1101, 1100, 1102, 1, 8'hA1));
            build_primitive(close_field());
            drop_index = case_primitives;
            build_primitive(close_field());
          end
        endcase
      end
      drop_end = case_primitives;
      if (build_drops != 1) fail($sformatf("bench: drop %0d (%s) builds %0d dropped primitives", kind, what, build_drops));

      // Finish an open field, then send one more field
      if (build_field_open) begin
        build_primitive(trapezoid(240 + kind, 244 + kind, 296, 310, 2, 8'(kind + 64)));
        build_primitive(close_field());
      end
      build_primitive(open_field(SET_B));
      build_primitive(trapezoid(1200 + kind, 1203 + kind, 1200, 1220, 1, 8'(kind + 128)));
      build_primitive(close_field());

      note($sformatf("drop %0d: %s", kind, what));
      board_start();
      host_send(0, case_primitives);
      if (drop_index > 0) begin
        send_through(drop_index);
        expect_dropped(1'b0, $sformatf("before the %s", what));
      end
      send_through(drop_end);
      expect_dropped(1'b1, $sformatf("after the %s", what));
      expect_dropped(1'b1, $sformatf("after the %s, read again", what));
      send_through(case_primitives);
      wait_board_done(20000.0);
      expect_dropped(1'b1, $sformatf("after the %s and a field", what));
      check_shots($sformatf("after the %s", what));
    end

    // rst_n clears dropped
    note("rst_n with dropped set");
    reset_chip();
    expect_dropped(1'b0, "after rst_n");
    expect_dropped(1'b0, "after rst_n, read again");
    build_start();
    build_primitive(open_field(SET_A));
    build_primitive(trapezoid(60000, 60003, 100, 130, 3, 8'hEE));
    build_primitive(close_field());
    stream_case(20000.0);
    check_shots("after the last field");
    check_idle("after the last field", 1'b0);
  endtask

  // Reset in test mode
  // In test mode rst_n drives every domain reset directly and every domain
  // runs on clk, so the pin rules of normal operation are off from the
  // moment test_mode rises until it has fallen again. The bench relies on
  // the chip being in its reset state once rst_n has been low in test mode
  // and test_mode has fallen, with no reset after it.
  task automatic test_mode_reset(string what);
    realtime period;
    period = clk_period_ns;

    // Stop the host and the pin checks
    host_restart(0, 0, 1'b1);
    repeat (2) @(posedge host_clk);
    checks_armed = 1'b0;
    out_of_reset = 1'b0;

    // Enter test mode, then slow clk to the tester's period
    note($sformatf("%s: test_mode rises", what));
    @(negedge clk);
    test_mode = 1'b1;
    wait_clk(4);
    clk_period_ns = TEST_CLK_PERIOD_NS;
    wait_clk(4);

    // Pulse rst_n
    rst_n = 1'b0;
    reset_count = reset_count + 1;
    spi_rise_since_reset = 1'b0;
    spi_previous_complete = 1'b0;
    wait_clk(RESET_CYCLES);
    if (host_ready !== 1'b0) fail($sformatf("%s: host_ready is %b with rst_n low in test mode", what, host_ready));
    if (dac_valid !== 1'b0) fail($sformatf("%s: dac_valid is %b with rst_n low in test mode", what, dac_valid));
    board_flush();
    shadow_clear();
    for (int index = 0; index < 12; index++) staging_shadow[index] = 16'h0000;
    rst_n = 1'b1;
    dac_ready = 1'b1;
    wait_clk(8);

    // Leave test mode at the bench's period, with no further reset
    clk_period_ns = period;
    wait_clk(8);
    @(negedge clk);
    test_mode = 1'b0;
    note($sformatf("%s: test_mode falls", what));
    wait_clk(16);
    checks_armed = 1'b1;
    out_of_reset = 1'b1;
  endtask

  // Expect the reset values at the pins and in the registers
  task automatic check_reset_state(string what);
    realtime start;
    start = $realtime;
    while (host_ready !== 1'b1) begin
      @(posedge host_clk);
      if ($realtime - start > 2000.0) begin
        fail($sformatf("%s: host_ready is %b 2 us after test_mode fell", what, host_ready));
        break;
      end
    end
    if (dac_valid !== 1'b0) fail($sformatf("%s: dac_valid is %b", what, dac_valid));
    expect_register(ADDRESS_ID, CHIP_ID, $sformatf("ID %s", what));
    expect_register(ADDRESS_CONTROL, 16'h0000, $sformatf("CONTROL %s", what));
    expect_register(ADDRESS_SHOTS_LO, 16'h0000, $sformatf("SHOTS_LO %s", what));
    expect_register(ADDRESS_SHOTS_HI, 16'h0000, $sformatf("SHOTS_HI %s", what));
    expect_register(ADDRESS_COMMITTED, 16'h0000, $sformatf("COMMITTED %s", what));
    for (int index = 0; index < 12; index++) expect_register(ADDRESS_COEFF_0 + 7'(index), 16'h0000, $sformatf("COEFF_%0d %s", index, what));
    check_idle(what, 1'b0);
    if (board_index != 0) fail($sformatf("%s: %0d words left the chip", what, board_index));
  endtask

  task automatic run_test_mode();
    logic [15:0] status;
    int count;
    int taken;
    reset_chip();
    load_case("small");
    commit_case_sets();
    commit_identity(8'h6E);
    board_gap_check = 1'b1;
    note("traffic before test mode");
    stream_case(20000.0);
    check_shots("before test mode");

    // Leave CONTROL set, the staging registers written and a set committed
    note("pass 1: datapath_reset set, staging registers written, set 0xC9 committed");
    for (int index = 0; index < 12; index++) spi_write(ADDRESS_COEFF_0 + 7'(index), 16'(random_word()) | 16'(1 << index));
    commit_set(8'hC9);
    datapath_reset(0.0, 1'b0, 1'b0);
    expect_register(ADDRESS_CONTROL, 16'h0001, "CONTROL before test mode");
    expect_register(ADDRESS_COMMITTED, 16'h00C9, "COMMITTED before test mode");
    for (int index = 0; index < 12; index++) expect_register(ADDRESS_COEFF_0 + 7'(index), staging_shadow[index], "COEFF before test mode");
    test_mode_reset("pass 1");
    check_reset_state("after rst_n in test mode, pass 1");
    note("pass 1: the small case after test mode");
    load_case("small");
    stream_case(20000.0);
    check_shots("after pass 1");
    check_idle("after pass 1", 1'b0);

    // Leave words in every stage, the host FIFO full and dropped set
    note("pass 2: a dropped primitive, set 0x3A committed, the chip filled with dac_ready low");
    build_start();
    build_primitive(other_type(4'd9));
    for (int field = 0; field < 4; field++) begin
      build_primitive(open_field(8'h6E));
      build_primitive(trapezoid(40000 + 40 * field, 40032 + 40 * field, 20000, 20032, 1, 8'(field)));
      build_primitive(close_field());
    end
    for (int field = 0; field < 200; field++) begin
      build_primitive(open_field(8'h6E));
      build_primitive(trapezoid(100 + field, 101 + field, 300 + field, 301 + field, 1, 8'(field)));
      build_primitive(close_field());
    end
    for (int index = 0; index < 12; index++) spi_write(ADDRESS_COEFF_0 + 7'(index), 16'(random_word()) | 16'(1 << index));
    commit_set(8'h3A);
    dac_ready = 1'b0;
    taken = board_taken;
    board_flush();
    host_send(0, case_primitives);
    #(30000.0);
    spi_read(ADDRESS_STATUS, status);
    if (status[STATUS_DAC_STOPPED] !== 1'b1 || status[STATUS_IDLE] !== 1'b0 || status[STATUS_FIFO_EMPTY] !== 1'b0 || status[STATUS_DROPPED] !== 1'b1)
      fail($sformatf("STATUS is 0x%04h with the chip full and stopped before test mode", status));
    if (host_ready !== 1'b0) fail("host_ready is not 0 with the host FIFO full before test mode");
    expect_register(ADDRESS_COMMITTED, 16'h003A, "COMMITTED before test mode");
    read_shots(count);
    if (count != taken) fail($sformatf("SHOTS reads %0d before test mode, the board took %0d words", count, taken));
    test_mode_reset("pass 2");
    check_reset_state("after rst_n in test mode, pass 2");
    note("pass 2: the small case after test mode");
    load_case("small");
    stream_case(20000.0);
    check_shots("after pass 2");
    check_idle("after pass 2", 1'b0);
  endtask

  // host_ready after rst_n with both clocks running
  // The release moves 0.43 ns a pass across a host_clk period, and its
  // phase to clk shifts from pass to pass as well.
  localparam int RELEASE_TO_READY_MAX_CYCLES = 24;

  task automatic run_release_sweep();
    int edges;
    int first;
    int last;
    note("rst_n released at 24 phases of host_clk, both clocks running");
    first = 0;
    last = 0;
    ready_fall_count = 0;
    for (int pass = 0; pass < 24; pass++) begin
      @(posedge host_clk);
      #(0.2 + 0.43 * pass);
      if (host_ready !== 1'b1) fail($sformatf("host_ready is %b before pass %0d of the release sweep", host_ready, pass));
      time_ready_fall();
      pulse_rst_n(reset_length_ns(), 1'b0);

      // Count host_clk edges until the one that sets host_ready
      edges = 0;
      while (host_ready !== 1'b1 && edges < 1000) begin
        @(posedge host_clk);
        edges = edges + 1;
        #(HOST_OUTPUT_DELAY_NS);
      end
      if (host_ready !== 1'b1) fail($sformatf("release sweep pass %0d: host_ready still 0 %0d host_clk edges after rst_n rose", pass, edges));
      else if (edges > RELEASE_TO_READY_MAX_CYCLES) fail($sformatf("release sweep pass %0d: host_ready rose %0d host_clk edges after rst_n rose, at most %0d allowed", pass, edges, RELEASE_TO_READY_MAX_CYCLES));
      if (pass == 0 || edges < first) first = edges;
      if (pass == 0 || edges > last) last = edges;
      wait_clk(4);
    end
    note($sformatf("host_ready rose %0d to %0d host_clk edges after rst_n rose, at most %0d allowed", first, last, RELEASE_TO_READY_MAX_CYCLES));
    if (ready_fall_count > 0) note($sformatf("host_ready fell %0.2f to %0.2f clk cycles after rst_n fell, host_clk running", ready_fall_min_cycles, ready_fall_max_cycles));
  endtask

  // Deflection code of one axis (interface specification, section Arithmetic)
  function automatic longint saturate16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic logic [15:0] axis_code(logic [95:0] set_half, longint primary, longint secondary);
    longint k [6];
    longint t1;
    longint t2;
    longint r;
    for (int index = 0; index < 6; index++) k[index] = longint'($signed(set_half[16 * index +: 16]));
    t1 = saturate16(k[1] + ((k[3] * primary) >>> 14) + ((k[4] * secondary) >>> 14));
    t2 = saturate16(k[2] + ((k[5] * secondary) >>> 14));
    r = saturate16(k[0] + ((t1 * primary) >>> 14) + ((t2 * secondary) >>> 14));
    return 16'(r + 32768);
  endfunction

  // Correct a shot's identity word with a set
  function automatic logic [39:0] corrected_word(logic [199:0] entry, logic [39:0] shot);
    longint u;
    longint v;
    u = longint'(shot[39:24]) - 32768;
    v = longint'(shot[23:8]) - 32768;
    return {axis_code(entry[95:0], u, v), axis_code(entry[191:96], v, u), shot[7:0]};
  endfunction

  function automatic logic [199:0] coefficient_entry(logic [7:0] set_number, int values [12]);
    logic [199:0] entry;
    entry = '0;
    entry[199:192] = set_number;
    for (int index = 0; index < 12; index++) entry[16 * index +: 16] = 16'(values[index]);
    return entry;
  endfunction

  // rst_n just after a COMMIT frame has been sampled
  // The reset falls 0.5 to 1.75 clk periods after rising edge 23 of
  // spi_sclk, so the commit has been taken but may not have been written.
  // The set must then hold the whole old or the whole new version, which
  // differ in every coefficient.
  localparam logic [7:0] CUT_SET = 8'h09;

  task automatic run_commit_cut();
    logic [199:0] versions [2];
    int held;
    int errors_before;
    real offset;
    versions[0] = coefficient_entry(CUT_SET, '{300, 16584, 100, 50, -40, 30, -250, 16234, -90, 60, 45, -35});
    versions[1] = coefficient_entry(CUT_SET, '{-700, 16084, -120, -70, 55, -25, 650, 16634, 110, -80, -65, 40});
    held = -1;
    board_gap_check = 1'b1;
    for (int point = 0; point < 6; point++) begin
      offset = 0.5 + 0.25 * point;

      // Commit a known version in a whole frame first
      if (held < 0) begin
        stage_set(versions[0]);
        commit_set(CUT_SET);
        held = 0;
      end

      // Stage the other version and cut its COMMIT frame
      stage_set(versions[1 - held]);
      note($sformatf("COMMIT of set %0d cut by rst_n %0.2f clk periods after rising edge 23", CUT_SET, offset));
      fork
        commit_set(CUT_SET);
        begin
          wait (spi_cs_n === 1'b0);
          repeat (24) @(posedge spi_sclk);
          #(offset * clk_period_ns);
          pulse_rst_n(reset_length_ns(), 1'b0);
        end
      join
      wait_clk(4);

      // Send a field of two shots on the set
      build_start();
      build_primitive(open_field(CUT_SET));
      build_primitive(trapezoid(45000, 45200, 20000, 20400, 200, 8'(90 + point)));
      build_primitive(close_field());
      for (int index = 0; index < case_words; index++) begin
        case_expect_new[index] = corrected_word(versions[1 - held], case_expect[index]);
        case_expect[index] = corrected_word(versions[held], case_expect[index]);
        if (case_expect[index] === case_expect_new[index]) fail($sformatf("bench: word %0d is the same under both versions of set %0d", index, CUT_SET));
      end
      errors_before = error_count;
      board_rewrite = 1'b1;
      board_start();
      board_commit_started = 1'b1;
      host_send(0, case_primitives);
      wait_board_done(20000.0);
      board_rewrite = 1'b0;

      // Judge the version the field used
      if (board_index != case_words || error_count != errors_before) begin
        fail($sformatf("COMMIT cut %0.2f clk periods after rising edge 23: the field on set %0d matches neither the old nor the new values", offset, CUT_SET));
        held = -1;
      end else if (board_new_seen && board_old_words > 0) begin
        fail($sformatf("COMMIT cut %0.2f clk periods after rising edge 23: the field on set %0d mixes %0d words of the old values with the new", offset, CUT_SET, board_old_words));
        held = -1;
      end else begin
        note($sformatf("set %0d %s", CUT_SET, board_new_seen ? "took the new values" : "kept its old values"));
        if (board_new_seen) held = 1 - held;
      end
    end
    check_shots("after the cut commits");
    check_idle("after the cut commits", 1'b0);
  endtask

  // Commits around datapath_reset
  // The first pass commits a set while datapath_reset is 1. The second
  // sends the COMMIT frame at the minimum select gap before the frame that
  // sets the bit, which is as close as the pins can bring the two, since
  // that frame's rising edge 23 comes some 1.2 us after the COMMIT frame
  // ends. Either way the commit has acted before the field is sent, so
  // every word of the field must use the new version.
  localparam logic [7:0] HELD_SET = 8'h71;

  task automatic run_commit_in_datapath_reset();
    logic [199:0] versions [2];
    logic [199:0] committed;
    logic [199:0] staged;
    string what;
    versions[0] = coefficient_entry(HELD_SET, '{420, 16484, -60, 35, -25, 40, -310, 16300, 75, -45, 30, -20});
    versions[1] = coefficient_entry(HELD_SET, '{-520, 16200, 90, -55, 35, -30, 480, 16560, -95, 65, -40, 25});
    stage_set(versions[0]);
    commit_set(HELD_SET);
    board_gap_check = 1'b1;

    for (int pass = 0; pass < 2; pass++) begin
      committed = versions[pass];
      staged = versions[1 - pass];
      what = (pass == 0) ? "COMMIT while datapath_reset is 1" : "COMMIT just before the frame that sets datapath_reset";

      // Build a field of twelve shots on the set, both versions known
      build_start();
      build_primitive(open_field(HELD_SET));
      build_primitive(trapezoid(30000 + 40 * pass, 30006 + 40 * pass, 41000, 41008, 2, 8'(176 + pass)));
      build_primitive(close_field());
      for (int index = 0; index < case_words; index++) begin
        case_expect_new[index] = corrected_word(staged, case_expect[index]);
        case_expect[index] = corrected_word(committed, case_expect[index]);
        if (case_expect[index] === case_expect_new[index]) fail($sformatf("bench: word %0d is the same under both versions of set %0d", index, HELD_SET));
      end

      // Leave COMMITTED on another set, stage the new version and commit it around the set
      commit_identity(RESTART_SET);
      stage_set(staged);
      note($sformatf("%s, set %0d", what, HELD_SET));
      board_rewrite = 1'b1;
      if (pass == 0) begin
        datapath_reset(0.0, 1'b0, 1'b1);
        commit_set(HELD_SET);
      end else begin
        commit_set(HELD_SET);
        datapath_reset(0.0, 1'b0, 1'b1);
      end
      board_commit_started = 1'b1;
      board_new_from = 0;

      // The commit has acted while the bit is still 1
      expect_register(ADDRESS_CONTROL, 16'h0001, what);
      expect_status_bit(STATUS_COMMIT_BUSY, 1'b0, what);
      expect_register(ADDRESS_COMMITTED, {8'h00, HELD_SET}, what);

      // Clear the bit; the host waits for host_ready to fall and rise
      spi_write(ADDRESS_CONTROL, 16'h0000);
      wait_board_done(20000.0);
      board_rewrite = 1'b0;
      if (board_index == case_words && board_new_seen) note($sformatf("%s: every word of the field used the new version", what));
      check_shots($sformatf("after the %s", what));
      check_idle($sformatf("after the %s", what), 1'b0);
    end
  endtask

  // Close fields on 17 successive host_clk edges
  // At the 8.5 ns clk period 17 host_clk periods make exactly 10 dac_clk
  // periods, so the closes meet clk and dac_clk at every phase they can.
  task automatic run_latency();
    localparam int PHASES = 17;
    int sizes [3];
    int closer [3 * PHASES];
    int field;
    int count;
    int columns;
    int rows;
    reset_chip();
    commit_identity(8'h4B);
    board_gap_check = 1'b1;
    latency_count = 0;

    // One field of 1, 16 and 40 shots at each phase
    sizes = '{1, 16, 40};
    build_start();
    for (field = 0; field < 3 * PHASES; field++) begin
      count = sizes[field % 3];
      columns = (count < 8) ? count : 8;
      rows = (count + columns - 1) / columns;
      build_primitive(open_field(8'h4B));
      build_primitive(trapezoid(3000 + 20 * field, 3000 + 20 * field + 2 * rows, 6000 + 30 * field, 6000 + 30 * field + 2 * columns, 2, 8'(field)));
      closer[field] = case_primitives;
      build_primitive(close_field());
      if (case_segment_words[field] != sizes[field % 3]) fail($sformatf("bench: field %0d holds %0d shots, not %0d", field, case_segment_words[field], sizes[field % 3]));
    end

    note("closing each field with the window empty");
    board_start();
    host_send(0, case_primitives);
    for (field = 0; field < 3 * PHASES; field++) begin
      host_limit = closer[field];
      wait_host_sent(closer[field], 20000.0);
      wait_board_index(segment_first[field], 20000.0);
      #(1000.0);
      while (host_edges % PHASES != (field / 3) % PHASES) @(posedge host_clk);
      host_limit = closer[field] + 1;
      wait_board_index(segment_first[field] + 1, 20000.0);
      check_latency(primitive_time[closer[field]], board_word_time[field], $sformatf("field %0d of %0d shots, host_clk edge %0d of %0d", field, sizes[field % 3], (field / 3) % PHASES, PHASES));
    end
    wait_board_done(20000.0);
    report_latency();
    check_shots("after the latency sweep");
    check_idle("after the latency sweep", 1'b0);
  endtask

  // Main sequence
  initial begin : main
    reset_count = 0;
    release_host_clk_stopped = 1'b0;
    dac_last_rise = 0.0;
    dac_last_change = 0.0;
    dac_rise_known = 1'b0;
    clk_edges_since_dac_rise = 0;
    spi_last_rise = 0.0;
    spi_mosi_delay_ns = 0.0;
    spi_active = 1'b0;
    spi_abort = 1'b0;
    spi_previous_complete = 1'b0;
    spi_sample_time = 0.0;
    board_rewrite = 1'b0;
    board_unordered = 1'b0;
    board_gap_check = 1'b0;
    board_stopped = 1'b0;
    board_stop_words = 0;
    board_ready_edges = 0;
    board_resume_edges = 0;
    board_flush();
    shadow_clear();
    for (int index = 0; index < 12; index++) staging_shadow[index] = 16'h0000;

    // Idle pins
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 1'b0;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    dac_ready = 1'b1;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);
    if (random_state == 32'h0) random_state = 32'h1;
    watchdog_ns = 5000000.0;
    #0.1;
    $display("BENCH run %s, seed %0d, clk period %0.3f ns, %s", test_name, seed, clk_period_ns, PART_NAME);
    if (HALF_SHOTS != 1024 && HALF_SHOTS != 2048) fail($sformatf("no part has shot queue halves of %0d shots", HALF_SHOTS));

    case (test_name)
      "workload": run_workload();
      "segments": run_segments();
      "fields": run_fields();
      "alternate": run_mixed("alternate", '{2048, 500, 2048, 500, 2048, 500, 2048, 500});
      "overflow": run_mixed("overflow", '{2049, 2048});
      "id": run_id();
      "random": run_random();
      "ties": run_stream("ties");
      "small": run_stream("small");
      "rewrite": run_rewrite();
      "stalls": run_stalls();
      "spi": begin
        run_spi();
        run_dropped();
      end
      "resets": begin
        run_resets();
        run_test_mode();
        run_release_sweep();
        run_commit_cut();
        run_commit_in_datapath_reset();
      end
      "clock_stops": begin
        run_power_up();
        run_clock_stops();
        run_reset_host_stops();
      end
      "startup": begin
        run_startup();
        run_latency();
      end
      "counters": run_counters();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Let stray words show before the verdict
    #(2000.0);
    report_datapath_falls();
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

  initial begin : watchdog
    #(1.0);
    while ($realtime < watchdog_ns) #(10000.0);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
