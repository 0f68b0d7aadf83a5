# ------------------------------------------------------------------
# cell_classes.tcl : cells that each flow step adds, by class
# ------------------------------------------------------------------

# Only one database can be read in a run, so the script runs once for
# each stage (CELL_STAGE, CELL_DB), writing the stage's cell list into
# CELL_DIR, and once more with CELL_SUMMARY set to compare the lists.

set stages      {place cts grt route final}
set step_names  {place placement cts tree grt {global route} route {detailed route} final final}
set dir         $::env(CELL_DIR)
set design      [expr {[info exists ::env(CELL_DESIGN)] ? $::env(CELL_DESIGN) : "mapcache"}]
set clocks      [expr {[info exists ::env(CELL_CLOCKS)] ? $::env(CELL_CLOCKS) : "clk pclk dclk"}]

set buffer_pattern   {__(clk)?(buf|bufbuf|dlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$}
set inverter_pattern {__(clk)?(inv|invlp|bufinv)_\d+$}

proc fail {message} {
    puts "cell_classes: FAIL $message"
    exit 1
}

proc is_buffer {master} {
    return [regexp $::buffer_pattern [$master getName]]
}

proc is_repeater {master} {
    return [expr {[regexp $::buffer_pattern [$master getName]] || [regexp $::inverter_pattern [$master getName]]}]
}

proc is_diode {master} {
    return [expr {[$master getType] eq "CORE_ANTENNACELL" || [string match *__diode_* [$master getName]]}]
}

# Input pins on a net, diodes left out
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_diode [[$iterm getInst] getMaster]]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# ------------------------------------------------------------------
# Hold buffer mode
# ------------------------------------------------------------------

# The fan-out is followed through buffers to the pins that end it. A
# scan data pin, or the data pin of a lockup latch between two chain
# segments, is a shift-mode end; every other pin or port is functional.
proc hold_mode {inst} {
    set shift 0
    set functional 0
    set nets [output_nets $inst]
    set visited 0
    while {[llength $nets] > 0 && $visited < 1000} {
        set nets [lassign $nets net]
        incr visited
        if {[llength [$net getBTerms]] > 0} {
            incr functional
        }
        foreach iterm [net_loads $net] {
            set load [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_buffer [$load getMaster]]} {
                lappend nets {*}[output_nets $load]
            } elseif {$pin eq "SCD" || ($pin eq "D" && [string match scan_lockup* [$load getName]])} {
                incr shift
            } else {
                incr functional
            }
        }
    }
    if {$shift > 0 && $functional == 0} {
        return shift
    } elseif {$shift > 0} {
        return mixed
    }
    return functional
}

# ------------------------------------------------------------------
# Clock tree walk
# ------------------------------------------------------------------

proc tree_cell_kind {master} {
    if {[$master findMTerm GCLK] ne "NULL"} {
        return gate
    } elseif {[regexp {__(clk)?(dlybuf|dlygate|dlymetal)} [$master getName]]} {
        return delay
    } elseif {[regexp $::inverter_pattern [$master getName]]} {
        return inverter
    } elseif {[is_buffer $master]} {
        return buffer
    }
    return ""
}

proc tree_origin {name} {
    if {[regexp {^(clkbuf|clkinv|clkload)_} $name]} {
        return builder
    } elseif {[regexp {^[a-z]+_delay\d+$|^[a-z]+_(trunk|branch|region|tap|gated|leaf)_\d+$|^clock_trim_\d+$} $name]} {
        return flow
    }
    return other
}

proc distance {from to} {
    set a [$from getBBox]
    set b [$to getBBox]
    return [expr {abs(([$a xMin] + [$a xMax]) / 2 - ([$b xMin] + [$b xMax]) / 2)
                  + abs(([$a yMin] + [$a yMax]) / 2 - ([$b yMin] + [$b yMax]) / 2)}]
}

proc load_count {inst} {
    set count 0
    foreach output [output_nets $inst] {
        incr count [llength [net_loads $output]]
    }
    return $count
}

