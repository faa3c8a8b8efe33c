# Indigirka-BWE top level
include = "signoff/indigirka_bwe.limits.toml"
design = "design.json"
patience = 4

[vars]
slice_build = "build/bwe_slice"

[files]
synth = "build/indigirka_bwe/synth.v"
odb = "build/indigirka_bwe/final.odb"
gds = "build/indigirka_bwe/final.gds"

[power]
workload = "test=workload"

# port budgets beyond the specification's, which the SDC keeps
# The scan ports take 40% of the core period, as the register port and TAP do.
[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 40.0]

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 40.0]

# Shift keeps the mission budgets of the edge inputs, output stream and register port.
[[timing.port]]
name = "s0_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

[[timing.port]]
name = "s1_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# modes
[[mode]]
name = "func"
sdc = ["constraints/indigirka_bwe/func.sdc", "constraints/indigirka_bwe/drivers.sdc", "constraints/indigirka_bwe/interfaces.sdc", "constraints/indigirka_bwe/scan.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/indigirka_bwe/capture.sdc", "constraints/indigirka_bwe/drivers.sdc", "constraints/indigirka_bwe/interfaces.sdc", "constraints/indigirka_bwe/scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/indigirka_bwe/shift.sdc", "constraints/indigirka_bwe/drivers.sdc", "constraints/indigirka_bwe/interfaces.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/indigirka_bwe/bist.sdc", "constraints/indigirka_bwe/drivers.sdc", "constraints/indigirka_bwe/interfaces.sdc", "constraints/indigirka_bwe/scan.sdc"]

# memories and the hardened slice
[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "bwe_slice"
lef = "$slice_build/views/bwe_slice.lef"
gds = "$slice_build/final.gds"
lib = { slow = "$slice_build/views/bwe_slice_SS.lib", typical = "$slice_build/views/bwe_slice_TT.lib", fast = "$slice_build/views/bwe_slice_FF.lib" }

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "an outside pin, taken by a two-flop synchroniser ahead of the pipelined core reset"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
reason = "an outside pin, taken by a two-flop synchroniser in reg_clk"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 needs the TAP reset to act with TCK stopped, so trst_n asserts and releases directly on the TAP controller, instruction register and test_mode. TMS is held high across the release, so the next state equals Test-Logic-Reset whatever the release timing."

# register port
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_register_port.request_q_reg"]
reason = "the four-phase request level, passed to core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_register_port.core_ready_q_reg", "u_control.u_register_port.done_q_reg"]
reason = "the core-ready flag and the done level, passed to reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_register_port.hold_*"]
reason = "the command is held from before the request rises, and the core takes it only when the synchronised request starts an access"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_control_registers.rdata_q*"]
reason = "the read word is held from before done rises, and the port takes it only when the synchronised done level ends the access"

# BIST
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_tap.bist_request_q_reg"]
reason = "the BIST request level from the TAP, passed to core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_bist_controller.done_q_reg"]
reason = "the BIST done level, passed to tck"

[[crossing]]
scheme = "qualified"
from = ["*u_collar.fail*", "u_slice*.bist_fail", "u_slice*.bist_fail_addr"]
reason = "the results are static once done is set, and Capture-DR of BIST_STATUS takes them only while the synchronised done flag is high"

# test_mode changes only at Update-IR, while the tester keeps the core idle,
# and every mode holds it by case analysis, so the final netlist has no
# crossing from it to list

# scan
[[inserted]]
hold = { scan_en = 0, "bwe_slice/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches the chains after placement, through a lockup latch into each slice's scan inputs, which a slice ignores while scan_en is low"

# names that synthesis does not keep
[[retimed]]
registers = ["slice_reset_n_q", "u_command_channel.s0_op_q", "chain_cmd_slice", "chain_cmd_bank", "chain_cmd_word", "chain_cmd_vertex"]
reason = "synthesis merges registers that always hold one value (the four copies of the slices' reset, the first bits of the command channel's op delay line) and the chain command registers come out under other names, so what they feed is compared over the random runs"

[[allow]]
what = "latch"
names = ["chain*_lockup*"]
reason = "the DLLx1 lockup latches that the flow places where a scan chain changes clock or enters a slice"
