library (tiny_typ) {
  comment : "";
  delay_model : table_lookup;
  simulation : false;
  capacitive_load_unit (1,pF);
  leakage_power_unit : 1pW;
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ns";
  voltage_unit : "1V";

  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 1.20;

  voltage_map("VDD", 1.20);
  voltage_map("VSS", 0.00);
  type ("din") {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }
  type ("dout") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("tiny") {
    area : 1209.600;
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
    pin("clk_a") {
      direction : input;
      clock : true;
      capacitance : 0.0052;
    }
    pin("clk_b") {
      direction : input;
      clock : true;
      capacitance : 0.0049;
    }
    pin("rst_n") {
      direction : input;
      capacitance : 0.0121;
      timing() {
        related_pin : "clk_a";
        timing_type : recovery_rising;
        rise_constraint(scalar) {
          values("0.21040");
        }
      }
    }
    pin("scan_en") {
      direction : input;
      capacitance : 0.0043;
    }
    pin("scan_in") {
      direction : input;
      capacitance : 0.0041;
      timing() {
        related_pin : "clk_a";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("0.18230");
        }
        fall_constraint(scalar) {
          values("0.20110");
        }
      }
    }
    pin("scan_out") {
      direction : output;
      timing() {
        related_pin : "clk_b";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("0.61270");
        }
        cell_fall(scalar) {
          values("0.58840");
        }
      }
    }
    pin("test_mode") {
      direction : input;
      capacitance : 0.0040;
    }
    bus("din") {
      bus_type : din;
      direction : input;
      pin("din[3]") {
        direction : input;
        capacitance : 0.0044;
      }
      pin("din[2]") {
        direction : input;
        capacitance : 0.0044;
      }
      pin("din[1]") {
        direction : input;
        capacitance : 0.0046;
        timing() {
          related_pin : "clk_a";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("0.24410");
          }
        }
      }
      pin("din[0]") {
        direction : input;
        capacitance : 0.0046;
        timing() {
          related_pin : "clk_a";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("0.25020");
          }
        }
      }
    }
    bus("dout") {
      bus_type : dout;
      direction : output;
      timing() {
        related_pin : "clk_b";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("0.70310");
        }
      }
    }
  }
}
