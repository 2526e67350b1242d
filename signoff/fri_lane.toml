include = "signoff/fri_lane.limits.toml"
design = "designs/fri_lane.json"

[files]
synth = "build/fri_lane/synth.v"
odb = "build/fri_lane/final.odb"
gds = "build/fri_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fri_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fri_lane/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Every lane port meets a register at the lane's edge, so the top gets the cycle
# for its wiring less the lane's edge logic: 30% on an input (port buffer, wire,
# setup, hold buffers for FF) and 25% on an output (scan flop, QN inverter, port buffer into 10 fF).
[[timing.port]]
name = ["scan_*"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
input_pct = [0, 70]
output_pct = [0, 75]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement, where the RTL ties scan_out low"
