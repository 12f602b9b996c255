// Two-stage synchroniser with a metastable first stage

module sync_2ff #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // The proof script clocks the history with the global step and makes the
  // pick free, so both are left undriven here.
  logic             formal_step;
  logic [WIDTH-1:0] metastable_pick;

  logic             clk_last = 1'b1;
  logic             clk_edge;
  logic             any_edge;
  logic             own_edge_last;
  logic             own_edge_next;
  logic             near;
  logic [WIDTH-1:0] input_last;
  logic [WIDTH-1:0] changed;
  logic [WIDTH-1:0] changed_now;
  logic [WIDTH-1:0] unsettled;
  logic [WIDTH-1:0] first_stage;

  // Keep the bits that the latest edge of either clock changed
  // The input is a register of the other clock, so it changes only at that
  // clock's edges.
  assign clk_edge = clk & ~clk_last;
  assign any_edge = host_flush_harness.clk_edge | host_flush_harness.host_edge;
  assign changed_now = any_edge ? (data_in ^ input_last) : changed;
  assign own_edge_next = any_edge ? clk_edge : own_edge_last;

  always @(posedge formal_step) begin
    clk_last <= clk;
    input_last <= data_in;
    changed <= changed_now;
    own_edge_last <= own_edge_next;
  end

  // Let the bits that changed near the next edge settle either way
  // The next edge of clk is near the latest edge of the other clock only
  // when the harness pairs the two, and then its changes are unsettled.
  assign near = host_flush_harness.near_pick & host_flush_harness.unpaired_next & ~own_edge_next;
  assign unsettled = changed_now & {WIDTH{near}};

  // Sample, then resolve
  always_ff @(posedge clk) begin
    if (reset) begin
      first_stage <= RESET_VALUE;
      data_out <= RESET_VALUE;
    end else begin
      first_stage <= (unsettled & metastable_pick) | (~unsettled & data_in);
      data_out <= first_stage;
    end
  end

endmodule
