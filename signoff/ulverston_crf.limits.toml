# Ulverston-CRF limits, from the requirements, with the outline fixed at RTL freeze.
kind = "block"
kit = "asap7"
cells = 50000                  # the planned size; synthesis may hold 1.5 times it

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 for power

[power.macro_mw]               # each SRAM at full clock
fakeram7_64x256 = 2.0
fakeram_256x64 = 2.0
fakeram_256x128 = 2.0

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# Ports, by interface
[[timing.port]]
name = ["m_axi_*"]             # AXI4 read, north, NoC router adjacent
modes = ["func", "shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
load_ff = 5

[[timing.port]]
name = ["m_axis_*"]            # AXI4-Stream, east, NPU DMA across a channel
modes = ["func", "shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
load_ff = 10

[[timing.port]]
name = ["pt_in_*", "pt_out_*"] # pass-through, far neighbors
modes = ["func", "shift"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]
load_ff = 15

[[timing.port]]
name = ["apb_*", "irq"]        # APB and interrupt, south
modes = ["func", "shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
load_ff = 10

[[timing.port]]
name = ["scan_*"]              # scan, south
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
load_ff = 10

[[timing.port]]
name = ["core_clk", "pclk"]
modes = ["func", "shift"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput on the workload run
[[goal]]
figure = "bench_pixels_per_lane_cycle"
min = 0.4

# Outline fixed at RTL freeze: 54% starting utilization at 1.6:1,
# die 257.634 x 162.000 um
[[goal]]
figure = "die_area_um2"
min = 41736.0
max = 41737.5
