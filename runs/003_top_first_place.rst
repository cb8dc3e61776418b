Top: first placement
====================

The top was synthesized at SS with the slice as a black box, timed by the
slice's views from its placed database, and taken through floorplan and
global placement. Placed timing is at SS with scan flops, clock gates, 5%
derates (10% on the SRAMs) and 27 ps of setup uncertainty, with ideal
clocks. Utilization is flat: the top's cells, the slices' own cell area and
the SRAMs over the top's core.

The netlist has 64,763 cells of its own (15,984 registers), 3.6 times the
18,000 that the plan sized the top for. About 10,000 of the registers are
the beat queues of the eight drain engines, which the plan placed in the
list band above the slices.

Run 008
-------

Die 457.92 x 220.86 um, list band 15.7 um above the list macros, placement
density 0.62. The macro placer ran with the platform's 10 um halo and made
43 soft blockages up to 9.7 um wide around the fixed macros.

Setup missed by 1.40 ns on 3,235 endpoints. The placed cells showed why::

  u_list_0   mean x  33.2  (slice 0 spans 48.0 to 93.3)
  u_list_6   mean x 429.4  (slice 6 spans 338.6 to 384.0)
  u_setup    x 1.2 to 410.1 along the broadcast band

The list band held about half of the drain logic at the set density, so the
rest went into the west and east columns, and setup, pushed out of the west
column, spread along the broadcast band. Repair then added 10,325 buffers on
4,191 long wires.

Run 009
-------

We raised the list band to 28 um (die 457.92 x 233.28 um, 1.96:1), set the
macro halo to 1.08 um, and placed at a density of 0.70. A first try with
inclusive placement regions for the drains, setup and the writer was
stopped: the regions kept every ungrouped cell out, and the placer's target
density rose to 1.09.

=========================  ===========  ===========
Figure                     008          009
=========================  ===========  ===========
Setup worst slack (ps)     -1,400.8     -626.9
Setup TNS (ps)             -666,114     -276,205
Hold worst slack, SS (ps)  19.7         16.2
Violating endpoints        3,235        1,552
Top cells after repair     109,717      99,655
Repair buffers             10,325       5,062
Flat utilization (%)       55.5         51.8
Slice channels (um)        3.024        3.024
Macro faults               0            0
=========================  ===========  ===========

The worst groups in run 009, by start and end unit::

  u_setup  -> u_setup    664 endpoints  -626.9 ps
  u_axi    -> u_axi      354 endpoints  -563.8 ps
  u_list_* -> u_flush     14 endpoints  -601.7 ps
  u_list_* -> u_list_*   301 endpoints  -559.0 ps
  u_perf   -> u_perf      78 endpoints  -408.0 ps

- ``u_axi -> u_axi``: the writer picks the head slice from its job queue and
  selects that slice's 128-bit beat through an 8:1 multiplexer of the eight
  drain outputs, in one cycle. The select runs west along the band and the
  data back east, about 800 um of wire. This is in the RTL: a registered
  select at each drain, or a register on the beat bus, removes the round trip.
- ``u_list_* -> u_flush``: ``drain_empty`` of every drain passes through the
  writer's ``drain_idle`` into the flush sequencer without a register.
- ``u_setup`` and ``u_list_*`` internal paths: the units are still spread
  (drain 7 over x 145 to 448, setup over x 4 to 367), so their own paths carry
  several hundred um of wire. The west column is only 43% full, so the pull
  comes from connectivity, not from area.
- ``u_perf``: 32-bit counters that sum the eight slices' pulses in one cycle,
  spread over x 23 to 384.

Congestion
----------

A global route of the placed design (M2 to M7, adjustment 0.25) left 22,489
tracks of overflow in 9,989 gcells: 12,500 in the broadcast band, 7,749 in
the list band and 2,240 in the channels of the slice row. The map
(build/faaborg_bin/congestion.png) shows the list band clean but for its east
end, where the eight 128-bit beat buses meet the writer between slice 7's
list macros and the offset table, and the broadcast band crowded over its
west half, where setup has spread.

Hold at the SRAMs
-----------------

At FF with ideal clocks, 23 of the 4,798 SRAM input pins miss hold, by at
most 9.5 ps, so about 23 hold buffers at 10 ps each; with the list macros
clocked 50 ps early, 15. The tree was built once (1,187 buffers on core_clk),
but the slice views then had a 292 fF clock pin from the unbuffered placed
slice, which gave 800 ps slews at the slices' leaves, so no post-tree figure
is recorded.

Not run or not checked
----------------------

- Both runs used the top RTL and slice views from before the slice's
  ``dq_flush`` port and the new scan chain counts. Run 010, on the current
  RTL (50,486 cells), stopped at pin placement because the package changed
  the scan port count during the run.
- The top's 15,849 core_clk flops need 36 chains at 450; the package then had
  24 top chains, so these runs stitched 690 a chain with the length check
  raised for the run only. The package now has 40.
- Early sign-off was run on run 009 with a stand-in design file under build/,
  since the bench's design.json does not exist yet. The placement check passed
  (taps), and the sdc, constrained and exceptions checks failed. Their reports
  were lost when a rerun stopped because the slice's new LEF no longer matched
  the placed DEF, so the causes are not yet read.
