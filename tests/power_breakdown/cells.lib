library (sample) {
  cell (DFFHQNx1_ASAP7_75t_L) {
    pin (CLK) { direction : input; }
    pin (D) { direction : input; }
    pin (QN) { direction : output; }
  }
  cell (INVx1_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; }
  }
  cell (AND2x2_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; }
  }
  cell (BUFx2_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; }
  }
  cell (FILLER_ASAP7_75t_R) {
  }
  cell (fakeram_256x128) {
    pin (clk) { direction : input; }
    pin (ce_in) { direction : input; }
    bus (rd_out) { direction : output; }
  }
}
