# Bandera-CPR top, 1,200 MHz grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 28000                  # ceiling: twice the top's own estimate of 14,000 cells

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 3.2 # delay-buffer SRAM: 3.0 mW at 1.125 GHz, scaled to 1.2 GHz

[timing]
max_fanout = 24

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833              # 76.8 GBd over 64 symbols a cycle
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# equalizer input and demapper output, adjacent blocks
[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# configuration packet port, far source
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.490]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# every port during scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_symbols_per_cycle"
min = 64

[[goal]]
figure = "bench_latency_cycles"
max = 39

# the outline of releases 1.0 and 1.1: two rows of four tiles with 10 um channels around the spine, 490.4 x 260.3 um
[[goal]]
figure = "die_area_um2"
max = 127700
