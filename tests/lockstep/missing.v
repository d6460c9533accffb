module top (input clk, input d, output q);
  leaf u_leaf (.clk(clk), .d(d), .q(q));
  absent_cell u_absent (.A(d));
endmodule

module leaf (input clk, input d, output reg q);
  always @(posedge clk) q <= d;
endmodule
