library (echo_tracker_slow) {
  comment                        : "input checks carry the on-chip variation (derate 0.95 1.05); clock-to-output and insertion delays are nominal, insertion through the partitions' own trees";
  delay_model                    : table_lookup;
  simulation                     : false;
  capacitive_load_unit (1,fF);
  leakage_power_unit             : 1pW;
  current_unit                   : "1mA";
  pulling_resistance_unit        : "1kohm";
  time_unit                      : "1ps";
  voltage_unit                   : "1v";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1.0;


  nom_process                    : 1.0;
  nom_temperature                : 25.0;
  nom_voltage                    : 0.70;

  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.00000,  20.00000");
  }
  type ("ref0_i") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("ref1_i") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("scan_in") {
    base_type : array;
    data_type : bit;
    bit_width : 1;
    bit_from : 0;
    bit_to : 0;
  }
  type ("scan_out") {
    base_type : array;
    data_type : bit;
    bit_width : 1;
    bit_from : 0;
    bit_to : 0;
  }

  cell ("echo_tracker") {
    area : 60.000 
    is_macro_cell : true;
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 1.8000;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("67.15050");
        }
        cell_fall(scalar) {
          values("67.15050");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("101.83100");
        }
        cell_fall(scalar) {
          values("101.83100");
        }
      }
    }
    pin("ring_clk") {
      direction : input;
      clock : true;
      capacitance : 2.2000;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("38.94710");
        }
        cell_fall(scalar) {
          values("38.94750");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("39.01900");
        }
        cell_fall(scalar) {
          values("39.01860");
        }
      }
    }
    pin("core_rst_n") {
      direction : input;
      capacitance : 3.2000;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-56.10169");
        }
        fall_constraint(scalar) {
          values("-56.10169");
        }
      }
    }
    pin("ring_rst_n") {
      direction : input;
      capacitance : 2.4000;
      timing() {
        related_pin : "ring_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-1.66016");
        }
        fall_constraint(scalar) {
          values("-1.66016");
        }
      }
    }
    pin("rx0_valid") {
      direction : input;
      capacitance : 2.0000;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("110.54758");
        }
        fall_constraint(scalar) {
          values("110.54758");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-55.93774");
        }
        fall_constraint(scalar) {
          values("-55.93774");
        }
      }
    }
    bus("ref0_i") {
      bus_type : ref0_i;
      direction : input;
      capacitance : 0.0000;
    pin("ref0_i[1]") {
      direction : input;
      capacitance : 1.6000;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("110.60678");
        }
        fall_constraint(scalar) {
          values("110.60678");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-55.99829");
        }
        fall_constraint(scalar) {
          values("-55.99829");
        }
      }
    }
    pin("ref0_i[0]") {
      direction : input;
      capacitance : 3.2000;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("110.56092");
        }
        fall_constraint(scalar) {
          values("110.56092");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-55.90955");
        }
        fall_constraint(scalar) {
          values("-55.90955");
        }
      }
    }
    }
    pin("rx1_valid") {
      direction : input;
      capacitance : 3.2000;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("110.65316");
        }
        fall_constraint(scalar) {
          values("110.65316");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-56.01245");
        }
        fall_constraint(scalar) {
          values("-56.01245");
        }
      }
    }
    bus("ref1_i") {
      bus_type : ref1_i;
      direction : input;
      capacitance : 0.0000;
    pin("ref1_i[1]") {
      direction : input;
      capacitance : 2.0000;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("110.71741");
        }
        fall_constraint(scalar) {
          values("110.71741");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-56.09131");
        }
        fall_constraint(scalar) {
          values("-56.09131");
        }
      }
    }
    pin("ref1_i[0]") {
      direction : input;
      capacitance : 1.6000;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("110.68729");
        }
        fall_constraint(scalar) {
          values("110.68729");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-56.05908");
        }
        fall_constraint(scalar) {
          values("-56.05908");
        }
      }
    }
    }
    pin("ring_in_valid") {
      direction : input;
      capacitance : 2.4000;
      timing() {
        related_pin : "ring_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("47.45539");
        }
        fall_constraint(scalar) {
          values("47.45539");
        }
      }
      timing() {
        related_pin : "ring_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-1.71484");
        }
        fall_constraint(scalar) {
          values("-1.71484");
        }
      }
    }
    pin("scan_en") {
      direction : input;
      capacitance : 1.8000;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("82.84012");
        }
        fall_constraint(scalar) {
          values("82.84012");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-16.83521");
        }
        fall_constraint(scalar) {
          values("-16.83521");
        }
      }
      timing() {
        related_pin : "ring_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("19.47979");
        }
        fall_constraint(scalar) {
          values("19.47979");
        }
      }
      timing() {
        related_pin : "ring_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("37.63086");
        }
        fall_constraint(scalar) {
          values("37.63086");
        }
      }
    }
    bus("scan_in") {
      bus_type : scan_in;
      direction : input;
      capacitance : 0.0000;
    pin("scan_in[0]") {
      direction : input;
      capacitance : 3.2000;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("110.78722");
        }
        fall_constraint(scalar) {
          values("110.78722");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-56.11414");
        }
        fall_constraint(scalar) {
          values("-56.11414");
        }
      }
    }
    }
    pin("out0_valid") {
      direction : output;
      capacitance : 0.8000;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.00000,  20.00000");
          values("216.47646,249.47644");
        }
        rise_transition(template_1) {
          index_1("1.00000,  20.00000");
          values("14.99974,59.99974");
        }
        cell_fall(template_1) {
          index_1("1.00000,  20.00000");
          values("216.47646,249.47644");
        }
        fall_transition(template_1) {
          index_1("1.00000,  20.00000");
          values("14.99974,59.99974");
        }
      }
    }
    pin("out1_valid") {
      direction : output;
      capacitance : 2.0000;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.00000,  20.00000");
          values("214.64690,247.64690");
        }
        rise_transition(template_1) {
          index_1("1.00000,  20.00000");
          values("14.75357,59.75357");
        }
        cell_fall(template_1) {
          index_1("1.00000,  20.00000");
          values("214.64690,247.64690");
        }
        fall_transition(template_1) {
          index_1("1.00000,  20.00000");
          values("14.75357,59.75357");
        }
      }
    }
    pin("ring_out_valid") {
      direction : output;
      capacitance : 2.0000;
      timing() {
        related_pin : "ring_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.00000,  20.00000");
          values("145.29385,178.29385");
        }
        rise_transition(template_1) {
          index_1("1.00000,  20.00000");
          values("14.19821,59.19821");
        }
        cell_fall(template_1) {
          index_1("1.00000,  20.00000");
          values("145.29385,178.29385");
        }
        fall_transition(template_1) {
          index_1("1.00000,  20.00000");
          values("14.19821,59.19821");
        }
      }
    }
    bus("scan_out") {
      bus_type : scan_out;
      direction : output;
      capacitance : 0.0000;
    pin("scan_out[0]") {
      direction : output;
      capacitance : 0.8000;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.00000,  20.00000");
          values("213.72105,246.72108");
        }
        rise_transition(template_1) {
          index_1("1.00000,  20.00000");
          values("14.64037,59.64037");
        }
        cell_fall(template_1) {
          index_1("1.00000,  20.00000");
          values("213.72105,246.72108");
        }
        fall_transition(template_1) {
          index_1("1.00000,  20.00000");
          values("14.64037,59.64037");
        }
      }
    }
    }
  }

}
