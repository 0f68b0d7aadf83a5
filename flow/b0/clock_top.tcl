# ------------------------------------------------------------------
# clock_top.tcl : designed top levels of the clock trees
# ------------------------------------------------------------------

# Hooks are sourced inside a procedure, so the names that the procedures
# below share are declared global.
global block db core top_cell branch_cell region_cell segment column_width \
    tag_low tag_high entry_low entry_high south_y centre_y north_y entry_x \
    tag_openings serial shared tree_nets inverted buffer_cell inverter_cell \
    tap_cell leaf_size leaf_span leaf_load region_minimum region_gates

set block [ord::get_db_block]
set db    [ord::get_db]
set core  [$block getCoreArea]

proc um {value} {
    return [ord::microns_to_dbu $value]
}

proc master {name} {
    set found [$::db findMaster $name]
    if {$found eq "NULL"} {
        utl::error FLW 970 "clock top: no cell $name"
    }
    return $found
}

set top_cell      [master $::env(CLOCK_TOP_CELL)]
set branch_cell   [master $::env(CLOCK_BRANCH_CELL)]
set buffer_cell   [master $::env(CLOCK_REGION_CELL)]
set inverter_cell [master $::env(CLOCK_INVERTER_CELL)]
set tap_cell      [master $::env(CLOCK_TAP_CELL)]
set leaf_size      $::env(CLOCK_LEAF_SINKS)
set leaf_span      [um $::env(CLOCK_LEAF_SPAN)]
set leaf_load      $::env(CLOCK_LEAF_LOAD)
set region_minimum $::env(CLOCK_REGION_MINIMUM)
set region_gates   $::env(CLOCK_REGION_GATES)
set segment      [um $::env(CLOCK_SEGMENT)]
set column_width [um $::env(CLOCK_COLUMN)]

# ------------------------------------------------------------------
# Macro rows, bands and openings
# ------------------------------------------------------------------

# The rows are told apart by height: the entry row is the higher one.
set rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend rows [$box yMax] [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
}
set tops [lsort -integer [dict keys $rows]]
if {[llength $tops] != 2} {
    utl::error FLW 971 "clock top: expected two macro rows, found [llength $tops]"
}

proc row_span {boxes} {
    set low  [lindex [lsort -integer [lmap box $boxes {lindex $box 2}]] 0]
    set high [lindex [lsort -integer [lmap box $boxes {lindex $box 3}]] end]
    return [list $low $high]
}

# Openings between neighbouring macros, as their x centres
proc row_openings {boxes} {
    set boxes [lsort -integer -index 0 $boxes]
    set openings {}
    for {set i 1} {$i < [llength $boxes]} {incr i} {
        set west [lindex $boxes [expr {$i - 1}] 1]
        set east [lindex $boxes $i 0]
        lappend openings [list [expr {($west + $east) / 2}] [expr {$east - $west}]]
    }
    return $openings
}

set tag_boxes   [dict get $rows [lindex $tops 0]]
set entry_boxes [dict get $rows [lindex $tops 1]]
lassign [row_span $tag_boxes] tag_low tag_high
lassign [row_span $entry_boxes] entry_low entry_high

set south_y  [expr {([$core yMin] + $tag_low) / 2}]
set centre_y [expr {($tag_high + $entry_low) / 2}]
set north_y  [expr {($entry_high + [$core yMax]) / 2}]

# The entry row's widest opening takes the spine north.
set entry_x [lindex [lsort -integer -decreasing -index 1 [row_openings $entry_boxes]] 0 0]
set tag_openings [lmap opening [row_openings $tag_boxes] {lindex $opening 0}]

proc band_of {y} {
    if {$y < ($::tag_low + $::tag_high) / 2} {
        return south
    } elseif {$y < ($::entry_low + $::entry_high) / 2} {
        return centre
    }
    return north
}

proc band_y {band} {
    return [set ::${band}_y]
}

