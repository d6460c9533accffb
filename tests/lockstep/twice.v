module top (input clk, input en, output g1, output g2);
  ICGx1_ASAP7_75t_R u_one (.CLK(clk), .ENA(en), .SE(1'b0), .GCLK(g1));
  ICGx1_ASAP7_75t_R u_two (.CLK(clk), .ENA(en), .SE(1'b0), .GCLK(g2));
endmodule
