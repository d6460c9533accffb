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
    pin("query_valid") {
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(template_2) {
 values("100.0,120.0");
        }
      }
    }
  }
}
