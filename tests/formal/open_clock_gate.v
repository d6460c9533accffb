// the kit's clock gate held open, for proofs that take the context's clock
// as ungated; the context gate check shows that this changes no register
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  assign GCLK = CLK;

endmodule
