# Cut resistances for extraction
#
# set_rc.tcl doubles the V1 and V2 resistance for the estimates before
# routing, and set_layer_rc writes cut values into the technology, where
# extract_parasitics reads them. Extraction takes the kit's values again.
set_layer_rc -via V1 -resistance 1.72E-02
set_layer_rc -via V2 -resistance 1.72E-02
