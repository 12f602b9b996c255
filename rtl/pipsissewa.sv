// Pipsissewa chip

module pipsissewa (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire        scan_in,
  output wire        scan_out,
  input  wire        host_clk,
  input  wire        host_valid,
  input  wire [15:0] host_data,
  output wire        host_ready,
  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  output wire        dac_clk,
  output wire        dac_valid,
  output wire [15:0] dac_x,
  output wire [15:0] dac_y,
  output wire [7:0]  dac_dwell,
  input  wire        dac_ready
);

  // Core side of the signal pads
  logic        clk_core;
  logic        rst_n_core;
  logic        test_mode_core;
  logic        scan_en_core;
  logic        scan_in_core;
  logic        host_clk_core;
  logic        host_valid_core;
  logic [15:0] host_data_core;
  logic        host_ready_core;
  logic        spi_sclk_core;
  logic        spi_cs_n_core;
  logic        spi_mosi_core;
  logic        spi_miso_core;
  logic        dac_clk_core;
  logic        dac_valid_core;
  logic [15:0] dac_x_core;
  logic [15:0] dac_y_core;
  logic [7:0]  dac_dwell_core;
  logic        dac_ready_core;

  // Input pads
  pad_in pad_clk (
    .pad  (clk),
    .core (clk_core)
  );

  pad_in pad_rst_n (
    .pad  (rst_n),
    .core (rst_n_core)
  );

  pad_in pad_test_mode (
    .pad  (test_mode),
    .core (test_mode_core)
  );

  pad_in pad_scan_en (
    .pad  (scan_en),
    .core (scan_en_core)
  );

  pad_in pad_scan_in (
    .pad  (scan_in),
    .core (scan_in_core)
  );

  pad_in pad_host_clk (
    .pad  (host_clk),
    .core (host_clk_core)
  );

  pad_in pad_host_valid (
    .pad  (host_valid),
    .core (host_valid_core)
  );

  pad_in pad_host_data [15:0] (
    .pad  (host_data),
    .core (host_data_core)
  );

  pad_in pad_spi_sclk (
    .pad  (spi_sclk),
    .core (spi_sclk_core)
  );

  pad_in pad_spi_cs_n (
    .pad  (spi_cs_n),
    .core (spi_cs_n_core)
  );

  pad_in pad_spi_mosi (
    .pad  (spi_mosi),
    .core (spi_mosi_core)
  );

  pad_in pad_dac_ready (
    .pad  (dac_ready),
    .core (dac_ready_core)
  );

  // Output pads
  // Scan is stitched after synthesis, which reconnects scan_out
  pad_out pad_scan_out (
    .core (1'b0),
    .pad  (scan_out)
  );

  pad_out pad_host_ready (
    .core (host_ready_core),
    .pad  (host_ready)
  );

  pad_out pad_spi_miso (
    .core (spi_miso_core),
    .pad  (spi_miso)
  );

  pad_out pad_dac_clk (
    .core (dac_clk_core),
    .pad  (dac_clk)
  );

  pad_out pad_dac_valid (
    .core (dac_valid_core),
    .pad  (dac_valid)
  );

  pad_out pad_dac_x [15:0] (
    .core (dac_x_core),
    .pad  (dac_x)
  );

  pad_out pad_dac_y [15:0] (
    .core (dac_y_core),
    .pad  (dac_y)
  );

  pad_out pad_dac_dwell [7:0] (
    .core (dac_dwell_core),
    .pad  (dac_dwell)
  );

  // Supply pads
  (* keep *)
  sg13g2_IOPadVdd pad_vdd_0 ();

  (* keep *)
  sg13g2_IOPadVdd pad_vdd_1 ();

  (* keep *)
  sg13g2_IOPadVdd pad_vdd_2 ();

  (* keep *)
  sg13g2_IOPadVdd pad_vdd_3 ();

  (* keep *)
  sg13g2_IOPadVdd pad_vdd_4 ();

  (* keep *)
  sg13g2_IOPadVss pad_vss_0 ();

  (* keep *)
  sg13g2_IOPadVss pad_vss_1 ();

  (* keep *)
  sg13g2_IOPadVss pad_vss_2 ();

  (* keep *)
  sg13g2_IOPadVss pad_vss_3 ();

  (* keep *)
  sg13g2_IOPadVss pad_vss_4 ();

  (* keep *)
  sg13g2_IOPadIOVdd pad_iovdd_0 ();

  (* keep *)
  sg13g2_IOPadIOVdd pad_iovdd_1 ();

  (* keep *)
  sg13g2_IOPadIOVdd pad_iovdd_2 ();

  (* keep *)
  sg13g2_IOPadIOVdd pad_iovdd_3 ();

  (* keep *)
  sg13g2_IOPadIOVss pad_iovss_0 ();

  (* keep *)
  sg13g2_IOPadIOVss pad_iovss_1 ();

  (* keep *)
  sg13g2_IOPadIOVss pad_iovss_2 ();

  (* keep *)
  sg13g2_IOPadIOVss pad_iovss_3 ();

  pattern_core core (
    .clk        (clk_core),
    .rst_n      (rst_n_core),
    .test_mode  (test_mode_core),
    .scan_en    (scan_en_core),
    .host_clk   (host_clk_core),
    .host_valid (host_valid_core),
    .host_data  (host_data_core),
    .host_ready (host_ready_core),
    .spi_sclk   (spi_sclk_core),
    .spi_cs_n   (spi_cs_n_core),
    .spi_mosi   (spi_mosi_core),
    .spi_miso   (spi_miso_core),
    .dac_clk    (dac_clk_core),
    .dac_valid  (dac_valid_core),
    .dac_x      (dac_x_core),
    .dac_y      (dac_y_core),
    .dac_dwell  (dac_dwell_core),
    .dac_ready  (dac_ready_core)
  );

endmodule
