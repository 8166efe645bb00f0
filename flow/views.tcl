# Hand-off views

# Read one corner's libraries
# Each corner is written in a session of its own, because with several corners loaded the fast view
# takes the slow corner's clock-to-output and hides hold misses at the top.
set corner $::env(VIEW_CORNER)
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
  read_liberty $lib_dir/$macro.lib
}

# Load the routed block with its extracted parasitics
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1

# Read the functional constraints without the port drivers
# write_timing_model would count the clock port's driving cell into every arc, and the top has its own
# drivers.
set out $::env(VIEW_OUT)
set source [open $::env(VIEW_SDC)]
set sdc [open $out/views_$corner.sdc w]
set dropped 0
foreach line [split [read $source] "\n"] {
  if {[string match "set_driving_cell *" $line]} {
    incr dropped
    continue
  }
  puts $sdc $line
}
close $source
close $sdc
if {$dropped == 0} {
  puts "FAIL: no set_driving_cell found in $::env(VIEW_SDC)"
  exit 1
}
read_sdc $out/views_$corner.sdc

# Write the timing view of this corner
write_timing_model -library_name fhc_slice_$corner $out/fhc_slice_$corner.lib
puts "Views: $out/fhc_slice_$corner.lib"

# Write the abstract once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/fhc_slice.lef
  puts "Views: $out/fhc_slice.lef"
}
