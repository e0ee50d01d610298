include = "signoff/rxr_slice.limits.toml"
design = "designs/rxr_slice_eco.json"

# The stale-packet ECO on the routed slice: the netlist is compared with the patched RTL's synthesis, and the
# layout with the frozen slice's.
[files]
synth = "build/eco/rxr_slice/synth/synth.v"
def = "build/eco/rxr_slice/route/final.def"
gds = "build/eco/rxr_slice/route/final.gds"

[frozen]
start = "build/rxr_slice/route/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# The top keeps 70% of the period on every port path, and the partition at most 30% between its port register
# and the pin.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]

[[mode]]
name = "func"
sdc = ["constraints/mode_func.sdc", "constraints/rxr_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mode_shift.sdc", "constraints/rxr_slice.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

# The top's testbench holds the other partition's macro too.
[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement, and the RTL ties scan_out low"
