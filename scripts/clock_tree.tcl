# Clock insertion delay and skew

# Read the corner's libraries
set corner $::env(CLOCK_CORNER)
set corner_libs [dict create slow SS fast FF]
if {![dict exists $corner_libs $corner]} {
  puts "FAIL: unknown corner $corner"
  exit 1
}
set tag [dict get $corner_libs $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs [concat \
  [glob -nocomplain $lib_dir/asap7sc7p5t_{AO,OA,SIMPLE}_{L,R,SL}VT_${tag}_nldm_211120.lib.gz] \
  [glob -nocomplain $lib_dir/asap7sc7p5t_INVBUF_{L,R,SL}VT_${tag}_nldm_220122.lib.gz] \
  [glob -nocomplain $lib_dir/asap7sc7p5t_SEQ_{L,R,SL}VT_${tag}_nldm_220123.lib]]
if {[llength $libs] != 15} {
  puts "FAIL: found [llength $libs] libraries for $tag, not 15"
  exit 1
}
foreach lib $libs {
  read_liberty $lib
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
  read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
}

# Load the database with the tree built
read_db $::env(CLOCK_DB)
set clock_tree_built 1

read_sdc $::env(CLOCK_SDC)

# Take off the OCV derates
# They belong to the timing checks. With them the earliest arrival would be derated early and the
# latest late, which adds 10% of the latency to the skew.
unset_timing_derate
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted ($::env(CLOCK_SPEF))"
} else {
  set_wire_rc -clock -layer M6
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock nets above the leaves on M6"
}
puts "Clock tree: $corner corner, parasitics $parasitics"

# Read the latency of every register clock pin
sta::redirect_string_begin
report_clock_latency -clock clk -digits 1
set report [sta::redirect_string_end]

# Parse the two latency lines of the rising edge
set values {}
foreach line [split $report "\n"] {
  if {[regexp {^fall -> fall} $line]} break
  if {[regexp {network latency\s+(\S+)$} $line -> pin]} {
    regexp {([-0-9.]+)\s+network latency} $line -> value
    lappend values [list $value $pin]
  }
}
if {[llength $values] != 2} {
  puts "FAIL: could not read the register latencies from report_clock_latency"
  puts $report
  exit 1
}
lassign [lindex $values 0] register_min register_min_pin
lassign [lindex $values 1] register_max register_max_pin
puts [format "Registers: earliest %.1f ps at %s" $register_min $register_min_pin]
puts [format "Registers: latest   %.1f ps at %s" $register_max $register_max_pin]

# Read the clock arrival at every SRAM clock pin
# A launched path is not used, because an SRAM whose outputs reach only unclocked logic has none.
set sram_min ""
set sram_max ""
set srams 0
foreach inst [get_cells -filter "ref_name =~ fakeram*"] {
  set pin [get_pins -of_objects $inst -filter "name == clk"]
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || $value < 0 || $value > 1e6} {
    puts "FAIL: no clock arrives at [get_full_name $pin] ($value)"
    exit 1
  }
  incr srams
  if {$sram_min eq "" || $value < $sram_min} { set sram_min $value }
  if {$sram_max eq "" || $value > $sram_max} { set sram_max $value }
}
if {$srams != 19} {
  puts "FAIL: found $srams SRAM clock pins, not 19"
  exit 1
}
puts [format "SRAMs: %d clock pins from %.1f to %.1f ps" $srams $sram_min $sram_max]

# Compare with the limits
set insertion [expr {max($register_max, $sram_max)}]
set skew [expr {$insertion - min($register_min, $sram_min)}]
set status 0
foreach {name value limit} [list insertion_delay $insertion 350 skew $skew 80] {
  if {$value <= $limit} {
    puts [format "PASS: %s %.1f ps, limit %d ps (%s)" $name $value $limit $corner]
  } else {
    puts [format "FAIL: %s %.1f ps, limit %d ps (%s)" $name $value $limit $corner]
    set status 1
  }
}
exit $status