# The walk goes by stages: a buffer, a gate, or a builder inverter
# together with the one builder inverter that it drives. Such a pair is
# the builder's buffer, so its first inverter's single load is no
# padding. A stage with a single load below the first branching is
# padding, and consecutive padding stages make a chain. Each cell is
# written with its level (cells from the port to it, itself included),
# its own loads, its stage's loads, its place in a padding chain, and
# for a single-load stage the distance in um to that load.
proc walk_tree {clock out} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $clock] getNet]
    set stack [list [list $net 0 0 0]]
    while {[llength $stack] > 0} {
        set stack [lassign $stack item]
        lassign $item net level branched chain
        set loads [net_loads $net]
        if {[llength $loads] > 1} {
            set branched 1
        }
        foreach iterm $loads {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set kind [tree_cell_kind $master]
            if {$kind eq ""} {
                if {[$master isBlock]} {
                    set sink macro
                } elseif {[$master findMTerm CLK] ne "NULL" && [$master isSequential]} {
                    set sink flop
                } elseif {[$master isSequential]} {
                    set sink latch
                } else {
                    set sink other
                }
                puts $out [list sink $clock [$inst getName] [$master getName] $sink $level \
                    [[$iterm getMTerm] getName]]
                continue
            }

            set stage [list $inst]
            set origin [tree_origin [$inst getName]]
            if {$kind eq "inverter" && $origin eq "builder" && [load_count $inst] == 1} {
                set next [[lindex [net_loads [lindex [output_nets $inst] 0]] 0] getInst]
                if {[tree_cell_kind [$next getMaster]] eq "inverter" && [tree_origin [$next getName]] eq "builder"} {
                    lappend stage $next
                }
            }
            set last [lindex $stage end]
            set stage_loads [load_count $last]
            set reach ""
            if {$stage_loads == 1} {
                set load [[lindex [net_loads [lindex [output_nets $last] 0]] 0] getInst]
                set reach [format %.1f [ord::dbu_to_microns [distance $last $load]]]
            }
            set padding [expr {$branched && $stage_loads == 1 && $origin eq "builder" && $kind in {buffer inverter}}]
            set position [expr {$padding ? $chain : 0}]
            foreach cell $stage {
                if {$padding} {
                    incr position
                }
                puts $out [list cell $clock [$cell getName] [[$cell getMaster] getName] \
                    [tree_cell_kind [$cell getMaster]] [tree_origin [$cell getName]] \
                    [expr {$level + [lsearch $stage $cell] + 1}] [load_count $cell] $stage_loads $branched $position $reach]
            }
            foreach output [output_nets $last] {
                lappend stack [list $output [expr {$level + [llength $stage]}] $branched $position]
            }
        }
    }
}

# ------------------------------------------------------------------
# Stage run: one database
# ------------------------------------------------------------------

proc stage_run {stage database} {
    if {![file isfile $database] || ![file readable $database]} {
        fail "$stage: no database $database"
    }
    if {[catch {read_db $database} message]} {
        fail "$stage: $database is not a readable database ($message)"
    }
    set block [ord::get_db_block]
    if {$block eq "NULL" || [$block getName] ne $::design} {
        fail "$stage: $database holds no $::design block"
    }

    # Placement status
    set unplaced 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            incr unplaced
        }
    }
    if {$unplaced > 0} {
        fail "$stage: $unplaced cells unplaced in $database"
    }

    # The placed database has ideal clocks, every later one a tree on
    # every clock, so that a database given for the wrong stage fails.
    foreach clock $::clocks {
        set bterm [$block findBTerm $clock]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            fail "$stage: no $clock port net in $database"
        }
        set repeaters 0
        set loads [net_loads [$bterm getNet]]
        foreach iterm $loads {
            if {[is_repeater [[$iterm getInst] getMaster]]} {
                incr repeaters
            }
        }
        set tree [expr {[llength $loads] > 0 && $repeaters == [llength $loads]}]
        if {$stage eq "place" && $tree} {
            fail "$stage: $clock has a clock tree in $database, which is not a placed database"
        }
        if {$stage ne "place" && !$tree} {
            fail "$stage: $clock has no clock tree in $database"
        }
    }

    # Detailed routes from the route stage on
    if {$stage in {route final}} {
        set unrouted 0
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
                continue
            }
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                incr unrouted
            }
        }
        if {$unrouted > 0} {
            fail "$stage: $unrouted signal nets without a detailed route in $database"
        }
    }

    # Cell list
    set out [open [file join $::dir $stage.cells.part] w]
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$inst getName]
        set mode ""
        if {[regexp {^hold\d+$} $name]} {
            set mode [hold_mode $inst]
        }
        puts $out [list $name [$master getName] [expr {[$master getWidth] * [$master getHeight]}] \
            [$master getType] $mode]
        incr count
    }
    puts $out [list end $stage $count [$block getDbUnitsPerMicron] $database]
    close $out
    file rename -force [file join $::dir $stage.cells.part] [file join $::dir $stage.cells]

    if {[info exists ::env(CELL_TREE)] && $::env(CELL_TREE)} {
        set out [open [file join $::dir $stage.tree.part] w]
        foreach clock $::clocks {
            walk_tree $clock $out
        }
        puts $out [list end $stage]
        close $out
        file rename -force [file join $::dir $stage.tree.part] [file join $::dir $stage.tree]
    }
    puts "cell_classes: $stage $count cells from $database"
}

