# ------------------------------------------------------------------
# route_antennas.tcl : antenna diodes after global routing
# ------------------------------------------------------------------

# The SRAM run-time views carry an antenna gate area on every input, so
# the long nets into the macros are repaired here as well.
repair_antennas -iterations 5 -ratio_margin 30
source [file join [file dirname [info script]] padding.tcl]

# The diodes and repeaters load long wires after the last repair, which left
# 17 pins over the slew limit (route-r5), so the design is repaired again,
# with the same margins as the flow's own repairs: without them the
# sign-off of commit 7488cee found 7 pins up to 19% over the limit, on nets
# that this repair had left just under it at global routing.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
global_route -end_incremental
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
