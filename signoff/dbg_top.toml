include = "signoff/dbg_top.limits.toml"
design = "designs/dbg_top.json"
# the timing audit of the flat top reads about 1,500 ports one by one and needed more than an hour
patience = 3

[files]
synth = "build/dbg_top/1_synth.v"
def = "build/dbg_top/6_final.def"
gds = "build/dbg_top/6_final.gds"

# the tester drives the scan ports only in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.05]
output_ns = [0.0, 0.05]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# functional ports keep their budgets in shift, the tightest of which is the depth unit's
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# clocks, resets and test_mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/dbg_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbg_top.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "dbg_tile"
lef = "build/dbg_tile/dbg_tile.lef"
gds = "build/dbg_tile/6_final.gds"
lib = { slow = "build/dbg_tile/dbg_tile_SS.lib", typical = "build/dbg_tile/dbg_tile_TT.lib", fast = "build/dbg_tile/dbg_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops become SDFH after the floorplan and are stitched into scan chains 64 to 79 after the first global placement"

# register front end
[[crossing]]
scheme = "synchroniser"
from = ["*u_reg_front.request", "*u_reg_front.acknowledge"]
reason = "request and acknowledge levels of the four-phase register handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*u_reg_front.write_pin", "*u_reg_front.address_pin", "*u_reg_front.wdata_pin"]
reason = "the access word is held from before the request rises until the acknowledge is seen, and clk reads it only with the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["*u_regfile.read_data"]
reason = "read data is held while the core acknowledges, and clk_reg loads reg_rdata only with the synchronized acknowledge"

# resets
[[crossing]]
scheme = "other"
from = ["rst_n", "rst_reg_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers and the tester holds both resets through shift"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_reg_n"]
modes = ["func"]
reason = "each raw reset enters a two-flop synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["*u_reset.u_front_sync.stage2"]
reason = "the synchronized clk_reg reset is passed to clk through a two-flop synchronizer"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "registers are word addressed, and no register field lies above bit 2 (CONTROL bits 0 and 1, STATUS bit 2 written with 1 to clear)"
