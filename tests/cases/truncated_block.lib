library (small_block_slow) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  cell ("small_block") {
    pin("clk") {
      direction : input;
      capacitance : 0.0021;
      timing() {
        timing_type : min_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise(scalar) { values("0.61"); }
      }
      timing() {
        timing_type : max_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise(scalar) { values("0.74"); }
      }
    }
    pin("d") {
      direction : input;
      capacitance : 0.0043;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("0.12"); }
      }
    }
    pin("spare") {
      direction : input;
      capacitance : 0.0;
    }
    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk";
