# Global route's estimate at the fast corner, where hold binds
#
# Global route puts about a third more wire on M2 than the router does and
# less on M3 and M4, and with the platform's layer capacitance its estimate
# gave signal nets a median 1.31 and clock nets 1.60 times their extracted
# wire capacitance (run estimate-fit, 16,075 nets of 0.5 fF and more). The
# hold repair after global route then kept endpoints that lost up to 11 ps by
# sign-off. These values are fitted per layer to the extraction of the same
# nets (median 0.92 for signals, 1.11 for the clock), with the extraction
# rules' wire resistance. The slow corner keeps the platform's values, whose
# overestimate keeps slew and setup on the safe side.
if {"fast" in [sta::scenes]} {
  set_layer_rc -corner fast -layer M2 -resistance 2.97125E-02 -capacitance 1.239E-01
  set_layer_rc -corner fast -layer M3 -resistance 3.12870E-02 -capacitance 1.227E-01
  set_layer_rc -corner fast -layer M4 -resistance 1.80365E-02 -capacitance 1.280E-01
  set_layer_rc -corner fast -layer M5 -resistance 1.89934E-02 -capacitance 1.054E-01
  set_layer_rc -corner fast -layer M6 -resistance 1.18795E-02 -capacitance 1.227E-01
}
