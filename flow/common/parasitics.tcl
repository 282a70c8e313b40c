# LAYER RC
source [file join $platform_dir setRC.tcl]

# The platform gives M8 and M9 no resistance, and the power grid's drop
# analysis stops on that (PSM-0021). The resistances are the extraction
# rules'. The capacitance repeats M7's, since no signal uses these layers.
set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.47030E-01

# Clock nets are routed on M4 and above, so estimate them as M5 (19 ohm/um)
# rather than the platform's 51 ohm/um average.
set_wire_rc -clock -layer M5
