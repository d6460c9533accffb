module crossbar_grant (
  input         clk,
  input         rst,
  input  [3:0]  req_valid,
  input  [3:0]  req_kind,
  input  [3:0]  req_owned,
  input  [39:0] req_addr,
  input         load_write,
  input         load_target,
  input  [9:0]  load_address,
  input  [86:0] load_wdata,
  input  [347:0] node_rdata,
  input  [347:0] particle_rdata
);

  wire [1:0] phase;
  wire [3:0] req_grant;

  nse_bank_xbar #(.NUM_LANES(4)) u_xbar (
    .clk            (clk),
    .rst            (rst),
    .phase          (phase),
    .req_valid      (req_valid),
    .req_kind       (req_kind),
    .req_owned      (req_owned),
    .req_addr       (req_addr),
    .req_grant      (req_grant),
    .rd_data        (),
    .load_write     (load_write),
    .load_target    (load_target),
    .load_address   (load_address),
    .load_wdata     (load_wdata),
    .node_ce        (),
    .node_we        (),
    .node_addr      (),
    .node_wdata     (),
    .node_rdata     (node_rdata),
    .particle_ce    (),
    .particle_we    (),
    .particle_addr  (),
    .particle_wdata (),
    .particle_rdata (particle_rdata)
  );

  reg       start = 1'b1;
  reg [1:0] phase_past;

  always @(posedge clk) begin
    start <= 1'b0;
    phase_past <= phase;
  end

  always @(*)
    if (start)
      assume (rst);

  // lane offsets; with more than four lanes two lanes share one
`ifdef SHARED_BANK
  localparam integer LANES_PER_ROUND = 2;
`else
  localparam integer LANES_PER_ROUND = 4;
`endif

  // lane l sends its particle requests as owned, and owned requests to the
  // bank that the last phase gave it (survivor pair check); the crossbar
  // must grant every owned request
  genvar lane;

  for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
    always @(*)
      if (!start && req_valid[lane]) begin
        if (req_kind[lane])
          assume (req_owned[lane]);
        if (req_owned[lane]) begin
          assume (req_addr[lane * 10 +: 2] == phase_past + lane % LANES_PER_ROUND);
          assert (req_grant[lane]);
        end
      end
  end

endmodule
