module top (input clk, input d, output q);
  ICGx1_ASAP7_75t_R u_cell (.CLK(clk), .ENA(d), .SE(1'b0), .GCLK(q));
endmodule

module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  assign GCLK = CLK;
endmodule
