# Scan flop replacement

# Swap every DFFHQN flop for the SDFH flop of the same drive and threshold
# scan_replace fails on ASAP7, so each flop is rebuilt here under its own name and keeps its location and nets.
# The scan input stays open until the chains are stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> size threshold]} continue
  set scan_master [$db findMaster "SDFHx${size}_ASAP7_75t_$threshold"]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  $flop setOrient $orientation
  $flop setLocation {*}$location
  $flop setPlacementStatus $status
  incr replaced
}
puts "Scan: replaced $replaced flops by SDFH"

# Stop on a flop or latch that has no scan twin
set left {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL|SDFL)} [[$inst getMaster] getName]]} {
    lappend left "[$inst getName] ([[$inst getMaster] getName])"
  }
}
if {[llength $left] > 0} {
  error "Scan: [llength $left] sequential cells have no scan twin: [lrange $left 0 9]"
}
