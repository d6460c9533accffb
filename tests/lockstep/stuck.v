// a small design for the fault's stuck kind and the wrapper's ties
module top (input clk, input [3:0] a, output q, output [1:0] wide);
  assign q = a[0] & a[1];
  assign wide = a[3:2];
endmodule
