# ------------------------------------------------------------------
# report_slack.tcl : slack per clock after placement
# ------------------------------------------------------------------

# Scan data pins are listed apart: with scan_en low in functional mode
# their paths carry no data, but the constraints still time them.
proc clock_slack {clock delay corner} {
    set paths [find_timing_paths -path_group $clock -path_delay $delay -corner $corner \
        -group_path_count 100000 -endpoint_path_count 1]
    set worst ""
    set worst_scan ""
    set total 0.0
    set failing 0
    foreach path $paths {
        set slack [get_property $path slack]
        if {[string match */SCD [get_full_name [get_property $path endpoint]]]} {
            if {$worst_scan eq "" || $slack < $worst_scan} {
                set worst_scan $slack
            }
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    return [list $worst $total $failing [llength $paths] $worst_scan]
}

set block [ord::get_db_block]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
        incr cells
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] \
            * [ord::dbu_to_microns [$master getHeight]]}]
    }
}

set report [open $::env(REPORTS_DIR)/clock_slack.rpt w]
puts $report [format "placed cells %d, cell area %.0f um2" $cells $cell_area]
puts $report [format "%-6s %-5s %-6s %9s %10s %8s %9s %12s" \
    clock check corner wns_ns tns_ns failing endpoints scan_wns_ns]
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    foreach {delay check corner} {max setup slow min hold fast} {
        lassign [clock_slack $clock $delay $corner] worst total failing count worst_scan
        if {$worst eq ""} {
            continue
        }
        puts $report [format "%-6s %-5s %-6s %9.3f %10.2f %8d %9d %12s" \
            $clock $check $corner $worst $total $failing $count \
            [expr {$worst_scan eq "" ? "-" : [format %.3f $worst_scan]}]]
    }
}
close $report
