kind = "block"
kit = "asap7"
cells = 104000                     # ceiling, twice the planned 52,000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

# MACRO POWER ESTIMATES
[power]
macro_mw.fakeregfile_64x64 = 1.6
macro_mw.fakeram_256x64 = 2.4

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.941176               # 1.0625 GHz
uncertainty_ns = [0.008, 0.0283]   # setup 3% of the period

[[timing.clock]]
name = ["rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# PORTS
[[timing.port]]
name = ["lane*"]                   # data stable 300 ps either side of every edge of its rx_clk pin
modes = ["func"]
input_ns = [0.300, 0.950]
against = "pin"
both_edges = true

[[timing.port]]
name = ["tim_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["cand_*"]
modes = ["func"]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_hits_per_ns"
min = 3.2

[[goal]]
figure = "bench_hits_lost"
max = 0

[[goal]]
figure = "bench_latency_cycles"
max = 24

[[goal]]
figure = "bench_cand_per_cycle"
min = 1.0

# OUTLINE
# Frozen with the RTL: 56% of the synthesized cells and macros at 1.4:1 gives a core of
# 224.964 x 159.84 um and a die of 229.284 x 164.16 um.
[[goal]]
figure = "die_area_um2"
max = 37640
