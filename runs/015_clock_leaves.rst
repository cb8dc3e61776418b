Top: clock leaves of late launch registers, runs 045 to 047, and the clean build
================================================================================

Run 044 left one sign-off miss: setup by 4.1 ps at SS on three endpoints of
the setup unit, from u_setup.s4_ptype[0] into u_setup.s5_c. Runs 045 to 047
went after its cause in the finish step's last-violations ECO, each from run
041's routed database (the same one as run 044) at 8 threads in main's
build. Runs 045 and 046 were trials of the ECO's rules that no commit holds;
run 047's layout inputs are those of commit 0cba3e3.

Causes found on run 044
-----------------------

Read from the routed database with the flow's own timer at SS and FF (the
flow reads 2.5 ps worse than sign-off here):

- The clock. Behind stage clock gate 4 the tree ends at 579 to 620 ps at SS,
  mean 592 ps; behind gate 5 at 568 to 607 ps, mean 578 ps. Two leaf buffers
  of gate 4's branch, clkbuf_leaf_19 and clkbuf_leaf_21 (BUFx6f, RVT, 11 and
  15 registers), stand about 30 ps of wire from their driver and end at 617
  ps, while the rest of that branch ends at 585 to 590 ps. The two launch
  registers of the failing paths, u_setup.s4_ptype[0] and
  u_setup.s4_offset_low[8], are on them.
- The path. From u_setup.s4_ptype[0] to u_setup.s5_c[82] the path runs
  through 28 cells, 11 of them repeaters, and twice about 100 um up and down
  the west column (y 134 to 205 um and back to 116 um), since the stage-5
  coefficient logic is spread over the column's height. Its cells are
  already SLVT.
- The registers' margins. The capture registers in s5_c have 300 to 700 ps
  of setup slack on their own paths out, but only 5 to 30 ps of hold slack
  into them at FF, so their clock can't be delayed. The launch registers'
  paths out have 10 to 26 ps of hold slack at FF, most of it on scan shift
  paths to their chain neighbours.

So the launch clock can come earlier by about 10 to 25 ps where the leaf
buffer takes a faster flavour. LVT and SLVT twins share footprint and pins,
so no wire moves.

Runs 045 to 047: faster clock leaves in the last-violations ECO
---------------------------------------------------------------

The ECO (flow/faaborg_bin/eco_last.tcl) now collects, in up to four rounds,
the leaf buffers that clock the launch registers of paths under 20 ps of
setup slack, the worst first, and only those later than the mean clock
arrival at the registers (560.3 ps at SS), so that none moves away from it.
For each it tries the LVT and then the SLVT twin, and keeps the one with the
largest least setup slack over the paths into and out of the leaf's
registers (counted up to a cap), if it gains 1 ps.

========  =========================================  =====================  ===========================  ======================
run       hold rule for paths out of the leaf        cap on the gain        padding                      flow's final setup, hold
========  =========================================  =====================  ===========================  ======================
045       any endpoint under 5 ps that the padding   none                   45 endpoints; 48 buffers     -133.5 ps, +5.1 ps
          can mend (setup covers three buffers)                             moved up to 153 um
046       none under 5 ps (or under the leaf's own   30 ps                  17 endpoints, up to 21.3 um  +1.2 ps, +5.0 ps
          least), except up to 10 scan inputs
047       as run 046                                 20 ps                  15 endpoints, up to 17.7 um  +8.8 ps, +5.0 ps
========  =========================================  =====================  ===========================  ======================

Run 045 swapped 14 leaves, most to SLVT. The hold misses that followed were
padded in the packed setup column, and the legalizer put the buffers up to
153 um from their pins, so functional paths they padded (u_setup.s3_empty
and others) missed setup by up to 133.5 ps. From run 046 on, a swap may not
leave a hold miss except at scan inputs (which have some 700 ps of setup
slack), at most 10 of them in all. Run 046 spent that budget on leaves
already at 28 ps; run 047 counts the gain only up to 20 ps, so those leaves
take LVT and the budget reaches the leaves of the worst paths.

Run 047 swapped eight leaves: clkbuf_leaf_19, 15 and 18 of gate 4's branch
and clkbuf_leaf_4, 3 and 14 of gates 1 to 3 to LVT, clkbuf_leaf_21 and 20 of
gate 4's branch to SLVT (eco_clock_leaves.txt in the flow's reports). The
flow's setup went from -6.6 ps to -1.8 ps after the swaps, and to +8.8 ps once
the ECO had taken one hold buffer out of a failing path; 15 endpoints were
padded for hold, at most 17.7 um from their pins. The router left the same
24 rect-only markers.

Results
-------

Sign-off of run 047 (whole run with --record on commit 0cba3e3, begun before
the pending list lost its setup row), against run 044:

The whole run on commit 0cba3e3 gives SIGNOFF FAIL, and only because the
pending list still held run 044's setup row, under which nothing failed any
more ("remove the row"); every check passes otherwise, 28 in all. The row
was removed in commit 727f4f2.

