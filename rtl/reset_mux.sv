// Reset multiplexer

module reset_mux (
  input  logic reset_0,
  input  logic reset_1,
  input  logic select,
  output logic reset_out
);

  // Keep a fixed cell so that a constant select blocks the other input
  // Synthesis folds a plain select into the logic behind it, where the timer
  // can no longer tell that test_mode = 0 cuts rst_n off from the registers.
  sg13g2_mux2_1 mux (
    .A0 (reset_0),
    .A1 (reset_1),
    .S  (select),
    .X  (reset_out)
  );

endmodule
