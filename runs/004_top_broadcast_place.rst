Top: broadcast registers and the north-east corner
==================================================

Runs 011 to 014 placed the top with the RTL committed before the writer and
drain changes, the package's 40 top and 16 slice chains (168 scan ports), and
the slice's views written from its routed layout. Timing is at SS in the
functional mode with ideal clocks, scan, clock gates, derates and uncertainty
in. Overflow is from a global route of the placed design (M2 to M7, adjustment
0.25).

Why setup spread
----------------

In run 009 the 266 broadcast registers (``u_bcast.pkt_*``) sat at x 122 to
333, the middle of the row, because each drives one pin on all eight slices.
Setup's output stage followed them, and its multipliers followed that, so
setup ran along the band from x 12 to 316 although the west column had room.
The placed flops of run 009, by unit::

  u_bcast          x10/50/90=  126.6  272.0  332.2   y50=  13.5
  u_setup          x10/50/90=   11.6   42.5  315.9   y50=  13.8

We now fix the bus registers in the south-west corner (x 24 to 46.5, y 1 to
16), beside setup, by a script that fills the free row sites there
(``pre_place.tcl``), and put a soft blockage over the band under the row, which
keeps it for the bus and its repeaters. Setup then stays in the west column::

  u_bcast          x10/50/90=   24.0   31.5   42.8
  u_setup          x10/50/90=   15.7   30.3   40.9   y10/90= 40.2 156.3

The bus itself was then the worst path (-1,621 ps), because repair_design
had strung BUFx2 slew buffers every 10 um along 400 um of wire. Setup repair
after detailed placement (``post_place.tcl``) rebuffers it, and the bus meets
with room.

scan_en
-------

With setup repair on, the worst path ran from scan_en to the APB slave's
flops (-796 ps). Both sign-off modes hold scan_en constant, but the flow reads
the constraints with it free, at the core period and 450 ps of input delay,
into 13,000 scan enables. The flow now times it at eight core periods into
core_clk, tighter than shift mode's 7 ns, and not at all into the asynchronous
apb_clk. Sign-off never reads that branch.

The north-east corner
---------------------

Run 013 left 9,647 tracks of overflow, 7,100 of them in the list band east of
slice 7. The offset table stood there (x 440 to 457, y 175 to 217), so the
eight 128-bit beat buses had an 8 um gap and a 15 um strip above the table to
reach the writer in the 25 um east column. We moved the table to the
south-east corner with its pins facing west, and the AXI pins to the east
edge above it. The corner is now the writer's, and the overflow fell to 245,
spread thinly over the list band.

Results
-------

=========================  ========  ========  ========  ========  ========
Figure                     009       011       012       013       014
=========================  ========  ========  ========  ========  ========
Setup WNS, SS (ps)         -626.9    -1,621.2  -324.1    -135.4    -53.2
Setup TNS, SS (ps)         -276,205  -990,010  -40,639   -24,723   -3,530
Hold WNS, SS (ps)          16.2      25.0                          24.1
Overflow (tracks)          22,489                        9,647     245
Top cell area (um2)        13,829    11,824                        10,686
Flat utilization (%)       51.8      49.8                          48.7
Macro faults               0         0                             0
=========================  ========  ========  ========  ========  ========

The worst groups of run 014::

  u_slice_4 -> u_flush     11 endpoints   -53.2 ps   flush_done into the sequencer
  u_setup   -> u_setup    172 endpoints   -40.7 ps   sample offsets into the packet
  u_axi     -> u_axi       68 endpoints   -19.4 ps   job queue into the beat select
  u_list_7.u_drain          1 endpoint     -9.4 ps

Setup internal is now a logic matter: the worst path of run 012 had 37 cells
between two flops 25 um apart.

Not checked
-----------

- The writer, drain, flush and perf changes in the RTL were not in these
  runs.
- The early sign-off of run 014 failed on reasons missing above two exceptions
  and on ports that no budget named (scan ports, and every port in shift
  mode). Both are mended in the constraints and the sign-off configuration but
  not yet run again.
- Flat utilization counts the slices at their placed cell area (3,835 um2 each);
  the routed slice is larger.
