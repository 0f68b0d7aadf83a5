# ------------------------------------------------------------------
# clock_finish.tcl : clk sinks drawn together by resizing on the routed layout
# ------------------------------------------------------------------

# The balance of the trees (clock_trim.tcl) brings the units, the gates and
# taps, to one mid arrival on global routes, a delay cell at a time. Below
# a gate whose buffers drive leaves far from it the leaves stay up to
# 0.4 ns apart, and the units end within about one delay cell of each
# other. Here, on the routed layout's extraction, the range of the clk
# sinks' arrivals is narrowed by resizing alone. Each round takes the cells
# from the earliest and from the latest sink up to its region driver, with
# the other clock cells on the nets that feed them, tries each one step up
# and one step down its drive ladder, and takes the step that narrows the
# range most. A step is taken only where
#   * the cell fits in free sites within CLOCK_FINISH_REACH um of its
#     place, so that its wires barely change (a cell that the legalizer
#     moves further gets new wires that the extraction did not see),
#   * no register's or SRAM's clock pin gets a slower edge than the worst
#     of its kind had before, and
#   * setup and hold slack stay at or above the lower of their value
#     before and 0.1 ns.
# Leaf and gate buffers are then taken one step down, largest first, where
# the range and those limits hold, until the resizing has added no cell
# area. No cell is added or removed.

namespace eval clock_finish {
    variable ladders {
        {clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16}
        {clkinv_1 clkinv_2 clkinv_4 clkinv_8 clkinv_16}
        {sdlclkp_1 sdlclkp_2 sdlclkp_4}
    }
    variable pins {}
    variable block
    variable changed [dict create]
    variable places [dict create]
    variable rows [dict create]
}

proc clock_finish::plain {name} {
    return [string map {\\ ""} $name]
}

# The clock pins that the clock report reads
proc clock_finish::sinks {clock} {
    variable pins
    set pins [all_registers -clock [get_clocks $clock] -clock_pins]
}

proc clock_finish::range {} {
    variable pins
    set low ""
    set high ""
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            continue
        }
        if {$low eq "" || $arrival < $low} {
            set low $arrival
            set low_pin $pin
        }
        if {$high eq "" || $arrival > $high} {
            set high $arrival
            set high_pin $pin
        }
    }
    return [list $low $low_pin $high $high_pin]
}

# The worst clock-pin slew of the registers and of the SRAMs, apart
proc clock_finish::worst_clock_slew {} {
    variable pins
    variable block
    set worst [dict create register 0.0 macro 0.0]
    foreach pin $pins {
        set slew [get_property $pin slew_max_rise]
        if {![string is double -strict $slew]} {
            continue
        }
        set iterm [$block findITerm [plain [get_full_name $pin]]]
        set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "macro" : "register"}]
        if {$slew > [dict get $worst $kind]} {
            dict set worst $kind $slew
        }
    }
    return $worst
}

# No register's or SRAM's clock pin may get a slower edge than the worst
# of its kind had before, and setup and hold may fall to their margins only
proc clock_finish::allowed {} {
    variable limits
    dict for {kind slew} [worst_clock_slew] {
        if {$slew > [dict get $limits $kind]} {
            return 0
        }
    }
    return [expr {[worst max] >= [dict get $limits setup] && [worst min] >= [dict get $limits hold]}]
}

proc clock_finish::resizable {inst} {
    return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"
        || [regexp {^clk_(leaf|gated|tap|region)_\d+$} [$inst getName]]}]
}

proc clock_finish::clock_input {inst} {
    foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
            return $input
        }
    }
    return NULL
}

# The resizable clock cells from a sink up to its region driver, and the
# other resizable cells on the nets that feed them: a weaker neighbour
# gives a cell of the chain a faster edge, a stronger one a slower edge.
proc clock_finish::chain {pin} {
    variable block
    set iterm [$block findITerm [plain [get_full_name $pin]]]
    set found [dict create]
    set nets {}
    while {$iterm ne "NULL"} {
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        lappend nets $net
        set inst [$driver getInst]
        if {[resizable $inst]} {
            dict set found [$inst getName] $inst
        }
        if {[regexp {^clk_region_\d+$} [$inst getName]]} {
            break
        }
        set iterm [clock_input $inst]
    }
    # The leaf's own net carries the registers only.
    foreach net [lrange $nets 1 end] {
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {[$load isInputSignal] && [resizable $inst]} {
                dict set found [$inst getName] $inst
            }
        }
    }
    return [dict values $found]
}

