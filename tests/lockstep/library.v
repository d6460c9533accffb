module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg latch;
  always @(CLK or ENA or SE) if (!CLK) latch = ENA | SE;
  assign GCLK = CLK & latch;
endmodule
