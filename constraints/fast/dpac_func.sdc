# Functional mode of the 1.25 GHz grade, for sign-off

create_clock -name clk -period 800 [get_ports clk]

# Scan shift is off in functional operation, so the mode is timed with
# the scan multiplexers and clock-gate test enables held inactive.
set_case_analysis 0 [get_ports scan_en]

source constraints/dpac_common.sdc
