# Layer parasitics: the platform's, plus M8 and M9

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives the two power-only layers no resistance, which stops
# the power grid checks (PSM-0021). Values from the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
