Release 1.2
===========

Release 1.2 is the design, flow and sign-off files of commit d80ce29. Its
layouts are slice run 020 and top run 052, as the clean build of record 019
made them: a clean clone built both layouts at commit 59e7b1e, was brought to
commit 031f271, whose changes lie outside the layouts' inputs, and ran
``make signoff``. Commit d80ce29 adds only the sign-off figures that this
build recorded.

- ``signoff run --release`` in main's checkout at commit d80ce29, on that
  build: SIGNOFF PASS on the slice (28 checks, lock and record
  included) and on the top (30 checks, lock and record included; the record
  check compares 38 figures with runs/signoff.csv).
- The clean build gave SIGNOFF PASS on both levels with --record (26 and 28
  checks), no failing item in the sign-off's DRC, LVS and routing checks on
  the copy with every reserved M6 track filled, and OWN SIGN-OFF PASS with
  the trial route of the return buses (runs/019_signoff_excerpts.txt).
  signoff/pending has no row.
- A clean clone of commit d80ce29 ran ``make ci`` with both lanes passing
  in 930 s (12 steps), beside the top's release run.

The release runs' last lines::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS bin_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       38 of 38 items passed, 0 s
   SIGNOFF PASS faaborg_bin: 30 passed; not applicable: frozen, antenna, rebuilt, faults

What changed since release 1.1:

- The lone-point latency is specified in the interface document (33 cycles
  from the link handshake to the first AXI beat in an idle unit, the list
  macro written at 19), and the bench checks both exactly.
- The hand-off LEFs write the M6 strips between the reserved tracks' openings
  at the minimum design-rule width, so that a router keeps 32 nm from them.
- The M6 supply columns place no cut whose enclosure leaves its strap, which
  removed the router's 24 rect-only markers on VSS M5 (top run 052).
- ``make signoff`` runs the sign-off's DRC, LVS and routing on a copy of the
  top with every reserved track filled, and the own checks include a trial
  route over the hand-off LEF.
- The integration notes give power by part and name the views of this build.

Open at release: the rowless gap beside the FIFO data macro, under which the
setup unit's filled-track margin rests on slower capture leaves; the hold
buffer count of 5,680, not looked into; the markers that a bare run of the
router's checker reports on the final DEF, which the sign-off's routing check
does not list and which were not looked into one by one.
