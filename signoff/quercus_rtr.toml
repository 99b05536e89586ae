# Quercus-RTR sign-off configuration

include = "signoff/quercus_rtr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/quercus_rtr/base/1_2_yosys.v"
odb = "build/flow/results/asap7/quercus_rtr/base/6_final.odb"
gds = "build/flow/results/asap7/quercus_rtr/base/6_final.gds"

# functional mode first, so it is the main mode
[[mode]]
name = "func"
sdc = ["constraints/quercus_rtr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/quercus_rtr.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/models/fakeregfile_64x64.v"]

[power]
workload = "test=uniform"
from_ns = "uniform_window_start_ns"
to_ns = "uniform_window_end_ns"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into chains after floorplan and global placement"
