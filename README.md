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

The top after detailed routing in run r40 (commit `a41ad30`), drawn by `flow/image.tcl` from the routed DEF: the
placement partition on the west edge, the four slices in a 2 x 2 block, the corridor along the south edge, the
east region and the keep-out at the north-east corner (shaded). The M7 to M9 grid covers most of the picture.

The specification is in [doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst),
the integration notes in [doc/integration.rst](doc/integration.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the protocol models in
[doc/model_checking.rst](doc/model_checking.rst). Runs are recorded in [runs/](runs/).

## Status

The design is **not signed off**. No level has had a whole sign-off run that passes, and the RTL
is not frozen yet. The figures below come from commit `8e9a455` (runs r21 and r22) unless a row names another run.

Closed:

- Specification, interface, integration notes, review table and the two protocol models.
- RTL of every unit at full size, with all 30 SRAMs behind wrappers. The testbench passes all 12
  runs, and the sign-off command's lock, design, bench and coverage checks pass at every level.
  Mutants pass at the top and the slice, and the protocol and pipeline models pass at the slice's
  built write-back rules (5 entries).
- Every level is placed on its derived floorplan and meets setup at placement (r22 for the top).
- Both partitions go through clock tree, routing and GDS with no router violation, pass sign-off's
  timing and layout checks, and their routed netlists are proved equal to the RTL.

Open (each stands in [signoff/pending](signoff/pending) where a check covers it):

- The top's clock tree misses setup by 108 ps and hold by 34 ps on the partitions' views, and its
  detailed routing leaves 42 shorts, so extraction stops (step `flow-rxr_top`, r32).
- Whole sign-off runs: both partitions pass timing, layout, DRC and LVS (the slice's decks on its
  previous GDS), but no level has had one whole run, and the top has had none.
- The slice's fast-corner hold is 1.1 ps, under the 4 to 6 ps that flat timing at the top may lose.
- Mutants of the placement partition: 25 of 30 caught against a bar of 26 (17 of 20 in control
  logic). The survivors and what was tried on each are listed in [signoff/pending](signoff/pending).
- The slice's completion queue grew from 8 to 14 entries and the top's token FIFOs from 16 to 20,
  so that distinct messages reach the plan's rates (500 headers per 1000 cycles in one slice, 1000
  alternating between two slices). The slice's layout and sign-off results predate this change and
  must be run again.
- Flat timing across the levels, the scan shift simulation, the top's static IR drop after routing
  and the stale-packet change are not done.

## Targets and measured results

| target | limit | measured | run |
|---|---|---|---|
| clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps | WNS >= 0 | slice +40.3 ps, place +30.8 ps (routed, flow's extraction); top +3.5 ps placed, -108 ps after its tree | r31, r22 |
| hold at FF, 8 ps | WNS >= 0 | slice +3.3 ps, place +8.0 ps (routed); top -33.5 ps after its tree | r31, r22 |
| sign-off timing and layout, partitions | pass | slice: all pass (slow setup +53.4 ps, fast hold +1.1 ps); place: all pass (slow setup +39.5 ps, fast hold +7.2 ps, IR 0.35%) | r21 |
| DRC and LVS, partitions | pass | place passes (r21); slice passed on its r05 GDS, not yet rerun | r21, r05 |
| receive throughput | >= 990 beats/kcycle | 1000 | bench `+test=workload` |
| same-message headers | >= 990 /kcycle | 1000 | bench `+test=workload` |
| header to verdict | <= 11 cycles | 10 cycles | hub assertion, bench |
| ready after reset | <= 300 cycles | 282 | bench `+test=reset_traffic` |
| SLVT share | <= 25% at every level | slice 11.4%, place 3.3%, top 4.3% (placed) | r01 |
| utilization at placement | slice 60%, place 64% | 59.0%, 67.7% | r03 |
| channels between partitions | <= 10 um | 8.64 um | floorplan check |
| keep-out 70 x 70 um | nothing inside | nothing inside | floorplan check |
| layers | partitions M6, top M7, grid M8-M9 | as set; the top's routing is unfinished | floorplan check |
| static IR drop | 1% each partition, 2% top | slice 0.37%, place 0.35% (sign-off); top 1.24% (placed estimate) | r05, r21, r01 |
| coverage | 90% lines and branches | 100% lines and branches at every level | `checks-LEVEL` |
| mutants | 85% of 30, 70% of 20 control | top 28/30, 19/20; slice 29/30, 19/20; place 25/30, 17/20 (open) | `checks-LEVEL` |
| equivalence, last netlist | proved | slice and place routed, top placed: equal | `equiv-LEVEL` |

## Size

| level | estimate | first synthesis | now | SRAMs |
|---|---|---|---|---|
| `rxr_slice` (each of 4) | 45,000 | 20,049 | 19,892 | 1 x 256x64, 5 x 256x128 |
| `rxr_place` | 55,000 | 33,012 | 36,327 | 4 x 64x256, 2 x 256x64 |
| `rxr_top` (own) | 30,000 | 22,618 | 22,936 | none |
| whole block | 265,000 | 135,826 | 138,831 | 30 |

The sizing parameter N (extents per message) is 16, the top of the range that keeps the five
extent macros, and the slice still synthesizes to less than half its estimate. The planned sizes
are therefore corrected to the counts above. The die outline derived from them is
501.12 x 250.56 um (see the plan, Floorplan).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks at every level,
the flow at full size at every level as far as it goes, the early sign-off checks on each placed
layout, the equivalence check of each level's last netlist against its RTL, and the project's own
floorplan and register checks. Other targets: `make synth-LEVEL`, `make flow-LEVEL`,
`make signoff-LEVEL` (a whole sign-off run), `make model` (the protocol and pipeline models, outside
CI) and `make xcheck` (the four-state simulation).

The project needs these installed tools:

- `signoff`, the sign-off command, which alone decides what is signed off (only SIGNOFF PASS).
- The synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
  with their versions and the step each one runs.
- OpenROAD and KLayout (pictures, the GDS merge), Verilator, and the Murphi compiler `rumur` for
  `make model`.
- The ASAP7 kit and its platform files under `$FLOW_HOME/platforms/asap7`.

`build/` holds every result and is never committed. Every stage is redone when the content of its
inputs changes.
