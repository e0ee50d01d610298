r44: hold across the levels at the top's inputs
================================================

Flat timing of r43 missed hold by 2.6 ps at the fast corner on ``msg_data[39]``
and ``msg_data[40]`` into ``u_post_intake``. Flat timing takes the port
reference at the register nearest the mean clock arrival over both levels,
which is a slice register. In this run it was clocked at 279 ps at the fast
corner, while the top's own port registers of the host write queue were
clocked at 350 ps. The top's own constraints take the reference among the top's
registers, so the flow repaired these input paths against a later reference
than flat timing uses.

We first moved the minimum input delay 20 ps earlier for the top's repair on
every input that ends at a top register (message post, host write handshakes
and B channel, completion ready). The write handshakes also reach the enables of
the write queue's clock gates, which are the top's setup-critical paths, and the
hold buffers went onto the shared part of those nets:

====================================================  ========  ========  ======================
top's repair (in the flow only)                       setup     hold      flat hold, fast corner
====================================================  ========  ========  ======================
none (r43, rebuilt from empty with the same result)   +1.2 ps   +10.1 ps  -2.6 ps (r43)
20 ps on message post and host write inputs           -7.2 ps   +9.4 ps   not run
20 ps on message post, 10 ps on write and completion  -10.8 ps  +9.1 ps   not run
20 ps on message post alone                           +22.7 ps  +9.5 ps   -1.5 ps
and a buffer at 7 D pins of the write queue           +21.3 ps  +9.6 ps   +1.8 ps
====================================================  ========  ========  ======================

The message post inputs have setup to spare, so they keep the 20 ps. With them
alone, flat timing then missed hold by 1.5 ps from ``hw_wready`` into the write
queue's count and read pointer::

    -1.51  hw_wready -> u_host_port.u_data.u_queue.count[3]$_DFFE_PP_/D
    -1.32  hw_wready -> u_host_port.u_data.u_queue.count[2]$_DFFE_PP_/D
    -0.66  hw_wready -> u_host_port.u_data.u_queue.read_pointer[2]$_DFFE_PP_/D

Those D pins now get a buffer each after the last repair at global route, off
the net that leads to the clock gates. Flat timing then passes every run::

    func  slow setup WNS    12.7 ps TNS       0.0 ps, hold WNS    24.5 ps TNS       0.0 ps, 0 unannotated, passed
    func  fast setup WNS   179.0 ps TNS       0.0 ps, hold WNS     1.8 ps TNS       0.0 ps, 0 unannotated, passed
    shift slow setup WNS   829.8 ps TNS       0.0 ps, hold WNS    24.5 ps TNS       0.0 ps, 0 unannotated, passed
    shift fast setup WNS   888.2 ps TNS       0.0 ps, hold WNS     1.8 ps TNS       0.0 ps, 0 unannotated, passed

The worst flat hold path is now inside the placement partition (a scan path in
``u_staging``), and the flat timing row left signoff/pending.

The cause is that the top's clock tree delays the top's registers by more than
the partitions' insertion delay, so the partitions' registers are clocked ahead
of the top's. The tree itself was not changed in this run.

Supplies at bumps
-----------------

The top's sign-off IR analysis fed each supply at the 23 M9 pin shapes of its
grid. It now takes feed points under a bump array (``make power-sources``,
``scripts/bump_sources.py``): each rail's bumps are 50 um apart, the two rails'
arrays are 25 um apart in x, and each 16 um pad gives three points on the
rail's M9 strap that runs under it (48 bumps of VDD, 43 of VSS, none in the
keep-out). The figure of that analysis is in the record of the whole runs that
followed.

The top's ``levels`` check now names each partition's whole run by its report.
