Slice: first placement
======================

The first slice RTL was synthesized at SS and taken through floorplan and global
placement on a 45.36 x 155.52 um outline (derived in the slice flow's README).
Placed timing is at SS with scan flops, the RTL's clock gates, 5% derates and
27 ps of setup uncertainty in, with ideal clocks.

Run 001
-------

The placed design missed setup by 155 ps::

  Startpoint: slice_id[2] (input port clocked by core_clk)
  Endpoint: u_packet_in.g_entry[3].entry_reg[266]$_DFF_P_
  -155.2   slack (VIOLATED)
  Startpoint: u_classify.minus_b_q[0]$_DFF_P_
  Endpoint: u_classify.out_cover_q[5]$_DFF_P_
  -150.1   slack (VIOLATED)

``slice_id`` had the 450 ps budget of the broadcast inputs, but the top ties it
to constants. The first-block computation behind it then had under 440 ps, and
synthesis, which could not meet it, relaxed the whole clock. The classify path
(two chained 44-bit sums built as a slow carry chain) was a result of that. We
gave ``slice_id`` a token delay in place of a budget, and synthesis then met the
clock everywhere by its own estimate.

Runs 002 to 004
---------------

The floorplan step's resizing ran before any step barred the platform's
``*xp*`` and ``*x1p*`` cells, and placed 186 of them. A PRE_FLOORPLAN hook now
bars the same list as the later steps. Runs 003 and 004 differ only in the
``slice_id`` delay (0 and 10 ps); the 19 ps between them is the spread of
timing-driven placement, so the slice places with little margin.

=========================  ========  ========  ========  ========
Figure                     001       002       003       004
=========================  ========  ========  ========  ========
Setup worst slack (ps)     -155.2    1.4       -10.7     8.6
Setup TNS (ps)             -48,684   0         -22.6     0
Step loop slack (ps)       13.1      30.6      11.9      21.2
Hold worst slack, SS (ps)  18.7      17.8      17.1      15.9
Cells                      22,285    22,069    22,038    22,079
Utilization (%)            58.1      58.0      58.0      58.1
SLVT share (%)             10.6      9.5       10.3      10.1
=========================  ========  ========  ========  ========

In run 004 the worst paths run from the packet buffer's read pointer through
the four-entry read multiplexer, the negation of A and B and the sum
``-A - B`` into ``u_walker.minus_ab_q`` and ``u_walker.value_q`` (8.6 ps), and
from ``u_list_write.head_q`` to ``u_list_write.stall_q`` (11.3 ps). The step
loop (``u_walker.value_q`` to itself) has 21.2 ps.

Open
----

- The slice has 6,134 flops, and ``SLICE_SCAN_CHAINS`` is 10, so each chain
  holds 614 flops against the limit of 450. These runs were stitched with the
  limit raised to 620 on the command line. The package needs at least 14 chains
  (16 leave room to grow).
- Early sign-off on the placed DEF passed lock, placement (taps), exceptions,
  constrained and sdc in both modes. Nothing after placement was run.
