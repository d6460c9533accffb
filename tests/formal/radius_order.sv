module radius_order (
  input          clk,
  input          rst,
  input  [8:0]   window_lo,
  input  [8:0]   window_hi,
  input  [3:0]   restart_cap,
  input  [7:0]   request,
  input  [7:0]   request_init,
  input  [127:0] context_h,
  input  [127:0] context_lower,
  input  [127:0] context_upper,
  input  [7:0]   context_below,
  input  [7:0]   context_above,
  input  [31:0]  context_restarts,
  input  [95:0]  context_count
);

`ifndef RADIUS_MODULE
`define RADIUS_MODULE nse_radius
`endif

  `RADIUS_MODULE u_radius (
    .clk              (clk),
    .rst              (rst),
    .window_lo        (window_lo),
    .window_hi        (window_hi),
    .restart_cap      (restart_cap),
    .request          (request),
    .request_init     (request_init),
    .context_h        (context_h),
    .context_lower    (context_lower),
    .context_upper    (context_upper),
    .context_below    (context_below),
    .context_above    (context_above),
    .context_restarts (context_restarts),
    .context_count    (context_count),
    .write            (),
    .write_context    (),
    .write_square     (),
    .h                (),
    .lower            (),
    .upper            (),
    .below            (),
    .above            (),
    .restarts         (),
    .square           (),
    .final_walk       (),
    .cap              (),
    .restart_event    ()
  );

  // power-up: the core reset in the first cycle
  reg start = 1'b1;

  always @(posedge clk)
    start <= 1'b0;

  always @(*)
    if (start)
      assume (rst);

  // the controller takes its pick in IDLE
  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] DECIDE = 3'd1;

  wire       take = ~rst & (u_radius.state == IDLE) & (request != 8'd0);
  wire [7:0] taken = u_radius.pick & {8{take}};

  // a take loads the context and the pointer and leaves IDLE, and no other
  // cycle does either
  reg       rst_past;
  reg       take_past;
  reg       idle_past;
  reg [2:0] index_past;
  reg [2:0] last_past;

  always @(posedge clk) begin
    rst_past <= rst;
    take_past <= take;
    idle_past <= (u_radius.state == IDLE);
    index_past <= u_radius.pick_index;
    last_past <= u_radius.served_last;
  end

  always @(*)
    if (!start && !rst_past) begin
      if (take_past) begin
        assert (u_radius.state == DECIDE);
        assert (u_radius.served_last == index_past);
        assert (u_radius.selected == index_past);
      end else begin
        assert (u_radius.served_last == last_past);
        if (idle_past)
          assert (u_radius.state == IDLE);
      end
    end

  genvar watched;

  for (watched = 0; watched < 8; watched = watched + 1) begin : g_watched
    service_order #(.CONTEXT(watched)) u_order (
      .clk     (clk),
      .rst     (rst),
      .request (request),
      .taken   (taken),
      .last    (u_radius.served_last)
    );
  end

endmodule
