AXI writer under fabric_rst_n alone, and the top's first scan stitch
======================================================================

Two faults of the AXI writer under fabric_rst_n asserted alone were mended
in the RTL, the testbench took a case for each, and the top was laid out
again (runs 057 to 062). The first mended layout lost the setup unit's
timing, which led to a change in where the top's chains are first stitched.
The slice did not change.

The mend and its cases
----------------------

The fabric model in the bench has a mode that pairs AW and W in order and
drops everything it holds when fabric_rst_n falls, halves of a pair and
unanswered writes included, and answers the halves it takes at edges 1 and 2
after the reset. Two cases of ``reset_and_flush_cases`` use it, each from a
power-up of its own (the sign-off allows no more bench runs, so they are
cases, not runs):

- fabric_reset_half_pair: a pass at STRIDE_LOG2 = 10 with the fabric
  holding WREADY low and taking the first pair's AW, then fabric_rst_n
  alone for 80 ns; then the same with the W half taken. Checked: DONE, every
  list against the model, no half left at the fabric.
- fabric_reset_window_answers: epoch 1 after a core reset alone, 1,024 full
  lines at a beat a cycle, fabric_rst_n alone after about 200 writes, the
  pairs offered at edges 1 and 2 taken with AWID 1 and answered with SLVERR
  at edges 4 and 5 after the rise. Checked: DONE, AXI_ERROR set,
  STALE_B_COUNT 0.

=========================================  =================  =================  ==================
RTL                                        half_pair          window_answers     bench, mutants
=========================================  =================  =================  ==================
commit 59080e4 (before the mend)           fail, 24 errors    fail, 3 errors
commit 3f744b8 (first mend)                pass               fail, 3 errors
commit 0f6c9fd (window ID at the reset)    pass               pass               16 of 16, 2 of 2
=========================================  =================  =================  ==================

On the present RTL the half-pair case shows the reported fault: AWVALID and
WVALID rise apart after the reset, 318 and 289 beats land at the next pair's
address, and with the W half taken FLUSH never reaches DONE. The window case
reads STALE_B_COUNT 2 and AXI_ERROR 0. The first mend passed the half-pair
case but not the window case: the register that holds the window writes'
AWID followed every AW handshake, so the first new pair, taken at edge 3
after the rise with AWID 0, overwrote it before the answers came. The ID is
now copied at the reset from a register that follows the AW handshakes.
With the second mend the whole bench passes in the sign-off's Verilator run
(16 of 16 runs), both cases pass in the simulator too, and the mutation runs
catch every mutant.

Run 057: the setup unit pulled apart
------------------------------------

Run 057 is the first mended top, on the flow of run 056. Its flow ended at
-55.4 ps and the sign-off read -39.1 ps (s1_x[36] to s3_backward[121]), with
hold at +2.3 ps. The path is the cross-product multiplier from the vertex
registers to stage 3, 485 ps of logic, 115 ps of wire where the best layers
would take 16, and 64 ps lost to skew and OCV::

   register             slack   skew   logic  buffer  wire   best wire
   u_setup.s3_backward  -55.4   -64.0  485.5  160.3   114.6  16.2
   u_setup.s2_wide_bins -32.1   -26.5  601.8  111.6    94.7   6.6
   u_setup.s3_empty     -30.8   -74.0  553.8   54.2   132.5   3.3

The capture clock of stage 3 left the root at 98 ps, ran through a chain of
eight small inverters and buffers, and reached its registers at 376 ps
(early), so launch and capture shared only the root buffer. Stage gate 3
stood at x = 224 um, in the middle of the die, and gate 4 at 131 um, while
their registers' centres are at 54 and 48 um. The tree builder had moved the
gates to the middle of their registers' span, and two registers, s3_b[59]
and s4_box[13], stood at the east edge (x 416 um). They were in the setup
unit after the first global placement and at the east edge after the main
one: the chains were stitched between the two, in serpentine strips that
run across the die, and the main placement pulled these lightly connected
registers after their scan neighbours.

The first stitch now runs after the main global placement
(POST_GLOBAL_PLACE_TCL), where its links no longer steer placement. The
chains are stitched again after the tree as before, and their ports are not
moved. The re-stitch also gives each part of its walk to the chain whose scan
ports lie nearest the part's ends (SCAN_PARTS_TO_PORTS, top only), which was
written for the scan_out[34] flat timing miss of run 056.

=====  ==========================================  ========  =========  ==========
run    change                                      flow WNS  sign-off   overflow
=====  ==========================================  ========  =========  ==========
057    first mend, flow of run 056                 -55.4 ps  -39.1 ps   242
058    and parts to the nearest scan ports         -46.6 ps             339
059    and the first stitch after the main         +3.3 ps   +4.6 ps    358
       placement
061    second mend, flow of 059                    -0.4 ps   +2.9 ps    246
=====  ==========================================  ========  =========  ==========

Run 058 alone kept the strays and ended at -46.6 ps, on a list macro's write
mask path and the setup unit. On run 059 no setup register lies east of 132
um, the stage gates stand beside their registers (gate 3 at 40 um), the
worst setup unit paths lose 42 to 46 ps to skew, and flat timing passes
(+3.3 ps, hold +5.1 ps). With the reserved M6 tracks filled it misses by
-14.1 ps on s4_ptype[1] to s5_c, a fan-out of nine buffers. A clean clone of
commit adf9540 (run 060) gave run 059's final DEF byte for byte, at 8 threads
where 059 ran at 7. On run 061 the worst sign-off paths are no longer in the
setup unit's logic: scan_in[22]'s func-mode budget into setup's packet
register (+2.9 ps), axi_wready to the outstanding count (+5.6 ps) and drain
0's beat into the AXI queue (+16.0 ps).

