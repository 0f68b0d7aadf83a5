# ------------------------------------------------------------------
# victim_loop.tcl : setup margin of the victim loop
# ------------------------------------------------------------------

foreach lib $::env(VICTIM_LIBS) {
    read_liberty $lib
}
foreach input {VICTIM_ODB VICTIM_SPEF} {
    if {![file exists $::env($input)]} {
        puts "victim_loop: not checked, no file $::env($input)"
        exit 1
    }
}
read_db $::env(VICTIM_ODB)
read_spef $::env(VICTIM_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VICTIM_SDC)

# The loop closes on the occupancy counters and their at-quota flags, so
# every path into their data pins is part of it.
set counters [get_pins -quiet -of_objects [get_cells -quiet {u_victim.count*}] -filter "lib_pin_name==D"]
set flags [get_pins -quiet -of_objects [get_cells -quiet {u_victim.at_q*}] -filter "lib_pin_name==D"]
if {[llength $counters] == 0 || [llength $flags] == 0} {
    puts "victim_loop: not checked, [llength $counters] counter and [llength $flags] flag data pins"
    exit 1
}
set ends [concat $counters $flags]
set paths [find_timing_paths -to $ends -path_delay max -group_path_count 1]
if {[llength $paths] == 0} {
    puts "victim_loop: not checked, no timed path into [llength $ends] counter and flag pins"
    exit 1
}
set path [lindex $paths 0]
set slack [get_property $path slack]
set margin $::env(VICTIM_MARGIN)
set line [format "%.3f ns from %s to %s, at least %.3f ns" $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $margin]
report_checks -to $ends -path_delay max -digits 3
if {$slack >= $margin} {
    puts "victim_loop: PASS $line"
} else {
    puts "victim_loop: FAIL $line"
    exit 1
}
