# faaborg-bin

faaborg-bin is the conservative bin-raster setup unit of a mobile GPU's
binning pass. It takes primitives from the geometry stage, computes exact
44-bit edge equations, and lists every primitive in each 64x64-pixel bin
that it may touch, as full or partial, in per-bin lists that it writes to
memory over AXI4. It is hardened on ASAP7 at 1.125 GHz as one top,
`faaborg_bin`, with eight instances of a hardened slice, `bin_slice`, and
35 SRAM macros, and is handed to chip integration as a hard macro.

![Floorplan of the top, run 044](doc/images/faaborg_bin_floorplan.png)

The picture is the final layout of run 044 (436.32 x 233.28 um) with the
wires left out: the eight slices in one row, their 32 list macros in the band
above them, the FIFO macros at the west and the offset table at the
south-east. The routed layout of the same run is doc/images/faaborg_bin.png.

**The design is not signed off.** The top's whole sign-off on run 044
(record runs/014_pins_and_port_margin.rst) gives SIGNOFF OPEN: 28 checks
pass and slack is open. Setup misses by 4.1 ps at SS on three endpoints of
the setup unit, which is listed in signoff/pending with its cause; every
other sign-off check passes, hold included. The slice's whole sign-off,
repeated on the bench that now catches all thirty of its mutants, gives
SIGNOFF PASS (slice layout run 020). Of the own checks, flat timing fails on
setup, with the reserved M6 tracks empty and filled. `make views` builds
every view and passes its read-backs, which cover shift mode at SS only. The
RTL was frozen at commit 2e3ac20 and has changed since for four listed
reasons (specification, RTL freeze and outline).

## Targets and results

Slice figures are from run 020, top figures from run 044; the flat and own
checks were run on those two layouts. Run 044 is run 041's routed layout
through a finish step with the last-violations ECO; its layout was built from
the files of commit 070cfa2 and signed off on commit 20d64f0.

| target | limit | slice (run 020) | top (run 044) |
|---|---|---|---|
| core_clk setup at SS, extracted, 5% OCV | 888.9 ps, 27 ps uncertainty | +35.7 ps | -4.1 ps on 3 endpoints, u_setup.s4_ptype[0] to u_setup.s5_c[107] (open); +126.7 ps at TT |
| hold | 8 ps uncertainty | +4.4 ps | +4.6 ps SS, +4.6 ps TT, +2.8 ps FF |
| max transition | 320 ps | passes | passes |
| clock slew | 60 ps | passes | passes, 30.1 ps at TT |
| port register skew | 44.4 ps | passes | passes, 30.6 ps at worst (FF) |
| step loop, flat, each of the eight instances | meets setup and hold | +41.7 ps setup, +8.9 ps hold alone | +41.7 ps setup, +8.9 ps hold in every instance |
| flat timing of top and slices | meets setup and hold | +27.5 ps, +3.3 ps | -6.6 ps setup (setup unit) (open), +5.0 ps hold |
| flat timing with the reserved M6 tracks filled | meets setup and hold | +18.1 ps, +3.4 ps | -31.1 ps setup (setup unit) (open), +1.1 ps hold |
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
| hold buffers | | | 4,858 (2,935 scan shift, 1,321 register to register, 373 logic, 100 SRAM pin, 99 mixed, 23 input port, 7 output port) |

Figures that rest on the fakeram models are estimates, since those macros
have only one timing view.

## Status

Closed:

- Specification, interface and integration notes, review table with reviews
  of the architecture changes (doc/). The specification items A9 to A11 and
  the measured cells by unit are in.
- Bit-exact model with its self-test, generated test cases, and the
  self-checking testbench. Its twelve sign-off runs pass on the present RTL.
  The bench's clock-gate and list-macro models and a new window of the
  workload run catch the three slice mutants that had survived (each seen
  failing on its mutant); the slice's mutation run catches 30 of 30 and 20
  of 20.
- Slice: SIGNOFF PASS (run 020, recorded again on the new bench).
- The 20 M4 router markers above the slices' north pins: the list band's M6
  straps, and with them the top's M5 straps, now start over the list macros,
  so no strap stands over a list pin at the slice row's top (run 041 on).
- The slew pins, the port register skew and hold: all pass on run 044.
  The axi_wready path of runs 039 and 041 meets, after synthesis timed the
  port paths 60 ps tighter and the finish step's last-violations ECO took a
  hold buffer out of it.
- Flat hold on the link's inputs (-13.5 ps on run 039) meets (+5.0 ps).
- Top: routed, GDS, LVS, DRC, hold, IR drop, clock slew, port skew,
  electrical, equivalence, the rtl check, bench, coverage and mutants pass in
  the whole sign-off of run 044.
- Hand-off views (`make views`) on run 044: LEF, the func Liberty views at
  SS and FF and the shift view at SS read back within 1 ps, and the view
  netlist is equivalent to the final netlist.
- Own checks on run 044: scan shift through all 168 chains, SLVT share,
  channels, flat utilization, the step loop in all eight instances, and the
  lost-cycle report. The clock-pin slew check reports N/A, since no SDC
  limits slew on clock paths; the sign-off's clocks check measures it.

Open, listed in signoff/pending with their figures and causes (run 044):

- setup -4.1 ps at SS on three endpoints from u_setup.s4_ptype[0] into
  u_setup.s5_c, across the setup unit's stage clock gates 4 and 5;
- flat timing -6.6 ps setup on the same paths, and -31.1 ps with the
  reserved M6 tracks filled.

Other open items:

- The shift-mode Liberty views are read back at SS only. On run 039 the
  layout tool's timing-model writer made the shift arcs of three AXI inputs
  20 to 41 ps pessimistic at every corner, on paths through the write
  counter's full-adder chain, while its own timer and OpenSTA's timed those
  paths alike in func and shift mode (tools/README.rst). On run 044 the shift
  read-back at SS passes; the TT and FF shift views are not read back.
- The router's 24 rect-only markers on VSS M5 at the offset table's top
  edge remain; the sign-off routing check does not list them.
- Review finding B7 (no DRC on the filled M6 tracks, no trial route over
  the macro).
- The lone-point latency bound of the bench (19 cycles) is the present
  design's measured figure, which the specification does not state.
- `make signoff` was not run from one clean build: run 044 was built in a
  second working tree from run 041's routed database, and the slice is
  run 020.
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
running beside them, and CI passed on commit 296b701 in 1,149 s. A clean
clone of commit 1b52ae5 ran both lanes in 1,074 s, with xcheck failing to
compile after the bench's clock-gate model began to count into the bench's
package; the next commit mended its file list, and xcheck passes. Every step runs under a time limit, later steps still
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
run 044 are in runs/014_signoff_excerpts.txt.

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
