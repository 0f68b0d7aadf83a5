# ------------------------------------------------------------------
# route_setup.tcl : trees balanced on global routes
# ------------------------------------------------------------------

set b0_dir [file dirname [file normalize [info script]]]
source [file join $b0_dir .. route_setup.tcl]

# A first global route gives the top's long wires their layers and
# lengths, and the delay cells that balance the trees are placed on it.
# The flow's own global route then starts again with them in place.
global_route
set ::clock_tree_built 1
source $::env(MODE_SDC_FILE)
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_(trunk|branch|region|tap|gated|leaf)_\d+$} [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
source $b0_dir/clock_trim.tcl
source [file join $b0_dir .. padding.tcl]
detailed_placement

# Scan chains ordered by clock leaf once the trees are balanced, ahead of
# the hold repair
source $b0_dir/scan_order.tcl
