/* Timing model pins of the tiny test block; no arcs are needed for the pin check. */
library (tiny_slow) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  type ("d") {
    base_type : array;
    data_type : bit;
    bit_width : 1;
    bit_from : 0;
    bit_to : 0;
  }
  type ("q") {
    base_type : array;
    data_type : bit;
    bit_width : 1;
    bit_from : 0;
    bit_to : 0;
  }
  cell ("tiny") {
    area : 130.0;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.2;
    }
    bus("d") {
      bus_type : d;
      direction : input;
      pin("d[0]") {
        direction : input;
        capacitance : 0.5;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("20.5");
          }
        }
      }
    }
    bus("q") {
      bus_type : q;
      direction : input;
      pin("q[0]") {
        direction : input;
      }
    }
  }
}
