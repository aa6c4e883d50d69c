# Tondern-OIT top level: limits from the specification

kind = "block"
kit = "asap7"
cells = 120000

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.869
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.060]

# Driver and load of every port, clocks too, in both modes
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Fragment stream, west edge
[[timing.port]]
name = "frag_*"
modes = ["func"]
input_ns = [0.0, 0.435]
output_ns = [0.0, 0.435]

# L2 write ports and AXI4 master, south edge
[[timing.port]]
name = ["wr0_*", "wr1_*", "m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]

# AHB-Lite register slave, north edge, on hclk
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

# Every port at the 10 ns scan-shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 3.0

[[goal]]
figure = "bench_fragments_per_kcycle"
min = 7600

[[goal]]
figure = "bench_node_latency_cycles"
max = 14

# Outline at RTL freeze: the 760.32 x 380.16 um box of the L (a = 190.08 um)
[[goal]]
figure = "die_area_um2"
max = 289044
