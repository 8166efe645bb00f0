# Clock tree completion and timing repair

# Balance the tree and hang the SRAMs on it
source [file join [file dirname [info script]] clock_balance.tcl]
detailed_placement
estimate_parasitics -placement

# Save the tree before repair
write_db $::env(RESULTS_DIR)/4_1_tree.odb

# Repair setup and hold on the built tree
# The constraints were read again by the balancing step, so port budgets count from the built tree.
repair_timing_helper
detailed_placement
check_placement -verbose
