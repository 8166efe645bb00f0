# Functional mode

source /opt/signoff/sdc.tcl

# Core clock
if {[info exists ::env(FHC_PERIOD_PS)]} {
  set period $::env(FHC_PERIOD_PS)
} else {
  set period 980
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Propagate the clock once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Scan enable
# The flow sets FHC_TEST_FREE and leaves scan_en switching, because repair skips a net under case analysis
# and the scan enable net reaches every flop.
if {[info exists ::env(FHC_TEST_FREE)]} {
  set_input_delay -clock clk 0 [get_ports scan_en]
} else {
  # Hold scan enable low, because the scan multiplexers pass functional data only
  set_case_analysis 0 [get_ports scan_en]
}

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
set outside [at_mean_arrival clk]

# West edge: input stream and slot strobe
set west_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast slot_start}]
set_input_delay {*}$outside -max [expr {0.40 * $period}] $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max [expr {0.40 * $period}] [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# East edge: output stream to the framer
set east_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$outside -max [expr {0.50 * $period}] $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs
set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

# South edge: test mode
# test_mode is held low by the tester and timed as an input, not set by case analysis. The kit's ICG
# arcs from CLK to GCLK are conditioned on ENA and SE, and with either pin constant the timer passes no
# rising edge through the always-open unit gates, which leaves their registers untimed. The pin is static
# in each mode, so its budget leaves only the chip's wire from the test controller, 5% of the period. The
# unit gates stand high in the tree, about 200 ps before the mean register arrival that the budget counts
# from, so a larger budget comes out of their enable setup.
set_input_delay {*}$outside -max [expr {0.05 * $period}] [get_ports test_mode]
set_input_delay {*}$outside -min 0 [get_ports test_mode]

# South edge: scan data
set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.50 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Reset
set_input_delay -clock clk 0 [get_ports rst_n]

# Bound the asynchronous reset to the first synchronizer stage
# rst_n has no phase relation to clk, so only its wire delay is held, to half a period.
set_max_delay -ignore_clock_latency [expr {0.50 * $period}] -from [get_ports rst_n]

# Drop the hold check of the asynchronous reset, which the synchronizer absorbs
set_false_path -hold -from [get_ports rst_n]
