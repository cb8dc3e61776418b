# faaborg-bin

faaborg-bin is the conservative bin-raster setup unit of a mobile GPU's
binning pass. It takes primitives from the geometry stage, computes exact
44-bit edge equations, and lists every primitive in each 64x64-pixel bin
that it may touch, as full or partial, in per-bin lists that it writes to
memory over AXI4. It is hardened on ASAP7 at 1.125 GHz as one top,
`faaborg_bin`, with eight instances of a hardened slice, `bin_slice`, and
35 SRAM macros, and is handed to chip integration as a hard macro.

![Floorplan of the top, run 039](doc/images/faaborg_bin_floorplan.png)

The picture is the final layout of run 039 (436.32 x 233.28 um) with the
wires left out: the eight slices in one row, their 32 list macros in the band
above them, the FIFO macros at the west and the offset table at the
south-east. The routed layout of the same run is doc/images/faaborg_bin.png.

**The design is not signed off.** The top's whole sign-off on run 039
(layout built with the files of commit aacfe3f, sign-off run and recorded on
commit 94a01b5; record runs/013_routed_repair.rst) passes hold at every
corner, IR drop, clock slew, DRC, LVS, the rtl check, equivalence, the bench,
coverage and mutants, and gives SIGNOFF FAIL. Its misses are small and
listed under Status: setup by 0.6 ps on one input-port path, two slew pins
by 1.7 ps, one port register's skew by 3.2 ps, and the 20 M4 router markers
at the slices' north pins. Its levels check also failed, because the
slice's record then predated the last RTL change, which is in a top file.
The slice's whole sign-off was run again with --record on commit c59b193 and
gives SIGNOFF PASS (slice layout run 020), and the top's levels check alone
(`--only lock,levels`) passes after it. The RTL was frozen at commit 2e3ac20
and has changed since for four listed reasons (specification, RTL freeze and
outline).

## Targets and results

Slice figures are from run 020, top figures from run 039; the flat and own
checks were run on those two layouts.

| target | limit | slice (run 020) | top (run 039) |
|---|---|---|---|
| core_clk setup at SS, extracted, 5% OCV | 888.9 ps, 27 ps uncertainty | +35.7 ps | -0.6 ps on one endpoint, axi_wready to u_axi.outstanding_q[7] (open); +127.4 ps at TT |
| hold | 8 ps uncertainty | +4.4 ps | +9.4 ps SS, +7.6 ps TT, +0.6 ps FF |
| max transition | 320 ps | passes | 2 pins at 321.7 ps on slice 1's perf_stall net (open) |
| clock slew | 60 ps | passes | passes, 31.5 ps at TT |
| port register skew | 44.4 ps | passes | 47.7 ps on one register, u_setup.s1_ptype[0] (open) |
| step loop, flat, each of the eight instances | meets setup and hold | +41.7 ps setup, +8.9 ps hold alone | +41.7 ps setup, +8.9 ps hold in every instance |
| flat timing of top and slices | meets setup and hold | +27.5 ps, +3.3 ps | -14.1 ps setup (setup unit), -13.5 ps hold (link inputs) (open) |
| flat timing with the reserved M6 tracks filled | meets setup and hold | +18.1 ps, +3.4 ps | -20.7 ps setup, -20.4 ps hold (open) |
| die area | 99,800 to 101,800 um2 | 7,054 um2 | 101,785 um2 |
| starting utilization | slice 58%, top 52% flat | 58.1% | 51.5% |
| channels between slices | at most 10 um | | 3.0 um |
| SLVT share | at most 32% of cells | 8.4% | 27.2% of the top's own cells, 13.7% flat |
| static IR drop | slice 1.0%, top 2.0% | passes | 1.70% VDD, 1.46% VSS |
| scan chains | at most 450 flops (limit 500) | 16 x 381 to 383, shift passes | 168 chains of 124 to 383, shift passes |
| router markers | none | none | 20 M4 markers at the slices' north pins (open) |
| DRC, LVS | no class beyond a stock block's | pass, pass | pass (sampled windows), pass |
| walker_lost_cycles (workload, AXI always ready) | 0 | 0 | 0 (lost-cycle report) |
| bin_tests_per_cycle (elapsed cycles, walkers fed) | at least 32 | 32.00 | 32.00 |
| axi_beats_per_cycle | printed | 0.66 | 0.66 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 30 of 30, 20 of 20 |
| coverage | 90% lines and branches | 100%, 100% | 99.9% lines, 99.2% branches |
| hold buffers | | | 5,852 (3,723 scan shift, 1,335 register to register, 306 logic, 232 mixed, 219 output port, 19 input port, 18 SRAM pin) |

