# faaborg-bin

faaborg-bin is the conservative bin-raster setup unit of a mobile GPU's
binning pass. It takes primitives from the geometry stage, computes exact
44-bit edge equations, and lists every primitive in each 64x64-pixel bin
that it may touch, as full or partial, in per-bin lists that it writes to
memory over AXI4. It is hardened on ASAP7 at 1.125 GHz as one top,
`faaborg_bin`, with eight instances of a hardened slice, `bin_slice`, and
35 SRAM macros, and is handed to chip integration as a hard macro.

![Floorplan of the top, run 047](doc/images/faaborg_bin_floorplan.png)

The picture is the final layout of run 047 (436.32 x 233.28 um) with the
wires left out: the eight slices in one row, their 32 list macros in the band
above them, the FIFO macros at the west and the offset table at the
south-east. The routed layout of the same run is doc/images/faaborg_bin.png.

**Release 1.0: both levels are signed off.** `make signoff` on a clean
clone of commit 08a9bcc rebuilt the slice (run 020) and the top (run 047)
bit for bit from their sources, and the sign-off command gives SIGNOFF PASS
on both, with --record there and again with --release in main's build (28
and 30 checks pass; record runs/016_release_1.0.rst). Every hand-off view is
built and read back at SS, TT and FF. Of the own checks, flat timing of top
and slices fails on setup: -22.6 ps on the output port prim_ready, and with
the reserved M6 tracks filled -31.8 ps there and -13.9 ps in the setup unit.
Both misses are listed in signoff/pending with their causes; every other own
check passes. The RTL was frozen at commit 2e3ac20 and has changed since for
four listed reasons (specification, RTL freeze and outline).

## Targets and results

Slice figures are from run 020, top figures from run 047, as rebuilt by
`make signoff` on a clean clone of commit 08a9bcc, which gave both layouts
bit for bit; the flat and own checks ran on them there. Run 047 is run
041's routed layout through the finish step of commit 0cba3e3, whose
last-violations ECO now also gives faster flavours to late clock leaves.

