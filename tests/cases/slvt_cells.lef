VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

PROPERTYDEFINITIONS
  MACRO width INTEGER ;
END PROPERTYDEFINITIONS

MACRO INVx1_ASAP7_75t_L
  CLASS CORE ;
  ORIGIN 0 0 ;
  FOREIGN INVx1_ASAP7_75t_L 0 0 ;
  SIZE 1.000 BY 1.000 ;
  SYMMETRY X Y ;
  PIN A
    DIRECTION INPUT ;
    PORT
      CLASS CORE ;
      LAYER M1 ;
        RECT 0.000 0.000 0.100 0.100 ;
    END
  END A
END INVx1_ASAP7_75t_L

MACRO NAND2x1_ASAP7_75t_L
  CLASS CORE ;
  ORIGIN 0 0 ;
  FOREIGN NAND2x1_ASAP7_75t_L 0 0 ;
  SIZE 2.000 BY 1.000 ;
  SYMMETRY X Y ;
  PIN A
    DIRECTION INPUT ;
    PORT
      CLASS CORE ;
      LAYER M1 ;
        RECT 0.000 0.000 0.100 0.100 ;
    END
  END A
END NAND2x1_ASAP7_75t_L

MACRO DFFHQNx1_ASAP7_75t_L
  CLASS CORE ;
  ORIGIN 0 0 ;
  FOREIGN DFFHQNx1_ASAP7_75t_L 0 0 ;
  SIZE 4.000 BY 1.000 ;
  SYMMETRY X Y ;
  PIN A
    DIRECTION INPUT ;
    PORT
      CLASS CORE ;
      LAYER M1 ;
        RECT 0.000 0.000 0.100 0.100 ;
    END
  END A
END DFFHQNx1_ASAP7_75t_L

MACRO INVx1_ASAP7_75t_R
  CLASS CORE ;
  ORIGIN 0 0 ;
  FOREIGN INVx1_ASAP7_75t_R 0 0 ;
  SIZE 1.000 BY 1.000 ;
  SYMMETRY X Y ;
  PIN A
    DIRECTION INPUT ;
    PORT
      CLASS CORE ;
      LAYER M1 ;
        RECT 0.000 0.000 0.100 0.100 ;
    END
  END A
END INVx1_ASAP7_75t_R

MACRO NAND2x1_ASAP7_75t_R
  CLASS CORE ;
  ORIGIN 0 0 ;
  FOREIGN NAND2x1_ASAP7_75t_R 0 0 ;
  SIZE 2.000 BY 1.000 ;
  SYMMETRY X Y ;
  PIN A
    DIRECTION INPUT ;
    PORT
      CLASS CORE ;
      LAYER M1 ;
        RECT 0.000 0.000 0.100 0.100 ;
    END
  END A
END NAND2x1_ASAP7_75t_R

MACRO DFFHQNx1_ASAP7_75t_R
  CLASS CORE ;
  ORIGIN 0 0 ;
  FOREIGN DFFHQNx1_ASAP7_75t_R 0 0 ;
  SIZE 4.000 BY 1.000 ;
  SYMMETRY X Y ;
  PIN A
    DIRECTION INPUT ;
    PORT
      CLASS CORE ;
      LAYER M1 ;
        RECT 0.000 0.000 0.100 0.100 ;
    END
  END A
END DFFHQNx1_ASAP7_75t_R

MACRO INVx1_ASAP7_75t_SL
  CLASS CORE ;
  ORIGIN 0 0 ;
  FOREIGN INVx1_ASAP7_75t_SL 0 0 ;
  SIZE 1.000 BY 1.000 ;
  SYMMETRY X Y ;
  PIN A
    DIRECTION INPUT ;
    PORT
      CLASS CORE ;
      LAYER M1 ;
        RECT 0.000 0.000 0.100 0.100 ;
    END
  END A
END INVx1_ASAP7_75t_SL

MACRO NAND2x1_ASAP7_75t_SL
  CLASS CORE ;
  ORIGIN 0 0 ;
  FOREIGN NAND2x1_ASAP7_75t_SL 0 0 ;
  SIZE 2.000 BY 1.000 ;
  SYMMETRY X Y ;
  PIN A
    DIRECTION INPUT ;
    PORT
      CLASS CORE ;
      LAYER M1 ;
        RECT 0.000 0.000 0.100 0.100 ;
    END
  END A
END NAND2x1_ASAP7_75t_SL

MACRO DFFHQNx1_ASAP7_75t_SL
  CLASS CORE ;
  ORIGIN 0 0 ;
  FOREIGN DFFHQNx1_ASAP7_75t_SL 0 0 ;
  SIZE 4.000 BY 1.000 ;
  SYMMETRY X Y ;
  PIN A
    DIRECTION INPUT ;
    PORT
      CLASS CORE ;
      LAYER M1 ;
        RECT 0.000 0.000 0.100 0.100 ;
    END
  END A
END DFFHQNx1_ASAP7_75t_SL

MACRO TIELOx1_ASAP7_75t_L
  CLASS CORE TIELOW ;
  ORIGIN 0 0 ;
  FOREIGN TIELOx1_ASAP7_75t_L 0 0 ;
  SIZE 1.000 BY 1.000 ;
  SYMMETRY X Y ;
  PIN A
    DIRECTION INPUT ;
    PORT
      CLASS CORE ;
      LAYER M1 ;
        RECT 0.000 0.000 0.100 0.100 ;
    END
  END A
END TIELOx1_ASAP7_75t_L

MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  ORIGIN 0 0 ;
  FOREIGN TAPCELL_ASAP7_75t_R 0 0 ;
  SIZE 1.000 BY 1.000 ;
  SYMMETRY X Y ;
  PIN A
    DIRECTION INPUT ;
    PORT
      CLASS CORE ;
      LAYER M1 ;
        RECT 0.000 0.000 0.100 0.100 ;
    END
  END A
END TAPCELL_ASAP7_75t_R

MACRO FILLER_ASAP7_75t_R
  CLASS CORE SPACER ;
  ORIGIN 0 0 ;
  FOREIGN FILLER_ASAP7_75t_R 0 0 ;
  SIZE 1.000 BY 1.000 ;
  SYMMETRY X Y ;
  PIN A
    DIRECTION INPUT ;
    PORT
      CLASS CORE ;
      LAYER M1 ;
        RECT 0.000 0.000 0.100 0.100 ;
    END
  END A
END FILLER_ASAP7_75t_R

MACRO DECAPx2_ASAP7_75t_R
  CLASS CORE SPACER ;
  ORIGIN 0 0 ;
  FOREIGN DECAPx2_ASAP7_75t_R 0 0 ;
  SIZE 2.000 BY 1.000 ;
  SYMMETRY X Y ;
  PIN A
    DIRECTION INPUT ;
    PORT
      CLASS CORE ;
      LAYER M1 ;
        RECT 0.000 0.000 0.100 0.100 ;
    END
  END A
END DECAPx2_ASAP7_75t_R

MACRO sram_16x8
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN sram_16x8 0 0 ;
  SIZE 10.000 BY 10.000 ;
  SYMMETRY X Y ;
  PIN A
    DIRECTION INPUT ;
    PORT
      CLASS CORE ;
      LAYER M1 ;
        RECT 0.000 0.000 0.100 0.100 ;
    END
  END A
END sram_16x8

END LIBRARY
