# Cells by unit

read_db $::env(RESULTS_DIR)/1_synth.odb

# Count instances and area under each unit
set units {u_ingress u_lanes u_basis_bank u_tracker u_quantizer u_egress u_config}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach unit [concat $units top macros] {
  set count($unit) 0
  set area($unit) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set unit [lindex [split [$inst getName] /] 0]
  if {[$master isBlock]} {
    set unit macros
  } elseif {$unit ni $units} {
    set unit top
  }
  incr count($unit)
  set area($unit) [expr {$area($unit) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Report
set total 0
puts [format "%-14s %8s %10s" unit cells area_um2]
foreach unit [concat $units top macros] {
  puts [format "%-14s %8d %10.1f" $unit $count($unit) $area($unit)]
  if {$unit ne "macros"} {
    incr total $count($unit)
  }
}
puts [format "%-14s %8d" "standard cells" $total]