Run 062: the clean build
------------------------

Run 062 is `make signoff` on a clean clone of commit f02a186, at 8 threads.
Its slice (run 024) has every sign-off figure of run 023, and its top's
final DEF equals run 061's byte for byte. Both levels give SIGNOFF PASS with
--record (26 and 28 checks)::

   SIGNOFF PASS bin_slice: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS faaborg_bin: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check does not apply in a clone outside the project's checkout;
``signoff lock`` passes in it.

=========================================  =================  =================
figure                                     run 056            run 062
=========================================  =================  =================
setup at SS (sign-off)                     +13.2 ps           +2.9 ps
setup at TT                                +174.3 ps          +129.4 ps
hold at SS, TT and FF                      +15.8, +8.8, +5.5  +9.5, +9.9, +5.1
global route overflow                      252                246
hold buffers, top and flat                 3,266 and 5,922    3,432 and 6,088
power at the workload, TT                  375.7 mW           376.1 mW
the top's own cells                        14.92 mW           15.34 mW
flat setup, empty and filled (ps)          -12.9 and -23.8    +1.0 and -3.8
Liberty views read back                    1 of 6             6 of 6
=========================================  =================  =================

The worst setup path in the sign-off is scan_in[22]'s func-mode budget into
setup's packet register; at TT and FF it is axi_wready through the
outstanding count. Hold is least between the AXI queue's scan links (FF).
With the reserved M6 tracks filled, flat timing misses by 3.8 ps on drain
0's beat into the AXI queue and by 2.2 ps on axi_wready into the count.

The own checks of the same build pass but for flat timing with the reserved
tracks filled: scan shift through all 16 and 168 chains, the scan DEF
read-back, flat timing of the slice (+28.9 and +10.4 ps, filled +14.5 and
+10.5 ps) and of the empty top (+1.0 and +5.4 ps), the step loop in every
instance (+39.6 and +20.3 ps, filled +35.3 and +19.8 ps), SLVT share (top's
own cells 12.9%, slice 7.2%, flat 8.8%), channels (3.02 um), the lost-cycle
report and the trial route. The filled copy's DRC, LVS and routing checks
pass, and every Liberty view of both levels reads back within 1 ps. Excerpts
are in runs/025_signoff_excerpts.txt.

Lower slice minimums, tried (runs 025 and 063)
----------------------------------------------

From ``make slice-budgets`` on run 062, a copy of the flow was run with the
slice's minimum input delays at 35 ps for core_rst_n (45 before) and 50 ps
for da_valid and da_block (60 before), in the SDC and the sign-off's port
entries, the broadcast beats staying at 45 ps. Slice run 025 and top run 063
were laid out on it, and both levels signed off in that build, not from a
clean clone:

=========================================  =================  =================
figure                                     runs 024 and 062   runs 025 and 063
=========================================  =================  =================
slice setup and hold (sign-off)            +36.0, +10.4 ps    +38.9, +9.4 ps
slice power at the workload, TT            1.684 mW           1.688 mW
top setup at SS, hold at FF (sign-off)     +2.9, +5.1 ps      +32.4, +7.5 ps
top flat setup, empty and filled           +1.0, -3.8 ps      +29.3, +4.5 ps
top flat hold, empty and filled            +5.4, +5.1 ps      +8.5, +8.0 ps
global route overflow                      246                190
power at the workload, TT                  376.1 mW           362.5 mW
least delivered minimum (slice-budgets)    da_valid 56.3 ps   core_rst_n 43.9
                                           (budget 60)        ps (budget 35)
=========================================  =================  =================

The slice signs off (26 checks). The top's sign-off fails on two checks. Its
electrical check finds four pins over the 320 ps slew limit at SS on slice
2's perf_stall net (u_slice_2/perf_stall 337.9 ps, rebuffer130233/A 338.2
ps), which the flow's post-route repair had read under the limit. Its levels
check fails because the slice's own sign-off was still running beside it. Every
budget of the new minimums is delivered with 4 ps or more to spare.

The new minimums changed the slice's views, so the top was placed anew, and
much of the gain in its setup is a different placement rather than the
budgets themselves. The run is not kept. A full ``make signoff`` did not fit in
the time left, and the slew misses need a repair first. The change is two
lines of the slice SDC and two port entries of the slice's sign-off
configuration.

Not done
--------

- The top's setup target of +15 ps is still missed. Run 062's margin is
  +2.9 ps, on scan_in[22]'s func-mode budget into setup's packet register,
  and the AXI input path through the outstanding count, which the mend
  lengthened, follows at +5.6 ps. No attempt at either was made.
- The slice's minimum input budgets against run 062 at FF (earliest arrival
  at a slice pin less that slice's mean clock arrival, flat timing): da_valid
  reaches slice 7 after 56.3 ps, under its 60 ps budget; core_rst_n keeps
  48.2 ps (budget 45 ps), the broadcast beats 48.9 ps and da_block 74.0 ps.
  The budgets were not changed.
- The testbench's AXI checker forgets a half taken at edge 1 or 2 of a
  fabric reset, which the interface keeps. No case takes a half there, so it
  does not misfire today, but such a case would need the checker changed.
