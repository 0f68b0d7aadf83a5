# ------------------------------------------------------------------
# scan_order.tcl : scan chains reordered by clock leaf
# ------------------------------------------------------------------

namespace eval scan_order {

variable block  [ord::get_db_block]
variable margin $::env(HOLD_SLACK_MARGIN)
variable lockup $::env(SCAN_LOCKUP)
variable chains $::env(SCAN_CHAINS)

# ------------------------------------------------------------------
# Netlist and placement helpers
# ------------------------------------------------------------------

# Instance names keep their escaped brackets, which get_pins would read
# as pattern escapes, so the backslashes are doubled.
proc sta_pin {inst name} {
    return [get_pins -quiet "[string map {\\ \\\\} [$inst getName]]/$name"]
}

proc timing {inst pin property} {
    set value [get_property [sta_pin $inst $pin] $property]
    if {![string is double -strict $value]} {
        utl::error FLW 945 "[$inst getName]/$pin has no $property"
    }
    return $value
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc inputs_of {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_scan_flop {master} {
    return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

proc is_inverter {master} {
    return [regexp {__(bufinv|clkinvlp|clkinv|inv)_\d+$} [$master getName]]
}

proc is_repeater {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[llength [inputs_of $inst]] == 1 && [regexp \
        {__(buf|bufbuf|bufinv|clkbuf|inv|clkinv|clkinvlp|dlygate\w*|dlymetal\w*|dlybuf\w*|clkdlybuf\w*)_\d+$} $name]}]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc grow {box place} {
    lassign $place x y
    if {![llength $box]} {
        return [list $x $y $x $y]
    }
    lassign $box x0 y0 x1 y1
    return [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
}

# Box of a net's pins but one
proc pin_box {net skip} {
    set box {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $skip} {
            set box [grow $box [center [$iterm getInst]]]
        }
    }
    foreach bterm [$net getBTerms] {
        set shape [$bterm getBBox]
        set box [grow $box [list [expr {([$shape xMin] + [$shape xMax]) / 2}] \
            [expr {([$shape yMin] + [$shape yMax]) / 2}]]]
    }
    return $box
}

# Wire that a pin at a place adds to a box
proc extension {box place} {
    lassign $box x0 y0 x1 y1
    lassign $place x y
    return [expr {max(0, $x0 - $x) + max(0, $x - $x1) + max(0, $y0 - $y) + max(0, $y - $y1)}]
}

# Places of a flop and of the loads on its output, scan pins aside
proc pin_places {inst} {
    set places [center $inst]
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
            lappend places {*}[center [$iterm getInst]]
        }
    }
    return $places
}

# ------------------------------------------------------------------
# Chains as they stand
# ------------------------------------------------------------------

# Chain elements that a net reaches through buffers and inverters
proc next_links {net scan_out} {
    variable lockup
    set found {}
    set seen [dict create]
    set frontier [list [list $net 0]]
    while {[llength $frontier]} {
        set frontier [lassign $frontier item]
        lassign $item net flips
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq [$scan_out getName]} {
                lappend found [list end $scan_out $flips]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" && [is_scan_flop $master]} {
                lappend found [list flop $inst $flips]
            } elseif {$pin eq "D" && [$master getName] eq $lockup} {
                lappend found [list lockup $inst $flips]
            } elseif {[is_repeater $inst]} {
                set output [output_of $inst]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend frontier [list [$output getNet] [expr {$flips + [is_inverter $master]}]]
                }
            }
        }
    }
    return $found
}

