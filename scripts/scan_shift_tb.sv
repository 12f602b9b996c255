// Scan shift bench

`timescale 1ns/10ps

module scan_shift_tb;

  localparam real PERIOD = 40.0;
  localparam int MARGIN = 64;
  localparam int MATCH_RUN = 64;

  logic        clk = 1'b0;
  logic        scan_in = 1'b0;
  wire         scan_out;
  wire         host_ready;
  wire         spi_miso;
  wire         dac_clk;
  wire         dac_valid;
  wire  [15:0] dac_x;
  wire  [15:0] dac_y;
  wire  [7:0]  dac_dwell;

  int          delay;
  int          seed = 1;
  int          flush_cycles;
  int          total_cycles;
  int          checked;
  int          mismatches;
  int          first_mismatch;
  int          found_delay;
  logic        pattern [];
  logic        sampled [];
  logic [31:0] state;

  // Shift mode: test clocks on clk, scan enabled, reset released
  pipsissewa dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .host_clk   (1'b0),
    .host_valid (1'b0),
    .host_data  (16'd0),
    .host_ready (host_ready),
    .spi_sclk   (1'b0),
    .spi_cs_n   (1'b1),
    .spi_mosi   (1'b0),
    .spi_miso   (spi_miso),
    .dac_clk    (dac_clk),
    .dac_valid  (dac_valid),
    .dac_x      (dac_x),
    .dac_y      (dac_y),
    .dac_dwell  (dac_dwell),
    .dac_ready  (1'b0)
  );

  // Tester clock at 25 MHz
  always #(PERIOD / 2) clk = ~clk;

  // Step the pattern generator
  function automatic logic [31:0] next_state(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  initial begin
    if (!$value$plusargs("delay=%d", delay) || delay < 1) begin
      $display("scan_shift: FAIL no chain delay given (+delay=N)");
      $fatal(1);
    end
    void'($value$plusargs("seed=%d", seed));

    // Build the pattern: 0011 to flush the chain, then random bits
    // The random bits run for two chain lengths, so that a whole chain's
    // worth of them comes out at scan_out.
    flush_cycles = delay + MARGIN;
    total_cycles = flush_cycles + 2 * delay + MARGIN;
    pattern = new[total_cycles];
    sampled = new[total_cycles];
    state = 32'h9e3779b9 ^ seed;
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      if (cycle < flush_cycles) begin
        pattern[cycle] = cycle[1];
      end else begin
        state = next_state(state);
        pattern[cycle] = state[0];
      end
    end
    $display("scan_shift: shifting %0d cycles, 0011 for %0d, then random (seed %0d)",
             total_cycles, flush_cycles, seed);

    // Sample scan_out before each rising edge, then drive the next bit
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      @(posedge clk);
      #(PERIOD / 8);
      scan_in = pattern[cycle];
      #(PERIOD * 3 / 4);
      sampled[cycle] = scan_out;
      if (cycle % 1000 == 999) begin
        $display("scan_shift: %0d cycles shifted", cycle + 1);
      end
    end

    // Compare each bit with the one driven a chain delay earlier
    checked = 0;
    mismatches = 0;
    first_mismatch = -1;
    for (int cycle = delay; cycle < total_cycles; cycle++) begin
      checked++;
      if (sampled[cycle] !== pattern[cycle - delay]) begin
        if (first_mismatch < 0) begin
          first_mismatch = cycle;
        end
        mismatches++;
      end
    end

    // Measure the delay the chain shows, for the report
    found_delay = -1;
    for (int candidate = 1; candidate <= total_cycles - flush_cycles - MATCH_RUN && found_delay < 0;
         candidate++) begin
      int cycle;
      int matched;
      matched = 1;
      cycle = flush_cycles + candidate;
      for (int offset = 0; offset < MATCH_RUN; offset++) begin
        if (sampled[cycle + offset] !== pattern[cycle + offset - candidate]) begin
          matched = 0;
        end
      end
      if (matched == 1) begin
        found_delay = candidate;
      end
    end

    $display("scan_shift: expected delay %0d cycles, measured %0d (-1: none matches)", delay, found_delay);
    $display("scan_shift: %0d bits compared, %0d mismatches", checked, mismatches);
    if (mismatches > 0) begin
      $display("scan_shift: first mismatch in cycle %0d: scan_out %b, expected %b", first_mismatch,
               sampled[first_mismatch], pattern[first_mismatch - delay]);
      $display("scan_shift: FAIL");
      $fatal(1);
    end
    $display("scan_shift: PASS");
    $finish;
  end

endmodule