# Nearest tag-row opening to a given x
proc tag_opening {x} {
    set best [lindex $::tag_openings 0]
    foreach opening $::tag_openings {
        if {abs($opening - $x) < abs($best - $x)} {
            set best $opening
        }
    }
    return $best
}

# ------------------------------------------------------------------
# Routes between bands
# ------------------------------------------------------------------

# Corner points of a path from one point to another that stays in the
# bands and crosses a macro row only through an opening.
proc route {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    set band0 [band_of $y0]
    set band1 [band_of $y1]
    set points [list $from]
    if {$band0 eq $band1} {
        lappend points [list $x1 $y0]
    } else {
        set order {south centre north}
        set step [expr {[lsearch $order $band1] > [lsearch $order $band0] ? 1 : -1}]
        set index [lsearch $order $band0]
        set x $x0
        set y $y0
        while {[lindex $order $index] ne $band1} {
            set next [lindex $order [expr {$index + $step}]]
            if {"south" in [list [lindex $order $index] $next]} {
                set gap [tag_opening [expr {$next eq "south" ? $x : $x1}]]
            } else {
                set gap $::entry_x
            }
            lappend points [list $gap $y] [list $gap [band_y $next]]
            set x $gap
            set y [band_y $next]
            set index [expr {$index + $step}]
        }
        lappend points [list $x1 $y]
    }
    lappend points $to
    return $points
}

# ------------------------------------------------------------------
# Cells and nets
# ------------------------------------------------------------------

set serial 0

