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

[[allow]]
what = "unread_input"
names = ["rast_setup_packet[368]", "rast_setup_packet[369]", "rast_setup_packet[370]", "rast_setup_packet[371]", "rast_setup_packet[372]", "rast_setup_packet[373]", "rast_setup_packet[374]", "rast_setup_packet[375]", "rast_setup_packet[376]", "rast_setup_packet[377]", "rast_setup_packet[378]", "rast_setup_packet[379]", "rast_setup_packet[380]", "rast_setup_packet[381]", "rast_setup_packet[382]", "rast_setup_packet[383]", "rast_setup_packet[384]", "rast_setup_packet[385]", "rast_setup_packet[386]", "rast_setup_packet[387]", "rast_setup_packet[388]", "rast_setup_packet[389]", "rast_setup_packet[390]", "rast_setup_packet[391]", "rast_setup_packet[392]", "rast_setup_packet[393]", "rast_setup_packet[394]", "rast_setup_packet[395]", "rast_setup_packet[396]", "rast_setup_packet[397]", "rast_setup_packet[398]", "rast_setup_packet[399]", "rast_setup_packet[400]", "rast_setup_packet[401]", "rast_setup_packet[402]", "rast_setup_packet[403]", "rast_setup_packet[404]", "rast_setup_packet[405]", "rast_setup_packet[406]", "rast_setup_packet[407]", "rast_setup_packet[408]", "rast_setup_packet[409]", "rast_setup_packet[410]", "rast_setup_packet[411]", "rast_setup_packet[412]", "rast_setup_packet[413]", "rast_setup_packet[414]", "rast_setup_packet[415]", "rast_setup_packet[416]", "rast_setup_packet[417]", "rast_setup_packet[418]", "rast_setup_packet[419]", "rast_setup_packet[420]", "rast_setup_packet[421]", "rast_setup_packet[422]", "rast_setup_packet[423]", "rast_setup_packet[424]", "rast_setup_packet[425]", "rast_setup_packet[426]", "rast_setup_packet[427]", "rast_setup_packet[428]", "rast_setup_packet[429]", "rast_setup_packet[430]", "rast_setup_packet[431]", "rast_setup_packet[432]", "rast_setup_packet[433]", "rast_setup_packet[434]", "rast_setup_packet[435]", "rast_setup_packet[436]", "rast_setup_packet[437]", "rast_setup_packet[438]", "rast_setup_packet[439]", "rast_setup_packet[440]", "rast_setup_packet[441]", "rast_setup_packet[442]", "rast_setup_packet[443]", "rast_setup_packet[444]", "rast_setup_packet[445]", "rast_setup_packet[446]", "rast_setup_packet[447]", "rast_setup_packet[448]", "rast_setup_packet[449]", "rast_setup_packet[450]", "rast_setup_packet[451]", "rast_setup_packet[452]", "rast_setup_packet[453]", "rast_setup_packet[454]", "rast_setup_packet[455]", "rast_setup_packet[456]", "rast_setup_packet[457]", "rast_setup_packet[458]", "rast_setup_packet[459]", "rast_setup_packet[460]", "rast_setup_packet[461]", "rast_setup_packet[462]", "rast_setup_packet[463]", "rast_setup_packet[464]", "rast_setup_packet[465]", "rast_setup_packet[466]", "rast_setup_packet[467]", "rast_setup_packet[468]", "rast_setup_packet[469]", "rast_setup_packet[470]", "rast_setup_packet[471]", "rast_setup_packet[472]", "rast_setup_packet[473]", "rast_setup_packet[474]", "rast_setup_packet[475]", "rast_setup_packet[476]", "rast_setup_packet[477]", "rast_setup_packet[478]", "rast_setup_packet[479]", "rast_setup_packet[480]", "rast_setup_packet[481]", "rast_setup_packet[482]", "rast_setup_packet[483]", "rast_setup_packet[484]", "rast_setup_packet[485]", "rast_setup_packet[486]", "rast_setup_packet[487]", "rast_setup_packet[488]", "rast_setup_packet[489]", "rast_setup_packet[490]", "rast_setup_packet[491]", "rast_setup_packet[492]", "rast_setup_packet[493]", "rast_setup_packet[494]", "rast_setup_packet[495]", "rast_setup_packet[496]", "rast_setup_packet[497]", "rast_setup_packet[498]", "rast_setup_packet[499]", "rast_setup_packet[500]", "rast_setup_packet[501]", "rast_setup_packet[502]", "rast_setup_packet[503]", "rast_setup_packet[504]", "rast_setup_packet[505]", "rast_setup_packet[506]", "rast_setup_packet[507]", "rast_setup_packet[508]", "rast_setup_packet[509]", "rast_setup_packet[510]", "rast_setup_packet[511]"]
reason = "bits 511:368 of the setup packet are reserved and ignored by the design (Specification, Setup packet), so the setup skid keeps bits 367:0 only"

# planted bugs that the top's bench must catch
[[fault]]
patch = "tests/faults/top_hit_decision.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/idle_beside_invalidate.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/idle_before_flush_done.patch"
fails = "bench"
