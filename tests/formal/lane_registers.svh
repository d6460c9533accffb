// every register of nse_lane outside its contexts, radius controller,
// distance unit and stack, 422 bits
`define LANE_STATE(lane) { \
  lane.req_valid_q, lane.req_kind_q, lane.req_addr_q, lane.req_owned_q, lane.context_1, \
  lane.valid_2, lane.kind_2, lane.context_2, \
  lane.valid_3, lane.kind_3, lane.context_3, lane.record_3, \
  lane.point_x_3, lane.point_y_3, lane.point_z_3, \
  lane.valid_4, lane.kind_4, lane.context_4, lane.payload_4, \
  lane.valid_5, lane.kind_5, lane.context_5, lane.payload_5, \
  lane.valid_6, lane.kind_6, lane.context_6, lane.payload_6, \
  lane.valid_7, lane.kind_7, lane.context_7, lane.payload_7, \
  lane.refill_pending, lane.refill_context, lane.credits, lane.conflict_q, lane.summary_last, \
  lane.res_valid_q, lane.res_data_q, lane.ctx_done_q, lane.query_done_q, \
  lane.cap_q, lane.error_bound_q, lane.error_overflow_q, \
  lane.u_issue.node_mask, lane.u_issue.particle_mask, lane.u_issue.other_mask}

`define LANE_STATE_BITS 422

// what the lane reads from its contexts
`define LANE_CONTEXT_OUTPUTS(lane) { \
  lane.radius_request, lane.radius_init, lane.summary_request, lane.final_walk, \
  lane.node_ready, lane.particle_ready, lane.stream_group, \
  lane.query_x, lane.query_y, lane.query_z, lane.tag, lane.h, lane.lower, lane.upper, \
  lane.below, lane.above, lane.restarts, lane.square, lane.count, \
  lane.cap_flag, lane.error_flag, lane.error_kind, \
  lane.spill, lane.refill, lane.stack_index, lane.spill_entry}

// what the lane gives its contexts, radius controller, distance unit and stack
`define LANE_UNIT_INPUTS(lane) { \
  lane.load_vector, lane.ctx_load_query, lane.issue_node, lane.issue_particle, lane.owned_bank, \
  lane.drop_vector, lane.step_vector, lane.payload_7, lane.inside_vector, lane.refill_vector, \
  lane.in_flight, lane.radius_vector, lane.summary_taken, \
  lane.point_x_3, lane.point_y_3, lane.point_z_3, lane.record_3, lane.kind_3, lane.context_5, \
  lane.stack_read, lane.stack_write, lane.stack_address, lane.step_entry}
