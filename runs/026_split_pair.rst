AXI writer's pair split across a fabric reset, and the list mask nets
=====================================================================

The AXI writer lost the dropped half of a pair whose two halves the fabric
took on either side of edge 1 of fabric_rst_n asserted alone, whenever more
beats were queued. The RTL was mended, the testbench took a case for it, and
the top was laid out again (runs 064 to 067, and 068 in the clean build).
The new layout missed setup on a chain of buffers that the flow had built on
a list macro's write mask, which led to three changes in the top's flow. The
slice did not change.

The fault and the mend
----------------------

The writer sees the fabric reset two edges after the pin. When the half that
completed a pair was taken at edge 1 or 2 and the pair's other half had been
taken before edge 1, the handshake freed the pair register and the next
queued beat was loaded at the same edge. At edge 3 the register held the new
pair, so the rule that holds a pair through the reset no longer saw the
dropped half, which was neither offered again nor counted. The fabric paired
the half it kept with the next pair's other half. If the later half was taken
at edge 1, the next pair could even be taken at edge 2, ahead of anything the
writer could offer.

After a pair whose halves are taken at different edges, the writer now loads
the next pair two cycles later (split_fire and split_q in the AXI pair
logic). The pair register then still holds the pair with the dropped half at
edge 3, and the existing hold offers that half again, alone and ahead of the
queued beats, and counts it. With both READYs high no pair is split, and the
port still carries one beat a cycle.

The case fabric_reset_split_pair of ``reset_and_flush_cases`` has six rounds
from their own power-ups, with the fabric model in its dropping mode and
twelve full lines queued: the AW or the W taken before the pin falls, the
other half at edge 1 (both READYs low, or both high, at edge 2) or at edge 2.
It checks DONE, every beat at its own address, STALE_B_COUNT 0, nothing left
at the fabric, no VALID at the two edges after a split pair, and that the
dropped half comes again alone before any later pair. The AXI checker now
keeps a half taken at edge 1 or 2 and forgets one taken before edge 1, as
the interface has it; before, it reported the lone offer as VALIDs that did
not rise together.

=================================  ========================  ==========================
AXI writer, with the testbench     fabric_reset_split_pair   reset_and_flush_cases,
of commit 79f68f2                                            backpressure +seed=1
=================================  ========================  ==========================
commit a04f93b (before the mend)   fail, 84 errors           8 of 9 cases; pass
commit 79f68f2                     pass                      9 of 9 cases; pass
=================================  ========================  ==========================

Without the mend the writer raises the next pair in the cycle after the late
half is taken, takes it at edge 2 in round 2, and offers it after the reset
in place of the dropped half. With the AW dropped every later beat lands one
pair off and a W is left at the fabric; with the W dropped FLUSH never
reaches DONE.

Run 064: chained write masks
----------------------------

Run 064 is the mended top on the flow of run 062. Its flow ended at -29.7
ps, and the sign-off's slack and electrical checks failed::

   fail setup/func/SS: -0.02203 ns (at least 0), u_slice_2/lw_mask[2] to u_list_2.u_ram_1.u_macro/wmask_in[0]
   fail slew/func/SS: 2 pins over; worst rebuffer118443/A 0.3258 ns (at most 0.32), u_slice_6/flush_done 0.3256 ns

Each lw_mask output of a slice drives 32 write-mask pins that stand within 3
um of each other on one list macro's west edge, and 5 fF each. The placed
slew repair had chained seven BUFx3 along that column, and the placed setup
repair, which sizes every cell for area and slack alike, made it a chain of
16, each stage driving two pins. The path spent 560 ps in buffers from the
slice's pin to wmask_in[0], while hold on the same pins had 590 ps to spare
at SS. Every one of the 64 mask nets was chained, 2 to 17 deep on run 061
and 5 to 16 on run 064, so the setup margin of the list macros' write masks
depended on the placement draw.

