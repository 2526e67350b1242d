include = ["signoff/fri_engine.limits.toml", "signoff/fri_engine.power.toml"]
design = "design.json"
# The top with its eight lanes is large: every tool of the run gets four times its time-out.
patience = 4

[vars]
lane = "build/fri_lane"

[files]
synth = "build/fri_engine/synth.v"
odb = "build/fri_engine/final.odb"
gds = "build/fri_engine/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# the hardened lane, from its own sign-off level
[[macro]]
name = "fri_lane"
lef = "$lane/views/fri_lane.lef"
gds = "$lane/final.gds"
lib = { slow = "$lane/views/fri_lane_slow.lib", typical = "$lane/views/fri_lane_typical.lib", fast = "$lane/views/fri_lane_fast.lib" }
# the lane's own sign-off run on that GDS (make lane-signoff)
report = "$lane/signoff/report.json"

[[mode]]
name = "func"
sdc = ["constraints/fri_engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fri_engine/shift.sdc"]

# clk_axi is generated from clk_core, so the AXI side and the core share a
# domain. The challenge buffer is the only crossing between clk_fabric and
# clk_core.
[[crossing]]
scheme = "synchroniser"
from = ["u_chal.read_gray", "u_chal.write_gray"]
reason = "the challenge buffer's Gray-coded pointers, which change by one bit a push or a pop"

[[crossing]]
scheme = "reset"
from = ["u_chal.core_hold_flag", "u_fabric_reset.stage[1]"]
modes = ["func"]
reason = "each side of the challenge buffer holds the other in reset through a two-stage synchronizer while its own reset is asserted"

[[crossing]]
scheme = "qualified"
from = ["u_chal.g_entry[*].stored"]
to = ["u_chal.read_data"]
reason = "challenge entries, read only once the synchronized write pointer shows them written"

# The functional SDC cuts setup from the scan inputs, which the crossing check
# then takes as asynchronous. make check-scan-func proves on the final
# netlists that each reaches only scan flops' SI pins held off by scan_en.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["g_lane[*].u_lane.scan_in"]
modes = ["func"]
reason = "scan_en is 0 in the functional mode, so the scan inputs reach only SI pins that the flops ignore; setup from them is cut in func.sdc"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the top's chains after global placement"

# AXI4-Lite responses are OKAY or SLVERR only, and the registers are 32-bit
# words at byte addresses (Umangite-FRI interface, Registers and Write responses).
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "a response is OKAY (00) or SLVERR (10), so its bit 0 is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "addresses are byte addresses of 32-bit registers, so the two low bits select nothing"
