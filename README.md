# faaborg-bin

faaborg-bin is the conservative bin-raster setup unit of a mobile GPU's
binning pass. It takes primitives from the geometry stage, computes exact
44-bit edge equations, and lists every primitive in each 64x64-pixel bin
that it may touch, as full or partial, in per-bin lists that it writes to
memory over AXI4. It is hardened on ASAP7 at 1.125 GHz as one top,
`faaborg_bin`, with eight instances of a hardened slice, `bin_slice`, and
35 SRAM macros, and is handed to chip integration as a hard macro.

![Floorplan of the top, run 052](doc/images/faaborg_bin_floorplan.png)

The picture is the final layout of run 052 (436.32 x 233.28 um) with the
wires left out: the eight slices in one row, their 32 list macros in the band
above them, the FIFO macros at the west and the offset table at the
south-east. The routed layout of the same run is doc/images/faaborg_bin.png.

**Both levels are signed off, and every own check passes.** `make signoff`
on a clean clone rebuilt the slice (run 020) and the top (run 052) from their
sources, built and read back every hand-off view, and gave SIGNOFF PASS on
both levels with --record (26 and 28 checks), a pass of each of the
sign-off's DRC, LVS and routing checks on a copy of the top with every
reserved M6 track filled (a run of those checks alone, so its verdict reads
SIGNOFF PARTIAL), and OWN SIGN-OFF PASS, the trial route of the return buses over the
hand-off LEF included (record runs/019_m6_reservation.rst). signoff/pending
has no row. This is release 1.2: `signoff run --release` passes on both
levels at commit d80ce29. The RTL was frozen at commit 2e3ac20 and
has changed since for five listed reasons (specification, RTL freeze and
outline).

## Targets and results

Slice figures are from run 020, top figures from run 052, both from
`make signoff` on a clean clone brought to commit 031f271 (record 019). Run
052 is run 051's flow with the supply columns' cut fix of commit 174c408; the
slice's database equals run 020's byte for byte.

| target | limit | slice (run 020) | top (run 052) |
|---|---|---|---|
| core_clk setup at SS, extracted, 5% OCV | 888.9 ps, 27 ps uncertainty | +35.7 ps | +20.5 ps (beat chain into u_axi.g_queue[1]); +165.1 ps at TT |
| hold | 8 ps uncertainty | +4.4 ps | +13.1 ps SS, +8.0 ps TT, +3.9 ps FF |
| max transition | 320 ps | passes | passes, 291 ps at worst (SS) |
| clock slew | 60 ps | passes | passes, 29.2 ps at TT |
| port register skew | 44.4 ps | passes | passes, 28.3 ps at worst (FF) |
| step loop, flat, each of the eight instances | meets setup and hold | +41.7 ps setup, +8.9 ps hold alone | +41.7 ps setup, +8.9 ps hold in every instance (+39.7 ps, +8.5 ps filled) |
| flat timing of top and slices | meets setup and hold | +27.5 ps, +3.3 ps | +13.8 ps, +5.0 ps |
| flat timing with the reserved M6 tracks filled | meets setup and hold | +18.1 ps, +3.4 ps | +5.0 ps, +4.1 ps |
| die area | 99,800 to 101,800 um2 | 7,054 um2 | 101,785 um2 |
| starting utilization | slice 58%, top 52% flat | 58.1% | 51.5% |
| channels between slices | at most 10 um | | 3.0 um |
| SLVT share | at most 32% of cells | 8.4% | 22.6% of the top's own cells, 12.3% flat |
| static IR drop | slice 1.0%, top 2.0% | passes | 1.73% VDD, 1.71% VSS |
| scan chains | at most 450 flops (limit 500) | 16 x 381 to 383, shift passes | 168 chains of 124 to 383, shift passes |
| router markers | none | none | none (the 24 rect-only markers of run 051 removed at their cause) |
| DRC, LVS | no class beyond a stock block's | pass, pass | pass (212 sampled windows), pass |
| M6 reservation, filled copy | DRC, LVS and routing pass | | pass, pass, pass (73 of the 212 windows over the slice row) |
| M6 reservation, trial route over the hand-off LEF | every bus net on its own track, no marker | | 810 of 810, no marker, no via; a closed track fails |
| walker_lost_cycles (workload, AXI always ready) | 0 | 0 | 0 (lost-cycle report) |
| bin_tests_per_cycle (elapsed cycles, walkers fed) | at least 32 | 32.00 | 32.00 |
| axi_beats_per_cycle | printed | 0.66 | 0.66 |
| lone-point latency, idle unit, AXI ready | 33 cycles to the first beat (interface document) | 33 | 33 (list macro write at 19) |
| power at the workload, TT | printed | 1.78 mW | 378.1 mW, of which 347.3 mW SRAMs (estimates) |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 100% of both sets |
| coverage | 90% lines and branches | 100%, 100% | 99.9% lines, 99.2% branches |
| hand-off views | built and read back | LEF, Liberty (func and shift at SS, TT, FF) and netlist pass | the same, pass |
| hold buffers | | | 5,680 (3,591 scan shift, 1,133 register to register, 411 logic, 347 output port, 120 mixed, 71 SRAM pin, 7 input port) |

