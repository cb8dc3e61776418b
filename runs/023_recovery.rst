Recovery: scan order after the tree, input budgets, clock slew aims and threshold recovery
==========================================================================================

Release 1.2 spent 38,128 hold buffers in the flat unit (record 021), 22.6%
SLVT in the top's own cells, and 1.78 mW in each slice. This record covers the
flow changes that took most of that back, on the same RTL, outlines and
limits, and what they cost. Slice runs 021 to 023 and top runs 053 to 056 are
in runs.csv. Each slice run is a full layout of about two minutes and each top
run about sixteen.

Scan order after the tree
-------------------------

Record 021 found that a scan link between two flops of one clock leaf never
carried a hold buffer, and that most links crossed from one gated subtree to
another, because the chains were stitched by location before there was a
tree. flow/common/scan_restitch.tcl now runs at the start of each level's
post-CTS step, before timing repair. It traces the present chains from their
ports, groups the flops of each clock domain by clock leaf, walks the leaves
from the domain's first scan input to the nearest next one (leaving a clock
gate's subtree costs 20 um of walk, SCAN_GATE_PENALTY), takes the flops of a
leaf by nearest neighbour, and shares the walk out again among the domain's
own chains, each keeping its ports. Repeaters left driving nothing are
removed. The rules stand: one domain a chain, at most 450 flops (383 at most
here), no chain across a partition, and the apb_clk chain on port 0::

   slice  [INFO FLW-0924] restitch: links between clock leaves 4508 before, 163 after; 28 repeaters removed
   top    [INFO FLW-0967] restitch: links between clock leaves 8879 before, 587 after; 541 repeaters removed

The chain check, the scan DEF read-back and the shift simulation pass on both
levels of run 056 (16 and 168 chains), the sign-off's shift mode and
equivalence pass on both levels, and so does the equivalence of the placed
slice in CI. The scan ports, though, were placed for the chains as first
stitched, before the tree, and the re-stitch did not look at them: top chain
34 now ends at ``u_list_0``'s drain, 12 buffers from its scan output (see
Flat timing below).

Slice input budgets
-------------------

The slice's minimum input delays were 0 from its mean clock arrival, so its
hold repair padded the broadcast and drain notice inputs for the skew of its
own tree (722 input port buffers on run 020). In flat timing of top run 052
at FF, the earliest broadcast or reset bit reached a slice 65.9 ps after that
slice's mean clock arrival, and the earliest drain notice 84.7 ps after it.
The minimums are now 45 and 60 ps, in the SDC and in the sign-off's port
entries, and the slice's README gives them. Flat timing checks hold across the
boundary in every instance; on run 055 its worst hold is +5.6 ps at FF and
the step loop holds +15.0 ps in all eight instances.

On top run 056 the same measurement (earliest arrival at a slice's pin,
rise or fall, against that slice's mean early clock arrival, flat timing at
FF) gives:

===========  ==========  ===============================================
ports        budget      earliest on run 056
===========  ==========  ===============================================
pkt_data     45 ps       59.3 ps (slice 0)
pkt_valid    45 ps       84.3 ps (slice 0)
pkt_first    45 ps       122.9 ps (slice 2)
core_rst_n   45 ps       40.2 ps (slice 6), 59.9 ps (slice 1)
da_valid     60 ps       59.3 ps (slice 6)
da_block     60 ps       64.8 ps (slice 6)
===========  ==========  ===============================================

So the top of run 056 does not deliver the reset and drain notice budgets
in every instance: core_rst_n falls 4.8 ps short at slice 6, and da_valid
0.7 ps. Flat hold passes all the same (+5.6 ps at worst, on paths from other
ports), because the slice's own hold margin covers the difference. The reset
copy's tree moves from run to run (65.9 ps on run 052), so core_rst_n needs
a budget of its own, below the broadcast's. This is open.

