library (echo_tracker_typical) {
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
          values("44.82230");
        }
        cell_fall(scalar) {
          values("44.82230");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("66.71760");
        }
        cell_fall(scalar) {
          values("66.71760");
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
          values("25.99130");
        }
        cell_fall(scalar) {
          values("25.99080");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("26.06310");
        }
        cell_fall(scalar) {
          values("26.06270");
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
          values("-38.39746");
        }
        fall_constraint(scalar) {
          values("-38.39746");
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
          values("-2.05469");
        }
        fall_constraint(scalar) {
          values("-2.05469");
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
          values("73.43732");
        }
        fall_constraint(scalar) {
          values("73.43732");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-38.22766");
        }
        fall_constraint(scalar) {
          values("-38.22766");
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
          values("73.49718");
        }
        fall_constraint(scalar) {
          values("73.49718");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-38.28674");
        }
        fall_constraint(scalar) {
          values("-38.28674");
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
          values("73.44665");
        }
        fall_constraint(scalar) {
          values("73.44665");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-38.20740");
        }
        fall_constraint(scalar) {
          values("-38.20740");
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
          values("73.54079");
        }
        fall_constraint(scalar) {
          values("73.54079");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-38.30640");
        }
        fall_constraint(scalar) {
          values("-38.30640");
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
          values("73.60705");
        }
        fall_constraint(scalar) {
          values("73.60705");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-38.38098");
        }
        fall_constraint(scalar) {
          values("-38.38098");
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
          values("73.57646");
        }
        fall_constraint(scalar) {
          values("73.57646");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-38.34998");
        }
        fall_constraint(scalar) {
          values("-38.34998");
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
          values("32.13542");
        }
        fall_constraint(scalar) {
          values("32.13542");
        }
      }
      timing() {
        related_pin : "ring_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-2.10547");
        }
        fall_constraint(scalar) {
          values("-2.10547");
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
          values("54.44324");
        }
        fall_constraint(scalar) {
          values("54.44324");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-13.43677");
        }
        fall_constraint(scalar) {
          values("-13.43677");
        }
      }
      timing() {
        related_pin : "ring_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("12.87408");
        }
        fall_constraint(scalar) {
          values("12.87408");
        }
      }
      timing() {
        related_pin : "ring_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("22.92383");
        }
        fall_constraint(scalar) {
          values("22.92383");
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
          values("73.67275");
        }
        fall_constraint(scalar) {
          values("73.67275");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-38.41162");
        }
        fall_constraint(scalar) {
          values("-38.41162");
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
          values("138.93489,160.93489");
        }
        rise_transition(template_1) {
          index_1("1.00000,  20.00000");
          values("9.00348,39.00348");
        }
        cell_fall(template_1) {
          index_1("1.00000,  20.00000");
          values("138.93489,160.93489");
        }
        fall_transition(template_1) {
          index_1("1.00000,  20.00000");
          values("9.00348,39.00348");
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
          values("137.82622,159.82623");
        }
        rise_transition(template_1) {
          index_1("1.00000,  20.00000");
          values("8.88695,38.88695");
        }
        cell_fall(template_1) {
          index_1("1.00000,  20.00000");
          values("137.82622,159.82623");
        }
        fall_transition(template_1) {
          index_1("1.00000,  20.00000");
          values("8.88695,38.88695");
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
          values("94.68517,116.68517");
        }
        rise_transition(template_1) {
          index_1("1.00000,  20.00000");
          values("8.75315,38.75315");
        }
        cell_fall(template_1) {
          index_1("1.00000,  20.00000");
          values("94.68517,116.68517");
        }
        fall_transition(template_1) {
          index_1("1.00000,  20.00000");
          values("8.75315,38.75315");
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
          values("137.25296,159.25296");
        }
        rise_transition(template_1) {
          index_1("1.00000,  20.00000");
          values("8.83307,38.83307");
        }
        cell_fall(template_1) {
          index_1("1.00000,  20.00000");
          values("137.25296,159.25296");
        }
        fall_transition(template_1) {
          index_1("1.00000,  20.00000");
          values("8.83307,38.83307");
        }
      }
    }
    }
  }

}
