# ------------------------------------------------------------------
# eco_a1.tcl : A1 changes wired from spare cells
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_a0.odb 6_a0.sdc

set block [ord::get_db_block]

# Every cell of A0 with its master and place, to prove at the end that
# none was added, moved or resized
proc cell_list {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        lappend cells [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $cells]
}
set a0_cells [cell_list]

# The global router follows the edits from here on, so that only the
# changed nets are routed again.
source [file join [file dirname [info script]] route_setup.tcl]
global_route -start_incremental

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net == "NULL"} {
        utl::error FLW 971 "net $name not found"
    }
    return $net
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_centre {nets {drivers_only 0}} {
    set x 0
    set y 0
    set count 0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {$drivers_only && ![$iterm isOutputSignal]} {
                continue
            }
            lassign [inst_centre [$iterm getInst]] ix iy
            incr x $ix
            incr y $iy
            incr count
        }
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ------------------------------------------------------------------
# Spare tiles
# ------------------------------------------------------------------

# A spare cell is free while each of its data inputs is on its tile's tie
# nets and its output drives nothing.
set tiles [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_[0-9v]+_[0-9]+)_[0-9]+$} [$inst getName] -> tile]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {[string match *conb* $master]} {
        continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal] && $pin ne "Q" && $net != "NULL"} {
            set free 0
        }
        if {[$iterm isInputSignal] && $pin ni {CLK SCD SCE RESET_B SET_B}
            && ($net == "NULL" || ![string match ${tile}_tie* [$net getName]])} {
            set free 0
        }
    }
    if {$free} {
        dict lappend tiles $tile $inst
    }
}
utl::info FLW 972 "[dict size $tiles] spare tiles with free cells"

proc tile_centre {tile} {
    set x 0
    set y 0
    set insts [dict get $::tiles $tile]
    foreach inst $insts {
        lassign [inst_centre $inst] ix iy
        incr x $ix
        incr y $iy
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc nearest_tiles {point count exclude} {
    set ranked {}
    dict for {tile insts} $::tiles {
        if {$tile ni $exclude} {
            lappend ranked [list [distance $point [tile_centre $tile]] $tile]
        }
    }
    set ranked [lsort -integer -index 0 $ranked]
    return [lmap entry [lrange $ranked 0 [expr {$count - 1}]] {lindex $entry 1}]
}

# The free cell of a function nearest to a point, from the given tiles, of
# whatever drive strength the tile holds
set ::used {}
proc take {kind point allowed} {
    set best ""
    set best_distance 0
    foreach tile $allowed {
        foreach inst [dict get $::tiles $tile] {
            regsub {_[0-9]+$} [[$inst getMaster] getName] {} function
            if {[$inst getName] in $::used || $function ne "sky130_fd_sc_hd__$kind"} {
                continue
            }
            set d [distance $point [inst_centre $inst]]
            if {$best eq "" || $d < $best_distance} {
                set best $inst
                set best_distance $d
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 973 "no free $kind in tiles $allowed"
    }
    lappend ::used [$best getName]
    $best setDoNotTouch false
    return $best
}

# ------------------------------------------------------------------
# Rewiring, with every net whose pins change noted for routing
# ------------------------------------------------------------------

set ::touched [dict create]

proc touch {net} {
    if {$net != "NULL"} {
        $net setDoNotTouch false
        dict set ::touched [$net getName] 1
    }
}

proc wire {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm == "NULL"} {
        utl::error FLW 974 "[$inst getName] has no pin $pin"
    }
    touch [$iterm getNet]
    if {[$iterm getNet] != "NULL"} {
        $iterm disconnect
    }
    touch $net
    $iterm connect $net
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    touch $net
    return $net
}

# Every load of a net moves to another net; the driver stays.
proc move_loads {from to} {
    touch $from
    touch $to
    foreach iterm [$from getITerms] {
        if {[$iterm isInputSignal]} {
            set inst [$iterm getInst]
            $inst setDoNotTouch false
            $iterm disconnect
            $iterm connect $to
        }
    }
    foreach bterm [$from getBTerms] {
        $bterm disconnect
        $bterm connect $to
    }
}

# A tapped signal is taken from the point of its buffer tree nearest the
# spare cell: the kept net itself or a net that its buffers, or pairs of
# its inverters, drive, whichever has a pin nearest the cell. The kept nets
# are large, and a branch from their held drivers out to a tile broke the
# capacitance limit of the owner drivers (trial ECO of run route-r31).
proc buffer_tree {net} {
    set tree [list [list $net 0]]
    set seen [list $net]
    set index 0
    while {$index < [llength $tree]} {
        lassign [lindex $tree $index] current inverted
        incr index
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {__(buf|clkbuf)_[0-9]+$} $master]} {
                set flips 0
            } elseif {[regexp {__(inv|clkinv)_[0-9]+$} $master]} {
                set flips 1
            } else {
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] != "NULL" && [$out getNet] ni $seen} {
                    lappend seen [$out getNet]
                    lappend tree [list [$out getNet] [expr {$inverted ^ $flips}]]
                }
            }
        }
    }
    set same {}
    foreach entry $tree {
        if {![lindex $entry 1]} {
            lappend same [lindex $entry 0]
        }
    }
    return $same
}

