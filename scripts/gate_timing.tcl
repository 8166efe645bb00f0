# Register timing with the kit's Liberty

# Read the slow corner's libraries as the kit installs them
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs [concat \
  [glob -nocomplain $lib_dir/asap7sc7p5t_{AO,OA,SIMPLE}_{L,R,SL}VT_SS_nldm_211120.lib.gz] \
  [glob -nocomplain $lib_dir/asap7sc7p5t_INVBUF_{L,R,SL}VT_SS_nldm_220122.lib.gz] \
  [glob -nocomplain $lib_dir/asap7sc7p5t_SEQ_{L,R,SL}VT_SS_nldm_220123.lib]]
if {[llength $libs] != 15} {
  puts "FAIL: found [llength $libs] SS libraries, not 15"
  exit 1
}
suppress_msg 1212
foreach lib $libs {
  read_liberty $lib
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}

# Load the netlist, its parasitics and one mode's constraints
puts "Reading $::env(GATE_NETLIST) with $::env(GATE_SDC)"
read_verilog $::env(GATE_NETLIST)
link_design $::env(GATE_TOP)
if {[info exists ::env(GATE_SPEF)]} {
  read_spef $::env(GATE_SPEF)
  set ::clock_tree_built 1
}
read_sdc $::env(GATE_SDC)

# Count registers and the endpoints that no clock edge checks
set registers [llength [all_registers -cells]]
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set unconstrained 0
set listed 0
foreach line [split $report "\n"] {
  if {[regexp {There (?:is|are) ([0-9]+) unconstrained endpoints?} $line -> count]} {
    set unconstrained $count
  } elseif {[string trim $line] ne "" && $listed < 10} {
    puts "  $line"
    incr listed
  }
}
puts "Registers: $registers"
puts "Unconstrained endpoints: $unconstrained"
set status 0
if {$registers == 0} {
  puts "FAIL: no registers in $::env(GATE_NETLIST)"
  set status 1
}
if {$unconstrained > 0} {
  puts "FAIL: $unconstrained endpoints unconstrained"
  set status 1
}

# Time one register pair, where one is named
if {[info exists ::env(GATE_PAIR)]} {
  lassign $::env(GATE_PAIR) from to
  foreach {check kind} {setup max hold min} {
    set paths [find_timing_paths -from [get_pins $from] -to [get_pins $to] -path_delay $kind]
    if {[llength $paths] == 0} {
      puts "FAIL: no $check path from $from to $to"
      set status 1
    } else {
      puts [format "%s from %s to %s: slack %+.1f ps" $check $from $to [get_property [lindex $paths 0] slack]]
    }
  }
  set edges [get_property [get_pins $from] clocks]
  puts "Clocks at $from: [llength $edges]"
  report_checks -from [get_pins $from] -to [get_pins $to] -format end
}

if {$status == 0} {
  puts "PASS: every endpoint is checked"
}
exit $status
