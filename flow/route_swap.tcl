# Vt swaps on the final routing

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] routed_eco.tcl]
source [file join [file dirname [info script]] vt_swap.tcl]
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
read_routed_parasitics $::env(RESULTS_DIR)/5_4_route_swap.spef
report_routed_figures "before the Vt swaps"

# Swap the last hold endpoints to slower cells
# Routing the block again after the repair stage moves hold by up to 35 ps on a few endpoints, more than
# the repair's margin can cover without buffering thousands of paths. The swaps need no routing.
set swaps [swap_vt_for_hold 5 10 1]
report_routed_figures "after the Vt swaps"
write_swaps $swaps $::env(RESULTS_DIR)/5_4_route_swap.txt
