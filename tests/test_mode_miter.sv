// Output port against its test_mode mutant

module test_mode_miter (
  input logic        clk,
  input logic        reset_in,
  input logic        clear_in,
  input logic        valid_in,
  input logic [39:0] word_in,
  input logic        dac_ready
);

  // Drive both copies from registers, as the core does
  logic        core_reset;
  logic        clear;
  logic        deflection_valid;
  logic [39:0] deflection_word;
  logic [2:0]  cycles = 3'd0;

  always_ff @(posedge clk) begin
    core_reset <= reset_in;
    clear <= core_reset | clear_in;
    deflection_valid <= valid_in;
    deflection_word <= word_in;
    if (cycles != 3'd7) begin
      cycles <= cycles + 3'd1;
    end
  end

  // Two copies with test_mode tied low, as on the board
  logic        advance_original;
  logic        dac_clk_original;
  logic        dac_valid_original;
  logic [15:0] dac_x_original;
  logic [15:0] dac_y_original;
  logic [7:0]  dac_dwell_original;
  logic        word_sent_original;
  logic        dac_stopped_original;
  logic        idle_original;
  logic        advance_mutant;
  logic        dac_clk_mutant;
  logic        dac_valid_mutant;
  logic [15:0] dac_x_mutant;
  logic [15:0] dac_y_mutant;
  logic [7:0]  dac_dwell_mutant;
  logic        word_sent_mutant;
  logic        dac_stopped_mutant;
  logic        idle_mutant;

  output_port original (
    .clk              (clk),
    .core_reset       (core_reset),
    .clear            (clear),
    .test_mode        (1'b0),
    .deflection_valid (deflection_valid),
    .deflection_word  (deflection_word),
    .advance          (advance_original),
    .dac_ready        (dac_ready),
    .dac_clk          (dac_clk_original),
    .dac_valid        (dac_valid_original),
    .dac_x            (dac_x_original),
    .dac_y            (dac_y_original),
    .dac_dwell        (dac_dwell_original),
    .word_sent        (word_sent_original),
    .dac_stopped      (dac_stopped_original),
    .idle             (idle_original)
  );

  output_port_mutant mutant (
    .clk              (clk),
    .core_reset       (core_reset),
    .clear            (clear),
    .test_mode        (1'b0),
    .deflection_valid (deflection_valid),
    .deflection_word  (deflection_word),
    .advance          (advance_mutant),
    .dac_ready        (dac_ready),
    .dac_clk          (dac_clk_mutant),
    .dac_valid        (dac_valid_mutant),
    .dac_x            (dac_x_mutant),
    .dac_y            (dac_y_mutant),
    .dac_dwell        (dac_dwell_mutant),
    .word_sent        (word_sent_mutant),
    .dac_stopped      (dac_stopped_mutant),
    .idle             (idle_mutant)
  );

  // Start from any state with a reset of four cycles, then compare every output
  // Later resets and clears are free.
  always_comb begin
    if (cycles < 3'd4) begin
      assume (reset_in);
    end
    if (cycles == 3'd7) begin
      assert ({advance_original, dac_clk_original, dac_valid_original, dac_x_original, dac_y_original,
               dac_dwell_original, word_sent_original, dac_stopped_original, idle_original}
           == {advance_mutant, dac_clk_mutant, dac_valid_mutant, dac_x_mutant, dac_y_mutant,
               dac_dwell_mutant, word_sent_mutant, dac_stopped_mutant, idle_mutant});
    end
  end

endmodule