The slice's repair after the tree now inserts 24 hold buffers (3,566 on run
020). The repair after global route still puts 205 on input port paths, where
the capturing flops of ``u_packet_in`` sit behind ``u_gate_in`` and see 24 to
28 ps more clock than the mean. A larger minimum would leave the row no margin
over what it delivers, so these stay.

Clock slew aims
---------------

Both trees were built with the libraries' slew aim of 37.5 ps at SS. Above
the clock gates a slice's tree toggles every cycle and took 0.456 of its
0.553 mW, and the top's tree was SLVT throughout. With ``-max_slew 70`` in
CTS_ARGS at both levels:

===============================  ==============  ==============
figure                           slice           top
===============================  ==============  ==============
clock buffers                    373 to 203      1,062 to 519
clock tree power at TT (mW)      0.553 to 0.497  5.26 to 3.66
clock slew at TT (sign-off)      46.1 ps         50.4 ps
port register skew at FF                         31.1 ps
===============================  ==============  ==============

The slice's clock arrives about 4 ps later at SS and FF, and its setup at SS
went from +35.3 to +36.0 ps, hold from +6.4 to +10.4 ps. On the slice, aims of
60 and 90 ps were also built: 60 ps gave 1.664 mW but +28.3 ps of setup, under
the +30 ps floor, and 90 ps added 125 hold buffers and 58.6 ps of clock slew.

Threshold recovery
------------------

flow/faaborg_bin/eco_recover.tcl is the top's last finish stage, after the
threshold and last-violations ECOs. Each SLVT cell outside the clock tree,
the hold buffers and the fixed port registers takes its LVT twin where setup
through it keeps 55 ps at both corners and no hold path under 8 ps loses
anything. The 55 ps covers the reserved-track fill, which cost some top paths
up to 52.4 ps on run 052. A drive step takes same-width smaller masters only,
so no wire moves; on ASAP7 no such master exists outside the barred xp sizes,
and it keeps nothing. On the first top run with the stage (054) the worst
setup ended 0.06 ps below where it started, and the stage stopped the flow as
it should. The stage now restores swapped cells on the worst paths before its
final check; with a 14 ps margin on run 052 it restored 67 of 13,170.

=====================================  ===========  ===========
SLVT share (own check)                 release 1.2  run 055
=====================================  ===========  ===========
top's own cells                        22.6%        15.0%
slice                                  8.4%         7.2%
flat                                   12.3%        9.6%
=====================================  ===========  ===========

Runs
----

=====  ===========  ============================================================
run    level        change and outcome
=====  ===========  ============================================================
021    bin_slice    re-stitch after the tree; 673 hold buffers after the tree
022    bin_slice    and the input budgets; 42 after the tree, 340 in all; setup
                    +35.3 ps, hold +6.4 ps, 1.753 mW
023    bin_slice    and the 70 ps slew aim; 24 after the tree, 332 in all;
                    setup +36.0 ps, hold +10.4 ps, 1.684 mW
053    faaborg_bin  re-stitch, on slice 022; 1,871 hold buffers; sign-off setup
                    +12.3 ps at SS (s3 to s4 in the setup unit), hold +0.2 ps at
                    FF; flat setup -0.9 ps
054    faaborg_bin  slice 023 and the recovery stage; setup -22.9 ps in the flow
                    (s4 to s5); the stage stopped the finish step; not kept
055    faaborg_bin  the 70 ps slew aim and the recovery stage with its restore;
                    6 threads
056    faaborg_bin  run 055's commit at 8 threads; its final DEF equals run
                    055's byte for byte
=====  ===========  ============================================================

Hold buffers of run 055, with record 021's rule:

===========  ===========  =========  ==================
class        slice 023    top 055    flat
===========  ===========  =========  ==================
scan shift   27           213        429
input port   205          515        2,155
register     88           1,552      2,256
logic        12           416        512
output port  0            528        528
SRAM pin     0            35         35
mixed        0            6          6
slice pin    0            1          1
total        332          3,266      5,922
===========  ===========  =========  ==================

