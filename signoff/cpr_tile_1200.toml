include = "signoff/cpr_tile_1200.limits.toml"
design = "designs/cpr_tile_1200.json"

[files]
synth = "build/cpr_tile_1200/synth.v"
def = "build/cpr_tile_1200/final.def"
gds = "build/cpr_tile_1200/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpr_tile_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_tile_1200.shift.sdc"]

# Tile port budgets, the shares of the period that the specification derives for release 1.0
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "sym_in_*"
modes = ["func"]
input_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "sym_dly_data*"
modes = ["func"]
input_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "phase_in_*"
modes = ["func"]
input_ns = [0.0, 0.540]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "est_out_*"
modes = ["func"]
output_ns = [0.0, 0.500]
load_ff = 5

[[timing.port]]
name = "sym_out_*"
modes = ["func"]
output_ns = [0.0, 0.375]
load_ff = 5

[[timing.port]]
name = "nbr_*"
modes = ["func"]
input_ns = [0.0, 0.415]
output_ns = [0.0, 0.415]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.415]
output_ns = [0.0, 0.415]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# the top's delay buffer, simulated around the tile by the top's bench
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in layout; the RTL ties scan_out low"

# Activity for power: the steady part of the sustained workload
[power]
workload = "case=workload,sustained,period_ns=0.833,cases=cases"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# Port rules checked at the tile's own ports, with the links looped back and driven at random
[[extra_bench]]
top = "cpr_tile_ports_tb"
files = ["build/grade1200/src/tests/ports/cpr_tile_ports_tb.sv"]
plusargs = ["+links=loop", "+links=random"]

# Hand-off views of the grade tile, committed for integration and held to the ones that make views-tile-1200 has
# just written
[[rebuilt]]
committed = "views/grade1200/cpr_tile.lef"
built = "build/cpr_tile_1200/views/cpr_tile.lef"

[[rebuilt]]
committed = "views/grade1200/cpr_tile_ss.lib"
built = "build/cpr_tile_1200/views/cpr_tile_ss.lib"

[[rebuilt]]
committed = "views/grade1200/cpr_tile_ff.lib"
built = "build/cpr_tile_1200/views/cpr_tile_ff.lib"
