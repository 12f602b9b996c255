// Host FIFO flush handshake proof

// Signals of the receiver under proof
// RELEASE names release 6.0's receiver and REQUEST_FLAGS the two repairs
// that followed it, whose handshakes use flush_request and flush_release.
// GRAY_RESET is what clears read_gray besides the handshake's own clear.
`ifdef RELEASE
`define PORT_OPEN      (~dut.flushing)
`define PORT_GATE      (~dut.flushing)
`define OPEN_SYNCED    (1'b1)
`define READY_REGISTER (dut.host_ready)
`define WRITE_CLEAR    (dut.host_hold)
`define GRAY_CLEAR     (dut.read_hold)
`define CORE_SETTLED   (!dut.flush_request && !dut.flush_release && !dut.flushing)
`define PHASES_EQUAL   (1'b1)
`define CORE_STATE     ({dut.flush_request, dut.flush_release, dut.flushing})
`define GRAY_RESET     (1'b0)
`elsif REQUEST_FLAGS
`define PORT_OPEN      (dut.port_open)
`define PORT_GATE      (dut.port_open)
`define OPEN_SYNCED    (dut.open_synced)
`define READY_REGISTER (dut.ready_register)
`define WRITE_CLEAR    (dut.write_clear)
`define GRAY_CLEAR     (dut.gray_clear)
`define CORE_SETTLED   (!dut.flush_request && !dut.flush_release && dut.port_open)
`define PHASES_EQUAL   (1'b1)
`define CORE_STATE     ({dut.flush_request, dut.flush_release, dut.port_open})
`define GRAY_RESET     (1'b0)
`else
`define PORT_OPEN      (dut.port_open)
`define PORT_GATE      (dut.port_gate)
`define OPEN_SYNCED    (dut.open_synced)
`define READY_REGISTER (dut.ready_register)
`define WRITE_CLEAR    (dut.write_clear)
`define GRAY_CLEAR     (dut.gray_clear)
`define CORE_SETTLED   (dut.port_open)
`define PHASES_EQUAL   (dut.answer_phase == dut.flush_phase)
`define CORE_STATE     ({dut.flush_phase, dut.port_open})
`define GRAY_RESET     (core_reset)
`endif

module host_flush_harness (
  input logic        clk,
  input logic        host_clock,
  input logic        clear_next,
  input logic        core_reset_next,
  input logic        host_reset_next,
  input logic        near_pick,
  input logic        host_valid,
  input logic [15:0] host_data,
  input logic        primitive_ready
);

  localparam int STILL_ROUNDS = `STILL_ROUNDS;
  localparam int CORE_STEPS = `CORE_STEPS;

  // The proof script clocks the ghost state with the global step
  logic formal_step;

  // Drive both resets from registers of their own clock
  logic clear;
  logic core_reset;
  logic host_reset;

  // The core reset comes only inside a clear, as the datapath clear follows it
  always_ff @(posedge clk) begin
    clear <= clear_next;
    core_reset <= core_reset_next & clear_next;
  end

  always_ff @(posedge host_clock) begin
    host_reset <= host_reset_next;
  end

  logic         host_ready;
  logic         primitive_valid;
  logic [127:0] primitive_data;
  logic         host_flush;
  logic         fifo_empty;

  host_receiver dut (
    .host_clock      (host_clock),
    .host_reset      (host_reset),
    .host_valid      (host_valid),
    .host_data       (host_data),
    .host_ready      (host_ready),
    .clk             (clk),
`ifndef RELEASE
`ifndef REQUEST_FLAGS
    .core_reset      (core_reset),
`endif
`endif
    .clear           (clear),
    .primitive_valid (primitive_valid),
    .primitive_data  (primitive_data),
    .primitive_ready (primitive_ready),
    .host_flush      (host_flush),
    .fifo_empty      (fifo_empty)
  );

  // Values at the previous global step
  logic       first_step = 1'b1;
  logic       clk_last = 1'b1;
  logic       host_clock_last = 1'b1;
  logic       clear_last;
  logic       host_reset_last;
  logic       quiet_last = 1'b0;
  logic       port_open_last;
  logic [2:0] core_state_last;
  logic       ready_register_last;
  logic       host_ready_last;
  logic       host_hold_last;
  logic       read_hold_last;
  logic       write_clear_last;
  logic       gray_clear_last;
  logic       gray_reset_last;
  logic       host_valid_last;
  logic       fifo_was_empty_last;
  logic [9:0] read_gray_last;
  logic [9:0] write_gray_last;

  always @(posedge formal_step) begin
    first_step <= 1'b0;
    clk_last <= clk;
    host_clock_last <= host_clock;
    clear_last <= clear;
    host_reset_last <= host_reset;
    quiet_last <= ~clear & ~host_reset;
    port_open_last <= `PORT_OPEN;
    core_state_last <= `CORE_STATE;
    ready_register_last <= `READY_REGISTER;
    host_ready_last <= host_ready;
    host_hold_last <= dut.host_hold;
    read_hold_last <= dut.read_hold;
    write_clear_last <= `WRITE_CLEAR;
    gray_clear_last <= `GRAY_CLEAR;
    gray_reset_last <= `GRAY_RESET;
    host_valid_last <= host_valid;
    fifo_was_empty_last <= dut.write_pointer == dut.read_pointer_host;
    read_gray_last <= dut.read_gray;
    write_gray_last <= dut.write_gray;
  end

  // Edges between the previous step and this one
  logic clk_edge;
  logic host_edge;

  assign clk_edge = clk & ~clk_last;
  assign host_edge = host_clock & ~host_clock_last;

  // Pair edges that come close enough to upset a synchroniser
  // An edge of one clock is near the latest edge of the other when no edge
  // comes between and near_pick chose it a step ahead. Each edge is near at
  // most one edge of the other clock, since a clock period is far longer than
  // the sampling window. Edges in one step are a pair already, and each
  // captures the other's old values.
  logic near_pick_last;
  logic unpaired = 1'b0;
  logic unpaired_next;
  logic last_lone_host;
  logic near_now;

  assign near_now = near_pick_last & unpaired & (clk_edge ^ host_edge) & (host_edge != last_lone_host);
  assign unpaired_next = (clk_edge & host_edge) ? 1'b0 :
                         (clk_edge | host_edge) ? ~near_now : unpaired;

  always @(posedge formal_step) begin
    near_pick_last <= near_pick;
    unpaired <= unpaired_next;
    if (clk_edge ^ host_edge) begin
      last_lone_host <= host_edge;
    end
  end

  always_comb begin
    near_alone: assume (!(near_pick_last && clk_edge && host_edge));
  end

  // Hold every clear for at least 8 clk edges
  // The count is free at the start, so a clear already under way may end
  // at once.
  logic [3:0] clear_samples;
  logic [3:0] clear_samples_now;

  assign clear_samples_now = !clk_edge ? clear_samples :
                             !clear_last ? 4'd0 :
                             (clear_samples == 4'd15) ? 4'd15 : clear_samples + 4'd1;

  always @(posedge formal_step) begin
    clear_samples <= clear_samples_now;
  end

  always_comb begin
    if (clk_edge && clear_last && !clear) begin
      long_clear: assume (clear_samples_now >= 4'd8);
    end
  end

  // Note the first sample of each reset
  // Checks start once clk has sampled a clear and host_clk a host_reset, or
  // at power-up once clk has sampled a clear.
  logic clear_seen = 1'b0;
  logic host_reset_seen = 1'b0;
  logic checking;

  always @(posedge formal_step) begin
    if (clk_edge & clear_last) begin
      clear_seen <= 1'b1;
    end
    if (host_edge & host_reset_last) begin
      host_reset_seen <= 1'b1;
    end
  end

`ifdef POWER_UP
  assign checking = clear_seen;
`else
  assign checking = clear_seen & host_reset_seen;
`endif

  // Start in both resets, or in a clear with host_clk stopped
`ifdef FROM_RESET
  always_comb begin
    if (first_step) begin
      start_in_reset: assume (clear && host_reset && clear_samples == 4'd0);
    end
  end
`endif

`ifdef POWER_UP
  always_comb begin
    if (first_step) begin
      start_in_clear: assume (clear && clear_samples == 4'd0);
    end
    no_host_reset: assume (!host_reset);
    if (!clear_seen || clear) begin
      host_clock_stopped: assume (!host_edge);
    end
  end
`endif

  // Count core side steps and rounds since the last clear and host_reset
  // A round ends once both clocks have ticked since it began, so a clock may
  // stop for any time inside a round. The round count starts again at every
  // step of the core side's handshake state.
  logic       quiet;
  logic       counting;
  logic       core_step;
  logic       clk_ticked = 1'b0;
  logic       host_ticked = 1'b0;
  logic [3:0] still_rounds = 4'd0;
  logic [3:0] core_steps = 4'd0;
  logic [3:0] core_steps_now;
  logic       settled_seen = 1'b0;

  assign quiet = ~clear & ~host_reset;
  assign counting = quiet & quiet_last;
  assign core_step = counting & (`CORE_STATE != core_state_last);
  assign core_steps_now = !counting ? 4'd0 :
                          (core_step && core_steps != 4'd15) ? core_steps + 4'd1 : core_steps;

  always @(posedge formal_step) begin
    core_steps <= core_steps_now;
    if (!counting || core_step) begin
      clk_ticked <= 1'b0;
      host_ticked <= 1'b0;
      still_rounds <= 4'd0;
    end else if ((clk_ticked | clk_edge) & (host_ticked | host_edge)) begin
      clk_ticked <= 1'b0;
      host_ticked <= 1'b0;
      if (still_rounds != STILL_ROUNDS) begin
        still_rounds <= still_rounds + 4'd1;
      end
    end else begin
      clk_ticked <= clk_ticked | clk_edge;
      host_ticked <= host_ticked | host_edge;
    end
    settled_seen <= counting & (settled_seen | still_rounds == STILL_ROUNDS);
  end

  // Keep what the latest host_clk edge sampled
  logic fifo_was_empty_held;
  logic fifo_was_empty;

  assign fifo_was_empty = host_edge ? fifo_was_empty_last : fifo_was_empty_held;

  always @(posedge formal_step) begin
    fifo_was_empty_held <= fifo_was_empty;
  end

  // Note Gray jumps, and clears until the other side samples
  // A jump is a change of more than one bit at one edge. Each jump must come
  // from a clear of that Gray copy, and the next edge of the sampling clock
  // after a clear must find that side's synchroniser in reset.
  logic [9:0] read_gray_step;
  logic [9:0] write_gray_step;
  logic       read_jump;
  logic       write_jump;
  logic       write_cleared;
  logic       write_clear_pending = 1'b0;
  logic       gray_clear_pending = 1'b0;

  assign read_gray_step = dut.read_gray ^ read_gray_last;
  assign write_gray_step = dut.write_gray ^ write_gray_last;
  assign read_jump = checking & clk_edge & ((read_gray_step & (read_gray_step - 10'd1)) != 10'd0);
  assign write_jump = checking & host_edge & ((write_gray_step & (write_gray_step - 10'd1)) != 10'd0);
  assign write_cleared = checking & host_edge & write_clear_last;

  always @(posedge formal_step) begin
    write_clear_pending <= (write_cleared & ~host_reset_last) | (write_clear_pending & ~clk_edge);
    gray_clear_pending <= (checking & clk_edge & gray_clear_last) | (gray_clear_pending & ~host_edge);
  end

  // Note a beat taken since the last reset
  // The mark is dropped while a clear or host_reset is asserted, and so is
  // a beat taken at the edge that samples host_reset.
  logic beat_taken = 1'b0;
  logic beat_taken_now;

  assign beat_taken_now = (clear | host_reset) ? 1'b0 :
                          (host_edge & host_valid_last & host_ready_last & ~host_reset_last) | beat_taken;

  always @(posedge formal_step) begin
    beat_taken <= beat_taken_now;
  end

  // Keep what the latest host_clk edge sampled of host_reset
  logic host_reset_held;
  logic host_reset_sampled;

  assign host_reset_sampled = host_edge ? host_reset_last : host_reset_held;

  always @(posedge formal_step) begin
    host_reset_held <= host_reset_sampled;
  end

  // Count host_clk edges that find the port open and the host side free
  // Any change of port_open or of the hold starts the count again.
  logic       steady_open;
  logic [2:0] open_edges = 3'd0;
  logic [2:0] open_edges_now;

  assign steady_open = `PORT_OPEN & port_open_last & ~dut.host_hold & ~host_hold_last;
  assign open_edges_now = !steady_open ? 3'd0 :
                          (host_edge && open_edges != 3'd4) ? open_edges + 3'd1 : open_edges;

  always @(posedge formal_step) begin
    open_edges <= open_edges_now;
  end

  // Settle once the core side stands still
  // The core side steps at most CORE_STEPS times after the last reset, and
  // if it stands still for STILL_ROUNDS rounds, the flush has ended, the port
  // is open, and the core side never steps again until the next reset.
  // Four host_clk edges later an empty FIFO is offered to the host.
  always_comb begin
`ifdef CHECK_LIVENESS
    if (counting) begin
      step_bound: assert (core_steps_now <= CORE_STEPS);
    end
    if (counting && still_rounds == STILL_ROUNDS) begin
      settled_core: assert (`CORE_SETTLED);
      settled_host: assert (!dut.host_hold && `PHASES_EQUAL);
    end
    if (settled_seen) begin
      settled_kept: assert (!core_step);
    end
`endif
`ifdef CHECK_OFFER
    if (open_edges_now == 3'd4) begin
      settled_ready: assert (`OPEN_SYNCED && (!fifo_was_empty || `READY_REGISTER));
    end
`endif
  end

  // Raise host_ready only at a host_clk edge, and only while open
  // host_ready's gate is a copy of port_open, equal to it from the first
  // clear on.
  always_comb begin
`ifdef CHECK_READY
    if (checking) begin
      gate_copy: assert (`PORT_GATE == `PORT_OPEN);
      if (`PORT_OPEN && !port_open_last) begin
        open_rise: assert (!ready_register_last);
      end
      if (host_ready && !host_ready_last) begin
        ready_rise: assert (host_edge);
      end
      // A host_reset that no host_clk edge has sampled yet holds nothing
      if (host_ready) begin
        ready_open: assert (`PORT_OPEN && (!dut.host_hold || (host_reset && !host_reset_sampled)));
      end
    end
`endif
  end

  // Clear the write pointer only while the core side holds its copy
  // A host_reset clears it at once, open or not, so its clears are left to
  // stale_read, which bars reads on the cleared pointer instead.
  always_comb begin
`ifdef CHECK_CLEARS
    if (write_cleared && !host_reset_last) begin
      clear_closed: assert (!port_open_last);
    end
    if (clk_edge && write_clear_pending) begin
      clear_held: assert (read_hold_last);
    end
`endif
  end

  // Make Gray jumps only where the other side holds its synchroniser
  // The write side's hold after a clear is checked with the clears. The core
  // reset clears read_gray whether or not the host side holds, so such a
  // jump must go to 0, and stale_room bars room taken from it.
  always_comb begin
`ifdef CHECK_GRAY_SOURCE
    if (read_jump) begin
      read_jump_cleared: assert (gray_clear_last || (gray_reset_last && dut.read_gray == 10'd0));
    end
    if (write_jump) begin
      write_jump_cleared: assert (write_clear_last);
    end
`endif
`ifdef CHECK_GRAY_CLEAR
    if (host_edge && gray_clear_pending) begin
      gray_clear_held: assert (host_hold_last);
    end
`endif
  end

  // Follow a Gray copy cleared by a reset of one side to the other side
  // host_reset clears write_gray, and the core reset read_gray, whether or
  // not the other side holds its synchroniser. A count of the other clock's
  // edges starts at the change, and an edge in the step of the change still
  // captures the old value. The first counted edge loads the synchroniser's
  // first stage, where a near pairing can only keep the old value, and the
  // second passes the new one on. The third gives it to write_pointer_core,
  // and so to read_issue at once, or to read_pointer_host, whose occupancy
  // ready_register takes at the fourth. The first edge that samples the
  // synchroniser's hold stops the count, since it resets the synchroniser
  // and the pointer behind it. The handshake's own clears are checked with
  // clears, gray_clear, data and open_empty.
  logic       write_drop;
  logic       write_drop_live = 1'b0;
  logic       write_drop_live_now;
  logic [1:0] write_drop_edges = 2'd0;
  logic [1:0] write_drop_edges_now;
  logic       read_drop;
  logic       read_drop_live = 1'b0;
  logic       read_drop_live_now;
  logic [2:0] read_drop_edges = 3'd0;
  logic [2:0] read_drop_edges_now;

  assign write_drop = checking & host_edge & host_reset_last & (write_gray_step != 10'd0);
  assign read_drop = checking & clk_edge & gray_reset_last & (read_gray_step != 10'd0);

  always_comb begin
    if (clk_edge && read_hold_last) begin
      write_drop_live_now = write_drop;
      write_drop_edges_now = 2'd0;
    end else if (write_drop_live) begin
      write_drop_live_now = 1'b1;
      write_drop_edges_now = (clk_edge && write_drop_edges != 2'd3) ? write_drop_edges + 2'd1 : write_drop_edges;
    end else begin
      write_drop_live_now = write_drop;
      write_drop_edges_now = 2'd0;
    end
    if (host_edge && host_hold_last) begin
      read_drop_live_now = read_drop;
      read_drop_edges_now = 3'd0;
    end else if (read_drop_live) begin
      read_drop_live_now = 1'b1;
      read_drop_edges_now = (host_edge && read_drop_edges != 3'd4) ? read_drop_edges + 3'd1 : read_drop_edges;
    end else begin
      read_drop_live_now = read_drop;
      read_drop_edges_now = 3'd0;
    end
  end

  always @(posedge formal_step) begin
    write_drop_live <= write_drop_live_now;
    write_drop_edges <= write_drop_edges_now;
    read_drop_live <= read_drop_live_now;
    read_drop_edges <= read_drop_edges_now;
  end

  // Read nothing and offer no room until the other side holds
  always_comb begin
`ifdef CHECK_STALE_READ
    if (write_drop_live_now && write_drop_edges_now == 2'd3) begin
      stale_read: assert (!dut.read_issue && dut.fifo_empty);
    end
`endif
`ifdef CHECK_STALE_ROOM
    if (read_drop_live_now && read_drop_edges_now == 3'd4) begin
      stale_room: assert (!`READY_REGISTER);
    end
`endif
  end

  // Open the port only on pointers at 0
  always_comb begin
`ifdef CHECK_OPEN_EMPTY
    if (checking && `PORT_OPEN && !port_open_last) begin
      open_empty: assert (dut.write_pointer == 10'd0 && dut.write_gray == 10'd0 && dut.read_gray == 10'd0);
    end
`endif
  end

  // Keep every beat taken until the next reset
  // Once a beat is taken, the host side never clears its write pointer and
  // the core side never closes until a clear or host_reset.
  always_comb begin
`ifdef CHECK_DATA
    if (checking) begin
      if (host_edge && write_clear_last) begin
        words_kept: assert (!beat_taken);
      end
      if (beat_taken_now) begin
        port_kept: assert (`PORT_OPEN);
      end
    end
`endif
  end

endmodule

// Host FIFO memory with free read data
module sram_2p_512x32 (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  // The proof script makes the word free
  logic [31:0] free_word;

  always_ff @(posedge read_clk) begin
    if (read_enable) begin
      read_data <= free_word;
    end
  end

endmodule
