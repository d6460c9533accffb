module nse_lane_issue (
  input        clk,
  input        rst,

  input  [7:0] owned_node,
  input  [7:0] owned_particle,
  input  [7:0] other_node,

  output       issue_valid,
  output       issue_kind,
  output       issue_owned,
  output [7:0] issue_select,
  output [2:0] issue_context
);

  reg [7:0] node_mask;
  reg [7:0] particle_mask;
  reg [7:0] other_mask;

  // rotating priority per class
  wire [7:0] node_high = owned_node & node_mask;
  wire [7:0] node_choice = (node_high != 8'd0) ? node_high : owned_node;
  wire [7:0] node_pick = node_choice & (~node_choice + 8'd1);

  wire [7:0] particle_high = owned_particle & particle_mask;
  wire [7:0] particle_choice = (particle_high != 8'd0) ? particle_high : owned_particle;
  wire [7:0] particle_pick = particle_choice & (~particle_choice + 8'd1);

  wire [7:0] other_high = other_node & other_mask;
  wire [7:0] other_choice = (other_high != 8'd0) ? other_high : other_node;
  wire [7:0] other_pick = other_choice & (~other_choice + 8'd1);

  // class order
  wire node_any = (owned_node != 8'd0);
  wire particle_any = (owned_particle != 8'd0);
  wire other_any = (other_node != 8'd0);

  wire take_node = node_any;
  wire take_particle = ~node_any & particle_any;
  wire take_other = ~node_any & ~particle_any & other_any;

  assign issue_valid = node_any | particle_any | other_any;
  assign issue_kind = take_particle;
  assign issue_owned = take_node | take_particle;
  assign issue_select = take_node ? node_pick : (take_particle ? particle_pick : (take_other ? other_pick : 8'd0));
  assign issue_context[0] = |(issue_select & 8'b1010_1010);
  assign issue_context[1] = |(issue_select & 8'b1100_1100);
  assign issue_context[2] = |(issue_select & 8'b1111_0000);

  // masks move past the winner
  always @(posedge clk) begin
    if (rst) begin
      node_mask <= 8'hff;
      particle_mask <= 8'hff;
      other_mask <= 8'hff;
    end else begin
      if (take_node)
        node_mask <= ~((node_pick << 1) - 8'd1);
      if (take_particle)
        particle_mask <= ~((particle_pick << 1) - 8'd1);
      if (take_other)
        other_mask <= ~((other_pick << 1) - 8'd1);
    end
  end

endmodule
