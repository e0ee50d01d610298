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

The top after detailed routing in run r42 (commit `b3c837d`), drawn by `flow/image.tcl` from the routed DEF: the
placement partition beside the receive strip on the west edge, the four slices in a 2 x 2 block with the repeater
rows down the channel between their columns, the corridor along the south edge, the east region and the keep-out at
the north-east corner (shaded). The M7 to M9 grid covers most of the picture.

The specification is in [doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst),
the integration notes in [doc/integration.rst](doc/integration.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the protocol models in
[doc/model_checking.rst](doc/model_checking.rst). Runs are recorded in [runs/](runs/).

## Status

The design is **not signed off as a whole**. The tracker slice is signed off: its whole sign-off
run gives SIGNOFF PASS (r43). The placement partition passes every check but its mutant score,
which is pending. The top passes every check of its whole run but `levels`, which needs a passing
run of each partition on the same GDS (r43). Figures come from commit `e8219ee` and the runs named in each row.

**RTL freeze.** The RTL is frozen at commit `06fd951`, with the die outline of 501.12 x 250.56 um
derived in the plan (Floorplan, Sizes from the first synthesis). From here on an RTL change needs a
reason from a report, a review or a failing test. One change followed, in `6ff57a5`: the slice's
completion queue read is bounded to its 14 rows, because a read past them was unknown in the
reference and the equivalence check found no answer.

Closed:

- Specification, interface, integration notes, review table and the two protocol models.
- RTL of every unit at full size, with all 30 SRAMs behind wrappers. The testbench passes all 12
  runs, including both locked throughput goals and the plan's distinct-message rates (1000 and
  500 per 1000 cycles, r41).
- Every level is routed to GDS with no router violation, with a power grid to M6 in the partitions
  and to M9 at the top, port buffers on every port, and scan chains stitched by location.
- Whole sign-off runs in both modes at every level (r43). Flat timing across the levels with the
  extracted parasitics of every copy meets setup in both modes (+33.7 ps). The scan shift
  simulation passes every chain of every level. The four-state reset simulation, the floorplan and
  target scripts (utilization, keep-out, channels, SLVT share, clock arrival at the port registers
  across the levels, the IR split) pass.

Open (each stands in [signoff/pending](signoff/pending) where a check covers it):

- Mutants of the placement partition: 25 of 30 caught against a bar of 26 (18 of 20 in control
  logic). Each survivor and the reason no test sees it are listed in the pending file. Its
  whole run is therefore OPEN, which leaves the top's `levels` check open too. The same check
  also reports no slice run on the slice's GDS, although the slice's passing run lists that GDS's
  hash; this is not explained yet.
- Flat timing misses hold by 2.6 ps at the fast corner on two message post inputs (step
  `flat-timing`). Flat timing takes its port reference over the registers of both levels, while the
  top's own sign-off run, which passes hold, takes the top's registers.
- Surviving mutants that leave the bar met still have no better test: slice 21 and 94, top 25
  and 29 (r43).
- The top's sign-off IR run feeds each supply at the 23 M9 pin shapes of the grid, not at bumps.
  The flow's own analysis (`flow/ir.tcl`) with bumps on a 50 um pitch and each partition at its
  estimated power gave 1.26% on VDD and 1.05% on VSS at the top on the r42 layout, within its 2%
  share. The IR split script adds each partition's own drop to the top's drop at its pins from the
  sign-off runs, where the top's analysis shows no drop at the slices' pins, so its sums rest on
  that analysis and understate the slices' share.
- The stale-packet change and the hand-off views are not done.

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| sign-off, whole run | SIGNOFF PASS | slice PASS; place OPEN (mutants); top FAIL on `levels` alone | r43 |
| setup at SS 0.63 V 100 C, 5% OCV, 30 ps | WNS >= 0 | slice +65.5 ps, place +11.6 ps, top +1.7 ps (sign-off); flat +33.7 ps | r43 |
| hold at FF, 8 ps | WNS >= 0 | slice +8.3 ps, place +1.9 ps, top +9.8 ps (sign-off); flat -2.6 ps (open) | r43 |
| DRC and LVS | pass | slice, place and top pass | r43 |
| receive throughput | >= 990 beats/kcycle | 1000 | bench `+test=workload` |
| same-message headers | >= 990 /kcycle | 1000 | bench `+test=workload` |
| distinct messages (plan) | 1000 two slices, 500 one slice | 1000, 500 | r41 |
| header to verdict | <= 11 cycles | 10 cycles | hub assertion, bench |
| ready after reset | <= 300 cycles | 282 | bench `+test=reset_traffic` |
| SLVT share | <= 25% at every level | slice 2.6%, place 6.3%, top 3.4% (routed) | `make targets` |
| utilization at placement | slice 60%, place 64% (+/- 5) | 59.0%, 67.7%; routed 66.7%, 73.0% | r03, `make targets` |
| channels between partitions | <= 10 um | 8.64 um | `make targets` |
| keep-out 70 x 70 um | nothing inside | nothing inside | `make targets` |
| clock at the port registers, top | within 47.6 ps of the top's mean | partition means -33.9 to -20.6 ps at SS, registers -41.1 to -11.3 ps | `make targets` |
| layers | partitions M6, top M7, grid M8-M9 | as set | floorplan check, sign-off |
| static IR drop | 1% each partition, 2% top, 3% in all | slice 0.37%, place 0.35%, top 0.70% (sign-off, fed at the grid's M9 pins); top 1.26% with bumps and partition power (flow, r42 layout) | r43, `make targets` |
| coverage | 90% lines and branches | 100% at every level | r43 |
| mutants | 85% of 30, 70% of 20 control | top 28/30, 19/20; slice 29/30, 19/20; place 25/30, 18/20 (open) | r43 |
| equivalence, last netlist | proved | every level's routed netlist: equal | `equiv-LEVEL` |
| scan shift, every chain | pass | 8 chains a level, 899, 1,821 and 6,805 flops long | `make scan-shift` |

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
the levels, the early sign-off checks on each placed layout, and the project's own floorplan and
register checks. A step that fails counts as open when its name stands in `signoff/pending`.

`make signoff` runs outside CI. It builds every level to GDS, runs the sign-off command on each
level in turn (`make signoff-LEVEL`, one whole run) and then the project's own scripts: scan shift,
flat timing, `make targets` (utilization, keep-out, channels, SLVT share, clock arrival at the port
registers across the levels and the IR split) and the four-state simulation. Other targets:
`make synth-LEVEL`, `make flow-LEVEL`, `make equiv-LEVEL` and `make model` (the protocol and pipeline
models).

The project needs these installed tools:

- `signoff`, the sign-off command, which alone decides what is signed off (only SIGNOFF PASS).
- The synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
  with their versions and the step each one runs.
- OpenROAD and KLayout (pictures, the GDS merge), Verilator, and the Murphi compiler `rumur` for
  `make model`.
- The ASAP7 kit and its platform files under `$FLOW_HOME/platforms/asap7`.

`build/` holds every result and is never committed. Every stage is redone when the content of its
inputs changes.
