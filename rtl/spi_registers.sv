// SPI port and registers

module spi_registers (
  input  logic         clk,
  input  logic         reset,
  input  logic         clear,
  input  logic         spi_clock,
  input  logic         spi_sclk,
  input  logic         spi_cs_n,
  input  logic         spi_mosi,
  output logic         spi_miso,
  output logic         datapath_reset,
  output logic         commit_request,
  output logic [7:0]   commit_set,
  output logic [191:0] commit_coefficients,
  input  logic         commit_busy,
  input  logic         word_sent,
  input  logic         dac_stopped,
  input  logic         dropped,
  input  logic         host_flush,
  input  logic         fifo_empty,
  input  logic         idle
);

  import pattern_pkg::*;

  localparam int COEFFICIENTS = 12;
  localparam logic [5:0] EDGE_ADDRESS_DONE = 6'd7;
  localparam logic [5:0] EDGE_DATA_DONE = 6'd23;
  localparam logic [5:0] EDGE_LAST = 6'd32;

  logic        sclk_synced;
  logic        cs_n_synced;
  logic        mosi_synced;
  logic        sclk_previous;
  logic        sclk_rise;
  logic [5:0]  edge_count;
  logic [22:0] frame_bits;
  logic        frame_read;
  logic [6:0]  frame_address;
  logic [15:0] frame_data;
  logic        write_strobe;
  logic        read_strobe;
  logic [6:0]  read_address;
  logic [15:0] read_value;
  logic [14:0] read_shift;
  logic        held_bit;
  logic        control_bit;
  logic [15:0] coefficient [COEFFICIENTS];
  logic [7:0]  committed_set;
  logic [31:0] shot_count;
  logic [15:0] shots_high_copy;
  logic [15:0] status_value;

  // Oversample the SPI pins
  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) sclk_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (spi_sclk),
    .data_out (sclk_synced)
  );

  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) cs_n_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (spi_cs_n),
    .data_out (cs_n_synced)
  );

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) mosi_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (spi_mosi),
    .data_out (mosi_synced)
  );

  // Detect rising edges of spi_sclk
  always_ff @(posedge clk) begin
    if (reset) begin
      sclk_previous <= 1'b0;
    end else begin
      sclk_previous <= sclk_synced;
    end
  end

  assign sclk_rise = sclk_synced & ~sclk_previous & ~cs_n_synced;

  // Shift in the frame
  // spi_cs_n high resets only the frame's own state, never a register.
  always_ff @(posedge clk) begin
    if (reset | cs_n_synced) begin
      edge_count <= 6'd0;
      frame_bits <= 23'd0;
    end else if (sclk_rise) begin
      if (edge_count != EDGE_LAST) begin
        edge_count <= edge_count + 6'd1;
      end
      if (edge_count < EDGE_DATA_DONE) begin
        frame_bits <= {frame_bits[21:0], mosi_synced};
      end
    end
  end

  // Decode the frame
  assign frame_read = frame_bits[22];
  assign frame_address = frame_bits[21:15];
  assign frame_data = {frame_bits[14:0], mosi_synced};
  assign write_strobe = sclk_rise & (edge_count == EDGE_DATA_DONE) & ~frame_read;
  assign read_strobe = sclk_rise & (edge_count == EDGE_ADDRESS_DONE) & frame_bits[6];

  // Status bits
  assign status_value = {10'd0, dropped, dac_stopped, commit_busy, idle, fifo_empty, host_flush};

  // Select the register being read
  // At edge 7 the address is the six bits already shifted in and the bit
  // on mosi now.
  assign read_address = {frame_bits[5:0], mosi_synced};

  always_comb begin
    case (read_address)
      REGISTER_ID: read_value = CHIP_ID;
      REGISTER_CONTROL: read_value = {15'd0, control_bit};
      REGISTER_STATUS: read_value = status_value;
      REGISTER_SHOTS_LO: read_value = shot_count[15:0];
      REGISTER_SHOTS_HI: read_value = shots_high_copy;
      REGISTER_COMMITTED: read_value = {8'd0, committed_set};
      7'h10: read_value = coefficient[0];
      7'h11: read_value = coefficient[1];
      7'h12: read_value = coefficient[2];
      7'h13: read_value = coefficient[3];
      7'h14: read_value = coefficient[4];
      7'h15: read_value = coefficient[5];
      7'h16: read_value = coefficient[6];
      7'h17: read_value = coefficient[7];
      7'h18: read_value = coefficient[8];
      7'h19: read_value = coefficient[9];
      7'h1A: read_value = coefficient[10];
      7'h1B: read_value = coefficient[11];
      default: read_value = 16'd0;
    endcase
  end

  // Hold the next MISO bit
  // The bit for rising edge n+1 is set in the clk cycle after edge n is
  // seen, 25 ns or more before edge n+1 reaches the MISO register.
  always_ff @(posedge clk) begin
    if (reset | cs_n_synced) begin
      read_shift <= 15'd0;
      held_bit <= 1'b0;
    end else if (read_strobe) begin
      read_shift <= read_value[14:0];
      held_bit <= read_value[15];
    end else if (sclk_rise) begin
      read_shift <= {read_shift[13:0], 1'b0};
      held_bit <= read_shift[14];
    end
  end

  // MISO register on spi_sclk
  always_ff @(posedge spi_clock) begin
    if (reset) begin
      spi_miso <= 1'b0;
    end else begin
      spi_miso <= held_bit;
    end
  end

  // Control and staging registers
  always_ff @(posedge clk) begin
    if (reset) begin
      control_bit <= 1'b0;
      for (int index = 0; index < COEFFICIENTS; index++) begin
        coefficient[index] <= 16'd0;
      end
    end else if (write_strobe) begin
      if (frame_address == REGISTER_CONTROL) begin
        control_bit <= frame_data[0];
      end
      if ((frame_address >= REGISTER_COEFF_FIRST) & (frame_address <= REGISTER_COEFF_LAST)) begin
        coefficient[frame_address[3:0]] <= frame_data;
      end
    end
  end

  assign datapath_reset = control_bit;

  always_comb begin
    for (int index = 0; index < COEFFICIENTS; index++) begin
      commit_coefficients[16 * index +: 16] = coefficient[index];
    end
  end

  // Commit a set unless one is still being written
  always_ff @(posedge clk) begin
    if (reset) begin
      commit_request <= 1'b0;
      commit_set <= 8'd0;
      committed_set <= 8'd0;
    end else begin
      commit_request <= 1'b0;
      if (write_strobe & (frame_address == REGISTER_COMMIT) & ~commit_busy) begin
        commit_request <= 1'b1;
        commit_set <= frame_data[7:0];
        committed_set <= frame_data[7:0];
      end
    end
  end

  // Count words sent
  // A read of SHOTS_LO copies the upper half, so a LO then HI pair agrees.
  always_ff @(posedge clk) begin
    if (clear) begin
      shot_count <= 32'd0;
      shots_high_copy <= 16'd0;
    end else begin
      shot_count <= shot_count + {31'd0, word_sent};
      if (read_strobe & (read_address == REGISTER_SHOTS_LO)) begin
        shots_high_copy <= shot_count[31:16];
      end
    end
  end

  // Show that the held bit is stable across each sampling edge
  held_bit_stable: assert property (
    @(posedge clk) ~(sclk_rise | cs_n_synced | reset) |=> $stable(held_bit)
  );

endmodule
