# Skardu-RXR

Skardu-RXR is the receive reassembler of one 400G port of a scale-out fabric NIC. Packets of a
message are sprayed over many fabric paths and arrive in any order on a 512-bit AXI4-Stream.
Each header is merged into its message's sorted set of received extents in one of four tracker
slices, the payload waits in a staging buffer until the verdict returns, and accepted payload is
written to host memory over a 512-bit AXI4 write port. A completion record leaves on a 128-bit
stream once a message is whole and all its host writes are answered. The block is built in ASAP7
for 1.05 GHz, as a top (`rxr_top`) with one placement partition (`rxr_place`) and four copies of
one tracker slice (`rxr_slice`), with 30 SRAM macros.

![Top level after detailed routing](doc/images/layout.png)

The top after detailed routing in run r62, drawn by `flow/pictures.py` (`make pictures`) from its routed DEFs,
with the power grid and the wires left out. The partitions with their SRAM groups, the corridor, the east region,
the keep-out and the port sides are named, the arrows give the data flow, and the red marks are spare cells.

The specification is in [doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst),
the integration notes in [doc/integration.rst](doc/integration.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the protocol models in
[doc/model_checking.rst](doc/model_checking.rst), and the stale-packet ECO in both its forms in
[doc/eco.rst](doc/eco.rst). Runs are recorded in [runs/](runs/).

## Sign-off

Commit `e746775` is signed off. `make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=8` on commit `a97e6ad` (run r62)
gives **SIGNOFF PASS** at all seven levels, and every one of the project's own scripts passes (31 steps, none
failed, in 160 minutes, with the layout steps made beforehand in the same build folder). Commit `e746775` then
changes the hub's latency assertion and the signal that feeds it alone: synthesis gives the top's netlist of r62
byte for byte, r62's routed top is proved equal to its RTL, and the command's lock, design, bench, coverage and
mutant checks pass on it at every level that runs the top-level bench. Commit `6d2fde5` changes the top-level bench's
drop-rate measurement alone (run r63), and the same checks pass on it at those six levels. The other commits after
`e746775` add records and documents, and `9e763dc` runs CI in two lanes. CI passed on `9e763dc` (24 of 24 steps,
in 1701 s from an empty build folder) and has not run on the later commits, which change documents alone.

The route stages' unrouted-net check exempts only nets whose pins abut (`make check-unrouted`). The design
holds three forms, each signed off at every level with the same limits: the base with spare cells, the stale-packet
ECO made on it in all layers, and the same change made in metal alone from the slice's spares (`make metal`).
`make handoff` writes the hand-off views of all three to `build/handoff/frozen`, `build/handoff/eco` and
`build/handoff/metal`.

| level | run r62 | open items |
|---|---|---|
| `rxr_slice` | SIGNOFF PASS, 28 passed | none |
| `rxr_place` | SIGNOFF PASS, 28 passed, goals met | none |
| `rxr_top` | SIGNOFF PASS, 29 passed, levels closed | none |
| `rxr_slice_eco` | SIGNOFF PASS, 29 passed, frozen layout kept | none |
| `rxr_top_eco` | SIGNOFF PASS, 30 passed | none |
| `rxr_slice_metal` | SIGNOFF PASS, 29 passed, frozen base layers and V4 to M6 kept | none |
| `rxr_top_metal` | SIGNOFF PASS, 30 passed | none |

The passed counts include the lock check, which compares the limits with the locked copies beside the checkout. In a
checkout without them that check is not applicable, and each level counts one fewer. The record check is not
applicable in a run with `--record`, which wrote every level's figures into `runs/signoff.csv`.

| level | grid | clusters | dense groups | spare cells |
|---|---|---|---|---|
| `rxr_slice` | 18 um | 20 | 2 of 46 cells | 432 |
| `rxr_place` | 20 um | 23 | none | 391 |
| `rxr_top` | 30 um | 32, without flops | none | 512 |

