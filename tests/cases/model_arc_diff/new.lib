/* model_arc_diff case: the same ports, later clock */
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
 values("47.5,61.0",\
 "56.0,66.0");
        }
      }
    }
    pin("q_out") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_2) {
 values("312.5,320.0");
        }
      }
    }
  }
}
