# Layout shapes for the picture

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set out [open $::env(LAYOUT_SHAPES) w]

# Write the die outline
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Write each placed instance by kind
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  set kind cell
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* [$master getName]]} {
    set kind tap
  } elseif {[string match SDFH* [$master getName]]} {
    set kind flop
  }
  set box [$inst getBBox]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Write the placement blockages
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Write the signal pins, enlarged so they show
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    set box [$pin getBBox]
    puts $out "pin [expr {[$box xMin] - 500}] [expr {[$box yMin] - 500}] [expr {[$box xMax] + 500}] [expr {[$box yMax] + 500}]"
  }
}
close $out
puts "Layout shapes written to $::env(LAYOUT_SHAPES)"
