# Stonechat-TJD at its 950 MHz speed grade: the specification's limits with the core clock at 1,052 ps.
# Port budgets and uncertainties stay in picoseconds, since the neighbours are the same silicon at the
# same voltage.
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 placed instances

[limits]
ir_drop_pct = 3.0              # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry the power grid only

[power]
# 1.2 mW per SRAM macro at full activity at 850 MHz is energy per cycle: 1.2 x 1176/1052 = 1.341 mW
macro_mw.fakeram7_256x32 = 1.35
macro_mw.fakeram_256x64 = 1.35
macro_mw.fakeram7_64x256 = 1.35

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.052              # 950 MHz speed grade
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5                # 400 MHz fabric clock, asynchronous to core_clk
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.075]

# PORTS
[[timing.port]]
name = ["core_clk", "hclk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.530]        # abutting equalizer

[[timing.port]]
name = ["dec_*"]
modes = ["func"]
output_ns = [0.0, 0.650]       # ECC front end across the channel
load_ff = 10.0

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]        # tester budget at the shift clock
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_bits_per_cycle"      # FIGURE bits_per_cycle of the sustained workload run
min = 2.0

[[goal]]
figure = "bench_max_latency_cycles"  # FIGURE latency_cycles, worst over all runs
max = 1040

# POWER
# The 850 MHz ceiling of 38.9 mW at 950 MHz: its 8.4 mW of macro terms become 9.45 mW, its 0.94 mW of
# leakage stays, and the other 29.56 mW grow by 1176/1052 to 33.04 mW.
[[goal]]
figure = "power_mw"
max = 43.4

# OUTLINE
# Fixed at RTL freeze: core 172.908 x 133.11 um (1.3:1 at 52% starting utilization) inside a 2.16 um
# margin, so the die is 177.228 x 137.43 um.
[[goal]]
figure = "die_area_um2"
min = 24300
max = 24400
