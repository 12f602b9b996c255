// Shot queue lockstep monitor

`timescale 1ns / 1ps

module queue_lockstep_monitor (
  input logic        clk,
  input logic        clear,
  input logic        shot_valid,
  input logic [63:0] shot_word,
  input logic        shot_ready,
  input logic        queue_valid,
  input logic [63:0] queue_word,
  input logic [1:0]  queue_segment,
  input logic        queue_last,
  input logic        queue_take,
  input logic [1:0]  current_segment,
  input logic        idle
);

  localparam int SHOWN_DIFFERENCES = 10;

  // Release 4.0's queue on the same inputs
  logic        release_shot_ready;
  logic        release_queue_valid;
  logic [63:0] release_queue_word;
  logic [1:0]  release_queue_segment;
  logic        release_queue_last;
  logic        release_idle;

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

  // Counters
  longint unsigned cycle = 0;
  longint unsigned compared_cycles = 0;
  longint unsigned compared_words = 0;
  longint unsigned differences = 0;
  longint unsigned first_difference = 0;
  bit              comparing = 1'b0;

  function automatic void report(string name, logic [63:0] release_value, logic [63:0] current_value);
    if (differences == 0) begin
      first_difference = cycle;
    end
    differences++;
    if (differences <= SHOWN_DIFFERENCES) begin
      $display("queue_lockstep: DIFFERENCE at %0.1f ns, queue cycle %0d, %s: release 4.0 0x%0h, current 0x%0h",
               $realtime, cycle, name, release_value, current_value);
    end
  endfunction

  // Compare at each edge, where the ordering engine samples the queue
  // Both queues start from unknown state, so the comparison starts after
  // the first edge with clear.
  always @(posedge clk) begin
    cycle++;
    if (comparing) begin
      compared_cycles++;
      if (release_queue_valid !== queue_valid) begin
        report("queue_valid", 64'(release_queue_valid), 64'(queue_valid));
      end
      if (release_queue_valid === 1'b1 && queue_valid === 1'b1) begin
        if (release_queue_word !== queue_word) report("queue_word", release_queue_word, queue_word);
        if (release_queue_segment !== queue_segment) report("queue_segment", 64'(release_queue_segment), 64'(queue_segment));
        if (release_queue_last !== queue_last) report("queue_last", 64'(release_queue_last), 64'(queue_last));
      end
      if (release_shot_ready !== shot_ready) begin
        report("shot_ready", 64'(release_shot_ready), 64'(shot_ready));
      end
      if (release_idle !== idle) begin
        report("idle", 64'(release_idle), 64'(idle));
      end
      if (queue_take === 1'b1 && queue_valid === 1'b1) begin
        compared_words++;
      end
    end
    if (clear === 1'b1) begin
      comparing <= 1'b1;
    end
  end

  // Summary, which the runner requires
  final begin
    if (differences == 0) begin
      $display("queue_lockstep: %0d cycles compared, %0d words compared, 0 differences",
               compared_cycles, compared_words);
    end else begin
      $display("queue_lockstep: %0d cycles compared, %0d words compared, %0d differences, the first at queue cycle %0d",
               compared_cycles, compared_words, differences, first_difference);
    end
  end

endmodule

bind shot_queue queue_lockstep_monitor lockstep (.*);
