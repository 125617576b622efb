/* Bad-case input of flow/lib/view_checks.py: a model whose arcs differ from the plain one */
library (block_slow) {
  time_unit : "1ps";
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    index_1("0,10");
  }
  cell (block) {
    pin("d") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
          values("20,22");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : removal_rising;
        rise_constraint(template_1) {
          values("15,16");
        }
      }
    }
    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("105,115");
        }
      }
    }
  }
}