proc nearest_tap {net inst} {
    set point [inst_centre $inst]
    set best $net
    set best_distance -1
    foreach candidate [buffer_tree $net] {
        foreach iterm [$candidate getITerms] {
            if {[$iterm getInst] eq $inst} {
                continue
            }
            set d [distance $point [inst_centre [$iterm getInst]]]
            if {$best_distance < 0 || $d < $best_distance} {
                set best $candidate
                set best_distance $d
            }
        }
    }
    return $best
}

proc tap {inst pin net} {
    wire $inst $pin [nearest_tap $net $inst]
}

proc tie_high {inst} {
    regexp {^(spare_[0-9v]+_[0-9]+)_[0-9]+$} [$inst getName] -> tile
    return [find_net ${tile}_tie_high]
}

# ------------------------------------------------------------------
# Change 1: no eviction of function 0's valid lines by other functions
# ------------------------------------------------------------------

# The chain of an eligibility net: the nets from the kept net down the
# buffers and inverters that carry all its loads (antenna diodes aside),
# each with its polarity and the centre of its loads.
proc mask_chain {net} {
    set chain {}
    set current $net
    set inverted 0
    while {1} {
        set stages {}
        set others 0
        set loads {}
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {__diode_[0-9]+$} $master]} {
                continue
            }
            lappend loads [inst_centre $inst]
            if {[regexp {__(buf|clkbuf)_[0-9]+$} $master]} {
                lappend stages [list $inst 0]
            } elseif {[regexp {__(inv|clkinv)_[0-9]+$} $master]} {
                lappend stages [list $inst 1]
            } else {
                incr others
            }
        }
        set x 0
        set y 0
        foreach point $loads {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        set count [expr {max(1, [llength $loads])}]
        lappend chain [list $current $inverted [list [expr {$x / $count}] [expr {$y / $count}]]]
        if {$others > 0 || [llength $stages] != 1} {
            break
        }
        lassign [lindex $stages 0] inst flips
        set next "NULL"
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal]} {
                set next [$out getNet]
            }
        }
        if {$next == "NULL"} {
            break
        }
        set inverted [expr {$inverted ^ $flips}]
        set current $next
    }
    return $chain
}

# The mask point of a way: a net of its chain whose loads lie beside the
# victim priority (within 300 um of change 1's tiles), so that the way's
# long wire across the tag row keeps its A0 drivers and the late path
# gains one gate and a short stub. Of those, the deepest that carries the
# eligibility upright, else the deepest that feeds a single buffer or
# inverter, else the last. Masked at the kept net's driver instead, above
# the tag row, every owner bit crossed the row to the tiles (trial ECOs of
# run route-r31, -2.784 and -1.541 ns); masked at the last net where it was
# inverted, the inv that turned it back drove six loads to a 0.76 ns slew
# (trial ECO of run route-r33).
proc mask_point {net centre} {
    set chain [mask_chain $net]
    set reach [ord::microns_to_dbu 300]
    set near {}
    foreach entry $chain {
        if {[distance [lindex $entry 2] $centre] <= $reach} {
            lappend near $entry
        }
    }
    if {$near eq {}} {
        set near [list [lindex $chain end]]
    }
    set choice ""
    foreach entry $near {
        if {![lindex $entry 1]} {
            set choice $entry
        }
    }
    if {$choice eq ""} {
        foreach entry [lrange $near 0 end] {
            if {$entry ne [lindex $chain end]} {
                set choice $entry
            }
        }
    }
    if {$choice eq ""} {
        set choice [lindex $near end]
    }
    return [lrange $choice 0 1]
}

