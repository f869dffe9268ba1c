# Clock wire RC for the estimates after the tree
#
# The tree's delay is in its long nets, which route on M5 and M6. In the
# routed release-1.0 block, sign-off's extraction gives clock nets of 10 um
# and more that top out there a median 26.4 ohm and 0.114 fF per um of
# routed wire. The platform's clock RC (51.4 ohm and 0.145 fF per um) read
# the registers' mean arrival at FF 56 ps late and the memory clock advance
# up to 21 ps high; with these values the mean came within 5.3 ps of the
# extraction and each memory's advance within 5.5 ps.
set_wire_rc -clock -resistance 2.64E-02 -capacitance 1.14E-01

# Signal wires at the fast corner, where hold binds: the capacitance fitted to
# the extraction of the routed block (run estimate-fit). The platform's value
# read a median 1.04 times the extracted wire capacitance.
if {"fast" in [sta::scenes]} {
  set_wire_rc -signal -corner fast -resistance 5.8e-2 -capacitance 1.57E-01
}
