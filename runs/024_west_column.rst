West column: the overflow's cause and ten floorplans tried
==========================================================

The top's west column holds the FIFO data macro at its north end, the tag
macro below it, and the setup unit around them. There are no rows beside the
data macro (y 146 to 204 um), so stage 5 of setup stands on both sides of
that gap. Global route of run 052 ended with 1,053 overflowed tracks, and the
flow routed on from them. We read run 052 first and then tried floorplans of
the column at placement and global route, with no detailed routing. None is
kept, and the column is as it was in release 1.2.

Cause of the overflow
---------------------

On run 052 the overflow is tightest at (37.6, 222.3) um. By layer: M4 277,
M6 256, M7 189, M2 120, M5 109 and M3 58 tracks, about 64% of it horizontal.
It lies in the north band above slices 0 and 1 (x 20 to 110, y 200 to 232),
strongest over slice 0's two list pin channels, with a line of vertical
overflow along the band's lower edge (y about 204) from x 18 to 110. About
4,200 of the nets there are slice 0 and 1 north pins, list macro pins and
drains 0 and 1, and about 6,500 are setup stages 1 to 4 and the FIFO's wires
into stage 1.

Setup and its fan-in cones take about 3,550 um2 of cells at placement, and the
west column has 3,231 um2 of rows. Stages 1 to 4 therefore spill into the
band: of 2,358 um2 of cells at x 18 to 120, y 204 to 233, 1,775 um2 are
setup, which fills the band's rows to about 86%. That pushes drains 0 and 1
east (median x 114 and 136, against slice centres 53 and 101), so the slices'
list pin nets run 40 to 80 um sideways through setup's area. The pattern
registers that setup reads (``u_regs.gen_pattern``, 528 flops) stand at x 168
to 190 and pull stages 3 and 4 east as well. Stage 5 has 374 registers in the
column (y 20 to 146) and 42 in the band, and its fan-in cone about 2,200 cells
in the column and 1,400 in the band. At global route its stage 4 to 5 paths
run up to 212 um.

With the scan chains stitched after the tree (record 023), run 055's global
route ends with 252 overflowed tracks on the same floorplan, since about
3,800 fewer hold buffers are placed. It is still not zero.

Attempts
--------

Place is setup at the placed stage with ideal clocks, tree the last repair's
slack in the clock tree step, GRT setup the worst setup before repair at
global route (the beat chain each time), and hold the hold buffers of the
tree step and global route. All start from run 052's flow.

===  ================================================================  ==========  ========  =========  =========  ============
run  change                                                            place (ps)  overflow  tree (ps)  GRT setup  hold buffers
===  ================================================================  ==========  ========  =========  =========  ============
052  release 1.2                                                       -51.1       1,053     +42.8      -123.7     5,637
A    data macro R180 at the west edge from y 103.68 um, tag beside it  -107.8      not run
A2   A, and the broadcast registers in the band                        -130.1      not run
B    data macro R180 at y 103.68 um, tag R180 in the corner            +0.1        stopped
K    data macro R180, tag on the column's east side                    +32.3       863       +0.7       -104.5     5,797
Kb   K with the tag at the column's bottom                             +5.1        1,948     -5.7       -113.2     2,911
Kp   K and a 55% density cap over the band                             -50.1       2,557     -36.5      -214.2     9,887
B2   B with flipped macros' pins on M4 tracks                          -26.3       495       +42.7      -110.4     8,060
F    B2 and stage 5 held in the corner and band                        +25.1       not run
F2   B2 and stage 5 held in the corner only                            +35.7       7,491     +42.9      -414.0     6,475
B2p  B2 and M6 straps of the tag macro's own                           +1.0        411       -36.0      -152.7     6,888
===  ================================================================  ==========  ========  =========  =========  ============

- B stopped at global route: 342 FIFO pins stood off the M4 tracks
  (DRT-0073). A flipped macro (R180 or MX) has its pins half an M4 pitch off
  the tracks, since they do not sit symmetrically in its height. B2 moves
  such a macro down by that offset.
- Kb: the link inputs missed hold by 74 ps after the tree, because the rows
  beside the link registers were packed.
- Kp: a capped-density area is taken as a blockage over the taps beneath it
  (DPL-0033), so the cap had to come off before detailed placement.
- F: a region acts as a fence, so cells outside its group were pushed out,
  some of drain 0's registers among them, and placed congestion reached
  31,948.
- F2: stage 5 stood in one place (all 424 registers in the corner, median
  stage 4 to 5 path 56 um, +49.3 ps at placement), but every stage 5 to 6 net
  then crossed the 10 um strip beside the data macro, and global route
  overflowed by 7,491 tracks. The run was stopped.
- B2p came nearest, at 411 tracks, with setup and hold buffers worse than
  run 052's.

Results swing between near-identical runs: B and B2 differ by a 24 nm shift,
B2 and B2p only in supply straps. Single runs can't separate a floorplan's
effect from placement noise, and no run was repeated over placer seeds.

The tag macro's supply warning
------------------------------

The floorplan log warns (PDN-0259, PSM-9098) that a part of the grid holding
the tag macro's block pin is cut off. On run 052 the tag macro (y 103.68 to
145.68 um) lies within the M6 reservation's height, where the top grid has
no M6 straps. Its macro grid has 12 M5 straps a net with 660 V4 cuts on its
M4 rails, and when the grid is built and checked those straps have no way up.
The single-track M6 supply columns that the post-PDN step draws afterwards
join them: in run 052's final database each net has 36 column wires over the
macro, with 864 V5 and 72 V6 cuts up to M7. The macro's VDD and VSS pins are
therefore connected in the final layout, and the warning describes the grid
before the post-PDN step only. The sign-off's grid check passes on it.

Not done
--------

- Global route does not end without overflow (252 tracks on run 055), and
  stage 5 still stands on both sides of the gap.
- Not tried: fixing the pattern registers beside setup, fixing each drain's
  registers above its own slice (which addresses the drains being pushed
  east), widening the crossing beside the data macro, and placer seeds.
- No attempt was routed in detail or signed off.
