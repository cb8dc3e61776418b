Top: timing and drop closure, runs 020 to 028
=============================================

Run 018 missed setup at sign-off by 38 ps inside setup and had a static
drop of 15% at the FIFO macros. The runs below took the top from there. Each
was built whole from the files of its commit, and the layout flow took 10 to
25 minutes a run on 8 threads. Figures marked flow come from the flow's own
extraction and timing after the finish stage; the others are the sign-off
command's.

Setup
-----

- The RTL gained two register splits in setup (run 020: the line offset in
  two partial products; run 021: the forward cross products summed on entry
  to stage 3). Both removed a miss and uncovered the next, since setup's
  stages all carry 25 to 35 cells of logic at 888.9 ps.
- The finish stage swaps LVT and RVT cells on paths under 40 ps of setup to
  their SLVT twins on the routed layout (eco_vt.tcl). The flavours share
  their pin shapes, so no wire moves. On run 021 this took setup's misses
  from -63 to -21 ps (flow), and left the paths whose cells were SLVT
  already.
- Run 021 then missed at sign-off by 91 ps on the AXI writer's base-plus-
  offset adder, whose base register stood beside the registers block in the
  west and whose adder stood in the east column. Fixing the two address
  registers in the east column (run 022) drew the beat queue away from the
  drains (run 024, -116 ps flow). In the middle of the north band (run 025)
  both paths closed.
- Run 022 showed chains of up to 20 buffers in one spot on the list macros'
  write masks, which the timing-driven placer had kept from its own repairs.
  With GPL_KEEP_OVERFLOW = 0 its repairs stay virtual (run 023).
- The list macro clock pins came out 100 to 130 ps ahead of the registers,
  which cost the write masks setup and the drains' reads hold. Buffers in
  front of those pins now put them 50 ps ahead (run 024 on).
- The top's scan ports had 450 ps outside the block in func mode, the same
  as the slices', which left nothing for the top's wire (scan_out -40 ps on
  run 023, flow). They now have 300 ps.

Hold and drop
-------------

- Sign-off of run 025 met setup (+26.4 ps) and missed hold by up to
  12.2 ps on 71 inputs of the drain engines, mostly scan shift hops between
  neighbouring drains. The repair at global route reported that the rows
  there were packed. A step after detailed routing (post_route.tcl) now
  buffers each such input and routes the touched nets again (run 026: 268
  buffers, 110 cells moved, no router violations).
- The drop of run 025 was 5.6% on VDD and 5.0% on VSS at the list macros in
  the middle of the list band. The SRAMs now get their own M5 straps every
  0.54 um, the list band's M6 straps are twice as wide, and M8 and M9 stand
  every 10.8 um. With the wider M6, run 027 stopped in global routing, as
  the straps run on through the north band's M6 routes; run 028 keeps the
  first M6 width and reaches 2.24% on VDD.

==========================  ==========  =========  =========  ==========
figure                      run 018     run 021    run 025    run 028
==========================  ==========  =========  =========  ==========
setup, SS (sign-off)        -38.3 ps    -90.6 ps   +26.4 ps   +10.1 ps
hold, FF (sign-off)         passes      -0.1 ps    -12.2 ps   +0.7 ps
static drop VDD             15.2%       not run    5.6%       2.24%
==========================  ==========  =========  =========  ==========

Run 021 had no drop run; run 028 misses hold at SS by 1.2 ps on one input
path (record 010).
