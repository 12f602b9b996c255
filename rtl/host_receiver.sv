// Host port receiver

module host_receiver (
  input  logic         host_clock,
  input  logic         host_reset,
  input  logic         host_valid,
  input  logic [15:0]  host_data,
  output logic         host_ready,
  input  logic         clk,
  input  logic         core_reset,
  input  logic         clear,
  output logic         primitive_valid,
  output logic [127:0] primitive_data,
  input  logic         primitive_ready,
  output logic         host_flush,
  output logic         fifo_empty
);

  localparam logic [9:0] READY_LIMIT = 10'd508;

  function automatic logic [9:0] gray_of(input logic [9:0] binary);
    gray_of = binary ^ (binary >> 1);
  endfunction

  // Step a flush phase along 00, 01, 11, 10
  function automatic logic [1:0] next_phase(input logic [1:0] phase);
    next_phase = {phase[0], ~phase[1]};
  endfunction

  function automatic logic [9:0] binary_of(input logic [9:0] gray);
    for (int bit_index = 9; bit_index >= 0; bit_index--) begin
      binary_of[bit_index] = ^(gray >> bit_index);
    end
  endfunction

  // Host side state
  logic [1:0]  phase_synced;
  logic [1:0]  answer_phase;
  logic        host_wants;
  logic        host_hold;
  logic        write_clear;
  logic        open_synced;
  logic        ready_register;
  logic        beat_valid;
  logic [15:0] beat_data;
  logic        second_beat;
  logic [15:0] low_beat;
  logic        word_valid;
  logic [31:0] word_data;
  logic [9:0]  write_pointer;
  logic [9:0]  write_gray;
  logic [9:0]  read_gray_host;
  logic [9:0]  read_pointer_host;
  logic [9:0]  occupancy;

  // Core side state
  logic [1:0]   flush_phase;
  logic         requesting;
  logic         port_open;
  logic         port_gate;
  logic [1:0]   answer_synced;
  logic [1:0]   answer_previous;
  logic         wants_synced;
  logic         wants_previous;
  logic         answered;
  logic         wanted;
  logic         settled_open;
  logic         gray_clear;
  logic         flushing;
  logic         read_hold;
  logic [9:0]   write_gray_core;
  logic [9:0]   write_pointer_core;
  logic [9:0]   read_pointer;
  logic [9:0]   read_gray;
  logic         read_issue;
  logic         read_pending;
  logic [31:0]  read_data;
  logic [31:0]  read_word;
  logic         word_fresh;
  logic [2:0]   issued_words;
  logic [2:0]   landed_words;
  logic [127:0] assembly;
  logic         assembly_move;

  // Flush phase into the host domain
  // The phase is a two-bit Gray code, so each sample is the old or the new
  // phase.
  sync_2ff #(
    .WIDTH (2)
  ) phase_sync (
    .clk      (host_clock),
    .reset    (host_reset),
    .data_in  (flush_phase),
    .data_out (phase_synced)
  );

  // Answer each new phase
  // The core side steps the phase to ask for a flush (odd phases) and to end
  // it (even phases), and acts only on an answer that names its own phase,
  // so an answer to an earlier phase is never taken for a new one. The host
  // side clears its write pointer as it answers an odd phase and for as
  // long as its answer is odd, while the core side holds its write pointer
  // synchroniser, and stays held until it has answered the even phase after
  // it. A host side that missed a core reset may hold any answer from
  // power-up, the odd phase that the core side asks for included, and is
  // then cleared all the same. A reset of the host side alone
  // sets host_wants, which asks the core side for a flush, and which only
  // the answer to an odd phase clears.
  always_ff @(posedge host_clock) begin
    if (host_reset) begin
      answer_phase <= 2'b00;
      host_wants <= 1'b1;
    end else if (phase_synced != answer_phase) begin
      answer_phase <= phase_synced;
      if (^phase_synced) host_wants <= 1'b0;
    end
  end

  assign host_hold = host_reset | host_wants | (^answer_phase) | (phase_synced != answer_phase);
  assign write_clear = host_reset | (^answer_phase) | ((phase_synced != answer_phase) & (^phase_synced));

  // Capture beats at the pads
  always_ff @(posedge host_clock) begin
    if (host_hold) begin
      beat_valid <= 1'b0;
      beat_data <= 16'd0;
    end else begin
      beat_valid <= host_valid & ready_register;
      beat_data <= host_data;
    end
  end

  // Pack two beats into a word
  always_ff @(posedge host_clock) begin
    if (host_hold) begin
      second_beat <= 1'b0;
      low_beat <= 16'd0;
      word_valid <= 1'b0;
      word_data <= 32'd0;
    end else begin
      word_valid <= beat_valid & second_beat;
      if (beat_valid) begin
        second_beat <= ~second_beat;
      end
      if (beat_valid & ~second_beat) begin
        low_beat <= beat_data;
      end
      if (beat_valid & second_beat) begin
        word_data <= {beat_data, low_beat};
      end
    end
  end

  // Advance the write pointer behind each write
  // A reset of the host side clears the pointer at the edge that sets
  // host_wants, so the core side sees host_wants no later than the cleared
  // pointer, and reads nothing while it sees it.
  always_ff @(posedge host_clock) begin
    if (write_clear) begin
      write_pointer <= 10'd0;
      write_gray <= 10'd0;
    end else begin
      write_pointer <= write_pointer + {9'd0, word_valid};
      write_gray <= gray_of(write_pointer);
    end
  end

  // Read pointer into the host domain
  sync_2ff #(
    .WIDTH (10)
  ) read_pointer_sync (
    .clk      (host_clock),
    .reset    (host_hold),
    .data_in  (read_gray),
    .data_out (read_gray_host)
  );

  always_ff @(posedge host_clock) begin
    if (host_hold) begin
      read_pointer_host <= 10'd0;
    end else begin
      read_pointer_host <= binary_of(read_gray_host);
    end
  end

  // Offer room for two more beats
  // The limit leaves 4 words free: up to 3 words of beats can still be in
  // the capture and packing registers, or on the pins, when ready falls.
  assign occupancy = write_pointer - read_pointer_host;

  // Open the port once the core side has
  sync_2ff open_sync (
    .clk      (host_clock),
    .reset    (host_hold),
    .data_in  (port_open),
    .data_out (open_synced)
  );

  always_ff @(posedge host_clock) begin
    if (host_hold) begin
      ready_register <= 1'b0;
    end else begin
      ready_register <= open_synced & (occupancy <= READY_LIMIT);
    end
  end

  // Close the port at once from the core side
  // port_gate, port_open's copy, falls with a clear, whether or not host_clk
  // runs, and rises only while ready_register is 0, so host_ready rises only
  // at a host_clk edge. Beats taken inside while port_open is 0 are flushed
  // before it rises again.
  assign host_ready = ready_register & port_gate;

  // Host FIFO memory
  sram_2p_512x32 host_fifo_ram (
    .write_clk     (host_clock),
    .write_enable  (word_valid),
    .write_address (write_pointer[8:0]),
    .write_data    (word_data),
    .read_clk      (clk),
    .read_enable   (read_issue),
    .read_address  (read_pointer[8:0]),
    .read_data     (read_data)
  );

  // Host side answers into the core domain
  sync_2ff #(
    .WIDTH (2)
  ) answer_sync (
    .clk      (clk),
    .reset    (clear),
    .data_in  (answer_phase),
    .data_out (answer_synced)
  );

  sync_2ff wants_sync (
    .clk      (clk),
    .reset    (clear),
    .data_in  (host_wants),
    .data_out (wants_synced)
  );

  // Take an answer only once it has held for two cycles
  // The two answer bits and host_wants cross in separate stages, so a
  // change of more than one of them may be read in steps, one cycle apart
  // at most.
  always_ff @(posedge clk) begin
    if (clear) begin
      answer_previous <= 2'b00;
      wants_previous <= 1'b0;
    end else begin
      answer_previous <= answer_synced;
      wants_previous <= wants_synced;
    end
  end

  assign requesting = ^flush_phase;
  assign answered = (answer_synced == flush_phase) & (answer_previous == flush_phase);
  assign wanted = wants_synced & wants_previous;
  assign settled_open = ~wants_synced & ~wants_previous;

  // Flush handshake, core side
  // The core reset sets the first odd phase. A host side that holds it as
  // its answer already is held and cleared as it would be after answering
  // it. A clear steps an even phase to the next odd one, which asks for a
  // flush, and keeps an odd phase, whose flush is still to come. The answer to an
  // odd phase steps it to the next even one, and the answer to that opens
  // the port, unless the host side wants another flush after a reset of its
  // own. An open port asks again when the host side wants it.
  // port_gate is a copy of port_open that drives host_ready alone. Its path
  // to the pin is an exception of the constraints, which no enable of the
  // read side may share, or synthesis keeps the multiplexers of those
  // registers instead of gating their clocks.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      flush_phase <= 2'b01;
      port_open <= 1'b0;
      port_gate <= 1'b0;
    end else if (clear) begin
      if (!requesting) flush_phase <= next_phase(flush_phase);
      port_open <= 1'b0;
      port_gate <= 1'b0;
    end else if (requesting) begin
      if (answered) flush_phase <= next_phase(flush_phase);
    end else if (!port_open) begin
      if (answered && wanted) begin
        flush_phase <= next_phase(flush_phase);
      end else if (answered && settled_open) begin
        port_open <= 1'b1;
        port_gate <= 1'b1;
      end
    end else if (wanted) begin
      flush_phase <= next_phase(flush_phase);
      port_open <= 1'b0;
      port_gate <= 1'b0;
    end
  end

  // Clear the read pointer's Gray copy as an odd phase is answered
  // The host side has answered it, so it holds its read pointer
  // synchroniser until it has answered the even phase that starts at this
  // same edge.
  assign gray_clear = ~clear & requesting & answered;

  assign flushing = ~port_open;
  assign read_hold = clear | flushing;
  assign host_flush = flushing;

  // Write pointer into the core domain
  sync_2ff #(
    .WIDTH (10)
  ) write_pointer_sync (
    .clk      (clk),
    .reset    (read_hold),
    .data_in  (write_gray),
    .data_out (write_gray_core)
  );

  always_ff @(posedge clk) begin
    if (read_hold) begin
      write_pointer_core <= 10'd0;
    end else begin
      write_pointer_core <= binary_of(write_gray_core);
    end
  end

  // Read nothing while the host side wants a flush
  // host_wants rises at the edge that clears the write pointer, and
  // write_pointer_core is one stage behind wants_synced, so no read is
  // issued on a pointer that a reset of the host side alone has cleared.
  assign fifo_empty = flushing | wants_synced | (write_pointer_core == read_pointer);

  // Issue four reads per primitive
  assign read_issue = ~read_hold & ~wants_synced & (write_pointer_core != read_pointer) & (issued_words != 3'd4);

  always_ff @(posedge clk) begin
    if (read_hold) begin
      read_pointer <= 10'd0;
      read_pending <= 1'b0;
    end else begin
      read_pointer <= read_pointer + {9'd0, read_issue};
      read_pending <= read_issue;
    end
  end

  // Hold the Gray copy through a flush until the host side holds its stages
  // The core reset clears it at the edge that clears port_open, and
  // read_pointer_host is one stage behind open_synced, so the host side
  // takes no room from a pointer that a reset of the core side alone has
  // cleared.
  always_ff @(posedge clk) begin
    if (core_reset | gray_clear) begin
      read_gray <= 10'd0;
    end else if (!read_hold) begin
      read_gray <= gray_of(read_pointer);
    end
  end

  // Register the memory output at the macro
  always_ff @(posedge clk) begin
    if (read_hold) begin
      read_word <= 32'd0;
      word_fresh <= 1'b0;
    end else begin
      read_word <= read_data;
      word_fresh <= read_pending;
    end
  end

  // Assemble the primitive, word 0 lowest
  assign assembly_move = (landed_words == 3'd4) & (~primitive_valid | primitive_ready);

  always_ff @(posedge clk) begin
    if (read_hold) begin
      issued_words <= 3'd0;
      landed_words <= 3'd0;
      assembly <= 128'd0;
    end else if (assembly_move) begin
      issued_words <= 3'd0;
      landed_words <= 3'd0;
    end else begin
      issued_words <= issued_words + {2'd0, read_issue};
      if (word_fresh) begin
        landed_words <= landed_words + 3'd1;
        assembly <= {read_word, assembly[127:32]};
      end
    end
  end

  // Offer the primitive
  always_ff @(posedge clk) begin
    if (read_hold) begin
      primitive_valid <= 1'b0;
      primitive_data <= 128'd0;
    end else if (assembly_move) begin
      primitive_valid <= 1'b1;
      primitive_data <= assembly;
    end else if (primitive_ready) begin
      primitive_valid <= 1'b0;
    end
  end

endmodule
