/* ----------------------------------------------------------------------------
   clock_missing.lib         Slow view whose ring_clk lacks its late arc
   ---------------------------------------------------------------------------- */
library (wfp_slow_1p08V_125C) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    index_1("0,0.174,0.3294,2.50716");
  }
  cell (wfp) {
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 0.005;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
          values("1.864,1.944,2.004,2.364");
        }
        cell_fall(template_2) {
          values("1.824,1.904,1.964,2.324");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
          values("2.330,2.410,2.470,2.830");
        }
        cell_fall(template_2) {
          values("2.270,2.350,2.410,2.770");
        }
      }
    }
    pin("lane_clk0") {
      direction : input;
      clock : true;
      capacitance : 0.005;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
          values("1.056,1.136,1.196,1.556");
        }
        cell_fall(template_2) {
          values("1.016,1.096,1.156,1.516");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
          values("1.320,1.400,1.460,1.820");
        }
        cell_fall(template_2) {
          values("1.260,1.340,1.400,1.760");
        }
      }
    }
    pin("lane_clk1") {
      direction : input;
      clock : true;
      capacitance : 0.005;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
          values("1.360,1.440,1.500,1.860");
        }
        cell_fall(template_2) {
          values("1.320,1.400,1.460,1.820");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
          values("1.700,1.780,1.840,2.200");
        }
        cell_fall(template_2) {
          values("1.640,1.720,1.780,2.140");
        }
      }
    }
    pin("lane_clk2") {
      direction : input;
      clock : true;
      capacitance : 0.005;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
          values("1.104,1.184,1.244,1.604");
        }
        cell_fall(template_2) {
          values("1.064,1.144,1.204,1.564");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
          values("1.380,1.460,1.520,1.880");
        }
        cell_fall(template_2) {
          values("1.320,1.400,1.460,1.820");
        }
      }
    }
    pin("lane_clk3") {
      direction : input;
      clock : true;
      capacitance : 0.005;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
          values("1.248,1.328,1.388,1.748");
        }
        cell_fall(template_2) {
          values("1.208,1.288,1.348,1.708");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
          values("1.560,1.640,1.700,2.060");
        }
        cell_fall(template_2) {
          values("1.500,1.580,1.640,2.000");
        }
      }
    }
    pin("ring_clk") {
      direction : input;
      clock : true;
      capacitance : 0.005;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
          values("0.952,1.032,1.092,1.452");
        }
        cell_fall(template_2) {
          values("0.912,0.992,1.052,1.412");
        }
      }
    }
    pin("core_rst_n") {
      direction : input;
      capacitance : 0.021;
    }
  }
}