proc clock_finish::step {inst direction} {
    variable ladders
    set name [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] ""]
    foreach ladder $ladders {
        set index [lsearch -exact $ladder $name]
        if {$index < 0} {
            continue
        }
        set index [expr {$index + $direction}]
        if {$index < 0 || $index >= [llength $ladder]} {
            return ""
        }
        return sky130_fd_sc_hd__[lindex $ladder $index]
    }
    return ""
}

# Worst setup and hold slack, in ns
proc clock_finish::worst {side} {
    return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}

proc clock_finish::area {master} {
    set master [[ord::get_db] findMaster $master]
    return [expr {[$master getWidth] * [$master getHeight] / 1e6}]
}

# The cells of each row, by the row's lower edge, and the rows' extents
proc clock_finish::index_rows {} {
    variable block
    variable rows
    variable row_spans
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
            continue
        }
        dict lappend rows [[$inst getBBox] yMin] $inst
    }
    set row_spans [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    }
}

# The free stretches of a row, as {left right}, with the cell left out. A
# tie cell keeps the one site of padding that the flow gives it.
proc clock_finish::gaps {y skip} {
    variable rows
    variable row_spans
    variable places
    set site [lindex [dict get $row_spans $y] 0 2]
    set cells {}
    if {[dict exists $rows $y]} {
        foreach other [dict get $rows $y] {
            if {$other eq $skip || [dict exists $places [$other getName]]} {
                continue
            }
            set box [$other getBBox]
            set pad [expr {[string match *__conb_* [[$other getMaster] getName]] ? $site : 0}]
            lappend cells [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}]]
        }
    }
    # Cells already resized stand at their new places.
    dict for {name place} $places {
        lassign $place x other_y - width
        if {$other_y == $y && $name ne [$skip getName]} {
            lappend cells [list $x [expr {$x + $width}]]
        }
    }
    set cells [lsort -integer -index 0 $cells]
    set found {}
    foreach span [dict get $row_spans $y] {
        lassign $span left right
        set at $left
        foreach cell $cells {
            lassign $cell x0 x1
            if {$x1 <= $at || $x0 >= $right} {
                continue
            }
            if {$x0 > $at} {
                lappend found [list $at $x0]
            }
            set at [expr {max($at, $x1)}]
        }
        if {$at < $right} {
            lappend found [list $at $right]
        }
    }
    return $found
}

# The nearest place, within CLOCK_FINISH_REACH um of the cell's origin,
# where the cell can stand with another master: {x y orient width}, or ""
# where there is none. A cell that stays on its own sites keeps its wires;
# one moved by the legalizer would get wires that the extraction did not
# see.
proc clock_finish::fit {inst master} {
    variable row_spans
    set width [[[ord::get_db] findMaster $master] getWidth]
    set reach [expr {int($::env(CLOCK_FINISH_REACH) * 1000)}]
    lassign [$inst getLocation] x0 y0
    set best ""
    foreach y [dict keys $row_spans] {
        if {abs($y - $y0) > $reach} {
            continue
        }
        lassign [lindex [dict get $row_spans $y] 0] row_left - site orient
        foreach gap [gaps $y $inst] {
            lassign $gap left right
            set lowest [expr {$row_left + (($left - $row_left + $site - 1) / $site) * $site}]
            set highest [expr {$row_left + (($right - $width - $row_left) / $site) * $site}]
            if {$highest < $lowest} {
                continue
            }
            set x [expr {min(max($x0, $lowest), $highest)}]
            set cost [expr {abs($x - $x0) + abs($y - $y0)}]
            if {$cost <= $reach && ($best eq "" || $cost < [lindex $best 0])} {
                set best [list $cost $x $y $orient $width]
            }
        }
    }
    return [lrange $best 1 end]
}

# A cell's master swapped. While the steps are sought, a cell keeps its
# place and its nets their extracted parasitics, since the small moves to
# free sites (at most CLOCK_FINISH_REACH) barely change its wires; its new
# place is kept aside and taken when the steps are made.
proc clock_finish::swap {inst master} {
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setDoNotTouch 1
}

proc clock_finish::place {inst} {
    return [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getWidth]]
}

# A step taken; the cell's first master is kept
proc clock_finish::change {inst master place} {
    variable changed
    variable places
    set name [$inst getName]
    if {![dict exists $changed $name]} {
        dict set changed $name [[$inst getMaster] getName]
    }
    swap $inst $master
    dict set places $name $place
}

