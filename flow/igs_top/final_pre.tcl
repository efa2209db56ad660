# Resistance of the power layers, from the extraction rules
# The platform gives M8 and M9 none, which stops the drop analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Timing ECO on the routed database
source flow/igs_top/eco.tcl
