# Cells touched by the timing ECO

# Proc to read the standard cells of a database, fill and taps aside
proc read_cells {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set cells {}
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} continue
      lappend inputs [[$iterm getMTerm] getName] [$net getName]
    }
    dict set cells [$inst getName] [list [$master getName] [$inst getLocation] $inputs]
  }
  return [list $db $cells]
}

# Proc to tell a pin swap, the same input nets on other pins, from a net that a buffer split
proc pins_swapped {before after} {
  if {$before eq $after} {
    return 0
  }
  set nets_before [lsort [dict values $before]]
  set nets_after [lsort [dict values $after]]
  return [expr {$nets_before eq $nets_after}]
}

puts "ECO cells: start $::env(ECO_START)"
lassign [read_cells $::env(ECO_START)] start_db start
puts "ECO cells: final $::env(ECO_FINAL)"
lassign [read_cells $::env(ECO_FINAL)] final_db final

# Spoil the final cells for the check's own test
if {[info exists ::env(ECO_SPOIL)]} {
  source $::env(ECO_SPOIL)
}

# Sort every cell of either database
set counts [dict create added 0 removed 0 resized 0 vt_swapped 0 moved 0 pins_swapped 0]
set lines {}
dict for {name cell} $final {
  if {![dict exists $start $name]} {
    dict incr counts added
    lappend lines "added   $name [lindex $cell 0]"
  } elseif {[lindex [dict get $start $name] 0] ne [lindex $cell 0]} {
    set before [lindex [dict get $start $name] 0]
    set kind resized
    if {[regsub {_(SL|L|R)$} $before {} ] eq [regsub {_(SL|L|R)$} [lindex $cell 0] {}]} {
      set kind vt_swapped
    }
    dict incr counts $kind
    lappend lines "$kind $name $before -> [lindex $cell 0]"
  } elseif {[lindex [dict get $start $name] 1] ne [lindex $cell 1]} {
    dict incr counts moved
    lappend lines "moved   $name"
  } elseif {[pins_swapped [lindex [dict get $start $name] 2] [lindex $cell 2]]} {
    dict incr counts pins_swapped
    lappend lines "pins_swapped $name"
  }
}
dict for {name cell} $start {
  if {![dict exists $final $name]} {
    dict incr counts removed
    lappend lines "removed $name [lindex $cell 0]"
  }
}

# Write the list and compare the total with 3% of the start's cells
set out [open $::env(ECO_TOUCHED) w]
puts $out [join $lines "\n"]
close $out
set touched [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {100.0 * $touched / [dict size $start]}]
puts "ECO cells: [dict size $start] cells at the start, [dict size $final] at the end"
dict for {kind count} $counts {
  puts "ECO cells: $count $kind"
}
puts "ECO cells: list in $::env(ECO_TOUCHED)"
if {$share <= 3.0} {
  puts [format "PASS: eco_touched %d cells, %.2f%%, limit 3%%" $touched $share]
} else {
  puts [format "FAIL: eco_touched %d cells, %.2f%%, limit 3%%" $touched $share]
  exit 1
}
