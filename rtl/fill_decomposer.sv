// Fill decomposer

module fill_decomposer
  import pattern_pkg::*;
(
  input  logic         clk,
  input  logic         clear,
  input  logic         primitive_valid,
  input  logic [127:0] primitive_data,
  output logic         primitive_ready,
  output logic         shot_valid,
  output logic [63:0]  shot_word,
  input  logic         shot_ready,
  output logic         idle,
  output logic         dropped
);

  // Clamp an edge in 1/256 units to a grid coordinate
  function automatic logic [15:0] clamp_edge(input logic [32:0] edge_position);
    if (edge_position[32]) begin
      clamp_edge = 16'h0000;
    end else if (edge_position[31:24] != 8'h00) begin
      clamp_edge = 16'hffff;
    end else begin
      clamp_edge = edge_position[23:8];
    end
  endfunction

  // Primitive fields
  logic [3:0]  primitive_type;
  logic [15:0] primitive_y_bottom;
  logic [15:0] primitive_y_top;
  logic [15:0] primitive_x_left;
  logic [15:0] primitive_x_right;
  logic [15:0] primitive_dx_left;
  logic [15:0] primitive_dx_right;
  logic [7:0]  primitive_size;
  logic [7:0]  primitive_dwell;

  assign primitive_type = primitive_data[127:124];
  assign primitive_y_bottom = primitive_data[15:0];
  assign primitive_y_top = primitive_data[31:16];
  assign primitive_x_left = primitive_data[47:32];
  assign primitive_x_right = primitive_data[63:48];
  assign primitive_dx_left = primitive_data[79:64];
  assign primitive_dx_right = primitive_data[95:80];
  assign primitive_size = primitive_data[103:96];
  assign primitive_dwell = primitive_data[111:104];

  // Trapezoid state
  logic        field_open;
  logic [7:0]  field_index;
  logic [7:0]  shot_size;
  logic [7:0]  shot_dwell;
  logic [15:0] step_left;
  logic [15:0] step_right;
  logic [15:0] stripe_top;
  logic        stripe_pending;
  logic        stripe_last;
  logic [16:0] stripe_x;
  logic [15:0] stripe_limit;
  logic [15:0] stripe_y;
  logic        next_pending;
  logic [32:0] next_left;
  logic [32:0] next_right;
  logic [15:0] next_y;

  // Held shot and output register
  logic        held_valid;
  logic [15:0] held_x;
  logic [15:0] held_y;
  logic [7:0]  held_size;
  logic [7:0]  held_dwell;
  logic        output_free;
  logic        held_free;

  assign output_free = ~shot_valid | shot_ready;
  assign held_free = ~held_valid | output_free;

  // Step along the stripe
  logic        emit;
  logic [16:0] following_x;
  logic [16:0] second_following_x;
  logic        stripe_done;
  logic        load_stripe;
  logic        trapezoid_done;
  logic        generator_idle;

  assign emit = stripe_pending & held_free;
  assign following_x = stripe_x + 17'(shot_size);
  assign second_following_x = following_x + 17'(shot_size);
  assign stripe_done = ~stripe_pending | (emit & stripe_last);
  assign load_stripe = next_pending & stripe_done;
  assign trapezoid_done = ~next_pending & stripe_done;
  assign generator_idle = ~stripe_pending & ~next_pending;

  // Next stripe from the edge accumulators
  logic [15:0] next_x_left;
  logic [15:0] next_x_right;
  logic [16:0] next_following_x;
  logic [16:0] following_y;

  assign next_x_left = clamp_edge(next_left);
  assign next_x_right = clamp_edge(next_right);
  assign next_following_x = {1'b0, next_x_left} + 17'(shot_size);
  assign following_y = {1'b0, next_y} + 17'(shot_size);

  // Accept primitives
  // A trapezoid is taken with the last shot of the one before it.
  // Open and close wait for an idle generator, because they may need
  // the output register for the held shot.
  logic control_primitive;
  logic primitive_take;
  logic start_trapezoid;
  logic close_field;
  logic flush_held;

  assign control_primitive = (primitive_type == PRIMITIVE_OPEN_FIELD) | (primitive_type == PRIMITIVE_CLOSE_FIELD);
  assign primitive_ready = control_primitive ? (generator_idle & held_free) : trapezoid_done;
  assign primitive_take = primitive_valid & primitive_ready;
  assign start_trapezoid = primitive_take & (primitive_type == PRIMITIVE_TRAPEZOID) & field_open & (primitive_size != 8'd0);
  assign close_field = primitive_take & control_primitive & field_open;
  assign flush_held = close_field & held_valid;

  // Flag a dropped primitive
  // A read does not clear the flag, so only a clear takes it down.
  logic primitive_dropped;

  assign primitive_dropped = primitive_take & (primitive_type != PRIMITIVE_OPEN_FIELD) & ~start_trapezoid & ~close_field;

  always_ff @(posedge clk) begin
    if (clear) begin
      dropped <= 1'b0;
    end else if (primitive_dropped) begin
      dropped <= 1'b1;
    end
  end

  // First stripe of a new trapezoid
  logic        first_pending;
  logic [16:0] first_following_x;
  logic [16:0] first_following_y;
  logic        first_next_pending;

  assign first_pending = primitive_y_bottom < primitive_y_top;
  assign first_following_x = {1'b0, primitive_x_left} + 17'(primitive_size);
  assign first_following_y = {1'b0, primitive_y_bottom} + 17'(primitive_size);
  assign first_next_pending = first_pending & (first_following_y < {1'b0, primitive_y_top});

  // Track the open field
  always_ff @(posedge clk) begin
    if (clear) begin
      field_open <= 1'b0;
      field_index <= '0;
    end else if (primitive_take && primitive_type == PRIMITIVE_OPEN_FIELD) begin
      field_open <= 1'b1;
      field_index <= primitive_data[7:0];
    end else if (primitive_take && primitive_type == PRIMITIVE_CLOSE_FIELD) begin
      field_open <= 1'b0;
    end
  end

  // Keep the trapezoid's constants
  always_ff @(posedge clk) begin
    if (clear) begin
      shot_size <= '0;
      shot_dwell <= '0;
      step_left <= '0;
      step_right <= '0;
      stripe_top <= '0;
    end else if (start_trapezoid) begin
      shot_size <= primitive_size;
      shot_dwell <= primitive_dwell;
      step_left <= primitive_dx_left;
      step_right <= primitive_dx_right;
      stripe_top <= primitive_y_top;
    end
  end

  // Walk the current stripe
  // The last shot of a stripe is found one shot ahead, which keeps the
  // adder and comparator out of the path from shot_ready to the stripe
  // registers.
  always_ff @(posedge clk) begin
    if (clear) begin
      stripe_pending <= 1'b0;
      stripe_last <= 1'b0;
      stripe_x <= '0;
      stripe_limit <= '0;
      stripe_y <= '0;
    end else if (start_trapezoid) begin
      stripe_pending <= first_pending & (primitive_x_left < primitive_x_right);
      stripe_last <= first_following_x >= {1'b0, primitive_x_right};
      stripe_x <= {1'b0, primitive_x_left};
      stripe_limit <= primitive_x_right;
      stripe_y <= primitive_y_bottom;
    end else if (load_stripe) begin
      stripe_pending <= next_x_left < next_x_right;
      stripe_last <= next_following_x >= {1'b0, next_x_right};
      stripe_x <= {1'b0, next_x_left};
      stripe_limit <= next_x_right;
      stripe_y <= next_y;
    end else if (emit) begin
      stripe_pending <= ~stripe_last;
      stripe_last <= second_following_x >= {1'b0, stripe_limit};
      stripe_x <= following_x;
    end
  end

  // Step the edges one stripe ahead
  always_ff @(posedge clk) begin
    if (clear) begin
      next_pending <= 1'b0;
      next_left <= '0;
      next_right <= '0;
      next_y <= '0;
    end else if (start_trapezoid) begin
      next_pending <= first_next_pending;
      next_left <= {9'b0, primitive_x_left, 8'h00} + 33'(signed'(primitive_dx_left));
      next_right <= {9'b0, primitive_x_right, 8'h00} + 33'(signed'(primitive_dx_right));
      next_y <= first_following_y[15:0];
    end else if (load_stripe) begin
      next_pending <= following_y < {1'b0, stripe_top};
      next_left <= next_left + 33'(signed'(step_left));
      next_right <= next_right + 33'(signed'(step_right));
      next_y <= following_y[15:0];
    end
  end

  // Hold back one shot for the field end flag
  always_ff @(posedge clk) begin
    if (clear) begin
      held_valid <= 1'b0;
      held_x <= '0;
      held_y <= '0;
      held_size <= '0;
      held_dwell <= '0;
    end else if (emit) begin
      held_valid <= 1'b1;
      held_x <= stripe_x[15:0];
      held_y <= stripe_y;
      held_size <= shot_size;
      held_dwell <= shot_dwell;
    end else if (flush_held) begin
      held_valid <= 1'b0;
    end
  end

  // Send the held shot on
  logic        word_load;
  logic [56:0] word_register;

  assign word_load = (emit & held_valid) | flush_held;

  always_ff @(posedge clk) begin
    if (clear) begin
      shot_valid <= 1'b0;
      word_register <= '0;
    end else if (word_load) begin
      shot_valid <= 1'b1;
      word_register[SHOT_X_LSB +: 16] <= held_x;
      word_register[SHOT_Y_LSB +: 16] <= held_y;
      word_register[SHOT_SIZE_LSB +: 8] <= held_size;
      word_register[SHOT_DWELL_LSB +: 8] <= held_dwell;
      word_register[SHOT_FIELD_LSB +: 8] <= field_index;
      word_register[SHOT_FIELD_END_BIT] <= flush_held;
    end else if (shot_ready) begin
      shot_valid <= 1'b0;
    end
  end

  assign shot_word = {7'b0, word_register};

  // Report an empty decomposer
  assign idle = ~(stripe_pending | next_pending | held_valid | shot_valid);

endmodule