========================================  ==========================  ==========================
item                                      run 044                     run 047
========================================  ==========================  ==========================
setup at SS, func                         -4.1 ps, 3 endpoints        +1.0 ps
worst setup path                          u_setup.s4_ptype[0] to      axi_wready to
                                          u_setup.s5_c[107]           u_axi.outstanding_q[6]
setup at TT                               +126.7 ps                   +130.1 ps
hold at SS, TT, FF                        +4.6, +4.6, +2.8 ps         +8.4, +6.9, +2.8 ps
slew pins over 320 ps (SS)                none                        none, worst 298 ps
port register skew (limit 44.4 ps)        30.6 ps                     30.7 ps
clock slew at TT (limit 60 ps)            30.1 ps                     29.5 ps
core_clk mean arrival, SS                 515.6 ps                    515.4 ps
router's own markers                      24 (rect-only, VSS M5)      24 (rect-only, VSS M5)
IR drop VDD, VSS                          1.73%, 1.71%                1.73%, 1.71%
flat timing, setup and hold               -6.6 ps, +5.0 ps            -22.6 ps (prim_ready), +5.0 ps
flat, reserved M6 tracks filled           -31.1 ps, +1.1 ps           -31.8 ps (prim_ready), +0.1 ps
flat, filled, setup unit only             -31.1 ps                    -13.9 ps
hold buffers                              4,869                       4,874
coverage, lines and branches              99.9%, 99.2%                99.9%, 99.2%
mutants                                   30 of 30, 20 of 20          30 of 30, 20 of 20
verdict                                   SIGNOFF OPEN                SIGNOFF FAIL (stale row)
========================================  ==========================  ==========================

Run 044's hold-buffer count is 4,869 here, not the 4,858 of record 014: the
class report left out the ECO's own buffers then (fixed in commit 40fb7b6).

The worst setup path is now a port path. The port budget counts from the
register nearest the mean clock arrival, which was
u_regs.gen_pattern[10].pattern_value[18] on run 044 and is
u_axi.awaddr_q[10] on run 047, and the common clock path that axi_wready's
paths share with it changed with it: the flow's own timer read +11.7 ps on
that path, sign-off +1.0 ps. The setup-unit paths that missed on run 044
read +8.8 to +13 ps in the flow.

Flat timing moved the same way. With the reserved tracks empty, the
setup-unit paths meet, and the only miss is the output port prim_ready from
u_reset.core_reset_n, -22.6 ps (+15.2 ps on run 044). Its gate and the
link's ready register sit in the north band at x 106 um and the reset
register at x 243 um, while the pin is on the west edge at y 84 um, so 478
ps of the path lie between the register's clock and the pin. The flat run's
reference register is a slice-2 register sharing 14.2 ps of clock path with
the launch register, where run 044's was a slice-6 register sharing 42.9 ps.

The clean build
---------------

`make signoff` ran on a clean clone of commit 08a9bcc at 8 threads with an
empty HOME, in 171 minutes, while other sign-off runs shared the machine.

- Its first attempt, on commit 727f4f2, made the slice's timing views from
  the slice's placed database with the final extraction: make chose the
  stage when it read the Makefile, before the slice's final layout existed.
  The top's synthesis then read other slice arcs, and its netlist differed
  from run 041's. That run was stopped, and commit 08a9bcc makes the views
  in a make of their own once the final layout exists.
- On 08a9bcc the slice came out bit for bit as run 020 and the top as run
  047: the sha1 of each stage's database in the flow's log equals that of
  main's build, up to 6_final.odb.
- make views built every view and read each back; all twelve Liberty
  read-backs (func and shift, SS, TT and FF, both levels), both LEF
  read-backs and both netlist checks pass.
- Sign-off with --record: SIGNOFF PASS on the slice (26 checks) and on the
  top (28 checks); the lock check is not applicable in the clone, which has
  no locked limits beside it. The recorded figures equal those committed
  from run 047's run.
- Own checks: scan shift, SLVT share, the step loop, the slice's flat
  timing and the lost-cycle report pass. The top's flat timing fails as
  above. The channel check failed on a missing input, the top's placed DEF,
  which only the place targets wrote; commit 21794da gives it a rule, and
  the own checks were run again in the same build at commit 8afcb29,
  where every own check passes but the top's flat timing.

What failed or was left unchecked
---------------------------------

- Flat timing of top and slices misses setup by 22.6 ps on prim_ready, and
  with the reserved M6 tracks filled by 31.8 ps there and by 13.9 ps on the
  setup-unit paths into u_setup.s5_c, whose wires run about 100 um up and
  down the west column. Both are listed in signoff/pending. Neither was
  worked on in this round; prim_ready's miss comes from the reference
  register's change, not from a change to its path.
- Setup at sign-off has 1.0 ps to spare, on axi_wready into
  u_axi.outstanding_q[6], against a reference register that any change to
  the tree can change.
- The padding buffers of run 047 stand up to 17.7 um from their pins, since
  the rows beside them are full.
- The router leaves the same 24 rect-only markers on VSS M5 at the offset
  table; the sign-off's routing check does not list them.