Five slice outputs leave the slice through weak cells (flush_done reads 193
ps at the slice's own 23 fF, and each fF outside adds about 13 ps). Slice 6's
flush_done ran 42 um to its first buffer, and the routed wire took it to 326
ps at SS.

Flow changes
------------

- After placement each mask net loses its chain and takes one BUFx16f beside
  its pins, and a net that a slice pin drives over 240 ps takes a BUFx6f
  beside that pin (post_place.tcl).
- The repairs after it resize every cell for area and remove buffers they did
  not place, and on run 065 they had rebuilt the chains and taken out the
  slice-pin buffers. The buffers and their nets are dont_touch. On run 066
  the setup repair then moved every kept slice-pin buffer toward the west
  ports (x = 27 um, up to 69 um from its pin), and eight pins missed slew,
  so the buffers are fixed once legalized.
- On run 065 the threshold recovery stopped the flow: the worst path lost
  0.42 ps with no swapped cell on it or on its nets. An XNOR's other input
  had slowed, and the timer carries the worst slew over a pin's inputs. The
  restore now also takes back swaps on the drivers of side inputs, two levels
  up the cone; on run 065 it restored 37 cells and kept the slack.

=====  ==========================================  ========  =========  ==========
run    change                                      flow WNS  sign-off   overflow
=====  ==========================================  ========  =========  ==========
064    mended writer, flow of run 062              -29.7 ps  -22.0 ps   195
065    one buffer a mask net, buffers at weak      +17.1 ps             269
       slice pins, wider restore
066    and dont_touch                              +13.0 ps             231
067    and the kept buffers fixed                  +16.2 ps  +35.7 ps   193
=====  ==========================================  ========  =========  ==========

Runs 065 and 066 were judged from the flow's reports and not signed off. On
run 067 all 64 mask nets are one buffer deep, the ten slice-pin buffers stand
beside their pins, and the flow reports no slew miss.

Run 068: the clean build
------------------------

Run 068 is `make signoff` on a clean clone of commit 79f68f2, at 8 threads.
Its slice (run 026) has run 024's final DEF byte for byte, and its top's
final DEF equals run 067's. Both levels give SIGNOFF PASS with --record (26
and 28 checks)::

   SIGNOFF PASS bin_slice: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS faaborg_bin: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

=========================================  =================  =================
figure                                     run 062            run 068
=========================================  =================  =================
setup at SS (sign-off)                     +2.9 ps            +35.7 ps
setup at TT                                +129.4 ps          +167.9 ps
hold at SS, TT and FF                      +9.5, +9.9, +5.1   +15.4, +12.0, +5.4
worst slew at SS (limit 320 ps)            under the limit    301 ps
clock slew at TT, port skew                52.3 ps, 25.5 ps   53.2 ps, 25.1 ps
global route overflow                      246                193
hold buffers, top and flat                 3,432 and 6,088    1,355 and 4,011
scan shift hold buffers, top               217                88
power at the workload, TT                  376.1 mW           376.2 mW
the top's own cells                        15.34 mW           15.41 mW
IR drop, VDD and VSS                       1.73%, 1.71%       1.73%, 1.71%
flat setup, empty and filled (ps)          +1.0 and -3.8      +16.2 and +12.2
flat hold, empty and filled (ps)           +5.4 and +5.1      +5.5 and +4.6
SLVT share, top's own cells and flat       12.9%, 8.8%        10.8%, 8.2%
=========================================  =================  =================

The worst setup path in the sign-off is now inside the setup unit
(s1_y[28] to s2_forward[31], +35.7 ps); at TT and FF it is the AXI READYs
through the outstanding count. Hold is least between two of the setup
unit's scan links at FF (+5.4 ps). The slice's input budgets (``make
slice-budgets``, on run 067) are all delivered: the least are da_valid at
slice 6 (67.3 ps for 60) and core_rst_n at slice 6 (57.2 ps for 45).

Every own check of the same build passes: scan shift through all 16 and 168
chains, the scan DEF read-back, flat timing of the slice and of the top, empty
and filled, the step loop in every instance (+39.6 and +20.3 ps, filled +35.3
and +19.8 ps), SLVT share, channels (3.02 um, flat utilization 51.2%), the
lost-cycle report and the trial route. The filled copy's DRC (212 of 1,056
windows), LVS and routing checks pass, and every Liberty view of both levels
reads back within 1 ps. At 8 threads the layouts and views took 13 minutes
and the rest of make signoff 113.

A clean clone of commit 79f68f2 also ran the CI lanes (`.ci/run`) beside the
sign-off build, with every step passing in 927 s. Excerpts of the build are
in runs/026_signoff_excerpts.txt.

Not done
--------

- Global route overflow is 193 tracks, not none.
- The slice's power is unchanged at 1.684 mW, over the 1.65 mW target.
- The AXI checker does not hold every run to the two-cycle wait after a split
  pair; only the new case checks it, so the back-pressure runs' split
  handshakes are not checked against it.
- The mended writer was not checked by a formal tool; the case and the
  existing runs are its only checks.
