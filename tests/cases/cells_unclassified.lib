library (cells_unclassified) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  cell (NAND2x1_ASAP7_75t_R) {
    area : 0.08748;
    pin (Y) {
      direction : output;
      function : "!(A & B)";
    }
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
  }
  cell (MUX2x2_ASAP7_75t_R) {
    area : 0.13122;
    pin (Y) {
      direction : output;
      function : "(A & S) | (B & !S)";
    }
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (S) {
      direction : input;
    }
  }
}
