r20, r21: placement partition routed
====================================

Commits ``3401b98`` to ``8e9a455``. The placement partition of r06 stopped in
detailed routing at 28,172 violations, with about 15,000 hold buffers and
setup at -67 ps after global routing. Five causes were taken on before the
next run, and the spine between the staging macros was left as it was.

Causes and fixes
----------------

* **Receive port budget.** The rx_ ports abut the top's own pins, so their
  outside is the top's 380 ps and 10% of the period for the top wire, 475 ps
  in place of the 70% boundary. The constraints and sign-off's port budgets
  now say so. ``rx_enable`` comes from the top's logic and keeps the boundary.
* **Beat gate enable.** The beat registers' gate now opens on the registered
  ready alone, and ``beat_valid`` marks the beats taken. At r20 the same miss
  turned up at the verdict input gate, enabled straight from ``pv_valid``::

    Startpoint: pv_valid (input port clocked by clk)
    Endpoint: u_verdict.u_input_gate.u_icg
      -82.89 1108.71   library setup time
      -28.39   slack (VIOLATED)

  The gate is clocked about 150 ps ahead of its registers and its ICG asks
  83 ps of setup, so the verdict input register now loads every cycle behind
  ``input_valid``. The bench's 12 runs pass after both changes.
* **Scan chain order.** Once the tree stands, each chain is ordered by clock
  leaf, leaves in the order of a walk down the tree and flops within a leaf by
  nearest neighbour. Each chain keeps its flops, first and last flop and
  ports, so the chain lists of the stitch stage still hold. The chains changed
  leaf 1,163 times instead of 11,194 (the slice 829 instead of 6,000).
* **Hold cells.** Most hold buffers left after the reorder sat on the receive
  inputs, whose registers the gated branch clocks about 35 ps after the mean
  arrival (five or six BUFx2 each), and on the staging SRAMs' data pins. Hold
  repair alone may now use the HB delay cells. A long wire behind one broke
  the 320 ps slew limit after routing (366 ps at ``beat_data[337]``), so slew is
  repaired with a 15% margin after hold repair, and hold repaired again.
* **Port buffers.** Every partition port that meets logic gets a buffer after
  the last repair at global route: 6 in the placement partition, 2 in the
  slice (``cr_credit`` among them).

Results
-------

Flow reports, slow and fast corners together:

==============================  ===========  ==============  ==============
figure                          r06          r20 (groute)    r21
==============================  ===========  ==============  ==============
setup WNS at cts (ps)           -79.1        +22.5           +0.1
hold cells at cts               8,423 (cap)  4,528           2,665
setup WNS at groute (ps)        -67.0        -28.4           -3.8
setup TNS at groute (ps)        -4,859.0     -37.1           -3.8
hold WNS at groute (ps)         +6.0         +8.1            +3.3
hold cells in the layout        about 15000  about 5,900     4,874
cell area at groute (um2)       9,275.3      8,544.0         8,359.7
utilization at groute           80.9%        74.6%           72.9%
die above 100% at groute        15.7%        15%             15%
router violations               28,172       not routed      0
setup WNS routed (ps)           n/a          n/a             +29.0
hold WNS routed (ps)            n/a          n/a             +7.9
==============================  ===========  ==============  ==============

Global routing ended with no overflow. The router's own estimate still put
15% of the die above what detailed routing fills with ease, the worst at 138%
near (52.4, 152.8) um in the spine, but detailed routing converged in five
iterations (15,885, 8,200, 4,026, 1,283, 428, then 0) and 87 s on 8 threads.
Fewer and smaller cells in the spine (the upper spine held 1,878 hold
buffers at r20 and 793 hold cells with the delay cells) were enough, so no
halo, blockage or layer adjustment was added. A trial that took 30% of the
spine's M3 and M5 capacity from global routing lowered the first route's share
above 100% from 12.9% to 9.2%, but the share after repair stayed at 13% and
the peak rose to 165%, so it was not kept. The whole partition from synthesis
to GDS and views takes about four minutes.

The slice, with the same stage changes, routed with 0 violations: setup
+40.3 ps, hold +3.3 ps, utilization 64.2% (70.0% in r05), 2,716 hold buffers,
4.7% of the die above 100% at global route.

Sign-off
--------

Sign-off of the r21 layouts (timing and layout, then drc and lvs) found no
miss, so their pending rows were removed. The routed placement partition's
netlist is equal to its RTL (18 s).

=======================  =======================  =======================
figure                   rxr_place                rxr_slice
=======================  =======================  =======================
setup slow / fast (ps)   +39.5 / +139.8           +53.4 / +148.3
hold slow / fast (ps)    +24.6 / +7.2             +26.4 / +1.1
port skew slow (ps)      21.0 (limit 47.6)        12.7 (limit 47.6)
IR drop                  0.35% (limit 1%)         0.37% (limit 1%)
port buffers             none missing             none missing
drc, lvs                 pass                     not run again
=======================  =======================  =======================

The slice's fast-corner hold at sign-off is 1.1 ps (3.5 ps at r05), inside
the 4 to 6 ps that flat timing at the top can lose. Not checked here: the top
with the new partition views, and drc and lvs of the slice's new GDS.
