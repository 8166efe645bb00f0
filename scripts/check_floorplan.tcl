# Floorplan and scan check

set synth [file join [file dirname $::env(CHECK_DB)] 1_synth.odb]
if {[info exists ::env(CHECK_SYNTH)]} {
  set synth $::env(CHECK_SYNTH)
}
set config [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/config.mk"}]
set failures 0

# Print one check and count it if it failed
proc check {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS: $name: $detail"
  } else {
    puts "FAIL: $name: $detail"
    incr failures
  }
}

# Load the placed design, spoilt on purpose for the bad case
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_SPOIL)]} {
  puts "Spoiling the database with $::env(CHECK_SPOIL)"
  source $::env(CHECK_SPOIL)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Convert database units to microns
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# Outline
set aspect [expr {$core_width / $core_height}]
check outline [expr {abs($aspect - 1.4) <= 0.05}] [format "core %.2f x %.2f um, %.2f:1 (1.4:1 wanted)" $core_width $core_height $aspect]

# Utilization at floorplan, from the synthesized netlist
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $synth
set macro_area 0.0
set synth_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set synth_area [expr {$synth_area + $area}]
  }
}
set utilization [expr {($macro_area + $synth_area) / ($core_width * $core_height)}]
check utilization [expr {abs($utilization - 0.53) <= 0.01}] [format "%.1f%% at floorplan (53%% wanted), macros %.0f um2, cells %.0f um2" \
  [expr {100 * $utilization}] $macro_area $synth_area]

# Utilization now, for the record
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
puts [format "INFO: utilization now %.1f%%, cells %.0f um2" [expr {100 * ($macro_area + $cell_area) / ($core_width * $core_height)}] $cell_area]

# Macros: rows, orientations, grids and halos
set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set track_y [$track_grid getGridY]
set track_origin [lindex $track_y 0]
set track_pitch [expr {[lindex $track_y 1] - $track_origin}]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check "macro count" [expr {[llength $macros] == 19}] "[llength $macros] SRAMs (19 wanted)"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  if {[$box yMin] + [$box yMax] > 2 * $core_middle} {
    set row north
    set allowed {MX R180}
  } else {
    set row south
    set allowed {R0 MY}
  }
  check orientation [expr {$orientation in $allowed}] "$name in the $row row is $orientation ($allowed allowed)"
  check "macro status" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is [$inst getPlacementStatus]"

  # Clock pin towards the core band
  set clock_pin [[$inst findITerm clk] getBBox]
  set clock_low [expr {[$clock_pin yMin] + [$clock_pin yMax] < [$box yMin] + [$box yMax]}]
  check "clock pin side" [expr {$clock_low == ($row eq "north")}] "$name has its clock pin at the [expr {$clock_low ? "lower" : "upper"}] edge"

  # Pins on their M4 tracks and on the manufacturing grid
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    if {(([$pin yMin] + [$pin yMax]) / 2 - $track_origin) % $track_pitch != 0} {
      incr off_track
    }
  }
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  check "macro grid" [expr {$off_track == 0 && $on_grid}] "$name has $off_track signal pins off the M4 tracks and is [expr {$on_grid ? "on" : "off"}] the manufacturing grid"

  # Halo and cut rows around the SRAM
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    check halo 0 "$name has no halo"
  } else {
    set width [um [tcl::mathfunc::min [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]]
    check halo [expr {$width >= 2.0}] [format "%s has a halo of %.2f um (2 um wanted)" $name $width]
  }
  set margin [expr {round(1.9 * $dbu)}]
  set crowded 0
  foreach row_object [$block getRows] {
    set row_box [$row_object getBBox]
    if {[$row_box xMax] > [$box xMin] - $margin && [$row_box xMin] < [$box xMax] + $margin
        && [$row_box yMax] > [$box yMin] - $margin && [$row_box yMin] < [$box yMax] + $margin} {
      incr crowded
    }
  }
  check "row keep-out" [expr {$crowded == 0}] "$name has $crowded rows within 1.9 um"
}

# Southwest corner free of macros
set corner_free 1
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] + round(45 * $dbu) && [$box yMin] < $core_middle} {
    set corner_free 0
  }
}
check "southwest corner" $corner_free "no SRAM in the lower half within 45 um of the west core edge"

# Soft blockages over the pin channels
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
check "channel blockages" [expr {$soft >= 9}] "$soft soft blockages (9 channels)"

