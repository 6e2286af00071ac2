include = "signoff/vagu_lane.limits.toml"
design = "designs/vagu_lane.json"

[files]
synth = "build/vagu_lane/synth/synth.v"
def = "build/vagu_lane/final/final.def"
gds = "build/vagu_lane/final/final.gds"

# POWER
# The gather stream's steady window, without the reset, the first refills and the drain.

[power]
workload = "test=workload"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/vagu_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vagu_lane/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/vagu_lane/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/vagu_lane/bist.sdc"]

# MACROS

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
reason = "scan flops are swapped and chains stitched by location after placement"

# UNREAD INPUTS
# The lane ports carry the whole operation word and the whole index, as the top drives every lane alike.

[[allow]]
what = "unread_input"
names = ["seq_data[112]", "seq_data[115]", "seq_data[116]", "seq_data[117]", "seq_data[118]", "seq_data[119]", "seq_data[120]"]
reason = "the store bit and the tag of the operation word, which the queue takes from the crossbar's request instead"

[[allow]]
what = "unread_input"
names = ["vrf_data[48]", "vrf_data[49]", "vrf_data[50]", "vrf_data[51]", "vrf_data[52]", "vrf_data[53]", "vrf_data[54]", "vrf_data[55]", "vrf_data[56]", "vrf_data[57]", "vrf_data[58]", "vrf_data[59]", "vrf_data[60]", "vrf_data[61]", "vrf_data[62]", "vrf_data[63]"]
reason = "index bits 63 to 48, which the 48-bit address ignores"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane has no reset synchronizer for test_mode to bypass, and the port stays as part of the fixed lane interface"

# PORT BUDGETS
# Every lane port is one flop-to-flop cycle with a top register. Scan ports get half the shift period.

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
