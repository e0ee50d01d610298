include = "signoff/rxr_slice.limits.toml"
design = "designs/rxr_slice_metal.json"

# The stale-packet ECO made in metal alone from the routed slice's spare cells. The netlist is compared with the
# patched RTL's synthesis, as the all-layer ECO's is. Every cell of the routed slice stays where it was, fill and
# taps too, and only the changed nets are routed again, on M1 to M4, so V4 and everything above it is held.
[files]
synth = "build/eco/rxr_slice/synth/synth.v"
def = "build/metal/rxr_slice/route/final.def"
gds = "build/metal/rxr_slice/route/final.gds"

[frozen]
start = "build/rxr_slice/route/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V4", "M5", "V5", "M6"]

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
