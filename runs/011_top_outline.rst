Top: the derived outline, runs 029 to 035
=========================================

The RTL freeze derived a top die of about 447.9 x 225.0 um (100,800 um2,
52% flat, about 2:1) from the placed cell area, against 457.92 x 237.6 um on
run 028. The locked goal allows 99,800 to 101,800 um2. Runs 029 to 033 took
the frozen netlist, synthesized again with the present constraints, into
smaller dies and were judged at global route and, where it passed, at
detailed route. Each was built from the flow files of its worktree at 7 or 8 threads;
none reached the finish stage, so none has sign-off figures.

Run 029: 449.28 x 224.64 um, broadcast band kept
-------------------------------------------------

The 12.6 um came out of the north band, which fell from 33.5 to 20.6 um.
Global routing stopped (GRT-0116).

::

  GRT-9011 Tightest area (262.2, 199.5) (264.5, 201.8) um: 157% of what
           detailed routing can fill; 7.9% of the die is above 100%.
  GRT-1285 3168 nets must cross the edge of the area from (249.7, 202.3)
           to (289.6, 224.6) um, but ... the router counts 2378 tracks

The north band's horizontal overflow summed to 43,427 and the list band's
vertical to 18,225, against none in the broadcast band. The band that
carries the beat bus, the drains and the AXI writer needs about 29 um.

Run 030: 449.28 x 224.64 um, slices at y 8.64
----------------------------------------------

The slice origin must stay a multiple of 8.64 um, so the other way to keep
the north band at 29.2 um is a broadcast band of 8.64 um. Global routing
passed (total overflow 17,649, 4.9% of the die over 100%), but setup at
global route read -227.5 ps on the broadcast into u_slice_7, where the
placement estimate had read +127.8 ps. About 290 nets cross the band (267 of
them the broadcast bus) against 157 M4 and 118 M6 tracks in its 7.56 um, so
the router put bus hops on M2 (50.7 um of M2 on one 65 um hop). The run was
stopped in the repair.

Run 031: 432.0 x 233.28 um
--------------------------

Both bands at their working heights (17.28 and 29.2 um) leave a width of
about 432 um, with side columns of 27 and 18.8 um. Global routing gave a
total overflow of 37,883 (north band horizontal 25,455), over 7.8% of the
die; the north band's overflow stood at x 200 to 320 um, where the AXI
address registers were fixed (x 200 to 260 um). The repair at global route
ran with ideal clocks, because the script read the constraints again without
the tree flag, and the run was stopped.

Run 032: 436.32 x 233.28 um
---------------------------

The widest die at that height within the goal (101,785 um2, 1.87:1), with
the AXI address registers spread over x 160 to 300 um and the M6 straps above
the slice row kept to the list band at twice their width. Global routing
gave a total overflow of 34,742 and passed. The detailed router stopped
after 46 minutes with 93 violations: 24 rect-only markers on VSS M5 at the
offset table's top edge, and shorts on M5 to M7 at x 250 to 288 um, y 200 to
205 um, where the north band meets the list band above slices 4 and 5. The
extraction that starts the post-route step refuses a layout with shorts
(RCX-0577), so the run ended there.

::

  DRT-9910 93 violations are left after 24 rounds; this call does not close
           the route.
  DRT-9984 ... A further call goes on from these wires and may close the
           route.

Run 033: run 028's outline with the same flow changes
-----------------------------------------------------

As a check on the flow changes of run 032 (the list band's M6 straps, a
second hold repair at global route for paths from input ports), run 033
kept the 457.92 x 237.6 um die.
Its global routing matched run 028 (total overflow 11,186 against 11,668),
but the repair at global route took back its setup repair (RSZ-9930) and
inserted 2,323 hold buffers where run 028 had 1,683, and the detailed router
left 1,607 violations around (278 to 282, 203 to 207) um. That is the same
place as run 032's shorts, so the hold repair at global route in the packed
band above the middle list macros is the first suspect, not the outline.

Runs 034 and 035: the mended RTL
--------------------------------

Both took the present RTL (the mended AXI writer and the packed credit
counters) through synthesis with the top's arrays named by row and bit, and
were stopped at global route when the session ended.

- Run 034, run 028's die with run 028's repair at global route and the new
  post-route step: total overflow 6,588 (2.9% of the die over 100%), setup
  -135.7 ps after the repair (u_axi.fetch_address_q), hold -97.3 ps by the
  estimates at drain scan inputs.
- Run 035, the flow of the main branch (436.32 x 233.28 um with the lower
  capacity over the hotspot): total overflow 56,655, most of it the relief
  area's own reduced count, 6.2% of the die over 100%, and setup -346.2 ps
  after the repair (u_flush.clear_start), which took its own changes back.

Neither reached detailed routing, so neither tells whether the relief closes
run 032's shorts. Run 035's setup miss at global route is new and not yet
read.

Figures
-------

=====  ====================  ========  ==========  ========  =============
run    die (um)              north     overflow    die over  detailed
                             band (um)             100%      route
=====  ====================  ========  ==========  ========  =============
028    457.92 x 237.6        33.5      11,668      3.3%      clean
029    449.28 x 224.64       20.6      75,721      7.9%      not reached
030    449.28 x 224.64       29.2      17,649      4.9%      not reached
031    432.0 x 233.28        29.2      37,883      7.8%      not reached
032    436.32 x 233.28       29.2      34,742      7.2%      93 left
033    457.92 x 237.6        33.5      11,186      3.2%      1,607 left
034    457.92 x 237.6        33.5      6,588       2.9%      not reached
035    436.32 x 233.28       29.2      56,655      6.2%      not reached
=====  ====================  ========  ==========  ========  =============

Hold buffers of run 028 by class
--------------------------------

``make hold-classes-top`` follows each hold buffer's chain to the pins it
ends on (run 028's final layout, 4,831 buffers from the repairs and 520 from
the post-route step).

================  =======
class             buffers
================  =======
scan shift        3,752
logic             622
register          513
output port       382
mixed             41
SRAM pin          22
input port        19
total             5,351
================  =======

Scan shift is 70% of them. A scan hop is one flop's QN straight into its
neighbour's SI, so it has only the clock-to-output against the 8 ps hold
uncertainty, the 10 ps margin and the skew between neighbours; we have not
measured how much of it the skew makes, so it is not yet known whether a
tree change would save them.

What follows
------------

- The main branch carries run 032's outline, with a further router call in
  the post-route step (it stops when the count no longer falls) and a lower
  global-route capacity over the hotspot above the middle list macros
  (pre_grt.tcl), so that the remaining shorts are spread before detailed
  routing.
- The post-route step is now one ECO round: hold buffers on scan and data
  inputs (25 ps more on paths from input ports), a slew and capacitance
  repair, a legalization in which only new and resized cells move, and an
  incremental route of the nets they touch. No run has reached it yet.
- Not checked on any of these runs: timing after detailed routing, IR drop,
  the sign-off command.