# ------------------------------------------------------------------
# Summary: classes
# ------------------------------------------------------------------

set class_order {
    logic      "netlist logic"
    tie        "tie cells"
    macro      "macros"
    spare      "spare cells"
    tap        "taps"
    fill       "fill and decap"
    port       "port buffers"
    slew       "slew and capacitance repair"
    setup      "setup repair"
    hold_shift "hold buffers, shift mode"
    hold_func  "hold buffers, functional"
    tree       "clock tree buffers and inverters"
    delay      "clock delay cells"
    antenna    "antenna repair"
    routed     "routed-layout repair"
    other      "others (unclassified)"
}

# The class follows from the name that the step gives a cell, from its
# master, and from the stage where the cell first appears. Antenna cells
# keep their own class wherever they appear, since the detailed router
# repairs antennas too; the routed-layout repair is the rest of what
# first appears after detailed routing.
proc cell_class {name master type first mode} {
    if {$type eq "BLOCK"} {
        return macro
    } elseif {$type eq "CORE_WELLTAP" || [string match *__tapvpwrvgnd_* $master]} {
        return tap
    } elseif {$type eq "CORE_SPACER" || [regexp {__(fill|decap)_\d+$} $master] || [string match FILLER_* $name]} {
        return fill
    } elseif {[string match spare_* $name]} {
        return spare
    } elseif {$type eq "CORE_ANTENNACELL" || [string match *__diode_* $master]
              || [regexp {^(ANTENNA_|antbuf\d|antload\d)} $name]} {
        return antenna
    } elseif {[regexp {^[a-z]+_delay\d+$|^clock_trim_\d+$} $name]} {
        return delay
    } elseif {[regexp {^(clkbuf|clkinv|clkload)_|^[a-z]+_(trunk|branch|region|tap|gated|leaf)_\d+$} $name]} {
        return tree
    } elseif {[regexp {^hold\d+$} $name]} {
        return [expr {$mode eq "shift" ? "hold_shift" : "hold_func"}]
    } elseif {$first eq "route"} {
        return routed
    } elseif {[regexp {^(rebuffer|remap|split|clone)\d+$} $name]} {
        return setup
    } elseif {[regexp {^(load_slew|max_cap|wire)\d+$} $name]} {
        return slew
    } elseif {[regexp {^(input|output)\d+$} $name]} {
        return port
    } elseif {[string match *__conb_* $master]} {
        return tie
    } elseif {$first eq "place" && ([regexp {^_\d+_$} $name] || [string first . $name] > 0
              || [regexp {^scan_lockup_\d+$} $name])} {
        return logic
    }
    return other
}

proc read_cells {stage} {
    set path [file join $::dir $stage.cells]
    if {![file isfile $path]} {
        fail "summary: no cell list of stage $stage ($path)"
    }
    set cells [dict create]
    set file [open $path]
    set ended 0
    while {[gets $file line] >= 0} {
        if {[lindex $line 0] eq "end"} {
            lassign $line - - count dbu database
            set ended 1
            break
        }
        lassign $line name master area type mode
        dict set cells $name [list $master $area $type $mode]
    }
    close $file
    if {!$ended || $count != [dict size $cells]} {
        fail "summary: cell list of stage $stage is cut short or repeats names"
    }
    return [list $cells $dbu $database]
}

proc area_um2 {dbu_area} {
    return [expr {double($dbu_area) / ($::dbu * $::dbu)}]
}

proc tally {class stage key value} {
    incr ::figure($class,$stage,$key) $value
}

