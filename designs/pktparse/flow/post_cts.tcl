# The port budgets count from the built tree, so the SDC is read again before
# timing repair. The flow has dropped SDC_FILE by this stage.
set ::clock_tree_built 1
source $::env(PKTPARSE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
