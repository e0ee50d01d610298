r59: base 1.1, spare cells at every level
=========================================

The place stage now adds spare cells after global placement (Skardu-RXR plan,
Spare cells): clusters of a fixed mix on a square grid at every level, and in
the slice two dense groups, one beside the context macro and one at the merge
stage's generation registers. Every level was laid out again from the frozen
RTL at 8 threads, as ``make signoff`` runs it, and renewed its sign-off record
with a whole run under ``--record``.

Spares
------

=============  =====  ========  ============  =====  ===============
level          grid   clusters  dense groups  cells  of placed cells
=============  =====  ========  ============  =====  ===============
``rxr_slice``  18 um  20        2 of 46       432    1.64%
``rxr_place``  20 um  23        none          391    0.87%
``rxr_top``    30 um  32        none          512    1.34%
=============  =====  ========  ============  =====  ===============

The first layout of the top had a spare flop in each cluster, on its clock.
It routed at +5.5 ps, and flat timing missed setup by 8.6 ps (func, slow
corner) from ``hw_wready`` to the enables of the host port's clock gates::

  Startpoint: hw_wready (input port clocked by clk)
  Endpoint: u_host_port.u_data.u_queue.g_wide.g_entry[7].u_gate.u_icg
   0.22 1289.91 ^ u_host_port.u_data.u_queue.g_wide.g_entry[7].u_gate.u_icg/CLK (ICGx8DC_ASAP7_75t_SL)
         -8.62   slack (VIOLATED)

The port's budget counts from the mean clock arrival at the registers of
every level, here 545 ps, and the clock gate was clocked 207 ps ahead of it.
The path from the port took 135 ps. A routed repair aimed at 20 ps of setup,
and one that priced area at 20% per percent of the period, did not move it.
Without flops in the top's clusters the tree is built as before: the gate is
clocked 190 ps ahead of a mean of 486 ps, the path takes 125 ps, the top routes
at +23.2 ps and flat timing passes at +18.2 ps. The repair's aim of 20 ps was
kept, for the 13 to 14 ps by which flat timing reads these port paths worse
than the top alone.

Layout against release 1.0
--------------------------

=================================  ==================  ==================
flow's figures                     1.0 (r57)           1.1 (r59)
=================================  ==================  ==================
slice utilization, placement       61.0%               61.6%
slice routed setup, hold           +53.8, +8.6 ps      +53.8, +7.6 ps
place utilization, placement       67.2%               67.5%
place routed setup, hold           +35.4, +8.8 ps      +37.8, +8.0 ps
top routed setup, hold             +22.7, +9.8 ps      +23.2, +7.6 ps
router violations, every level     0                   0
flat timing, func slow, fast       +9.6, +8.6 ps       +18.2, +7.6 ps
=================================  ==================  ==================

Utilization counts the spares. The placement partition stays within its band
of 64% +/- 5 with 0.3 points for its spares.

Sign-off records
----------------

Whole runs with ``--record`` (``make signoff-LEVEL SIGNOFF_RECORD=--record``)
renewed ``runs/signoff.csv`` for every level and added rows for the two metal
levels. Each said SIGNOFF PASS, with the record check not applicable under
``--record``:

=====================  =================  =========  ========  ==========
level                  verdict, passed    setup WNS  hold WNS  power
=====================  =================  =========  ========  ==========
``rxr_slice``          SIGNOFF PASS, 28   +60.7 ps   +4.9 ps   48.33 mW
``rxr_place``          SIGNOFF PASS, 28   +35.9 ps   +7.5 ps   68.51 mW
``rxr_top``            SIGNOFF PASS, 29   +21.8 ps   +7.5 ps   281.77 mW
``rxr_slice_eco``      SIGNOFF PASS, 29   +60.7 ps   +4.9 ps   48.33 mW
``rxr_top_eco``        SIGNOFF PASS, 30   +21.8 ps   +7.5 ps   281.77 mW
``rxr_slice_metal``    SIGNOFF PASS, 29   +49.3 ps   +4.9 ps   48.33 mW
``rxr_top_metal``      SIGNOFF PASS, 30   +21.8 ps   +7.5 ps   281.77 mW
=====================  =================  =========  ========  ==========

The counts include the lock check. Against release 1.0 (r57) the slice's
sign-off setup fell from +68.0 to +60.7 ps and its hold from +7.9 to +4.9 ps,
the placement partition's setup rose from +31.5 to +35.9 ps, and the top's
setup fell from +27.6 to +21.8 ps. The metal slice's frozen check passed all
10 items, ``base_layers`` and the held layers V4, M5, V5 and M6 among them.

Not run here: the release bars (r61).
