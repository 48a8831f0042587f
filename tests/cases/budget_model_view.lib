/* Small partition view for the budget-model cases, laid out as the flow writes them */
library (slice_SS) {
  comment : "";
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  voltage_map("VDD", 0.63);
  voltage_map("VSS", 0.00);
  lu_table_template(load_table) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44,11.52,46.08");
  }
  lu_table_template(slew_table) {
    variable_1 : input_net_transition;
    index_1("10,80,320");
  }
  type ("din") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("slice") {
    area : 100.0;
    is_macro_cell : true;
    timing_model_type : extracted;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 2.0;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(slew_table) {
 values("90,100,120");
        }
        cell_fall(slew_table) {
 values("90,100,120");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(slew_table) {
 values("110,120,140");
        }
        cell_fall(slew_table) {
 values("110,120,140");
        }
      }
    }
    pin("dout") {
      direction : output;
      capacitance : 0.1;
      max_capacitance : 92.16;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(load_table) {
 values("200,210,250");
        }
        rise_transition(load_table) {
 values("10,40,130");
        }
        cell_fall(load_table) {
 values("200,210,250");
        }
        fall_transition(load_table) {
 values("10,35,120");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(load_table) {
 values("220,230,270");
        }
        rise_transition(load_table) {
 values("10,40,130");
        }
        cell_fall(load_table) {
 values("220,230,270");
        }
        fall_transition(load_table) {
 values("10,35,120");
        }
      }
    }
    pin("test_mode") {
      direction : input;
      capacitance : 0.01;
    }
    bus("din") {
      bus_type : din;
      direction : input;
      capacitance : 0.0000;
    pin("din[1]") {
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("-20");
        }
        fall_constraint(scalar) {
          values("-20");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("110");
        }
        fall_constraint(scalar) {
          values("110");
        }
      }
    }
    pin("din[0]") {
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("-20");
        }
        fall_constraint(scalar) {
          values("-20");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("110");
        }
        fall_constraint(scalar) {
          values("110");
        }
      }
    }
    }
  }

}
