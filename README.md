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

The top after detailed routing, drawn by `flow/pictures.py` (`make pictures`) from the routed DEF of the build at
commit `be8966e`, with the power grid and the wires left out. The partitions with their SRAM groups, the corridor,
the east region, the keep-out and the port sides are named, and the arrows give the data flow.

The specification is in [doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst),
the integration notes in [doc/integration.rst](doc/integration.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the protocol models in
[doc/model_checking.rst](doc/model_checking.rst), and the stale-packet ECO in [doc/eco.rst](doc/eco.rst). Runs are
recorded in [runs/](runs/).

## Status

`make signoff SIGNOFF_RELEASE=--release` from an empty build folder on commit `6ce16e7` (run r55) gives
**SIGNOFF PASS** under the release bars at every level and at both ECO levels, and every one of the project's own
scripts passes (22 steps, none failed). The placement partition is judged by its own testbench. The routed layouts
are the same, line for line, as those of r48 to r54, so the timing and area figures below stand.

| level | release sign-off run | open items |
|---|---|---|
| `rxr_slice` | SIGNOFF PASS, 28 passed (r54, r55) | none |
| `rxr_place` | SIGNOFF PASS, 29 passed (r54, r55) | none |
| `rxr_top` | SIGNOFF PASS, 30 passed (r54, r55) | none |
| `rxr_slice_eco` | SIGNOFF PASS, 29 passed (r54, r55) | none |
| `rxr_top_eco` | SIGNOFF PASS, 31 passed (r54, r55) | none |

**RTL freeze.** The RTL is frozen at commit `06fd951`, with the die outline of 501.12 x 250.56 um
derived in the plan (Floorplan, Sizes from the first synthesis). From here on an RTL change needs a
reason from a report, a review or a failing test. One change followed, in `6ff57a5`: the slice's
completion queue read is bounded to its 14 rows, because a read past them was unknown in the
reference and the equivalence check found no answer. The stale-packet ECO is a patch that make
applies to a copy (`eco/`), and the frozen RTL stays as it is.

Closed:

- Specification, interface, integration notes, review table and the two protocol models.
- RTL of every unit at full size, with all 30 SRAMs behind wrappers. The testbench passes all 12
  runs, including both locked throughput goals and the plan's distinct-message rates.
- Every level is routed to GDS with no router violation, with a power grid to M6 in the partitions
  and to M9 at the top, port buffers on every port, and scan chains stitched by location. The top's
  tree now clocks each partition's registers within -3.5 to +13.5 ps of the top's own, and a repair
  on the routed layout closes the last misses (r48).
- The top's drop at bumps: 1.49% on VDD and 1.44% on VSS against its 2% share, with M8 and M9
  straps of 1.9 um every 10.8 um. With each partition's own drop the worst total is 1.85% against
  3% (r48, r54).
- Flat timing across the levels with the extracted parasitics of every copy passes in both modes at
  both corners, for the frozen design and for the ECO. The scan shift simulation passes every chain
  of every level, for both designs. The four-state reset simulation and the floorplan and target
  scripts (utilization, keep-out, channels, SLVT share, clock arrival at the port registers, the IR
  split of both designs) pass.
- The stale-packet ECO: 15 cells on the routed slice, none of its cells moved, proved equal to the
  patched RTL, and a whole sign-off run that passes with its `frozen` check (r45, r53). The top
  takes the ECO slice's views and GDS and keeps its own database.
- Hand-off views of both designs (`make handoff`): GDS, netlist, SPEF, LEF, Liberty at three corners
  and the SDC of both modes for every level (see the integration notes, Hand-off views).
- After each reset of 16 cycles or more the same inputs give the same outputs in every cycle: the
  bench replays its traffic after five resets in running traffic and compares every port (r51).
- CI from an empty build folder on commit `f758959`: 21 steps passed, none failed, in 35 minutes.
- The placement partition has a testbench of its own (`tb/place/tb_place.sv`), which is its testbench in
  sign-off in place of the top's. It stands in for the top at the partition's ports and checks every header,
  the credits of every credit port, host write addresses, data, strobes and bursts, tokens and their error
  bits on all 256 handles, and replays its traffic after resets and compares every output. Its workload run
  gives the partition the top's environment at full rate, with `rx_beats_per_kcycle` and
  `hh_headers_per_kcycle` at 1000 against goals of 990, and the partition's power comes from it. Alone it
  catches 27 of 30 mutants against 26 and 18 of 20 in control logic against 14, with 100% line and branch
  coverage, and these are the figures that a release counts (r54).
- `make signoff` from an empty build folder: 22 steps passed, none failed, in 114 minutes (r53, before the
  partition's bench change and not under the release bars), and `make signoff SIGNOFF_RELEASE=--release`
  from an empty build folder: 22 steps passed, none failed, in 139 minutes (r55).

Open ([signoff/pending](signoff/pending) has no row):

- Surviving mutants that leave the bar met: top 25 and 29 and slice 94, resets of a write-back
  entry's clock gate and of a completion token. The reset runs sweep resets through dirty write-back
  entries and through held slice 0 completions (r50) and replay the traffic after resets (r51), and
  still do not catch them. The entry's valid and dirty flags are reset outside the gate, and the
  token differs only in the first cycle of a reset, so neither shows at a port under the
  specification's 16-cycle reset.
- Surviving mutants of the placement partition that leave the bar met: 4 (the rotator's reset), 14, 19
  and 93, which read as equivalent against the RTL or show only under a reset shorter than 16 cycles
  (r51), and the control mutant 101, a packet queue entry's gate reset, which any reset of 16 cycles or
  more hides (r53).
- Weaknesses of the partition's own testbench: its model of the top holds any number of waiting
  verdicts and never withholds header credits as the top's order FIFO would, its workload window has
  no configuration packets, slice drops or EXOKAY responses and a fixed B delay, and its replay runs
  compare every byte of `w_data`, masked bytes included, which is stricter than the specification.

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| sign-off, whole run | SIGNOFF PASS | every level and both ECO levels PASS under `--release`, in `make signoff` from an empty build | r54, r55 |
| setup at SS 0.63 V 100 C, 5% OCV, 30 ps | WNS >= 0 | slice +68.0 ps, place +31.5 ps, top +27.6 ps (sign-off); flat +9.6 ps; ECO slice +69.0 ps, ECO flat +8.4 ps | r48, r53 |
| hold at FF, 8 ps | WNS >= 0 | slice +7.9 ps, place +8.3 ps, top +9.4 ps (sign-off); flat +8.6 ps; ECO slice +7.9 ps, ECO flat +8.5 ps | r48, r53 |
| DRC and LVS | pass | every level and both ECO levels pass (the top on the 266 of 1326 windows that the command draws) | r53 |
| receive throughput | >= 990 beats/kcycle | 1000 | bench `+test=workload` |
| same-message headers | >= 990 /kcycle | 1000 | bench `+test=workload` |
| distinct messages (plan) | 1000 two slices, 500 one slice | 1000, 500 | bench `+test=workload` |
| header to verdict | <= 11 cycles | 10 cycles | hub assertion, bench |
| ready after reset | <= 300 cycles | 282 | bench `+test=reset_traffic` |
| SLVT share | <= 25% at every level | slice 2.5%, place 4.4%, top 4.0% (routed) | `make targets` |
| utilization at placement | slice 60%, place 64% (+/- 5) | 59.0%, 67.7%; routed 66.6%, 72.7% | r03, `make targets` |
| channels between partitions | <= 10 um | 8.64 um | `make targets` |
| keep-out 70 x 70 um | nothing inside | nothing inside | `make targets` |
| clock at the port registers, top | within 47.6 ps of the top's mean | partition means -3.5 to +13.5 ps, port registers -18.2 to +31.9 ps | r48, `make targets` |
| layers | partitions M6, top M7, grid M8-M9 | as set | floorplan check, sign-off |
| static IR drop | 1% each partition, 2% top, 3% in all | slice 0.37%, place 0.35%, top 1.49% on VDD and 1.44% on VSS at bumps; 1.85% in all at worst | r54, `make targets` |
| coverage | 90% lines and branches | 100% lines at every level, branches 98.98% to 100% | r54 |
| mutants | 85% of 30, 70% of 20 control | slice 30/30 (19/20 control), place 27/30 (18/20 control, by its own testbench), top 28/30 (20/20 control); ECO slice 30/30 | r54 |
| equivalence, last netlist | proved | every level's routed netlist and the ECO slice's: equal | `equiv-LEVEL`, CI |
| scan shift, every chain | pass | 8 chains a level, both designs | `make scan-shift`, `make scan-shift-eco` |
| ECO, frozen layout | ports, pins, outline, tree and placement kept | 0 changes, 15 cells added | r53 |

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
`signoff/rxr_top.power.toml`) and `make model` (the protocol and pipeline models).

The project needs these installed tools:

- `signoff`, the sign-off command, which alone decides what is signed off (only SIGNOFF PASS).
- The synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
  with their versions and the step each one runs.
- OpenROAD and KLayout (pictures, the GDS merge), Verilator, `patch` for the ECO's copy, and the
  Murphi compiler `rumur` for `make model`.
- The ASAP7 kit and its platform files under `$FLOW_HOME/platforms/asap7`.

`build/` holds every result and is never committed. Every stage is redone when the content of its
inputs changes.