The flat unit carries 5,922 hold buffers against 38,128, and the scan shift
class 27 and 213 against 3,244 and 3,489. The top's register class rose from
674 to 1,552: the post-CTS repair at the top now pads more paths between the
setup unit's stage gates, whose subtrees part near the root (record 021).

Sign-off of run 056
-------------------

``make signoff`` in the working build of commit e97c8a1 (runs 023 and 056;
excerpts in runs/023_signoff_excerpts.txt):

- SIGNOFF PASS on the slice (27 checks) and the top (29 checks), with
  --record. Slice: setup +36.0 ps at SS, hold +10.4 ps at FF, 1.684 mW, IR
  0.23%. Top: setup +13.2 ps at SS, on the clock gate check of
  ``u_setup.g_stage_gate[6]`` from ``u_setup.stage_valid[6]``, a path that
  crosses the west column with 0.61 ns of buffered wire and logic against a
  gate clocked 220 ps ahead of its registers (the flow's threshold ECO had
  no LVT or RVT cell left on it); +174.3 ps at TT; hold +15.8, +8.8 and
  +5.5 ps at SS, TT and FF; IR 1.73% and 1.71%; 375.7 mW for the unit, of
  which 14.92 mW the top's own cells (16.50 on run 052).
- ``make views``: every view is built, and the top's Liberty read-back fails
  in five of six views on axi_bvalid, the layout tool's model writer fault
  on the outstanding counter's full-adder carries (tools/README.rst).
- Own checks: OWN SIGN-OFF FAIL on the top's flat timing alone.

Flat timing
-----------

===========================  =========================  =======================
run                          setup                      hold
===========================  =========================  =======================
slice, empty                 +28.9 ps                   +10.4 ps
slice, reserved tracks       +14.5 ps                   +10.5 ps
filled
top, empty                   -12.9 ps (scan_out[34])    +5.6 ps
top, reserved tracks filled  -23.8 ps (scan_out[34]),   +5.6 ps
                             -13.1 ps (stage gate 6),
                             -11.5 ps (s3 to s4)
step loop, every instance    +39.6 ps (+35.3 filled)    +20.3 ps (+19.8 filled)
===========================  =========================  =======================

The top's flat misses are the func-mode budget of scan_out[34], whose chain
now ends far from its port, and, with the tracks filled, the setup unit. The
sign-off reads the scan_out[34] path at +60.7 ps. The two take their port
reference at different registers near the mean clock arrival (the sign-off
at ``u_list_5.u_drain.g_slot[0].row1_q[17]``, flat timing at
``u_regs.gen_pattern[14].pattern_value[29]``); the 74 ps between the two
readings was not broken down further.

Not done
--------

- The slice's power target of 1.65 mW is not met: 1.684 mW. The registers
  take 0.945 mW, nearly all clock-edge energy of the RVT scan flop, which is
  already the lowest of the three thresholds, and 0.17 mW is the switching of
  the ungated clock pins. Other attempts on the slice, each judged by the
  sign-off's power check: sink cluster sizes of 40 and 64, diameters of 15
  and 40 um, skew bounds, load derates and buffer lists (equal or worse);
  a clock wire layer setting (no change); the layout tool's power recovery
  after the tree (2,756 cells resized, the flow's setup from 30.1 to 16.5 ps,
  under the slice's floor).
- The top's setup target of +15 ps at SS is not met on run 056 (+13.2 ps),
  nor the flat targets (+8 ps empty, +3 ps filled).
- The top's register-to-register hold buffers (674 to 1,552) were not looked
  into.
- A variant of the re-stitch that cuts the walk into equal parts and gives
  each part, either way round, to the chain whose ports lie nearest its ends
  was tried on a copy of the build. The scan_out[34] path left the flat
  misses, but that run's slice views changed with its chains, and the top
  placed differently: its setup unit ended at -28.7 ps in the flow and in
  flat timing (stage 5). Single runs can't separate the two effects, so the
  variant is not kept.
- The west column was not changed (record 024).
