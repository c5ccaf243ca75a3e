# An option that set_layer_rc does not take: the kit update must stop on it
set_layer_rc -layer M1 -resistance 7.0E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 4.6E-02 -cap 2.0E-01
