# faaborg-bin

faaborg-bin is the conservative bin-raster setup unit of a mobile GPU's
binning pass. It takes primitives from the geometry stage, computes exact
44-bit edge equations, and lists every primitive in each 64x64-pixel bin
that it may touch, as full or partial, in per-bin lists that it writes to
memory over AXI4. It is hardened on ASAP7 at 1.125 GHz as one top,
`faaborg_bin`, with eight instances of a hardened slice, `bin_slice`, and
35 SRAM macros, and is handed to chip integration as a hard macro.

![Floorplan of the top, run 037](doc/images/faaborg_bin_floorplan.png)

The picture is the final layout of run 037 (436.32 x 233.28 um) with the
wires left out: the eight slices in one row, their 32 list macros in the band
above them, the FIFO macros at the west and the offset table at the
south-east. The routed layout of the same run is doc/images/faaborg_bin.png.

**The design is not signed off.** The slice gives SIGNOFF PASS (run 020,
whole sign-off repeated on commit 91e6e17 with the present bench and
recorded). The top's whole sign-off on run 037 (layout and files of commit
d5d4d44, record runs/012_beat_chain.rst) passes hold, IR drop, clock slew,
LVS, the rtl check and the bench, and misses setup by 30.3 ps at SS in the
setup unit, with the other misses listed under Status. Run 037 is the first
layout on the outline within the locked die-area goal. The RTL was frozen at
commit 2e3ac20 and has changed since for three listed reasons
(specification, RTL freeze and outline).

## Targets and results

Slice figures are from run 020, top figures from run 037; the flat and own
checks were run on those two layouts.

| target | limit | slice (run 020) | top (run 037) |
|---|---|---|---|
| core_clk setup at SS, extracted, 5% OCV | 888.9 ps, 27 ps uncertainty | +35.7 ps | -30.3 ps, 38 endpoints in the setup unit (open) |
| hold | 8 ps uncertainty | +4.4 ps | passes at SS, TT and FF |
| max transition | 320 ps | passes | 7 pins over at SS, worst 784 ps in the setup unit (open) |
| clock slew | 60 ps | passes | passes |
| port register skew | 44.4 ps | passes | 45.5 ps on one register, u_setup.s5_box[19] (open) |
| step loop, flat, each of the eight instances | meets setup and hold | +41.7 ps setup, +8.9 ps hold alone | +41.7 ps setup, +8.9 ps hold in every instance |
| flat timing of top and slices | meets setup and hold | +27.5 ps, +3.3 ps | -40.8 ps setup (setup unit, open), +5.0 ps hold |
| flat timing with the reserved M6 tracks filled | meets setup and hold | +18.1 ps, +3.4 ps | -54.5 ps setup (open), +2.1 ps hold |
| die area | 99,800 to 101,800 um2 | 7,054 um2 | 101,785 um2 |
| starting utilization | slice 58%, top 52% flat | 58.1% | 51.4% |
| channels between slices | at most 10 um | | 3.0 um |
| SLVT share | at most 32% of cells | 8.4% | 13.4% flat |
| static IR drop | slice 1.0%, top 2.0% | passes | passes |
| scan chains | at most 450 flops (limit 500) | 16 x 381 to 383, shift passes | 168 chains of 124 to 383, shift passes |
| router markers | none | none | 20 M4 markers at the slices' north pins (open) |
| DRC, LVS | no class beyond a stock block's | pass, pass | DRC passes (sampled windows), LVS passes |
| walker_lost_cycles (workload, AXI always ready) | 0 | 0 | 0 (lost-cycle report) |
| bin_tests_per_cycle (elapsed cycles, walkers fed) | at least 32 | 32.00 | 32.00 |
| axi_beats_per_cycle | printed | 0.66 | 0.66 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 30 of 30, 20 of 20 (commit 91e6e17) |
| coverage | 90% lines and branches | 100%, 100% | passes in the sign-off of run 037 |

Figures that rest on the fakeram models are estimates, since those macros
have only one timing view.