# Flops and lockup latches from scan_in to scan_out, as {kind inst}
proc trace_chain {chain} {
    variable block
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
        utl::error FLW 946 "chain $chain: scan_in or scan_out missing or open"
    }
    set net [$scan_in getNet]
    set elements {}
    set seen [dict create]
    while 1 {
        set links [next_links $net $scan_out]
        if {[llength $links] != 1} {
            utl::error FLW 946 "chain $chain: [llength $links] links after [llength $elements] elements"
        }
        lassign [lindex $links 0] kind inst flips
        if {$flips % 2} {
            utl::error FLW 946 "chain $chain: inverting link after [llength $elements] elements"
        }
        if {$kind eq "end"} {
            return $elements
        }
        if {[dict exists $seen [$inst getName]]} {
            utl::error FLW 946 "chain $chain: loops back to [$inst getName]"
        }
        dict set seen [$inst getName] 1
        lappend elements [list $kind $inst]
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            utl::error FLW 946 "chain $chain: [$inst getName] has an open output"
        }
    }
}

# Clock port behind a register, through repeaters and clock gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        if {[$cell findITerm GCLK] ne "NULL"} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[llength [inputs_of $cell]] == 1} {
            set net [[lindex [inputs_of $cell] 0] getNet]
        } else {
            break
        }
    }
    utl::error FLW 947 "[$inst getName]: clock does not trace back to a port"
}

# A synchronizer's first stage samples a constant (the reset release).
proc samples_constant {inst} {
    if {[regexp {(^|\.)u_\w*sync\.first_stage(\$|$)} [$inst getName]]} {
        return 1
    }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        return 1
    }
    if {[llength [$net getBTerms]] > 0} {
        return 0
    }
    set driver [driver_of $net]
    return [expr {$driver eq "NULL" || [llength [inputs_of [$driver getInst]]] == 0}]
}

# Single-domain segments between lockup latches
proc segments_of {chain elements} {
    set segments {}
    set current {}
    foreach element $elements {
        lassign $element kind inst
        if {$kind eq "lockup"} {
            if {![llength $current]} {
                utl::error FLW 946 "chain $chain: lockup latch [$inst getName] follows no flop"
            }
            lappend segments $current
            set current {}
        } else {
            lappend current $inst
        }
    }
    if {![llength $current]} {
        utl::error FLW 946 "chain $chain: ends on a lockup latch"
    }
    lappend segments $current
    foreach segment $segments {
        set root [clock_root [lindex $segment 0]]
        foreach inst $segment {
            if {[clock_root $inst] ne $root} {
                utl::error FLW 947 "chain $chain: [$inst getName] is not on $root like its segment"
            }
        }
    }
    return $segments
}

# ------------------------------------------------------------------
# Hold estimate of a link
# ------------------------------------------------------------------

# Late over early derate of the constraints, the same on every clock cell
# and wire, so that the early arrival at the fast corner also gives the
# late one and the pessimism removed on a shared clock path.
variable derate_ratio  [expr {1.05 / 0.95}]
variable ancestry      [dict create]
variable credits       [dict create]
variable flop          [dict create]
variable link_constant [dict create]
variable samples       20

# Early arrival at each tree net from a leaf up to the port, for a rising
# edge at the registers
proc ancestry_of {leaf} {
    variable ancestry
    if {[dict exists $ancestry $leaf]} {
        return [dict get $ancestry $leaf]
    }
    variable block
    set path {}
    set rising 1
    set net [$block findNet $leaf]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        set edge [expr {$rising ? "arrival_min_rise" : "arrival_min_fall"}]
        lappend path [$net getName] [timing $cell [[$driver getMTerm] getName] $edge]
        if {[is_inverter [$cell getMaster]]} {
            set rising [expr {!$rising}]
        }
        if {[$cell findITerm GCLK] ne "NULL"} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[llength [inputs_of $cell]] == 1} {
            set net [[lindex [inputs_of $cell] 0] getNet]
        } else {
            break
        }
    }
    dict set ancestry $leaf $path
    return $path
}

# Pessimism removed on the clock path that two leaves share
proc credit {launch capture} {
    variable credits
    set key "$launch $capture"
    if {[dict exists $credits $key]} {
        return [dict get $credits $key]
    }
    variable derate_ratio
    set shared [ancestry_of $capture]
    set value 0.0
    foreach {net arrival} [ancestry_of $launch] {
        if {[dict exists $shared $net]} {
            set value [expr {($derate_ratio - 1.0) * $arrival}]
            break
        }
    }
    dict set credits $key $value
    return $value
}

