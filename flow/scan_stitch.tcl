# ------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by placement
# ------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

proc clock_pin {inst} {
    foreach name {CLK CLK_N GATE GATE_N} {
        set iterm [$inst findITerm $name]
        if {$iterm != "NULL"} {
            return $iterm
        }
    }
    return "NULL"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# Walk back from a clock pin through buffers, inverters and clock
# gates to the port. An odd number of inversions marks the falling edge.
proc clock_domain {inst} {
    set iterm [clock_pin $inst]
    set edge [expr {[string match "*_N" [[$iterm getMTerm] getName]] ? 1 : 0}]
    set net [$iterm getNet]
    for {set depth 0} {$net != "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] == "INPUT"} {
                return [expr {$edge ? "[$bterm getName]:fall" : [$bterm getName]}]
            }
        }
        set driver [driver_of $net]
        if {$driver == "NULL"} {
            break
        }
        set cell [$driver getInst]
        if {[$cell findITerm GCLK] != "NULL"} {
            set net [[$cell findITerm CLK] getNet]
            continue
        }
        set inputs {}
        foreach input [$cell getITerms] {
            if {[$input isInputSignal]} {
                lappend inputs $input
            }
        }
        if {[llength $inputs] != 1} {
            break
        }
        if {[string match "*inv*" [[$cell getMaster] getName]]} {
            set edge [expr {!$edge}]
        }
        set net [[lindex $inputs 0] getNet]
    }
    utl::error FLW 941 "[$inst getName]: clock does not trace back to a port"
}

# A synchronizer's first stage samples a constant (the reset release).
proc samples_constant {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} {
        return 1
    }
    if {[llength [$net getBTerms]] > 0} {
        return 0
    }
    set driver [driver_of $net]
    if {$driver == "NULL"} {
        return 1
    }
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
            return 0
        }
    }
    return 1
}

proc output_net {block inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net == "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# Remove a net that drives nothing, and its driver once that drives
# nothing either, back along the tie and buffer that held a scan output.
proc remove_dangling {net} {
    while {$net != "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
        }
        set driver [driver_of $net]
        odb::dbNet_destroy $net
        if {$driver == "NULL"} {
            return
        }
        set cell [$driver getInst]
        set inputs {}
        foreach iterm [$cell getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
                return
            }
            if {[$iterm isInputSignal]} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $cell
        set net [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
    }
}

# ------------------------------------------------------------------
# Scan flops by clock domain
# ------------------------------------------------------------------

set domains {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] != "NULL" && [$master findMTerm SCE] != "NULL"} {
        dict lappend domains [clock_domain $inst] $inst
    }
}
set total 0
dict for {domain flops} $domains {
    incr total [llength $flops]
    utl::info FLW 942 "$domain: [llength $flops] scan flops"
}

# Serpentine order within a domain, in strips across the die.
set strip [ord::microns_to_dbu 40]
proc serpentine_key {inst strip} {
    lassign [$inst getLocation] x y
    set band [expr {$y / $strip}]
    set along [expr {$band % 2 ? -$x : $x}]
    return [list $band $along]
}
proc by_key {a b} {
    foreach u [lindex $a 0] v [lindex $b 0] {
        if {$u != $v} {
            return [expr {$u < $v ? -1 : 1}]
        }
    }
    return 0
}

# Domains follow SCAN_DOMAIN_ORDER, and any other comes last.
set order {}
foreach domain [concat $::env(SCAN_DOMAIN_ORDER) [lsort [dict keys $domains]]] {
    if {[dict exists $domains $domain] && $domain ni $order} {
        lappend order $domain
    }
}

set sequence {}
foreach domain $order {
    set keyed [lmap inst [dict get $domains $domain] {list [serpentine_key $inst $strip] $inst $domain}]
    foreach item [lsort -command by_key $keyed] {
        lappend sequence [lrange $item 1 2]
    }
}

# ------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------

set chains $::env(SCAN_CHAINS)
set lockup_master [$db findMaster $::env(SCAN_LOCKUP)]
set scan_report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $scan_report [format "%-6s %7s %8s  %s" chain flops lockups domains]

for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last  [expr {($chain + 1) * $total / $chains - 1}]
    set links [lrange $sequence $first $last]

    # Move a synchronizer's first stage away from the chain end.
    set end [expr {[llength $links] - 1}]
    for {set k $end} {$k > 0 && [samples_constant [lindex $links $end 0]]} {incr k -1} {
        if {[lindex $links $k 1] eq [lindex $links $end 1] && ![samples_constant [lindex $links $k 0]]} {
            set swap [lindex $links $k]
            lset links $k [lindex $links $end]
            lset links $end $swap
        }
    }
    if {[samples_constant [lindex $links $end 0]]} {
        utl::error FLW 943 "chain $chain ends on a synchronizer"
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net == "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $net
    }
    set previous_domain [lindex $links 0 1]
    set previous_inst "NULL"
    set lockups 0
    set chain_domains [list $previous_domain]
    foreach link $links {
        lassign $link inst domain

        # Lockup latch, open while the launching clock is low
        if {$domain ne $previous_domain} {
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
            $latch setLocation {*}[$previous_inst getLocation]
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect [[clock_pin $previous_inst] getNet]
            set net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
            [$latch findITerm Q] connect $net
            lappend chain_domains $domain
            incr lockups
        }
        if {$lockups > 1} {
            utl::error FLW 944 "chain $chain changes clock domain more than once"
        }

        [$inst findITerm SCD] connect $net
        set net [output_net $block $inst]
        set previous_domain $domain
        set previous_inst $inst
    }

    # The scan output was tied low before stitching.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    remove_dangling $old_net

    puts $scan_report [format "%-6d %7d %8d  %s" $chain [llength $links] $lockups [join $chain_domains " > "]]
}
close $scan_report
global_connect
