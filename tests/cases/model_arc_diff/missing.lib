/* model_arc_diff case: an output left out */
library(small) {
  cell(small) {
    pin("d_in[0]") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("50.0,60.0",\
 "55.0,65.0");
        }
      }
    }
    pin("d_in[1]") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("52.0,61.0",\
 "56.0,66.0");
        }
      }
    }
  }
}
