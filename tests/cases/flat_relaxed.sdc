# a clock of 2 ns, which every path meets
create_clock -name clk -period 2000 [get_ports clk]
set_input_delay 0 -clock clk [get_ports in]
set_output_delay 0 -clock clk [get_ports out]
