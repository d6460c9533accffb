`include "context_registers.svh"

module survivor_pair #(
  parameter LANE = 0,
  parameter CONTEXT = 0
) (
  input         clk,
  input         rst,
  input         scan_en,
  input  [8:0]  cfg_window_lo,
  input  [8:0]  cfg_window_hi,
  input  [3:0]  cfg_restart_cap,
  input         ctx_load_valid,
  input  [2:0]  ctx_load_index,
  input  [79:0] ctx_load_query,
  input  [1:0]  phase,
  input         req_grant,
  input  [86:0] rd_data,
  input         res_credit
);

  wire       req_valid;
  wire       req_kind;
  wire       req_owned;
  wire [9:0] req_addr;

  nse_lane #(.LANE(LANE)) u_lane (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .cfg_window_lo     (cfg_window_lo),
    .cfg_window_hi     (cfg_window_hi),
    .cfg_restart_cap   (cfg_restart_cap),
    .ctx_load_valid    (ctx_load_valid),
    .ctx_load_index    (ctx_load_index),
    .ctx_load_query    (ctx_load_query),
    .ctx_done          (),
    .phase             (phase),
    .req_valid         (req_valid),
    .req_kind          (req_kind),
    .req_addr          (req_addr),
    .req_owned         (req_owned),
    .req_grant         (req_grant),
    .rd_data           (rd_data),
    .res_valid         (),
    .res_data          (),
    .res_credit        (res_credit),
    .ev_node_test      (),
    .ev_particle_test  (),
    .ev_conflict       (),
    .ev_restart        (),
    .ev_cap            (),
    .ev_error_bound    (),
    .ev_error_overflow (),
    .ev_query_done     ()
  );

  `define ORIGINAL u_lane.g_context[CONTEXT].u_context

  // mutant beside the original, on the original's inputs
  wire         mutant_radius_request;
  wire         mutant_radius_init;
  wire         mutant_summary_request;
  wire         mutant_final_walk;
  wire         mutant_node_ready;
  wire [9:0]   mutant_node_address;
  wire [3:0]   mutant_particle_ready;
  wire [7:0]   mutant_stream_group;
  wire [15:0]  mutant_query_x;
  wire [15:0]  mutant_query_y;
  wire [15:0]  mutant_query_z;
  wire [15:0]  mutant_tag;
  wire [15:0]  mutant_h;
  wire [15:0]  mutant_lower;
  wire [15:0]  mutant_upper;
  wire         mutant_below;
  wire         mutant_above;
  wire [3:0]   mutant_restarts;
  wire [31:0]  mutant_square;
  wire [11:0]  mutant_count;
  wire         mutant_cap_flag;
  wire         mutant_error_flag;
  wire         mutant_error_kind;
  wire         mutant_spill;
  wire         mutant_refill;
  wire [3:0]   mutant_stack_index;
  wire [13:0]  mutant_spill_entry;

  nse_lane_context_mutant u_mutant (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .load_valid          (`ORIGINAL.load_valid),
    .load_query          (`ORIGINAL.load_query),
    .issue_node          (`ORIGINAL.issue_node),
    .issue_particle      (`ORIGINAL.issue_particle),
    .issue_bank          (`ORIGINAL.issue_bank),
    .drop                (`ORIGINAL.drop),
    .step_valid          (`ORIGINAL.step_valid),
    .step_overlap        (`ORIGINAL.step_overlap),
    .step_leaf           (`ORIGINAL.step_leaf),
    .step_address        (`ORIGINAL.step_address),
    .step_count          (`ORIGINAL.step_count),
    .particle_inside     (`ORIGINAL.particle_inside),
    .refill_valid        (`ORIGINAL.refill_valid),
    .refill_entry        (`ORIGINAL.refill_entry),
    .in_flight           (`ORIGINAL.in_flight),
    .radius_write        (`ORIGINAL.radius_write),
    .radius_square_write (`ORIGINAL.radius_square_write),
    .radius_h            (`ORIGINAL.radius_h),
    .radius_lower        (`ORIGINAL.radius_lower),
    .radius_upper        (`ORIGINAL.radius_upper),
    .radius_below        (`ORIGINAL.radius_below),
    .radius_above        (`ORIGINAL.radius_above),
    .radius_restarts     (`ORIGINAL.radius_restarts),
    .radius_square       (`ORIGINAL.radius_square),
    .radius_final        (`ORIGINAL.radius_final),
    .radius_cap          (`ORIGINAL.radius_cap),
    .summary_taken       (`ORIGINAL.summary_taken),
    .radius_request      (mutant_radius_request),
    .radius_init         (mutant_radius_init),
    .summary_request     (mutant_summary_request),
    .final_walk          (mutant_final_walk),
    .node_ready          (mutant_node_ready),
    .node_address        (mutant_node_address),
    .particle_ready      (mutant_particle_ready),
    .stream_group        (mutant_stream_group),
    .query_x             (mutant_query_x),
    .query_y             (mutant_query_y),
    .query_z             (mutant_query_z),
    .tag                 (mutant_tag),
    .h                   (mutant_h),
    .lower               (mutant_lower),
    .upper               (mutant_upper),
    .below               (mutant_below),
    .above               (mutant_above),
    .restarts            (mutant_restarts),
    .square              (mutant_square),
    .count               (mutant_count),
    .cap_flag            (mutant_cap_flag),
    .error_flag          (mutant_error_flag),
    .error_kind          (mutant_error_kind),
    .spill               (mutant_spill),
    .refill              (mutant_refill),
    .stack_index         (mutant_stack_index),
    .spill_entry         (mutant_spill_entry)
  );

  // power-up: the core reset in the first cycle, both copies alike
  reg start = 1'b1;

  always @(posedge clk)
    start <= 1'b0;

  always @(*)
    if (start) begin
      assume (rst);
      assume (`CONTEXT_STATE(u_mutant) == `CONTEXT_STATE(`ORIGINAL));
      assume (u_mutant.top0 == `ORIGINAL.top0);
    end

  // the crossbar grants every owned request (crossbar grant check)
  always @(*)
    if (!start && req_valid && req_owned)
      assume (req_grant);

  reg [1:0] phase_past;

  always @(posedge clk)
    phase_past <= phase;

  // particle requests are owned, and owned requests go to the bank that the
  // phase gave the lane
  localparam [1:0] LANE_OFFSET = LANE % 4;

  always @(*)
    if (!start && req_valid) begin
      if (req_kind)
        assert (req_owned);
      if (req_owned)
        assert (req_addr[1:0] == phase_past + LANE_OFFSET);
    end

  // outputs of the two copies
  wire [13:0] top0_difference = u_mutant.top0 ^ `ORIGINAL.top0;

  always @(*) begin
    assert (mutant_radius_request == `ORIGINAL.radius_request);
    assert (mutant_radius_init == `ORIGINAL.radius_init);
    assert (mutant_summary_request == `ORIGINAL.summary_request);
    assert (mutant_final_walk == `ORIGINAL.final_walk);
    assert (mutant_node_ready == `ORIGINAL.node_ready);
    assert (mutant_particle_ready == `ORIGINAL.particle_ready);
    assert (mutant_stream_group == `ORIGINAL.stream_group);
    assert (mutant_query_x == `ORIGINAL.query_x);
    assert (mutant_query_y == `ORIGINAL.query_y);
    assert (mutant_query_z == `ORIGINAL.query_z);
    assert (mutant_tag == `ORIGINAL.tag);
    assert (mutant_h == `ORIGINAL.h);
    assert (mutant_lower == `ORIGINAL.lower);
    assert (mutant_upper == `ORIGINAL.upper);
    assert (mutant_below == `ORIGINAL.below);
    assert (mutant_above == `ORIGINAL.above);
    assert (mutant_restarts == `ORIGINAL.restarts);
    assert (mutant_square == `ORIGINAL.square);
    assert (mutant_count == `ORIGINAL.count);
    assert (mutant_cap_flag == `ORIGINAL.cap_flag);
    assert (mutant_error_flag == `ORIGINAL.error_flag);
    assert (mutant_error_kind == `ORIGINAL.error_kind);
    assert (mutant_spill_entry == `ORIGINAL.spill_entry);
    if (`ORIGINAL.node_ready)
      assert (mutant_node_address == `ORIGINAL.node_address);
  end

  // a node step left in the pipeline at power-up can meet a stale top0 in
  // the reset cycle, so that cycle's stack controls are compared only
  // without such a step
  always @(*)
    if (!start || !`ORIGINAL.step_valid) begin
      assert (mutant_spill == `ORIGINAL.spill);
      assert (mutant_refill == `ORIGINAL.refill);
      assert (mutant_stack_index == `ORIGINAL.stack_index);
    end

  // the lane reads node_address only for a node request of this context
  always @(*)
    if (u_lane.issue_select[CONTEXT] && !u_lane.issue_kind)
      assert (`ORIGINAL.node_ready);

  // state of the two copies
  wire stale_top = `ORIGINAL.overflow | (`ORIGINAL.depth == 5'd0);

  always @(*)
    if (!start) begin
      assert (`CONTEXT_STATE(u_mutant) == `CONTEXT_STATE(`ORIGINAL));
      assert (top0_difference[13:10] == 4'd0 && top0_difference[8:0] == 9'd0);
      if (top0_difference != 14'd0)
        assert (stale_top && !`ORIGINAL.node_busy);
    end

  // node steps of this context in flight
  wire [6:0] node_stage = {
    u_lane.req_valid_q & ~u_lane.req_kind_q & (u_lane.context_1 == CONTEXT),
    u_lane.valid_2 & ~u_lane.kind_2 & (u_lane.context_2 == CONTEXT),
    u_lane.valid_3 & ~u_lane.kind_3 & (u_lane.context_3 == CONTEXT),
    u_lane.valid_4 & ~u_lane.kind_4 & (u_lane.context_4 == CONTEXT),
    u_lane.valid_5 & ~u_lane.kind_5 & (u_lane.context_5 == CONTEXT),
    u_lane.valid_6 & ~u_lane.kind_6 & (u_lane.context_6 == CONTEXT),
    u_lane.valid_7 & ~u_lane.kind_7 & (u_lane.context_7 == CONTEXT)};

  always @(*)
    if (!start) begin
      assert ((node_stage & (node_stage - 7'd1)) == 7'd0);
      assert (`ORIGINAL.node_busy == (node_stage != 7'd0));
      if (`ORIGINAL.node_busy)
        assert (`ORIGINAL.depth != 5'd0 && !`ORIGINAL.overflow);
    end

  // counts of children left: never 0 on the stack of this context
  always @(*)
    if (!start) begin
      assert (`ORIGINAL.depth <= 5'd16);
      if (`ORIGINAL.depth != 5'd0)
        assert (`ORIGINAL.top0[13:10] != 4'd0);
      if (`ORIGINAL.depth >= 5'd2)
        assert (`ORIGINAL.top1[13:10] != 4'd0);
      if (u_lane.refill_pending && u_lane.refill_context == CONTEXT)
        assert (u_lane.stack_rd_data[13:10] != 4'd0);
    end

  // stack entries of this context written since the last reset
  reg [15:0] written;

  always @(posedge clk)
    if (rst)
      written <= 16'd0;
    else if (u_lane.stack_write && u_lane.context_7 == CONTEXT)
      written[u_lane.step_index] <= 1'b1;

  genvar entry;

  for (entry = 0; entry < 14; entry = entry + 1) begin : g_entry
    always @(*)
      if (!start && `ORIGINAL.depth >= entry + 3) begin
        assert (written[entry]);
        assert (u_lane.u_stack.u_macro.mem[CONTEXT * 16 + entry][13:10] != 4'd0);
      end
  end

  // a node record pushes a group of 1 to 8 children
  always @(*)
    if (!start) begin
      if (u_lane.valid_4 && !u_lane.kind_4 && !u_lane.payload_4[17])
        assert (u_lane.payload_4[13:10] != 4'd0);
      if (u_lane.valid_5 && !u_lane.kind_5 && !u_lane.payload_5[17])
        assert (u_lane.payload_5[13:10] != 4'd0);
      if (u_lane.valid_6 && !u_lane.kind_6 && !u_lane.payload_6[17])
        assert (u_lane.payload_6[13:10] != 4'd0);
      if (u_lane.valid_7 && !u_lane.kind_7 && !u_lane.payload_7[17])
        assert (u_lane.payload_7[13:10] != 4'd0);
    end

endmodule
