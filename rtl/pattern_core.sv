// Pattern generator core

module pattern_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        host_clk,
  input  logic        host_valid,
  input  logic [15:0] host_data,
  output logic        host_ready,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        dac_clk,
  output logic        dac_valid,
  output logic [15:0] dac_x,
  output logic [15:0] dac_y,
  output logic [7:0]  dac_dwell,
  input  logic        dac_ready
);

  // Resets and clocks
  logic core_reset;
  logic register_reset;
  logic datapath_clear;
  logic datapath_reset;
  logic host_clock;
  logic host_reset;
  logic spi_clock;

  // Data path
  logic         primitive_valid;
  logic [127:0] primitive_data;
  logic         primitive_ready;
  logic         shot_valid;
  logic [63:0]  shot_word;
  logic         shot_ready;
  logic         queue_valid;
  logic [63:0]  queue_word;
  logic [1:0]   queue_segment;
  logic         queue_last;
  logic         queue_take;
  logic [1:0]   current_segment;
  logic         issue_valid;
  logic [63:0]  issue_word;
  logic         deflection_valid;
  logic [39:0]  deflection_word;
  logic         advance;

  // Coefficients and status
  logic         commit_request;
  logic [7:0]   commit_set;
  logic [191:0] commit_coefficients;
  logic         commit_busy;
  logic         word_sent;
  logic         dac_stopped;
  logic         host_flush;
  logic         fifo_empty;
  logic         decomposer_idle;
  logic         primitive_dropped;
  logic         queue_idle;
  logic         ordering_idle;
  logic         corrector_idle;
  logic         output_idle;
  logic         idle;

  clock_reset resets (
    .clk             (clk),
    .host_clk        (host_clk),
    .spi_sclk        (spi_sclk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .datapath_reset  (datapath_reset),
    .core_reset      (core_reset),
    .register_reset  (register_reset),
    .datapath_clear  (datapath_clear),
    .host_clock      (host_clock),
    .host_reset      (host_reset),
    .spi_clock       (spi_clock)
  );

  host_receiver receiver (
    .host_clock      (host_clock),
    .host_reset      (host_reset),
    .host_valid      (host_valid),
    .host_data       (host_data),
    .host_ready      (host_ready),
    .clk             (clk),
    .core_reset      (core_reset),
    .clear           (datapath_clear),
    .primitive_valid (primitive_valid),
    .primitive_data  (primitive_data),
    .primitive_ready (primitive_ready),
    .host_flush      (host_flush),
    .fifo_empty      (fifo_empty)
  );

  fill_decomposer decomposer (
    .clk             (clk),
    .clear           (datapath_clear),
    .primitive_valid (primitive_valid),
    .primitive_data  (primitive_data),
    .primitive_ready (primitive_ready),
    .shot_valid      (shot_valid),
    .shot_word       (shot_word),
    .shot_ready      (shot_ready),
    .idle            (decomposer_idle),
    .dropped         (primitive_dropped)
  );

  shot_queue queue (
    .clk             (clk),
    .clear           (datapath_clear),
    .shot_valid      (shot_valid),
    .shot_word       (shot_word),
    .shot_ready      (shot_ready),
    .queue_valid     (queue_valid),
    .queue_word      (queue_word),
    .queue_segment   (queue_segment),
    .queue_last      (queue_last),
    .queue_take      (queue_take),
    .current_segment (current_segment),
    .idle            (queue_idle)
  );

  ordering_engine ordering (
    .clk             (clk),
    .clear           (datapath_clear),
    .advance         (advance),
    .scan_en         (scan_en),
    .queue_valid     (queue_valid),
    .queue_word      (queue_word),
    .queue_segment   (queue_segment),
    .queue_last      (queue_last),
    .queue_take      (queue_take),
    .current_segment (current_segment),
    .issue_valid     (issue_valid),
    .issue_word      (issue_word),
    .idle            (ordering_idle)
  );

  distortion_corrector corrector (
    .clk                 (clk),
    .clear               (datapath_clear),
    .cancel              (register_reset),
    .advance             (advance),
    .scan_en             (scan_en),
    .issue_valid         (issue_valid),
    .issue_word          (issue_word),
    .deflection_valid    (deflection_valid),
    .deflection_word     (deflection_word),
    .commit_request      (commit_request),
    .commit_set          (commit_set),
    .commit_coefficients (commit_coefficients),
    .commit_busy         (commit_busy),
    .idle                (corrector_idle)
  );

  output_port dac_port (
    .clk              (clk),
    .core_reset       (core_reset),
    .clear            (datapath_clear),
    .test_mode        (test_mode),
    .deflection_valid (deflection_valid),
    .deflection_word  (deflection_word),
    .advance          (advance),
    .dac_ready        (dac_ready),
    .dac_clk          (dac_clk),
    .dac_valid        (dac_valid),
    .dac_x            (dac_x),
    .dac_y            (dac_y),
    .dac_dwell        (dac_dwell),
    .word_sent        (word_sent),
    .dac_stopped      (dac_stopped),
    .idle             (output_idle)
  );

  // Combine the idle flags for STATUS
  assign idle = decomposer_idle & queue_idle & ordering_idle & corrector_idle & output_idle;

  spi_registers registers (
    .clk                 (clk),
    .reset               (register_reset),
    .clear               (datapath_clear),
    .spi_clock           (spi_clock),
    .spi_sclk            (spi_sclk),
    .spi_cs_n            (spi_cs_n),
    .spi_mosi            (spi_mosi),
    .spi_miso            (spi_miso),
    .datapath_reset      (datapath_reset),
    .commit_request      (commit_request),
    .commit_set          (commit_set),
    .commit_coefficients (commit_coefficients),
    .commit_busy         (commit_busy),
    .word_sent           (word_sent),
    .dac_stopped         (dac_stopped),
    .dropped             (primitive_dropped),
    .host_flush          (host_flush),
    .fifo_empty          (fifo_empty),
    .idle                (idle)
  );

endmodule
