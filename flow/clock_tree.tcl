# Clock tree preparation

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires with M5 resistance
# The platform's default of 51 ohm/um is an average of all layers, while the tree is routed on M4 and above.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off their nets
# The tree builder gives macros a tree of their own, clocked far from the registers around them.
# The pins are hung on the register tree after the tree is built.
set ::sram_clock_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set term [$inst findITerm clk]
  set net [$term getNet]
  if {$net eq "NULL"} {
    error "Clock tree: [$inst getName] has no clock net"
  }
  lappend ::sram_clock_nets [$inst getName] [$net getName]
  $term disconnect
}
puts "Clock tree: [expr {[llength $::sram_clock_nets] / 2}] SRAM clock pins taken off"

# Sort the loads of the clock port
# Every unit's registers sit behind its clock gate. Only the reset synchronizer is clocked directly.
set clock_net [$block findNet clk]
set ::unit_gates {}
set reset_sync_pins {}
foreach term [$clock_net getITerms] {
  set inst [$term getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend ::unit_gates $inst
  } elseif {[string match u_reset_sync.* [$inst getName]]} {
    lappend reset_sync_pins $term
  } else {
    error "Clock tree: [$inst getName] ($master) is on the clock port net outside a unit gate"
  }
}
if {[llength $::unit_gates] != 7 || [llength $reset_sync_pins] != 3} {
  error "Clock tree: found [llength $::unit_gates] unit gates and [llength $reset_sync_pins] synchronizer stages, not 7 and 3"
}

# Proc to place a clock buffer and drive a new net from it
proc clock_buffer {name master_name input x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Move each unit gate to the centre of its registers
# Global placement weighs a net of thousands of pins lightly, so it leaves the gates far from the
# registers that their trees must reach.
foreach gate $::unit_gates {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$term isOutputSignal]} continue
    lassign [[$term getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# Find the trunk's height and its east end
# The trunk runs at the mean height of the unit gates and ends level with the easternmost one.
set sum_y 0
set end_x 0
foreach gate $::unit_gates {
  lassign [$gate getLocation] x y
  set sum_y [expr {$sum_y + $y}]
  set end_x [expr {max($end_x, $x)}]
}
set end_y [expr {$sum_y / [llength $::unit_gates]}]

# Take the port net off the gates and the synchronizer
foreach gate $::unit_gates {
  [$gate findITerm CLK] disconnect
}
foreach term $reset_sync_pins {
  $term disconnect
}

# Build the trunk from the southwest corner
# It runs north from the clock pin to the height of the gates and then east, with an SLVT buffer
# at the pin and one about every 70 um. Each gate is fed from the trunk buffer nearest to it, so no
# buffer drives a long star of gate pins.
set pin_box [[$block findBTerm clk] getBBox]
set core [$block getCoreArea]
set start_x [expr {max([$pin_box xMin], [$core xMin])}]
set start_y [$core yMin]
set path_length [expr {($end_y - $start_y) + ($end_x - $start_x)}]
set stages [expr {max(1, int(ceil($path_length / (70.0 * $dbu))))}]
set trunk_master BUFx16f_ASAP7_75t_SL
set net [clock_buffer clkbuf_trunk_0 $trunk_master $clock_net $start_x $start_y]
set ::trunk_taps [list [list $net $start_x $start_y]]
for {set stage 1} {$stage <= $stages} {incr stage} {
  set distance [expr {$path_length * $stage / $stages}]
  if {$distance <= $end_y - $start_y} {
    set x $start_x
    set y [expr {$start_y + $distance}]
  } else {
    set x [expr {$start_x + $distance - ($end_y - $start_y)}]
    set y $end_y
  }
  set net [clock_buffer clkbuf_trunk_$stage $trunk_master $net $x $y]
  lappend ::trunk_taps [list $net $x $y]
}
puts [format "Clock tree: trunk of %d buffers over %.1f um to (%.1f, %.1f)" [expr {$stages + 1}] \
  [expr {$path_length / double($dbu)}] [expr {$end_x / double($dbu)}] [expr {$end_y / double($dbu)}]]

# Proc to find the trunk tap nearest to a point
proc nearest_tap {x y} {
  set best ""
  set best_distance 0
  foreach tap [lrange $::trunk_taps 1 end] {
    lassign $tap net tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Feed each unit gate from the trunk
# The taps are chosen again after the tree is built, because the tree builder may move the gates.
foreach gate $::unit_gates {
  lassign [$gate getLocation] x y
  set tap [nearest_tap $x $y]
  [$gate findITerm CLK] connect $tap
  puts "Clock tree: [$gate getName] on [$tap getName]"
}

# Feed the reset synchronizer through a branch buffer of its own
# Its stages must see every edge, so it has no gate. The branch is delayed to the gated units' latency
# after the tree is built.
set sum_x 0
set sum_y 0
foreach term $reset_sync_pins {
  set location [[$term getInst] getLocation]
  set sum_x [expr {$sum_x + [lindex $location 0]}]
  set sum_y [expr {$sum_y + [lindex $location 1]}]
}
set x [expr {$sum_x / 3}]
set y [expr {$sum_y / 3}]
set ::reset_sync_net [clock_buffer clkbuf_reset_sync BUFx4_ASAP7_75t_L [nearest_tap $x $y] $x $y]
foreach term $reset_sync_pins {
  $term connect $::reset_sync_net
}

# Build trees below the unit gates only
# Listing the gated nets keeps the tree builder off the trunk, which it would buffer again. The names
# go as one string, because the tree builder splits it at spaces and would keep a list's braces.
set gated_nets {}
foreach gate $::unit_gates {
  lappend gated_nets [[[$gate findITerm GCLK] getNet] getName]
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $gated_nets]]]
