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

The top after detailed routing in run r61, drawn by `flow/pictures.py` (`make pictures`) from its routed DEFs,
with the power grid and the wires left out. The partitions with their SRAM groups, the corridor, the east region,
the keep-out and the port sides are named, the arrows give the data flow, and the red marks are spare cells.

The specification is in [doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst),
the integration notes in [doc/integration.rst](doc/integration.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the protocol models in
[doc/model_checking.rst](doc/model_checking.rst), and the stale-packet ECO in both its forms in
[doc/eco.rst](doc/eco.rst). Runs are recorded in [runs/](runs/).

## Release 1.1

Release 1.1 is commit `111ff2d`. `make signoff SIGNOFF_RELEASE=--release SIGNOFF_JOBS=8` from an empty build
folder on that commit (run r61) gives **SIGNOFF PASS** under the release bars at all seven levels, and every one of
the project's own scripts passes (31 steps, none failed, in 155 minutes). The release holds three designs, each signed off at every level with the
same limits:

- the base: the frozen RTL laid out again with spare cells at every level (Skardu-RXR plan, Spare cells);
- the stale-packet ECO made on it in all layers, as in release 1.0;
- the same change made in metal alone, from the slice's spare cells and wiring on M2 to M4 and V1 to V3, with every
  instance in place and V4, M5, V5 and M6 unchanged (`make metal`).

`make handoff` writes the hand-off views of all three (GDS, LEF, Liberty at three corners, netlist, SPEF and the
SDC of both modes) to `build/handoff/frozen`, `build/handoff/eco` and `build/handoff/metal`. The commits after
`111ff2d` add documents and fix the project's floorplan check, whose scan-flop rule did not know the spare flops
and failed CI's `check-floorplan` step; `make signoff`'s `targets` step runs that script too, but does not take
over that rule.

| level | release run r61 | open items |
|---|---|---|
| `rxr_slice` | SIGNOFF PASS, 29 passed | none |
| `rxr_place` | SIGNOFF PASS, 29 passed, goals met | none |
| `rxr_top` | SIGNOFF PASS, 30 passed, levels closed | none |
| `rxr_slice_eco` | SIGNOFF PASS, 30 passed, frozen layout kept | none |
| `rxr_top_eco` | SIGNOFF PASS, 31 passed | none |
| `rxr_slice_metal` | SIGNOFF PASS, 30 passed, frozen base layers and V4 to M6 kept | none |
| `rxr_top_metal` | SIGNOFF PASS, 31 passed | none |

The passed counts include the lock check, which compares the limits with the locked copies beside the checkout. In a
checkout without them that check is not applicable, and each level counts one fewer.

| level | grid | clusters | dense groups | spare cells | of placed cells |
|---|---|---|---|---|---|
| `rxr_slice` | 18 um | 20 | 2 of 46 cells | 432 | 1.64% |
| `rxr_place` | 20 um | 23 | none | 391 | 0.87% |
| `rxr_top` | 30 um | 32, without flops | none | 512 | 1.34% |

The metal-only ECO uses 23 of the slice's spares, 8 XNOR2, 6 NAND2, 3 NOR2, 4 INV, a BUF and an AOI21, and
leaves 409 (integration notes, Metal-only ECO).

Release 1.0 (commit `fe33ef2`, tag `v1.0`, run r57) stays buildable: `git checkout v1.0` and
`make signoff SIGNOFF_RELEASE=--release` from an empty build folder rebuild it. Its build reads only its own
commit, the installed tools and the kit, and release 1.1 changed nothing outside the repository.

Open (`signoff/pending` has no row):

- Surviving mutants that leave the bars met, classed in r56. Top 25 is proved hidden by any reset of 16 cycles or
  more (k-induction on the completion unit, 15 s). Placement partition 19 and slice 94 (and top 29, the same change in
  `u_slice3`) are argued hidden by the reset, 19 gone 6 cycles after `rst_n` rises and 94 with no live register
  different in any cycle of a 16-cycle reset, and placement partition 93 is argued equivalent. Their proofs timed out.
  Placement partition 4, 14 and 101 stay open. For 4 a check of the read path alone reaches a write beat that takes
  bytes of the unreset rotator, and whether the burst engine can issue such a job and those bytes carry a strobe is
  undecided. For 14 the proof can't yet keep the two table macros apart until the reset walk ends. 101 depends on
  what the table macro returns during a write, which its model leaves unknown. `make mutant-proofs` therefore fails
  (one of seven proofs passes), and its byte-masked comparison has not yet been seen to find a difference.

- Weaknesses of the placement partition's testbench. Its model of the top now holds the top's request credits,
  verdict slots, order FIFO and in-order verdict return, and its random runs go on into mixed traffic with
  configuration packets, slice drops, EXOKAY and error responses and B delays of 1 to 40 cycles. These stay open:
  - The mixed traffic has no run of its own, because the sign-off command takes at most 12 runs a bench.
  - The order FIFO never fills (at most 31 of its 64 entries in any run).
  - The slices are modelled without their write-back buffer, merge and init walk, and the configuration decoder's
    intake (4 entries, a depth that the plan leaves open) without response credits.
  - The replay runs compare every byte of `w_data`, masked bytes included, which is stricter than the specification.

## Targets and measured results

From release run r61 on commit `111ff2d`, whose routed layouts are byte for byte those of r59.

| target | limit | measured | run |
|---|---|---|---|
| sign-off, whole run | SIGNOFF PASS | all seven levels PASS under `--release`, in `make signoff` from an empty build | r61 |
| outline, fixed at RTL freeze | 501.12 x 250.56 um top, 157.248 x 103.68 um slice, 93.312 x 216.0 um place | 125,560.6, 16,303.5 and 20,155.4 um2, goals met; pins as in 1.0 | r61 |
| setup at SS 0.63 V 100 C, 5% OCV, 30 ps | WNS >= 0 | slice +60.7 ps, place +35.9 ps, top +21.8 ps (sign-off); flat +18.2 ps; ECO slice +60.7 ps, flat +17.2 ps; metal ECO slice +49.3 ps, flat +16.2 ps | r61 |
| hold at FF, 8 ps | WNS >= 0 | slice +4.9 ps, place +7.5 ps, top +7.5 ps (sign-off); flat +7.6 ps in all three designs | r61 |
| DRC and LVS | pass | every level and every ECO level pass (DRC on the windows that the command draws: top 266 of 1,326, place 44 of 220, slice 36 of 176) | r61 |
| receive throughput | >= 990 beats/kcycle | 1000; placement partition's bench 1000 | bench `+test=workload`, r61 |
| same-message headers | >= 990 /kcycle | 1000; placement partition's header output 1000 | bench `+test=workload`, r61 |
| distinct messages (plan) | 1000 two slices, 500 one slice | 1000, 500 | bench `+test=workload` |
| header to verdict | <= 11 cycles | 10 cycles | hub assertion, bench |
| ready after reset | <= 300 cycles | 282 | bench `+test=reset_traffic` |
| SLVT share | <= 25% at every level | slice 2.1%, place 7.2%, top 2.5% (routed) | r61, `make targets` |
| utilization at placement, spares counted | slice 60%, place 64% (+/- 5) | 61.6%, 67.5% (1.0: 61.0%, 67.2%); routed 67.0%, 72.6% | r59, place stage; `make targets` |
| spare cells | about 1 to 2% of each level's cells, grid 40 um or finer | slice 432 (1.64%, 18 um), place 391 (0.87%, 20 um), top 512 (1.34%, 30 um) | r59 |
| channels between partitions | <= 10 um | 8.64 um | r61, `make targets` |
| keep-out 70 x 70 um | nothing inside | nothing inside | r61, `make targets` |
| clock at the port registers, top | within 47.6 ps of the top's mean | partition means -8.5 to +11.4 ps, port registers -18.8 to +19.7 ps | r61, `make targets` |
| layers | partitions M6, top M7, grid M8-M9 | as set | floorplan check, sign-off |
| static IR drop | 1% each partition, 2% top, 3% in all | slice 0.37%, place 0.35%, top 1.49% on VDD and 1.44% on VSS at bumps; 1.85% in all at worst, in all three designs | r61, `make targets`, `targets-ir-eco`, `targets-ir-metal` |
| coverage | 90% lines and branches | 100% lines at every level, branches 98.98% to 100% | r61 |
| mutants | 85% of 30, 70% of 20 control | slice 30/30 (19/20 control), place 27/30 (18/20 control, by its own testbench), top 28/30 (20/20 control); both ECO slices 30/30 | r61; survivors in r56 |
| equivalence, last netlist | proved | every level's routed netlist, the ECO slice's and the metal ECO slice's: equal | r61, CI |
| scan shift, every chain | pass | 8 chains, all three designs | r61, `scan-shift`, `scan-shift-eco`, `scan-shift-metal` |
| all-layer ECO, frozen layout | ports, pins, outline, tree and placement kept | 0 changes, 15 cells added | r61 |
| metal-only ECO, frozen layout | ports, pins, pin order, outline, tree, base layers, V4 M5 V5 M6 kept | 0 instances changed, 23 spares used; M2 to M4 and V1 to V3 alone differ | r61, `gds-layers-metal` |

## Size

| level | estimate | first synthesis | now | SRAMs |
|---|---|---|---|---|
| `rxr_slice` (each of 4) | 45,000 | 20,049 | 20,374 | 1 x 256x64, 5 x 256x128 |
| `rxr_place` | 55,000 | 33,012 | 35,987 | 4 x 64x256, 2 x 256x64 |
| `rxr_top` (own) | 30,000 | 22,618 | 25,224 | none |
| whole block | 265,000 | 135,826 | 142,707 | 30 |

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
equivalence check and scan shift. A step that fails counts as open when its name stands in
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
`make mutant-proofs` (the formal checks of the surviving mutants, run r56).

The project needs these installed tools:

- `signoff`, the sign-off command, which alone decides what is signed off (only SIGNOFF PASS).
- The synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
  with their versions and the step each one runs.
- OpenROAD and KLayout (pictures, the GDS merge and the GDS comparison), Verilator, `patch` for the ECO's copy,
  and the Murphi compiler `rumur` for `make model`.
- The ASAP7 kit and its platform files under `$FLOW_HOME/platforms/asap7`.

`build/` holds every result and is never committed. Every stage is redone when the content of its
inputs changes.
