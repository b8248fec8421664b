library (trim_case) {
  time_unit : "1ns";
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.5");
    index_2("0,0.5");
  }
  cell ("trim_case") {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("tck") {
      direction : input;
      clock : true;
    }
    pin("trst_n") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
          values("1.12,1.10",\
                 "1.18,1.16");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
          values("-0.66,-0.64",\
                 "-0.60,-0.58");
        }
      }
      timing() {
        related_pin : "tck";
        timing_type : hold_rising;
        rise_constraint(template_1) {
          values("-0.13,-0.12",\
                 "-0.10,-0.09");
        }
      }
    }
    bus("data") {
      direction : input;
      pin("data[0]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(template_1) {
            values("0.10,0.11",\
                   "0.12,0.13");
          }
        }
      }
    }
  }
}
