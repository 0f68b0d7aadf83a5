# ==============================================================================
# common.sdc
# Environment, derates and port budgets of both modes
# ==============================================================================

source /opt/signoff/sdc.tcl

# The same files serve the flow before and after clock tree synthesis. Once
# the tree is built the flow sets ::clock_tree_built and sources the mode file
# again, and the port budgets below then count from the mean clock arrival.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Environment
# ------------------------------------------------------------------------------

# The timing models of the hand-off views leave the driver out, since it
# would be counted into every arc of the model.
if {![info exists ::timing_model_view] || !$::timing_model_view} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}

set_load 0.015 [all_outputs]
set_load 0.040 [get_ports pt_out_*]

# The SRAM address and mask pins carry a 0.04 ns limit that no cell drives at
# the slow corner. This design-wide limit, half of the library's own, holds
# them instead.
set_max_transition 0.75 [current_design]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only, so they take twice the margin.
foreach macro {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$macro]
}

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Shift mode has a single clock, clk, on all three pins.
set edges {}
foreach clock {clk pclk dclk} {
    if {![llength [get_clocks -quiet $clock]]} { set clock clk }
    lappend edges [at_mean_arrival $clock]
}
lassign $edges clk_edge pclk_edge dclk_edge

proc port_budget {edge budget inputs outputs} {
    set_input_delay  {*}$edge -max $budget [get_ports $inputs]
    set_input_delay  {*}$edge -min 0.0     [get_ports $inputs]
    set_output_delay {*}$edge -max $budget [get_ports $outputs]
    set_output_delay {*}$edge -min 0.0     [get_ports $outputs]
}

# FTL ports
port_budget $clk_edge 5.3 \
    {ftl*_req_valid ftl*_req_data[*] ftl*_rsp_ready} \
    {ftl*_req_ready ftl*_rsp_valid ftl*_rsp_data[*]}

# AXI4 master
port_budget $clk_edge 6.7 \
    {m_axi_awready m_axi_wready m_axi_bid[*] m_axi_bresp[*] m_axi_bvalid
     m_axi_arready m_axi_rid[*] m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast m_axi_rvalid} \
    {m_axi_awid[*] m_axi_awaddr[*] m_axi_awlen[*] m_axi_awsize[*] m_axi_awburst[*] m_axi_awvalid
     m_axi_wdata[*] m_axi_wstrb[*] m_axi_wlast m_axi_wvalid m_axi_bready
     m_axi_arid[*] m_axi_araddr[*] m_axi_arlen[*] m_axi_arsize[*] m_axi_arburst[*] m_axi_arvalid
     m_axi_rready}

# AXI4-Lite slave
port_budget $pclk_edge 12.0 \
    {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready
     s_axil_araddr[*] s_axil_arvalid s_axil_rready} \
    {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
     s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}

# Pass-through
port_budget $dclk_edge 5.5 {pt_in_valid pt_in_data[*]} {pt_out_valid pt_out_data[*]}
