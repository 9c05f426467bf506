include = ["signoff/cpr_top_1200.limits.toml", "signoff/cpr_top_1200.power.toml"]
design = "designs/cpr_top_1200.json"

[files]
synth = "build/cpr_top_1200/synth.v"
def = "build/cpr_top_1200/final.def"
gds = "build/cpr_top_1200/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpr_top_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_top_1200.shift.sdc"]

# Clock and reset pins: drive only, since the reset is asynchronous and passes the synchronizer
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

# Scan chain ends in functional mode: no data in operation, a tenth of the period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.085]
output_ns = [0.0, 0.085]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "cpr_tile"
lef = "build/cpr_tile_1200/views/cpr_tile.lef"
gds = "build/cpr_tile_1200/final.gds"
lib = { slow = "build/cpr_tile_1200/views/cpr_tile_ss.lib", typical = "build/cpr_tile_1200/views/cpr_tile_tt.lib", fast = "build/cpr_tile_1200/views/cpr_tile_ff.lib" }
report = "build/signoff/cpr_tile_1200/report.json"

[[inserted]]
hold = { scan_en = 0, "u_tile*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in layout and the RTL ties scan_out low; the tiles' scan inputs, which the top's chains drive, reach only scan inputs that scan_en = 0 deselects"

# rst_n is asynchronous and reaches only the two-stage synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, sampled by cpr_reset_sync and distributed as a synchronous reset"

# Activity for power: the steady part of the sustained workload
[power]
workload = "case=workload,sustained,period_ns=0.833,cases=cases"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
# each tile draws its own sign-off run's power at the typical corner, which the top's grid carries too
macro_mw.cpr_tile = 20.6

# The delay buffer's enable rule is checked by the project's own test, with the enable checker bound to each
# macro, since the bench may not reach inside the design. Each fault is applied to release 1.0's RTL, from which
# make copies release 1.1's sources and the grade's again, and is a surviving mutant of release 1.0's top.
[[fault]]
name = "sram_enable_in_reset"
patch = "tests/faults/sram_enable_in_reset.patch"
command = "make sram-enables-1200 SRAM_CASES=reset"
says = "rule: no macro is enabled while the block is in reset"

[[fault]]
name = "sram_enable_idle_slot"
patch = "tests/faults/sram_enable_idle_slot.patch"
command = "make sram-enables-1200 SRAM_CASES=gaps"
says = "rule: a macro is enabled only for a valid symbol word"
