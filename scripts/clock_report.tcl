# ------------------------------------------------------------------
# clock_report.tcl : clock skew and insertion delay at one corner
# ------------------------------------------------------------------

set corner $::env(CLOCK_CORNER)
set layout $::env(CLOCK_LAYOUT)
set clocks {clk pclk dclk}

if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    foreach lef $::env(CLOCK_LEFS) {
        read_lef $lef
    }
    read_def $layout
}
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}

# ------------------------------------------------------------------
# Tree presence
# ------------------------------------------------------------------

# A clock has a tree when its port drives buffers and inverters only.
# A register, latch, macro or clock gate on the port net means the
# clocks are still ideal, and every figure below would be meaningless.
set block [ord::get_db_block]
set missing {}
foreach clock $clocks {
    set bterm [$block findBTerm $clock]
    if {$bterm == "NULL" || [$bterm getNet] == "NULL"} {
        lappend missing $clock
        puts [format "%-5s %-6s no port or no net" $corner $clock]
        continue
    }
    set buffers 0
    set sinks 0
    foreach iterm [[$bterm getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] || [$master isBlock] || [$master findMTerm GCLK] != "NULL"} {
            incr sinks
        } elseif {[regexp {__(clk|clkdly)?(buf|inv)} [$master getName]]} {
            incr buffers
        } else {
            incr sinks
        }
    }
    puts [format "%-5s %-6s port net drives %d buffers and %d sinks" $corner $clock $buffers $sinks]
    if {$sinks > 0 || $buffers == 0} {
        lappend missing $clock
    }
}

# ------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "extracted ([file tail $::env(CLOCK_SPEF)])"
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "$corner: parasitics $parasitics"

# ------------------------------------------------------------------
# Insertion delay at the register and macro clock pins
# ------------------------------------------------------------------

set spreads [dict create]
puts [format "%-5s %-6s %7s %9s %9s %9s %9s" corner clock pins min_ns mean_ns max_ns spread_ns]
foreach clock $clocks {
    set pins [all_registers -clock [get_clocks $clock] -clock_pins]
    set arrivals {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            lappend arrivals $arrival
        }
    }
    if {[llength $arrivals] == 0} {
        puts [format "%-5s %-6s no clock pins with an arrival" $corner $clock]
        lappend missing $clock
        continue
    }
    set sorted [lsort -real $arrivals]
    dict set spreads $clock [format %.3f [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "%-5s %-6s %7d %9.3f %9.3f %9.3f %9.3f" $corner $clock [llength $arrivals] \
        [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]

    # SRAM clock pins apart, since their reads are captured by flops
    set macro_arrivals {}
    foreach pin $pins {
        if {[regexp {u_macro/clk[01]$} [get_full_name $pin]]} {
            set arrival [get_property $pin arrival_max_rise]
            if {[string is double -strict $arrival]} {
                lappend macro_arrivals $arrival
            }
        }
    }
    if {[llength $macro_arrivals] > 0} {
        set sorted [lsort -real $macro_arrivals]
        puts [format "%-5s %-6s %7d %9.3f %9s %9.3f   SRAM clock pins" $corner $clock \
            [llength $macro_arrivals] [lindex $sorted 0] "" [lindex $sorted end]]
    }
}

foreach clock $clocks {
    report_clock_latency -clock $clock -digits 3
}
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3

# A limit on a clock's spread at this corner, as CLOCK_SPREAD_MAX="clk 0.5"
set over {}
if {[info exists ::env(CLOCK_SPREAD_MAX)] && $::env(CLOCK_SPREAD_MAX) ne ""} {
    foreach {clock most} $::env(CLOCK_SPREAD_MAX) {
        if {![dict exists $spreads $clock]} {
            lappend over "$clock has no spread to compare with $most ns"
        } elseif {[dict get $spreads $clock] > $most} {
            lappend over [format "%s spread %.3f ns is above %.3f ns" $clock [dict get $spreads $clock] $most]
        } else {
            puts [format "%-5s %-6s spread %.3f ns within %.3f ns" $corner $clock [dict get $spreads $clock] $most]
        }
    }
}
foreach line $over {
    puts "clock_report: $line"
}

if {[llength $missing] > 0} {
    puts "clock_report: no clock tree for [join [lsort -unique $missing] {, }], so these figures are not those of a tree"
    exit 1
}
if {[llength $over] > 0} {
    exit 1
}
puts "clock_report: $corner done"
