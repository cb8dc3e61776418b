Release 1.0
===========

Release 1.0 is the design at the commit that the README names under its
heading for release 1.0. Its layouts are slice run 020 and top run 047.

What was run
------------

- `make signoff` on a clean clone of commit 08a9bcc, at 8 threads, with an
  empty HOME. It rebuilt both levels from their sources to GDS, and the
  databases came out bit for bit the same as those of slice run 020 and top
  run 047 in main's build (the sha1 of every stage's database in the flow's
  log, and of 6_final.odb, agree). It built every hand-off view and read
  each back, ran the sign-off command on the slice and then the top with
  --record, and ran the own checks. Its record of figures is the same as
  the one committed from run 047's sign-off. Excerpts are in
  runs/015_signoff_excerpts.txt.
- `signoff run --release` on both levels in main's build, which holds the
  same two layouts, at commit f1411b9 (the release bars; nothing may be
  open).

Verdicts
--------

=======================================  ==============================================
run                                      verdict
=======================================  ==============================================
slice, clean build, --record             SIGNOFF PASS, 26 passed
top, clean build, --record               SIGNOFF PASS, 28 passed
slice, --release                         SIGNOFF PASS, 28 passed
top, --release                           SIGNOFF PASS, 30 passed
=======================================  ==============================================

In the clean clone the lock check is not applicable, since the clone has no
locked limits beside it to compare; in main's build it passes (--release
runs). The record check is not applicable in a --record run and passes in
the --release runs (29 and 37 figures within 2%).

Own checks
----------

In the clean build: scan shift through every chain (16 in the slice, 168 in
the top), SLVT share (8.4% slice, 23.5% of the top's own cells, 12.6% flat),
the step loop in all eight instances (+41.7 ps setup, +8.9 ps hold; +39.7
ps and +8.5 ps with the reserved tracks filled), the slice's flat timing
(+27.5 ps, +3.3 ps; filled +18.1 ps, +3.4 ps) and the lost-cycle report
(walker_lost_cycles 0, bin_tests_per_cycle 32.00) pass. The clock-pin slew
check reports N/A: no SDC sets a clock-path slew limit, and the sign-off's
clocks check measures clock slew (29.5 ps at TT against 60 ps). The top's
flat timing fails, and the channel check failed on a missing placed DEF,
mended by commit 21794da and run again in the same build at commit
8afcb29, where every own check passes but the top's flat timing.

What is open at release 1.0
---------------------------

- Flat timing of top and slices: setup -22.6 ps at SS on the output port
  prim_ready (hold +5.0 ps). With the reserved M6 tracks filled: -31.8 ps on
  prim_ready and -13.9 ps on setup-unit paths into u_setup.s5_c (hold +0.1
  ps). Both stand in signoff/pending with their causes; record
  runs/015_clock_leaves.rst has the detail.
- The router's 24 rect-only markers on VSS M5 at the offset table, which
  the sign-off's routing check does not list.
- Review finding B7: no DRC on the filled M6 tracks, no trial route over the
  macro.
- Setup at SS has 1.0 ps to spare, on a port path whose budget counts from
  the register nearest the mean clock arrival.
- The bench's lone-point latency bound (19 cycles) is the design's measured
  figure, which the specification does not state.