# Change 1 takes the tiles placed for it beside the victim logic, the
# first of the tiles named spare_v_N, or else the grid tiles nearest the
# ends of the eligibility chains. On the even grid, its or4 drove eight
# nand4 gates in four tiles 200 um apart and took 3.2 ns (trial ECO of run
# signoff-s4's layout).
set beside {}
set grid {}
dict for {tile insts} $tiles {
    if {[string match spare_v_* $tile]} {
        lappend beside $tile
    } else {
        lappend grid $tile
    }
}
set eligible {}
for {set w 0} {$w < 8} {incr w} {
    lappend eligible [find_net "u_victim.eligible_way\[$w\]"]
}
set change1_tiles {}
for {set i 0} {$i < $::env(SPARE_CHANGE1_TILES)} {incr i} {
    if {"spare_v_$i" in $beside} {
        lappend change1_tiles spare_v_$i
    }
}
proc mean {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
if {[llength $change1_tiles] < 4} {
    set ends {}
    foreach net $eligible {
        lappend ends [lindex [lindex [mask_chain $net] end] 2]
    }
    set change1_tiles [nearest_tiles [mean $ends] 4 {}]
}
utl::info FLW 975 "change 1 uses tiles $change1_tiles"
set change1_centre [mean [lmap tile $change1_tiles {tile_centre $tile}]]

set points {}
set inversions {}
for {set w 0} {$w < 8} {incr w} {
    set net [lindex $eligible $w]
    lassign [mask_point $net $change1_centre] point inverted
    lappend points $point
    lappend inversions $inverted
    set steps [lmap entry [mask_chain $net] {
        format "%s%s" [[lindex $entry 0] getName] [expr {[lindex $entry 1] ? " (inverted)" : ""}]
    }]
    utl::info FLW 982 "way $w is masked on net [$point getName][expr {$inverted ? ", inverted" : ""}]; chain [join $steps {, }]"
}

# nand4 and nor4 pairs, matched so that the longest nor4-to-nand4 stub
# is as short as it can be: the nor4_2 output is the weakest of the change,
# and a greedy pairing left one 44 um stub at a 0.90 ns slew (trial ECO of
# run route-r33).
set nand4s {}
set nor4s {}
foreach tile $change1_tiles {
    foreach inst [dict get $tiles $tile] {
        set master [[$inst getMaster] getName]
        if {[string match *__nand4_* $master]} {
            lappend nand4s $inst
        } elseif {[string match *__nor4_* $master]} {
            lappend nor4s $inst
        }
    }
}

proc augment {nand4 nor4s limit} {
    foreach nor4 $nor4s {
        if {$nor4 in $::match_seen
            || [distance [inst_centre $nand4] [inst_centre $nor4]] > $limit} {
            continue
        }
        lappend ::match_seen $nor4
        if {![dict exists $::match_to $nor4]
            || [augment [dict get $::match_to $nor4] $nor4s $limit]} {
            dict set ::match_to $nor4 $nand4
            return 1
        }
    }
    return 0
}

proc match_pairs {nand4s nor4s limit} {
    set ::match_to [dict create]
    foreach nand4 $nand4s {
        set ::match_seen {}
        if {![augment $nand4 $nor4s $limit]} {
            return {}
        }
    }
    set pairs {}
    dict for {nor4 nand4} $::match_to {
        lappend pairs [list $nand4 $nor4]
    }
    return $pairs
}

set limits {}
foreach nand4 $nand4s {
    foreach nor4 $nor4s {
        lappend limits [distance [inst_centre $nand4] [inst_centre $nor4]]
    }
}
set ::pairs {}
foreach limit [lsort -integer -unique $limits] {
    set ::pairs [match_pairs $nand4s $nor4s $limit]
    if {[llength $::pairs] == [llength $nand4s]} {
        utl::info FLW 984 [format "nor4 to nand4 stubs of at most %.1f um" [ord::dbu_to_microns $limit]]
        break
    }
}

proc take_pair {point} {
    set best -1
    set best_distance 0
    set index 0
    foreach pair $::pairs {
        set d [distance $point [inst_centre [lindex $pair 0]]]
        if {$best < 0 || $d < $best_distance} {
            set best $index
            set best_distance $d
        }
        incr index
    }
    if {$best < 0} {
        utl::error FLW 983 "no free nand4 and nor4 pair in the tiles of change 1"
    }
    set pair [lindex $::pairs $best]
    set ::pairs [lreplace $::pairs $best $best]
    foreach inst $pair {
        lappend ::used [$inst getName]
        $inst setDoNotTouch false
    }
    return $pair
}

set requester_other [new_net eco1_requester_other]
set protected_points {}
for {set w 0} {$w < 8} {incr w} {
    set point [lindex $points $w]
    set masked [new_net "eco1_eligible_masked\[$w\]"]

    # The mask sits on the late path, at the centre of the mask point's
    # net: an and2 of the point and the nand4. Where the point carries the
    # eligibility inverted, an inv turns it for the and2 and another turns
    # the masked way back for the loads. An or4 of the point and the
    # protected flag was tried there and took 1.4 ns (trial ECO of run
    # route-r32).
    set centre [net_centre [list $point]]
    set inverted [lindex $inversions $w]
    set and2 [take and2 $centre $change1_tiles]
    move_loads $point $masked
    if {$inverted} {
        set turn_in [take inv [inst_centre $and2] $change1_tiles]
        set turn_out [take inv [inst_centre $and2] $change1_tiles]
        set upright [new_net "eco1_eligible_upright\[$w\]"]
        set result [new_net "eco1_masked_upright\[$w\]"]
        wire $turn_in A $point
        wire $turn_in Y $upright
        wire $and2 A $upright
        wire $and2 X $result
        wire $turn_out A $result
        wire $turn_out Y $masked
    } else {
        wire $and2 A $point
        wire $and2 X $masked
    }

    # The nor4 and nand4 of a way are a pair picked beforehand, the nor4's
    # output being the weakest (a 44 um stub reached a 0.96 ns slew, trial
    # ECO of run route-r32).
    lassign [take_pair [inst_centre $and2]] nand4 nor4
    set keep [new_net "eco1_way_kept\[$w\]"]
    wire $nand4 Y $keep
    wire $and2 B $keep
    wire $nand4 A $requester_other
    tap $nand4 C [find_net "u_victim.way_valid\[$w\]"]
    wire $nand4 D [tie_high $nand4]

    set owner_zero [new_net "eco1_owner_zero\[$w\]"]
    foreach pin {A B C D} bit {0 1 2 3} {
        tap $nor4 $pin [find_net "u_victim.way_owner\[[expr {4 * $w + $bit}]\]"]
    }
    wire $nor4 Y $owner_zero
    wire $nand4 B $owner_zero
    lappend protected_points [inst_centre $nand4]
}

set x 0
set y 0
foreach point $protected_points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
}
set or4 [take or4 [list [expr {$x / 8}] [expr {$y / 8}]] $change1_tiles]
foreach pin {A B C D} bit {0 1 2 3} {
    tap $or4 $pin [find_net "u_victim.request_function\[$bit\]"]
}
wire $or4 X $requester_other

