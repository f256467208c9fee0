library (block) {
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  cell (block) {
    pin (a) {
      direction : input;
      capacitance : 0.5;
      max_transition : 250;
    }
  }
}
