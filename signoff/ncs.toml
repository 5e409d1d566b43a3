include = "signoff/ncs.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/ncs/base/1_2_yosys.v"
odb = "build/flow/results/asap7/ncs/base/6_final.odb"
gds = "build/flow/results/asap7/ncs/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the kit ships no model with these ports
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into chains after placement"

# the dense-null run must hold the same rate as the workload
[[goal]]
figure = "bench_dense_beats_per_cycle"
min = 1.0

# the short-block stripe of the design review (DR-14) is held to the same rate
[[goal]]
figure = "bench_short_blocks_beats_per_cycle"
min = 1.0

[power]
mode = "func"
workload = "test=workload"