# ------------------------------------------------------------------
# Change 2: QUOTA_EVICT, EVENT bit 3, write-1-to-clear
# ------------------------------------------------------------------

set evict_strobe [find_net u_victim.evict_strobe]
set quota_evict  [find_net u_victim.install_quota_evict]
set clear_pulse  [find_net u_regs.event_clear_pulse]
set write_bit    [find_net "u_regs.write_data\[3\]"]
set reserved     [find_net u_regs.event_reserved]

# The set term joins the eviction strobe, late from the victim priority,
# and the install's quota flag, formed beside the MSHRs across the tag row.
# Its and2 sits at the strobe's driver, and a buf_8 at the quota flag's
# driver drives the long way round the tag row to it. Without a repeater,
# the set term hung the crossing on a held nand4_4 or on the strobe's
# nor2_4, each over its capacitance limit (trial ECOs of run route-r31);
# an and2_4 as the repeater reached a 0.97 ns slew over 850 um (trial ECO
# of run route-r32). The other cells come from the grid tile nearest the register
# read path, since the flop drives that path.
set others {}
foreach tile $beside {
    if {$tile ni $change1_tiles} {
        lappend others $tile
    }
}
if {$others eq {}} {
    set others $grid
}
set change2_centre [net_centre [list $reserved]]
set change2_tile [nearest_tiles $change2_centre 1 [concat $change1_tiles $beside]]
utl::info FLW 976 "change 2 uses tile $change2_tile and tiles $others"

