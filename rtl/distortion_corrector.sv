// Distortion corrector

module distortion_corrector
  import pattern_pkg::*;
(
  input  logic         clk,
  input  logic         clear,
  input  logic         cancel,
  input  logic         advance,
  input  logic         scan_en,
  input  logic         issue_valid,
  input  logic [63:0]  issue_word,
  input  logic         commit_request,
  input  logic [7:0]   commit_set,
  input  logic [191:0] commit_coefficients,
  output logic         commit_busy,
  output logic         deflection_valid,
  output logic [39:0]  deflection_word,
  output logic         idle
);

  // Clamp a sum to the signed 16-bit range
  function automatic logic signed [15:0] saturate(input logic signed [18:0] value);
    if (value[18:15] == 4'b0000 || value[18:15] == 4'b1111) begin
      saturate = value[15:0];
    end else if (value[18]) begin
      saturate = 16'sh8000;
    end else begin
      saturate = 16'sh7fff;
    end
  endfunction

  // Pipeline clock
  logic pipeline_clk;

  clock_gate pipeline_gate (
    .clk         (clk),
    .enable      (advance | clear),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // Coefficient memory access
  // The set of the field in use stays in the coefficient register, so the
  // memories are read once a field rather than once a shot. A shot of
  // another set, or the first shot after a commit to the held set, reads
  // the memories again.
  logic         coefficient_read;
  logic         commit_write;
  logic         memory_enable;
  logic [7:0]   memory_address;
  logic [63:0]  read_data_0;
  logic [63:0]  read_data_1;
  logic [63:0]  read_data_2;
  logic         commit_pending;
  logic [7:0]   commit_address;
  logic [7:0]   field_set;
  logic         set_held;
  logic [7:0]   held_set;
  logic         fetch_pending;

  assign field_set = issue_word[SHOT_FIELD_LSB +: 8];

  // Read only on an edge that also advances the pipeline, so the read data
  // is still held at the memory pins when the next enabled edge captures it.
  // A commit takes the first edge without a read. It writes with the read
  // enable low, which leaves the read data at the pins.
  assign coefficient_read = issue_valid & advance & ~clear & (~set_held | (field_set != held_set));
  assign commit_write = commit_pending & ~coefficient_read;
  assign memory_enable = coefficient_read | commit_write;
  assign memory_address = commit_write ? commit_address : field_set;

  sram_1p_256x64 coeff_ram_0 (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (commit_write),
    .address    (memory_address),
    .write_data (commit_coefficients[63:0]),
    .read_data  (read_data_0)
  );

  sram_1p_256x64 coeff_ram_1 (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (commit_write),
    .address    (memory_address),
    .write_data (commit_coefficients[127:64]),
    .read_data  (read_data_1)
  );

  sram_1p_256x64 coeff_ram_2 (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (commit_write),
    .address    (memory_address),
    .write_data (commit_coefficients[191:128]),
    .read_data  (read_data_2)
  );

  // Track the held set
  // A commit to the held set drops it, so the next shot of that set reads
  // the new one.
  always_ff @(posedge clk) begin
    if (clear) begin
      set_held <= 1'b0;
    end else if (coefficient_read) begin
      set_held <= 1'b1;
    end else if (commit_write && commit_address == held_set) begin
      set_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      held_set <= '0;
    end else if (coefficient_read) begin
      held_set <= field_set;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      fetch_pending <= 1'b0;
    end else if (coefficient_read) begin
      fetch_pending <= 1'b1;
    end else if (advance) begin
      fetch_pending <= 1'b0;
    end
  end

  // Accept a commit and write it at the first free edge
  // A request during clear is still taken, and a pending commit is
  // written at the clear edge itself, because datapath_reset keeps the
  // coefficient memories. cancel, the registers' reset, clears the staging
  // registers at its first edge, so it drops a commit not yet written, and
  // the set keeps its old values.
  assign commit_busy = commit_pending;

  always_ff @(posedge clk) begin
    if (cancel) begin
      commit_pending <= 1'b0;
    end else if (commit_request && !commit_pending) begin
      commit_pending <= 1'b1;
    end else if (clear || commit_write) begin
      commit_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_request && !commit_pending) begin
      commit_address <= commit_set;
    end else if (clear) begin
      commit_address <= '0;
    end
  end

  // Expect at most one shot in two advancing cycles
  issue_spacing : assert property (@(posedge pipeline_clk) disable iff (clear) issue_valid |=> !issue_valid);

  // Take the shot as offsets from the field centre
  logic               accepted_valid;
  logic signed [15:0] accepted_u;
  logic signed [15:0] accepted_v;
  logic [7:0]         accepted_dwell;

  always_ff @(posedge pipeline_clk) begin
    if (clear) begin
      accepted_valid <= 1'b0;
      accepted_u <= '0;
      accepted_v <= '0;
      accepted_dwell <= '0;
    end else begin
      accepted_valid <= issue_valid;
      if (issue_valid) begin
        accepted_u <= {~issue_word[SHOT_X_LSB + 15], issue_word[SHOT_X_LSB +: 15]};
        accepted_v <= {~issue_word[SHOT_Y_LSB + 15], issue_word[SHOT_Y_LSB +: 15]};
        accepted_dwell <= issue_word[SHOT_DWELL_LSB +: 8];
      end
    end
  end

  // Register the read data at the memory pins
  // Entries 0 to 5 are c0 to c5, entries 6 to 11 are d0 to d5.
  logic              fetched_valid;
  logic [11:0][15:0] coefficient;

  always_ff @(posedge pipeline_clk) begin
    if (clear) begin
      fetched_valid <= 1'b0;
    end else begin
      fetched_valid <= accepted_valid;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (clear) begin
      coefficient <= '0;
    end else if (fetch_pending) begin
      coefficient <= {read_data_2, read_data_1, read_data_0};
    end
  end

  // Load multiplier operands, X first and Y one cycle later
  // Y swaps the coordinates of the X slot before it, because the
  // accepted shot may already have been replaced by the next one.
  logic               operand_x_valid;
  logic               operand_y_valid;
  logic signed [15:0] operand_k0;
  logic signed [15:0] operand_k1;
  logic signed [15:0] operand_k2;
  logic signed [15:0] operand_k3;
  logic signed [15:0] operand_k4;
  logic signed [15:0] operand_k5;
  logic signed [15:0] operand_p;
  logic signed [15:0] operand_s;
  logic [7:0]         operand_dwell;

  always_ff @(posedge pipeline_clk) begin
    if (clear) begin
      operand_x_valid <= 1'b0;
      operand_y_valid <= 1'b0;
      operand_k0 <= '0;
      operand_k1 <= '0;
      operand_k2 <= '0;
      operand_k3 <= '0;
      operand_k4 <= '0;
      operand_k5 <= '0;
      operand_p <= '0;
      operand_s <= '0;
      operand_dwell <= '0;
    end else begin
      operand_x_valid <= fetched_valid;
      operand_y_valid <= operand_x_valid;
      if (operand_x_valid) begin
        operand_k0 <= coefficient[6];
        operand_k1 <= coefficient[7];
        operand_k2 <= coefficient[8];
        operand_k3 <= coefficient[9];
        operand_k4 <= coefficient[10];
        operand_k5 <= coefficient[11];
        operand_p <= operand_s;
        operand_s <= operand_p;
      end else begin
        operand_k0 <= coefficient[0];
        operand_k1 <= coefficient[1];
        operand_k2 <= coefficient[2];
        operand_k3 <= coefficient[3];
        operand_k4 <= coefficient[4];
        operand_k5 <= coefficient[5];
        operand_p <= accepted_u;
        operand_s <= accepted_v;
      end
      if (fetched_valid) begin
        operand_dwell <= accepted_dwell;
      end
    end
  end

  // Multiply k3 * p, k4 * s and k5 * s
  logic signed [31:0] product_k3p;
  logic signed [31:0] product_k4s;
  logic signed [31:0] product_k5s;

  assign product_k3p = operand_k3 * operand_p;
  assign product_k4s = operand_k4 * operand_s;
  assign product_k5s = operand_k5 * operand_s;

  // Keep the products shifted right by 14
  logic               first_x_valid;
  logic               first_y_valid;
  logic signed [17:0] first_k3p;
  logic signed [17:0] first_k4s;
  logic signed [17:0] first_k5s;
  logic signed [15:0] first_k0;
  logic signed [15:0] first_k1;
  logic signed [15:0] first_k2;
  logic signed [15:0] first_p;
  logic signed [15:0] first_s;
  logic [7:0]         first_dwell;

  always_ff @(posedge pipeline_clk) begin
    if (clear) begin
      first_x_valid <= 1'b0;
      first_y_valid <= 1'b0;
      first_k3p <= '0;
      first_k4s <= '0;
      first_k5s <= '0;
      first_k0 <= '0;
      first_k1 <= '0;
      first_k2 <= '0;
      first_p <= '0;
      first_s <= '0;
      first_dwell <= '0;
    end else begin
      first_x_valid <= operand_x_valid;
      first_y_valid <= operand_y_valid;
      first_k3p <= product_k3p[31:14];
      first_k4s <= product_k4s[31:14];
      first_k5s <= product_k5s[31:14];
      first_k0 <= operand_k0;
      first_k1 <= operand_k1;
      first_k2 <= operand_k2;
      first_p <= operand_p;
      first_s <= operand_s;
      first_dwell <= operand_dwell;
    end
  end

  // Sum and saturate t1 and t2
  logic signed [18:0] sum_t1;
  logic signed [18:0] sum_t2;

  assign sum_t1 = 19'(first_k1) + 19'(first_k3p) + 19'(first_k4s);
  assign sum_t2 = 19'(first_k2) + 19'(first_k5s);

  logic               term_x_valid;
  logic               term_y_valid;
  logic signed [15:0] term_t1;
  logic signed [15:0] term_t2;
  logic signed [15:0] term_p;
  logic signed [15:0] term_s;
  logic signed [15:0] term_k0;
  logic [7:0]         term_dwell;

  always_ff @(posedge pipeline_clk) begin
    if (clear) begin
      term_x_valid <= 1'b0;
      term_y_valid <= 1'b0;
      term_t1 <= '0;
      term_t2 <= '0;
      term_p <= '0;
      term_s <= '0;
      term_k0 <= '0;
      term_dwell <= '0;
    end else begin
      term_x_valid <= first_x_valid;
      term_y_valid <= first_y_valid;
      term_t1 <= saturate(sum_t1);
      term_t2 <= saturate(sum_t2);
      term_p <= first_p;
      term_s <= first_s;
      term_k0 <= first_k0;
      term_dwell <= first_dwell;
    end
  end

  // Multiply t1 * p and t2 * s
  logic signed [31:0] product_t1p;
  logic signed [31:0] product_t2s;

  assign product_t1p = term_t1 * term_p;
  assign product_t2s = term_t2 * term_s;

  logic               second_x_valid;
  logic               second_y_valid;
  logic signed [17:0] second_t1p;
  logic signed [17:0] second_t2s;
  logic signed [15:0] second_k0;
  logic [7:0]         second_dwell;

  always_ff @(posedge pipeline_clk) begin
    if (clear) begin
      second_x_valid <= 1'b0;
      second_y_valid <= 1'b0;
      second_t1p <= '0;
      second_t2s <= '0;
      second_k0 <= '0;
      second_dwell <= '0;
    end else begin
      second_x_valid <= term_x_valid;
      second_y_valid <= term_y_valid;
      second_t1p <= product_t1p[31:14];
      second_t2s <= product_t2s[31:14];
      second_k0 <= term_k0;
      second_dwell <= term_dwell;
    end
  end

  // Sum, saturate and shift to a DAC code
  logic signed [18:0] sum_r;
  logic signed [15:0] result;
  logic [15:0]        result_code;

  assign sum_r = 19'(second_k0) + 19'(second_t1p) + 19'(second_t2s);
  assign result = saturate(sum_r);
  assign result_code = {~result[15], result[14:0]};

  // Hold X until Y completes the word
  logic [15:0] x_code;

  always_ff @(posedge pipeline_clk) begin
    if (clear) begin
      x_code <= '0;
    end else if (second_x_valid) begin
      x_code <= result_code;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (clear) begin
      deflection_valid <= 1'b0;
      deflection_word <= '0;
    end else begin
      deflection_valid <= second_y_valid;
      if (second_y_valid) begin
        deflection_word[DEFLECTION_X_LSB +: 16] <= x_code;
        deflection_word[DEFLECTION_Y_LSB +: 16] <= result_code;
        deflection_word[DEFLECTION_DWELL_LSB +: 8] <= second_dwell;
      end
    end
  end

  // Report an empty pipeline
  assign idle = ~(accepted_valid | fetched_valid | operand_x_valid | operand_y_valid
                  | first_x_valid | first_y_valid | term_x_valid | term_y_valid
                  | second_x_valid | second_y_valid | deflection_valid);

endmodule
