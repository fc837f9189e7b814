# Layer RC with M4 resistance set three times too high

source $kit(rc_script)
set_layer_rc -layer M2 -resistance 2.971E-02 -capacitance 1.745E-01
set_layer_rc -layer M3 -resistance 3.125E-02 -capacitance 1.529E-01
set_layer_rc -layer M4 -resistance 5.403E-02 -capacitance 1.819E-01
set_layer_rc -layer M5 -resistance 1.899E-02 -capacitance 1.728E-01
set_layer_rc -layer M6 -resistance 1.187E-02 -capacitance 1.743E-01
set_layer_rc -layer M7 -resistance 1.251E-02 -capacitance 1.569E-01
