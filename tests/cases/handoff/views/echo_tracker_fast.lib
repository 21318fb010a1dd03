library (echo_tracker_fast) {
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
          values("31.42710");
        }
        cell_fall(scalar) {
          values("31.42710");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("46.23480");
        }
        cell_fall(scalar) {
          values("46.23480");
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
          values("18.21400");
        }
        cell_fall(scalar) {
          values("18.21390");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("18.28570");
        }
        cell_fall(scalar) {
          values("18.28580");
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
          values("-27.28674");
        }
        fall_constraint(scalar) {
          values("-27.28674");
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
          values("-1.83594");
        }
        fall_constraint(scalar) {
          values("-1.83594");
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
          values("51.26372");
        }
        fall_constraint(scalar) {
          values("51.26372");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-27.11352");
        }
        fall_constraint(scalar) {
          values("-27.11352");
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
          values("51.32397");
        }
        fall_constraint(scalar) {
          values("51.32397");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-27.17163");
        }
        fall_constraint(scalar) {
          values("-27.17163");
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
          values("51.27063");
        }
        fall_constraint(scalar) {
          values("51.27063");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-27.09802");
        }
        fall_constraint(scalar) {
          values("-27.09802");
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
          values("51.36588");
        }
        fall_constraint(scalar) {
          values("51.36588");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-27.19470");
        }
        fall_constraint(scalar) {
          values("-27.19470");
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
          values("51.43331");
        }
        fall_constraint(scalar) {
          values("51.43331");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-27.26672");
        }
        fall_constraint(scalar) {
          values("-27.26672");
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
          values("51.40248");
        }
        fall_constraint(scalar) {
          values("51.40248");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-27.23633");
        }
        fall_constraint(scalar) {
          values("-27.23633");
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
          values("22.71310");
        }
        fall_constraint(scalar) {
          values("22.71310");
        }
      }
      timing() {
        related_pin : "ring_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-1.88477");
        }
        fall_constraint(scalar) {
          values("-1.88477");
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
          values("37.78713");
        }
        fall_constraint(scalar) {
          values("37.78713");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-10.33020");
        }
        fall_constraint(scalar) {
          values("-10.33020");
        }
      }
      timing() {
        related_pin : "ring_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("8.96991");
        }
        fall_constraint(scalar) {
          values("8.96991");
        }
      }
      timing() {
        related_pin : "ring_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("15.14062");
        }
        fall_constraint(scalar) {
          values("15.14062");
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
          values("51.49650");
        }
        fall_constraint(scalar) {
          values("51.49650");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-27.30200");
        }
        fall_constraint(scalar) {
          values("-27.30200");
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
          values("95.11428,110.51428");
        }
        rise_transition(template_1) {
          index_1("1.00000,  20.00000");
          values("5.94830,26.94830");
        }
        cell_fall(template_1) {
          index_1("1.00000,  20.00000");
          values("95.11428,110.51428");
        }
        fall_transition(template_1) {
          index_1("1.00000,  20.00000");
          values("5.94830,26.94830");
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
          values("94.40594,109.80595");
        }
        rise_transition(template_1) {
          index_1("1.00000,  20.00000");
          values("5.88811,26.88811");
        }
        cell_fall(template_1) {
          index_1("1.00000,  20.00000");
          values("94.40594,109.80595");
        }
        fall_transition(template_1) {
          index_1("1.00000,  20.00000");
          values("5.88811,26.88811");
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
          values("65.43443,80.83443");
        }
        rise_transition(template_1) {
          index_1("1.00000,  20.00000");
          values("5.85432,26.85432");
        }
        cell_fall(template_1) {
          index_1("1.00000,  20.00000");
          values("65.43443,80.83443");
        }
        fall_transition(template_1) {
          index_1("1.00000,  20.00000");
          values("5.85432,26.85432");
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
          values("94.03029,109.43028");
        }
        rise_transition(template_1) {
          index_1("1.00000,  20.00000");
          values("5.86055,26.86055");
        }
        cell_fall(template_1) {
          index_1("1.00000,  20.00000");
          values("94.03029,109.43028");
        }
        fall_transition(template_1) {
          index_1("1.00000,  20.00000");
          values("5.86055,26.86055");
        }
      }
    }
    }
  }

}
