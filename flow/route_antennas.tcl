# ------------------------------------------------------------------
# route_antennas.tcl : antenna diodes after global routing
# ------------------------------------------------------------------

# The SRAM run-time views carry an antenna gate area on every input, so
# the long nets into the macros are repaired here as well.
repair_antennas -iterations 5 -ratio_margin 30
source [file join [file dirname [info script]] padding.tcl]

# The diodes and repeaters load long wires after the last repair, which left
# 17 pins over the slew limit (route-r5), so the design is repaired again.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
detailed_placement
global_route -end_incremental
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
