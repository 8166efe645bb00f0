# Spoilt floorplan

set block [ord::get_db_block]

# Turn the first basis SRAM of the north row upright
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_basis_bank.g_sram\\?\[0\\?\]} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    puts "Spoilt: [$inst getName] turned to R0"
  }
}

# Move the output valid pin to the west edge
set bterm [$block findBTerm m_axis_tvalid]
set box [[lindex [$bterm getBPins] 0] getBBox]
set width [$box dx]
set die [$block getDieArea]
odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M4] [$die xMin] [$box yMin] [expr {[$die xMin] + $width}] [$box yMax]
$bpin setPlacementStatus PLACED
puts "Spoilt: m_axis_tvalid moved to the west edge"
