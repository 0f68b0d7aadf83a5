# Map cache C0 speed grade: the specification's sign-off limits.
# C0 carries the function of B0 (A1's function, with the entry banks' clocks
# gated by their ports) in the same outline and pins, with clk at 90 MHz and
# pclk at 45 MHz. dclk, scan shift, uncertainties and the port delays are
# those of A0; the port delays are the neighbours' and do not shrink with
# the period.

kind = "block"
kit = "sky130hd"
cells = 78000                          # twice the planned 39,000 placed cells

[limits]
ir_drop_pct = 3                        # static drop per rail

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0

[routing]
top_layer = "met5"
top_supply_layer = "met5"

# Clocks. Shift first, so that no functional period binds scan shift.

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 22.222
uncertainty_ns = [0.05, 0.8]

[[timing.clock]]
name = "dclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# Port budgets by interface.

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

[[timing.port]]
name = "ftl*"
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 40

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

# Goals.

[[goal]]
figure = "bench_hit_throughput_pct"    # FIGURE hit_throughput_pct of the workload run
min = 99.5

[[goal]]
figure = "bench_max_hit_latency_cycles"  # FIGURE hit_latency_cycles, worst over all runs
max = 7

[[goal]]
figure = "bench_min_passthru_latency_cycles"  # FIGURE passthru_latency_cycles
min = 2

[[goal]]
figure = "bench_max_passthru_latency_cycles"
max = 2

[[goal]]
figure = "macro_area_um2"              # nine SRAM macros at full size
min = 2091000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.59
max = 1.61

# Outline, fixed at RTL freeze: 46% of cells and macros over the core at 1.6:1
# gives a die of 2,916.82 x 1,830.51 um.

[[goal]]
figure = "die_area_um2"
min = 5339000
max = 5339550

# Power and area at 90 MHz: within release 1.0's power (A1 at 75 MHz,
# 105.6 mW) and 5% under its standard-cell area (549,930 um2), against B0's
# 89.37 mW and 469,624 um2 at 75 MHz.

[[goal]]
figure = "power_mw"
max = 105.0

[[goal]]
figure = "cell_area_um2"
max = 520000
