# Technology of the small platform: threshold implants and eight routing layers
VERSION 5.8 ;
UNITS
 DATABASE MICRONS 1000 ;
END UNITS

PROPERTYDEFINITIONS
  LAYER LEF58_TYPE STRING ;
END PROPERTYDEFINITIONS

LAYER LVTN
  TYPE IMPLANT ;
END LVTN
LAYER LVTP
  TYPE IMPLANT ;
END LVTP
LAYER RVTN
  TYPE IMPLANT ;
END RVTN
LAYER RVTP
  TYPE IMPLANT ;
END RVTP
LAYER Gate
  TYPE MASTERSLICE ;
END Gate
LAYER M1
  TYPE ROUTING ;
  PROPERTY LEF58_TYPE "
  TYPE CUT ; " ;
END M1
LAYER V1
  TYPE CUT ;
END V1
LAYER M2
  TYPE ROUTING ;
END M2
LAYER M3
  TYPE ROUTING ;
END M3
LAYER M4
  TYPE ROUTING ;
END M4
LAYER M5
  TYPE ROUTING ;
END M5
LAYER M6
  TYPE ROUTING ;
END M6
LAYER M7
  TYPE ROUTING ;
END M7
LAYER M8
  TYPE ROUTING ;
END M8

VIA VIA12 DEFAULT
  LAYER M1 ;
    RECT -0.009 -0.009 0.009 0.009 ;
  LAYER V1 ;
    RECT -0.009 -0.009 0.009 0.009 ;
  LAYER M2 ;
    RECT -0.009 -0.009 0.009 0.009 ;
END VIA12

END LIBRARY
