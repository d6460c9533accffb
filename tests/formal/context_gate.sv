`include "context_registers.svh"

module context_gate (
  input         clk,
  input         rst,
  input         scan_en,
  input         load_valid,
  input  [79:0] load_query,
  input         issue_node,
  input         issue_particle,
  input  [1:0]  issue_bank,
  input         drop,
  input         step_valid,
  input         step_overlap,
  input         step_leaf,
  input  [9:0]  step_address,
  input  [6:0]  step_count,
  input         particle_inside,
  input         refill_valid,
  input  [13:0] refill_entry,
  input         in_flight,
  input         radius_write,
  input         radius_square_write,
  input  [15:0] radius_h,
  input  [15:0] radius_lower,
  input  [15:0] radius_upper,
  input         radius_below,
  input         radius_above,
  input  [3:0]  radius_restarts,
  input  [31:0] radius_square,
  input         radius_final,
  input         radius_cap,
  input         summary_taken
);

`ifndef CONTEXT_MODULE
`define CONTEXT_MODULE nse_lane_context
`endif

  `CONTEXT_MODULE u_context (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .load_valid          (load_valid),
    .load_query          (load_query),
    .issue_node          (issue_node),
    .issue_particle      (issue_particle),
    .issue_bank          (issue_bank),
    .drop                (drop),
    .step_valid          (step_valid),
    .step_overlap        (step_overlap),
    .step_leaf           (step_leaf),
    .step_address        (step_address),
    .step_count          (step_count),
    .particle_inside     (particle_inside),
    .refill_valid        (refill_valid),
    .refill_entry        (refill_entry),
    .in_flight           (in_flight),
    .radius_write        (radius_write),
    .radius_square_write (radius_square_write),
    .radius_h            (radius_h),
    .radius_lower        (radius_lower),
    .radius_upper        (radius_upper),
    .radius_below        (radius_below),
    .radius_above        (radius_above),
    .radius_restarts     (radius_restarts),
    .radius_square       (radius_square),
    .radius_final        (radius_final),
    .radius_cap          (radius_cap),
    .summary_taken       (summary_taken),
    .radius_request      (),
    .radius_init         (),
    .summary_request     (),
    .final_walk          (),
    .node_ready          (),
    .node_address        (),
    .particle_ready      (),
    .stream_group        (),
    .query_x             (),
    .query_y             (),
    .query_z             (),
    .tag                 (),
    .h                   (),
    .lower               (),
    .upper               (),
    .below               (),
    .above               (),
    .restarts            (),
    .square              (),
    .count               (),
    .cap_flag            (),
    .error_flag          (),
    .error_kind          (),
    .spill               (),
    .refill              (),
    .stack_index         (),
    .spill_entry         ()
  );

  // registers one cycle back
  wire [`CONTEXT_STATE_BITS+13:0] registers = {`CONTEXT_STATE(u_context), u_context.top0};

  reg                             past_valid = 1'b0;
  reg                             enable_past;
  reg [`CONTEXT_STATE_BITS+13:0]  registers_past;

  always @(posedge clk) begin
    past_valid <= 1'b1;
    enable_past <= u_context.context_enable;
    registers_past <= registers;
  end

  // a cycle with the gate's enable low changes no register
  always @(*)
    if (past_valid && !enable_past)
      assert (registers == registers_past);

endmodule
