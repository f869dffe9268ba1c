# The flow constraints with one port name that matches nothing
source constraints/dpac_flow.sdc
set_input_delay 100 -clock clk [get_ports in_frame]
