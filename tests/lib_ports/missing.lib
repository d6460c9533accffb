library(a) {
  cell(nse_engine) {
    pin("query_ready") {
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("392.0,402.0");
        }
      }
    }
  }
}