# Hold slack of a scan link at the fast corner
proc estimate {launch capture} {
    variable flop
    variable derate_ratio
    variable link_constant
    set a [dict get $flop $launch]
    set b [dict get $flop $capture]
    return [expr {[dict get $a q] + [dict get $link_constant [dict get $b master]] \
        - $derate_ratio * [dict get $b clock] + [credit [dict get $a leaf] [dict get $b leaf]]}]
}

# ------------------------------------------------------------------
# Figures of the chains
# ------------------------------------------------------------------

proc hold_slacks {} {
    variable flop
    set slacks [dict create]
    dict for {inst data} $flop {
        set value [get_property [sta_pin $inst SCD] slack_min]
        if {[string is double -strict $value]} {
            dict set slacks $inst $value
        }
    }
    return $slacks
}

# Leaves, cross-leaf and late-capture links, links under the hold margin,
# link HPWL from element to element, and the HPWL that the links add to
# the nets that carry them
proc figures {elements slacks} {
    variable flop
    variable margin
    set leaves [dict create]
    set cross 0
    set late 0
    set under 0
    set link 0
    set added 0
    set previous ""
    foreach element $elements {
        lassign $element kind inst
        if {$kind eq "flop"} {
            set data [dict get $flop $inst]
            dict set leaves [dict get $data leaf] 1
            if {[dict exists $slacks $inst] && [dict get $slacks $inst] < $margin} {
                incr under
            }
        }
        if {$previous ne ""} {
            set pin [$inst findITerm [expr {$kind eq "flop" ? "SCD" : "D"}]]
            lassign [center [lindex $previous 1]] x0 y0
            lassign [center $inst] x1 y1
            incr link [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            incr added [extension [pin_box [$pin getNet] $pin] [center $inst]]
            if {[lindex $previous 0] eq "flop" && $kind eq "flop"} {
                set launch [dict get $flop [lindex $previous 1]]
                if {[dict get $launch leaf] ne [dict get $data leaf]} {
                    incr cross
                    if {[dict get $data clock] > [dict get $launch clock]} {
                        incr late
                    }
                }
            }
        }
        set previous $element
    }
    return [list [dict size $leaves] $cross $late $under [ord::dbu_to_microns $link] [ord::dbu_to_microns $added]]
}

# ------------------------------------------------------------------
# Walk of a segment
# ------------------------------------------------------------------

# The head and tail keep their places, so the links from scan_in, into
# and out of the lockup latches and to scan_out stay as they are. From
# each flop the walk goes on to the flop that costs least wire, counted
# to the nearest pin of the launching flop's output net, because the
# placement has already drawn the flops toward the loads of those nets.
# It stays in its leaf unless a flop of another leaf costs leaf_change
# less wire and its link is estimated to meet the hold margin with the
# guard to spare. The guard covers the error of the estimate, which was
# under 0.02 ns on 95% of the links that change leaf. With its leaf used
# up and no such flop within reach, the walk takes the leaf, of the
# nearest few, whose link comes closest to the margin. The tail's leaf is
# taken last, so that the walk ends in it.
variable reach       [ord::microns_to_dbu 200]
variable leaf_change [ord::microns_to_dbu 10]
variable guard       0.02
variable fallback    6

proc wire {from inst} {
    variable flop
    lassign [dict get $flop $inst place] x y
    set best ""
    foreach {px py} [dict get $flop $from pins] {
        set length [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $length < $best} {
            set best $length
        }
    }
    return $best
}

proc cheapest {insts from} {
    set best ""
    foreach inst $insts {
        set length [wire $from $inst]
        if {$best eq "" || $length < [lindex $best 1]} {
            set best [list $inst $length]
        }
    }
    return $best
}

proc walk {segment} {
    variable flop
    variable margin
    variable reach
    variable leaf_change
    variable guard
    variable fallback
    set head [lindex $segment 0]
    set tail [lindex $segment end]
    set tail_leaf [dict get $flop $tail leaf]
    set pending [dict create]
    set last_leaf {}
    foreach inst [lrange $segment 1 end-1] {
        set leaf [dict get $flop $inst leaf]
        if {$leaf eq $tail_leaf} {
            lappend last_leaf $inst
        } else {
            dict lappend pending $leaf $inst
        }
    }

    set order [list $head]
    set current $head
    while {[dict size $pending]} {
        set leaf [dict get $flop $current leaf]
        set same ""
        if {[dict exists $pending $leaf]} {
            set same [cheapest [dict get $pending $leaf] $current]
        }

        # Another leaf where it saves wire and keeps hold
        set next ""
        set limit [expr {$same eq "" ? $reach : [lindex $same 1] - $leaf_change}]
        if {$limit >= 0} {
            set options {}
            dict for {other insts} $pending {
                if {$other eq $leaf} {
                    continue
                }
                foreach inst $insts {
                    set length [wire $current $inst]
                    if {$length <= $limit} {
                        lappend options [list $inst $length]
                    }
                }
            }
            foreach option [lsort -integer -index 1 $options] {
                if {[estimate $current [lindex $option 0]] >= $margin + $guard} {
                    set next [lindex $option 0]
                    break
                }
            }
        }
        if {$next eq "" && $same ne ""} {
            set next [lindex $same 0]
        }

        # Leaf used up and no safe link within reach
        if {$next eq ""} {
            set options {}
            dict for {other insts} $pending {
                lappend options [cheapest $insts $current]
            }
            set best ""
            foreach option [lrange [lsort -integer -index 1 $options] 0 [expr {$fallback - 1}]] {
                set value [estimate $current [lindex $option 0]]
                if {$best eq "" || $value > $best} {
                    set best $value
                    set next [lindex $option 0]
                }
            }
        }

        set leaf [dict get $flop $next leaf]
        set insts [lsearch -all -inline -not -exact [dict get $pending $leaf] $next]
        if {[llength $insts]} {
            dict set pending $leaf $insts
        } else {
            dict unset pending $leaf
        }
        lappend order $next
        set current $next
    }

    while {[llength $last_leaf]} {
        set current [lindex [cheapest $last_leaf $current] 0]
        set last_leaf [lsearch -all -inline -not -exact $last_leaf $current]
        lappend order $current
    }
    if {[llength $segment] > 1} {
        lappend order $tail
    }
    return $order
}

# ------------------------------------------------------------------
# Rewiring
# ------------------------------------------------------------------

# A net left without loads goes, and with it each buffer or inverter that
# then drives nothing, back to a net that still has a load.
variable removed 0

proc remove_unloaded {name} {
    variable block
    variable removed
    set net [$block findNet $name]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
            utl::error FLW 948 "[$net getName] has no load left and no buffer to remove"
        }
        set cell [$driver getInst]
        set input [[lindex [inputs_of $cell] 0] getNet]
        odb::dbNet_destroy $net
        odb::dbInst_destroy $cell
        incr removed
        set net $input
    }
}

