# ------------------------------------------------------------------
# route_eco.tcl : last design repair on the routed layout
# ------------------------------------------------------------------

# Until detailed routing the flow estimates wires with met1's resistance
# and capacitance per um and no cut resistance. On long nets that cross a
# macro row through its openings, the extraction with the kit's worst-case
# rules found up to 1.8 times the estimated capacitance, and the sign-off
# of the first layout of this flow had 6 pins up to 17% over the slew limit
# at the slow corner. The routed layout is therefore extracted here with
# those rules, repaired against the extracted wires, and only the nets that
# the repair changed are routed again.

# Extraction with the kit's worst-case rules and its typical cut
# resistances (the rcl1 and rcvia parameters of its resistor models). The
# technology's own cut resistances are put back afterwards.
proc eco_extract {} {
    set cuts {mcon rcl1 via rcvia via2 rcvia2 via3 rcvia3 via4 rcvia4}
    set values [dict create]
    set models [open $::env(ECO_CUT_MODELS)]
    foreach line [split [read $models] "\n"] {
        if {[regexp {^\+\s*(rc\w+)\s*=\s*([0-9.eE+-]+)} $line -> name value]} {
            dict set values $name $value
        }
    }
    close $models
    set saved [dict create]
    foreach {layer param} $cuts {
        if {![dict exists $values $param]} {
            utl::error FLW 911 "cut resistance $param missing from $::env(ECO_CUT_MODELS)"
        }
        set cut [[ord::get_db_tech] findLayer $layer]
        dict set saved $layer [$cut getResistance]
        $cut setResistance [dict get $values $param]
    }
    set spef [file join $::env(RESULTS_DIR) 5_2_route_eco.spef]
    if {[info exists ::env(ECO_RCX_SCRIPT)] && $::env(ECO_RCX_SCRIPT) ne ""} {
        eco_extract_open $spef $values $cuts
        dict for {layer ohms} $saved {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        }
        read_spef $spef
        return
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(WORST_RCX_RULES)
    dict for {layer ohms} $saved {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    # Timing sees the extracted wires once they are read back.
    write_spef $spef
    read_spef $spef
}

# The same rules and cut resistances in OpenROAD's extractor, on the
# routed DEF. The router's own extractor read up to 1.85 times the sign-off
# extraction's capacitance on single nets with the same rules, and the
# routed repair of B0 then left an input buffer 4% over its slew limit
# (runs/gap-1.rst).
proc eco_extract_open {spef values cuts} {
    set def [file join $::env(RESULTS_DIR) 5_2_route_eco.def]
    write_def $def
    set ::env(ECO_RCX_DEF) $def
    set ::env(ECO_RCX_SPEF) $spef
    set ::env(ECO_RCX_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
    set ::env(ECO_RCX_CUTS) [concat {*}[lmap {layer param} $cuts {list $layer [dict get $values $param]}]]
    exec $::env(ECO_RCX_EXE) -no_splash -no_init -threads $::env(NUM_CORES) -exit $::env(ECO_RCX_SCRIPT) \
        > [file join $::env(LOG_DIR) 5_2_route_rcx.log] 2>@1
    file delete $def
}

proc eco_slew_violations {} {
    return [sta::max_slew_violation_count]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
            [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [list PIN [$bterm getName]]
    }
    return [lsort $pins]
}

# ------------------------------------------------------------------
# The victim loop's reserve
# ------------------------------------------------------------------

# The victim loop must keep VICTIM_RESERVE of setup slack in A0, so that
# the respin's change 1 fits (Map Cache Specification, section 13.1).
# Its capture registers, the occupancy counters and at-quota flags, get
# that much more setup uncertainty for one setup repair, so the repair
# works on the loop's paths alone until they keep the reserve, and the
# uncertainty is taken off again. Three endpoints of run route-r33 kept
# 1.352 to 1.479 ns, one of them through a 0.35 ns slew buffer on its
# data pin.
proc loop_repair {} {
    set clocks [get_pins -quiet -of_objects [get_cells -quiet {u_victim.count* u_victim.at_q*}] \
        -filter "lib_pin_name==CLK"]
    if {[llength $clocks] == 0} {
        utl::error FLW 914 "no clock pins of the victim loop's registers found"
    }
    set ends [get_pins -of_objects [get_cells {u_victim.count* u_victim.at_q*}] -filter "lib_pin_name==D"]
    set before [sta::worst_slack_cmd max]
    set loop_before [get_property [lindex [find_timing_paths -to $ends -path_delay max] 0] slack]
    # A pin's uncertainty may take the clock's place rather than add to
    # it, so the shift is measured and the setting corrected once.
    set extra [expr {$::env(VICTIM_RESERVE) - $::env(ECO_SETUP_MARGIN)}]
    set_clock_uncertainty -setup $extra $clocks
    set shift [expr {$loop_before - [get_property [lindex [find_timing_paths -to $ends -path_delay max] 0] slack]}]
    set_clock_uncertainty -setup [expr {2 * $extra - $shift}] $clocks
    set shifted [get_property [lindex [find_timing_paths -to $ends -path_delay max] 0] slack]
    utl::info FLW 916 [format "victim loop seen at %.3f ns with its reserve as uncertainty" $shifted]
    # A second pass starts from the first's result, with its prices
    # reset: in run route-r34 one pass left the loop at 1.408 ns by the
    # flow's extraction (1.496 ns by sign-off's).
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
    unset_clock_uncertainty -setup $clocks
    set loop_after [get_property [lindex [find_timing_paths -to $ends -path_delay max] 0] slack]
    utl::info FLW 915 [format "victim loop %.3f ns before its repair, %.3f ns after (reserve %.2f ns); worst setup %.3f ns before" \
        $loop_before $loop_after $::env(VICTIM_RESERVE) $before]
}

# ------------------------------------------------------------------
# One round: repair, legalize the new and resized cells with the others
# held, then route the changed nets again
# ------------------------------------------------------------------

# Every cell's master and every net's pins, so that an edit's changes can
# be found afterwards
proc eco_snapshot {} {
    set block [ord::get_db_block]
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    set before [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set before [$net getName] [net_pins $net]
        }
    }
    return [list $masters $before]
}

# New and resized cells are legalized; the others stay where they are.
# The nets whose pins changed are then routed again, inside the global
# router's incremental session that the edit opened, with the detailed
# router's further options route_args.
proc eco_place_route {snapshot label {route_args {}}} {
    lassign $snapshot masters before
    set block [ord::get_db_block]
    set held {}
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        if {[[$inst getMaster] getName] ne [dict get $masters $name]} {
            incr resized
            continue
        }
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    source [file join $::eco_dir padding.tcl]
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    set changed 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr changed
        }
    }
    set added [expr {[llength [$block getInsts]] - [dict size $masters]}]
    utl::info FLW 910 "$label: $added cells added,\
        $resized resized, $changed nets routed again"

    global_route -end_incremental
    detailed_route {*}$::all_args {*}$route_args
}

