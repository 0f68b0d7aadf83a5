# ------------------------------------------------------------------
# clock_trim.tcl : delay cells that balance the designed trees
# ------------------------------------------------------------------

# The units of balance are the tap buffers and clock gates, each with the
# leaves below it. Every unit is brought to the latest unit's mid arrival,
# fixed in the first round. Delay cells go in as high in the tree as the
# units below a cell allow, so that branches that are early as a whole
# share one chain. Each round times the clock again and adds cells for a
# share of what is left.

global block pad_cells pad_delays pads at_units routing_open

set block      [ord::get_db_block]
set pad_cells  [dict create fine [[ord::get_db] findMaster $::env(CLOCK_TRIM_CELL)] \
                            strong [[ord::get_db] findMaster $::env(CLOCK_TRIM_STRONG)] \
                            after [[ord::get_db] findMaster $::env(CLOCK_TRIM_AFTER)] \
                            coarse [[ord::get_db] findMaster $::env(CLOCK_TRIM_COARSE)]]
set pad_delays [dict create fine $::env(CLOCK_TRIM_DELAY) strong $::env(CLOCK_TRIM_DELAY) \
                            after $::env(CLOCK_TRIM_DELAY) \
                            coarse $::env(CLOCK_TRIM_COARSE_DELAY)]
set pads       0
set routing_open 0

proc plain {name} {
    return [string map {\\ ""} $name]
}

proc is_clock_cell {master} {
    return [expr {[regexp {__(clk)?(buf|inv|dlybuf\w*|dlygate\w*)_\d+$} [$master getName]] \
        || [$master findMTerm GCLK] ne "NULL"}]
}

proc is_unit {inst} {
    return [expr {[regexp {_tap_\d+$} [$inst getName]] || [[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
            return $iterm
        }
    }
    return NULL
}

# Clock cells on a net
proc children {net} {
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_clock_cell [[$iterm getInst] getMaster]]} {
            lappend found [$iterm getInst]
        }
    }
    return $found
}

# Register and macro clock pins below a net
proc sinks_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_clock_cell [$inst getMaster]]} {
            lappend found {*}[sinks_below [output_net $inst]]
        } else {
            lappend found [plain "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    return $found
}

# Units below a cell, the cell itself if it is one
proc units_below {inst} {
    if {[is_unit $inst]} {
        return [list $inst]
    }
    set found {}
    foreach child [children [output_net $inst]] {
        lappend found {*}[units_below $child]
    }
    return $found
}

proc arrivals {clock} {
    set table [dict create]
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            dict set table [plain [get_full_name $pin]] $arrival
        }
    }
    return $table
}

proc mid_arrival {table sinks} {
    set values {}
    foreach sink $sinks {
        if {[dict exists $table $sink]} {
            lappend values [dict get $table $sink]
        }
    }
    if {[llength $values] == 0} {
        return ""
    }
    set values [lsort -real $values]
    return [expr {([lindex $values 0] + [lindex $values end]) / 2.0}]
}

