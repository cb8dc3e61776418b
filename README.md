# faaborg-bin

faaborg-bin is the conservative bin-raster setup unit of a mobile GPU's
binning pass. It takes primitives from the geometry stage, computes exact
44-bit edge equations, and lists every primitive in each 64x64-pixel bin
that it may touch, as full or partial, in per-bin lists that it writes to
memory over AXI4. It is hardened on ASAP7 at 1.125 GHz as one top,
`faaborg_bin`, with eight instances of a hardened slice, `bin_slice`, and
35 SRAM macros, and is handed to chip integration as a hard macro.

![Floorplan of the top, run 068](doc/images/faaborg_bin_floorplan.png)

The picture is the final layout of run 068 (436.32 x 233.28 um) with the
wires left out: the eight slices in one row, their 32 list macros in the band
above them, the FIFO macros at the west and the offset table at the
south-east. The routed layout of the same run is doc/images/faaborg_bin.png.

**Release 1.2 is the signed-off release (commit d80ce29, section Release
1.2).** Main has since taken back much of what closure spent, on the same
outlines and limits, for release 1.3 (records 021 to 025): the scan chains
are stitched again after the clock tree, the slice's minimum input budgets
are what the row delivers, both clock trees aim at a slower slew, and a last
finish stage takes SLVT cells back to LVT. The AXI writer was then mended for
two faults under fabric_rst_n asserted alone, with a testbench case for each,
and the top's first scan stitch moved after its main placement (record 025).
It was mended once more for a pair whose halves the fabric takes on either
side of its reset, and the top's flow now gives each list mask net one
buffer and buffers the weak slice outputs at their pins (record 026).
The figures below are from `make signoff` on a clean clone of commit 79f68f2
(slice run 026, top run 068), which gives SIGNOFF PASS on both levels; later
commits change only documents, records and reports. Release 1.3 is not made:
the slice's power and global route overflow miss their targets (section
Release 1.3, in progress). The RTL was frozen at commit 2e3ac20 and has
changed since for seven listed reasons (specification, RTL freeze and
outline), the last being the AXI writer's.

## Targets and results

Slice figures are from run 026, top figures from run 068, both from `make
signoff` on a clean clone of commit 79f68f2 (record 026). The slice's layout
gives the same figures as runs 023 and 024, and the top's final DEF equals
that of run 067 in the working build.

| target | limit | slice (run 026) | top (run 068) |
|---|---|---|---|
| core_clk setup at SS, extracted, 5% OCV | 888.9 ps, 27 ps uncertainty | +36.0 ps | +35.7 ps (s1_y[28] to s2_forward[31] in the setup unit); +167.9 ps at TT |
| hold | 8 ps uncertainty | +10.4 ps | +15.4 ps SS, +12.0 ps TT, +5.4 ps FF |
| max transition | 320 ps | passes | passes, 301 ps at worst (SS) |
| clock slew | 60 ps | passes, 46.1 ps at TT | passes, 53.2 ps at TT |
| port register skew | 44.4 ps | passes | passes, 25.1 ps at worst (FF) |
| step loop, flat, each of the eight instances | meets setup and hold | +39.6 ps setup, +20.3 ps hold alone | +39.6 ps setup, +20.3 ps hold in every instance (+35.3 ps, +19.8 ps filled) |
| flat timing of top and slices | meets setup and hold | +28.9 ps, +10.4 ps | +16.2 ps, +5.5 ps |
| flat timing with the reserved M6 tracks filled | meets setup and hold | +14.5 ps, +10.5 ps | +12.2 ps, +4.6 ps |
| die area | 99,800 to 101,800 um2 | 7,054 um2 | 101,785 um2 |
| starting utilization | slice 58%, top 52% flat | 58.1% | 51.2% |
| channels between slices | at most 10 um | | 3.0 um |
| SLVT share | at most 32% of cells | 7.2% | 10.8% of the top's own cells, 8.2% flat |
| static IR drop | slice 1.0%, top 2.0% | passes | 1.73% VDD, 1.71% VSS |
| scan chains | at most 450 flops (limit 500) | 16 x 382 to 383, stitched after the tree, shift passes | 168 chains of 124 to 383, shift passes |
| scan DEF | written from the final layout, read back | 16 of 16 chains equal the netlist's | 168 of 168 chains equal the netlist's |
| DRC, LVS | no class beyond a stock block's | pass, pass | pass, pass |
| M6 reservation, filled copy | DRC, LVS and routing pass | | pass, pass, pass (212 sampled windows) |
| M6 reservation, trial route over the hand-off LEF | every bus net on its own track, no marker | | 810 of 810, no marker, no via; a closed track fails |
| walker_lost_cycles (workload, AXI always ready) | 0 | 0 | 0 (lost-cycle report) |
| bin_tests_per_cycle (elapsed cycles, walkers fed) | at least 32 | 32.00 | 32.00 |
| lone-point latency, idle unit, AXI ready | 33 cycles to the first beat (interface document) | 33 | 33 (list macro write at 19) |
| power at the workload, TT | printed | 1.684 mW | 376.2 mW, of which 15.41 mW the top's own cells (SRAMs and slices estimates) |
| mutants | 26 of 30, 14 of 20 | 100% of both sets | 100% of both sets |
| coverage | 90% lines and branches | passes | passes |
| hand-off views | built and read back | LEF, Liberty (func and shift at SS, TT, FF) and netlist pass | LEF, Liberty (six views) and netlist pass |
| hold buffers | | 332 | 1,355; 4,011 flat |