proc eco_round {round} {
    set snapshot [eco_snapshot]

    global_route -start_incremental
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)

    # The worst-case extraction also shortens a few setup paths: one FTL
    # request path into a tag macro's address missed by 90 ps in run
    # route-r29, where the estimate had met it.
    if {$round == 1} {
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
        if {$::env(VICTIM_RESERVE) > 0} {
            loop_repair
        }
    }

    eco_place_route $snapshot "routed-layout repair, round $round"
}

# Both modes hold scan_mode by case analysis, so timing gives its net no
# slew and no repair buffers it, while sign-off still judges the slew at
# its pins: the scan_mode fan-out to the reset bypass muxes came out at
# 0.88 ns after the first routed-layout repair. The repair therefore sees
# scan_mode free, and the constraint is put back afterwards.
unset_case_analysis [get_ports scan_mode]

# Clock nets are left to the tree, so while the repair runs their pins are
# held to the data limit, and the count below holds only what it can mend.
# The flow constraints' clock limit is put back at the end.
set_max_transition 0.75 -clock_path [all_clocks]

# Up to three rounds, each judged on a new extraction: a repaired net's
# new route can differ from the estimate of the repair. The first round
# runs even with no pin over the limit, since it repairs to the margin: in
# run signoff-s3 the flow's count was 0 and sign-off found 2 pins at 6%
# over.
set ::eco_dir [file dirname [info script]]
eco_extract
set misses [eco_slew_violations]
utl::info FLW 912 "routed-layout repair: $misses pins over the slew limit before"
set round 0
while {($round == 0 || $misses > 0) && $round < 3} {
    incr round
    eco_round $round
    eco_extract
    set misses [eco_slew_violations]
    utl::info FLW 913 "routed-layout repair, round $round: $misses pins over the slew limit after"
}
if {$misses > 0} {
    report_check_types -max_slew -violators
}
set_case_analysis 0 [get_ports scan_mode]
set_max_transition 0.15 -clock_path [all_clocks]

# Where the level finishes a clock tree on the routed layout (B0's
# clock_finish.tcl), its cells are resized on the last extraction, with
# the modes' own constraints, and only their nets are routed again.
if {[info exists ::env(ROUTE_CLOCK_TCL)] && $::env(ROUTE_CLOCK_TCL) ne ""} {
    source $::env(ROUTE_CLOCK_TCL)
    # The layout before the finish is kept with its extraction, as a worse
    # input for the clock report's spread limit.
    file copy -force [file join $::env(RESULTS_DIR) 5_2_route_eco.spef] \
        [file join $::env(RESULTS_DIR) 5_2_route_unfinished.spef]
    write_db [file join $::env(RESULTS_DIR) 5_2_route_unfinished.odb]
    set misses [eco_slew_violations]
    # The steps are found on the extraction, then made again inside the
    # global router's incremental session: a cell moved inside it loses its
    # nets' extracted parasitics.
    clock_finish::run $::env(CLOCK_MAIN) $::env(CLOCK_FINISH_ROUNDS)
    set steps [clock_finish::steps]
    clock_finish::restore
    set snapshot [eco_snapshot]
    global_route -start_incremental
    clock_finish::apply $steps
    # The finish adds no cell, so antennas on the nets routed again are
    # mended with metal alone.
    eco_place_route $snapshot "clock finish" -bridge_antennas
    eco_extract
    clock_finish::report $::env(CLOCK_MAIN) routed
    utl::info FLW 917 "clock finish: [eco_slew_violations] pins over the modes' slew limits after, $misses before"
}
