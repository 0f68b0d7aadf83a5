# The B0 stepping: A1's function, with the entry banks' clocks gated,
# synthesized and laid out anew in A0's outline and pins (Map Cache
# Specification, section 16).
include = ["signoff/mapcache_b0.limits.toml", "signoff/power_sources_b0.toml"]
design = "design_b0.json"

# The routed layout's folder; another run's with -D layout=FOLDER
[vars]
layout = "build/layout_b0"

# The layout is made with run-time copies of the SRAM LEFs that carry an
# antenna gate area on every input (flow/macro_views.tcl), so that the
# antenna check sees the nets into the macros.

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$layout/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/sram/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$layout/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sram/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# The clock gate edge check binds into the gate cell that the RTL
# instantiates. The netlists hold resized gates, so the check stands in an
# extra bench, which runs on the RTL and the mutated designs only.
[[extra_bench]]
top = "mapcache_tb"
files = ["tb/mc_tb_gate_edges.sv", "tb/mc_ref_model.sv", "tb/mc_tb_dram.sv", "tb/mc_tb_axil.sv", "tb/mc_tb_passthru.sv", "tb/mapcache_tb.sv"]
inc = ["tb"]
defines = ["MC_TB_GATE_EDGES", "MC_TB_PT_RESET"]
plusargs = ["+test=replay,review3 +rev=a1", "+test=workload +rev=a1", "+test=passthru +rev=a1"]

# Synthesis, modes and constraints

[files]
synth = "build/b0/synth/mapcache.v"
def = "$layout/mapcache_final.def"
gds = "$layout/mapcache.gds"

[[mode]]
name = "func"
sdc = ["constraints/b0/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/b0/shift.sdc"]

[[timing.macro_pin]]
name = ["*u_macro/addr0", "*u_macro/addr1", "*u_macro/wmask0"]
reason = "the SRAM views limit these pins to 0.04 ns, which no cell drives at the slow corner; the sign-off holds them to the SDC's design-wide 1.5 ns, since an SDC limit cannot name macro pins, and the specification's 0.75 ns for them is measured by the project's own check on the sign-off's extraction (make b0-macro-pin-slew)"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives every register's reset directly"

[[crossing]]
scheme = "other"
from = ["ftl*", "m_axi_*", "s_axil_*", "pt_in_*"]
modes = ["shift"]
reason = "the tester holds the functional inputs while the chains shift, and the shift constraints leave them untimed"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-flop synchronizer in each of the clk and pclk domains"

[[crossing]]
scheme = "reset"
from = ["pt_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-flop synchronizer in the dclk domain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches the scan chains after placement, and the RTL leaves scan_in unread and scan_out tied low"

[[allow]]
what = "constant_output"
names = ["ftl*_rsp_data[32]", "ftl*_rsp_data[33]"]
reason = "bits 33:32 of the response word are zero by definition"

[[allow]]
what = "constant_output"
names = ["m_axi_awlen", "m_axi_awsize", "m_axi_awburst", "m_axi_wstrb", "m_axi_wlast", "m_axi_arlen", "m_axi_arsize", "m_axi_arburst"]
reason = "every AXI4 transfer is one full 8-byte INCR beat, so the burst fields and write strobes are fixed"

[[allow]]
what = "constant_output"
names = ["m_axi_awid[2]", "m_axi_awid[3]", "m_axi_awid[4]"]
reason = "AWID is the index of the 4-entry writeback buffer, which needs two bits"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every register access is answered OKAY"

[[allow]]
what = "unread_input"
names = ["m_axi_bid[2]", "m_axi_bid[3]", "m_axi_bid[4]"]
reason = "B responses carry the 2-bit writeback buffer index that AWID sent"

[[allow]]
what = "unread_input"
names = ["m_axi_rlast"]
reason = "every read is a single beat"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wstrb"]
reason = "registers are whole 32-bit words, so byte lanes and the low address bits are ignored"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to another"

# Outline, fixed at RTL freeze (commit 0bae084) from 46% utilization of the
# synthesized cells and the macros at a core of 1.6:1

[[goal]]
figure = "die_width_um"
min = 2916.81
max = 2916.83

[[goal]]
figure = "die_height_um"
min = 1830.50
max = 1830.52

[[goal]]
figure = "core_area_um2"
min = 5239400
max = 5239412
