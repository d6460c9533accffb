// every register of nse_lane_context but top0, 243 bits
`define CONTEXT_STATE(context) { \
  context.state, context.init_pending, context.final_q, context.cap_q, context.error_q, \
  context.error_kind_q, context.overflow, context.node_busy, \
  context.query_x_q, context.query_y_q, context.query_z_q, context.tag_q, \
  context.h_q, context.lower_q, context.upper_q, context.below_q, context.above_q, \
  context.restarts_q, context.square_q, context.count_q, context.tests, \
  context.top1, context.depth, \
  context.stream_valid, context.stream_group_q, context.stream_last, context.stream_taken, \
  context.queue_valid, context.queue_address, context.queue_count}

`define CONTEXT_STATE_BITS 243
