# The power table holds the feed points under the bumps, written by make power-sources.
include = ["signoff/rxr_top.limits.toml", "signoff/rxr_top.power.toml"]
design = "designs/rxr_top_metal.json"

# The top with the metal-only stale-packet ECO in its slices. Its own cells, wires and views of the placement
# partition are the frozen top's, and it takes the metal slice's views and GDS.
[files]
synth = "build/rxr_top/synth/synth.v"
def = "build/metal/rxr_top/route/final.def"
gds = "build/metal/rxr_top/route/final.gds"

# The top stage writes the frozen top's layout again, byte for byte, which the frozen check refuses as its own
# start. The top's netlist and tree are held to the frozen top's routed netlist instead.
[frozen]
start = "build/rxr_top/equiv/netlist.v"
keep = ["ports", "netlist", "clock_tree"]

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
report = "build/signoff/rxr_place.full/report.json"
lib = { slow = "build/rxr_place/abstract/rxr_place_slow.lib", typical = "build/rxr_place/abstract/rxr_place_typical.lib", fast = "build/rxr_place/abstract/rxr_place_fast.lib" }

[[macro]]
name = "rxr_slice"
lef = "build/metal/rxr_slice/abstract/rxr_slice.lef"
gds = "build/metal/rxr_slice/route/final.gds"
report = "build/signoff/rxr_slice_metal.full/report.json"
lib = { slow = "build/metal/rxr_slice/abstract/rxr_slice_slow.lib", typical = "build/metal/rxr_slice/abstract/rxr_slice_typical.lib", fast = "build/metal/rxr_slice/abstract/rxr_slice_fast.lib" }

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

[[allow]]
what = "unread_input"
names = ["msg_data[46]", "msg_data[47]", "msg_data[48]", "msg_data[49]", "msg_data[50]", "msg_data[51]", "msg_data[52]", "msg_data[53]", "msg_data[54]", "msg_data[55]", "msg_data[56]", "msg_data[57]", "msg_data[58]", "msg_data[59]", "msg_data[60]", "msg_data[61]", "msg_data[62]", "msg_data[63]", "msg_data[64]", "msg_data[65]", "msg_data[66]", "msg_data[67]", "msg_data[68]", "msg_data[69]", "msg_data[70]", "msg_data[71]", "msg_data[72]", "msg_data[73]", "msg_data[74]", "msg_data[75]", "msg_data[76]", "msg_data[77]", "msg_data[78]", "msg_data[79]", "msg_data[80]", "msg_data[81]", "msg_data[82]", "msg_data[83]", "msg_data[84]", "msg_data[85]", "msg_data[86]", "msg_data[87]", "msg_data[88]", "msg_data[89]", "msg_data[90]", "msg_data[91]", "msg_data[92]", "msg_data[93]", "msg_data[94]", "msg_data[95]", "msg_data[96]", "msg_data[97]", "msg_data[98]", "msg_data[99]", "msg_data[100]", "msg_data[101]", "msg_data[102]", "msg_data[103]", "msg_data[104]", "msg_data[105]", "msg_data[106]", "msg_data[107]", "msg_data[108]", "msg_data[109]", "msg_data[110]", "msg_data[111]", "msg_data[112]", "msg_data[113]", "msg_data[114]", "msg_data[115]", "msg_data[116]", "msg_data[117]", "msg_data[118]", "msg_data[119]", "msg_data[120]", "msg_data[121]", "msg_data[122]", "msg_data[123]", "msg_data[124]", "msg_data[125]", "msg_data[126]", "msg_data[127]"]
reason = "bits 127:46 of the post descriptor are reserved and ignored"

[[allow]]
what = "constant_output"
names = ["cpl_tdata[1]", "cpl_tdata[112]", "cpl_tdata[113]", "cpl_tdata[114]", "cpl_tdata[115]", "cpl_tdata[116]", "cpl_tdata[117]", "cpl_tdata[118]", "cpl_tdata[119]", "cpl_tdata[120]", "cpl_tdata[121]", "cpl_tdata[122]", "cpl_tdata[123]", "cpl_tdata[124]", "cpl_tdata[125]", "cpl_tdata[126]", "cpl_tdata[127]"]
reason = "a completion record is of kind 0 or 1, so bit 1 is zero, and bits 127:112 are zero in both kinds"
