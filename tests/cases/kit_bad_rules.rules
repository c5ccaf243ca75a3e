Extraction Rules for OpenRCX

LayerCount 8
DensityRate 1  0

DensityModel 0

Metal 1 OVER
WIDTH Table 1 entries:  0.018

Metal 1 OVER 0
DIST count 1 width 0.018
0.018 9.5e-05 1.5e-05 0.0156
END DIST

Metal 1 SIDEOVER
WIDTH Table 1 entries:  0.018

END DensityModel 0
