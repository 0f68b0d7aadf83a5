# ------------------------------------------------------------------
# check_placed.tcl : placed layout gate of the flow
# ------------------------------------------------------------------

set failures {}

read_db $::env(PLACED_ODB)
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}

# Constraints
# A name that matches nothing is reported by the reader and counted from
# the log by the make recipe.
read_sdc $::env(CHECK_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

# Placement legality
check_placement -verbose

# Macros
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        lappend failures "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro [$inst getName] lies outside the core"
    }
}

# Supplies
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            incr unconnected
            if {$unconnected <= 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
        }
    }
}

foreach failure $failures {
    puts "CHECK-FAIL $failure"
}
puts "check_placed: [llength $failures] failures, $unconnected unconnected supply pins"
