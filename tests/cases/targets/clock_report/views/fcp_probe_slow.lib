library (fcp_probe) {
  cell ("fcp_probe") {
    pin("clk_core") {
      direction : input;
      clock : true;
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("1.80000");
        }
      }
    }
  }
}
