# faaborg-bin

faaborg-bin is the conservative bin-raster setup unit of a mobile GPU's
binning pass. It takes primitives from the geometry stage, computes exact
44-bit edge equations, and lists every primitive in each 64x64-pixel bin
that it may touch, as full or partial, in per-bin lists that it writes to
memory over AXI4. It is hardened on ASAP7 at 1.125 GHz as one top,
`faaborg_bin`, with eight instances of a hardened slice, `bin_slice`, and
35 SRAM macros, and is handed to chip integration as a hard macro.

![Routed top, run 018](doc/images/faaborg_bin.png)

The picture is the routed top of run 018 (457.9 x 237.6 um): the eight
slices in one row, their 32 list macros in the band above them, the FIFO
macros at the west and the offset table at the south-east.

**The design is not signed off.** The slice's last whole sign-off run gave
SIGNOFF OPEN on its mutant score alone, which a later mutants-only run now
passes (28 of 30); a whole run has not been repeated since. The top is routed
with GDS and has listed misses in timing and IR drop. The figures below come from the slice's run 016 (its sign-off
recorded in runs/signoff.csv) and the top's run 018, built from the files of
commit 3ad682d; the flat and own checks were run on those layouts at commit
4600d4e.

## Targets and results

| target | limit | slice (run 016) | top (run 018) |
|---|---|---|---|
| core_clk setup at SS, extracted, 5% OCV | 888.9 ps, 27 ps uncertainty | +39.8 ps | -38.3 ps on 133 endpoints inside setup (open) |
| hold at FF | 8 ps uncertainty | +5.5 ps | passes |
| step loop, flat, each of the eight instances | meets setup | +37.3 ps in every instance (flat run on run 018) | |
| flat timing of top and slices | meets setup and hold | | -54.2 ps setup, -3.9 ps hold (open) |
| flat timing with the reserved M6 tracks filled | meets setup and hold | +4.5 ps setup, +6.2 ps hold | -56.5 ps setup, -3.9 ps hold (open) |
| starting utilization | slice 58%, top 52% flat | 57.9% | 48.1% (open) |
| channels between slices | at most 10 um | | 3.0 um |
| SLVT share | at most 32% of cells | 7.9% | 17.2% own, 10.6% flat |
| static IR drop | slice 1.0%, top 2.0% | 0.32% | 15.2% VDD, 14.8% VSS at the FIFO tag macro (open) |
| scan chains | at most 450 flops (limit 500) | 16 x 383 | 40 top chains of at most 333, 121 in apb_clk |
| cells at synthesis | size ratio 1.5 of the locked figure | 20,432 (limit 78,000) | about 51,300 of its own (limit 54,000) |
| DRC, LVS | no class beyond a stock block's | pass, pass | DRC not finished in the session, LVS pass |
| walker_lost_cycles (workload, AXI always ready) | 0 | 0 | |
| bin_tests_per_cycle (elapsed cycles, walkers fed) | at least 32 | 32.00 | |
| axi_beats_per_cycle | printed | 0.66 | |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 (slice draw) | 29 of 30, 20 of 20 (top draw) |
| coverage | 90% lines and branches | 99.93% lines, 99.21% branches | |

Figures that
rest on the fakeram models are estimates, since those macros have only one
timing view.

## Status

Closed:

- Specification, interface and integration notes, review table (doc/).
- Bit-exact model with its self-test, generated test cases, and the
  self-checking testbench: every run passes in the simulator and at gate
  level from random starts.
- Slice: synthesized, placed, routed, GDS and views for the top; every
  sign-off check passes (the mutants in a later run of that check alone).
- Top: synthesized with the slices as hard macros, placed at +5.4 ps, routed
  without router violations, GDS written.
- CI (`make ci`) and `make signoff`.

Open, each listed in signoff/pending with its figure:

- Top setup at SS: -38.3 ps on 133 endpoints inside setup (stage 3 to 4 and
  the coefficient-to-packet paths), which need one more pipeline stage.
- Top static IR drop: 15.2% against 2.0%, at the FIFO macros in the west
  column, where the reserved M6 tracks left no M6 strap over the slice row.
  The grid scripts now draw single-track M6 supply wires in both columns
  (run 019 at placement: worst drop estimate 5.4%, FIFO tag macro 10 mV), but
  the top has not been routed or signed off with them.
- Flat timing of top and slices: -54.2 ps setup and -3.9 ps hold, on the
  slices' chain ends into scan_out as timed in functional mode and on the
  setup paths above. The step loop meets setup (+37.3 ps) and hold in all
  eight instances. With the reserved M6 tracks filled: -56.5 ps, same paths.
- Top flat utilization 48.1% against 52%.
- The global route of the top leaves 2,254 tracks of overflow counted
  against the 25% reserve, although detailed routing finished clean.

RTL freeze has not been declared. Two RTL changes are still owed: the
setup stage above, and the slice's list writer, which reads a three-entry
queue through a two-bit pointer, so the equivalence check runs with unknown
reference values as don't-care until it is mended.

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
takes about 22 minutes on 8 threads, most of it for the mutants. Every step
runs under a time limit, later steps still run after a failure, and the run
fails if any step failed. Logs go to build/ci/logs.

| step | what it runs |
|---|---|
| model | self-test of the reference model against brute-force sampling |
| cases | regenerates the test cases and compares them with tests/cases |
| bench | `signoff run signoff/faaborg_bin.toml --only lock,design,bench,mutants` |
| place-slice | the slice through global placement, scan flops swapped and chains stitched |
| eqcheck-slice | equivalence of the placed slice's netlist with its RTL, scan_en held at 0 |
| check-slice, check-top | the placed levels and the flow settings against the floorplan and scan targets |
| early-slice, early-top | `signoff run --early` on the placed DEF of each level |
| place-top | the slice's views from its placed layout, then top synthesis and placement |
| xcheck | four-state simulation of the top through its minimum reset: control and scan outputs known, no AXI write |

`make signoff` rebuilds both levels to GDS, runs the sign-off command on the
slice and then the top, and runs the own checks (`make own-signoff`: scan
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