# ------------------------------------------------------------------
# Reordering
# ------------------------------------------------------------------

proc run {} {
    variable block
    variable chains
    variable margin
    variable reach
    variable leaf_change
    variable guard
    variable samples
    variable removed
    variable flop
    variable link_constant

    estimate_parasitics -global_routing

    # Chains as stitched
    set before [dict create]
    set total 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set elements [trace_chain $chain]
        dict set before $chain $elements
        foreach element $elements {
            if {[lindex $element 0] eq "flop"} {
                incr total
            }
        }
    }
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[is_scan_flop [$inst getMaster]]} {
            incr scan_flops
        }
    }
    if {$total != $scan_flops} {
        utl::error FLW 946 "$total flops on the chains, $scan_flops scan flops in the block"
    }

    # Flop data
    dict for {chain elements} $before {
        foreach element $elements {
            lassign $element kind inst
            if {$kind ne "flop"} {
                continue
            }
            dict set flop $inst [dict create \
                leaf   [[[$inst findITerm CLK] getNet] getName] \
                master [[$inst getMaster] getName] \
                clock  [timing $inst CLK arrival_min_rise] \
                q      [expr {min([timing $inst Q arrival_min_rise], [timing $inst Q arrival_min_fall])}] \
                place  [center $inst] \
                pins   [pin_places $inst]]
        }
    }
    set slacks_before [hold_slacks]
    set figures_before [dict create]
    dict for {chain elements} $before {
        dict set figures_before $chain [figures $elements $slacks_before]
    }

    # What the estimate leaves out, the hold time of the scan pin, the
    # clock uncertainty and a short wire, is measured on the links inside
    # one leaf as they stand: the median of what their slacks leave over,
    # for each kind of capturing flop. A kind with few such links takes
    # the smallest median of the others.
    dict for {inst data} $flop {
        dict set link_constant [dict get $data master] 0.0
    }
    set residues [dict create]
    dict for {chain elements} $before {
        set previous ""
        foreach element $elements {
            lassign $element kind inst
            if {$kind eq "flop" && $previous ne "" && [dict exists $slacks_before $inst]
                && [dict get $flop $previous leaf] eq [dict get $flop $inst leaf]} {
                dict lappend residues [dict get $flop $inst master] \
                    [expr {[dict get $slacks_before $inst] - [estimate $previous $inst]}]
            }
            if {$kind eq "flop"} {
                set previous $inst
            } else {
                set previous ""
            }
        }
    }
    set smallest ""
    set measured [dict create]
    dict for {master values} $residues {
        if {[llength $values] >= $samples} {
            set median [lindex [lsort -real $values] [expr {[llength $values] / 2}]]
            dict set measured $master $median
            if {$smallest eq "" || $median < $smallest} {
                set smallest $median
            }
        }
    }
    if {$smallest eq ""} {
        utl::error FLW 949 "no kind of scan flop has $samples links inside a leaf to measure the link constant on"
    }
    set constants {}
    foreach master [lsort [dict keys $link_constant]] {
        set value [expr {[dict exists $measured $master] ? [dict get $measured $master] : $smallest}]
        set count [expr {[dict exists $residues $master] ? [llength [dict get $residues $master]] : 0}]
        dict set link_constant $master $value
        lappend constants [format "  %-28s %6.3f ns  %5d links" $master $value $count]
        utl::info FLW 954 [format "scan order: link constant %.3f ns for %s from %d links inside a leaf" \
            $value $master $count]
    }

    # Skew that a link between two flops of one kind can take
    set windows {}
    dict for {inst data} $flop {
        lappend windows [expr {[dict get $data q] - [dict get $data clock] \
            + [dict get $link_constant [dict get $data master]] - $margin - $guard}]
    }
    set windows [lsort -real $windows]
    set window [format "%.3f to %.3f ns, median %.3f ns" \
        [lindex $windows 0] [lindex $windows end] [lindex $windows [expr {[llength $windows] / 2}]]]
    utl::info FLW 954 "scan order: skew window $window"

    # New order and rewiring
    global_route -start_incremental
    set changed 0
    set unloaded {}
    dict for {chain elements} $before {
        set predecessor [dict create]
        set previous ""
        foreach element $elements {
            dict set predecessor [lindex $element 1] $previous
            set previous [lindex $element 1]
        }
        foreach segment [segments_of $chain $elements] {
            set order [walk $segment]
            if {[lsort $order] ne [lsort $segment]} {
                utl::error FLW 946 "chain $chain: the walk of a segment lost or repeated a flop"
            }
            set previous [lindex $order 0]
            foreach inst [lrange $order 1 end] {
                if {[dict get $predecessor $inst] ne $previous} {
                    set scan_pin [$inst findITerm SCD]
                    lappend unloaded [[$scan_pin getNet] getName]
                    $scan_pin disconnect
                    $scan_pin connect [[$previous findITerm Q] getNet]
                    incr changed
                }
                set previous $inst
            }
        }
    }
    foreach name [lsort -unique $unloaded] {
        remove_unloaded $name
    }
    global_route -end_incremental
    estimate_parasitics -global_routing
    set slacks_after [hold_slacks]

    # Checks
    set rows {}
    set sums [lrepeat 10 0]
    set checked 0
    dict for {chain elements} $before {
        set after [trace_chain $chain]
        set old_segments [segments_of $chain $elements]
        set new_segments [segments_of $chain $after]
        if {[llength $after] != [llength $elements] || [llength $new_segments] != [llength $old_segments]} {
            utl::error FLW 946 "chain $chain: [llength $after] elements after reordering, [llength $elements] before"
        }
        foreach old $old_segments new $new_segments {
            if {[lsort $old] ne [lsort $new] || [lindex $old 0] ne [lindex $new 0]
                || [lindex $old end] ne [lindex $new end]} {
                utl::error FLW 946 "chain $chain: a segment changed its flops or its ends"
            }
        }
        foreach old $elements new $after {
            if {[lindex $old 0] eq "lockup" && [lindex $old 1] ne [lindex $new 1]} {
                utl::error FLW 946 "chain $chain: lockup latch [[lindex $old 1] getName] moved"
            }
        }
        set tail [lindex $after end 1]
        if {[samples_constant $tail]} {
            utl::error FLW 946 "chain $chain ends on a synchronizer's first stage, [$tail getName]"
        }
        set flops [llength [concat {*}$new_segments]]
        incr checked $flops
        set old_figures [lassign [dict get $figures_before $chain] leaves]
        set new_figures [lrange [figures $after $slacks_after] 1 end]
        set row {}
        foreach old $old_figures new $new_figures {
            lappend row $old $new
        }
        set sums [lmap sum $sums value $row {expr {$sum + $value}}]
        lappend rows [list $chain $flops $leaves {*}$row]
    }
    if {$checked != $total} {
        utl::error FLW 946 "$checked flops on the chains after reordering, $total before"
    }

    # Report
    set columns "%-5s %6s %6s   %7s %7s   %7s %7s   %7s %7s   %9s %9s   %9s %9s"
    set values  "%-5s %6d %6s   %7d %7d   %7d %7d   %7d %7d   %9.0f %9.0f   %9.0f %9.0f"
    set report [open $::env(REPORTS_DIR)/scan_order.rpt w]
    puts $report [format "Scan chains reordered by clock leaf: hold margin %.3f ns, guard %.3f ns,\
        reach %.0f um, leaf change %.0f um" $margin $guard [ord::dbu_to_microns $reach] \
        [ord::dbu_to_microns $leaf_change]]
    puts $report ""
    puts $report "Link constant by capturing flop:"
    puts $report [join $constants "\n"]
    puts $report ""
    puts $report "Skew window of a link: $window"
    puts $report ""
    puts $report [format "%-5s %6s %6s   %-15s   %-15s   %-15s   %-19s   %-19s" "" "" "" \
        "cross-leaf" "late capture" "under margin" "link HPWL (um)" "net HPWL added (um)"]
    puts $report [format $columns chain flops leaves before after before after before after \
        before after before after]
    foreach row $rows {
        puts $report [format $values {*}$row]
    }
    puts $report [format $values total $total "" {*}$sums]
    puts $report ""
    puts $report "$changed links rewired, $removed buffers removed"
    close $report

    utl::info FLW 955 [format "scan order: %d links rewired, %d buffers removed, cross-leaf links %d to %d,\
        under the hold margin %d to %d, link HPWL %.0f to %.0f um, net HPWL added %.0f to %.0f um" \
        $changed $removed {*}[lrange $sums 0 1] {*}[lrange $sums 4 9]]
}

}

scan_order::run
