r30: placement partition routed
===============================

Commit ``882cba4``, run from a clean clone of the repository by ``make ci``
with its own build folder. After r06 (28,172 router violations, shorts in the
staging spine, about 15,000 hold buffers), three causes were fixed:

* The receive ports' budget is the top's 380 ps plus 10% of the period
  (475 ps), since their pins abut the top's pins at the die edge, in place of
  the 70% boundary. The beat registers no longer have to sit at the pins.
* The beat registers' clock gate and the verdict input register no longer take
  their enable from an input port, whose early gate missed setup.
* Scan chains are ordered by clock leaf once the tree stands. The chains
  change leaf 998 times instead of 11,169, and hold repair used delay cells
  (2,235 at the tree instead of 4,528 buffers).

=================  =================  ==============
figure             r06                r30
=================  =================  ==============
stage reached      detailed route     GDS and views
router violations  28,172             0
setup WNS (ps)     -67.0 (groute)     +30.9
hold WNS (ps)      +6.0 (groute)      +7.8
utilization        80.9%              72.8%
=================  =================  ==============

The whole flow of the partition took 134 s in that CI run. Sign-off was not
run on this layout.
