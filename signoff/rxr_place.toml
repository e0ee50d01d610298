include = "signoff/rxr_place.limits.toml"
design = "designs/rxr_place.json"

[files]
synth = "build/rxr_place/synth/synth.v"
def = "build/rxr_place/route/final.def"
gds = "build/rxr_place/route/final.gds"

# The receive stream's ports abut the top's rx_ pins, so in mode func their outside is the top's 380 ps external
# delay and 95 ps of top wire.
[[timing.port]]
name = ["rx_tdata", "rx_tuser", "rx_tlast", "rx_tvalid", "rx_tready"]
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]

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
sdc = ["constraints/mode_func.sdc", "constraints/rxr_place.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mode_shift.sdc", "constraints/rxr_place.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement, and the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["b_resp[0]"]
reason = "a write succeeds on OKAY and EXOKAY alike, so only bit 1 of the response (SLVERR, DECERR) is read"

# The partition's own share of the block's rate, from its bench's workload run.
[[goal]]
figure = "bench_rx_beats_per_kcycle"
min = 990

[[goal]]
figure = "bench_hh_headers_per_kcycle"
min = 990