# A delay cell between an input pin and its net, placed beside the pin
proc pad_pin {iterm kind} {
    incr ::pads
    set net [$iterm getNet]

    # A weak delay cell ahead of a clock inverter, whose input is large,
    # gives a slow edge that the inverter then passes on.
    if {$kind eq "fine" && [regexp {__clkinv_} [[[$iterm getInst] getMaster] getName]]} {
        set kind strong
    }
    set inst [odb::dbInst_create $::block [dict get $::pad_cells $kind] clock_trim_$::pads]
    set output [odb::dbNet_create $::block clock_trim_net_$::pads]
    $output setSigType CLOCK
    $iterm disconnect
    $iterm connect $output
    foreach pin [$inst getITerms] {
        set mterm [$pin getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            $pin connect $net
        } else {
            $pin connect $output
        }
    }
    lassign [[$iterm getInst] getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Wires as global routing has them, where it has run: placement estimates
# put the long wires of the top at up to 1.5 times their routed delay.
proc trim_parasitics {} {
    if {$::env(CLOCK_TRIM_PARASITICS) eq "global_routing"} {
        if {$::routing_open} {
            global_route -end_incremental
        }
        estimate_parasitics -global_routing
        global_route -start_incremental
        set ::routing_open 1
    } else {
        estimate_parasitics -placement
    }
}

# Mean delay of each kind of delay cell placed so far
# A delay cell on a clock gate's output, placed beside the gate: it
# toggles only while the gate is open, where one ahead of the gate would
# toggle on every cycle.
proc pad_output {inst} {
    incr ::pads
    set gclk [output_net $inst]
    set loads {}
    foreach iterm [$gclk getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set pad [odb::dbInst_create $::block [dict get $::pad_cells after] clock_trim_$::pads]
    set output [odb::dbNet_create $::block clock_trim_net_$::pads]
    $output setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    foreach pin [$pad getITerms] {
        set mterm [$pin getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            $pin connect $gclk
        } else {
            $pin connect $output
        }
    }
    lassign [$inst getLocation] x y
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
}

proc measure_delays {} {
    foreach kind {fine strong after coarse} {
        set name [[dict get $::pad_cells $kind] getName]
        set sum 0.0
        set count 0
        for {set i 1} {$i <= $::pads} {incr i} {
            set inst [$::block findInst clock_trim_$i]
            if {[[$inst getMaster] getName] ne $name} {
                continue
            }
            set in [get_property [get_pins clock_trim_$i/A] arrival_max_rise]
            set out [get_property [get_pins clock_trim_$i/X] arrival_max_rise]
            if {[string is double -strict $in] && [string is double -strict $out]} {
                set sum [expr {$sum + $out - $in}]
                incr count
            }
        }
        if {$count > 0} {
            dict set ::pad_delays $kind [expr {$sum / $count}]
        }
    }
}

# A unit's own cell one size weaker
proc resize_unit {inst gap} {
    set name [[$inst getMaster] getName]
    foreach ladder $::env(CLOCK_TRIM_SIZES) {
        set cells [lmap cell $ladder {string cat sky130_fd_sc_hd__ $cell}]
        set index [lsearch -exact $cells $name]
        if {$index < 0} {
            continue
        }
        if {$gap > 0 && $index + 1 < [llength $cells]} {
            $inst swapMaster [[ord::get_db] findMaster [lindex $cells [expr {$index + 1}]]]
            return 1
        }
    }
    return 0
}

# Pads at a cell for the smallest gap of the units below it, less what the
# cells above have taken, then the same for each of its children.
proc place_pads {inst owed gaps} {
    if {!$::at_units && [is_unit $inst]} {
        return 0
    }
    set below [units_below $inst]
    set smallest ""
    foreach unit $below {
        if {[dict exists $gaps $unit]} {
            set gap [expr {[dict get $gaps $unit] - $owed}]
            if {$smallest eq "" || $gap < $smallest} {
                set smallest $gap
            }
        }
    }
    if {$smallest eq ""} {
        return 0
    }
    set coarse [dict get $::pad_delays coarse]
    set fine [dict get $::pad_delays fine]
    set long [expr {max(0, int(floor($smallest / $coarse)))}]
    set short [expr {max(0, int(floor(($smallest - $long * $coarse) / $fine + 0.4)))}]
    set added 0
    for {set i 0} {$i < $long} {incr i} {
        pad_pin [input_pin $inst] coarse
        incr added
    }
    set gate [expr {[is_unit $inst] && [[$inst getMaster] findMTerm GCLK] ne "NULL"}]
    for {set i 0} {$i < $short} {incr i} {
        if {$gate} {
            pad_output $inst
        } else {
            pad_pin [input_pin $inst] fine
        }
        incr added
    }
    set owed [expr {$owed + $long * $coarse + $short * $fine}]
    if {![is_unit $inst]} {
        foreach child [children [output_net $inst]] {
            incr added [place_pads $child $owed $gaps]
        }
    }
    return $added
}

foreach clock $::env(CLOCK_TOP_CLOCKS) {
    set roots [children [[$block findBTerm $clock] getNet]]
    set units {}
    foreach root $roots {
        lappend units {*}[units_below $root]
    }
    set unit_sinks [dict create]
    foreach unit $units {
        dict set unit_sinks $unit [sinks_below [output_net $unit]]
    }
    # Shared delay cells above the units, then the units' own cells
    # resized, then delay cells at the units for what sizing left.
    set target ""
    foreach phase {shared sizes units} {
        set ::at_units [expr {$phase eq "units"}]
        for {set round 0} {$round < $::env(CLOCK_TRIM_ROUNDS)} {incr round} {
            trim_parasitics
            measure_delays
            set table [arrivals $clock]
            set mids [dict create]
            dict for {unit sinks} $unit_sinks {
                set mid [mid_arrival $table $sinks]
                if {$mid ne ""} {
                    dict set mids $unit $mid
                }
            }
            if {$target eq ""} {
                set target [tcl::mathfunc::max {*}[dict values $mids]]
                if {[info exists ::main_target] && $::main_target > $target} {
                    set target $::main_target
                }
                if {![info exists ::main_target]} {
                    set ::main_target $target
                }
            }
            set added 0
            if {$phase eq "sizes" && $round >= 2} {
                break
            }
            if {$phase eq "sizes"} {
                dict for {unit mid} $mids {
                    set gap [expr {$target - $mid}]
                    if {$gap > $::env(CLOCK_TRIM_WINDOW)} {
                        incr added [resize_unit $unit $gap]
                    }
                }
            } else {
                # Each round fills a share of each gap, since a cell also
                # slows the one that it drives, by more than its own delay
                # shows.
                set gaps [dict map {unit mid} $mids {expr {$::env(CLOCK_TRIM_SHARE) * ($target - $mid)}}]
                foreach root $roots {
                    incr added [place_pads $root 0.0 $gaps]
                }
            }
            utl::info FLW 980 [format "clock trim: %s %s round %d, units %.3f to %.3f ns, %d changed" \
                $clock $phase $round [tcl::mathfunc::min {*}[dict values $mids]] \
                [tcl::mathfunc::max {*}[dict values $mids]] $added]
            if {$added == 0} {
                break
            }
        }
    }
    utl::info FLW 976 [format "clock trim: %s to %.3f ns, %d delay cells so far" $clock $target $::pads]
}
if {$routing_open} {
    global_route -end_incremental
    set routing_open 0
}
unset -nocomplain ::main_target

# The repairs that follow size every cell for slack and area, so the
# balanced trees are held from here on.
foreach inst [$block getInsts] {
    if {[regexp {_(trunk|branch|region|tap|gated|leaf)_\d+$|^clock_trim_\d+$} [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