Figures that rest on the fakeram models are estimates, since those macros
have only one timing view.

## Status

Closed:

- Specification, interface and integration notes, review table with reviews
  of the architecture changes (doc/). The specification items A9 to A11 and
  the measured cells by unit (run 052) are in. Review rows B7 and B8 are
  closed with the runs that cover them.
- Bit-exact model with its self-test, generated test cases, and the
  self-checking testbench. Its sign-off runs pass on the present RTL, and
  the mutation runs of both levels catch every mutant.
- Lone-point latency: the interface document gives it stage by stage, 33
  cycles from the link handshake to the first AXI beat in an idle unit
  (the list macro is written at 19), and the bench checks both exactly.
- M6 reservation: a copy of the final layout with a 32 nm wire on every one
  of the 810 reserved tracks passes the sign-off's DRC, LVS and routing
  checks (`make signoff-filled`), and a trial route of one net a track over
  the hand-off LEF routes every net on its own track with no marker
  (`make trial-route`, which also shows a closed track failing). The trial
  found the LEF's M6 strips between openings taken as wide metal; they are
  now written at the minimum design-rule width.
- The router's 24 rect-only markers on VSS M5 at the offset table were real
  shapes: supply-column cuts on the ends of the macro's straps. The column
  script now places a cut only where its enclosure lies within the strap,
  and run 052 routes with no marker.
- prim_ready comes from a port register of its own since run 048, which the
  flow fixes beside its pin; `make proof-port-ready` proves it equal to the
  earlier gated port at every edge after the first.
- The finish step's threshold ECO gives back no setup for hold (run 050),
  and its last-violations ECO gives early capture clock leaves of
  near-critical paths a slower twin (run 051).
- Flat timing takes its port budgets from the mean clock arrival at the
  top's own registers, the point that the sign-off and the hand-off SDC view
  use.
- Slice and top: SIGNOFF PASS in the clean build (26 and 28 checks,
  --record): routed, GDS, LVS, DRC, setup and hold at every corner and mode,
  IR drop, slew, clock slew, port skew, equivalence, the rtl check, bench,
  coverage and mutants.
- Own checks in the same build: OWN SIGN-OFF PASS. Scan shift through all
  168 chains of the top and 16 of the slice, flat timing of both levels
  with the reserved M6 tracks empty and filled, the step loop in all eight
  instances, SLVT share, channels and flat utilization, the lost-cycle
  report and the trial route. The clock-pin slew check reports N/A, since
  no SDC limits slew on clock paths; the sign-off's clocks check measures
  it. Excerpts are in runs/019_signoff_excerpts.txt.
- Hand-off views: LEF, the func and shift Liberty views at SS, TT and FF,
  and the netlist all read back and pass.

Open:

- The west column has no rows beside the FIFO data macro (y 146 to 204 um),
  so the setup unit's stage-5 logic stands on both sides of that gap; rows
  there overflowed global routing (run 049). Its filled-track margin rests
  on slower capture leaves.
- Hold buffers rose to 5,680 with run 051's placement (347 on output-port
  paths, 7 on run 047); run 052 has the same count. Not looked into further.
- A bare run of the router's checker in OpenROAD on run 051's final DEF
  reported 854 markers of other types (corner spacing, end-of-line, metal
  spacing, minimum width; none rect-only), which the sign-off's routing
  check, leaving out its tiles' edge markers, does not list. They were not
  looked into one by one, nor checked on run 052.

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
lanes in 930 s with every step passing. Every step runs under a time limit, later steps still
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
runs/019_signoff_excerpts.txt (those of release 1.1 in
runs/017_signoff_excerpts.txt, of release 1.0 in
runs/015_signoff_excerpts.txt). `make proof-port-ready` runs the port
register's proof (SymbiYosys) outside CI.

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
