Top: repair on routed wires, runs 038 and 039
=============================================

Run 037 missed setup by 30.3 ps at sign-off on 38 endpoints of the setup
unit, with 7 slew pins and one port register over its skew limit. Its
global-route log named the cause: the rows beside the setup unit were full,
so 567 hold fixes pushed cells aside and took setup slack back (the repair's
worst slack went from +1.1 to -31.8 ps). After routing, the gated branches
of the setup unit's stage clocks spread further (stage 6 from 492 to 613 ps
at SS), and the
slew pins were xp33 inverters whose wires went round the packed column
(17 fF for 10 um of distance).

Both runs ran at 8 threads. Run 039 was built in a second working tree with
the files of commit aacfe3f; commit 94a01b5 changes only a log message of
the post-route step.

Run 038: the router's own repair on run 037
-------------------------------------------

Run 038 took run 037's routed database (files of commit d5d4d44) and ran the
new post-route step on it: the hold buffers as before, then the router's
repair of setup, hold, slew and capacitance on extracted wires, in rounds
that route the changed nets again and undo a round that loses.

- Round 1 kept -50.6 ps: most of its cells were put back, because the
  router's calls on the 40 standing markers had used up 25 of the 40
  minutes that the rounds share.
- Round 2 kept -29.4 ps (flow's extraction, SS), hold +5.2 ps.
- Round 3 (slew) was undone: most of its cells did not route.
- The step took 48 minutes, and 9 pins stayed over their slew limit.

It gained 21 ps, so the repair went into the flow. The slew pins were left
to the finish step (below).

Run 039: prim_ready gated, no port-hold pass, repair after routing
------------------------------------------------------------------

Run 039 is the main branch from synthesis on: the link's ready gated by its
reset (review finding A9), the input-port hold pass at global route taken
out (26 minutes on run 037 without effect), and the routed repair.

The placement came out different from run 037: part of the setup unit
spread into the west end of the north band. Global route left 2,170 tracks
of overflow (888 on run 037), all with free tracks; the detailed route
took 4 minutes and left the same 40 markers. Extracted, the routed layout
read -33.5 ps of setup at SS (TNS -219 ps), against -50.7 ps on run 037,
with the worst path from axi_wready into u_axi.outstanding_q[7].

The first post-route step failed twice over:

- 227 scan and data inputs were under 5 ps of hold (-15.6 ps at worst). The
  legalizer found no free site near 299 of their buffers and moved them
  over 12 rows, one by 425 um, and setup fell to -812 ps.
- The router's call for the hold buffers left a short between two
  neighbouring slice 0 pins (lw_entry[103] and [104]), and extraction
  stopped on it (RCX-0577).

Both were mended in the step: nets in a short lose their wires and are
routed again (once was enough here), and a hold buffer that stands further
than 10 um from the pin it serves is taken out again (269 of 324). The
router's repair then fixed hold on the rest: round 1 kept -34.0 ps (most
cells put back on a failed route), round 2 kept -21.4 ps with hold
+5.3 ps.

The finish step now also takes an xp33 or xp67 driver of a pin over its
slew limit to the largest size with the same footprint whose pins cover its
own, so the wires stand (six of run 037's seven slew pins clear that way;
the flow's extraction found no pin over the limit on run 039). The threshold swap took 1,074 cells to SLVT and
left setup at -21.2 ps (TNS -78.5 ps) and hold at +5.0 ps in the flow.

Results
-------

Sign-off of run 039 (whole run with --record, commit 94a01b5), against run
037:

========================================  ==========================  ============================
item                                      run 037                     run 039
========================================  ==========================  ============================
setup at SS, func                         -30.3 ps, 38 endpoints      -0.6 ps, 1 endpoint
worst setup path                          u_setup.s4_ptype[1] to      axi_wready to
                                          u_setup.s5_c[129]           u_axi.outstanding_q[7]
hold at SS, TT, FF                        +7.9, +6.3, pass            +9.4, +7.6, +0.6 ps
slew pins over 320 ps (SS)                7, worst 784 ps             2, worst 321.7 ps
port register skew (limit 44.4 ps)        45.5 ps                     47.7 ps (u_setup.s1_ptype[0])
router markers in the routing check       20 on M4                    20 on M4, same places
flat timing, setup and hold               -40.8 ps, +5.0 ps           -14.1 ps, -13.5 ps
flat, reserved M6 tracks filled           -54.5 ps, +2.1 ps           -20.7 ps, -20.4 ps
hold buffers                              not counted                 5,852 (3,723 scan shift)
SLVT share of the top's own cells         13.4% flat                  27.2% own, 13.7% flat
verdict                                   SIGNOFF FAIL                SIGNOFF FAIL
========================================  ==========================  ============================

The checks that pass include LVS, DRC (sampled windows), IR drop (1.70% VDD),
clock slew, equivalence, the rtl check, the bench, coverage and mutants (30
of 30, 20 of 20).

What failed or was left unchecked
---------------------------------

- The levels check failed because the slice's recorded sign-off (run 020)
  is older than the change to rtl/top/link_input.sv, a file that the slice's
  configuration also lists. The slice layout does not contain it. The
  slice's whole sign-off was run again with --record on commit c59b193
  (SIGNOFF PASS), after which the top's levels check alone passes; the top's
  whole run was not repeated.
- Setup misses by 0.6 ps on an input-port path. Its capture register's clock
  ends about 90 ps before the reference register from which the port budget
  counts, and the count of unanswered writes steps through a ripple of eight
  full adders. Neither was touched in this run.
- The two slew pins are one net from slice 1's perf_stall output, 56 um long
  to its first buffer. The finish step's size-up cannot change a slice's own
  driver, and the flow's extraction read the net just under the limit.
- The port register over its skew limit moved from u_setup.s5_box[19] to
  u_setup.s1_ptype[0]: the setup unit's gated branches were not balanced in
  this run.
- The 20 M4 markers stand at the same local position in six slices, where
  the slice's list pins lie on every M5 track (0.096 um apart, 0.084 um
  long) under the list macros. Their cure is in the slice's pin placement,
  which needs a new slice layout.
- Flat hold misses by 13.5 ps on the link's inputs, where the flat run's
  reference register for port delays belongs to slice 6 and stands 87 ps
  ahead of the link's capture clock. The top's own sign-off meets hold there
  by 0.6 ps at FF.
- The hand-off Liberty read-back in shift mode at SS disagrees with the
  layout on axi_bvalid by 33.8 ps (setup) and 41.2 ps (hold), so make views
  stopped before the shift FF read-back. The view netlist was then proved
  equivalent to the final netlist by hand.
- The router's repair spends most of its shared 40 minutes on the 40
  standing markers before its first round; its rounds then route with what
  is left, and a round whose cells do not route is put back.
