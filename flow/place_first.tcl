# ------------------------------------------------------------------
# place_first.tcl : spares and scan chains after the first placement
# ------------------------------------------------------------------

# Spare flops are created first, so that they join the chains.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/spares.tcl
source $flow_dir/scan_stitch.tcl
