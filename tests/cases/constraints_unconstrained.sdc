# The clock alone, so every port path is unconstrained
create_clock -name clk -period 909 [get_ports clk]
