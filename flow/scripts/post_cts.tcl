# Timing repair once the clock tree stands

# The port budgets count from the tree's mean arrival at the registers, which
# exists only now, so the level's SDC is read again with the tree marked as
# built before setup and hold are repaired. The flow has unset SDC_FILE by this
# step, hence LEVEL_SDC.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
