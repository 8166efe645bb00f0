# Always-open gate, test_mode as a timed input

create_clock -name clk -period 980 [get_ports clk]
set_input_delay -clock clk 0 [get_ports d]
set_output_delay -clock clk 0 [get_ports q]
set_input_delay -clock clk 0 [get_ports test_mode]
