# Indigirka-BWE slice partition
include = "signoff/bwe_slice.limits.toml"
design = "designs/bwe_slice.json"
patience = 2

[files]
synth = "build/bwe_slice/synth.v"
odb = "build/bwe_slice/final.odb"
gds = "build/bwe_slice/final.gds"

[power]
workload = "test=workload"

# Every slice input is registered right after its pin and every output leaves
# a register, so each side of a path between partitions keeps 40% of the
# period less the setup uncertainty, and the 12 um channel with the skew
# between partition trees gets the rest. Each port sees 60% of the period
# outside (constraints/bwe_slice/interfaces.sdc gives the figures).
[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# modes
[[mode]]
name = "func"
sdc = ["constraints/bwe_slice/func.sdc", "constraints/bwe_slice/drivers.sdc", "constraints/bwe_slice/interfaces.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bwe_slice/capture.sdc", "constraints/bwe_slice/drivers.sdc", "constraints/bwe_slice/interfaces.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bwe_slice/shift.sdc", "constraints/bwe_slice/drivers.sdc", "constraints/bwe_slice/interfaces.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bwe_slice/bist.sdc", "constraints/bwe_slice/drivers.sdc", "constraints/bwe_slice/interfaces.sdc"]

# bank memories
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# the top's memories, which the bench around the slice holds
[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches the chains after placement"
