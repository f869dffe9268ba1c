# Implementation constraints: functional clock with scan_en left free

# No case analysis on scan_en here. With scan_en held at 1 OpenSTA passes no
# clock edge through the clock gates, so shift paths would never see hold
# repair. Leaving it free times functional and shift paths in one pass.
create_clock -name clk -period 909 [get_ports clk]

source constraints/dpac_common.sdc

# Scan-out gates
# Each chain reaches scan_out through an AND with scan_en. In both sign-off
# modes scan_en is a constant, so the path from scan_en to scan_out is timed
# in neither, and at 909 ps with both 40% port budgets it would only draw
# needless repair here.
set_false_path -from [get_ports scan_en] -to [get_ports scan_out*]
