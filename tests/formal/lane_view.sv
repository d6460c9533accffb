`include "lane_registers.svh"

// one copy of the lane, its outputs packed as the checks compare them
`define LANE_COPY(name, outputs) \
  nse_lane #(.LANE(LANE)) name ( \
    .clk               (clk), \
    .rst               (rst), \
    .scan_en           (scan_en), \
    .cfg_window_lo     (cfg_window_lo), \
    .cfg_window_hi     (cfg_window_hi), \
    .cfg_restart_cap   (cfg_restart_cap), \
    .ctx_load_valid    (ctx_load_valid), \
    .ctx_load_index    (ctx_load_index), \
    .ctx_load_query    (ctx_load_query), \
    .phase             (phase), \
    .req_grant         (req_grant), \
    .rd_data           (rd_data), \
    .res_credit        (res_credit), \
    .ctx_done          (outputs[7:0]), \
    .req_valid         (outputs[8]), \
    .req_kind          (outputs[9]), \
    .req_addr          (outputs[19:10]), \
    .req_owned         (outputs[20]), \
    .res_valid         (outputs[21]), \
    .res_data          (outputs[85:22]), \
    .ev_node_test      (outputs[86]), \
    .ev_particle_test  (outputs[87]), \
    .ev_conflict       (outputs[88]), \
    .ev_restart        (outputs[89]), \
    .ev_cap            (outputs[90]), \
    .ev_error_bound    (outputs[91]), \
    .ev_error_overflow (outputs[92]), \
    .ev_query_done     (outputs[93]) \
  );

module lane_view #(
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

  wire [93:0] first_outputs;
  wire [93:0] second_outputs;

  `LANE_COPY(u_first, first_outputs)

  `LANE_COPY(u_second, second_outputs)

  // both lanes power up alike
  reg start = 1'b1;

  always @(posedge clk)
    start <= 1'b0;

  wire [`LANE_STATE_BITS-1:0] first_state = `LANE_STATE(u_first);
  wire [`LANE_STATE_BITS-1:0] second_state = `LANE_STATE(u_second);

  always @(*)
    if (start)
      assume (second_state == first_state);

  // unit outputs alike, but node_address of the context under test while its
  // node_ready is low (survivor pair check)
`ifdef ADDRESS_FREE
  wire [79:0] address_free = {70'd0, 10'h3ff} << (CONTEXT * 10);
`else
  wire [79:0] address_free = {70'd0, {10{~u_first.node_ready[CONTEXT]}}} << (CONTEXT * 10);
`endif

  always @(*) begin
    assume (`LANE_CONTEXT_OUTPUTS(u_second) == `LANE_CONTEXT_OUTPUTS(u_first));
    assume (((u_second.node_address ^ u_first.node_address) & ~address_free) == 80'd0);
    assume (u_second.hit_7 == u_first.hit_7);
    assume (u_second.stack_rd_data == u_first.stack_rd_data);
    assume ({u_second.radius_write, u_second.radius_context, u_second.radius_square_write,
             u_second.radius_h, u_second.radius_lower, u_second.radius_upper,
             u_second.radius_below, u_second.radius_above, u_second.radius_restarts,
             u_second.radius_square, u_second.radius_final, u_second.radius_cap,
             u_second.radius_restart_event} ==
            {u_first.radius_write, u_first.radius_context, u_first.radius_square_write,
             u_first.radius_h, u_first.radius_lower, u_first.radius_upper,
             u_first.radius_below, u_first.radius_above, u_first.radius_restarts,
             u_first.radius_square, u_first.radius_final, u_first.radius_cap,
             u_first.radius_restart_event});
  end

  // the lanes' outputs, registers and unit inputs stay alike
  always @(*) begin
    assert (second_outputs == first_outputs);
    assert (second_state == first_state);
    assert (`LANE_UNIT_INPUTS(u_second) == `LANE_UNIT_INPUTS(u_first));
  end

endmodule
