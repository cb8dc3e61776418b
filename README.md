# faaborg-bin

faaborg-bin is the conservative bin-raster setup unit of a mobile GPU's
binning pass. It takes primitives from the geometry stage, computes exact
44-bit edge equations, and lists every primitive in each 64x64-pixel bin
that it may touch, as full or partial, in per-bin lists that it writes to
memory over AXI4. It is hardened on ASAP7 at 1.125 GHz as one top,
`faaborg_bin`, with eight instances of a hardened slice, `bin_slice`, and
35 SRAM macros, and is handed to chip integration as a hard macro.

![Routed top, run 028](doc/images/faaborg_bin.png)

The picture is the routed top of run 028 (457.9 x 237.6 um): the eight
slices in one row, their 32 list macros in the band above them, the FIFO
macros at the west and the offset table at the south-east.

**The design is not signed off.** The slice gives SIGNOFF PASS (run 020,
files of commit 0dfc6b0, record runs/008_slice_signoff.rst). The top's
whole sign-off on run 028 (files of commit 11b3b04, record
runs/010_top_signoff.rst) meets setup at every corner and mode, and leaves
the misses listed under Status. The RTL was frozen at commit 2e3ac20 and has
changed since for two listed reasons (specification, RTL freeze and
outline). The main branch now carries a smaller top outline and a reworked
post-route step that no finished layout has been built from yet (record
runs/011_top_outline.rst), so every top figure below is run 028's, built
from the frozen RTL on the 457.9 x 237.6 um die.

## Targets and results

Slice figures are from run 020, top figures from run 028; the flat and own
checks were run on those two layouts.

| target | limit | slice (run 020) | top (run 028) |
|---|---|---|---|
| core_clk setup at SS, extracted, 5% OCV | 888.9 ps, 27 ps uncertainty | +35.7 ps | +10.1 ps |
| hold at FF | 8 ps uncertainty | +4.4 ps | +0.7 ps at FF; -1.2 ps at SS on one input path, axi_bvalid (open) |
| max transition | 320 ps | passes | 12 pins over at SS, worst 807 ps at one clock gate enable (open); clock slew 74 ps against 60 ps at TT on 9 pins (open) |
| step loop, flat, each of the eight instances | meets setup and hold | +41.7 ps setup, +8.9 ps hold alone | +41.7 ps setup, +10.8 ps hold in every instance |
| flat timing of top and slices | meets setup and hold | +27.5 ps, +3.3 ps | -2.2 ps setup (7 AXI output ports), -12.6 ps hold (3 input ports) (open) |
| flat timing with the reserved M6 tracks filled | meets setup and hold | +18.1 ps, +3.4 ps | -7.5 ps setup, -14.3 ps hold (open) |
| starting utilization | slice 58%, top 52% flat | 58.1% | 48.2% (open) |
| channels between slices | at most 10 um | | 3.0 um |
| SLVT share | at most 32% of cells | 8.4% | 22.7% own, 12.3% flat |
| static IR drop | slice 1.0%, top 2.0% | passes | 2.24% VDD (open), VSS passes |
| scan chains | at most 450 flops (limit 500) | 16 x 381 to 383, shift passes | 168 chains of 121 to 383, shift passes |
| cells at synthesis | size ratio 1.5 of the locked figure | 20,434 (limit 78,000) | 48,080 of its own (limit 54,000) |
| DRC, LVS | no class beyond a stock block's | pass, pass | pass, pass |
| walker_lost_cycles (workload, AXI always ready) | 0 | 0 | |
| bin_tests_per_cycle (elapsed cycles, walkers fed) | at least 32 | 32.00 | |
| axi_beats_per_cycle | printed | 0.66 | |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 29 of 30, 20 of 20 (CI on commit ea3dcc9, present RTL; survivor: bit 7 of u_flush.slices_done inverted; not measured in sign-off run 028) |
| coverage | 90% lines and branches | 100%, 100% | 99.93% lines, 99.22% branches (CI on commit 672d19c; not measured in sign-off run 028) |

Figures that rest on the fakeram models are estimates, since those macros
have only one timing view.

## Status

Closed:

- Specification, interface and integration notes, review table with a
  second review of the architecture changes since the plan (doc/).
- Bit-exact model with its self-test, generated test cases, and the
  self-checking testbench. Its twelve sign-off runs pass in the simulator on
  the present RTL, including the reset and flush run, which is back in the
  bench list, and a window in which one slice reads 32.00 bin tests per
  cycle (review finding A2).
- AXI writer mended for a fabric reset alone (A6, A7): the outstanding count
  can't wrap, FLUSH reaches DONE, and AWVALID and WVALID are low from the
  third edge of the reset (interface, Fabric reset).
- Register naming for the sign-off's rtl check settled in synthesis and in
  the broadcast's declaration: the check passes 7 of 7 on a fresh synthesis
  of the top (no routed layout yet).
- Slice: routed, GDS and views; SIGNOFF PASS on run 020.
- Top: routed and GDS on run 028, with setup met at every corner and mode
  (+10.1 ps at SS), DRC and LVS passing.
- Hand-off views (`make views`, also run by `make signoff`): GDS, LEF with
  the reserved M6 tracks open, Liberty by mode and corner, netlists, SPEF
  and SDC, each read back once; all read-backs pass on runs 028 and 020.
- CI (`make ci`) and `make signoff`.

Open:

- Top outline: run 028's die (108,800 um2) misses the locked goal of
  99,800 to 101,800 um2, and this miss is not in signoff/pending. The flow
  carries a 436.32 x 233.28 um die (101,785 um2) whose first detailed route
  left 93 violations (run 032); four dies were tried (record 011).
- Listed in signoff/pending with their figures, all on run 028:
  - hold -1.2 ps at SS on one input path (axi_bvalid); FF passes;
  - slew: 12 pins over 320 ps at SS, and clock slew of 74 ps against 60 ps
    at TT on 9 drain clock pins, both after the post-route hold step;
  - rtl check: 2,029 array registers unpaired by name on run 028's netlist;
  - static drop 2.24% on VDD against 2.0% at the list macros;
  - flat timing -2.2 ps setup and -12.6 ps hold, with the reserved M6 tracks
    filled -7.5 ps and -14.3 ps; the step loop passes in all eight
    instances;
  - flat utilization 48.2% against 52%.
- The flow's answers to these (hold margin on input ports, one post-route
  ECO round that ends with a slew repair and moves only new cells, wider
  list-band M6 straps) have not reached a finished layout.
- Three slice mutants survive with no check at the design's ports that can
  tell them apart (two list port clock gates held open, which change outputs
  only while their valid is low, and one extra cycle in the list writer's
  queue); the fourth (flush_pad) now fails the workload run.
- The router leaves 24 rect-only markers on VSS M5 at the offset table's
  top edge; the sign-off DRC passes.
- Not run on the present RTL: synthesis to layout, gate-level simulation,
  coverage and mutants at the top.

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

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
takes about 19 minutes on 8 threads on an idle machine (clean clone of commit ea3dcc9: 12 of 12 steps pass in 25 minutes on a loaded machine), most of it for the mutants. Every step
runs under a time limit, later steps still run after a failure, and the run
fails if any step failed. Logs go to build/ci/logs.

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
tracks filled, SLVT share, clock-pin slew, channels and flat utilization).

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
