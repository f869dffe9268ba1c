# Layer parasitics: the platform's, corrected against extraction, plus M8 and M9

source $::env(PLATFORM_DIR)/setRC.tcl

# Signal resistance with the vias in it. On the routed design, signal nets
# of 5 um and more topped at M2 to M5 extract at a median 58 ohm per um of
# routed wire, which fits as 27 ohm/um of wire and 18 ohm a via at 1.7 vias
# per um. The placement estimate has no vias, and at the platform's 32 ohm/um
# it read the wire delay at 0.57 of the extracted value (median) and the
# scan-enable net's worst slew at 206 ps for 329 ps.
set_wire_rc -signal -resistance 5.8e-2 -capacitance 1.73323E-01

# Global route's estimate has fewer vias than the route, whose scan-enable
# nets carry 2.5 vias per load pin. With V1 and V2, the cuts of each pin
# access, counted twice, its worst slew on the 74-load scan-enable net goes
# from 309 ps to 344 ps, for 329 ps extracted.
set_layer_rc -via V1 -resistance 3.44E-02
set_layer_rc -via V2 -resistance 3.44E-02

# The platform gives the two power-only layers no resistance, which stops
# the power grid checks (PSM-0021). Values from the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
