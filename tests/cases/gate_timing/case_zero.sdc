# Always-open gate, test_mode held at 0 by case analysis

create_clock -name clk -period 980 [get_ports clk]
set_input_delay -clock clk 0 [get_ports d]
set_output_delay -clock clk 0 [get_ports q]
set_case_analysis 0 [get_ports test_mode]