Figures that rest on the fakeram models are estimates, since those macros
have only one timing view.

## Status

Closed:

- Specification, interface and integration notes, review table with reviews
  of the architecture changes (doc/). The specification items A9 to A11 and
  the measured cells by unit are in.
- Bit-exact model with its self-test, generated test cases, and the
  self-checking testbench. Its twelve sign-off runs pass on the present RTL.
  The link checker now fails prim_ready high from the fourth edge of a core
  reset, and did fail on the RTL before the ready gating.
- Slice: SIGNOFF PASS (run 020, commit c59b193).
- prim_ready is gated by the link's synchronized reset (A9): no word is
  taken at an edge at which the link is in reset.
- The setup unit's misses of run 037 (-30.3 ps on 38 endpoints) and its
  seven slew pins: the post-route step now repairs on extracted wires, and
  the finish step sizes up weak drivers of slew pins where the footprint
  allows.
- Top: routed, GDS, LVS, DRC, hold, IR drop, clock slew, equivalence, the
  rtl check, bench, coverage and mutants pass in the whole sign-off of run
  039.
- Hand-off views (`make views`): LEF, the func Liberty read-backs at SS and
  FF, and the view netlist's equivalence with the final netlist pass on run
  039.
- Own checks on run 039: scan shift through all 168 chains, SLVT share,
  channels, flat utilization, the step loop in all eight instances, and the
  lost-cycle report.

Open, listed in signoff/pending with their figures and causes (run 039):

- setup -0.6 ps at SS on axi_wready to u_axi.outstanding_q[7];
- slew: slice 1's perf_stall net, 321.7 ps against 320 ps;
- port register skew 47.7 ps against 44.4 ps on u_setup.s1_ptype[0];
- 20 router markers on M4 just above the slices' north pins, where the
  slice's list pins stand on every M5 track under the list macros;
- flat timing -14.1 ps setup and -13.5 ps hold, and -20.7 ps and -20.4 ps
  with the reserved M6 tracks filled.

Other open items:

- The top's recorded whole run failed its levels check, because the slice's
  record then predated the last RTL change (a top file). The slice was
  signed off again (SIGNOFF PASS) and levels alone now passes, but the top's
  whole run was not repeated.
- The hand-off Liberty read-back in shift mode at SS fails on one port:
  axi_bvalid reads 33.8 ps (setup) and 41.2 ps (hold) off the layout, so
  `make views` stops there and its shift FF read-back did not run. The
  func views agree within 1 ps.
- The router's 24 rect-only markers on VSS M5 at the offset table's top
  edge remain; the sign-off routing check does not list them.
- Three slice mutants survive with no check at the design's ports that can
  tell them apart (two list port clock gates held open and one extra cycle
  in the list writer's queue).
- Review finding B7 (no DRC on the filled M6 tracks, no trial route over
  the macro).
- The own clock-pin slew check passes without measuring anything, because
  the SDCs set no slew limit on clock paths; the sign-off's clocks check
  measures clock slew and passes.
- `make signoff` was not run from one clean build: the top layout of run 039
  was built in a second working tree, and the slice is run 020.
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
run 039 are in runs/013_signoff_excerpts.txt.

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
