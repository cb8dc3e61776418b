Slice: tree, repair and global route
====================================

The slice was taken through clock tree synthesis, the repair after it (with the
constraints read again on the built tree) and global routing, with the RTL in
the work tree at the time (6,126 flops). Timing is from the global routes'
parasitics with propagated clocks.

Supply grid
-----------

Before this run the M6 supply pairs stood every 10.75 um, and the last pair
14 um below the core's top edge. Static IR drop on the placed slice, at TT with
the default activity (18.3 mW) and every M6 pin taken as a source::

  Worstcase IR drop: 1.62e-02 V
  Percentage drop  : 2.31 %

The drop was 3 to 5 mV over most rows and climbed to 16 mV in the top 14 um,
which was fed from below only. The pairs are now centred in the core and stand
every 8.06 um (42 groups of three tracks), which takes 38 of the 2,430 M6
tracks. On the globally routed slice (22.1 mW, tree included)::

  Worstcase IR drop: 5.55e-03 V
  Percentage drop  : 0.79 %

Results
-------

=========================  ====================
Figure                     Run 005
=========================  ====================
Setup worst slack, SS      15.5 ps
Step loop slack, SS        17.4 ps
Hold worst slack, FF       10.0 ps
Hold buffers               3,702 + 868
Cells                      25,752
Utilization                63.1%
SLVT share                 8.7%
Global route overflow      0 (26.3% of tracks)
M6 usage                   5.3%
=========================  ====================

Hold repair inserted 4,570 buffers. The worst hold paths before repair ran
from the ``pkt_data`` ports into ``u_packet_in.in_data_q`` (-53 ps at FF),
because the ports' minimum delay of 0 counts from the mean clock arrival while
the capturing flops see the whole tree. Most of the rest are scan links
between neighbouring flops. The minimum input delays of the slice can be raised
to the launching register's clock to output at FF, which the top's budget
would then have to guarantee; that is left for the next run.

Open
----

- The chains held 613 flops, over the limit of 450 (``SLICE_SCAN_CHAINS`` is 10).
- The IR figure uses the default activity, not the workload's.

Detailed route (run 006)
------------------------

The same database was routed in detail to see whether the hand-drawn M6
supply (single-track wires, paired VIA56 cuts) and the reserved tracks leave
the router anything it cannot close. The router ended with no violation::

  [INFO DRT-0199]   Number of violations = 0.

Of the 2,083 signal segments on M6 in the routed DEF, none lies on a reserved
track, and no M5 to M6 via stands on one. Timing after extraction was not run.

Sign-off timing (run 007)
-------------------------

The routed slice was finished (fill, final report, GDS merge) and given to
sign-off with ``--only slack,electrical,clocks``, which extracts afresh and
times both modes at every corner::

  PASS  electrical   13 of 13 items passed
  PASS  slack        30 of 30 items passed
  PASS  clocks       10 of 10 items passed
  figures: period_ns=0.8889 setup_slack_ns=0.023657 hold_slack_ns=0.005083

The 5 ps of hold is about what flat timing loses inside a block, so the top's
flat run must be watched there. The chains of this layout are still over 450
flops, which sign-off does not judge.