Figures that rest on the fakeram models are estimates, since those macros
have only one timing view.

## Release 1.3, in progress

The targets of release 1.3, with release 1.2's figures (slice run 020, top
run 052) and those of the clean build above (slice run 026, top run 068).

| target | release 1.2 | now | |
|---|---|---|---|
| hold buffers, flat (eight slices and the top's own) | 38,128 | 4,011 | met (at most 19,064) |
| scan shift hold buffers, slice | 3,244 | 27 | met (at most 811) |
| scan shift hold buffers, top | 3,489 | 88 | met (at most 872) |
| slice power at the workload, TT | 1.78 mW | 1.684 mW | missed (at most 1.65 mW) |
| the top's own cells' power at the workload, TT | 16.50 mW | 15.41 mW | met (at most 16.0 mW) |
| SLVT share, the top's own cells | 22.6% | 10.8% | met (at most 18%) |
| SLVT share, slice and flat | 8.4%, 12.3% | 7.2%, 8.2% | met |
| the top's global route overflow | 1,053 tracks | 193 tracks | missed (none) |
| setup at SS in the sign-off, top | +20.5 ps | +35.7 ps | met (at least +15 ps) |
| setup at SS in the sign-off, slice | +35.7 ps | +36.0 ps | met (at least +30 ps) |
| step loop in all eight instances, and filled | +41.7 ps, +39.7 ps | +39.6 ps, +35.3 ps | met (at least +35 ps, +33 ps) |
| flat timing, and filled | +13.8 ps, +5.0 ps | +16.2 ps, +12.2 ps | met (at least +8 ps, +3 ps) |
| hold at every corner, mode and flat run | met | met (+5.4 ps at FF in the sign-off, +4.6 ps flat filled) | met |
| hand-off views read back | pass | pass | met |

What limits the misses, and what was tried (records 023 to 026):

- Slice power: the registers take 0.945 mW, nearly all clock-edge energy of
  the RVT scan flop (already the lowest of the three thresholds), and the
  clock tree 0.497 mW. Tried: the re-stitch (1.753 mW), a 70 ps clock slew
  aim (1.684 mW, kept), 60 and 90 ps aims (1.664 mW at +28.3 ps of setup,
  under the slice's floor; 1.718 mW with 125 more hold buffers), cluster
  sizes, diameters and buffer lists (no gain), and the layout tool's power
  recovery (setup from 30.1 to 16.5 ps in the flow). Clock gates come from
  the RTL only, and the slice's RTL is unchanged.
- Global route overflow and the west column: ten floorplans of the column
  were judged at placement and global route (record 024). The best reached
  411 tracks with worse setup and hold buffers, and none is kept. Run 068
  ends global route with 193 tracks on 191 gcell edges: 66 of the congested
  edges in the north band's east end (x 400 to 436 um, the AXI queue and the
  end of the beat chain), 67 at the west end (x under 50 um, in the column
  and the band), and the rest spread along the band.
- The top's setup margin, met on run 068 (+35.7 ps), moves with the
  placement draw: run 064, the first layout of the last writer mend, missed
  by 22 ps on a chain of 16 buffers that the flow's repairs had built on a
  list macro's write mask. Each mask net now has one buffer (record 026).
  The worst sign-off path is now inside the setup unit (s1_y to s2_forward),
  and at TT axi_wready through the outstanding count.

## Status

Closed:

- Specification, interface and integration notes, review table with reviews
  of the architecture changes (doc/). The specification items A9 to A11 and
  the measured cells by unit (run 052) are in. Review rows B7 and B8 are
  closed with the runs that cover them.
- Bit-exact model with its self-test, generated test cases, and the
  self-checking testbench. Its sign-off runs pass on the present RTL, and
  the mutation runs of both levels catch every mutant. The testbench's fabric
  model has a mode in which it drops what it holds at fabric_rst_n, and three
  cases of ``reset_and_flush_cases`` use it (fabric_reset_half_pair,
  fabric_reset_window_answers and fabric_reset_split_pair); each fails on the
  RTL before the AXI writer's mend for it and passes on the present RTL
  (records 025 and 026). The AXI checker keeps a half that the fabric takes
  at edge 1 or 2 of a fabric reset.
- AXI writer under fabric_rst_n alone: a pair with one half taken before the
  reset is offered again whole, the answers to writes taken at edges 1
  and 2 are not stale whatever their BID, and a half dropped from a pair
  whose other half the fabric took at edge 1 or 2 is offered again alone,
  ahead of the queued beats, because the next pair waits two cycles after a
  pair taken in two parts. The interface document, the specification's reset
  table and the integration notes say so.
- Lone-point latency: the interface document gives it stage by stage, 33
  cycles from the link handshake to the first AXI beat in an idle unit
  (the list macro is written at 19), and the bench checks both exactly.
- M6 reservation: a copy of the final layout with a 32 nm wire on every one
  of the 810 reserved tracks passes the sign-off's DRC, LVS and routing
  checks (`make signoff-filled`), and a trial route of one net a track over
  the hand-off LEF routes every net on its own track with no marker
  (`make trial-route`, which also shows a closed track failing).
- Hold buffers by class on both levels (`make hold-classes-slice`, `make
  hold-classes-top`; record 021 on release 1.2, record 023 on the new runs).
- Scan chains stitched again after the clock tree at both levels, leaf by
  leaf, with the rules kept (one domain a chain, at most 450 flops, none
  across a partition, the apb_clk chain on port 0). Each level's scan DEF is
  written from its final database by `make views` and read back by the
  chain check against the netlist (integration notes, section Scan DEF).
- The slice's minimum input budgets are what the row delivers at FF (45 ps
  for the broadcast and reset, 60 ps for the drain notices; the slice
  layout's README), and flat timing checks hold across the boundary in all
  eight instances.
- Threshold recovery as the top's last finish stage, with a 55 ps setup and
  8 ps hold margin of its own.
- The router checker's markers: a bare run of OpenROAD's checker on the
  final DEF (`make router-markers`) reports 856 markers on run 052, every one
  within 60 nm of the edge of a checker tile's window. None lies at a slice,
  the offset table or a supply net, none stays when the tile grid is moved,
  and with tiles that no window edge crosses the checker reports none over
  the die while it still reports a planted spacing fault. They are artefacts
  of the checker's tiling, not layout faults (record 022). On run 061 (whose
  final DEF equals run 062's) it reports 800 markers, every one on a tile
  window edge; four lie within 0.3 um of a slice's edge, on top-level
  signal wires.
- The floorplan log's warning that the FIFO tag macro's supplies are cut off
  describes its grid before the post-PDN step: the M6 supply columns join its
  straps to M7 afterwards, and its pins are connected in the final layout
  (record 024).
- Slice and top: SIGNOFF PASS in `make signoff` on a clean clone of commit
  79f68f2 (26 and 28 checks, --record; the lock check does not apply outside
  the project's own checkout, and `signoff lock` passes in it). The filled
  copy's DRC, LVS and routing checks pass. Every own check of the same
  build passes: scan shift through all 168 and 16 chains, the scan DEF
  read-back, flat timing with and without the reserved tracks filled, the
  step loop, SLVT share, channels, the lost-cycle report and the trial
  route. `make views` builds
  every view, and every read-back passes. Excerpts are in
  runs/026_signoff_excerpts.txt.
- The top's setup target (+15 ps in the sign-off) and flat timing targets
  are met on run 068 (record 026).

Open:

- The misses listed under Release 1.3, in progress: slice power, and
  global route overflow with the west column's rowless gap and the north
  band's east end.
- The testbench's AXI checker does not hold every run to the two-cycle wait
  after a pair taken in two parts. Only the case fabric_reset_split_pair
  checks it, so the split handshakes of the back-pressure runs are not
  checked against it.
- The slice's minimum input budgets depend on the top's placement draw.
  Measured in flat timing from the earliest arrival at a slice's pin to that
  slice's mean clock arrival at its registers (`make slice-budgets`, a
  report outside the own checks, run on run 067, whose final DEF equals run
  068's), every one is delivered: da_valid 67.3
  ps at slice 6 (budget 60 ps), core_rst_n 57.2 ps at slice 6 (budget 45
  ps), the broadcast beats 72.4 ps and da_block 80.7 ps. But on run 062
  da_valid reached slice 7 after 56.3 ps, and on run 056 core_rst_n fell to
  40.2 ps at slice 6, so the reset and the drain notices need budgets of
  their own. Flat hold passed in all eight instances on each of these runs. Minimums of 35 ps (core_rst_n) and 50
  ps (drain notices) were tried (runs 025 and 063, record 025). Every budget
  was delivered with 4 ps or more to spare, and the slice signed off, but the
  top's sign-off failed on slew, so the change is not kept.
- The slice still puts 205 hold buffers on input port paths at global
  route: the capturing flops of `u_packet_in` sit behind `u_gate_in` and see
  24 to 28 ps more clock than the mean. A larger minimum budget would leave
  the row no margin over what it delivers.
- The top's register-to-register hold buffers rose from 674 to 1,552 on run
  055, between the setup unit's stage-gate subtrees, and are 500 on run 068.
  The cause of the spread was not looked into further.

## Release 1.2

Release 1.2 is the design, flow and sign-off files of commit d80ce29, with
slice run 020 and top run 052 as `make signoff` on a clean clone made them
(records 019 and 020). Both levels give SIGNOFF PASS with --release in
main's checkout on that build (28 and 30 checks, lock and
record included), the copy with every reserved M6 track filled passes the
sign-off's DRC, LVS and routing checks, and every own check passes, the
trial route over the hand-off LEF included. Open at release: the items
under Open above.

## Release 1.1

Release 1.1 is the design, flow and sign-off files of commit 79245ce, with
slice run 020 and top run 051 as the clean build of commit 88bcb52 made
them. Both levels give SIGNOFF PASS with --release in main's checkout on
that build, and every own check passes. Open at release: the router's 24
markers that the sign-off does not list, review finding B7 and the
lone-point bound. The release record is runs/018_release_1.1.rst.

## Release 1.0

Release 1.0 is the design, flow and sign-off files of commit 8afcb29. Its
layouts are slice run 020 and top run 047, as the clean build of commit
08a9bcc made them. Both levels give SIGNOFF PASS with --release. It was
released with the top's flat timing open (prim_ready, and with the reserved
M6 tracks filled), which later commits closed. The release record is
runs/016_release_1.0.rst.

