r31: port buffers on both partitions
====================================

Commit ``8e9a455``. Sign-off wants a buffer or pad at every port that switches,
and the slice's ``cr_credit`` output had none (r05, ``electrical:port_buffers``).
The global-route stage now puts a buffer on every port that meets logic, after
the last repair, and repairs slew behind the weak delay cells before hold
repair runs again.

=========  ============  ==============  =============  ==========  ===========
level      port buffers  setup WNS (ps)  hold WNS (ps)  router DRC  utilization
=========  ============  ==============  =============  ==========  ===========
rxr_slice  2             +48.7 -> +40.3  +4.1 -> +3.3   0           64.2%
rxr_place  6             +30.9 -> +30.8  +7.8 -> +8.0   0           72.9%
=========  ============  ==============  =============  ==========  ===========

Figures are the flow's own, with its extraction read for each corner. The
slice's hold of 3.3 ps is under the 4 to 6 ps that flat timing at the top may
lose, which is still open. Both routed netlists were proved equal to the RTL.
