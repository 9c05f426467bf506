include = "signoff/cpr_tile_eco1.limits.toml"
design = "designs/cpr_tile_eco1.json"

[files]
synth = "build/cpr_tile_eco1/synth.v"
def = "build/cpr_tile_eco1/final.def"
gds = "build/cpr_tile_eco1/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpr_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_tile.shift.sdc"]

# Tile port budgets, derived in the specification from the top's stage plan
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "sym_in_*"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "sym_dly_data*"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "phase_in_*"
modes = ["func"]
input_ns = [0.0, 0.580]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "est_out_*"
modes = ["func"]
output_ns = [0.0, 0.530]
load_ff = 5

[[timing.port]]
name = "sym_out_*"
modes = ["func"]
output_ns = [0.0, 0.400]
load_ff = 5

[[timing.port]]
name = "nbr_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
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
workload = "case=workload,sustained,cases=cases"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# Port rules checked at the tile's own ports, with the links looped back and driven at random
[[extra_bench]]
top = "cpr_tile_ports_tb"
files = ["build/eco1/src/tests/ports/cpr_tile_ports_tb.sv"]
plusargs = ["+links=loop", "+links=random"]

# Hand-off views of the ECO tile, committed for integration and held to the ones that make views-tile-eco1 has
# just written
[[rebuilt]]
committed = "views/eco1/cpr_tile.lef"
built = "build/cpr_tile_eco1/views/cpr_tile.lef"

[[rebuilt]]
committed = "views/eco1/cpr_tile_ss.lib"
built = "build/cpr_tile_eco1/views/cpr_tile_ss.lib"

[[rebuilt]]
committed = "views/eco1/cpr_tile_ff.lib"
built = "build/cpr_tile_eco1/views/cpr_tile_ff.lib"

# ECO on the released routed tile, which keeps its outline and every placed cell. The pins are not frozen,
# because the mark output is added; the released pins keep their shapes, which the top's frozen pins hold.
[frozen]
start = "build/cpr_tile/final.def"
keep = ["outline", "placement"]

# Targets set from the plan before the run: 13 flip-flops and about 18 gates of the mark logic, a few hold
# buffers at most; no placed cell moves or goes; the new nets, the changed scan and clock nets and the
# neighbours that the router takes up again.
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 200
