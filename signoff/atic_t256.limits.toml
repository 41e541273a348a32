# Kogelberg-ATIC, release 3.0: the specification's limits for the level atic_t256, release 2.1
# with its tap table in one 256 x 256 macro, in release 2.1's outline, with a power goal
kind = "block"
kit = "asap7"
cells = 100000              # twice the planned 50,000, as a ceiling on synthesis

[limits]
ir_drop_pct = 3             # static drop on each rail

[routing]
top_layer = "M7"            # signal routing M1 to M7
top_supply_layer = "M9"     # M8 and M9 carry power

[power.macro_mw]            # macro power taken for IR: the 1.0 GHz figures scaled by 1.2,
fakeram_256x64 = 2.4        # since SRAM power is nearly all switching
fakeram7_256x32 = 1.44
fakeram7_256x256 = 8.4      # as the two 256 x 128 macros it replaces (2 x 4.2): the same 256 bits an access

# clocks: 1.2 GHz core (833 ps), 600 MHz AXI divided from it, 100 MHz scan shift
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# port budgets in functional mode: the SoC's delays in ns, as at 1.0 GHz
[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = "det_*"
modes = ["func"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = "lookup_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# the AXI clock enable from the SoC's clock controller, as at 1.0 GHz
[[timing.port]]
name = "axi_clk_en"
modes = ["func"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# throughput and lookup latency in cycles, from the bench's FIGURE lines, as at 1.0 GHz
[[goal]]
figure = "bench_pass_cycles"
max = 4160

[[goal]]
figure = "bench_max_pass_cycles"
max = 4160

[[goal]]
figure = "bench_lookup_cycles"
max = 5

[[goal]]
figure = "bench_max_lookup_cycles"
max = 5

# outline: release 2.1's (119.61 x 228.96 um), or lower if utilization with 1.5 um SRAM halos
# falls below 50%
[[goal]]
figure = "die_area_um2"
max = 27420

# power on the workload at TT, as for release 2.1
[[goal]]
figure = "power_mw"
max = 66.0
