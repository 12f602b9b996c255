// Output port

module output_port (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        clear,
  input  logic        test_mode,
  input  logic        deflection_valid,
  input  logic [39:0] deflection_word,
  output logic        advance,
  input  logic        dac_ready,
  output logic        dac_clk,
  output logic        dac_valid,
  output logic [15:0] dac_x,
  output logic [15:0] dac_y,
  output logic [7:0]  dac_dwell,
  output logic        word_sent,
  output logic        dac_stopped,
  output logic        idle
);

  import pattern_pkg::*;

  localparam int BUFFER_WORDS = 4;

  logic        dac_clk_data;
  logic        data_clock;
  logic        reset_clocking;
  logic        data_clock_select;
  logic        ready_synced;
  logic        load_edge;
  logic        take;
  logic        send;
  logic [39:0] buffer_word [BUFFER_WORDS];
  logic [1:0]  write_index;
  logic [1:0]  read_index;
  logic [2:0]  buffer_count;
  logic [2:0]  count_next;
  logic [39:0] head_word;
  logic        present_edge;
  logic        present_clear;
  logic        present_valid;
  logic [39:0] present_word;

  // Divide clk for the output registers
  // The divider stands at 0 through the core reset, so it restarts in the
  // same phase after every reset.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      dac_clk_data <= 1'b0;
    end else begin
      dac_clk_data <= ~dac_clk_data;
    end
  end

  // Forward dac_clk from the falling edge
  // dac_clk is loaded with the inverse of dac_clk_data half a clk period
  // late, so it rises 1.5 clk periods after the output registers change
  // and half a period before they change again. Both cross the same pad
  // type, so at 7.5 ns the board sees 11.25 ns of setup and 3.75 ns of
  // hold without any timing exception.
  always_ff @(negedge clk) begin
    if (core_reset) begin
      dac_clk <= 1'b0;
    end else begin
      dac_clk <= ~dac_clk_data;
    end
  end

  // Clock the output registers from clk in reset and in test mode
  // The divider stands still in reset, so the output registers take clk
  // there and clear within a few cycles of the reset's start, from any
  // state. The select changes on the falling edge of clk, while clk is low
  // and the divider stands at 0, so the switch makes no short pulse.
  always_ff @(negedge clk) begin
    reset_clocking <= core_reset;
  end

  assign data_clock_select = test_mode | reset_clocking;

  clock_mux data_clock_mux (
    .clock_0   (dac_clk_data),
    .clock_1   (clk),
    .select    (data_clock_select),
    .clock_out (data_clock)
  );

  // Synchronise dac_ready
  // The two stages and the present register let at most 3 words with
  // dac_valid follow a fall of dac_ready at the pin, as long as the pad
  // and tree delays of dac_clk and dac_ready add up to under 1.5 clk
  // periods (11.25 ns at 7.5 ns).
  sync_2ff ready_sync (
    .clk      (clk),
    .reset    (core_reset),
    .data_in  (dac_ready),
    .data_out (ready_synced)
  );

  assign dac_stopped = ~ready_synced;

  // Pick the clk edges on which dac_clk_data rises and falls
  assign load_edge = ~dac_clk_data & ~core_reset;
  assign present_edge = dac_clk_data;

  // Take words while advance is high
  // The corrector and the ordering engine stand still on every edge at
  // which advance is 0, so a word moves only when valid and advance are
  // both 1 and never arrives twice.
  assign take = deflection_valid & advance;
  assign head_word = buffer_word[read_index];
  assign send = present_edge & ~clear & ready_synced & (buffer_count != 3'd0);
  assign count_next = buffer_count + {2'd0, take} - {2'd0, send};

  // Skid buffer
  always_ff @(posedge clk) begin
    if (clear) begin
      write_index <= 2'd0;
      read_index <= 2'd0;
      buffer_count <= 3'd0;
      advance <= 1'b1;
      for (int entry = 0; entry < BUFFER_WORDS; entry++) begin
        buffer_word[entry] <= 40'd0;
      end
    end else begin
      if (take) begin
        buffer_word[write_index] <= deflection_word;
        write_index <= write_index + 2'd1;
      end
      if (send) begin
        read_index <= read_index + 2'd1;
      end
      buffer_count <= count_next;
      advance <= (count_next < 3'(BUFFER_WORDS));
    end
  end

  // Present the next word as dac_clk_data falls
  // The output registers sample these on the following rise, so they see
  // a whole clk period of setup and hold, also in zero-delay simulation.
  // In a core reset they clear at once, since the output registers then
  // run on clk; a datapath clear waits for the falling divider edge.
  always_ff @(posedge clk) begin
    if (core_reset | (present_edge & clear)) begin
      present_clear <= 1'b1;
      present_valid <= 1'b0;
      present_word <= 40'd0;
    end else if (present_edge) begin
      present_clear <= 1'b0;
      present_valid <= send;
      present_word <= head_word;
    end
  end

  // Output registers on the divided clock
  always_ff @(posedge data_clock) begin
    if (present_clear) begin
      dac_valid <= 1'b0;
      dac_x <= 16'd0;
      dac_y <= 16'd0;
      dac_dwell <= 8'd0;
    end else begin
      dac_valid <= present_valid;
      dac_x <= present_word[DEFLECTION_X_LSB +: 16];
      dac_y <= present_word[DEFLECTION_Y_LSB +: 16];
      dac_dwell <= present_word[DEFLECTION_DWELL_LSB +: 8];
    end
  end

  // Report each word loaded
  always_ff @(posedge clk) begin
    if (clear) begin
      word_sent <= 1'b0;
    end else begin
      word_sent <= load_edge & present_valid & ~present_clear;
    end
  end

  assign idle = (buffer_count == 3'd0) & ~present_valid & ~dac_valid;

endmodule
