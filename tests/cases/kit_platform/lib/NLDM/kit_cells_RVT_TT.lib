/* Cells of the small platform: names and areas in the kit's pattern, one timing table to
   show the format, and one area that ends without a semicolon, as some of the kit's do */
library (kit_cells_RVT_TT) {
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  time_unit : "1ps";
  voltage_map (VDD, 0.7);
  lu_table_template (delay_template_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 10");
    index_2 ("0.72, 1.44");
  }
  cell (INVx1_ASAP7_75t_R) {
    area : 0.05832;
    pin (A) {
      direction : input;
      capacitance : 0.6;
    }
    pin (Y) {
      direction : output;
      function : "(!A)";
      timing () {
        related_pin : "A";
        timing_sense : negative_unate;
        cell_rise (delay_template_2x2) {
          index_1 ("5, 10");
          index_2 ("0.72, 1.44");
          values ( \
            "9.1, 12.3", \
            "10.2, 13.4" \
          );
        }
      }
    }
  }
  cell (DFFBANKx1_ASAP7_75t_R) {
    area : 0.5;
    pin (CLK) {
      direction : input;
      clock : true;
    }
    bundle (D) {
      members (D0, D1);
      direction : input;
      pin (D0) {
        capacitance : 0.5;
      }
      pin (D1) {
        capacitance : 0.5;
      }
    }
    pin (QN) {
      direction : output;
    }
  }
  cell (INVxp33_ASAP7_75t_R) {
    area : 0.04374;
    pg_pin (VDD) {
      direction : input;
      pg_type : primary_power;
    }
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
    }
  }
  cell (INVxp67_ASAP7_75t_R) {
    area : 0.04374;
    pg_pin (VDD) {
      direction : input;
      pg_type : primary_power;
    }
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
    }
  }
  cell (BUFx2_ASAP7_75t_R) {
    area : 0.0729
    pg_pin (VDD) {
      direction : input;
      pg_type : primary_power;
    }
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
    }
  }
  cell (BUFx12f_ASAP7_75t_R) {
    area : 0.26244;
    pg_pin (VDD) {
      direction : input;
      pg_type : primary_power;
    }
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
    }
  }
  cell (NAND2xp33_ASAP7_75t_R) {
    area : 0.05832;
    pg_pin (VDD) {
      direction : input;
      pg_type : primary_power;
    }
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (B) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
    }
  }
  cell (NAND2xp5_ASAP7_75t_R) {
    area : 0.05832;
    pg_pin (VDD) {
      direction : input;
      pg_type : primary_power;
    }
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (B) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
    }
  }
  cell (NAND2x1_ASAP7_75t_R) {
    area : 0.08748;
    pg_pin (VDD) {
      direction : input;
      pg_type : primary_power;
    }
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (B) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
    }
  }
  cell (NOR2xp33_ASAP7_75t_R) {
    area : 0.05832;
    pg_pin (VDD) {
      direction : input;
      pg_type : primary_power;
    }
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (B) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
    }
  }
  cell (NOR2x1_ASAP7_75t_R) {
    area : 0.08748;
    pg_pin (VDD) {
      direction : input;
      pg_type : primary_power;
    }
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (B) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
    }
  }
  cell (AOI21xp5_ASAP7_75t_R) {
    area : 0.0729;
    pg_pin (VDD) {
      direction : input;
      pg_type : primary_power;
    }
    pin (A1) {
      direction : input;
      capacitance : 0.5;
    }
    pin (A2) {
      direction : input;
      capacitance : 0.5;
    }
    pin (B) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
    }
  }
  cell (AOI22xp5_ASAP7_75t_R) {
    area : 0.08748;
    pg_pin (VDD) {
      direction : input;
      pg_type : primary_power;
    }
    pin (A1) {
      direction : input;
      capacitance : 0.5;
    }
    pin (A2) {
      direction : input;
      capacitance : 0.5;
    }
    pin (B1) {
      direction : input;
      capacitance : 0.5;
    }
    pin (B2) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
    }
  }
  cell (AOI222xp33_ASAP7_75t_R) {
    area : 0.16038;
    pg_pin (VDD) {
      direction : input;
      pg_type : primary_power;
    }
    pin (A1) {
      direction : input;
      capacitance : 0.5;
    }
    pin (A2) {
      direction : input;
      capacitance : 0.5;
    }
    pin (B1) {
      direction : input;
      capacitance : 0.5;
    }
    pin (B2) {
      direction : input;
      capacitance : 0.5;
    }
    pin (C1) {
      direction : input;
      capacitance : 0.5;
    }
    pin (C2) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
    }
  }
  cell (OAI211xp5_ASAP7_75t_R) {
    area : 0.08748;
    pg_pin (VDD) {
      direction : input;
      pg_type : primary_power;
    }
    pin (A1) {
      direction : input;
      capacitance : 0.5;
    }
    pin (A2) {
      direction : input;
      capacitance : 0.5;
    }
    pin (B) {
      direction : input;
      capacitance : 0.5;
    }
    pin (C) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
    }
  }
  cell (OAI31xp33_ASAP7_75t_R) {
    area : 0.08748;
    pg_pin (VDD) {
      direction : input;
      pg_type : primary_power;
    }
    pin (A1) {
      direction : input;
      capacitance : 0.5;
    }
    pin (A2) {
      direction : input;
      capacitance : 0.5;
    }
    pin (A3) {
      direction : input;
      capacitance : 0.5;
    }
    pin (B) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
    }
  }
  cell (A2O1A1Ixp33_ASAP7_75t_R) {
    area : 0.08748;
    pg_pin (VDD) {
      direction : input;
      pg_type : primary_power;
    }
    pin (A1) {
      direction : input;
      capacitance : 0.5;
    }
    pin (A2) {
      direction : input;
      capacitance : 0.5;
    }
    pin (B) {
      direction : input;
      capacitance : 0.5;
    }
    pin (C) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
    }
  }
  cell (CKINVDCx5p33_ASAP7_75t_R) {
    area : 0.2;
    pg_pin (VDD) {
      direction : input;
      pg_type : primary_power;
    }
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
    }
  }
  cell (HB1xp67_ASAP7_75t_R) {
    area : 0.06;
    pg_pin (VDD) {
      direction : input;
      pg_type : primary_power;
    }
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
    }
  }
}