| target | limit | slice (run 020) | top (run 047) |
|---|---|---|---|
| core_clk setup at SS, extracted, 5% OCV | 888.9 ps, 27 ps uncertainty | +35.7 ps | +1.0 ps (axi_wready to u_axi.outstanding_q[6]); +130.1 ps at TT |
| hold | 8 ps uncertainty | +4.4 ps | +8.4 ps SS, +6.9 ps TT, +2.8 ps FF |
| max transition | 320 ps | passes | passes, 298 ps at worst (SS) |
| clock slew | 60 ps | passes | passes, 29.5 ps at TT |
| port register skew | 44.4 ps | passes | passes, 30.7 ps at worst (FF) |
| step loop, flat, each of the eight instances | meets setup and hold | +41.7 ps setup, +8.9 ps hold alone | +41.7 ps setup, +8.9 ps hold in every instance (+39.7 ps, +8.5 ps filled) |
| flat timing of top and slices | meets setup and hold | +27.5 ps, +3.3 ps | -22.6 ps setup on prim_ready (open), +5.0 ps hold |
| flat timing with the reserved M6 tracks filled | meets setup and hold | +18.1 ps, +3.4 ps | -31.8 ps setup on prim_ready, -13.9 ps in the setup unit (open), +0.1 ps hold |
| die area | 99,800 to 101,800 um2 | 7,054 um2 | 101,785 um2 |
| starting utilization | slice 58%, top 52% flat | 58.1% | 51.5% |
| channels between slices | at most 10 um | | 3.0 um |
| SLVT share | at most 32% of cells | 8.4% | 23.5% of the top's own cells, 12.6% flat |
| static IR drop | slice 1.0%, top 2.0% | passes | 1.73% VDD, 1.71% VSS |
| scan chains | at most 450 flops (limit 500) | 16 x 381 to 383, shift passes | 168 chains of 124 to 383, shift passes |
| router markers | none | none | 24 rect-only on VSS M5 at the offset table (open; not in the sign-off's routing check) |
| DRC, LVS | no class beyond a stock block's | pass, pass | pass (sampled windows), pass |
| walker_lost_cycles (workload, AXI always ready) | 0 | 0 | 0 (lost-cycle report) |
| bin_tests_per_cycle (elapsed cycles, walkers fed) | at least 32 | 32.00 | 32.00 |
| axi_beats_per_cycle | printed | 0.66 | 0.66 |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| coverage | 90% lines and branches | 100%, 100% | 99.9% lines, 99.2% branches |
| hand-off views | built and read back | LEF, Liberty (func and shift at SS, TT, FF) and netlist pass | the same, pass |
| hold buffers | | | 4,874 (2,954 scan shift, 1,323 register to register, 368 logic, 100 SRAM pin, 99 mixed, 23 input port, 7 output port) |

Figures that rest on the fakeram models are estimates, since those macros
have only one timing view.

## Status

Closed:

- Specification, interface and integration notes, review table with reviews
  of the architecture changes (doc/). The specification items A9 to A11 and
  the measured cells by unit (run 047) are in.
- Bit-exact model with its self-test, generated test cases, and the
  self-checking testbench. Its twelve sign-off runs pass on the present RTL.
  The slice's mutation run catches 30 of 30 and 20 of 20, the top's too.
- Slice: SIGNOFF PASS (run 020), in the clean build and with --release.
- Top setup at SS: the finish step's last-violations ECO gives the clock
  leaf buffers of late launch registers their LVT or SLVT twin, where the
  paths into and out of their registers allow it (record
  runs/015_clock_leaves.rst). On run 047 eight leaves changed flavour, and
  the setup unit's paths, which missed by 4.1 ps on run 044, meet.
- Top: SIGNOFF PASS on run 047, in the clean build (28 checks) and with
  --release (30 checks, lock and record included): routed, GDS, LVS, DRC,
  setup and hold at every corner and mode, IR drop, slew, clock slew, port
  skew, equivalence, the rtl check, bench, coverage and mutants.
- `make signoff` from a clean clone (commit 08a9bcc) rebuilt both layouts
  bit for bit, built and read back every hand-off view, and ran both
  sign-offs with --record and the own checks (runs/015_signoff_excerpts.txt).
  A first attempt on commit 727f4f2 found a build-order fault, mended in
  08a9bcc: the slice's timing views were taken from its placed database,
  since make chose the stage before the final layout existed, and the
  top's synthesis then differed.
- Hand-off views: LEF, the func and shift Liberty views at SS, TT and FF,
  and the netlist all read back and pass (largest gap 0.64 ps).
- Own checks in the clean build: scan shift through all 168 chains of the
  top and 16 of the slice, SLVT share, the step loop in all eight instances
  (with the tracks empty and filled), the lost-cycle report, and the slice's
  flat timing. The channel and flat-utilization check failed there on a
  missing placed DEF, which only the place targets wrote; with a rule for
  it (commit 21794da) the own checks were run again in the same build at
  commit 8afcb29, and there every own check passes but the top's flat
  timing. The clock-pin slew check reports N/A, since no SDC limits slew on
  clock paths; the sign-off's clocks check measures it.

Open, listed in signoff/pending with their figures and causes (run 047):

- flat timing: setup -22.6 ps at SS on the output port prim_ready, whose
  gate and the link's ready register sit in the north band and whose reset
  register sits at x 243 um, 478 ps of path from that register's clock to
  the west-edge pin. The flat run takes the port budget against the register
  nearest the mean clock arrival, which on run 047 shares 14.2 ps of clock
  path with the launch register (42.9 ps and +15.2 ps on run 044). The
  top's own sign-off meets this budget. The setup-unit paths meet.
- flat timing with the reserved M6 tracks filled: -31.8 ps on prim_ready and
  -13.9 ps on setup-unit paths from stage 4 into u_setup.s5_c (-31.1 ps on
  run 044), whose wires run about 100 um up and down the west column.

Other open items:

- The router's 24 rect-only markers on VSS M5 at the offset table's top
  edge remain; the sign-off routing check does not list them.
- Review finding B7 (no DRC on the filled M6 tracks, no trial route over
  the macro).
- The lone-point latency bound of the bench (19 cycles) is the present
  design's measured figure, which the specification does not state.
- Setup at SS has 1.0 ps to spare, on a port path whose budget counts from
  the register nearest the mean clock arrival; which register that is
  changes with any change to the clock tree.

## Release 1.0

Release 1.0 is the design, flow and sign-off files of commit 8afcb29. Its
layouts are slice run 020 and top run 047, as the clean build of commit
08a9bcc made them; the two commits after it add only the rules for the
placed DEF. Both levels give SIGNOFF PASS with --release. What stays open is
listed above: flat timing on prim_ready and with the reserved M6 tracks
filled, the router's 24 markers that the sign-off does not list, review
finding B7, and the 1.0 ps of setup margin on a port path. The release record
is runs/016_release_1.0.rst.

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
running beside them, and CI passed on commit 296b701 in 1,149 s. A clean
clone of commit 1b52ae5 ran both lanes in 1,074 s, with xcheck failing to
compile after the bench's clock-gate model began to count into the bench's
package; the next commit mended its file list, and xcheck passes. A clean
clone of commit 307aa58 (release 1.0) ran both lanes in 1,088 s with every
step passing. Every step runs under a time limit, later steps still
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
workload run). Excerpts of both sign-offs, the view read-backs and both
loop reports from the clean build of commit 08a9bcc are in
runs/015_signoff_excerpts.txt.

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