# The steps taken, as {cell master place}
proc clock_finish::steps {} {
    variable block
    variable changed
    variable places
    set found {}
    foreach name [dict keys $changed] {
        lappend found [list $name [[[$block findInst $name] getMaster] getName] [dict get $places $name]]
    }
    return $found
}

# Every resized cell back to its first master, so that the steps can be
# made again where the router follows the edits
proc clock_finish::restore {} {
    variable block
    variable changed
    dict for {name first} $changed {
        swap [$block findInst $name] $first
    }
}

proc clock_finish::apply {steps} {
    variable block
    foreach step $steps {
        lassign $step name master place
        lassign $place x y orient
        set inst [$block findInst $name]
        swap $inst $master
        $inst setOrient $orient
        $inst setLocation $x $y
    }
}

# The range with the cell resized, and whether the limits hold; the cell
# is put back
proc clock_finish::try {inst master} {
    set old [[$inst getMaster] getName]
    swap $inst $master
    lassign [range] low - high -
    set fits [allowed]
    swap $inst $old
    return [list $low $high $fits]
}

# Area added by the resizing so far, in um2
proc clock_finish::added_area {} {
    variable block
    variable changed
    set added 0.0
    dict for {name first} $changed {
        set added [expr {$added + [area [[[$block findInst $name] getMaster] getName]] - [area $first]}]
    }
    return $added
}

proc clock_finish::report {clock tag} {
    variable changed
    lassign [range] low - high -
    set slew [worst_clock_slew]
    utl::info FLW 992 [format "clock finish, %s: %s %.3f to %.3f ns (%.3f), %d cells resized, %+.1f um2,\
        clock-pin slew %.3f (SRAMs %.3f), setup %.3f, hold %.3f" $tag $clock $low $high [expr {$high - $low}] \
        [dict size $changed] [added_area] [dict get $slew register] [dict get $slew macro] \
        [worst max] [worst min]]
}

proc clock_finish::run {clock rounds} {
    variable block
    variable limits
    variable changed
    set block [ord::get_db_block]
    sinks $clock
    index_rows
    set limits [worst_clock_slew]
    dict set limits setup [expr {min([worst max], 0.1)}]
    dict set limits hold [expr {min([worst min], 0.1)}]
    report $clock before

    # The range: each round tries one step up and one step down on each
    # cell above the earliest and the latest sink, and takes the step
    # that narrows the range most of those that keep the limits.
    for {set round 1} {$round <= $rounds} {incr round} {
        lassign [range] low low_pin high high_pin
        set spread [expr {$high - $low}]
        set moves {}
        foreach pin [list $low_pin $high_pin] {
            foreach inst [chain $pin] {
                foreach direction {1 -1} {
                    set master [step $inst $direction]
                    if {$master eq ""} {
                        continue
                    }
                    set place [fit $inst $master]
                    if {$place eq ""} {
                        continue
                    }
                    lassign [try $inst $master] l h fits
                    if {$fits && $h - $l < $spread - 0.001} {
                        lappend moves [list [expr {$h - $l}] $inst $master $place]
                    }
                }
            }
        }
        if {$moves eq {}} {
            break
        }
        lassign [lindex [lsort -real -index 0 $moves] 0] new inst master place
        lassign [place $inst] x0 y0
        utl::info FLW 991 [format "clock finish: round %d, %s %s to %s, moved %.2f um, range %.3f ns" \
            $round [$inst getName] [[$inst getMaster] getName] $master \
            [expr {(abs([lindex $place 0] - $x0) + abs([lindex $place 1] - $y0)) / 1000.0}] $new]
        change $inst $master $place
    }
    report $clock range

    # The area: leaf and gate buffers one step down, largest saving first,
    # where the range and the limits hold, until the resizing has added no
    # area.
    lassign [range] low - high -
    set candidates {}
    foreach inst [$block getInsts] {
        if {![regexp {^clk_(leaf|gated)_\d+$} [$inst getName]] || [dict exists $changed [$inst getName]]} {
            continue
        }
        set master [step $inst -1]
        if {$master ne ""} {
            lappend candidates [list [expr {[area [[$inst getMaster] getName]] - [area $master]}] [$inst getName] $inst $master]
        }
    }
    foreach candidate [lsort -real -decreasing -index 0 [lsort -index 1 $candidates]] {
        if {[added_area] <= 0.0} {
            break
        }
        lassign $candidate - - inst master
        set place [lreplace [place $inst] 3 3 [[[ord::get_db] findMaster $master] getWidth]]
        lassign [try $inst $master] l h fits
        if {$fits && $l >= $low && $h <= $high} {
            change $inst $master $place
        }
    }
    report $clock area
}
