# ------------------------------------------------------------------
# cts_balance.tcl : delay the pclk and dclk trees to clk's latency
# ------------------------------------------------------------------

# In shift mode the tester drives all three clock pins as one clock, and
# the registers at the chain ends must see it within 1.5 ns of their mean.
# The pclk tree is about 1.9 ns shorter than the clk tree, which carries
# the SRAMs across the die, so a chain that ends in the pclk domain broke
# that limit (1.70 ns in run route-r14). Delay cells at the root of each
# shorter tree bring its mean latency within half a cell's delay of clk's.
proc mean_latency {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne ""} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        utl::error FLW 960 "no clock pins of $clock are timed"
    }
    return [expr {$sum / $count}]
}

set block [ord::get_db_block]
set target [mean_latency clk]
foreach clock {pclk dclk} {
    # Delay cells go beside the tree's root buffer, inside the rows.
    set port [$block findBTerm $clock]
    set root [[lindex [[$port getNet] getITerms] 0] getInst]
    set x [ord::dbu_to_microns [lindex [$root getLocation] 0]]
    set y [ord::dbu_to_microns [lindex [$root getLocation] 1]]
    set added 0
    while {$target - [mean_latency $clock] > 0.5 && $added < 8} {
        insert_buffer -net [[$port getNet] getName] -buffer_cell $::env(CTS_DELAY_CELL) \
            -location [list $x $y] -buffer_name ${clock}_delay -net_name ${clock}_delay
        estimate_parasitics -placement
        incr added
    }
    utl::info FLW 961 [format "%s tree: %d delay cells, mean latency %.3f ns against %.3f ns for clk" \
        $clock $added [mean_latency $clock] $target]
}
