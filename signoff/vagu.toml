include = "signoff/vagu.limits.toml"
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

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped, lockup latches added and chains stitched by location after placement"