# The sticky bit's reset is the clk domain's, as on the other event bits.
set event_flop [[find_net "u_regs.event_bits\[0\]"] getFirstOutput]
set reset_net "NULL"
if {$event_flop != "NULL"} {
    set reset_pin [[$event_flop getInst] findITerm RESET_B]
    if {$reset_pin != "NULL"} {
        set reset_net [$reset_pin getNet]
    }
}
if {$reset_net == "NULL"} {
    utl::error FLW 977 "no reset net found on the flop of u_regs.event_bits\[0\]"
}

set flop [take sdfrtp $change2_centre $change2_tile]
set and2 [take and2 [net_centre [list $evict_strobe] 1] $others]
set repeater [take buf [net_centre [list $quota_evict] 1] $others]
utl::info FLW 981 "change 2's set term is [$and2 getName], its repeater [$repeater getName]"
set nand2 [take nand2 $change2_centre $change2_tile]
set a21oi [take a21oi $change2_centre $change2_tile]
set inv [take inv $change2_centre $change2_tile]

set quota_far [new_net eco2_quota_evict_far]
wire $repeater A $quota_evict
wire $repeater X $quota_far

set quota_set [new_net eco2_quota_set]
tap $and2 A $evict_strobe
wire $and2 B $quota_far
wire $and2 X $quota_set

set clear_n [new_net eco2_clear_n]
tap $nand2 A $clear_pulse
tap $nand2 B $write_bit
wire $nand2 Y $clear_n

set next_n [new_net eco2_next_n]
wire $a21oi A1 $reserved
wire $a21oi A2 $clear_n
wire $a21oi B1 $quota_set
wire $a21oi Y $next_n

set next [new_net eco2_next]
wire $inv A $next_n
wire $inv Y $next
wire $flop D $next
wire $flop RESET_B $reset_net

# The flop takes over event_reserved from its tie cell, and its scan
# loads join that net.
foreach iterm [$reserved getITerms] {
    if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch false
        $iterm disconnect
    }
}
set scan_net [[$flop findITerm Q] getNet]
if {$scan_net != "NULL"} {
    move_loads $scan_net $reserved
    [$flop findITerm Q] disconnect
    dict unset ::touched [$scan_net getName]
    odb::dbNet_destroy $scan_net
}
wire $flop Q $reserved

utl::info FLW 978 "A1 uses [llength $::used] spare cells: [lsort $::used]"

# ------------------------------------------------------------------
# Routing of the changed nets only
# ------------------------------------------------------------------

dict for {name flag} $::touched {
    set net [$block findNet $name]
    if {$net != "NULL" && [$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
utl::info FLW 979 "[dict size $::touched] nets routed again"

# Antennas on the changed nets are mended with metal alone: a diode or a
# repeater would be a new cell.
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/eco_a1_drc.rpt \
    -bridge_antennas -or_seed 1 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_a1_antennas.log

if {[cell_list] ne $a0_cells} {
    utl::error FLW 980 "cells were added, moved or resized by the ECO"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
