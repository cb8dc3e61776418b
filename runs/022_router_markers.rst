Router checker markers on top run 052
=====================================

We ran OpenROAD's detailed-router checker (``drt::check_drc``) bare on the final
DEF of top run 052, read with the LEFs that the top flow read: the platform's
tech LEF, the LVT, RVT and SLVT cell LEFs, the four SRAM LEFs
(fakeram_256x128, fakeram7_256x32, fakeram_256x64, fakeregfile_64x64) and the
slice abstract from the slice build (``bin_slice/abstract/bin_slice.lef``, the
file named in the top's floorplan log). It reports 856 markers. Every one is
an artefact of the checker's tiling, and none is a fault of the layout. No
flow change follows.

Command
-------

``make router-markers`` (scripts/router_markers.mk) reads the LEFs above and
the final DEF in OpenROAD, calls ``drt::check_drc -box {0 0 0 0}`` over the
whole die on the DEF's own gcell grid (570 nm), and tables the report with
scripts/signoff/router_markers.py. The study below was made with scratch
scripts of the same commands, and the make target, run afterwards on the same
DEF, gave the same 856 markers record for record. The checker took 228 to
240 s on 4 threads and peaked at 12.6 GB.

The same run on run 051's final DEF had given 854 markers. Of run 052's 856,
848 are identical to those in type, layer, box and nets.

Markers by type and layer
-------------------------

=====================  ==  ==  ===  ===  ===  ==  ==  =====
type                   M1  M2  M3   M4   M5   M6  M7  total
=====================  ==  ==  ===  ===  ===  ==  ==  =====
Corner Spacing             12  35   6    24   7   1   85
Lef58EolKeepOut            35  260  88   78   60  1   522
Lef58SpacingEndOfLine          36   23   22   9       90
Metal Spacing          27  3   67   11   16   7       131
Min Width                           5    15   7   1   28
total                  27  50  398  133  155  90  3   856
=====================  ==  ==  ===  ===  ===  ==  ==  =====

Markers by place and nets
-------------------------

A marker counts at a macro when its box lies within 0.3 um of the outline.

===================  =====  ======  ===============  =====
place                clock  signal  signal and cell  total
===================  =====  ======  ===============  =====
slice, over or edge                                  0
offset table                                         0
other SRAM, edge            32                       32
other SRAM, over            14                       14
open top logic       49     756     5                810
total                49     802     5                856
===================  =====  ======  ===============  =====

- No marker names VDD or VSS. The nearest marker to a slice is 1.4 um from
  u_slice_7, and the nearest to the offset table is 9.9 um away.
- The 46 SRAM markers lie at eight macros (the FIFO data macro and seven list
  macros). All are between top-level wires on M3 to M6, and none names a
  macro pin or obstruction.
- The five "signal and cell" markers are on M2, between a wire and the M2
  obstruction of a flip-flop.
- The 49 clock markers are on clock-tree leaf nets (M1 to M6) and look like
  the signal ones.

Tile edges
----------

The checker cuts the die into tiles of 7 by 7 gcells (3.99 um here). Each
tile loads every object that reaches a window 2 um beyond its edges. We
measured each marker's distance to the nearest window edge. All 856 lie
within 60 nm of one. Boxes of the same sizes placed at random over the die
would do so about 7% of the time. We then ran the checker again under two other
gcell grids, each over the die in four strips of 109 um:

=========================  =======  =============================  ========================
gcell grid                 markers  within 60 nm of a window edge  equal to the default run
=========================  =======  =============================  ========================
570 nm from 0 (the DEF's)  856      856                            856
760 nm from 0              1,196    1,196                          190
570 nm from 285 nm         1,683    1,683                          0
=========================  =======  =============================  ========================

No marker is found under all three grids. The 190 that the 760 nm grid
shares with the default lie on lines where the two grids' window edges
coincide (every 15.96 um).

Finally we set one tile per column as tall as the die (tiles of 105 um and
77 um) and checked nine boxes, each at least 1 um inside one tile, which
together cover the die. The checker reported no marker. To show that it was
still live there, we checked the strip x 1 to 13 um three times in one
session:

====================================================  ======================
strip x 1 to 13 um                                    markers
====================================================  ======================
default tiles                                         15
one tile, 14 um by the die height                     0
same, with an M3 wire drawn 9 nm beside net _002243_  8, all on the new wire
====================================================  ======================

The planted wire was in memory only.

Geometry at the markers
-----------------------

We read the shapes round every marker from the final database and looked
closely at fifteen, at least one of each type and of each place. In each, one
piece of a net's shape reaches the window (mostly a via, whose enclosure on
another layer crosses the edge, and twice a cell's M1 pin), while the piece
that joins it to the rest of the net stops a few nanometres short of the edge
and was not loaded. The checker then judged a stub of the net on its own, and
reported it although it lies in the window margin rather than in the tile.
Four examples follow (coordinates in um).

========================================================================================  ===========  ====================================================================================================================================  =================================================================================================================================
marker                                                                                    window edge  what the tile loaded                                                                                                                  layout
========================================================================================  ===========  ====================================================================================================================================  =================================================================================================================================
Lef58SpacingEndOfLine M3, _026378_, x 17.964 to 17.982, y 70.397 to 70.411                x 17.960     VIA34 and VIA23 (M4 and M2 enclosures reach x 17.953 and 17.959), without the M3 wire at x 17.964                                     one M3 wire from y 70.363 to 70.439 joins both vias, so no line end
Lef58EolKeepOut M3, clock leaf clknet_leaf_179_core_clk, x 209.448, y 221.405 to 221.431  x 209.470    VIA34 and VIA23 (M4 and M2 enclosures reach x 209.477 and 209.471), without the M3 wires at x 209.448 to 209.466                      one M3 wire from y 221.076 to 221.994
Min Width M5, net123573, at the FIFO data macro, y 217.460 to 217.473                     y 217.460    a 13 nm M5 piece that touches the edge, without the VIA56 and the wire above it                                                       piece, enclosure and wire form one 24 nm wide M5 wire
Corner Spacing M2, net124559 and _024512_, x 7.727 to 7.735, y 89.766 to 89.784           y 89.770     the VIA23 of net124559 (its M3 enclosure reaches y 89.771), without the M2 wires, so its M2 enclosure corner at x 7.727 looks convex  the M2 wire runs to x 7.736, past the other net's end at 7.735, so the two edges face each other at 18 nm, the M2 minimum spacing
========================================================================================  ===========  ====================================================================================================================================  =================================================================================================================================

Reading by class
----------------

- All five types on M1 to M7 are tile artefacts. They follow the window edges
  and move with them, they vanish when no window edge crosses the checked
  area, and the shapes behind them are legal when read whole.
- Slices. No marker. The abstract's full M1 to M6 obstruction was not compared
  with the slice's GDS because there is nothing to explain there.
- Offset table. No marker. Run 051's 24 rect-only markers there were removed
  at their cause before run 052.
- Other SRAMs. Top-level wires at and over eight macros, with the same
  artefact. No macro LEF blockage is involved.
- Supply. No marker. Note that by its authors' account the checker does not
  judge fixed shapes against each other (special nets, macro and cell
  obstructions), so this run says nothing about supply to supply spacing. The
  sign-off's DRC covers it.
- Clock. Leaf-net wires with the same artefact.
- Open top logic. The rest, the same artefact.

This agrees with the sign-off's routing check, which leaves out its tiles'
edge markers and passed on run 052. The layout tool's own checker reads the
same DEF and LEFs in 2.2 s and reports 0 violations, as does its check of
``6_final.odb``.

Not done
--------

- No fix is proposed, because no marker is a layout fault.
- No check was added to the project. ``make router-markers`` is a report: it
  fails only when it can't read its inputs or the checker's report, and it is
  part of neither CI nor the own sign-off.
- The default-grid runs peaked at 12.6 and 13.1 GB, above the 10 GB guide for
  shared runs. The column runs peaked at 7.1 GB but took 38 minutes, because
  each tall tile is checked on one thread.
- The layout tool's checker prints an information line, "By the stricter reading: 5215
  line ends staggered or near a block, 1742 cuts at tight line ends", which it
  does not count as violations. We did not follow it up.
