Top: prim_ready's port register, the west-column rows, and the finish step, runs 048 to 051
===========================================================================================

Run 047 left two own-check misses, both in the top's flat timing: setup by
22.6 ps at SS on the output port prim_ready, and with the reserved M6 tracks
filled by 31.8 ps there and by 13.9 ps on the setup unit's paths from stage 4
into u_setup.s5_c. Runs 048 to 051 went after their causes. Each ran at 8
threads in a build of its own beside main's; the slice stayed run 020.

Causes found on run 047
-----------------------

Read from run 047's final database and its flat reports:

- prim_ready. The port was the AND of the link's ready register and the
  synchronized core reset. The reset register stands in the north band at
  x 243 um, near the core_rst_n pin, and its net reaches the AND gate at
  x 106 um through five buffers of the reset's tree (150 ps); from the gate
  seven buffers carry the port to the west pin at y 84 um (250 ps). From the
  register's clock to the pin the path is 478 ps, with the register clocked
  32 ps after the mean arrival. The port-register step of the flow fixes the
  register that drives an output port beside its pin, but this port had a
  gate, not a register, in front of it.
- The setup unit. Its stage-5 logic stood in two groups 70 to 80 um apart
  (placement of run 047: about 1,480 of the 2,840 cells of the fan-in of
  u_setup.s5_c at y 100 to 160 um beside the FIFO tag macro, about 1,310 in
  the north band). Between them the west column has no rows from y 146 to
  204 um: the 10.26 um between the FIFO data macro's halo and slice 0's, and
  the 9.5 um beside the first list macro, are under the 14 um below which
  the tap step drops a row piece. The critical paths cross that gap twice.
- The flat run's port budgets. The constraints count port budgets from the
  register nearest the mean clock arrival. Read flat, that mean takes in the
  slices' registers as well, while the top's sign-off, its hand-off SDC view
  and the integration notes take it over the top's own registers (the
  sign-off reads the slices as macros). On run 048 the flat mean at FF lay
  at 221.9 ps and the sign-off's at 256.9 ps, so every port budget in the
  flat run stood 35 ps away from the one the GPU is given.

Run 048: a port register for prim_ready
---------------------------------------

