// a small design for the lockstep scripts' tests
module top #(parameter W = 2) (input clk, input en, input [W-1:0] d, output [W-1:0] q);
  wire gclk;
  wire gate_enable = en | d[0];
  nse_clock_gate u_gate (.clk(clk), .enable(gate_enable), .gated_clk(gclk));
  leaf #(.W(W)) u_leaf (.clk(gclk), .d(d), .q(q));
endmodule

module nse_clock_gate (input clk, input enable, output gated_clk);
  ICGx1_ASAP7_75t_R u_cell (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated_clk));
endmodule

module leaf #(parameter W = 2) (input clk, input [W-1:0] d, output reg [W-1:0] q);
  always @(posedge clk) q <= d;
endmodule
