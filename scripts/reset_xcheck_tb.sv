// Reset bench from an unknown state

`timescale 1ns/10ps

module reset_xcheck_tb;

  localparam real CLK_PERIOD = 8.5;
  localparam real HOST_PERIOD = 10.0;
  localparam real SPI_PERIOD = 50.0;
  localparam int RESET_CYCLES = 32;
  localparam int RUN_CYCLES = 200;

  logic        clk = 1'b0;
  logic        host_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        spi_sclk = 1'b0;
  wire         scan_out;
  wire         host_ready;
  wire         spi_miso;
  wire         dac_clk;
  wire         dac_valid;
  wire  [15:0] dac_x;
  wire  [15:0] dac_y;
  wire  [7:0]  dac_dwell;

  int          clk_edges = 0;
  int          host_edges = 0;
  int          faults = 0;
  int          checks = 0;
  logic        miso_clocked = 1'b0;
  logic [39:0] data;
  int          unknown_data = 0;
  int          output_faults [string];
  realtime     first_fault [string];

  // Functional mode with every input idle
  pipsissewa dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (1'b0),
    .scan_out   (scan_out),
    .host_clk   (host_clk),
    .host_valid (1'b0),
    .host_data  (16'd0),
    .host_ready (host_ready),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (1'b1),
    .spi_mosi   (1'b0),
    .spi_miso   (spi_miso),
    .dac_clk    (dac_clk),
    .dac_valid  (dac_valid),
    .dac_x      (dac_x),
    .dac_y      (dac_y),
    .dac_dwell  (dac_dwell),
    .dac_ready  (1'b1)
  );

  // Both clocks run from the start
  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(HOST_PERIOD / 2) host_clk = ~host_clk;

  always @(posedge clk) clk_edges++;
  always @(posedge host_clk) host_edges++;

  // Check one output against a value, or only for a known value
  task automatic check_output(string name, logic value, logic expected, bit known_only);
    checks++;
    if ($isunknown(value) || (!known_only && value !== expected)) begin
      if (!output_faults.exists(name)) begin
        output_faults[name] = 0;
        first_fault[name] = $realtime;
        $display("reset_xcheck: %0t: %s is %b", $time, name, value);
      end
      output_faults[name]++;
      faults++;
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    $display("reset_xcheck: rst_n low from an unknown state for %0d clk and %0d host_clk cycles",
             RESET_CYCLES, RESET_CYCLES);
    wait (clk_edges >= RESET_CYCLES && host_edges >= RESET_CYCLES);

    // In reset: host_ready and dac_valid 0, dac_clk low
    #1;
    check_output("host_ready in reset", host_ready, 1'b0, 0);
    check_output("dac_valid in reset", dac_valid, 1'b0, 0);
    check_output("dac_clk in reset", dac_clk, 1'b0, 0);
    $display("reset_xcheck: %0t: in reset host_ready %b, dac_valid %b, dac_clk %b",
             $time, host_ready, dac_valid, dac_clk);
    rst_n = 1'b1;
    $display("reset_xcheck: %0t: rst_n released", $time);

    // One spi_sclk pulse with spi_cs_n high clocks the MISO register
    fork
      begin
        #(SPI_PERIOD);
        spi_sclk = 1'b1;
        #(SPI_PERIOD / 2);
        spi_sclk = 1'b0;
        miso_clocked = 1'b1;
      end
    join_none

    // Watch the control outputs on every clk edge after the release
    repeat (RUN_CYCLES) begin
      @(negedge clk);
      check_output("host_ready", host_ready, 1'b0, 1);
      check_output("dac_valid", dac_valid, 1'b0, 1);
      check_output("dac_clk", dac_clk, 1'b0, 1);
      if (miso_clocked) begin
        check_output("spi_miso", spi_miso, 1'b0, 1);
      end
    end
    $display("reset_xcheck: %0t: host_ready %b, dac_valid %b, dac_clk %b, spi_miso %b",
             $time, host_ready, dac_valid, dac_clk, spi_miso);
    data = {dac_x, dac_y, dac_dwell};
    for (int index = 0; index < 40; index++) begin
      if ($isunknown(data[index])) begin
        unknown_data++;
      end
    end
    $display("reset_xcheck: %0d of 40 bits of dac_x, dac_y and dac_dwell unknown (data, not judged)",
             unknown_data);
    foreach (output_faults[name]) begin
      $display("reset_xcheck: %s wrong in %0d checks, first at %0t", name, output_faults[name],
               first_fault[name]);
    end
    $display("reset_xcheck: %0d checks of the control outputs, %0d faults", checks, faults);
    if (faults > 0) begin
      $display("reset_xcheck: FAIL");
      $fatal(1);
    end
    $display("reset_xcheck: PASS");
    $finish;
  end

endmodule
