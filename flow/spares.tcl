# ------------------------------------------------------------------
# spares.tcl : spare tiles on an even grid and beside the victim logic
# ------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set core  [$block getCoreArea]

# ------------------------------------------------------------------
# Tile contents and count
# ------------------------------------------------------------------

# The grid tiles are placed after the first global placement, so that
# their flops join the scan chains. The tiles beside the victim logic
# follow the last global placement, where that logic has settled, and hold
# no flop.
set late [expr {[info exists ::spare_stage] && $::spare_stage eq "late"}]
set tile_names [expr {$late ? $::env(SPARE_LATE_TILE) : $::env(SPARE_TILE)}]
set tile_masters {}
foreach name $tile_names {
    set master [$db findMaster $name]
    if {$master == "NULL"} {
        utl::error FLW 931 "spare cell $name not found"
    }
    lappend tile_masters $master
}
set tie_master [$db findMaster [lindex $::env(SPARE_TIE) 0]]
set tie_pin    [lindex $::env(SPARE_TIE) 1]

proc master_area {master} {
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && [$master getType] != "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}
set tile_area [master_area $tie_master]
foreach master $tile_masters {
    set tile_area [expr {$tile_area + [master_area $master]}]
}
set tiles_needed [expr {int(ceil($cell_area * $::env(SPARE_AREA_PCT) / 100.0 / $tile_area))}]

# ------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------

# Row segments by their y, and the taps that already sit in them.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys     [lsort -integer [dict keys $rows]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set taken {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] == "CORE_WELLTAP" || [string match spare_* [$inst getName]]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# Soft blockages mark the SRAM channels, which stay free.
set keep_out {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc row_segment {rows y x1 x2} {
    if {![dict exists $rows $y]} {
        return {}
    }
    foreach segment [dict get $rows $y] {
        lassign $segment low high orient
        if {$x1 >= $low && $x2 <= $high} {
            return $segment
        }
    }
    return {}
}

proc overlaps {intervals x1 x2} {
    foreach interval $intervals {
        lassign $interval low high
        if {$x1 < $high && $x2 > $low} {
            return 1
        }
    }
    return 0
}

proc in_keep_out {keep_out x1 y1 x2 y2} {
    foreach box $keep_out {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
            return 1
        }
    }
    return 0
}

# Lay a tile out over two rows from (x, y): cells left to right,
# stepping over taps, the tie cell with a free site on each side.
proc plan_tile {x y} {
    upvar rows rows taken taken keep_out keep_out row_height row_height \
        site_width site_width tile_masters tile_masters tie_master tie_master
    set cells [concat [list $tie_master] $tile_masters]
    set half  [expr {([llength $cells] + 1) / 2}]
    set plan  {}
    foreach part [list [lrange $cells 0 [expr {$half - 1}]] [lrange $cells $half end]] \
            row_y [list $y [expr {$y + $row_height}]] {
        set cursor $x
        set used {}
        if {[dict exists $taken $row_y]} {
            set used [dict get $taken $row_y]
        }
        foreach master $part {
            set pad [expr {$master eq $tie_master ? $site_width : 0}]
            set width [expr {[$master getWidth] + 2 * $pad}]
            set tries 0
            while {[overlaps $used $cursor [expr {$cursor + $width}]]} {
                set cursor [expr {$cursor + $site_width}]
                if {[incr tries] > 200} {
                    return {}
                }
            }
            set segment [row_segment $rows $row_y $cursor [expr {$cursor + $width}]]
            if {$segment == {}
                || [in_keep_out $keep_out $cursor $row_y [expr {$cursor + $width}] [expr {$row_y + $row_height}]]} {
                return {}
            }
            lappend plan [list $master [expr {$cursor + $pad}] $row_y [lindex $segment 2]]
            set cursor [expr {$cursor + $width}]
        }
    }
    return $plan
}

# ------------------------------------------------------------------
# Tiles beside the victim logic
# ------------------------------------------------------------------

# Change 1 of the respin puts an and2 on each eligibility net, where that
# net reaches the victim priority (the last point of its buffer tree), fed
# by nor4, nand4 and or4 gates from the owner, valid and requester nets,
# whose drivers sit beside that logic. Its four tiles therefore sit at the
# centre of the eligibility nets' loads and the owner and valid nets'
# drivers. With the tiles at the eligibility nets' drivers above the tag
# row instead, every owner bit crossed the row to them (trial ECOs of run
# route-r31: -2.784 and -1.541 ns, 279 pins over the slew limit). On the
# even grid the four nearest tiles lay up to 200 um apart, and the or4 took
# 3.2 ns to reach its eight nand4 gates (trial ECO of run signoff-s4's
# layout). Change 2's set term joins the eviction strobe, late from the
# victim priority, and the install's quota flag, formed beside the MSHRs
# across the tag row; one tile sits at each driver, so that the set term
# is next to the strobe and the quota flag crosses the row from a strong
# spare gate of its own. These tiles hold stronger cells than the grid's:
# their and2 drives the eligibility loads or the long way to the event
# register, where a 1x gate reached a 2.6 ns slew (trial ECO of run
# route-r28).
proc pins_centre {block names {which all}} {
    set x 0
    set y 0
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net == "NULL"} {
            utl::error FLW 934 "net $name not found for the spare tiles beside the victim logic"
        }
        foreach iterm [$net getITerms] {
            set output [$iterm isOutputSignal]
            if {($which eq "drivers" && !$output) || ($which eq "loads" && $output)} {
                continue
            }
            lassign [[$iterm getInst] getLocation] ix iy
            incr x $ix
            incr y $iy
            incr count
        }
    }
    if {$count == 0} {
        utl::error FLW 937 "no $which of nets $names for the spare tiles beside the victim logic"
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc late_plans {centre count first} {
    upvar core core row_height row_height site_width site_width taken taken
    lassign $centre centre_x centre_y
    set step  [expr {20 * $site_width}]
    set plans {}

    # Nearest sites first, searched further out where a macro row lies over
    # the centre.
    foreach reach_um {200 400 800} {
        set reach [ord::microns_to_dbu $reach_um]
        set candidates {}
        for {set y [expr {$centre_y - $reach}]} {$y <= $centre_y + $reach} {incr y [expr {2 * $row_height}]} {
            set row_y [expr {[$core yMin] + int(($y - [$core yMin]) / $row_height) * $row_height}]
            for {set x [expr {$centre_x - $reach}]} {$x <= $centre_x + $reach} {incr x $step} {
                set site_x [expr {[$core xMin] + int(($x - [$core xMin]) / $site_width) * $site_width}]
                lappend candidates [list [expr {abs($site_x - $centre_x) + abs($row_y - $centre_y)}] $site_x $row_y]
            }
        }
        foreach candidate [lsort -integer -index 0 $candidates] {
            if {[llength $plans] >= $count} {
                break
            }
            lassign $candidate distance x y
            set plan [uplevel 1 [list plan_tile $x $y]]
            if {$plan == {}} {
                continue
            }
            lappend plans [list [expr {$first + [llength $plans]}] v $plan]
            foreach placement $plan {
                lassign $placement master px py orient
                dict lappend taken $py [list [expr {$px - $site_width}] [expr {$px + [$master getWidth] + $site_width}]]
            }
        }
        if {[llength $plans] >= $count} {
            break
        }
    }
    if {[llength $plans] < $count} {
        utl::error FLW 935 "room for [llength $plans] of $count spare tiles beside the victim logic"
    }
    return $plans
}

if {$late} {
    set eligible {}
    set sources {}
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend eligible "u_victim.eligible_way\[$bit\]"
        lappend sources "u_victim.way_valid\[$bit\]"
    }
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend sources "u_victim.way_owner\[$bit\]"
    }
    # The centre of the eligibility loads and of the owner and valid
    # drivers, each pin counted once
    lassign [pins_centre $block $eligible loads] lx ly
    lassign [pins_centre $block $sources drivers] sx sy
    set loads 0
    foreach name $eligible {
        foreach iterm [[$block findNet $name] getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
    }
    set drivers [llength $sources]
    set centre [list [expr {($lx * $loads + $sx * $drivers) / ($loads + $drivers)}] \
                    [expr {($ly * $loads + $sy * $drivers) / ($loads + $drivers)}]]
    set plans [late_plans $centre $::env(SPARE_CHANGE1_TILES) 0]
    foreach name {u_victim.evict_strobe u_victim.install_quota_evict} {
        set plans [concat $plans [late_plans [pins_centre $block [list $name] drivers] 1 [llength $plans]]]
    }
} else {
    # ------------------------------------------------------------------
    # Grid
    # ------------------------------------------------------------------

    # Start from a pitch that fits the tiles into the whole core and
    # tighten it until enough grid points land on free rows.
    set pitch [expr {sqrt(double([$core dx]) * [$core dy] / $tiles_needed)}]
    while {1} {
        set plans {}
        set columns [expr {int([$core dx] / $pitch)}]
        set lines   [expr {int([$core dy] / $pitch)}]
        set x_step  [expr {double([$core dx]) / $columns}]
        set y_step  [expr {double([$core dy]) / $lines}]
        for {set j 0} {$j < $lines} {incr j} {
            set y [expr {[$core yMin] + ($j + 0.5) * $y_step}]
            set row_index [expr {int(($y - [$core yMin]) / $row_height)}]
            set y [expr {[$core yMin] + $row_index * $row_height}]
            for {set i 0} {$i < $columns} {incr i} {
                set x [expr {[$core xMin] + ($i + 0.5) * $x_step}]
                set x [expr {[$core xMin] + int(($x - [$core xMin]) / $site_width) * $site_width}]
                set plan [plan_tile $x $y]
                if {$plan != {}} {
                    lappend plans [list $i $j $plan]
                }
            }
        }
        if {[llength $plans] >= $tiles_needed} {
            break
        }
        set pitch [expr {$pitch * 0.98}]
        if {$pitch < 4 * $row_height} {
            utl::error FLW 933 "room for [llength $plans] spare tiles only, $tiles_needed needed"
        }
    }
}

