Top: the list band's straps, port margins, repair settings and an ECO, runs 040 to 044
=======================================================================================

Run 039 left small misses at sign-off: setup by 0.6 ps on axi_wready into
u_axi.outstanding_q[7], two slew pins by 1.7 ps, one port register's skew by
3.3 ps, and 20 router markers on M4 above the slices' north pins. Runs 040 to
044 went after their causes. All ran at 8 threads, each in a working tree of
its own. Run 041's layout inputs are those of commit 2dd0a9b, and run 044's
those of commit 070cfa2. The settings of runs 040, 042 and 043 were tried
and not kept, so no commit holds them; each is described below. Main's build
holds run 044.

Causes found on run 039
-----------------------

- The M4 markers. The top's M5 straps begin at their lowest M6 strap, and the
  list band's first M6 pair lay 0.2 um above the slice row, under the list
  macros' bottom edge. In the pin channels of six slices an M5 strap (VSS at
  x 66.12 to 66.24 um in slice 0) stood from y 173.0 um over two neighbouring
  list pins, so the router dropped both to M4 at one height. Record 013 put
  this down to the slice's pin pitch; that reading was wrong.
- The setup miss. The port budget counts from a register behind one of the
  setup unit's stage clock gates (545 ps at SS), while the counter's own
  clock ends at 452 ps, and about 50 ps of that gap is the 5% derates over
  the tree. Synthesis timed the path against ideal clocks and built the
  count as a ripple of eight full adders.
- The slew pins. The placed repair buffered slice 1's perf_stall net for a
  wire shorter than the route, which reached 56 um.
- The port register skew. The register sits on a gated branch of the setup
  unit's tree, 47.7 ps after the mean of the port registers.

Run 040: the clock tree bounded at 40 ps skew
---------------------------------------------

On run 039's placement, a tree bounded at 40 ps left a total negative setup
slack of 1,862 ps before repair, against 17,494 ps unbounded, with every port
register within 8 ps of the others. On run 040's own placement (new
synthesis, new power grid) the bounded tree reached the clock gates 326 ps
before their last registers (CTS-0927), so every gate's enable lost that much,
and the repair after the tree ended at -70.5 ps (TNS -7,202 ps on 266
endpoints) against -41.5 ps (TNS -2,513 ps on 172) unbounded. The run was
stopped after the clock tree, and the bound was not kept.

Run 041: power grid, synthesis port margin, slew margin
-------------------------------------------------------

- The list band's M6 pairs start 0.5 um above the list macros' bottom edge.
  The same five pairs stand over the macros, and the 2.16 um gap above the
  slice row has no M5 strap.
- Synthesis adds 60 ps to the core clock's port delays (port_setup_margin).
  At synthesis, with ideal clocks and no wires, the axi_wready path reads
  +8.0 ps instead of -81.8 ps. The netlist has 52,297 cells (50,591 before).
- The placed repair aims 10% under each slew limit (SLEW_MARGIN).

Global route left 1,002 tracks of overflow (2,170 on run 039). The detailed
route took 58 seconds and left 24 markers, all rect-only on VSS M5 at the
offset table: the 20 M4 markers are gone. Extracted, the routed layout read
-60.3 ps (TNS -4,020 ps), worse than run 039's -33.5 ps, in the setup unit.
The post-route step put 314 hold buffers on 218 inputs and took 240 far ones
out again. The router's repair kept round 2 (-12.0 ps, hold -4.5 ps) and undid
rounds 1 and 3, whose cells mostly did not route. The threshold swap took
1,937 cells to SLVT and ended the flow at -6.6 ps setup (TNS -27.8 ps) and
-4.5 ps hold, with no pin over its slew limit.

Run 042: repair prices
----------------------

From run 041's placement, the repairs priced 1% of period at 10% of area and
went on to close the ends within reach (tools/repair_prices.tcl). After the
clock tree the repair reached -17.5 ps (TNS -34.9 ps on 2 endpoints) against
-33.7 ps (TNS -933 ps on 92) on run 041. At global route it grew the area by
24.1%, read -538 ps in full and was taken back (RSZ-9930), and the hold repair
then stopped at -30.6 ps. The run was stopped there, and the settings were not
kept.

Sign-off of run 041 (whole run with --record on commit 72b2741) gave SIGNOFF
FAIL: setup -10.5 ps at SS on four endpoints (axi_wready into
u_axi.outstanding_q[5], and three setup-unit paths from u_setup.s4_ptype[0]),
hold -4.7 ps at FF on two scan inputs of the setup unit, and the slew, port
skew and routing rows of the pending list failing because nothing failed
under them any more. On the axi_wready path a hold buffer, hold169213, cost
16.6 ps at SS, while the endpoint's hold slack at FF was 37.6 ps. Flat
timing read -6.6 ps setup and -4.5 ps hold, and -31.1 ps and -9.1 ps with the
reserved M6 tracks filled.

Run 043: more rounds of the routed repair
-----------------------------------------

