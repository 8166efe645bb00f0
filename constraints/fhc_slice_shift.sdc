# Scan shift mode

source /opt/signoff/sdc.tcl

# Scan clock
set period 10000
create_clock -name scan_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Propagate the clock once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks scan_clk]
}

# Hold scan enable high, so that every flop shifts
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# SRAM derates
# The SRAMs have only a typical view, so they take twice the derate of the cells.
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Port budgets from the mean clock arrival
set tester [at_mean_arrival scan_clk]

# South edge: test mode
# test_mode is held high by the tester, which opens every clock gate, and is timed as an input, not set
# by case analysis. With ENA or SE of the kit's ICG constant, the timer passes no clock through the gate.
# The pin is static in each mode, so it takes the functional file's 5% of the period.
set_input_delay {*}$tester -max [expr {0.05 * $period}] [get_ports test_mode]
set_input_delay {*}$tester -min 0 [get_ports test_mode]

# South edge: scan data
set_input_delay {*}$tester -max [expr {0.50 * $period}] [get_ports {scan_in[*]}]
set_input_delay {*}$tester -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$tester -max [expr {0.50 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$tester -min 0 [get_ports {scan_out[*]}]

# Stream ports, idle during shift
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast slot_start m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$tester -max [expr {0.50 * $period}] $stream_inputs
set_input_delay {*}$tester -min 0 $stream_inputs
set_output_delay {*}$tester -max [expr {0.50 * $period}] $stream_outputs
set_output_delay {*}$tester -min 0 $stream_outputs

# Reset
set_input_delay -clock scan_clk 0 [get_ports rst_n]

# Bound the asynchronous reset to the first synchronizer stage
# rst_n has no phase relation to the scan clock, so only its wire delay is held, to the functional half period.
set_max_delay -ignore_clock_latency 490 -from [get_ports rst_n]

# Drop the hold check of the asynchronous reset, which the synchronizer absorbs
set_false_path -hold -from [get_ports rst_n]
