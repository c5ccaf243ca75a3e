# Layer RC of the small platform
set_layer_rc -layer M1 -resistance 7.0E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 4.6E-02 -capacitance 2.0E-01
set_layer_rc -layer M3 -resistance 3.6E-02 -capacitance 1.5E-01
set_layer_rc -layer M4 -resistance 2.0E-02 -capacitance 1.0E-01
set_layer_rc -layer M5 -resistance 1.9E-02 -capacitance 2.0E-01
set_layer_rc -layer M6 -resistance 1.2E-02 -capacitance 1.5E-01
set_layer_rc -layer M7 -resistance 1.3E-02 -capacitance 5.0E-02
set_layer_rc -layer M8 -resistance 8.0E-03 -capacitance 1.0E-01
set_wire_rc -signal -resistance 3.0E-02 -capacitance 2.0E-01
set_wire_rc -clock -resistance 5.0E-02 -capacitance 1.0E-01

set_layer_rc -via V1 -resistance 1.72E-02
set_layer_rc -via V7 -resistance 8.20E-03
