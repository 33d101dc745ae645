include = ["signoff/chalcocite_vge.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
# about 100,000 cells after the tree, so every tool's time-out is stretched threefold
patience = 3

# A trial on an earlier stage's database names its folder with -D final=...
[vars]
final = "build/flow/final"

[files]
synth = "build/flow/synth/1_synth.v"
odb = "$final/6_final.odb"
gds = "$final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the functional comparison holds shift and test mode off"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "rst_n is asynchronous at the port and passes the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["scan_shift"]
reason = "in scan test the synchronizer is bypassed and rst_n is driven by the tester as a static input"

[[allow]]
what = "unread_input"
names = ["seg_data[124]"]
reason = "no packet kind has a field in bit 124 (interface.rst, segment packets), so the ingress puts its own flag for a STRIP_BEGIN inside an open strip in that bit of the FIFO word"
