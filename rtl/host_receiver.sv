// Host port receiver

module host_receiver (
  input  logic         host_clock,
  input  logic         host_reset,
  input  logic         host_valid,
  input  logic [15:0]  host_data,
  output logic         host_ready,
  input  logic         clk,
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

  function automatic logic [9:0] binary_of(input logic [9:0] gray);
    for (int bit_index = 9; bit_index >= 0; bit_index--) begin
      binary_of[bit_index] = ^(gray >> bit_index);
    end
  endfunction

  // Host side state
  logic        request_synced;
  logic        flush_answer;
  logic        request_seen;
  logic        host_hold;
  logic        write_clear;
  logic        gate_synced;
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
  logic         flush_request;
  logic         flush_release;
  logic         port_open;
  logic         answer_synced;
  logic         seen_synced;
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

  // Flush request into the host domain
  sync_2ff request_sync (
    .clk      (host_clock),
    .reset    (host_reset),
    .data_in  (flush_request),
    .data_out (request_synced)
  );

  // Port gate into the host domain
  // Unlike open_sync it is not held through a flush, so a host side reset
  // alone can see that the core side is closed, and answer without a new
  // request when the core side already waits for its answer to end.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) gate_sync (
    .clk      (host_clock),
    .reset    (host_reset),
    .data_in  (port_open),
    .data_out (gate_synced)
  );

  // Answer the flush request
  // The host side steps through open (00), waiting (10), request seen (11)
  // and request ended (01) in {flush_answer, request_seen}, one bit at a
  // time, so the core side never reads a state that was not there. A reset
  // of the host side alone leaves it waiting, held, until it sees a request
  // or the core side closed, since the core side's read side is then
  // cleared and stays so until this side is open again. Only the jump from
  // 01 to 10 at a reset changes both bits. The core side may then read 00
  // or 11 until both have crossed, which costs an empty open cycle or
  // another round, and takes no beat.
  always_ff @(posedge host_clock) begin
    if (host_reset) begin
      flush_answer <= 1'b1;
      request_seen <= 1'b0;
    end else begin
      case ({flush_answer, request_seen})
        2'b00: begin
          if (request_synced) flush_answer <= 1'b1;
        end
        2'b10: begin
          if (request_synced || !gate_synced) request_seen <= 1'b1;
        end
        2'b11: begin
          if (!request_synced) flush_answer <= 1'b0;
        end
        default: begin
          if (request_synced) begin
            flush_answer <= 1'b1;
          end else begin
            request_seen <= 1'b0;
          end
        end
      endcase
    end
  end

  assign host_hold = host_reset | request_synced | flush_answer | request_seen;

  // Clear the write pointer only while the request is seen
  // The core side then holds its write pointer synchroniser, so it never
  // samples the pointer's jump to 0.
  assign write_clear = flush_answer & request_seen;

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
  // port_open falls with a clear, whether or not host_clk runs, and rises
  // only while ready_register is 0, so host_ready rises only at a host_clk
  // edge. Beats taken inside while port_open is 0 are flushed before it
  // rises again.
  assign host_ready = ready_register & port_open;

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

  // Flush handshake, core side
  // A clear raises the request and holds it until the host side has seen
  // it. Its release waits until the host side is open again. An open core
  // side that finds the host side held, after a reset of its own, asks
  // again. A release is never asked again, so an answer to an earlier
  // request can never be taken for a new one: a host side reset then
  // answers on seeing the port closed.
  always_ff @(posedge clk) begin
    if (clear) begin
      flush_request <= 1'b1;
      flush_release <= 1'b0;
    end else if (flush_request) begin
      if (answer_synced && seen_synced) begin
        flush_request <= 1'b0;
        flush_release <= 1'b1;
      end
    end else if (flush_release) begin
      if (!answer_synced && !seen_synced) begin
        flush_release <= 1'b0;
      end
    end else if (answer_synced || seen_synced) begin
      flush_request <= 1'b1;
    end
  end

  // Clear the read pointer's Gray copy when the host side has seen the request
  // The host side holds its read pointer synchroniser from then until after
  // it has seen the request fall, which happens at this same edge.
  assign gray_clear = ~clear & flush_request & answer_synced & seen_synced;

  // Open the port a cycle after the handshake ends
  always_ff @(posedge clk) begin
    if (clear) begin
      port_open <= 1'b0;
    end else begin
      port_open <= ~flush_request & ~flush_release;
    end
  end

  // Host side answers into the core domain
  // Clear holds the stages at 0, so that only answers given after the
  // request was raised end the flush.
  sync_2ff answer_sync (
    .clk      (clk),
    .reset    (clear),
    .data_in  (flush_answer),
    .data_out (answer_synced)
  );

  sync_2ff seen_sync (
    .clk      (clk),
    .reset    (clear),
    .data_in  (request_seen),
    .data_out (seen_synced)
  );

  assign flushing = flush_request | flush_release | ~port_open;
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

  assign fifo_empty = flushing | (write_pointer_core == read_pointer);

  // Issue four reads per primitive
  assign read_issue = ~read_hold & (write_pointer_core != read_pointer) & (issued_words != 3'd4);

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
  always_ff @(posedge clk) begin
    if (gray_clear) begin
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
