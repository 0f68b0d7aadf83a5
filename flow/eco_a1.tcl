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
# spare cell: the kept net itself or a net that a buffer of it drives. The
# kept nets are large, and a branch from their held drivers out to a tile
# broke the capacitance limit of the owner drivers (trial ECO of run
# route-r31).
proc buffer_tree {net} {
    set tree [list $net]
    set index 0
    while {$index < [llength $tree]} {
        set current [lindex $tree $index]
        incr index
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} {
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] != "NULL" && [$out getNet] ni $tree} {
                    lappend tree [$out getNet]
                }
            }
        }
    }
    return $tree
}

proc nearest_tap {net inst} {
    set point [inst_centre $inst]
    set best $net
    set best_distance -1
    foreach candidate [buffer_tree $net] {
        set driver [$candidate getFirstOutput]
        if {$driver == "NULL"} {
            continue
        }
        set d [distance $point [inst_centre [$driver getInst]]]
        if {$best_distance < 0 || $d < $best_distance} {
            set best $candidate
            set best_distance $d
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

set eligible {}
for {set w 0} {$w < 8} {incr w} {
    lappend eligible [find_net "u_victim.eligible_way\[$w\]"]
}
# The and2 of each way sits at the eligibility net's driver, so that the
# driver sees a short stub and the and2 drives the way to the loads, which
# can lie across the tag row.
set victim_centre [net_centre $eligible 1]

# Change 1 takes the tiles placed beside the victim logic. On the even grid
# instead, its or4 drove eight nand4 gates in four tiles 200 um apart and
# took 3.2 ns (trial ECO of run signoff-s4's layout).
set beside {}
set grid {}
dict for {tile insts} $tiles {
    if {[string match spare_v_* $tile]} {
        lappend beside $tile
    } else {
        lappend grid $tile
    }
}
if {[llength $beside] >= 4} {
    set change1_tiles [nearest_tiles $victim_centre 4 $grid]
} else {
    set change1_tiles [nearest_tiles $victim_centre 4 {}]
}
utl::info FLW 975 "change 1 uses tiles $change1_tiles"

set requester_other [new_net eco1_requester_other]
set protected_points {}
for {set w 0} {$w < 8} {incr w} {
    set eligible_net [lindex $eligible $w]
    set masked [new_net "eco1_eligible_masked\[$w\]"]

    # The and2 sits on the late path, nearest to the eligibility net.
    set and2 [take and2 [net_centre [list $eligible_net] 1] $change1_tiles]
    move_loads $eligible_net $masked
    wire $and2 A $eligible_net
    wire $and2 X $masked

    set nand4 [take nand4 [inst_centre $and2] $change1_tiles]
    set keep [new_net "eco1_way_kept\[$w\]"]
    wire $nand4 Y $keep
    wire $and2 B $keep
    wire $nand4 A $requester_other
    tap $nand4 C [find_net "u_victim.way_valid\[$w\]"]
    wire $nand4 D [tie_high $nand4]

    set nor4 [take nor4 [inst_centre $nand4] $change1_tiles]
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

# The flop drives the register read path, a spare flop of 1x drive, so the
# grid tile nearest that path is taken. The set term sits at the eviction
# strobe's driver, which already carries the eviction counter's enable; the
# install's quota flag has no other load, so its driver takes the long way.
# Between the two drivers, the tag row leaves no room, and a tile at its
# edge broke the strobe driver's capacitance limit (trial ECO of run
# route-r31).
set change2_centre [net_centre [list $reserved]]
set change2_tile [nearest_tiles $change2_centre 1 [concat $change1_tiles $beside]]
set quota_centre [net_centre [list $evict_strobe] 1]
set quota_tile [lsearch -all -inline -not -exact [dict keys $tiles] $change2_tile]
foreach tile $change1_tiles {
    set quota_tile [lsearch -all -inline -not -exact $quota_tile $tile]
}
utl::info FLW 976 "change 2 uses tile $change2_tile"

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
set and2 [take and2 $quota_centre $quota_tile]
utl::info FLW 981 "change 2's set term is [$and2 getName]"
set nand2 [take nand2 $change2_centre $change2_tile]
set a21oi [take a21oi $change2_centre $change2_tile]
set inv [take inv $change2_centre $change2_tile]

set quota_set [new_net eco2_quota_set]
tap $and2 A $evict_strobe
wire $and2 B $quota_evict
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
