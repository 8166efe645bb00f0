# Timing ECO for 1.06 GHz

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. flow routed_eco.tcl]
load_design 6_0_start.odb 6_0_start.sdc

# Read the constraints at the ECO period
set ::clock_tree_built 1
read_sdc $::env(FHC_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
puts "Timing ECO: clock period [get_property [get_clocks clk] period] ps"

# List the registers, clock gates and clock buffers, which must stay as they are
# Every flop and clock gate master is in DONT_USE_CELLS and the resizer leaves clock nets alone, so none
# of them should change. dont_touch is not used, because the resizer then stops with RSZ-3006 or
# RSZ-3009 when it buffers a net that such a register drives.
set frozen {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isEndCap] || [$master isFiller]} continue
  set name [$master getName]
  set register [expr {[string match *DFF* $name] || [string match SDF* $name] || [string match DHL* $name]}]
  if {$register || [string match ICG* $name] || [string match clk* [$inst getName]]} {
    dict set frozen [$inst getName] [list $name [$inst getLocation]]
  }
}
puts "Timing ECO: [dict size $frozen] registers, gates and clock buffers listed"

# Take out the fill cells and read the routing
remove_fillers
define_process_corner -ext_model_index 0 X
read_routed_parasitics $::env(RESULTS_DIR)/6_0_start.spef
report_routed_figures "at the start"
set start_cells [record_cells]

# Repair setup, then hold, on the extracted routing
# At 943 ps every base path with less than 37 ps of slack at 980 ps misses setup. The base repairs setup
# with a 30 ps margin, so only a few endpoints are left short, and its Vt swap stage leaves 5 ps of hold.
# Slew is not repaired here. The base meets it, and repair_design after the setup repair stopped with
# RSZ-0074 on a net whose pins had been swapped, since the incremental router had not yet updated its
# global route.
# Setup is repaired by sizing, pin swaps and Vt swaps only. The resizer's buffering stops with RSZ-3006
# on nets driven by a frozen register, and the 943 ps clock leaves only a few endpoints to repair.
source [file join [file dirname [info script]] .. flow global_route.tcl]
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence sizeup,swap -skip_buffer_removal \
  -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -skip_buffer_removal \
  -skip_gate_cloning -verbose
report_routed_figures "after repair, on the start's routing"

legalize_changed $start_cells

# Stop if a listed cell changed
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $frozen $name]
      && [dict get $frozen $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    error "Timing ECO: $name was changed or moved"
  }
}
prepare_changed_nets $start_cells
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_eco_grt.sdc
