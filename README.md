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

The top after detailed routing in run r57, drawn by `flow/pictures.py` (`make pictures`) from its routed DEFs,
with the power grid and the wires left out. The partitions with their SRAM groups, the corridor,
the east region, the keep-out and the port sides are named, and the arrows give the data flow.

The specification is in [doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst),
the integration notes in [doc/integration.rst](doc/integration.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the protocol models in
[doc/model_checking.rst](doc/model_checking.rst), and the stale-packet ECO in [doc/eco.rst](doc/eco.rst). Runs are
recorded in [runs/](runs/).

## Release 1.0

Release 1.0 is commit `fe33ef2`. `make signoff SIGNOFF_RELEASE=--release` from an empty build folder on that commit
(run r57) gives **SIGNOFF PASS** under the release bars at every level and at both ECO levels, with the outline goals
of the limits, and every one of the project's own scripts passes (22 steps, none failed, in 112 minutes).
The release holds the frozen design and the stale-packet ECO. `make handoff` writes the hand-off views of both (GDS,
LEF, Liberty at three corners, netlist, SPEF and the SDC of both modes) to `build/handoff/frozen` and
`build/handoff/eco`. The integration notes give the partition budgets (Partition budgets) and the release note with
the known limits of the analysis (Release 1.0). The commits after `fe33ef2` add documents, the layout pictures and
the mutant proofs with their make targets (`pictures`, `mutant-proofs`), and change no step of `make signoff` and no
file that its steps read.

| level | release run r57 | open items |
|---|---|---|
| `rxr_slice` | SIGNOFF PASS, 29 passed | none |
| `rxr_place` | SIGNOFF PASS, 29 passed, goals met | none |
| `rxr_top` | SIGNOFF PASS, 30 passed, levels closed | none |
| `rxr_slice_eco` | SIGNOFF PASS, 30 passed, frozen layout kept | none |
| `rxr_top_eco` | SIGNOFF PASS, 31 passed | none |

CI from an empty build folder on commit `4c4f73e`: 21 steps passed, none failed, in 32 minutes.
The RTL is frozen at commit `06fd951` with the die outline of 501.12 x 250.56 um derived in the plan (Floorplan,
Sizes from the first synthesis), and one later change, in `6ff57a5`, bounds the slice's completion queue read to its
14 rows. The routed layouts of every level are the same, line for line, as those of r48 to r55.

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

| target | limit | measured | run |
|---|---|---|---|
| sign-off, whole run | SIGNOFF PASS | every level and both ECO levels PASS under `--release`, in `make signoff` from an empty build | r57 |
| outline, fixed at RTL freeze | 501.12 x 250.56 um top, 157.248 x 103.68 um slice, 93.312 x 216.0 um place | 125,560.6, 16,303.5 and 20,155.4 um2, goals met | r57 |
| setup at SS 0.63 V 100 C, 5% OCV, 30 ps | WNS >= 0 | slice +68.0 ps, place +31.5 ps, top +27.6 ps (sign-off); flat +9.6 ps; ECO slice +69.0 ps, ECO flat +8.4 ps | r57 |
| hold at FF, 8 ps | WNS >= 0 | slice +7.9 ps, place +8.3 ps, top +9.4 ps (sign-off); flat +8.6 ps; ECO slice +7.9 ps, ECO flat +8.5 ps | r57 |
| DRC and LVS | pass | every level and both ECO levels pass (DRC on the windows that the command draws: top 266 of 1,326, place 44 of 220, slice 36 of 176) | r57 |
| receive throughput | >= 990 beats/kcycle | 1000; placement partition's bench 1000 | bench `+test=workload`, r57 |
| same-message headers | >= 990 /kcycle | 1000; placement partition's header output 1000 | bench `+test=workload`, r57 |
| distinct messages (plan) | 1000 two slices, 500 one slice | 1000, 500 | bench `+test=workload` |
| header to verdict | <= 11 cycles | 10 cycles | hub assertion, bench |
| ready after reset | <= 300 cycles | 282 | bench `+test=reset_traffic` |
| SLVT share | <= 25% at every level | slice 2.5%, place 4.4%, top 4.0% (routed) | r57, `make targets` |
| utilization at placement | slice 60%, place 64% (+/- 5) | 59.0%, 67.7%; routed 66.6%, 72.7% | r03, `make targets` |
| channels between partitions | <= 10 um | 8.64 um | r57, `make targets` |
| keep-out 70 x 70 um | nothing inside | nothing inside | r57, `make targets` |
| clock at the port registers, top | within 47.6 ps of the top's mean | partition means -3.5 to +13.5 ps, port registers -18.2 to +31.9 ps | r57, `make targets` |
| layers | partitions M6, top M7, grid M8-M9 | as set | floorplan check, sign-off |
| static IR drop | 1% each partition, 2% top, 3% in all | slice 0.37%, place 0.35%, top 1.49% on VDD and 1.44% on VSS at bumps; 1.85% in all at worst | r57, `make targets` |
| coverage | 90% lines and branches | 100% lines at every level, branches 98.98% to 100% | r57 |
| mutants | 85% of 30, 70% of 20 control | slice 30/30 (19/20 control), place 27/30 (18/20 control, by its own testbench), top 28/30 (20/20 control); ECO slice 30/30 | r57; survivors in r56 |
| equivalence, last netlist | proved | every level's routed netlist and the ECO slice's: equal | r57, CI |
| scan shift, every chain | pass | 8 chains, both designs | r57, `make scan-shift`, `make scan-shift-eco` |
| ECO, frozen layout | ports, pins, outline, tree and placement kept | 0 changes, 15 cells added | r57 |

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
register checks, and the stale-packet ECO on the routed slice with its equivalence check and scan
shift. A step
that fails counts as open when its name stands in `signoff/pending`.

`make signoff` runs outside CI, and `make signoff SIGNOFF_RELEASE=--release` applies the release bars. It builds every level to GDS, checks each level's routed netlist
against its RTL (`make equiv-LEVEL`), runs the sign-off command on each
level in turn (`make signoff-LEVEL`, one whole run), makes the ECO (`make eco`) and runs the command
on the ECO slice and the ECO top (`signoff/rxr_slice_eco.toml`, `signoff/rxr_top_eco.toml`), builds
the hand-off views of both (`make handoff-frozen`, `make handoff-eco`), and then runs the project's
own scripts: scan shift and flat timing of both designs (`scan-shift`, `scan-shift-eco`,
`flat-timing`, `flat-timing-eco`), `make targets` (utilization, keep-out, channels, SLVT share,
clock arrival at the port registers across the levels and the IR split), the ECO's IR split
(`targets-ir-eco`) and the four-state simulation. Other targets:
`make synth-LEVEL`, `make flow-LEVEL`, `make equiv-LEVEL`, `make eco-rtl` (the patched copy of the
RTL and bench), `make power-sources` (the top's feed points under its bumps, committed in
`signoff/rxr_top.power.toml`), `make model` (the protocol and pipeline models), `make pictures` (the layout
pictures in `doc/images`, from the routed DEFs under `PICTURE_BUILD`) and `make mutant-proofs` (the formal checks of
the surviving mutants, run r56).

The project needs these installed tools:

- `signoff`, the sign-off command, which alone decides what is signed off (only SIGNOFF PASS).
- The synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
  with their versions and the step each one runs.
- OpenROAD and KLayout (pictures, the GDS merge), Verilator, `patch` for the ECO's copy, and the
  Murphi compiler `rumur` for `make model`.
- The ASAP7 kit and its platform files under `$FLOW_HOME/platforms/asap7`.

`build/` holds every result and is never committed. Every stage is redone when the content of its
inputs changes.
