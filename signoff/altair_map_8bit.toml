include = "signoff/altair_map_8bit.limits.toml"
name = "altair_map_8bit"
design = "$build/8bit/design.json"

# build is the build folder
[vars]
build = "build"

[files]
synth = "$build/8bit/synth/altair_map.v"
def = "$build/8bit/pnr/final.def"
gds = "$build/8bit/pnr/final.gds"

[[macro]]
name = "fakeram7_64x21"
model = ["models/lp/fakeram7_64x21.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/lp/fakeregfile_128x64.v"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/lp/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lp/shift.sdc"]

# drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# reset, south edge
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.5]

# scan chains in functional mode, south edge
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]

# tester timing of every port in shift mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# scan, stitched by placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# lock-up latches of the scan stitch and of the spare flops
[[allow]]
what = "latch"
names = ["scan_lockup_*", "spare_lockup_*"]
reason = "a lock-up latch holds the shift data where a chain passes from one clock branch to the next"

[[allow]]
what = "unread_input"
names = ["smp_data[14]", "smp_data[15]"]
reason = "bits 15:14 of the joint sample are reserved and ignored, as the interface description states"

# The macros' allowance for the static drop stands in the limits, which
# count each macro at its full activity on top of the workload.
