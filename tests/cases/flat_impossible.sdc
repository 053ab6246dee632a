# a clock of 20 ps, which no path through the partitions meets
create_clock -name clk -period 20 [get_ports clk]
set_input_delay 0 -clock clk [get_ports in]
set_output_delay 0 -clock clk [get_ports out]