From run 041's routed database, the router's repair ran five rounds aiming at
10 ps of setup and hold instead of three at 5 ps, since run 041 read 3.9 ps
more setup miss at sign-off than in the flow. Rounds 1, 2 and 5 were undone;
it kept -20.8 ps (TNS -849 ps), and the finish step ended at -19.8 ps setup
and -0.2 ps hold in the flow. That is worse than run 041 on setup, so the
setting was not kept and run 043 was not signed off.

Run 044: the last-violations ECO
--------------------------------

From run 041's routed database, the finish step ran a new ECO after the
threshold swap (flow/faaborg_bin/eco_last.tcl). It took one hold buffer out
of a path that missed setup, where the endpoint's hold slack covered the
buffer's FF delay with 5 ps to spare (hold169213 on the axi_wready path), and
padded 11 endpoints under 5 ps of hold whose setup slack covered the buffers
three times over. The new buffers moved up to 17.7 um, the edited nets were
routed again without a short, and the router left the same 24 markers. The
flow read -6.6 ps setup (TNS -26.0 ps) and +5.0 ps hold afterwards.

Results
-------

Sign-off of run 044 (whole run with --record), against runs 039 and 041.

The whole run on commit 20d64f0 gives SIGNOFF OPEN: 28 checks pass, and
slack is open on its pending row. Run 041's whole run (commit 72b2741) is in
the middle column.

========================================  ==========================  ==========================  ==========================
item                                      run 039                     run 041                     run 044
========================================  ==========================  ==========================  ==========================
setup at SS, func                         -0.6 ps, 1 endpoint         -10.5 ps, 4 endpoints       -4.1 ps, 3 endpoints
worst setup path                          axi_wready to               axi_wready to               u_setup.s4_ptype[0] to
                                          u_axi.outstanding_q[7]      u_axi.outstanding_q[5]      u_setup.s5_c[107]
hold at SS, TT, FF                        +9.4, +7.6, +0.6 ps         +4.6, +1.9, -4.7 ps         +4.6, +4.6, +2.8 ps
slew pins over 320 ps (SS)                2, worst 321.7 ps           none                        none
port register skew (limit 44.4 ps)        47.7 ps                     30.6 ps                     30.6 ps
clock slew at TT (limit 60 ps)            31.5 ps                     30.1 ps                     30.1 ps
router markers in the routing check       20 on M4                    none                        none
router's own markers                      40                          24 (rect-only, VSS M5)      24 (rect-only, VSS M5)
IR drop VDD, VSS                          1.70%, 1.46%                1.73%, 1.71%                1.73%, 1.71%
flat timing, setup and hold               -14.1 ps, -13.5 ps          -6.6 ps, -4.5 ps            -6.6 ps, +5.0 ps
flat, reserved M6 tracks filled           -20.7 ps, -20.4 ps          -31.1 ps, -9.1 ps           -31.1 ps, +1.1 ps
hold buffers                              5,852                       4,859                       4,858
SLVT share, own and flat                  27.2%, 13.7%                23.5%, 12.6%                23.5%, 12.6%
coverage, lines and branches              99.9%, 99.2%                99.9%, 99.2%                99.9%, 99.2%
mutants                                   30 of 30, 20 of 20          30 of 30, 20 of 20          30 of 30, 20 of 20
hand-off views (make views)               shift SS read-back fails    not built                   pass
verdict                                   SIGNOFF FAIL                SIGNOFF FAIL                SIGNOFF OPEN
========================================  ==========================  ==========================  ==========================

Run 041's verdict was FAIL rather than OPEN partly because the slew, port skew
and routing rows of run 039 were still in the pending list with nothing
failing under them; the list was rewritten before run 044's run.

The slice's whole sign-off was repeated with --record on the bench of commit
ae89878 (the three former surviving mutants now caught): SIGNOFF PASS, and
the top's levels check passes on it.

What failed or was left unchecked
---------------------------------

- Setup misses by 4.1 ps at SS on three endpoints from u_setup.s4_ptype[0]
  into u_setup.s5_c. The launch register's clock (behind stage clock gate 4,
  whose gate the tree reaches at 427 ps) ends at 616 ps, and the capture
  registers' (behind gate 5, reached at 206 ps and then through eight levels
  of buffers) at 504 ps, so the path loses 112 ps to skew, less 26 ps of
  common path. Its cells are already on SLVT. The cure lies in the tree's
  balance between the stage gates' branches, which the bounded tree of run
  040 did not give either.
- Flat timing misses setup by 6.6 ps on the same paths, and by 31.1 ps with
  the reserved M6 tracks filled, where their wires in the west column run on
  M6 beside reserved tracks. Flat hold meets (+5.0 ps, +1.1 ps filled).
- The router leaves 24 rect-only markers on VSS M5 at the offset table's
  top edge, where the macro grid's VSS straps end at y 43.728 um under the
  table's top at 44.16 um. The sign-off's routing check does not list them.
- The last-violations ECO moved 7 of its new buffers over 12 rows, one by
  17.7 um, since the rows beside their pins were full.
- The shift-mode views at TT and FF are not read back.
- Run 044 was not built from a clean checkout: it is run 041's routed
  database through a finish step of its own, and run 041 was built in a
  second working tree.