prim_ready now comes from a register of its own in the link input, which
takes ready_next, the link's reset and the core synchronizer's second stage,
the value that the reset takes at the next edge (commit 28f9948; the
specification's RTL freeze section). It holds the value of the old AND at
every edge after the first, from any start state: make proof-port-ready
proves it by induction against the link input of commit b6e1bd2, and fails
at step 1 when the register's rst_n term is taken out. The bench (16 runs),
the mutation run (100%), coverage and the four-state reset run pass on the
new RTL (signoff --only lock,design,bench,mutants and --only
lock,design,coverage, make xcheck).

Synthesis gave 51,153 cells and 13,602 registers (52,297 and 13,601
before). The flow's port-register step fixed the new register beside the
pin (167 registers, 166 before), and at placement prim_ready had +348.9 ps
with ideal clocks, against +24.4 ps on run 047's placement. The whole top
ran from synthesis to GDS in 23 minutes.

The new placement moved other paths. The flow ended at -6.8 ps of setup on
the beat chain from u_list_0.u_drain.sent_q[0] to u_axi.g_queue[2].data_q[38],
whose launch register the placer had put above slice 2 (x 130 um), with the
chain's first stage at x 100 um and its end at x 414 um. Sign-off's slack
and electrical checks passed (setup +1.5 ps at SS, hold +3.9 ps at FF).
Flat timing, still with the flat mean as reference, missed setup by 6.8 ps
on that chain and hold by 11.8 ps at FF on the link's inputs
(prim_data[58] into u_link.link_word[58]); the filled run missed by 15.0 ps
on both, and the setup unit's filled slack was -0.7 ps (-13.9 ps on run 047).
prim_ready was no longer among the paths under zero.

Run 049: rows beside the FIFO data macro (not kept)
---------------------------------------------------

On run 048's netlist, the tap step kept row pieces down to 9 um, which
added 216 rows in the gap (1,444 rows against 1,228). At placement the
stage-5 fan-in stood in one group at y 120 to 200 um, its cells fell from
2,780 to 2,154, and the placed slack (ideal clocks) into stage 4 rose from
-32.5 to +3.1 ps and into u_setup.s5_c from -18.9 to +5.1 ps.

Global routing then left an overflow of 18,485 against 2,840 on run 048,
tightest at (29.6, 175.6) um, where slice 0's corner meets the first list
macro: the 10 um slot carries the setup unit's wires next to the macro's
pins, with a third of M6 reserved below y 172.8 um and the list band's M6
straps above it. The flow went on to detailed routing, which stood at 195
markers after 18 minutes (109 of them M6 shorts, all in x 0 to 40 um, y 160
to 200 um) without falling, and the run was stopped. The overflow should
have stopped it at global route. No commit holds the change.

Run 050: the threshold ECO keeps setup
--------------------------------------

On run 048 the threshold swap took the flow's setup from -25.7 to +1.6 ps,
and its hold step, which returns every swapped cell on a path under 5 ps of
hold to its flavour, took it back to -6.8 ps: the 129 restored cells were
loads of the beat chain's nets, not cells of it. A restore now stays undone
where it takes the design's setup WNS, or the setup slack through the cell,
under zero and lower than before (commit 6ac2406); the hold steps after it
mend those paths. Run 050 is run 048's routed database through the finish
step only (1 minute): 3 cells kept SLVT, flow setup +1.4 ps, hold +5.1 ps
after two endpoints were padded; sign-off setup +9.5 ps at SS, hold +3.9 ps.

The flat run's reference was changed at the same time (commit 88bcb52): it
now finds the register nearest the mean over the top's own registers once
the parasitics are read, and reads the constraints again with that register
as ::port_reference_pins, which the SDC uses in place of its own choice. The
flow, the views and the sign-off never set it, and the top's synthesis gives
the same netlist with the new SDC. The flat run's reference mean is then
404.3 ps at SS and 258.4 ps at FF (sign-off: 399.9 and 256.9 ps).

On run 050 flat timing passes with the tracks empty (+1.4 ps setup, +5.1 ps
hold). With the tracks filled, hold passes (+3.8 ps) and setup misses by
6.8 ps on the beat chain from drains 0 and 1 into the writer's queues
(u_list_0.u_drain.sent_q[0] to u_axi.g_queue[1].data_q[38]), and by 0.7 ps
in the setup unit. The fill costs that chain 8.2 ps: about 11 ps on the
launch clock's own branch, 7 ps on the data path, and 9 ps on the capture
clock's branch, which the common path partly cancels. Its cells are SLVT
already, and its capture registers are clocked before the mean arrival.

Run 051: slower twins for early capture leaves
----------------------------------------------

The last-violations ECO now also takes the capture side (commit 23d7c54): a
leaf buffer that clocks the capture register of a path under 20 ps of setup,
and ends before the mean clock arrival, takes its LVT or RVT twin where the
least setup slack into and out of its registers gains 1 ps (counted up to
20 ps) and no functional hold path into or out of them falls under the
floor. Scan inputs that fall under 5 ps count against the launch section's
budget of 10 and are padded. A first version that let no scan input fall
under the floor changed four leaves and left the worst chain at +1.4 ps:
its queue's leaf (clkbuf_leaf_7__017469_) failed only on its scan inputs.

Run 051 is run 048's routed database through that finish step. Six capture
leaves changed: clkbuf_leaf_7__017469_, clkbuf_leaf_7__017470_,
clkbuf_leaf_7__017468_ and clkbuf_leaf_4__017470_ of the writer's queues to
RVT, clkbuf_leaf_12__017475_ and clkbuf_leaf_17__017475_ of the setup unit's
stage-4 branch to LVT. The flow's setup went from +1.4 to +13.9 ps, and
three endpoints were padded for hold (+5.0 ps).

Results
-------

Sign-off's slack and electrical checks and the own flat timing, in the
runs' own builds:

========================================  ==================  ==================  ==================  ==================
item                                      run 047             run 048             run 050             run 051
========================================  ==================  ==================  ==================  ==================
flow's final setup, hold                  +8.8, +5.0 ps       -6.8, +5.1 ps       +1.4, +5.1 ps       +13.9, +5.0 ps
sign-off setup at SS                      +1.0 ps             +1.5 ps             +9.5 ps             +20.3 ps
sign-off hold at FF                       +2.8 ps             +3.9 ps             +3.9 ps             +3.9 ps
flat setup, hold (tracks empty)           -22.6, +5.0 ps      -6.8, -11.8 ps      +1.4, +5.1 ps       +13.9, +5.0 ps
flat setup, hold (tracks filled)          -31.8, +0.1 ps      -15.0, -15.0 ps     -6.8, +3.8 ps       +5.1, +3.6 ps
setup unit, filled                        -13.9 ps            -0.7 ps             -0.7 ps             +5.6 ps
prim_ready, flat                          -22.6 ps            met                 met                 met
flat reference                            flat mean           flat mean           top's mean          top's mean
========================================  ==================  ==================  ==================  ==================

Run 047's and run 048's flat figures are from the flat mean; runs 050 and
051 from the top's. Run 048 was not timed flat against the top's mean.

The clean build
---------------

`make signoff` ran on a clean clone of commit 88bcb52 at 8 threads with an
empty HOME, in 7,163 s (119 minutes), with a local CI run beside it for the
first 16 minutes.

- The slice came out as run 020. The top's stage databases carry the same
  sha1 as run 048's build up to 5_2_route, and its 6_final.odb and final DEF
  equal those of run 051 byte for byte (the GDS differs in its header's
  date). The new SDC branch changes nothing there: the top's synthesis gives
  the same netlist with and without it.
- make views built every view and read each back: both LEF read-backs, all
  twelve Liberty read-backs (func and shift at SS, TT and FF, both levels,
  none off by more than 1.0 ps) and both netlist checks pass.
- Sign-off with --record: SIGNOFF PASS on the slice (26 checks) and on the
  top (28 checks); the lock check is not applicable in the clone.
- Own checks: OWN SIGN-OFF PASS. Scan shift through 16 and 168 chains, the
  slice's and the top's flat timing with the tracks empty and filled, the
  step loop in all eight instances, SLVT share, channels and flat
  utilization, and the lost-cycle report all pass; the clock-pin slew check
  reports N/A, since no SDC limits slew on clock paths (the sign-off's clocks
  check measures it, 29.2 ps at TT).

Top sign-off of run 051 in the clean build, against run 047's:

========================================  ==========================  ==========================
item                                      run 047                     run 051
========================================  ==========================  ==========================
setup at SS, func                         +1.0 ps (axi_wready)        +20.3 ps (beat chain into
                                                                      u_axi.g_queue[1])
setup at TT                               +130.1 ps                   +164.6 ps
hold at SS, TT, FF                        +8.4, +6.9, +2.8 ps         +13.1, +7.9, +3.9 ps
worst slew (SS, limit 320 ps)             298 ps                      291 ps
port register skew (limit 44.4 ps)        30.7 ps                     28.3 ps
clock slew at TT (limit 60 ps)            29.5 ps                     29.2 ps
core_clk mean arrival, SS                 515.4 ps                    400.1 ps
IR drop VDD, VSS                          1.73%, 1.71%                1.73%, 1.71%
cells, top's own                          81,141                      79,929
flat utilization                          51.5%                       51.5%
SLVT share, top's own and flat            23.5%, 12.6%                22.6%, 12.3%
flat timing, setup and hold               -22.6 ps, +5.0 ps           +13.9 ps, +5.0 ps
flat, reserved M6 tracks filled           -31.8 ps, +0.1 ps           +5.1 ps, +3.6 ps
hold buffers                              4,874                       5,680
coverage, lines and branches              99.9%, 99.2%                99.9%, 99.2%
mutants                                   30 of 30, 20 of 20          30 of 30, 20 of 20
verdict, sign-off                         SIGNOFF PASS                SIGNOFF PASS
verdict, own checks                       fails on flat timing        OWN SIGN-OFF PASS
========================================  ==========================  ==========================

The excerpts are in runs/017_signoff_excerpts.txt, and runs/signoff.csv
holds the clean build's recorded figures. With every own check passing,
signoff/pending has no row left and is removed.

What failed or was left unchecked
---------------------------------

- Run 049's rows are not in the design: the gap beside the FIFO data macro
  stays, and the setup unit's stage-5 logic still stands on both sides of
  it. Its filled-track slack on run 051 rests on the capture leaves of its
  stage-4 branch.
- The beat chain from the first drains into the writer's queues is a
  single-cycle path across the die (about 790 ps at SS); on run 051 it has
  +13.9 ps in the flow and +5.1 ps with the tracks filled, from the slower
  capture leaves.
- Hold buffers rose from 4,874 to 5,680 (3,591 on scan shift paths, 347 on
  output-port paths against 7 on run 047). The tree's insertion fell with
  the new placement (sign-off's mean arrival at SS 400.1 ps against 515.4
  ps), and the port registers' clocks moved with it; the output-port class
  was not looked into further.
- The router leaves the same 24 rect-only markers on VSS M5 at the offset
  table; the sign-off's routing check does not list them.
