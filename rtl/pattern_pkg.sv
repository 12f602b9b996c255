// Pattern core package

package pattern_pkg;

  // Ordering window size
  parameter int WINDOW_ENTRIES = 16;

  // Shot queue geometry
  // Each part's design description sets HALF_SHOTS as a define, since the
  // testbench may not override parameters. The standard part has none.
`ifdef HALF_SHOTS
  parameter int HALF_SHOTS = `HALF_SHOTS;
`else
  parameter int HALF_SHOTS = 1024;
`endif
  parameter int BANK_WORDS = HALF_SHOTS / 2;
  parameter int HALF_INDEX_BITS = $clog2(HALF_SHOTS);
  parameter int BANK_ADDRESS_BITS = $clog2(BANK_WORDS);

  // Geometries with a bank wrapper
  parameter bit QUEUE_GEOMETRY_VALID = (HALF_SHOTS == 2 ** HALF_INDEX_BITS) &&
                                       (BANK_WORDS == 2 ** BANK_ADDRESS_BITS) &&
                                       (BANK_ADDRESS_BITS == HALF_INDEX_BITS - 1) &&
                                       (BANK_WORDS == 512 || BANK_WORDS == 1024);

  // The 1024x64 bank's clock-to-output does not fit a 7.5 ns clk cycle at
  // the slow corner, so the large-field part reads its banks over two cycles.
  parameter bit TWO_CYCLE_READ = BANK_WORDS == 1024;

  // Primitive types
  parameter logic [3:0] PRIMITIVE_TRAPEZOID = 4'd0;
  parameter logic [3:0] PRIMITIVE_OPEN_FIELD = 4'd1;
  parameter logic [3:0] PRIMITIVE_CLOSE_FIELD = 4'd2;

  // Shot word fields
  parameter int SHOT_X_LSB = 0;
  parameter int SHOT_Y_LSB = 16;
  parameter int SHOT_SIZE_LSB = 32;
  parameter int SHOT_DWELL_LSB = 40;
  parameter int SHOT_FIELD_LSB = 48;
  parameter int SHOT_FIELD_END_BIT = 56;

  // Deflection word fields
  parameter int DEFLECTION_DWELL_LSB = 0;
  parameter int DEFLECTION_Y_LSB = 8;
  parameter int DEFLECTION_X_LSB = 24;

  // Register addresses
  parameter logic [6:0] REGISTER_ID = 7'h00;
  parameter logic [6:0] REGISTER_CONTROL = 7'h01;
  parameter logic [6:0] REGISTER_STATUS = 7'h02;
  parameter logic [6:0] REGISTER_SHOTS_LO = 7'h03;
  parameter logic [6:0] REGISTER_SHOTS_HI = 7'h04;
  parameter logic [6:0] REGISTER_COMMITTED = 7'h05;
  parameter logic [6:0] REGISTER_COEFF_FIRST = 7'h10;
  parameter logic [6:0] REGISTER_COEFF_LAST = 7'h1B;
  parameter logic [6:0] REGISTER_COMMIT = 7'h1C;

  // Chip ID: 0x5053 for halves of 1,024 shots, 0x5054 for 2,048
  parameter logic [15:0] CHIP_ID = 16'h5050 + 16'(HALF_INDEX_BITS - 7);

endpackage