# One class's figure, or the sum over all classes for "total"
proc class_sum {class stage key} {
    if {$class ne "total"} {
        return $::figure($class,$stage,$key)
    }
    set sum 0
    foreach {name label} $::class_order {
        incr sum $::figure($name,$stage,$key)
    }
    return $sum
}

proc signed {value} {
    if {$value == 0} {
        return ""
    }
    return [format %+d $value]
}

proc signed_area {value} {
    if {abs($value) < 0.05} {
        return ""
    }
    return [format %+.1f $value]
}

proc summary {} {
    set steps [lrange $::stages 1 end]

    # Cell lists, and the stage where each cell first appears
    set first [dict create]
    set dbu 0
    foreach stage $::stages {
        lassign [read_cells $stage] cells stage_dbu database
        if {$dbu != 0 && $stage_dbu != $dbu} {
            fail "summary: $stage has $stage_dbu database units per um, $dbu before"
        }
        set dbu $stage_dbu
        dict set lists $stage $cells
        dict set databases $stage $database
        dict for {name record} $cells {
            if {![dict exists $first $name]} {
                dict set first $name [list $stage [lindex $record 3]]
            }
        }
    }
    set ::dbu $dbu

    set class_of [dict create]
    dict for {name origin} $first {
        lassign $origin stage mode
        foreach record_stage $::stages {
            if {[dict exists $lists $record_stage $name]} {
                lassign [dict get $lists $record_stage $name] master area type
                break
            }
        }
        dict set class_of $name [cell_class $name $master $type $stage $mode]
    }

    # Counts and areas present at each stage, added, removed and resized
    # by each step, per class
    foreach {class label} $::class_order {
        foreach stage $::stages {
            foreach key {count area added added_area removed removed_area resized resized_area} {
                set ::figure($class,$stage,$key) 0
            }
        }
    }
    set mixed_holds [dict create]
    foreach stage $::stages {
        dict for {name record} [dict get $lists $stage] {
            set class [dict get $class_of $name]
            tally $class $stage count 1
            tally $class $stage area [lindex $record 1]
        }
    }
    set previous place
    foreach stage $steps {
        set before [dict get $lists $previous]
        set after [dict get $lists $stage]
        dict for {name record} $after {
            set class [dict get $class_of $name]
            if {![dict exists $before $name]} {
                tally $class $stage added 1
                tally $class $stage added_area [lindex $record 1]
                if {[lindex $record 3] eq "mixed" && [lindex [dict get $first $name] 0] eq $stage} {
                    dict incr mixed_holds $stage 1
                }
            } elseif {[lindex [dict get $before $name] 0] ne [lindex $record 0]} {
                tally $class $stage resized 1
                tally $class $stage resized_area [expr {[lindex $record 1] - [lindex [dict get $before $name] 1]}]
            }
        }
        dict for {name record} $before {
            if {![dict exists $after $name]} {
                set class [dict get $class_of $name]
                tally $class $stage removed 1
                tally $class $stage removed_area [lindex $record 1]
            }
        }
        set previous $stage
    }

    # ------------------------------------------------------------------
    # Balance: the placed cells and every step's changes give the final
    # cells exactly, for each class, in count and in area
    # ------------------------------------------------------------------

    set failures {}
    foreach {class label} $::class_order {
        set count $::figure($class,place,count)
        set area $::figure($class,place,area)
        foreach stage $steps {
            set count [expr {$count + $::figure($class,$stage,added) - $::figure($class,$stage,removed)}]
            set area [expr {$area + $::figure($class,$stage,added_area) - $::figure($class,$stage,removed_area) \
                + $::figure($class,$stage,resized_area)}]
            if {$count != $::figure($class,$stage,count) || $area != $::figure($class,$stage,area)} {
                lappend failures "$label after $stage"
            }
        }
    }
    foreach stage $::stages {
        set sum 0
        foreach {class label} $::class_order {
            incr sum $::figure($class,$stage,count)
        }
        if {$sum != [dict size [dict get $lists $stage]]} {
            lappend failures "$stage: classes hold $sum cells of [dict size [dict get $lists $stage]]"
        }
    }

    # ------------------------------------------------------------------
    # Tables
    # ------------------------------------------------------------------

    set csv [open [file join $::dir cell_classes.csv] w]
    puts $csv "class,stage,count,area_um2,added,added_area_um2,removed,removed_area_um2,resized,resized_area_change_um2"
    foreach {class label} $::class_order {
        foreach stage $::stages {
            set row {}
            foreach key {count area added added_area removed removed_area resized resized_area} {
                set value $::figure($class,$stage,$key)
                if {[string match *area $key]} {
                    set value [format %.4f [area_um2 $value]]
                }
                lappend row $value
            }
            puts $csv [join [concat $class $stage $row] ,]
        }
    }
    close $csv

    set text [open [file join $::dir cell_classes.txt] w]
    puts $text "Stage databases"
    foreach stage $::stages {
        puts $text [format "  %-6s %s" $stage [dict get $databases $stage]]
    }

    puts $text "\nSteps: cells added, removed and resized, and the cells present after each"
    puts $text [format "%-16s %7s %10s %8s %10s %8s %9s %8s %10s" step added um2 removed um2 resized "um2 chg" cells um2]
    puts $text [format "%-16s %7s %10s %8s %10s %8s %9s %8d %10.1f" placement "" "" "" "" "" "" \
        [class_sum total place count] [area_um2 [class_sum total place area]]]
    foreach stage $steps {
        set sums {}
        foreach key {added added_area removed removed_area resized resized_area count area} {
            dict set sums $key [class_sum total $stage $key]
        }
        puts $text [format "%-16s %7d %10.1f %8d %10.1f %8d %+9.1f %8d %10.1f" [dict get $::step_names $stage] \
            [dict get $sums added] [area_um2 [dict get $sums added_area]] \
            [dict get $sums removed] [area_um2 [dict get $sums removed_area]] \
            [dict get $sums resized] [area_um2 [dict get $sums resized_area]] \
            [dict get $sums count] [area_um2 [dict get $sums area]]]
    }

    # Counts: each step's additions and removals. Areas: each step's net
    # change, resized cells included, so that every row adds up.
    puts $text "\nCells by class: placed, added (+) and removed (-) by each step, final"
    set header [format "%-34s %10s" class placed]
    foreach stage $steps {
        append header [format " %15s" [dict get $::step_names $stage]]
    }
    puts $text "$header [format %10s final]"
    foreach {class label} [concat $::class_order {total total}] {
        set line [format "%-34s %10d" $label [class_sum $class place count]]
        foreach stage $steps {
            append line [format " %15s" [string trim "[signed [class_sum $class $stage added]]\
                [signed [expr {-[class_sum $class $stage removed]}]]"]]
        }
        puts $text "$line [format %10d [class_sum $class final count]]"
    }

    puts $text "\nArea by class in um2: placed, change by each step (added, removed and resized), final"
    puts $text "$header [format %10s final]"
    foreach {class label} [concat $::class_order {total total}] {
        set line [format "%-34s %10.1f" $label [area_um2 [class_sum $class place area]]]
        foreach stage $steps {
            set change [expr {[class_sum $class $stage added_area] - [class_sum $class $stage removed_area]\
                + [class_sum $class $stage resized_area]}]
            append line [format " %15s" [signed_area [area_um2 $change]]]
        }
        puts $text "$line [format %10.1f [area_um2 [class_sum $class final area]]]"
    }

    puts $text "\nResized cells by class: count and area change in um2"
    puts $text [format "%-34s %s" class [join [lmap stage $steps {format %20s [dict get $::step_names $stage]}] " "]]
    foreach {class label} $::class_order {
        set any 0
        set line [format "%-34s" $label]
        foreach stage $steps {
            set resized $::figure($class,$stage,resized)
            incr any $resized
            append line [format " %20s" [expr {$resized == 0 ? "" : [format "%d %+.1f" $resized \
                [area_um2 $::figure($class,$stage,resized_area)]]}]]
        }
        if {$any > 0} {
            puts $text $line
        }
    }

    # Standard cells: all but taps, fill, decap and macros
    set standard {}
    foreach stage {place final} {
        set count 0
        set area 0
        foreach {class label} $::class_order {
            if {$class ni {tap fill macro}} {
                incr count $::figure($class,$stage,count)
                incr area $::figure($class,$stage,area)
            }
        }
        lappend standard $count [area_um2 $area]
    }
    lassign $standard place_count place_area final_count final_area
    puts $text [format "\nStandard cells without taps, fill, decap and macros: placed %d (%.1f um2),\
        final %d (%.1f um2), %+.1f%% in count and %+.1f%% in area" $place_count $place_area \
        $final_count $final_area [expr {100.0 * ($final_count - $place_count) / $place_count}] \
        [expr {100.0 * ($final_area - $place_area) / $place_area}]]
    set mixed {}
    dict for {stage count} $mixed_holds {
        lappend mixed "[dict get $::step_names $stage] $count"
    }
    puts $text "Hold buffers that reach scan data pins and other pins alike (counted functional):\
        [expr {[llength $mixed] ? [join $mixed {, }] : "none"}]"

    # Every unclassified cell is listed
    set others {}
    dict for {name class} $class_of {
        if {$class eq "other"} {
            lassign [dict get $first $name] stage
            foreach record_stage $::stages {
                if {[dict exists $lists $record_stage $name]} {
                    set master [lindex [dict get $lists $record_stage $name] 0]
                    break
                }
            }
            lappend others [list $stage $name $master]
        }
    }
    puts $text "\nUnclassified cells: [llength $others]"
    foreach other [lsort -index 1 $others] {
        puts $text [format "  %-6s %-40s %s" {*}$other]
    }
    close $text

    tree_summary
    set text [open [file join $::dir cell_classes.txt]]
    puts [read $text]
    close $text
    if {[file exists [file join $::dir clock_tree.txt]]} {
        set text [open [file join $::dir clock_tree.txt]]
        puts [read $text]
        close $text
    }

    if {[llength $failures] > 0} {
        fail "totals do not add up: [join $failures {; }]"
    }
    puts [format "cell_classes: PASS placed %d cells, final %d, totals add up in %d classes and %d steps;\
        %d unclassified" [dict size [dict get $lists place]] [dict size [dict get $lists final]] \
        [expr {[llength $::class_order] / 2}] [llength $steps] [llength $others]]
}