proc place_at {inst x y} {
    set x [expr {max([$::core xMin], min($x, [$::core xMax] - [[$inst getMaster] getWidth]))}]
    set y [expr {max([$::core yMin], min($y, [$::core yMax] - [[$inst getMaster] getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# A buffer at (x, y) driven by the net given; returns its output net.
proc add_buffer {cell input x y prefix} {
    incr ::serial
    set inst [odb::dbInst_create $::block $cell ${prefix}_$::serial]
    set output [odb::dbNet_create $::block ${prefix}_net_$::serial]
    $output setSigType CLOCK
    set parity [expr {[dict exists $::inverted [$input getName]] ? [dict get $::inverted [$input getName]] : 0}]
    if {[regexp {inv} [$cell getName]]} {
        set parity [expr {1 - $parity}]
    }
    dict set ::inverted [$output getName] $parity
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            $iterm connect $input
        } else {
            $iterm connect $output
        }
    }
    place_at $inst $x $y
    return $output
}

# Cells along a path, one segment apart counted from its start, and at its
# end. Paths from the same net that run together share their cells: a cell
# is found again by its driving net and place.
proc add_path {input points prefix} {
    set net $input
    set stops {}
    set travelled 0
    set next $::segment
    lassign [lindex $points 0] x y
    foreach point [lrange $points 1 end] {
        lassign $point x1 y1
        set length [expr {abs($x1 - $x) + abs($y1 - $y)}]
        while {$length > 0 && $next < $travelled + $length} {
            set share [expr {double($next - $travelled) / $length}]
            lappend stops [list [expr {round($x + ($x1 - $x) * $share)}] [expr {round($y + ($y1 - $y) * $share)}]]
            incr next $::segment
        }
        incr travelled $length
        set x $x1
        set y $y1
    }
    if {$travelled > 0} {
        lappend stops [list $x $y]
    }
    foreach stop $stops {
        lassign $stop px py
        set key [list [$net getName] [expr {$px / 1000}] [expr {$py / 1000}]]
        if {![dict exists $::shared $key]} {
            set cell [expr {[string match *_branch $prefix] ? $::branch_cell : $::top_cell}]
            dict set ::shared $key [add_buffer $cell $net $px $py $prefix]
        }
        set net [dict get $::shared $key]
    }
    return $net
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {iterms} {
    set sx 0
    set sy 0
    foreach iterm $iterms {
        lassign [pin_centre $iterm] x y
        incr sx $x
        incr sy $y
    }
    set count [llength $iterms]
    return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# The trunk's end drives one cell for each way out of the centre, so that
# no net there carries more than four branches.
proc hub_cell {trunk centre points clock} {
    lassign $centre x y
    set way here
    foreach point [lrange $points 1 end] {
        lassign $point px py
        if {$px != $x || $py != $y} {
            set way [expr {abs($px - $x) > abs($py - $y) ? ($px > $x ? "east" : "west") : ($py > $y ? "north" : "south")}]
            break
        }
    }
    set key [list [$trunk getName] hub $way]
    if {![dict exists $::shared $key]} {
        dict set ::shared $key [add_buffer $::top_cell $trunk $x $y ${clock}_branch]
    }
    return [dict get $::shared $key]
}

# ------------------------------------------------------------------
# Leaves
# ------------------------------------------------------------------

# Halves a list of pins across the longer side of their box, at the
# median, until each part is small and short enough.
proc split_pins {iterms size span} {
    set xs [lmap iterm $iterms {lindex [pin_centre $iterm] 0}]
    set ys [lmap iterm $iterms {lindex [pin_centre $iterm] 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $iterms] <= $size && max($width, $height) <= $span
        && [cluster_load [llength $iterms] $width $height] <= $::leaf_load} {
        return [list $iterms]
    }
    if {[llength $iterms] < 2} {
        return [list $iterms]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -command [list compare_axis $axis] $iterms]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
                   [split_pins [lrange $sorted $half end] $size $span]]
}

# A cluster's load in fF: its clock pins, and a Steiner wire of about
# the half perimeter times the root of the pin count over 1.6, at the
# 0.16 fF/um that the routed leaves showed
proc cluster_load {count width height} {
    set wire [expr {[ord::dbu_to_microns [expr {$width + $height}]] * sqrt($count) / 1.6}]
    return [expr {1.8 * $count + 0.16 * $wire}]
}

proc compare_axis {axis a b} {
    return [expr {[lindex [pin_centre $a] $axis] - [lindex [pin_centre $b] $axis]}]
}

# One level of leaf buffers under a driver's net, one over each cluster
# of registers. Clock buffers load the driver far less than inverters of
# the same strength, so a tap or a gate can drive several.
proc build_leaves {net clock} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    foreach iterm $sinks {
        $iterm disconnect
    }
    foreach cluster [split_pins $sinks $::leaf_size $::leaf_span] {
        lassign [centroid $cluster] x y
        set cell [leaf_cell [llength $cluster]]
        set leaf_net [add_buffer $cell $net $x $y ${clock}_leaf]
        foreach iterm $cluster {
            $iterm connect $leaf_net
        }
    }
}

# The smallest leaf buffer for a cluster's count of registers
proc leaf_cell {count} {
    foreach {most cell} $::env(CLOCK_LEAF_CELLS) {
        if {$count <= $most} {
            return [master sky130_fd_sc_hd__$cell]
        }
    }
    return [master sky130_fd_sc_hd__[lindex $::env(CLOCK_LEAF_CELLS) end]]
}

# Leaves by this script, or by the tree builder on the nets listed
proc leaves {net clock} {
    if {$::env(CLOCK_LEAVES) eq "own"} {
        build_leaves $net $clock
    } else {
        lappend ::tree_nets [$net getName]
    }
}

# A clock gate drives one buffer beside it, which carries the gate's
# leaves over the spread of its registers: the gate itself is weak. The
# buffer toggles only while the gate is open.
# A macro's clock gate stands beside the macro pin and drives it alone.
proc drives_macro {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

proc gate_buffer {clock_pin clock} {
    set inst [$clock_pin getInst]
    set gclk [[$inst findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gclk getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        $iterm disconnect
    }
    lassign [$inst getLocation] x y
    set buffered [add_buffer $::buffer_cell $gclk $x $y ${clock}_gated]
    foreach iterm $loads {
        $iterm connect $buffered
    }
    leaves $buffered $clock

    # Leaves spread wider than a leaf span are shared among buffers beside
    # the gate, CLOCK_GATED_LEAVES at most on each, because one buffer that
    # carries them all has an edge slow enough to reach the registers
    # through the leaves.
    set leaf_inputs {}
    foreach iterm [$buffered getITerms] {
        if {[$iterm isInputSignal]} {
            lappend leaf_inputs $iterm
        }
    }
    set driven $buffered
    foreach group [split_pins $leaf_inputs $::env(CLOCK_GATED_LEAVES) $::leaf_span] {
        if {$driven eq ""} {
            set driven [add_buffer $::buffer_cell $gclk $x $y ${clock}_gated]
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $driven
            }
        }
        if {[llength $group] > $::env(CLOCK_GATED_STRONG_LEAVES)} {
            foreach iterm [$driven getITerms] {
                if {[$iterm isOutputSignal]} {
                    [$iterm getInst] swapMaster [master $::env(CLOCK_GATED_STRONG)]
                }
            }
        }
        set driven ""
    }
}

# ------------------------------------------------------------------
# One clock: trunk, branches and regions
# ------------------------------------------------------------------

set shared [dict create]
set tree_nets {}
set inverted [dict create]

# A driver that leaves the net it drives in the clock's own polarity
proc even_cell {input} {
    set parity [expr {[dict exists $::inverted [$input getName]] ? [dict get $::inverted [$input getName]] : 0}]
    return [expr {$parity ? $::inverter_cell : $::buffer_cell}]
}

proc build_clock {clock} {
    set port [$::block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        utl::error FLW 972 "clock top: no net on port $clock"
    }
    set net [$port getNet]

    # Loads are the registers, macros and clock gates on the port net.
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 0} {
        utl::error FLW 973 "clock top: $clock has no loads"
    }

    # Regions are columns of each band. A column with a few registers
    # only, spare flops far from the logic, joins the nearest region of
    # its band.
    set regions [dict create]
    foreach iterm $loads {
        lassign [pin_centre $iterm] x y
        set column [expr {($x - [$::core xMin]) / $::column_width}]
        dict lappend regions [list [band_of $y] $column] $iterm
    }
    set small [dict filter $regions script {key iterms} {expr {[llength $iterms] < $::region_minimum}}]
    set large [dict filter $regions script {key iterms} {expr {[llength $iterms] >= $::region_minimum}}]
    set kept $large
    dict for {key iterms} $small {
        lassign $key band column
        set best ""
        dict for {other members} $kept {
            if {[lindex $other 0] eq $band && ($best eq "" || abs([lindex $other 1] - $column) < abs([lindex $best 1] - $column))} {
                set best $other
            }
        }
        if {$best ne ""} {
            dict lappend large $best {*}$iterms
        } else {
            dict set large $key $iterms
        }
    }
    set regions $large

    # The clk trunk ends at the logic's centre, under the entry row's
    # spine opening; a smaller clock's ends at its loads' centroid.
    set bpin [lindex [$port getBPins] 0]
    set box [$bpin getBBox]
    set pin [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {max([$box yMin], [$::core yMin])}]]
    if {$clock eq $::env(CLOCK_MAIN)} {
        set centre [list $::entry_x $::centre_y]
    } else {
        lassign [centroid $loads] cx cy
        set centre [list $cx [band_y [band_of $cy]]]
    }

    foreach iterm $loads {
        $iterm disconnect
    }
    lassign $pin x y
    set root [add_buffer $::top_cell $net $x $y ${clock}_trunk]
    set trunk [add_path $root [route $pin $centre] ${clock}_trunk]


    # A region in the pin's band branches off at the root, where the delay
    # cells that match it to the rest are shared, and every other region at
    # the trunk's end. A region's branch ends at its loads' centroid and
    # feeds drivers for
    # groups of its clock gates and for sets of its ungated registers, so
    # that no driver carries more than a few of them. A gate drives a
    # buffer beside it, and an ungated cluster passes a tap buffer, which
    # stands for the gate's delay.
    set count 0
    dict for {key iterms} $regions {
        incr count
        set end [centroid $iterms]
        if {[band_of [lindex $end 1]] eq [band_of [lindex $pin 1]] && [band_of [lindex $centre 1]] ne [band_of [lindex $pin 1]]} {
            set from $pin
            set source $root
        } else {
            set from $centre
            set source $trunk
        }
        set points [lrange [route $from $end] 0 end-1]
        set branch [add_path [hub_cell $source $from $points ${clock}] $points ${clock}_branch]
        set gates {}
        set direct {}
        foreach iterm $iterms {
            if {[[$iterm getInst] findITerm GCLK] ne "NULL"} {
                lappend gates $iterm
            } else {
                lappend direct $iterm
            }
        }
        # Each cluster of ungated registers gets a tap buffer, and each
        # clock gate drives its leaf; the gates' clock pins and the taps'
        # inputs are then shared out among drivers.
        set units {}
        foreach iterm $gates {
            lappend units $iterm
            set gclk [[[$iterm getInst] findITerm GCLK] getNet]
            if {$gclk ne "NULL" && ![drives_macro $gclk]} {
                gate_buffer $iterm $clock
            }
        }
        if {[llength $direct] > 0} {
            foreach cluster [split_pins $direct $::leaf_size $::leaf_span] {
                lassign [centroid $cluster] x y
                set tap_input [odb::dbNet_create $::block ${clock}_tap_input_net_[incr ::serial]]
                $tap_input setSigType CLOCK
                set tap [add_buffer $::tap_cell $tap_input $x $y ${clock}_tap]
                foreach iterm $cluster {
                    $iterm connect $tap
                }
                leaves $tap $clock
                foreach iterm [$tap_input getITerms] {
                    lappend units $iterm
                }
            }
        }
        foreach group [split_pins $units $::region_gates [expr {2 * $::leaf_span}]] {
            lassign [centroid $group] x y
            set driver [add_buffer [even_cell $branch] $branch $x $y ${clock}_region]
            foreach iterm $group {
                set old [$iterm getNet]
                $iterm disconnect
                $iterm connect $driver
                if {$old ne "NULL" && [llength [$old getITerms]] == 0} {
                    odb::dbNet_destroy $old
                }
            }
        }
    }
    utl::info FLW 974 "clock top: $clock [llength $loads] loads in $count regions"
}

# Clock gates drive a leaf tree each, so they get the strongest gate. A
# macro's gate drives one pin and keeps its cell.
set gate_cell [master $::env(CLOCK_GATE_CELL)]
set gates 0
foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {[$cell findMTerm GCLK] eq "NULL" || [[$inst findITerm GCLK] getNet] eq "NULL"} {
        continue
    }
    if {$cell ne $gate_cell && ![drives_macro [[$inst findITerm GCLK] getNet]]} {
        $inst swapMaster $gate_cell
        incr gates
    }
}
utl::info FLW 977 "clock top: $gates clock gates set to [$gate_cell getName]"


foreach clock $::env(CLOCK_TOP_CLOCKS) {
    build_clock $clock
}

# Tree cells of the designed top and leaves
set top_cells 0
foreach inst [$block getInsts] {
    if {[regexp {_(trunk|branch|region|tap|gated|leaf)_\d+$} [$inst getName]]} {
        incr top_cells

        # The step ahead of the tree builder clones clock inverters next
        # to each load, which would pull the top's cells off their points.
        $inst setDoNotTouch 1
    }
}
utl::info FLW 975 "clock top: $top_cells cells"
if {[llength $tree_nets] > 0} {
    append ::env(CTS_ARGS) " -clk_nets {[lsort -unique $tree_nets]}"
}

