# ------------------------------------------------------------------
# keep_nets.tcl : hold the drivers of the nets that A1 taps
# ------------------------------------------------------------------

# Synthesis keeps these nets, but the flow's first steps remove unloaded
# gates and the buffers that drive some of them and split tie nets, and
# later repairs rebuffer others, so five of them had lost their names in
# the routed netlist. The floorplan step also removed 56 unloaded cells,
# the driver of install_quota_evict among them, and with the drivers held
# it removes none. Held do-not-touch, the nets themselves broke the slew
# limit where they fan out or carry a scan link. So the gate or buffer that
# drives each bit is held instead, and its net stays free for repair. Flops
# keep their output nets anyway, and a net driven by a tie cell is held
# itself, since the tie repair would give each load a tie of its own.
set kept {
    u_victim.eligible_way          {0 7}
    u_victim.way_valid             {0 7}
    u_victim.request_function      {0 3}
    u_victim.way_owner             {0 31}
    u_victim.at_quota              {0 15}
    u_victim.victim_owner          {0 3}
    u_victim.evict_strobe          {}
    u_victim.install_quota_evict   {}
    u_regs.event_clear_pulse       {}
    u_regs.write_data              {3 3}
    u_regs.event_reserved          {}
}

# A1 hangs new wire on these nets, out to the spare tiles, and the trial
# ECOs found their held drivers over the slew limit there: a nor2_1 took
# 4.6 ns on the eviction strobe (run route-r20), a nand4_1 on the install's
# quota flag reached 6.7 ns (route-r23), and the owner, eligibility and
# register-port drivers 1.0 to 1.8 ns (route-r29). The drivers named in
# KEEP_STRONG_NETS are therefore held at the strongest size of their kind,
# up to 4x.
proc strongest {db master} {
    regexp {^(.*_)[0-9]+$} [$master getName] -> family
    set best $master
    foreach size {1 2 4} {
        set candidate [$db findMaster $family$size]
        if {$candidate != "NULL"} {
            set best $candidate
        }
    }
    return $best
}

set block [ord::get_db_block]
set gates 0
set flops 0
set ties 0
foreach {name range} $kept {
    set bits {}
    if {$range eq {}} {
        lappend bits $name
    } else {
        lassign $range first last
        for {set bit $first} {$bit <= $last} {incr bit} {
            lappend bits "$name\\\[$bit\\\]"
        }
    }
    foreach bit $bits {
        set net [$block findNet $bit]
        if {$net eq "NULL"} {
            utl::error FLW 950 "kept net $bit is not in the netlist"
        }
        set bit [$net getName]
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            utl::error FLW 951 "kept net $bit has no driver"
        }
        set inst [$driver getInst]
        set master [$inst getMaster]

        if {[string match *__conb_* [$master getName]]} {
            $net setDoNotTouch 1
            incr ties
        } elseif {[$master isSequential]} {
            if {[lsearch -exact $::env(KEEP_STRONG_NETS) $name] >= 0} {
                $inst swapMaster [strongest [ord::get_db] $master]
            }
            incr flops
        } else {
            if {[lsearch -exact $::env(KEEP_STRONG_NETS) $name] >= 0} {
                $inst swapMaster [strongest [ord::get_db] $master]
            }
            $inst setDoNotTouch 1
            incr gates
        }
    }
}
utl::info FLW 953 "kept nets: $gates gate drivers held, $flops flop drivers, $ties tie nets held"
