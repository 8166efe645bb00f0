# Worst port paths against their budgets

# Load the database and its extraction into both corners
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PORT_ODB) $::env(PORT_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(PORT_SPEF)
}
puts "Port paths: clock period [get_property [get_clocks clk] period] ps"

# Report the worst path of each port group at the slow corner
# The input and output external delay lines of each path give the budget that the port leaves outside.
set groups {
  "west stream inputs" -from {s_axis_tdata* s_axis_tvalid s_axis_tlast slot_start}
  "west ready output" -to {s_axis_tready}
  "east stream outputs" -to {m_axis_tdata* m_axis_tvalid m_axis_tlast}
  "east ready input" -from {m_axis_tready}
}
set count 0
foreach {label side names} $groups {
  set ports [get_ports $names]
  set paths [find_timing_paths $side $ports -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "FAIL: no timed path at the $label"
    exit 1
  }
  puts "Port paths: worst $label path, slack [format %.1f [get_property [lindex $paths 0] slack]] ps"
  report_checks $side $ports -path_delay max -format full -digits 1
  incr count
}
puts "Port paths: $count port groups reported"
