include = "signoff/dbg_tile.limits.toml"
design = "designs/dbg_tile.json"

[files]
synth = "build/dbg_tile/1_synth.v"
def = "build/dbg_tile/6_final.def"
gds = "build/dbg_tile/6_final.gds"

# the top's transport gives each tile port half a period, two cycles each way with a channel slice between
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
input_ns = [0.0, 0.37]
output_ns = [0.0, 0.37]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/dbg_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbg_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become SDFH after the floorplan and are stitched into the RTL's scan ports after the first global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no reset synchronizer or clock mux for test_mode to bypass; the port keeps the tile's test pins those of the top"

# the specification's cycles through the tile, one pixel at a time
[[extra_bench]]
top = "tile_latency_tb"
files = ["model/dbg_model_pkg.sv", "tb/dbg_tb_pkg.sv", "tests/latency/tile_latency_tb.sv"]
plusargs = ["+seed=1"]

# every released entry written again from the cycle after its release, under the released triangle's last pixels
[[extra_bench]]
top = "tile_reuse_tb"
files = ["model/dbg_model_pkg.sv", "tb/dbg_tb_pkg.sv", "tests/reuse/tile_reuse_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