# ------------------------------------------------------------------
# Summary: clock tree make-up in the final database
# ------------------------------------------------------------------

proc median {values} {
    set sorted [lsort -integer $values]
    set count [llength $sorted]
    if {$count % 2} {
        return [lindex $sorted [expr {$count / 2}]]
    }
    set sum [expr {[lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]}]
    return [expr {$sum % 2 ? $sum / 2.0 : $sum / 2}]
}

# A single-load stage this close to its load carries no wire worth the
# name, so it is there for its delay alone; further ones are mostly
# repeaters of long branches.
set padding_reach 25.0

proc tree_summary {} {
    set path [file join $::dir final.tree]
    if {![file isfile $path]} {
        fail "summary: no clock tree list of the final stage ($path)"
    }
    set file [open $path]
    set ended 0
    set master_counts [dict create]
    set cells [dict create]
    set sinks [dict create]
    while {[gets $file line] >= 0} {
        switch [lindex $line 0] {
            cell {
                lassign $line - clock name master kind origin level loads stage_loads branched position reach
                dict lappend cells $clock [list $kind $origin $loads $branched $position $reach]
                if {$kind ne "gate"} {
                    dict set master_counts $master $clock [expr {[dict exists $master_counts $master $clock] \
                        ? [dict get $master_counts $master $clock] + 1 : 1}]
                }
            }
            sink {
                lassign $line - clock name master kind level
                dict lappend sinks $clock $kind $level
            }
            end {
                set ended 1
            }
        }
    }
    close $file
    if {!$ended} {
        fail "summary: clock tree list is cut short"
    }

    set text [open [file join $::dir clock_tree.txt] w]
    set csv [open [file join $::dir clock_tree.csv] w]
    puts $csv "clock,item,value"
    puts $text "Clock tree buffers and inverters by master, final database"
    puts $text [format "%-36s %s" master [join [lmap clock $::clocks {format %7s $clock}] " "]]
    foreach master [lsort [dict keys $master_counts]] {
        set line [format "%-36s" $master]
        foreach clock $::clocks {
            set count [expr {[dict exists $master_counts $master $clock] ? [dict get $master_counts $master $clock] : 0}]
            append line [format " %7s" [expr {$count ? $count : ""}]]
            if {$count} {
                puts $csv "$clock,master $master,$count"
            }
        }
        puts $text $line
    }

    puts $text "\nTree make-up and levels (cells from the port to a flop, gates included)"
    set rows {
        buffers      "builder buffers"
        inverters    "builder inverters"
        flow_delay   "flow delay cells"
        gates        "clock gates"
        others       "other cells on the tree"
        trunk        "cells above the first branching"
        one_load     "cells with one load below the first branching"
        pair_heads   "  of which heads of inverter pairs that branch"
        padding      "padding cells (single-load stages there)"
        padding_buf  "  of which buffers"
        padding_inv  "  of which inverters"
        padding_near "  of which within @reach@ um of their load"
        chains       "padding chains"
        longest      "longest padding chain, cells"
        flops        "flops"
        level_min    "levels to flops, min"
        level_median "levels to flops, median"
        level_max    "levels to flops, max"
        macro_pins   "macro clock pins"
        macro_levels "levels to macro pins, min-max"
        latches      "latches and other sinks"
    }
    set rows [string map [list @reach@ [format %g $::padding_reach]] $rows]
    foreach clock $::clocks {
        set figures [dict create buffers 0 inverters 0 flow_delay 0 gates 0 others 0 one_load 0 pair_heads 0 \
            padding 0 padding_buf 0 padding_inv 0 padding_near 0 chains 0 longest 0 trunk 0]
        set clock_cells [expr {[dict exists $cells $clock] ? [dict get $cells $clock] : {}}]
        foreach cell $clock_cells {
            lassign $cell kind origin loads branched position reach
            if {$kind eq "gate"} {
                dict incr figures gates
            } elseif {$origin eq "flow"} {
                dict incr figures flow_delay
            } elseif {$origin eq "other"} {
                dict incr figures others
            } elseif {$kind eq "inverter"} {
                dict incr figures inverters
            } else {
                dict incr figures buffers
            }
            if {!$branched} {
                dict incr figures trunk
            }
            set one_load [expr {$branched && $loads == 1 && $origin eq "builder" && $kind in {buffer inverter}}]
            if {$one_load} {
                dict incr figures one_load
                if {$position == 0} {
                    dict incr figures pair_heads
                }
            }
            if {$position > 0} {
                dict incr figures padding
                dict incr figures [expr {$kind eq "inverter" ? "padding_inv" : "padding_buf"}]
                dict set figures longest [expr {max([dict get $figures longest], $position)}]
                if {$reach < $::padding_reach} {
                    dict incr figures padding_near
                }
            }
            if {$position == 1} {
                dict incr figures chains
            }
        }
        set flop_levels {}
        set macro_levels {}
        set latches 0
        foreach {kind level} [expr {[dict exists $sinks $clock] ? [dict get $sinks $clock] : {}}] {
            switch $kind {
                flop {lappend flop_levels $level}
                macro {lappend macro_levels $level}
                default {incr latches}
            }
        }
        if {[llength $flop_levels] == 0} {
            fail "summary: no flops found below the $clock port"
        }
        set flop_levels [lsort -integer $flop_levels]
        dict set figures flops [llength $flop_levels]
        dict set figures level_min [lindex $flop_levels 0]
        dict set figures level_median [median $flop_levels]
        dict set figures level_max [lindex $flop_levels end]
        dict set figures macro_pins [llength $macro_levels]
        set macro_levels [lsort -integer $macro_levels]
        dict set figures macro_levels [expr {[llength $macro_levels] ? "[lindex $macro_levels 0]-[lindex $macro_levels end]" : "-"}]
        dict set figures latches $latches
        dict set tree_figures $clock $figures
        foreach {key label} $rows {
            puts $csv "$clock,$key,[dict get $figures $key]"
        }
    }
    puts $text [format "%-52s %s" "" [join [lmap clock $::clocks {format %7s $clock}] " "]]
    foreach {key label} $rows {
        puts $text [format "%-52s %s" $label [join [lmap clock $::clocks {format %7s [dict get $tree_figures $clock $key]}] " "]]
    }
    close $csv
    close $text
}

# ------------------------------------------------------------------
# Run
# ------------------------------------------------------------------

if {[info exists ::env(CELL_SUMMARY)] && $::env(CELL_SUMMARY)} {
    summary
} else {
    set stage $::env(CELL_STAGE)
    if {$stage ni $stages} {
        fail "unknown stage $stage, not one of $stages"
    }
    stage_run $stage $::env(CELL_DB)
}
