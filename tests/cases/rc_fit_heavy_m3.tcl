# Layer RC with M3 set far too heavy

source $kit(rc_script)
set_layer_rc -layer M3 -capacitance 0.30
