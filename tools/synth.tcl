# ==============================================================================
# synth.tcl
# Map cache synthesis with gatesyn
# ==============================================================================
#
# gatesyn tools/synth.tcl OUT_DIR SDC SOURCES..

lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]

set kit      $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd

set_thread_count [expr {min(8, [info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8)}]

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The slow corner comes first, because the first library sets the units. The
# SRAMs have a typical view only.
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

read_lef -tech $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef

# Cells that the platform bars, then every flop and latch that the scan swap
# has no twin for. Only dfxtp, dfrtp and dfstp remain, and the clock gates
# come from the RTL.
set_dont_use {
    sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__dfbbn_* sky130_fd_sc_hd__dfbbp_*
    sky130_fd_sc_hd__dfrbp_* sky130_fd_sc_hd__dfrtn_*
    sky130_fd_sc_hd__dfsbp_* sky130_fd_sc_hd__dfxbp_*
    sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__dl*
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_rtl -top mapcache {*}$sources

# Registers keep their names, their polarity and their twins, so that the
# register-level checks against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc_file

# Synthesis derates cells 5% beyond the layout, for what placement and repair
# lose. The victim loop must keep 1.5 ns of setup slack for the A1 change, and
# placements of the flow lost 1.5 to 3 ns more on its wires than estimated, so
# it gets a 3 ns margin.
set_timing_derate -late -cell_delay 1.10
set_path_margin 3.0 -to [get_cells {u_victim.count* u_victim.over_q* u_victim.at_q*}]
set_path_margin 3.0 -through [get_nets {
    u_victim.eligible_way[*] u_victim.way_owner[*] u_victim.request_function[*]
    u_victim.chosen_way[*]
}]

# Nets that the A1 respin taps stay whole and unbuffered under their names.
set_dont_touch [get_nets {
    u_victim.eligible_way[*] u_victim.request_function[*] u_victim.way_owner[*]
    u_victim.way_valid[*]
    u_victim.at_quota[*] u_victim.victim_owner[*] u_victim.evict_strobe
    u_regs.event_select u_regs.event_clear_pulse u_regs.event_reserved
}]

# Clock gates stay as instantiated, the always-enabled ones too.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__sdlclkp_1" *]

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The flow's placements gave longer wires and deeper clock trees than the
# estimate assumes by default, so the estimate takes the figures for the
# stock OpenROAD flow.
set_layout_estimate -figures {wires 1.5 wire_lag 0.7 latency_buffers 2.6 latency_growth 0.3}

file delete -force $out_dir/stages
synthesize -effort high -stages $out_dir/stages

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_netlist -flat -paths $out_dir/mapcache.v

report_results                > $out_dir/results.rpt
report_cell_usage -flat       > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_self_check             > $out_dir/self_check.rpt

file delete $out_dir/paths.rpt
foreach clock {clk pclk dclk} {
    report_checks -path_count 5 -to [get_clocks $clock] >> $out_dir/paths.rpt
}
