# Clock, port budgets and derates shared by every mode

# Clock
set period [get_property [get_clocks clk] period]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Drivers and loads
set data_inputs [get_ports -filter "direction == input" {in_* rst_n scan_*}]
set data_outputs [get_ports -filter "direction == output" {out_* scan_*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
set_load 10 $data_outputs

# On-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# The memories have a typical view only, so they get a wider derate.
foreach memory {fakeregfile_128x64 fakeram7_128x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$memory]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$memory]
}

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West stream from the propagation engine
set_input_delay {*}$outside -max 365 [get_ports in_*]
set_input_delay {*}$outside -min 0 [get_ports in_*]

# East stream to the SLM formatter
set_output_delay {*}$outside -max 410 [get_ports out_*]
set_output_delay {*}$outside -min 0 [get_ports out_*]

# Reset and scan, from the chip's reset and test controllers
set control_inputs [get_ports -filter "direction == input" {rst_n scan_*}]
set_input_delay {*}$outside -max [expr {0.4 * $period}] $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max [expr {0.4 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
