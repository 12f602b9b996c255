// Ordering engine

module ordering_engine
  import pattern_pkg::*;
#(
  parameter int ENTRIES = WINDOW_ENTRIES
) (
  input  logic        clk,
  input  logic        clear,
  input  logic        advance,
  input  logic        scan_en,
  input  logic        queue_valid,
  input  logic [63:0] queue_word,
  input  logic [1:0]  queue_segment,
  input  logic        queue_last,
  output logic        queue_take,
  output logic [1:0]  current_segment,
  output logic        issue_valid,
  output logic [63:0] issue_word,
  output logic        idle
);

  // Window clock
  logic window_enable;
  logic window_clk;

  assign window_enable = advance | clear;

  clock_gate window_clock_gate (
    .clk         (clk),
    .enable      (window_enable),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  // Window state
  logic [ENTRIES-1:0] slot_valid;
  logic [1:0]         slot_segment [ENTRIES];
  logic [63:0]        slot_word [ENTRIES];
  logic [17:0]        slot_distance [ENTRIES];
  logic               select_cycle;
  logic               current_complete;
  logic               next_complete;

  // Beam position
  logic [15:0] beam_x;
  logic [15:0] beam_y;

  assign beam_x = issue_word[SHOT_X_LSB +: 16];
  assign beam_y = issue_word[SHOT_Y_LSB +: 16];

  // Decode occupancy
  logic [ENTRIES-1:0] current_mask;
  logic [ENTRIES-1:0] top_slot;
  logic [ENTRIES-1:0] lowest_empty;
  logic               window_full;
  logic               holds_current;
  logic               single_current;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      current_mask[i] = slot_valid[i] & (slot_segment[i] == current_segment);
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES - 1; i++) begin
      top_slot[i] = slot_valid[i] & ~slot_valid[i+1];
    end
    top_slot[ENTRIES-1] = slot_valid[ENTRIES-1];
  end

  always_comb begin
    lowest_empty[0] = ~slot_valid[0];
    for (int i = 1; i < ENTRIES; i++) begin
      lowest_empty[i] = ~slot_valid[i] & slot_valid[i-1];
    end
  end

  // Shots of the current segment always sit in the lowest slots, since the
  // window keeps queue order and the queue sends segments one after another.
  assign window_full = slot_valid[ENTRIES-1];
  assign holds_current = current_mask[0];
  assign single_current = current_mask[0] & ~current_mask[1];

  // Start a search
  logic start_search;

  assign start_search = ~select_cycle & holds_current & (window_full | current_complete);

  // Measure distances in the first cycle
  // Only the select cycle reads them, so they load only when a search starts.
  logic [17:0] distance [ENTRIES];

  for (genvar i = 0; i < ENTRIES; i++) begin : distance_unit
    logic [15:0] slot_x;
    logic [15:0] slot_y;
    logic [16:0] x_forward;
    logic [15:0] x_backward;
    logic [16:0] y_forward;
    logic [15:0] y_backward;
    logic [15:0] x_distance;
    logic [15:0] y_distance;

    assign slot_x = slot_word[i][SHOT_X_LSB +: 16];
    assign slot_y = slot_word[i][SHOT_Y_LSB +: 16];

    assign x_forward = {1'b0, slot_x} - {1'b0, beam_x};
    assign x_backward = beam_x - slot_x;
    assign y_forward = {1'b0, slot_y} - {1'b0, beam_y};
    assign y_backward = beam_y - slot_y;

    assign x_distance = x_forward[16] ? x_backward : x_forward[15:0];
    assign y_distance = y_forward[16] ? y_backward : y_forward[15:0];

    // A slot outside the search gets the top bit, so any candidate beats it.
    assign distance[i] = {~current_mask[i], {1'b0, x_distance} + {1'b0, y_distance}};
  end

  // Compare every pair of slots
  logic [ENTRIES-1:0] nearer [ENTRIES];

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        nearer[i][j] = 1'b0;
        if (i < j) begin
          nearer[i][j] = slot_distance[i] <= slot_distance[j];
        end
      end
    end
  end

  // Pick the winner, ties to the oldest
  logic [ENTRIES-1:0] winner;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      winner[i] = 1'b1;
      for (int j = 0; j < ENTRIES; j++) begin
        if (j > i) begin
          winner[i] = winner[i] & nearer[i][j];
        end
        if (j < i) begin
          winner[i] = winner[i] & ~nearer[j][i];
        end
      end
    end
  end

  // Mark slots that shift down
  logic [ENTRIES-1:0] shift_slot;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      shift_slot[i] = 1'b0;
      for (int k = 0; k <= i; k++) begin
        shift_slot[i] = shift_slot[i] | winner[k];
      end
      shift_slot[i] = shift_slot[i] & select_cycle;
    end
  end

  // Select the winning word
  logic [63:0] winner_word;

  always_comb begin
    winner_word = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      winner_word = winner_word | (slot_word[i] & {64{winner[i]}});
    end
  end

  // Take a queue word
  logic [ENTRIES-1:0] load_slot;

  assign queue_take = advance & ~clear & queue_valid & (select_cycle | ~window_full);

  // The second cycle refills the slot that the shift empties at the top.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      load_slot[i] = queue_take & (select_cycle ? top_slot[i] : lowest_empty[i]);
    end
  end

  // Build the next window
  logic [ENTRIES-1:0] next_valid;
  logic [1:0]         next_segment [ENTRIES];
  logic [63:0]        next_word [ENTRIES];

  for (genvar i = 0; i < ENTRIES; i++) begin : slot_update
    logic [1:0]  upper_segment;
    logic [63:0] upper_word;
    logic [1:0]  shifted_segment;
    logic [63:0] shifted_word;
    logic [1:0]  held_segment;
    logic [63:0] held_word;

    if (i < ENTRIES - 1) begin : below_top
      assign upper_segment = slot_segment[i+1];
      assign upper_word = slot_word[i+1];
    end else begin : top
      assign upper_segment = '0;
      assign upper_word = '0;
    end

    assign shifted_segment = load_slot[i] ? queue_segment : upper_segment;
    assign shifted_word = load_slot[i] ? queue_word : upper_word;
    assign held_segment = load_slot[i] ? queue_segment : slot_segment[i];
    assign held_word = load_slot[i] ? queue_word : slot_word[i];

    // Keep the late shift select on the last multiplexer
    assign next_segment[i] = shift_slot[i] ? shifted_segment : held_segment;
    assign next_word[i] = shift_slot[i] ? shifted_word : held_word;
    assign next_valid[i] = (slot_valid[i] & ~(select_cycle & top_slot[i])) | load_slot[i];
  end

  // Update the window
  always_ff @(posedge window_clk) begin
    if (clear) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= next_valid;
    end
  end

  always_ff @(posedge window_clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (clear) begin
        slot_segment[i] <= '0;
        slot_word[i] <= '0;
        slot_distance[i] <= '0;
      end else begin
        slot_segment[i] <= next_segment[i];
        slot_word[i] <= next_word[i];
        if (start_search) begin
          slot_distance[i] <= distance[i];
        end
      end
    end
  end

  // Track the search cycles and the issue
  always_ff @(posedge window_clk) begin
    if (clear) begin
      select_cycle <= 1'b0;
      issue_valid <= 1'b0;
      issue_word <= '0;
    end else begin
      select_cycle <= start_search;
      issue_valid <= select_cycle;
      if (select_cycle) begin
        issue_word <= winner_word;
      end
    end
  end

  // Track segment ends
  logic segment_done;
  logic last_taken;
  logic last_of_current;

  assign segment_done = select_cycle & current_complete & single_current;
  assign last_taken = queue_take & queue_last;
  assign last_of_current = queue_segment == current_segment;

  always_ff @(posedge window_clk) begin
    if (clear) begin
      current_segment <= '0;
      current_complete <= 1'b0;
      next_complete <= 1'b0;
    end else if (segment_done) begin
      current_segment <= current_segment + 2'd1;
      current_complete <= next_complete | last_taken;
      next_complete <= 1'b0;
    end else if (last_taken) begin
      if (last_of_current) begin
        current_complete <= 1'b1;
      end else begin
        next_complete <= 1'b1;
      end
    end
  end

  // Report an empty engine
  assign idle = ~(|slot_valid) & ~issue_valid;

endmodule
