Top: the beat chain, runs 036 and 037
=====================================

Runs 032 to 035 overflowed at x 250 to 290 um, just above the list band,
on every die of the present outline. Run 036 placed the main branch (the
mended RTL on the 436.32 x 233.28 um die) and was read at placement and at
a first global route, to find what stands there. Run 037 took the fix to a
finished layout and through the sign-off command. Both ran at 8 threads.

Run 036: what fills the north band
----------------------------------

A global route of the placed top counted 7,328 nets in a 50 x 37 um box at
(245, 195) um, most of them buffers of long nets between the list buffers.
The registers in that box belonged to every drain: the slot registers of
slice 0's drain stood at x 265 to 298 um, 220 um east of its list macros.
Their fan-out cone showed why. Synthesis had merged the writer's OR of eight
selected beats with each drain's own slot multiplexer into one network, in
which single gates (OA332) took slot registers of up to five drains::

  u_axi.g_queue[0].data_q[100]  <- AND5 <- OA332 (u_list_4, u_list_5, u_list_6 slot 1)
                                        <- OA332 (u_list_0 slots 2 and 3, u_list_7 slot 1)

The placer then drew the slot registers of all eight drains toward that
network in the middle of the band, and 2,048 list-macro read wires followed
them. The floorplan intends a bus that is selected slice by slice along the
band, which the RTL did not force.

Fix
---

- The AXI writer's beat multiplexer is a chain of eight kept nets, one OR
  stage per slice (specification, RTL freeze and outline). The function is
  unchanged: the bench passes 16 of 16 items and the mutants are caught.
- The AXI address registers are fixed at the east end of the north band
  (x 330 to 414 um), where the chain ends, in place of the middle.
- The lower global-route capacity over the old hotspot is off.

Run 037
-------

Global routing ended with an overflow of 888, against 34,742 on run 032 and
56,655 on run 035, with 1.0% of the die over 100% and the tightest spot in
the west column beside setup. The detailed router reached ten markers after
21 minutes and did not move them in the next twenty, so its call now ends
after 30 minutes. It left 40 markers: the 24 rect-only markers on VSS M5 at
the offset table's top edge that earlier runs had, and 16 on M4 just above
the slices' north edges at x 66, 163, 212, 260, 358 and 406 um (end-of-line
and minimum-area, beside pairs of list pins 0.096 um apart). Routing the
named nets again first changed nothing.

The post-route step was moved to the routed database ahead of the fill
cells, so that a failure there keeps the route. Its first form stopped
twice: a global-route update in the router's own session refused the
overflow (GRT-0232), and the slew and capacitance repair buffered 3,750 nets
for long wires and slew margins, after which the router left shorts and
extraction refused the layout (RCX-0577). The step now places the hold
buffers (8 inputs) and routes their nets again, with no slew repair.

=======================  ==========  ==========  ==========
figure                   run 032     run 035     run 037
=======================  ==========  ==========  ==========
global-route overflow    34,742      56,655      888
die over 100%            7.2%        6.2%        1.0%
router markers           93          not run     40
setup at SS, flow (ps)                -346.2     -40.8
hold, flow (ps)                                  5.0
flat utilization                                 51.4%
=======================  ==========  ==========  ==========

The flow's setup figure is at SS without derates, after the threshold swap
(1,326 cells to SLVT). Before the swap it read -50.7 ps. The worst paths lie
in the setup unit: its stage clock gates' enables from stage_valid, and the
arithmetic between its stage registers, where the launch clock comes through
a stage gate about 100 ps after the capture clock. The sign-off figures of
this layout are in the README and runs/signoff.csv.

Not done
--------

- The setup misses in the setup unit are not fixed. The skew between its
  gated clock branches and the packed west column are the first suspects.
- The 16 markers at the slices' north pins are not fixed at their cause.
  The list macros' own M5 straps cover most M5 tracks over the macros, so
  pins under them jog on M4 just above the slice edge.
- The repair at global route for input ports was taken back on this run
  (RSZ-9487) after 26 minutes and changed nothing; it is still in the flow.