# ------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------

set clock_net   [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set spare_area 0.0
foreach tile $plans {
    lassign $tile i j plan
    set tile_name spare_${j}_${i}
    set tie_net  [odb::dbNet_create $block ${tile_name}_tie]
    set high_net [odb::dbNet_create $block ${tile_name}_tie_high]
    set index 0
    foreach placement $plan {
        lassign $placement master x y orient
        set inst [odb::dbInst_create $block $master ${tile_name}_[incr index]]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set spare_area [expr {$spare_area + [master_area $master]}]
        if {$master eq $tie_master} {
            [$inst findITerm $tie_pin] connect $tie_net
            [$inst findITerm $::env(SPARE_TIE_HIGH)] connect $high_net
            $inst setDoNotTouch true
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] != "INPUT"} {
                continue
            }
            # Active-low resets and sets are held inactive.
            switch [$mterm getName] {
                CLK     { $iterm connect $clock_net }
                SCE     { $iterm connect $scan_enable }
                SCD     { }
                RESET_B -
                SET_B   { $iterm connect $high_net }
                default { $iterm connect $tie_net }
            }
        }
        # The tree builder stops on a flop that it may not touch.
        if {![$master isSequential]} {
            $inst setDoNotTouch true
        }
    }
    $tie_net setDoNotTouch true
    $high_net setDoNotTouch true
}
global_connect

if {$late} {
    utl::info FLW 936 [format "%d spare tiles of %.1f um2 beside the victim logic, %.2f%% of %.0f um2 of cells" \
        [llength $plans] $tile_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
} else {
    utl::info FLW 932 [format "%d spare tiles of %.1f um2 on a %.0f um grid, %.2f%% of %.0f um2 of cells" \
        [llength $plans] $tile_area [ord::dbu_to_microns [expr {int($pitch)}]] \
        [expr {100.0 * $spare_area / $cell_area}] $cell_area]
}
