# Scan shift mode of the 1.25 GHz grade, for sign-off: the same as the
# released levels' (5 ns), in the grade's folder for its hand-off views

create_clock -name clk -period 5000 [get_ports clk]

# Shift mode is timed with every scan multiplexer selecting its scan input
# and every clock gate forced open by its test enable.
set_case_analysis 1 [get_ports scan_en]

source constraints/dpac_common.sdc
