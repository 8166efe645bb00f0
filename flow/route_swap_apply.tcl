# Vt swaps applied to the final routing

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] vt_swap.tcl]
load_design 5_3_fillcell.odb 5_1_grt.sdc
apply_swaps $::env(RESULTS_DIR)/5_4_route_swap.txt
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
