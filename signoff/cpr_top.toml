include = "signoff/cpr_top.limits.toml"
design = "designs/cpr_top.json"

[files]
synth = "build/cpr_top/synth.v"
def = "build/cpr_top/final.def"
gds = "build/cpr_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_top.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "cpr_tile"
lef = "build/cpr_tile/views/cpr_tile.lef"
gds = "build/cpr_tile/final.gds"
lib = { slow = "build/cpr_tile/views/cpr_tile_ss.lib", fast = "build/cpr_tile/views/cpr_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in layout; the RTL ties scan_out low"
