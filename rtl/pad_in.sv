// Input pad

module pad_in (
  input  wire  pad,
  output logic core
);

  // Keep the pad even where the core leaves it unused
  // Supplies join the ring by abutment
  (* keep *)
  sg13g2_IOPadIn io_cell (
    .pad   (pad),
    .p2c   (core)
  );

endmodule