## Documents

- doc/specification.rst: the specification, with floorplan, clocking, sizes
  and margins.
- doc/interface.rst: ports, registers, list format, and the outcome where
  requests meet.
- doc/integration.rst: notes for chip integration and software.
- doc/design_review.rst: the review findings, their fixes and the tests
  that cover them.
- runs/: the table of layout runs (runs.csv), the sign-off figures
  (signoff.csv) and a record of each run that decided something.

## Building and testing

The project needs the installed sign-off command `signoff`, OpenROAD flow
scripts with the ASAP7 platform (`$FLOW_HOME`), Verilator, Yosys and
Python 3; the port register's proof also needs SymbiYosys with Yices. Synthesis, layout, simulation and equivalence run through the make
includes in tools/, whose README names the tools and their versions.

The test command is `make ci`, which `.ci/run` calls on a clean checkout. Its
steps run in two lanes side by side at half the threads each: the
verification lane (model, cases, bench, coverage, xcheck) and the layout lane
(both levels through placement and their checks). On a clean clone of commit
3807d3a both lanes passed in 1,056 s on 8 threads, with a whole sign-off
running beside them, and CI passed on commit 296b701 in 1,149 s. A clean
clone of commit 1b52ae5 ran both lanes in 1,074 s, with xcheck failing to
compile after the bench's clock-gate model began to count into the bench's
package; the next commit mended its file list, and xcheck passes. A clean
clone of commit 307aa58 (release 1.0) ran both lanes in 1,088 s with every
step passing. A clean clone of commit 88bcb52 ran both lanes in 980 s
with every step passing, beside the clean sign-off build. A clean clone of commit d80ce29 (release 1.2) ran both
lanes in 930 s with every step passing. A clean clone of commit 232600d ran both lanes in
890 s with every step passing, one of commit 4084c1c in 835 s, and one of
commit 79f68f2 in 927 s beside the clean sign-off build. Every step runs under a time limit, later steps still
run after a failure, and the run fails if any step failed. Logs go to
build/ci/logs.

