module nse_bank_xbar #(
  parameter NUM_LANES = 4
) (
  input                       clk,
  input                       rst,

  output [1:0]                phase,

  input  [NUM_LANES-1:0]      req_valid,
  input  [NUM_LANES-1:0]      req_kind,
  input  [NUM_LANES-1:0]      req_owned,
  input  [NUM_LANES*10-1:0]   req_addr,
  output [NUM_LANES-1:0]      req_grant,
  output [NUM_LANES*87-1:0]   rd_data,

  input                       load_write,
  input                       load_target,
  input  [9:0]                load_address,
  input  [86:0]               load_wdata,

  output [3:0]                node_ce,
  output [3:0]                node_we,
  output [31:0]               node_addr,
  output [347:0]              node_wdata,
  input  [347:0]              node_rdata,

  output [3:0]                particle_ce,
  output [3:0]                particle_we,
  output [31:0]               particle_addr,
  output [347:0]              particle_wdata,
  input  [347:0]              particle_rdata
);

  genvar b;
  genvar l;

  // bank ownership phase
  reg [1:0] phase_q;

  always @(posedge clk) begin
    if (rst)
      phase_q <= 2'd0;
    else
      phase_q <= phase_q + 2'd1;
  end

  assign phase = phase_q;

  // per bank arbitration
  wire [NUM_LANES*4-1:0] node_grant;
  wire [NUM_LANES*4-1:0] particle_grant;

  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      wire [NUM_LANES-1:0] node_request;
      wire [NUM_LANES-1:0] particle_request;
      reg  [NUM_LANES-1:0] other_mask;
      reg  [7:0]           node_row;
      reg  [7:0]           particle_row;
      integer              i;

      for (l = 0; l < NUM_LANES; l = l + 1) begin : g_request
        wire bank_hit = req_valid[l] & (req_addr[l * 10 +: 2] == b);
        assign node_request[l] = bank_hit & ~req_kind[l];
        assign particle_request[l] = bank_hit & req_kind[l];
      end

      // the owner is always granted, and the others take turns when it is absent.
      wire [NUM_LANES-1:0] owner_request = node_request & req_owned;
      wire [NUM_LANES-1:0] other_request = node_request & ~req_owned;
      wire [NUM_LANES-1:0] owner_pick = owner_request & (~owner_request + 1'b1);
      wire [NUM_LANES-1:0] other_high = other_request & other_mask;
      wire [NUM_LANES-1:0] other_choice = (other_high != 0) ? other_high : other_request;
      wire [NUM_LANES-1:0] other_pick = other_choice & (~other_choice + 1'b1);
      wire                 owner_present = (owner_request != 0);
      wire [NUM_LANES-1:0] node_pick = owner_present ? owner_pick : other_pick;
      wire [NUM_LANES-1:0] particle_pick = particle_request & (~particle_request + 1'b1);

      assign node_grant[b * NUM_LANES +: NUM_LANES] = node_pick;
      assign particle_grant[b * NUM_LANES +: NUM_LANES] = particle_pick;

      always @(posedge clk) begin
        if (rst)
          other_mask <= {NUM_LANES{1'b1}};
        else if (~owner_present & (other_request != 0))
          other_mask <= ~((other_pick << 1) - 1'b1);
      end

      // bank inputs
      always @(*) begin
        node_row = 8'd0;
        particle_row = 8'd0;
        for (i = 0; i < NUM_LANES; i = i + 1) begin
          node_row = node_row | (req_addr[i * 10 + 2 +: 8] & {8{node_pick[i]}});
          particle_row = particle_row | (req_addr[i * 10 + 2 +: 8] & {8{particle_pick[i]}});
        end
      end

      wire node_load = load_write & ~load_target & (load_address[1:0] == b);
      wire particle_load = load_write & load_target & (load_address[1:0] == b);

      assign node_ce[b] = node_load | (node_request != 0);
      assign node_we[b] = node_load;
      assign node_addr[b * 8 +: 8] = node_load ? load_address[9:2] : node_row;
      assign node_wdata[b * 87 +: 87] = load_wdata;

      assign particle_ce[b] = particle_load | (particle_request != 0);
      assign particle_we[b] = particle_load;
      assign particle_addr[b * 8 +: 8] = particle_load ? load_address[9:2] : particle_row;
      assign particle_wdata[b * 87 +: 87] = load_wdata;
    end
  endgenerate

  // grants and return path
  generate
    for (l = 0; l < NUM_LANES; l = l + 1) begin : g_lane
      reg       return_kind;
      reg [1:0] return_bank;

      assign req_grant[l] = node_grant[0 * NUM_LANES + l] | node_grant[1 * NUM_LANES + l] |
                            node_grant[2 * NUM_LANES + l] | node_grant[3 * NUM_LANES + l] |
                            particle_grant[0 * NUM_LANES + l] | particle_grant[1 * NUM_LANES + l] |
                            particle_grant[2 * NUM_LANES + l] | particle_grant[3 * NUM_LANES + l];

      always @(posedge clk) begin
        return_kind <= req_kind[l];
        return_bank <= req_addr[l * 10 +: 2];
      end

      assign rd_data[l * 87 +: 87] = return_kind ? particle_rdata[return_bank * 87 +: 87] : node_rdata[return_bank * 87 +: 87];
    end
  endgenerate

endmodule
