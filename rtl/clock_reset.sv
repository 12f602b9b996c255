// Resets and test clocks

module clock_reset (
  input  logic clk,
  input  logic host_clk,
  input  logic spi_sclk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic datapath_reset,
  output logic core_reset,
  output logic register_reset,
  output logic datapath_clear,
  output logic host_clock,
  output logic host_reset,
  output logic spi_clock
);

  logic       core_released;
  logic       host_released;
  logic       stretched_reset;
  logic [2:0] stretch_count;

  // Test clock selection
  clock_mux host_clock_mux (
    .clock_0   (host_clk),
    .clock_1   (clk),
    .select    (test_mode),
    .clock_out (host_clock)
  );

  clock_mux spi_clock_mux (
    .clock_0   (spi_sclk),
    .clock_1   (clk),
    .select    (test_mode),
    .clock_out (spi_clock)
  );

  // Reset synchronisers
  // The stages take no reset of their own: a reset taken from rst_n would
  // reach the second stage asynchronously and defeat the synchroniser.
  sync_2ff core_reset_sync (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (rst_n),
    .data_out (core_released)
  );

  sync_2ff host_reset_sync (
    .clk      (host_clock),
    .reset    (1'b0),
    .data_in  (rst_n),
    .data_out (host_released)
  );

  // Stretch the core reset by 8 cycles
  always_ff @(posedge clk) begin
    if (!core_released) begin
      stretch_count <= 3'd0;
      stretched_reset <= 1'b1;
    end else if (stretch_count != 3'd7) begin
      stretch_count <= stretch_count + 3'd1;
    end else begin
      stretched_reset <= 1'b0;
    end
  end

  // Take the domain resets from the pin in test mode
  reset_mux core_reset_mux (
    .reset_0   (stretched_reset),
    .reset_1   (~rst_n),
    .select    (test_mode),
    .reset_out (core_reset)
  );

  reset_mux register_reset_mux (
    .reset_0   (~core_released),
    .reset_1   (~rst_n),
    .select    (test_mode),
    .reset_out (register_reset)
  );

  reset_mux host_reset_mux (
    .reset_0   (~host_released),
    .reset_1   (~rst_n),
    .select    (test_mode),
    .reset_out (host_reset)
  );

  // Datapath clear
  always_ff @(posedge clk) begin
    if (core_reset) begin
      datapath_clear <= 1'b1;
    end else begin
      datapath_clear <= datapath_reset;
    end
  end

endmodule
