// Output pad

module pad_out (
  input  logic core,
  output wire  pad
);

  // Supplies join the ring by abutment
  (* keep *)
  sg13g2_IOPadOut16mA io_cell (
    .pad   (pad),
    .c2p   (core)
  );

endmodule