# Pin sides
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return {}
  }
  return [[lindex [$bterm getBPins] 0] getBBox]
}
proc edge_of {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box yMax] == [$die yMax]} {
    return north
  }
  return inside
}
set wanted {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -glob -- $name {
    s_axis_* - slot_start - rst_n { set side west }
    m_axis_* { set side east }
    clk - scan_* - test_mode { set side south }
    default { set side unknown }
  }
  set box [pin_box $name]
  set edge [expr {$box eq "" ? "unplaced" : [edge_of $box]}]
  if {$edge ne $side} {
    check "pin side" 0 "$name is on the $edge edge ($side wanted)"
  }
  dict set wanted $name $side
}
check "pin side" 1 "[dict size $wanted] signal pins checked"

# Reset at the south end of the west edge
set lowest [[pin_box rst_n] yMin]
foreach name [dict keys $wanted] {
  if {[dict get $wanted $name] eq "west" && [[pin_box $name] yMin] < $lowest} {
    set lowest -1
  }
}
check "reset pin" [expr {$lowest >= 0}] "rst_n is the southernmost west pin"

# Clock and test pins at the southwest corner
set clock_x [um [expr {[[pin_box clk] xMin] - [$die xMin]}]]
check "clock pin" [expr {$clock_x < 10.0}] [format "clk is %.2f um from the southwest corner" $clock_x]
set test_x 0.0
foreach name [dict keys $wanted] {
  if {[string match scan_* $name] || $name eq "test_mode"} {
    set test_x [expr {max($test_x, [um [expr {[[pin_box $name] xMax] - [$die xMin]}]])}]
  }
}
check "test pins" [expr {$test_x < 45.0}] [format "scan and test pins end %.2f um from the west edge" $test_x]

# Follow a scan path from a net through buffers and inverters to the next scan input or scan output
# Functional loads reached on the way (other ports, logic) are passed over.
proc next_in_chain {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Scan chains, traced from each scan input
set flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flop_count
  }
}
set lengths {}
set visited 0
for {set i 0} {$i < 16} {incr i} {
  set net [[$block findBTerm "scan_in\[$i\]"] getNet]
  set chain {}
  set end ""
  while {$net ne "NULL" && [llength $chain] <= $flop_count} {
    set next [next_in_chain $net]
    if {[llength $next] != 1} {
      set end "a branch or an open end after [llength $chain] flops"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    lappend chain $object
    set net [[$object findITerm QN] getNet]
  }
  incr visited [llength $chain]
  lappend lengths [llength $chain]
  check "scan chain" [expr {$end eq "scan_out\[$i\]" && [llength $chain] > 0}] "chain $i: [llength $chain] flops from scan_in\[$i\] to $end"

  # Synchronizer stages consecutive, in order, and away from both ends
  set stages {}
  foreach flop $chain {
    if {[regexp {u_reset_sync.stages\\?\[(\d+)} [$flop getName] -> stage]} {
      lappend stages [list [lsearch -exact $chain $flop] $stage]
    }
  }
  if {[llength $stages] > 0} {
    set first [lindex $stages 0 0]
    set last [lindex $stages end 0]
    set in_order [expr {$last - $first == [llength $stages] - 1 && [lsort -integer [lmap s $stages {lindex $s 1}]] eq [lmap s $stages {lindex $s 1}]}]
    check synchronizer [expr {$in_order && $first > 0 && $last < [llength $chain] - 1}] \
      "chain $i holds stages [lmap s $stages {lindex $s 1}] at positions $first to $last of [llength $chain]"
  }
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
check "scan balance" [expr {$spread <= 2}] "chain lengths $lengths"
check "scan coverage" [expr {$visited == $flop_count}] "$visited of $flop_count scan flops in chains"

# Routing layers in the flow settings
set settings [read [open $config]]
regexp -line {^export\s+MAX_ROUTING_LAYER\s*=\s*(\S+)} $settings -> top_layer
regexp -line {^export\s+MIN_ROUTING_LAYER\s*=\s*(\S+)} $settings -> bottom_layer
check "routing layers" [expr {[info exists top_layer] && $top_layer eq "M7" && [info exists bottom_layer] && $bottom_layer in {M1 M2 M3}}] \
  "signal routing [expr {[info exists bottom_layer] ? $bottom_layer : "?"}] to [expr {[info exists top_layer] ? $top_layer : "?"}] in $config (M1 to M7 allowed, top M7)"
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        incr high_pins
      }
    }
  }
}
check "pin layers" [expr {$high_pins == 0}] "$high_pins signal pins above M7"

# Verdict
if {$failures > 0} {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: all passed"
