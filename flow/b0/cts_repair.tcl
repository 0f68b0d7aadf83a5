# ------------------------------------------------------------------
# cts_repair.tcl : constraints and placement once the trees are built
# ------------------------------------------------------------------

set b0_dir [file dirname [file normalize [info script]]]

# The port budgets count from the mean clock arrival, which exists only
# once the tree is built, so the mode's constraints are read again.
set ::clock_tree_built 1
source $::env(MODE_SDC_FILE)
estimate_parasitics -placement

# ------------------------------------------------------------------
# Tree figures
# ------------------------------------------------------------------

report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast
report_clock_min_period

# ------------------------------------------------------------------
# Legal placement of the trees
# ------------------------------------------------------------------

# The trees are balanced at global routing, on routed wires, and setup and
# hold are repaired there. Against the placement's estimate of the
# unbalanced trees a repair here added 1,154 buffers for paths that the
# balanced trees met.
source [file join $b0_dir .. padding.tcl]
detailed_placement
check_placement -verbose