The metal-only ECO uses 23 of the slice's spares, 8 XNOR2, 6 NAND2, 3 NOR2, 4 INV, a BUF and an AOI21, and
leaves 409 (integration notes, Metal-only ECO).

Releases 1.1 (commit `111ff2d`, run r61) and 1.0 (commit `fe33ef2`, run r57) stay buildable: `git checkout` of
the commit and `make signoff SIGNOFF_RELEASE=--release` from an empty build folder rebuild either. Their builds read
only their own commit, the installed tools and the kit. Both hold faults that were mended later, as the records of
runs r61 and r62 describe.

Open (`signoff/pending` has no row):

- Surviving mutants that leave the bars met (runs r62 and r63). Slice and both ECO slices
  94 (control) and top 29 (the same change in `u_slice3`): a clock gate's reset input stuck off, argued hidden by
  the reset in r56. Top 25: proved hidden by any reset of 16 cycles or more in r56. Top 14: the order FIFO's full
  compare off by two, argued equivalent in r62, because the placement partition's 32-entry descriptor queue keeps at
  most 32 headers in the 64-entry order FIFO. Placement partition 19: slot B's flush flag with its next state
  inverted, argued hidden by the reset in r56 and again in r62, where a lockstep copy showed no port difference in
  any run.
  Placement partition 93 (control, the rotator's gate held open) was argued equivalent in r56. Placement partition
  4 (the rotator's reset stuck off), 14 (a table macro's enable stuck on) and 99 (control, the packet queue's read
  pointer without reset, numbered 101 in r56) stay open, as in r56. `make mutant-proofs` names the survivors of
  r56, whose numbers the new RTL changed in part, and was not run again; it failed there (one of seven proofs passed).

- Weaknesses of the placement partition's testbench. Its model of the top holds the top's request credits,
  verdict slots, order FIFO and in-order verdict return, and its random runs go on into mixed traffic with
  configuration packets, slice drops, EXOKAY and error responses and B delays of 1 to 40 cycles. These stay open:
  - The mixed traffic has no run of its own, because the sign-off command takes at most 12 runs a bench.
  - The order FIFO never fills (at most 31 of its 64 entries in any run).
  - The slices are modelled without their write-back buffer, merge and init walk, and the configuration decoder's
    intake (4 entries, a depth that the plan leaves open) without response credits.
  - The replay runs compare every byte of `w_data`, masked bytes included, which is stricter than the specification.

- Weaknesses of the top-level testbench:
  - The hub's header-to-verdict assertion checks a data header that arrives with the hub's intake and order FIFOs
    empty, all request credits of its slice held, no request sent to that slice in the arrival cycle or the six
    before, and a verdict credit held by the placement partition. It leaves out a header when a record of its slice
    was in the top's record register or record FIFO in the arrival cycle or any of the 15 before, because stage A
    may then wait for a completion-queue slot. A header that arrives while, or up to 15 cycles after, a record of
    its slice waits at the top is therefore not checked, and a stage A that stalled without cause there would go
    unseen.
- The top's spare clusters hold no flop, so a late register at the top can't be made in metal alone, and the
  slices' and placement partition's spare flops are off the scan chains.

## Targets and measured results

From run r62 on commit `a97e6ad` and, for the bench, coverage and mutants, the checks on `6d2fde5` (run r63; the
placement partition's from r62). The SRAM macros have typical views alone and take the kit's corner spread as
derates in every timing run (Skardu-RXR plan, Memories), so every timing and power figure is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| sign-off, whole run | SIGNOFF PASS | all seven levels PASS, in `make signoff` | r62 |
| outline, fixed at RTL freeze | 501.12 x 250.56 um top, 157.248 x 103.68 um slice, 93.312 x 216.0 um place | 125,560.6, 16,303.5 and 20,155.4 um2, goals met; pins as in 1.0 | r62 |
| setup at SS 0.63 V 100 C, 5% OCV, 30 ps | WNS >= 0 | estimates: slice +53.5 ps, place +27.2 ps, top +18.0 ps (sign-off); flat +3.1 ps; ECO slice +55.0 ps, flat +2.5 ps; metal ECO slice +53.5 ps, flat +2.1 ps | r62 |
| hold at FF, 8 ps | WNS >= 0 | estimates: slice +6.0 ps, place +8.4 ps, top +7.3 ps (sign-off); ECO slice +6.0 ps, metal ECO slice +6.0 ps; flat +7.5 ps in all three designs | r62 |
| DRC and LVS | pass | every level and every ECO level pass (DRC on the windows that the command draws: top 266 of 1,326, place 44 of 220, slice 36 of 176) | r62 |
| receive throughput | >= 990 beats/kcycle | 1000; placement partition's bench 1000 | bench `+test=workload`, r62 |
| same-message headers | >= 990 /kcycle | 1000; placement partition's header output 1000 | bench `+test=workload`, r62 |
| dropped one-line packets (five feeds) | >= 990 beats/kcycle | 1000 in each, over 10,000 packets between two markers' host writes | bench `+test=drops`, r63 |
| distinct messages (plan) | 1000 two slices, 500 one slice | 1000, 500 | bench `+test=workload`, `+test=slice` |
| header to verdict | <= 11 cycles | 10 cycles | hub assertion, bench |
| ready after reset | <= 300 cycles | 282 | bench `+test=reset_traffic` |
| SLVT share | <= 25% at every level | slice 10.5%, place 7.7%, top 5.2% (routed) | r62, `make targets` |
| utilization at placement, spares counted | slice 60%, place 64% (+/- 5) | 61.7%, 68.0%; routed 69.5%, 74.1% | r62, place stage; `make targets` |
| spare cells | about 1 to 2% of each level's cells, grid 40 um or finer | slice 432 (18 um), place 391 (20 um), top 512 (30 um) | r62 |
| channels between partitions | <= 10 um | 8.64 um | r62, `make targets` |
| keep-out 70 x 70 um | nothing inside | nothing inside | r62, `make targets` |
| clock at the port registers, top | within 47.6 ps of the top's mean | partition means -2.9 to +15.2 ps, their port registers -14.0 to +37.8 ps (slow corner) | r62, `make targets` |
| layers | partitions M6, top M7, grid M8-M9 | as set | floorplan check, sign-off |
| static IR drop | 1% each partition, 2% top, 3% in all | slice 0.37%, place 0.35%, top 1.49% on VDD and 1.45% on VSS at the pins; 1.85% in all at worst, in all three designs | r62, `make targets`, `targets-ir-eco`, `targets-ir-metal` |
| top power at the workload | none | estimate: 283.41 mW, of it 263.34 mW in the macros | r62 |
| coverage | 90% lines and branches | 100% lines at every level, branches 98.98% to 100% | r62, r63 |
| mutants | 85% of 30, 70% of 20 control | slice and both ECO slices 30/30 (19/20 control), place 27/30 (18/20 control, by its own testbench), top and both ECO tops 27/30 (20/20 control) | r62, r63; survivors above |
| equivalence, last netlist | proved | every level's routed netlist, the ECO slice's and the metal ECO slice's: equal; the top's also to `e746775` | r62, CI |
| scan shift, every chain | pass | 8 chains, all three designs | r62, `scan-shift`, `scan-shift-eco`, `scan-shift-metal` |
| all-layer ECO, frozen layout | ports, pins, outline, tree and placement kept | 0 changes, 15 cells added | r62 |
| metal-only ECO, frozen layout | ports, pins, pin order, outline, tree, base layers, V4 M5 V5 M6 kept | 0 instances changed, 23 spares used; M2 to M4 and V1 to V3 alone differ | r62, `gds-layers-metal` |

## Size

| level | estimate | first synthesis | now | SRAMs |
|---|---|---|---|---|
| `rxr_slice` (each of 4) | 45,000 | 20,049 | 20,316 | 1 x 256x64, 5 x 256x128 |
| `rxr_place` | 55,000 | 33,012 | 35,992 | 4 x 64x256, 2 x 256x64 |
| `rxr_top` (own) | 30,000 | 22,618 | 25,057 | none |
| whole block | 265,000 | 135,826 | 142,313 | 30 |

The sizing parameter N (extents per message) is 16, the top of the range that keeps the five
extent macros, and the slice still synthesizes to less than half its estimate. The planned sizes
are therefore corrected to the counts above. The die outline derived from them is
501.12 x 250.56 um (see the plan, Floorplan).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks at every level,
the four-state reset simulation, the flow at full size through detailed routing at every level
(the route stage fails on a router violation, an unrouted net or negative slack), the equivalence
check of each level's last netlist against its RTL, the scan shift simulation, flat timing across
the levels, the early sign-off checks on each placed layout, the project's own floorplan and
register checks, the stale-packet ECO on the routed slice with its equivalence check and scan
shift, and the same change made in metal alone from the slice's spare cells (`make metal`) with its
equivalence check and scan shift. The sign-off checks of the RTL and the layout steps run in two lanes
side by side, about 28 minutes in all on this machine. A step that fails counts as open when its name stands in
`signoff/pending`.

`make signoff` runs outside CI, and `make signoff SIGNOFF_RELEASE=--release` applies the release bars. It builds
every level to GDS, checks each level's routed netlist against its RTL (`make equiv-LEVEL`), runs the sign-off
command on each level in turn (`make signoff-LEVEL`, one whole run), makes the all-layer ECO (`make eco`) and runs
the command on its slice and top (`signoff/rxr_slice_eco.toml`, `signoff/rxr_top_eco.toml`), makes the metal-only
ECO (`make metal`), compares its slice's GDS with the base's layer by layer (`make gds-layers-metal`) and runs the
command on its slice and top (`signoff/rxr_slice_metal.toml`, `signoff/rxr_top_metal.toml`), builds the hand-off
views of all three (`make handoff-frozen`, `make handoff-eco`, `make handoff-metal`), and then runs the project's own
scripts: scan shift and flat timing of the three designs (`scan-shift`, `scan-shift-eco`, `scan-shift-metal`,
`flat-timing`, `flat-timing-eco`, `flat-timing-metal`), `make targets` (utilization, keep-out, channels, SLVT
share, clock arrival at the port registers across the levels and the IR split), the ECOs' IR splits
(`targets-ir-eco`, `targets-ir-metal`) and the four-state simulation. Other targets: `make synth-LEVEL`,
`make flow-LEVEL`, `make equiv-LEVEL`, `make eco-rtl` (the patched copy of the RTL and bench), `make gds-rebuilt
GDS_REFERENCE=DIR` (each level's GDS against another build's, layer by layer), `make power-sources` (the top's feed
points under its bumps, committed in `signoff/rxr_top.power.toml`), `make model` (the protocol and pipeline models),
`make pictures` (the layout pictures in `doc/images`, from the routed DEFs under `PICTURE_BUILD`) and
`make mutant-proofs` (the formal checks of the surviving mutants, run r56) and `make check-unrouted` (the route
stages' unrouted-net check on the routed slice, and on the same with one spare tie net's wire taken away).

The project needs these installed tools:

- `signoff`, the sign-off command, which alone decides what is signed off (only SIGNOFF PASS).
- The synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
  with their versions and the step each one runs.
- OpenROAD and KLayout (pictures, the GDS merge and the GDS comparison), Verilator, `patch` for the ECO's copy,
  and the Murphi compiler `rumur` for `make model`.
- The ASAP7 kit and its platform files under `$FLOW_HOME/platforms/asap7`.

`build/` holds every result and is never committed. Every stage is redone when the content of its
inputs changes.
