/* checks_model case: a small capture model of rseq at the slow corner */
library (rseq_capture_slow) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,20");
    index_2("0,20");
  }
  type ("fab0_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("rseq") {
    area : 100.0;
    is_macro_cell : true;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("scan_clk") {
      direction : input;
      clock : true;
      capacitance : 2.5;
      max_transition : 320;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("204.0");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("286.0");
        }
      }
    }
    bus("fab0_data") {
      bus_type : fab0_data;
      direction : input;
      pin("fab0_data[1]") {
        direction : input;
        capacitance : 1.8;
        max_transition : 320;
        timing() {
          related_pin : "scan_clk";
          timing_type : hold_rising;
          rise_constraint(template_1) {
            values("108.8,107.0",\
                   "110.2,108.4");
          }
        }
        timing() {
          related_pin : "scan_clk";
          timing_type : setup_rising;
          rise_constraint(template_1) {
            values("-20.5,-18.5",\
                   "-21.7,-19.7");
          }
        }
      }
      pin("fab0_data[0]") {
        direction : input;
        capacitance : 2.1;
        max_transition : 320;
        timing() {
          related_pin : "scan_clk";
          timing_type : hold_rising;
          rise_constraint(template_1) {
            values("137.1,135.5",\
                   "138.4,136.9");
          }
        }
        timing() {
          related_pin : "scan_clk";
          timing_type : setup_rising;
          rise_constraint(template_1) {
            values("-27.0,-25.2",\
                   "-28.2,-26.5");
          }
        }
      }
    }
    pin("fab0_credit") {
      direction : output;
      capacitance : 3.6;
      max_transition : 320;
      max_capacitance : 92.16;
      timing() {
        related_pin : "scan_clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("452.9");
        }
      }
    }
    pin("core_clk") {
      direction : input;
      capacitance : 2.4;
      max_transition : 320;
    }
    pin("scan_mode") {
      direction : input;
      capacitance : 1.0;
      max_transition : 320;
    }
  }
}