## Status

Closed:

- Specification, interface and integration notes, review table with reviews
  of the architecture changes (doc/).
- Bit-exact model with its self-test, generated test cases, and the
  self-checking testbench. Its twelve sign-off runs pass on the present RTL,
  including a flush in which slice 7 ends last and every beat must be
  written and answered when prim_ready rises (kills the last top mutant).
- AXI writer mended for a fabric reset alone (A6, A7), and its beat
  multiplexer built as a chain of one stage per slice, which cleared the
  north band's congestion (global-route overflow 888 against 34,742).
- Register naming for the rtl check: it passes on run 037.
- Slice: SIGNOFF PASS.
- Top on the outline of the die-area goal: routed, GDS, LVS, hold, IR drop,
  clock slew and utilization pass on run 037.
- Hand-off views (`make views`): every read-back passes on runs 037 and 020.
- Own checks on run 037: scan shift through all 168 chains, SLVT share,
  channels, flat utilization, the step loop in all eight instances, and the
  lost-cycle report.

Open, listed in signoff/pending with their figures (run 037):

- setup -30.3 ps at SS on 38 endpoints in the setup unit, and the flat runs
  (-40.8 ps, -54.5 ps with the reserved M6 tracks filled);
- slew: 7 pins over 320 ps at SS in the setup unit;
- port register skew 45.5 ps against 44.4 ps on one register of the setup
  unit;
- 20 router markers on M4 just above the slices' north pins.

The rows in signoff/pending were rewritten after the recorded run, which
still read the rows of run 028: that run failed its ir, rtl, clocks and
slack checks partly on stale rows with nothing failing under them.

Other open items:

- The post-route step places hold buffers only. Its slew repair buffered
  3,750 nets and the route then shorted, so it was taken out.
- The router's 24 rect-only markers on VSS M5 at the offset table's top
  edge remain; the sign-off routing check does not list them.
- Three slice mutants survive with no check at the design's ports that can
  tell them apart (two list port clock gates held open and one extra cycle
  in the list writer's queue).
- Review finding B7 (no DRC on the filled M6 tracks, no trial route over
  the macro) and the open specification items A9 to A11.
- The integration notes lack the insertion delays by corner and the supply
  shares of the drop.
- The own clock-pin slew check passes without measuring anything, because
  the SDCs set no slew limit on clock paths; the sign-off's clocks check
  measures clock slew and passes on run 037.
- The own flat-timing target stops at its first failing run, so on run 037
  the fast, filled-track runs were made with `make -i flat-timing`.
- Release 1.0 is not made: the top is not signed off.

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
Python 3. Synthesis, layout, simulation and equivalence run through the make
includes in tools/, whose README names the tools and their versions.

The test command is `make ci`, which `.ci/run` calls on a clean checkout. Its
steps run in two lanes side by side at half the threads each: the
verification lane (model, cases, bench, coverage, xcheck) and the layout lane
(both levels through placement and their checks). On a clean clone of commit
3807d3a both lanes passed in 1,056 s on 8 threads, with a whole sign-off
running beside them. Every step runs under a time limit, later steps still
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
then the top, and runs the own checks (`make own-signoff`: scan
shift through every chain, flat timing with and without the reserved M6
tracks filled and the step loop in every instance, SLVT share, clock-pin
slew, channels and flat utilization, and the lost-cycle report from the
workload run). Excerpts of both loop reports and of the top's sign-off on
run 037 are in runs/012_signoff_excerpts.txt.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog: common/ (package, clock gate, synchronizer), mem/ (SRAM wrappers), slice/, top/ |
| tb/ | top-level testbench and behavioural models of the macros |
| model/ | bit-exact reference model and its self-test |
| tests/ | cases/ (test inputs and expected images, with their generator), scan/ and xcheck/ benches |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, power grid, pin, scan and clock scripts by level |
| signoff/ | sign-off configurations, locked limits and the pending list |
| scripts/ | own checks and CI |
| tools/ | the tool-specific make includes and synthesis script |