| step | what it runs |
|---|---|
| model | self-test of the reference model against brute-force sampling |
| cases | regenerates the test cases and compares them with tests/cases |
| bench | `signoff run signoff/faaborg_bin.toml --only lock,design,bench,mutants` |
| coverage | `signoff run signoff/faaborg_bin.toml --only lock,design,coverage` |
| place-slice | the slice through global placement, scan flops swapped and chains stitched |
| equivalence-slice | equivalence of the placed slice's netlist with its RTL, scan_en held at 0 |
| check-slice, check-top | the placed levels and the flow settings against the floorplan and scan targets |
| early-slice, early-top | `signoff run --early` on the placed DEF of each level |
| place-top | the slice's views from its placed layout, then top synthesis and placement |
| xcheck | four-state simulation of the top through its minimum reset: control and scan outputs known, no AXI write |

`make signoff` rebuilds both levels to GDS, builds and reads back the
hand-off views (`make views`), runs the sign-off command on the slice and
then the top, runs its DRC, LVS and routing checks on the copy of the top
with every reserved M6 track filled (`make signoff-filled`), and runs the
own checks (`make own-signoff`: scan shift through every chain, flat timing
with and without the reserved M6 tracks filled and the step loop in every
instance, SLVT share, clock-pin slew, channels and flat utilization, the
lost-cycle report from the workload run, and the trial route of the return
buses over the hand-off LEF, `make trial-route`). Excerpts of both
sign-offs, the filled copy's checks, the view read-backs, both loop reports
and the trial route from the clean build of release 1.2 are in
runs/019_signoff_excerpts.txt, those of the clean build of commit 79f68f2
in runs/026_signoff_excerpts.txt, of commit f02a186 in
runs/025_signoff_excerpts.txt, those of the working build of commit
e97c8a1 in runs/023_signoff_excerpts.txt (those of release 1.1 in
runs/017_signoff_excerpts.txt, of release 1.0 in
runs/015_signoff_excerpts.txt). `make proof-port-ready` runs the port
register's proof (SymbiYosys) outside CI. `make hold-classes-slice` and `make
hold-classes-top` count each level's hold buffers by class, and `make
router-markers` runs OpenROAD's router checker bare on the top's final DEF
and tables its markers by type, layer and place (a report, outside CI and
the own checks). `make views` also writes each level's scan DEF, which the
own scan check reads back.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog: common/ (package, clock gate, synchronizer), mem/ (SRAM wrappers), slice/, top/ |
| tb/ | top-level testbench and behavioural models of the macros |
| model/ | bit-exact reference model and its self-test |
| tests/ | cases/ (test inputs and expected images, with their generator), scan/ and xcheck/ benches, port_ready/ (the port register proof) |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, power grid, pin, scan and clock scripts by level |
| signoff/ | sign-off configurations and locked limits (the pending list, when an item is open) |
| scripts/ | own checks and CI |
| tools/ | the tool-specific make includes and synthesis script |
