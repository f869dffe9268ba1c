# Cut resistances for extraction, as sign-off's own extraction sets them

# set_layer_rc writes cut values into the technology, where extract_parasitics
# reads them, so set_rc.tcl's doubled V1 and V2 would reach the SPEF. Source
# this file before a session's first extract_parasitics, because extraction
# keeps the first value it reads on each via.
set_layer_rc -via V0 -resistance 0
set_layer_rc -via V1 -resistance 1.72E-02
set_layer_rc -via V2 -resistance 1.72E-02
set_layer_rc -via V3 -resistance 1.72E-02
set_layer_rc -via V4 -resistance 1.18E-02
set_layer_rc -via V5 -resistance 1.18E-02
set_layer_rc -via V6 -resistance 8.20E-03
set_layer_rc -via V7 -resistance 8.20E-03
set_layer_rc -via V8 -resistance 6.30E-03
set_layer_rc -via V9 -resistance 6.30E-03
