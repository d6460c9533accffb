module summary_order (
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

`ifndef LANE_MODULE
`define LANE_MODULE nse_lane
`endif

  `LANE_MODULE u_lane (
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
    .req_valid         (),
    .req_kind          (),
    .req_addr          (),
    .req_owned         (),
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

  // power-up: the core reset in the first cycle
  reg start = 1'b1;

  always @(posedge clk)
    start <= 1'b0;

  always @(*)
    if (start)
      assume (rst);

  genvar watched;

  for (watched = 0; watched < 8; watched = watched + 1) begin : g_watched
    service_order #(.CONTEXT(watched)) u_order (
      .clk     (clk),
      .rst     (rst),
      .request (u_lane.summary_request),
      .taken   (u_lane.summary_taken),
      .last    (u_lane.summary_last)
    );
  end

endmodule
