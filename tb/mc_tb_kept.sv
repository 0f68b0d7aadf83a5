// ============================================================================
// mc_tb_kept.sv          Probe of the quota flag kept for the A1 event
// ============================================================================

// A second top beside mapcache_tb, compiled only into hand runs of the
// review run, because the sign-off bench must not reach inside the design.
// The flag's path may be given with +define+MC_KEPT_QUOTA_FLAG=PATH.

`ifndef MC_KEPT_QUOTA_FLAG
`define MC_KEPT_QUOTA_FLAG mapcache_tb.dut.u_victim.install_quota_evict
`endif

module mc_tb_kept;

  initial
    mapcache_tb.kept_probe_present = 1'b1;

  always @(posedge mapcache_tb.clk)
    if (mapcache_tb.rst_n && mapcache_tb.kept_check_armed && mapcache_tb.dut.u_victim.evict_strobe === 1'b1) begin
      mapcache_tb.kept_strobes++;
      if (`MC_KEPT_QUOTA_FLAG !== mapcache_tb.kept_expected) begin
        mapcache_tb.kept_mismatches++;
        if (mapcache_tb.kept_first_mismatch == "")
          mapcache_tb.kept_first_mismatch = $sformatf("at cycle %0d: flag %b, expected %b", mapcache_tb.cycle,
                                                      `MC_KEPT_QUOTA_FLAG, mapcache_tb.kept_expected);
      end
    end

endmodule
