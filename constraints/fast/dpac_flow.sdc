# Implementation constraints of the 1.25 GHz grade: functional clock with
# scan_en left free

# No case analysis on scan_en here. With scan_en held at 1 OpenSTA passes no
# clock edge through the clock gates, so shift paths would never see hold
# repair. Leaving it free times functional and shift paths in one pass.
create_clock -name clk -period 800 [get_ports clk]

source constraints/dpac_common.sdc

# Scan-out gates
# Each chain reaches scan_out through an AND with scan_en. In both sign-off
# modes scan_en is a constant, so the path from scan_en to scan_out is timed
# in neither, and at 800 ps with both 40% port budgets it would only draw
# needless repair here.
set_false_path -from [get_ports scan_en] -to [get_ports scan_out*]

# Scan enable
# scan_en is static in both sign-off modes (0 in func, 1 in shift), and the
# tester changes it only between a shift and a capture, with several slow
# clock periods around the change. Its paths into the scan multiplexers and
# clock-gate test enables are therefore given three cycles here (2,400 ps,
# 2,080 ps after the port's input delay), which is still tighter than the
# 3,000 ps that a 5 ns shift cycle leaves after its 2,000 ps input delay.
# Without it, repair spends its effort on these paths at 800 ps. The hold
# check stays on the launch edge.
set_multicycle_path -setup 3 -from [get_ports scan_en]
set_multicycle_path -hold 2 -from [get_ports scan_en]
