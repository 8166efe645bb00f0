# Vt swaps on the ECO's routing

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. flow routed_eco.tcl]
source [file join [file dirname [info script]] .. flow vt_swap.tcl]
load_design 6_0_eco_route.odb 6_0_eco_route.sdc
set ::clock_tree_built 1
read_sdc $::env(FHC_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
read_routed_parasitics $::env(RESULTS_DIR)/6_0_eco_swap.spef
report_routed_figures "before the Vt swaps"

# Swap the endpoints that the second routing moved
# Registers stay frozen, so only the cells between them are swapped, and the SLVT share stays under
# its cap of 25%.
set swaps [swap_vt_for_setup 5 5 0 0.25]
lappend swaps {*}[swap_vt_for_hold 5 5 0]
report_routed_figures "after the Vt swaps"
write_swaps $swaps $::env(RESULTS_DIR)/6_0_eco_swap.txt
