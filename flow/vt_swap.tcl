# Threshold voltage swaps on a routed database

# The three Vt flavours of an ASAP7 cell share their footprint and pins and differ only in the implant
# layers, so a swap keeps every routed wire valid and needs no routing.
# The swaps are chosen in one session and applied in another, because extraction reorders the routed
# wires in the database and drops the router's patches, which left 10 M2 shapes out of run 17's first
# GDS.
set vt_order {SL L R}

# Return the master one Vt step slower or faster, or nothing
proc vt_neighbour {master step} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
    return ""
  }
  set index [expr {[lsearch -exact $::vt_order $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::vt_order]} {
    return ""
  }
  set other $stem[lindex $::vt_order $index]
  if {[get_lib_cells -quiet */$other] eq "" || [[ord::get_db] findMaster $other] eq "NULL"} {
    return ""
  }
  return $other
}

proc is_register {master} {
  expr {[string match *DFF* $master] || [string match SDF* $master] || [string match DHL* $master]
        || [string match ICG* $master]}
}

# List the cells of a path's data arcs, from the endpoint back to the start
# The capture cell is left out, because its setup and hold times would change with it.
proc path_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} continue
    set name [get_full_name $cell]
    if {[lsearch -exact $cells $name] < 0} {
      lappend cells $name
    }
  }
  return [lreverse [lrange $cells 0 end-1]]
}

proc pin_slack {cell kind} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells $cell] -filter "direction == output"] {
    set slack [get_property $pin slack_$kind]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Swap cells on the paths that miss hold to a slower Vt
# Each failing endpoint gets one swap a round, nearest the endpoint first, and a swap stays only if the
# setup slack through the cell keeps its margin. Registers are swapped only where allowed.
proc swap_vt_for_hold {hold_margin setup_margin allow_registers {max_rounds 20}} {
  set tried {}
  set swaps {}
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 \
      -endpoint_path_count 1]
    puts "Vt swap round $round: [llength $ends] endpoints under $hold_margin ps of hold"
    if {[llength $ends] == 0} {
      break
    }
    # Read every path before the first swap, which frees the timer's paths
    set paths {}
    foreach path_end $ends {
      lappend paths [path_cells $path_end]
    }
    set progress 0
    foreach cells $paths {
      foreach cell $cells {
        if {[dict exists $tried $cell]} continue
        dict set tried $cell 1
        set master [get_property [get_cells $cell] ref_name]
        if {[is_register $master] && !$allow_registers} continue
        set slower [vt_neighbour $master 1]
        if {$slower eq ""} continue
        replace_cell $cell $slower
        set setup [pin_slack $cell max]
        if {$setup < $setup_margin} {
          replace_cell $cell $master
          puts "  kept $cell ($master): setup would fall to [format %.1f $setup] ps"
          continue
        }
        puts "  $cell: $master to $slower, setup through it [format %.1f $setup] ps"
        lappend swaps $cell $master $slower
        incr progress
        break
      }
    }
    if {$progress == 0} {
      puts "Vt swap round $round: no cell left to swap"
      break
    }
  }
  puts "Vt swaps for hold: [expr {[llength $swaps] / 3}] cells"
  return $swaps
}

# Swap cells on the paths that miss setup to a faster Vt
# A swap stays only if the hold slack through the cell keeps its margin and the SLVT share stays under
# its cap.
proc swap_vt_for_setup {setup_margin hold_margin allow_registers slvt_cap {max_rounds 20}} {
  set tried {}
  set swaps {}
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master isEndCap]} continue
    incr total
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 1000 \
      -endpoint_path_count 1]
    puts "Vt swap round $round: [llength $ends] endpoints under $setup_margin ps of setup"
    if {[llength $ends] == 0} {
      break
    }
    # Read every path before the first swap, which frees the timer's paths
    set paths {}
    foreach path_end $ends {
      lappend paths [path_cells $path_end]
    }
    set progress 0
    foreach cells $paths {
      foreach cell $cells {
        if {[dict exists $tried $cell]} continue
        dict set tried $cell 1
        set master [get_property [get_cells $cell] ref_name]
        if {[is_register $master] && !$allow_registers} continue
        set faster [vt_neighbour $master -1]
        if {$faster eq ""} continue
        if {[string match *_SL $faster] && $slvt + 1 > $slvt_cap * $total} continue
        replace_cell $cell $faster
        set hold [pin_slack $cell min]
        if {$hold < $hold_margin} {
          replace_cell $cell $master
          puts "  kept $cell ($master): hold would fall to [format %.1f $hold] ps"
          continue
        }
        puts "  $cell: $master to $faster, hold through it [format %.1f $hold] ps"
        if {[string match *_SL $faster]} {
          incr slvt
        }
        lappend swaps $cell $master $faster
        incr progress
        break
      }
    }
    if {$progress == 0} {
      puts "Vt swap round $round: no cell left to swap"
      break
    }
  }
  puts "Vt swaps for setup: [expr {[llength $swaps] / 3}] cells"
  return $swaps
}

# Write the chosen swaps, one cell a line with its old and new master
proc write_swaps {swaps file} {
  set out [open $file w]
  foreach {cell before after} $swaps {
    puts $out "$cell $before $after"
  }
  close $out
  puts "Vt swaps: [expr {[llength $swaps] / 3}] cells written to $file"
}

# Apply the swaps of a list to a database that was never extracted
proc apply_swaps {file} {
  set block [ord::get_db_block]
  set count 0
  set source [open $file]
  foreach line [split [read $source] "\n"] {
    if {$line eq ""} continue
    lassign $line cell before after
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $cell]]
    }
    if {$inst eq "NULL"} {
      error "Vt swaps: no cell $cell"
    }
    set master [[$inst getMaster] getName]
    if {$master ne $before && $master ne $after} {
      error "Vt swaps: $cell is $master, not $before"
    }
    replace_cell $cell $after
    incr count
  }
  close $source
  puts "Vt swaps: $count cells applied from $file"
}
