// Shot queue lockstep testbench

`timescale 1ns/1ps

module queue_lockstep_tb;
  import pattern_pkg::*;

  localparam int PERIOD_NS = 10;

  // Traffic phases
  typedef enum int {
    PHASE_STEADY,
    PHASE_BURST,
    PHASE_WRITE_STALL,
    PHASE_TAKE_STALL,
    PHASE_SLOW_TAKE,
    PHASE_SLOW_WRITE,
    PHASE_SEGMENT_HOLD
  } phase_t;

  // Shared inputs
  logic        clk = 1'b0;
  logic        clear = 1'b1;
  logic        shot_valid = 1'b0;
  logic [63:0] shot_word = '0;
  logic        queue_take;
  logic        take_enable = 1'b0;
  logic [1:0]  current_segment = '0;

  // Outputs of release 4.0's queue
  logic        release_shot_ready;
  logic        release_queue_valid;
  logic [63:0] release_queue_word;
  logic [1:0]  release_queue_segment;
  logic        release_queue_last;
  logic        release_idle;

  // Outputs of the current queue
  logic        current_shot_ready;
  logic        current_queue_valid;
  logic [63:0] current_queue_word;
  logic [1:0]  current_queue_segment;
  logic        current_queue_last;
  logic        current_idle;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // The ordering engine takes only while the queue offers a word and never during a clear.
  assign queue_take = take_enable & ~clear & release_queue_valid;

  shot_queue_release_4 release_queue (
    .clk             (clk),
    .clear           (clear),
    .shot_valid      (shot_valid),
    .shot_word       (shot_word),
    .shot_ready      (release_shot_ready),
    .queue_valid     (release_queue_valid),
    .queue_word      (release_queue_word),
    .queue_segment   (release_queue_segment),
    .queue_last      (release_queue_last),
    .queue_take      (queue_take),
    .current_segment (current_segment),
    .idle            (release_idle)
  );

  shot_queue current_queue (
    .clk             (clk),
    .clear           (clear),
    .shot_valid      (shot_valid),
    .shot_word       (shot_word),
    .shot_ready      (current_shot_ready),
    .queue_valid     (current_queue_valid),
    .queue_word      (current_queue_word),
    .queue_segment   (current_queue_segment),
    .queue_last      (current_queue_last),
    .queue_take      (queue_take),
    .current_segment (current_segment),
    .idle            (current_idle)
  );

  // Run settings
  longint unsigned seed;
  longint unsigned run_cycles;
  longint unsigned progress_cycles;
  longint unsigned random_state;

  // Counters
  longint unsigned cycle = 0;
  longint unsigned compared_cycles = 0;
  longint unsigned compared_words = 0;
  longint unsigned shots_sent = 0;
  longint unsigned fields_sent = 0;
  longint unsigned segments_taken = 0;
  longint unsigned clears = 0;
  longint unsigned boundary_fields [6];
  int              differences = 0;
  int              order_errors = 0;

  // Traffic state
  phase_t          phase;
  int              phase_cycles = 0;
  int              shot_percent;
  int              take_percent;
  int              clear_wait = -1;
  int              clear_cycles = 3;
  bit              comparing = 1'b0;
  int              field_size = 0;
  int              field_sent = 0;
  int              field_number = 0;
  int              finished_segments = 0;
  int              advance_wait = 0;
  logic [63:0]     written_words [$];

  // Draw from a xorshift generator, so both simulators see one sequence for a seed
  function automatic longint unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int below(int limit);
    return int'(draw() % 64'(limit));
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic string phase_name(phase_t value);
    case (value)
      PHASE_STEADY:       return "steady";
      PHASE_BURST:        return "burst";
      PHASE_WRITE_STALL:  return "write stall";
      PHASE_TAKE_STALL:   return "take stall";
      PHASE_SLOW_TAKE:    return "slow take";
      PHASE_SLOW_WRITE:   return "slow write";
      default:            return "segment hold";
    endcase
  endfunction

  // Pick field sizes at and around one and two halves most often
  function automatic int pick_field_size();
    int choice;
    choice = below(100);
    if (choice < 18) return 1 + below(3);
    if (choice < 36) return HALF_SHOTS - 1 + below(3);
    if (choice < 44) return 2 * HALF_SHOTS - 1 + below(3);
    if (choice < 50) return HALF_SHOTS - 4 + below(9);
    if (choice < 75) return 4 + below(61);
    return 1 + below(2 * HALF_SHOTS + 2);
  endfunction

  function automatic void start_phase();
    phase = phase_t'(below(7));
    phase_cycles = 50 + below(3000);
    case (phase)
      PHASE_STEADY:       begin shot_percent = 30 + below(70); take_percent = 30 + below(70); end
      PHASE_BURST:        begin shot_percent = 100; take_percent = 100; end
      PHASE_WRITE_STALL:  begin shot_percent = 0; take_percent = 60 + below(41); end
      PHASE_TAKE_STALL:   begin shot_percent = 80 + below(21); take_percent = 0; end
      PHASE_SLOW_TAKE:    begin shot_percent = 100; take_percent = 3 + below(15); end
      PHASE_SLOW_WRITE:   begin shot_percent = 3 + below(15); take_percent = 100; end
      default:            begin shot_percent = 60 + below(41); take_percent = 60 + below(41); end
    endcase
  endfunction

  function automatic int segment_delay();
    return phase == PHASE_SEGMENT_HOLD ? 200 + below(2000) : below(40);
  endfunction

  // Make the next shot word, with its sequence number in the low half
  function automatic logic [63:0] next_shot();
    logic [63:0] word;
    word = draw();
    word[31:0] = 32'(shots_sent);
    if (field_sent == 0) begin
      field_size = pick_field_size();
    end
    word[SHOT_FIELD_END_BIT] = field_sent + 1 == field_size;
    return word;
  endfunction

  function automatic void count_boundary_field(int size);
    case (size)
      1:              boundary_fields[0]++;
      2:              boundary_fields[1]++;
      3:              boundary_fields[2]++;
      HALF_SHOTS - 1: boundary_fields[3]++;
      HALF_SHOTS:     boundary_fields[4]++;
      HALF_SHOTS + 1: boundary_fields[5]++;
      default:        ;
    endcase
  endfunction

  function automatic void report_difference(string name, logic [63:0] release_value, logic [63:0] current_value);
    differences++;
    $display("queue_lockstep: DIFFERENCE at cycle %0d (%0.1f ns), %s: release 4.0 0x%0h, current 0x%0h",
             cycle, $realtime, name, release_value, current_value);
    $display("queue_lockstep:   seed %0d, phase %s, writing field %0d (%0d of %0d shots sent), %0d words taken",
             seed, phase_name(phase), field_number, field_sent, field_size, compared_words);
    $display("queue_lockstep:   release 4.0: ready %b valid %b word 0x%h segment %0d last %b idle %b",
             release_shot_ready, release_queue_valid, release_queue_word, release_queue_segment,
             release_queue_last, release_idle);
    $display("queue_lockstep:   current:     ready %b valid %b word 0x%h segment %0d last %b idle %b",
             current_shot_ready, current_queue_valid, current_queue_word, current_queue_segment,
             current_queue_last, current_idle);
    $display("queue_lockstep:   inputs: clear %b shot_valid %b shot_word 0x%h queue_take %b current_segment %0d",
             clear, shot_valid, shot_word, queue_take, current_segment);
  endfunction

  // Compare every output at each edge, as the ordering engine samples them
  always @(posedge clk) begin
    if (comparing) begin
      compared_cycles++;
      if (release_queue_valid !== current_queue_valid) begin
        report_difference("queue_valid", 64'(release_queue_valid), 64'(current_queue_valid));
      end else if (release_queue_valid === 1'b1 && release_queue_word !== current_queue_word) begin
        report_difference("queue_word", release_queue_word, current_queue_word);
      end else if (release_queue_valid === 1'b1 && release_queue_segment !== current_queue_segment) begin
        report_difference("queue_segment", 64'(release_queue_segment), 64'(current_queue_segment));
      end else if (release_queue_valid === 1'b1 && release_queue_last !== current_queue_last) begin
        report_difference("queue_last", 64'(release_queue_last), 64'(current_queue_last));
      end else if (release_shot_ready !== current_shot_ready) begin
        report_difference("shot_ready", 64'(release_shot_ready), 64'(current_shot_ready));
      end else if (release_idle !== current_idle) begin
        report_difference("idle", 64'(release_idle), 64'(current_idle));
      end
      if (differences != 0) begin
        $display("queue_lockstep: FAIL, first difference at cycle %0d", cycle);
        $fatal(1, "queue_lockstep: the queues differ");
      end
    end
  end

  // Check the release queue against the written order
  // This shows that the traffic moves real words, whatever the two queues agree on.
  always @(posedge clk) begin
    if (clear) begin
      written_words.delete();
    end else begin
      if (shot_valid && release_shot_ready) begin
        written_words.push_back(shot_word);
      end
      if (queue_take) begin
        compared_words++;
        if (release_queue_last) begin
          segments_taken++;
        end
        if (written_words.size() == 0 || written_words[0] !== release_queue_word) begin
          order_errors++;
          $display("queue_lockstep: ORDER at cycle %0d, release 4.0 offers 0x%h, expected %s",
                   cycle, release_queue_word,
                   written_words.size() == 0 ? "no word" : $sformatf("0x%h", written_words[0]));
          $fatal(1, "queue_lockstep: the release queue lost the word order");
        end
        void'(written_words.pop_front());
      end
    end
  end

  // Drive the inputs after each edge, as registers of the chip would
  always @(posedge clk) begin
    bit accepted;
    bit last_taken;

    cycle++;
    accepted = shot_valid && release_shot_ready;
    last_taken = queue_take && release_queue_last;

    // Start comparing once a clear has set both queues
    if (clear) begin
      comparing <= 1'b1;
    end

    // Progress
    if (cycle % progress_cycles == 0) begin
      $display("queue_lockstep: cycle %0d, %0d words, %0d fields, %0d clears, phase %s",
               cycle, compared_words, fields_sent, clears, phase_name(phase));
    end

    if (phase_cycles == 0) begin
      start_phase();
    end else begin
      phase_cycles--;
    end

    // Clear pulses, also right after a half closes or a segment ends
    if (clear_cycles > 0) begin
      clear_cycles--;
    end else if (clear_wait > 0) begin
      clear_wait--;
    end else if (clear_wait == 0 || below(40000) == 0) begin
      clear_wait = -1;
      clear_cycles = 1 + (chance(25) ? below(4) : 0);
      clears++;
    end
    if (clear_wait < 0 && clear_cycles == 0 &&
        ((accepted && shot_word[SHOT_FIELD_END_BIT] && chance(2)) || (last_taken && chance(1)))) begin
      clear_wait = below(4);
    end

    if (clear) begin
      // The clear also empties the decomposer and the ordering window.
      shot_valid <= 1'b0;
      field_sent = 0;
      finished_segments = 0;
      advance_wait = 0;
      current_segment <= '0;
    end else begin
      // Shots, held until accepted
      if (accepted) begin
        shots_sent++;
        field_sent++;
        if (shot_word[SHOT_FIELD_END_BIT]) begin
          fields_sent++;
          count_boundary_field(field_size);
          field_sent = 0;
          field_number++;
        end
      end
      if (!shot_valid || accepted) begin
        if (chance(shot_percent)) begin
          shot_valid <= 1'b1;
          shot_word <= next_shot();
        end else begin
          shot_valid <= 1'b0;
        end
      end

      // Segment order as the ordering engine keeps it
      // A segment ends some cycles after its last word is taken, when the
      // window has issued the rest of it, and the engine may meanwhile take
      // the last word of the next segment too.
      if (finished_segments > 0) begin
        if (advance_wait == 0) begin
          current_segment <= current_segment + 2'd1;
          finished_segments--;
          advance_wait = segment_delay();
        end else begin
          advance_wait--;
        end
      end
      if (last_taken) begin
        if (finished_segments == 0) begin
          advance_wait = segment_delay();
        end
        finished_segments++;
      end
    end

    clear <= clear_cycles > 0 && clear_wait < 0;
    take_enable <= chance(take_percent);
  end

  // Run and summarize
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", run_cycles)) run_cycles = 200000;
    if (!$value$plusargs("progress=%d", progress_cycles)) progress_cycles = 100000;
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (seed * 64'hbf58_476d_1ce4_e5b9);
    void'(draw());
    foreach (boundary_fields[i]) boundary_fields[i] = 0;
    start_phase();
    $display("queue_lockstep: start, seed %0d, HALF_SHOTS %0d, %0d cycles", seed, HALF_SHOTS, run_cycles);

    wait (cycle >= run_cycles);
    @(negedge clk);

    $display("queue_lockstep: %0d cycles compared, %0d words compared, %0d shots, %0d fields, %0d segments, %0d clears",
             compared_cycles, compared_words, shots_sent, fields_sent, segments_taken, clears);
    $display("queue_lockstep: fields of 1, 2, 3 shots: %0d %0d %0d, of %0d, %0d, %0d shots: %0d %0d %0d",
             boundary_fields[0], boundary_fields[1], boundary_fields[2],
             HALF_SHOTS - 1, HALF_SHOTS, HALF_SHOTS + 1,
             boundary_fields[3], boundary_fields[4], boundary_fields[5]);
    if (differences == 0 && order_errors == 0 && compared_words > 0 && clears > 0 &&
        boundary_fields[0] > 0 && boundary_fields[1] > 0 && boundary_fields[2] > 0 &&
        boundary_fields[3] > 0 && boundary_fields[4] > 0 && boundary_fields[5] > 0) begin
      $display("queue_lockstep: PASS");
    end else begin
      $display("queue_lockstep: FAIL, traffic missed a field size, a clear or every word");
    end
    $finish;
  end

endmodule
