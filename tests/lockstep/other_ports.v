module top #(parameter W = 2) (input clk, input en, input [W:0] d, output [W-1:0] q);
endmodule
