# Vt swaps applied to the ECO's routing

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. flow vt_swap.tcl]
load_design 6_0_eco_route.odb 6_0_eco_route.sdc
apply_swaps $::env(RESULTS_DIR)/6_0_eco_swap.txt

# Save the fill stage of the ECO variant
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
