include = ["signoff/vagu.limits.toml", "signoff/vagu.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/vagu/synth/synth.v"
def = "build/vagu/final/final.def"
gds = "build/vagu/final/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/vagu/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vagu/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/vagu/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/vagu/bist.sdc"]

# MACROS

[[macro]]
name = "vagu_lane"
lef = "build/vagu_lane/views/vagu_lane.lef"
gds = "build/vagu_lane/final/final.gds"
lib = { slow = "build/vagu_lane/views/vagu_lane_slow.lib", typical = "build/vagu_lane/views/vagu_lane_typical.lib", fast = "build/vagu_lane/views/vagu_lane_fast.lib" }

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.v"]

# PORT BUDGETS
# The locked budgets cover the functional ports at speed. The scan ports get 30% of the mode's clk
# period, as the constraints give them, and the functional ports keep their budgets in shift. The TAP
# ports get a quarter of the TCK period, and clocks and resets a driver only.

[[timing.port]]
name = "scan_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.273]
output_ns = [0.0, 0.273]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "tms"
input_ns = [0.0, 10.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "tdi"
input_ns = [0.0, 10.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "tdo"
output_ns = [0.0, 10.0]
load_ff = 4.0

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "aclk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "tck"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "axi_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "trst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "op_*"
modes = ["shift"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "vrf_*"
modes = ["shift"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "bank_*"
modes = ["shift"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "tlb_*"
modes = ["shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.910]
output_ns = [0.0, 0.910]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# POWER
# The supplies enter at the bumps, on a 50 um pitch for each rail with VDD and VSS 25 um apart. The feed
# points, on the M9 straps under each bump's pad, are in signoff/vagu.bumps.toml, written by
# signoff/bump_sources.py from the bump and strap settings that the power grid is built from.

# STRUCTURE

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, open while their clock is low, at each step from a top segment into a lane and at each change of clock group within a segment (a clock gate, a column tap of clk, or aclk)"

[[allow]]
what = "constant_output"
names = [
    "bank_data[86]", "bank_data[87]", "bank_data[88]", "bank_data[89]", "bank_data[90]", "bank_data[91]", "bank_data[92]", "bank_data[93]", "bank_data[94]", "bank_data[95]", "bank_data[96]", "bank_data[97]", "bank_data[98]", "bank_data[99]", "bank_data[100]", "bank_data[101]", "bank_data[102]", "bank_data[103]", "bank_data[104]", "bank_data[105]", "bank_data[106]", "bank_data[107]", "bank_data[108]", "bank_data[109]", "bank_data[110]", "bank_data[111]",
    "bank_data[198]", "bank_data[199]", "bank_data[200]", "bank_data[201]", "bank_data[202]", "bank_data[203]", "bank_data[204]", "bank_data[205]", "bank_data[206]", "bank_data[207]", "bank_data[208]", "bank_data[209]", "bank_data[210]", "bank_data[211]", "bank_data[212]", "bank_data[213]", "bank_data[214]", "bank_data[215]", "bank_data[216]", "bank_data[217]", "bank_data[218]", "bank_data[219]", "bank_data[220]", "bank_data[221]", "bank_data[222]", "bank_data[223]",
    "bank_data[310]", "bank_data[311]", "bank_data[312]", "bank_data[313]", "bank_data[314]", "bank_data[315]", "bank_data[316]", "bank_data[317]", "bank_data[318]", "bank_data[319]", "bank_data[320]", "bank_data[321]", "bank_data[322]", "bank_data[323]", "bank_data[324]", "bank_data[325]", "bank_data[326]", "bank_data[327]", "bank_data[328]", "bank_data[329]", "bank_data[330]", "bank_data[331]", "bank_data[332]", "bank_data[333]", "bank_data[334]", "bank_data[335]",
    "bank_data[422]", "bank_data[423]", "bank_data[424]", "bank_data[425]", "bank_data[426]", "bank_data[427]", "bank_data[428]", "bank_data[429]", "bank_data[430]", "bank_data[431]", "bank_data[432]", "bank_data[433]", "bank_data[434]", "bank_data[435]", "bank_data[436]", "bank_data[437]", "bank_data[438]", "bank_data[439]", "bank_data[440]", "bank_data[441]", "bank_data[442]", "bank_data[443]", "bank_data[444]", "bank_data[445]", "bank_data[446]", "bank_data[447]",
    "bank_data[534]", "bank_data[535]", "bank_data[536]", "bank_data[537]", "bank_data[538]", "bank_data[539]", "bank_data[540]", "bank_data[541]", "bank_data[542]", "bank_data[543]", "bank_data[544]", "bank_data[545]", "bank_data[546]", "bank_data[547]", "bank_data[548]", "bank_data[549]", "bank_data[550]", "bank_data[551]", "bank_data[552]", "bank_data[553]", "bank_data[554]", "bank_data[555]", "bank_data[556]", "bank_data[557]", "bank_data[558]", "bank_data[559]",
    "bank_data[646]", "bank_data[647]", "bank_data[648]", "bank_data[649]", "bank_data[650]", "bank_data[651]", "bank_data[652]", "bank_data[653]", "bank_data[654]", "bank_data[655]", "bank_data[656]", "bank_data[657]", "bank_data[658]", "bank_data[659]", "bank_data[660]", "bank_data[661]", "bank_data[662]", "bank_data[663]", "bank_data[664]", "bank_data[665]", "bank_data[666]", "bank_data[667]", "bank_data[668]", "bank_data[669]", "bank_data[670]", "bank_data[671]",
    "bank_data[758]", "bank_data[759]", "bank_data[760]", "bank_data[761]", "bank_data[762]", "bank_data[763]", "bank_data[764]", "bank_data[765]", "bank_data[766]", "bank_data[767]", "bank_data[768]", "bank_data[769]", "bank_data[770]", "bank_data[771]", "bank_data[772]", "bank_data[773]", "bank_data[774]", "bank_data[775]", "bank_data[776]", "bank_data[777]", "bank_data[778]", "bank_data[779]", "bank_data[780]", "bank_data[781]", "bank_data[782]", "bank_data[783]",
    "bank_data[870]", "bank_data[871]", "bank_data[872]", "bank_data[873]", "bank_data[874]", "bank_data[875]", "bank_data[876]", "bank_data[877]", "bank_data[878]", "bank_data[879]", "bank_data[880]", "bank_data[881]", "bank_data[882]", "bank_data[883]", "bank_data[884]", "bank_data[885]", "bank_data[886]", "bank_data[887]", "bank_data[888]", "bank_data[889]", "bank_data[890]", "bank_data[891]", "bank_data[892]", "bank_data[893]", "bank_data[894]", "bank_data[895]",
]
reason = "bits 111 to 86 of each bank request are reserved and driven 0"

[[allow]]
what = "unread_input"
names = ["op_data[121]", "op_data[122]", "op_data[123]", "op_data[124]", "op_data[125]", "op_data[126]", "op_data[127]"]
reason = "reserved bits of the operation word"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "AXI4-Lite protection is ignored"

[[allow]]
what = "unread_input"
names = [
    "s_axi_wdata[2]", "s_axi_wdata[3]", "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]",
    "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]",
    "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"
]
reason = "the writable register bits all lie in byte 0 (CTRL bits 1 and 0, FLUSH bit 0), so the other write data bits and strobes are not read"

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_ctrl.done_all", "u_tap.mbist_diag_select", "u_tap.mbist_start_level"]
reason = "memory BIST start and macro select cross from tck into clk, and done from clk into tck, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.async_stage1", "u_core_reset_sync.async_stage2"]
modes = ["func", "bist"]
reason = "asserted at the pin without regard to clk, released through the reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_axi_reset_sync.async_stage1", "u_axi_reset_sync.async_stage2"]
modes = ["func", "bist"]
reason = "asserted at the pin without regard to aclk, released through the reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_trst_sync.async_stage1", "u_trst_sync.async_stage2"]
modes = ["func", "bist"]
reason = "the test reset reaches the BIST controller in the clk domain only through its reset synchronizer, asserted at the pin and released on clk"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.*"]
modes = ["func", "bist"]
reason = "IEEE 1149.1 TRST: the pin resets the TAP controller and its registers asynchronously, and the tester releases it with tck held low, so the release meets no tck edge (doc/interface.rst, test access port)"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_ctrl.status", "u_mbist_ctrl.diag_addr"]
to = ["u_tap.status_shift", "u_tap.diag_shift"]
reason = "BIST status and the failing address are held in clk registers while a run is done; the TAP captures them only when done_all, through its two-flop synchronizer into tck, is high and the settle count is out"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n", "trst_n"]
modes = ["capture"]
reason = "in scan capture test_mode passes each pin reset around its synchronizer so that the tester controls reset directly; the tester changes a reset only while the clocks are stopped"

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_lane*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped, lockup latches added and chains stitched by location after placement; each lane's scan inputs then come from its top segment's lockup latch, and with scan_en low the lane reads nothing from them"
