# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_ux [expr {[$die xMax] / double($dbu)}]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Place a list of pins along one edge, from a start point in steps
proc place_pin_row {names layer x y dx dy size} {
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
}

# Expand a bus into its bit names
proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Find the tallest SRAM of each row
set north_height 0.0
set south_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set height [expr {[$master getHeight] / double($dbu)}]
  if {[regexp {u_ingress.g_ring|u_tracker.g_correlation|u_basis_bank.g_sram} [$inst getName]]} {
    set north_height [expr {max($north_height, $height)}]
  } else {
    set south_height [expr {max($south_height, $height)}]
  }
}

# West edge: reset at the south end, then the input stream up to the north row
set west_pins [concat slot_start s_axis_tvalid s_axis_tlast s_axis_tready [bus_bits s_axis_tdata 256]]
set west_bottom [expr {$core_ly + 6.0}]
set west_top [expr {$core_uy - $north_height - 4.0}]
set west_pitch [expr {0.048 * floor(($west_top - $west_bottom) / ([llength $west_pins] - 1) / 0.048)}]
place_pin_row rst_n M4 0 [expr {$core_ly + 2.0}] 0 0 {0.192 0.024}
place_pin_row $west_pins M4 0 $west_bottom 0 $west_pitch {0.192 0.024}
puts [format "Pins: %d on the west edge, y %.2f to %.2f um at %.3f um" \
  [expr {[llength $west_pins] + 1}] $west_bottom $west_top $west_pitch]

# East edge: output stream above the egress buffer
set east_pins [concat m_axis_tready m_axis_tvalid m_axis_tlast [bus_bits m_axis_tdata 64]]
set east_bottom [expr {$core_ly + $south_height + 4.0}]
place_pin_row $east_pins M4 $die_ux $east_bottom 0 0.48 {0.192 0.024}
puts [format "Pins: %d on the east edge from y %.2f um" [llength $east_pins] $east_bottom]

# South edge: clock at the corner, then the test pins
set test_pins {scan_en test_mode}
for {set i 0} {$i < 16} {incr i} {
  lappend test_pins "scan_in\[$i\]" "scan_out\[$i\]"
}
place_pin_row clk M5 [expr {$core_lx + 1.0}] 0 0 0 {0.024 0.192}
place_pin_row $test_pins M5 [expr {$core_lx + 4.0}] 0 1.0 0 {0.024 0.192}
puts [format "Pins: clock and %d test pins on the south edge from x %.2f um" [llength $test_pins] $core_lx]
