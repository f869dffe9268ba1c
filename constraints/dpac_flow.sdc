# Implementation constraints: functional clock with scan_en left free

# No case analysis on scan_en here. With scan_en held at 1 OpenSTA passes no
# clock edge through the clock gates, so shift paths would never see hold
# repair. Leaving it free times functional and shift paths in one pass.
create_clock -name clk -period 909 [get_ports clk]

source constraints/dpac_common.sdc
