include = "signoff/rxr_top.limits.toml"
design = "designs/rxr_top.json"

[files]
synth = "build/rxr_top/synth/synth.v"
def = "build/rxr_top/route/final.def"
gds = "build/rxr_top/route/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mode_func.sdc", "constraints/rxr_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mode_shift.sdc", "constraints/rxr_top.sdc"]

[[macro]]
name = "rxr_place"
lef = "build/rxr_place/abstract/rxr_place.lef"
gds = "build/rxr_place/route/final.gds"
lib = { slow = "build/rxr_place/abstract/rxr_place_slow.lib", typical = "build/rxr_place/abstract/rxr_place_typical.lib", fast = "build/rxr_place/abstract/rxr_place_fast.lib" }

[[macro]]
name = "rxr_slice"
lef = "build/rxr_slice/abstract/rxr_slice.lef"
gds = "build/rxr_slice/route/final.gds"
lib = { slow = "build/rxr_slice/abstract/rxr_slice_slow.lib", typical = "build/rxr_slice/abstract/rxr_slice_typical.lib", fast = "build/rxr_slice/abstract/rxr_slice_fast.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops are swapped for scan flops and stitched between u_slice3 and scan_out in layout, and the partitions' chains are inside their blocks"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and enters the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "the tester holds rst_n high through the shift, and the synchronizer's flops shift like any others"
