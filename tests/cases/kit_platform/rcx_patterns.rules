Extraction Rules for OpenRCX

DIAGMODEL ON

LayerCount 8
DensityRate 1  0

DensityModel 0

Metal 1 RESOVER
WIDTH Table 1 entries:  0.018

Metal 1 RESOVER 0
DIST count 2 width 0.018
0 0 0 0.04
0.018 0.036 0 0.04
END DIST

Metal 1 OVER
WIDTH Table 1 entries:  0.018

Metal 1 OVER 0
DIST count 2 width 0.018
0.018 9.5e-05 1.5e-05 0.0156
0.036 0 2.0e-05 0.0156
END DIST

Metal 1 UNDER
WIDTH Table 1 entries:  0.018

Metal 1 UNDER 2
DIST count 2 width 0.018
0.018 4.1e-05 3.3e-05 0.0156
0.036 0 0 0.0156
END DIST

Metal 1 DIAGUNDER
WIDTH Table 1 entries:  0.018

Metal 1 DIAGUNDER 2
DIST count 1 width 0.018
0 0 2.2e-05 0.0156
END DIST

Metal 2 RESOVER
WIDTH Table 1 entries:  0.018

Metal 2 RESOVER 0
DIST count 2 width 0.018
0 0 0 0.05
0.018 0.036 0 0.05
END DIST

Metal 2 OVER
WIDTH Table 1 entries:  0.018

Metal 2 OVER 0
DIST count 2 width 0.018
0.018 9.5e-05 1.5e-05 0.0156
0.036 0 2.0e-05 0.0156
END DIST

Metal 2 OVER 1
DIST count 2 width 0.018
0.018 9.5e-05 1.5e-05 0.0156
0.036 0 2.0e-05 0.0156
END DIST

Metal 2 OVERUNDER
WIDTH Table 1 entries:  0.018

Metal 2 OVER 1 UNDER 3
DIST count 2 width 0.018
0.018 8.1e-05 3.3e-05 0.0148
0.054 0 7.4e-05 0.0148
END DIST

Metal 3 RESOVER
WIDTH Table 1 entries:  0.018

Metal 3 RESOVER 0
DIST count 2 width 0.018
0 0 0 0.06
0.018 0.036 0 0.06
END DIST

Metal 3 OVER
WIDTH Table 1 entries:  0.018

Metal 3 OVER 0
DIST count 2 width 0.018
0.018 9.5e-05 1.5e-05 0.0156
0.036 0 2.0e-05 0.0156
END DIST

Metal 3 OVER 1
DIST count 2 width 0.018
0.018 9.5e-05 1.5e-05 0.0156
0.036 0 2.0e-05 0.0156
END DIST

Metal 4 RESOVER
WIDTH Table 1 entries:  0.024

Metal 4 RESOVER 0
DIST count 2 width 0.024
0 0 0 0.07
0.024 0.048 0 0.07
END DIST

Metal 4 OVER
WIDTH Table 1 entries:  0.024

Metal 4 OVER 0
DIST count 2 width 0.024
0.024 9.5e-05 1.5e-05 0.0156
0.048 0 2.0e-05 0.0156
END DIST

Metal 4 OVER 1
DIST count 2 width 0.024
0.024 9.5e-05 1.5e-05 0.0156
0.048 0 2.0e-05 0.0156
END DIST

Metal 5 RESOVER
WIDTH Table 1 entries:  0.024

Metal 5 RESOVER 0
DIST count 2 width 0.024
0 0 0 0.08
0.024 0.048 0 0.08
END DIST

Metal 5 OVER
WIDTH Table 1 entries:  0.024

Metal 5 OVER 0
DIST count 2 width 0.024
0.024 9.5e-05 1.5e-05 0.0156
0.048 0 2.0e-05 0.0156
END DIST

Metal 5 OVER 1
DIST count 2 width 0.024
0.024 9.5e-05 1.5e-05 0.0156
0.048 0 2.0e-05 0.0156
END DIST

Metal 6 RESOVER
WIDTH Table 1 entries:  0.032

Metal 6 RESOVER 0
DIST count 2 width 0.032
0 0 0 0.09
0.032 0.064 0 0.09
END DIST

Metal 6 OVER
WIDTH Table 1 entries:  0.032

Metal 6 OVER 0
DIST count 2 width 0.032
0.032 9.5e-05 1.5e-05 0.0156
0.064 0 2.0e-05 0.0156
END DIST

Metal 6 OVER 1
DIST count 2 width 0.032
0.032 9.5e-05 1.5e-05 0.0156
0.064 0 2.0e-05 0.0156
END DIST

Metal 7 RESOVER
WIDTH Table 1 entries:  0.032

Metal 7 RESOVER 0
DIST count 2 width 0.032
0 0 0 0.010
0.032 0.064 0 0.010
END DIST

Metal 7 OVER
WIDTH Table 1 entries:  0.032

Metal 7 OVER 0
DIST count 2 width 0.032
0.032 9.5e-05 1.5e-05 0.0156
0.064 0 2.0e-05 0.0156
END DIST

Metal 7 OVER 1
DIST count 2 width 0.032
0.032 9.5e-05 1.5e-05 0.0156
0.064 0 2.0e-05 0.0156
END DIST

Metal 7 UNDER
WIDTH Table 0 entries: 

Metal 7 UNDER 8

Metal 8 RESOVER
WIDTH Table 1 entries:  0.04

Metal 8 RESOVER 0
DIST count 2 width 0.04
0 0 0 0.011
0.04 0.08 0 0.011
END DIST

Metal 8 OVER
WIDTH Table 1 entries:  0.04

Metal 8 OVER 0
DIST count 2 width 0.04
0.04 9.5e-05 1.5e-05 0.0156
0.08 0 2.0e-05 0.0156
END DIST

Metal 8 OVER 1
DIST count 2 width 0.04
0.04 9.5e-05 1.5e-05 0.0156
0.08 0 2.0e-05 0.0156
END DIST

END DensityModel 0
