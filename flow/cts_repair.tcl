# ------------------------------------------------------------------
# cts_repair.tcl : constraints and repair once the tree is built
# ------------------------------------------------------------------

# The port budgets count from the mean clock arrival, which exists only
# once the tree is built, so the mode's constraints are read again.
set ::clock_tree_built 1
source $::env(MODE_SDC_FILE)

estimate_parasitics -placement
source [file join [file dirname [info script]] cts_balance.tcl]

# The delay cells move the mean arrival of pclk and dclk, so the budgets are
# counted again.
source $::env(MODE_SDC_FILE)
estimate_parasitics -placement

# ------------------------------------------------------------------
# Tree figures
# ------------------------------------------------------------------

report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast
report_clock_min_period

# ------------------------------------------------------------------
# Setup and hold repair
# ------------------------------------------------------------------

repair_timing_helper

source [file join [file dirname [info script]] padding.tcl]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
