/* A cell without an area: the kit update must stop on it */
library (kit_cells_RVT_TT) {
  delay_model : table_lookup;
  cell (INVxp33_ASAP7_75t_R) {
    area : 0.04374;
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
    }
  }
  cell (NAND2xp33_ASAP7_75t_R) {
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
    }
  }
}
