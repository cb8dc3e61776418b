=============================
faaborg-bin integration notes
=============================

faaborg-bin is delivered as one hard macro, ``faaborg_bin``, for the GPU top.
It takes primitives from the geometry stage on the west edge, writes bin lists
to memory over AXI4 on the east edge, and is programmed over APB from the
north. These notes give what the chip integration needs. Port and register
details are in the interface document (*faaborg-bin interface*), and sizes,
clocks and resets in the specification (*faaborg-bin specification*).


The macro
=========

- Outline: 436.32 x 233.28 um (101,785 um2), as the hand-off LEF of the
  release build (top run 052) gives it.
- Orientation: R0 or MY, so that the M6 reservation stays on the GPU's M6
  tracks. The y origin must be a multiple of 8.64 um, which lies on both the
  0.27 um row grid and the 0.064 um M6 grid.
- Layers: signals up to M7 inside the macro, M8 and M9 for power only. The
  GPU may route over the macro only on the reserved M6 tracks.

Pins
----

========  =====  =============================================================
edge      layer  pins
========  =====  =============================================================
west      M4     prim_valid, prim_data[159:0], prim_ready, toward the geometry
                 stage
east      M4     axi_aw*, axi_w*, axi_b*, toward the fabric
north     M5     apb_p*, core_clk, apb_clk, core_rst_n, apb_rst_n,
                 fabric_rst_n, scan_en, scan_in[167:0], scan_out[167:0]
top face  M9     VDD, VSS
========  =====  =============================================================

The AXI port has no AWLOCK, AWCACHE, AWPROT, AWQOS or read channels. The
fabric side ties those to its defaults for normal, non-secure, non-bufferable
data writes.

Port budgets
------------

The macro meets these external delays in func mode, at the boundary:

- primitive link: 320 ps in and out, since the geometry stage is adjacent;
- AXI4: 400 ps in, 445 ps out;
- APB: 4 ns each way;
- scan ports: 300 ps each way in func mode, where they carry no function,
  and 3 ns in shift mode.

The GPU's paths to and from the pins must fit the same figures.


Clocks and resets
=================

core_clk runs at 1.125 GHz and apb_clk at 100 MHz, asynchronous to each
other. In shift mode both run at 10 ns. Both clock pins are on the north edge.

Clock pins
----------

The port budgets count from the macro's mean clock arrival over its own
registers (the top's; the slices' registers sit behind their clock pins), and
the SDC view gives them against a reference register at that mean
(``u_axi.g_queue[2].address_q[20]`` for core_clk and
``u_apb.cmd_wdata[23]`` for apb_clk on run 052, where run 051 had
``u_list_6.u_drain.g_slot[3].row1_q[24]`` for core_clk and run 047
``u_axi.awaddr_q[10]`` and ``u_bridge.cmd_rdata[8]``). The register nearest
the mean changes with any change to the tree, and with it the common clock
path that a port path shares with it. The project's flat timing run takes
its port budgets from the same point, and on run 051 picked the same two
registers at SS. That mean is the insertion delay that the GPU balances
against. The GPU's flops on the link, AXI and APB paths
should see their clock edge when the macro's registers do, so the GPU's tree
reaches the macro's clock pin earlier by this delay.

The figures are from the clocks check of the sign-off, and the Liberty
columns from the func views, of the release 1.2 build (the clean build of
commit 031f271), whose top layout is run 052. Run 051 gave the same figures,
and so did shift mode. The last two columns are the
min_clock_tree_path and max_clock_tree_path arcs of the func Liberty views of
the same build, at 20 ps input transition, taking the earlier and the later of
rise and fall. They give the earliest and latest arrival at any clock pin
inside the macro, so they are not the point to balance against.

========  ======  ============  =================  ==========  ==========
clock     corner  mean arrival  largest offset of  Liberty     Liberty
                  (ps)          a port register    earliest    latest
                                (ps)               (ps)        (ps)
========  ======  ============  =================  ==========  ==========
core_clk  SS      400.1         19.6               328.1       451.3
core_clk  TT      307.0         25.0               243.7       355.1
core_clk  FF      256.9         28.3               193.8       302.5
apb_clk   SS      157.5         0.8                134.8       151.6
apb_clk   TT      124.0         0.7                107.6       120.7
apb_clk   FF      106.1         1.1                92.8        104.5
========  ======  ============  =================  ==========  ==========

The GPU balances to 400.1 ps and 157.5 ps at SS, and checks hold at FF with
the FF figures. The mean arrivals are the sign-off's, with its 5% late derate
on the clock paths. Sign-off counts 397 port registers on core_clk and 83 on
apb_clk, all within its limit of 44.4 ps from the mean (on run 039 one lay
47.7 ps off). The figures of run 047 were 515.4 ps and 183.2 ps at SS, and
those of run 039 506.6 ps and 203.1 ps: the tree of the placement of runs
051 and 052 is shorter.

Each slice has its own tree below its clock pin, 247.1 ps to its port
registers at SS, 177.4 ps at TT and 138.6 ps at FF (sign-off of slice run
020). The top's tree reaches the slice pins that much earlier. In the flat
timing of run 044 the slices' registers have a mean late arrival of 527 to
562 ps at SS, against 564 ps for the top's own registers. None of this shows
at the pins.

Resets
------

The three reset pins are asynchronous and active low. Each passes a two-flop
synchronizer in the domain that it resets. The core domain, slices included,
enters and leaves reset three core_clk edges after core_rst_n changes. The AXI
writer takes fabric_rst_n from its synchronizer two edges after the pin.

Every reset must be asserted for at least 64 core_clk cycles and 8 apb_clk
cycles, with both clocks running. That is 80 ns at the functional clocks and
640 ns in shift mode. The testbench applies each reset at this length, alone
and together, in traffic.

Edges below are rising edges of core_clk, counted from the pin's change.

.. list-table::
   :header-rows: 1
   :widths: 15 32 32 21

   * - reset
     - during
     - after
     - testbench
   * - core_rst_n alone
     - prim_ready is low from edge 4. A word taken before that is lost, as
       are all accepted primitives. A pair already on AW/W stays valid with
       its address and data until the fabric takes each half, and no other
       pair starts. BREADY is low from edge 5. An APB access whose PSEL is
       first seen after core_rst_n falls completes with PSLVERR = 1, read
       data 0 and no effect. One whose PSEL is seen 20 ns or more before it
       completes normally.
     - BREADY is high from edge 5. prim_ready stays low through the
       offset-table clear (STATUS.INIT), about 260 cycles in all. No pair
       starts until every write from before the reset is answered, and those
       answers count in STALE_B_COUNT. AWID has toggled. An APB access that
       starts within two apb_clk cycles of the release fails with
       PSLVERR = 1, and one that starts 40 ns or more after it is served.
     - ``+test=resets``, ``+test=axi_errors_and_core_reset``
   * - apb_rst_n alone
     - PREADY, PSLVERR and PRDATA are low. The link and AXI ports run on.
     - An access whose PSEL is high in the first cycle after the release is
       served. A write that was in flight took effect whole or not at all.
     - ``+test=resets``
   * - core_rst_n and apb_rst_n
     - As for each alone.
     - An access in the first cycle after the release fails with
       PSLVERR = 1. The bridge is idle.
     - ``+test=resets``
   * - core_rst_n and fabric_rst_n
     - AWVALID and WVALID can be high at edges 1 and 2 and are low from
       edge 3. The pair is dropped, and the epoch and the count of
       outstanding writes restart at 0. BREADY is low from edge 4.
     - The link and APB as after a core reset. AWID is 0, no write waits
       for older ones, and none appears until a primitive or a FLUSH causes
       one.
     - ``fabric_reset_valid`` in ``+test=reset_and_flush_cases``
   * - all three (power-up)
     - All of the above.
     - All of the above.
     - ``+test=resets``, ``+test=power_up``
   * - fabric_rst_n alone
     - Outside normal use. The core runs on and the link stays open.
       AWVALID and WVALID are low from edge 3, and BREADY from edge 4. The
       last pair is held unless both its halves were taken before edge 1.
     - AWVALID and WVALID are low at edges 1 and 2, and BREADY at edges 1 to
       3. The held pair is offered with AWID 0, without the halves that the
       fabric took at edges 1 and 2, so a half that the fabric dropped with
       its reset is offered again, alone or with the other, ahead of every
       later pair. Writes taken at edges 1
       and 2 stay counted, and their answers are not stale whatever their
       BID. Older writes are forgotten, and answers to them count as stale.
     - ``fabric_reset_alone``, ``fabric_reset_half_pair``,
       ``fabric_reset_window_answers`` and ``fabric_reset_split_pair`` in
       ``+test=reset_and_flush_cases``

The interface document (*faaborg-bin interface*, Where requests meet) gives
each case in full. The link and AXI checkers of every testbench run also check
that prim_ready and BREADY are low in reset and that prim_ready stays low for
the 256 cycles of the clear. The power-up at the start of every run holds the
resets for twice the minimum length.

The sequence is:

1. Power-up: start both clocks, then assert core_rst_n, apb_rst_n and
   fabric_rst_n together for at least the minimum length.
2. Release apb_rst_n and core_rst_n in either order. Release fabric_rst_n
   with core_rst_n or before it.
3. Wait until STATUS.INIT reads 0 (the offset-table clear, about 256 core
   cycles). APB accesses are answered from about 40 ns after the core reset
   ends.

fabric_rst_n is asserted only with the fabric's own reset and at power-up,
and only while core_rst_n is asserted too. A core reset alone, for example
after a GPU hang, keeps any half-issued AXI write valid until the fabric takes
it, and the unit waits for the responses of all writes from before the reset
before it writes again. The fabric must therefore keep answering writes
across a core reset of this unit.

The fabric's round trip from AW to B sets the write rate once it exceeds 255
core cycles, since at most 255 writes are outstanding.


M6 reservation
==============

Every third M6 track over the slice row, across the whole width of the macro,
is left free for the shader cores' return buses. These are the tracks whose
index on the platform's M6 grid (offset 0.016 um, pitch 0.064 um, from the
macro origin) is divisible by 3. The LEF obstruction on M6 is open on exactly
these tracks over the slice row's height. The hand-off LEF of the release
build (top run 052) has 810 such openings, and its read-back found them on
the reserved tracks.

The return buses must:

- use minimum-width M6 wires (32 nm), centred on the reserved tracks, and
  no other M6 track over the macro;
- place no via to M5 or M7 inside the macro outline.

Each opening is 96 nm high, so a bus wire lies 32 nm from the unit's wires
on the tracks above and below, which is the spacing that M6 allows between
minimum-width wires. Those wires are drawn in the LEF as one obstruction
strip between each pair of openings, written with DESIGNRULEWIDTH 0.032 so
that a router keeps 32 nm from it and not the 72 nm of wide metal. The 72 nm
of the end blocks next to the first and last opening are written in the same
way. A router that ignores DESIGNRULEWIDTH will take the strips as wide metal
and report spacing faults on every bus wire.

Two runs show that the reservation holds, both on the release build:

- A trial route (``make trial-route``) places the hand-off LEF in a test die
  5.12 um larger on each side and routes one net on each reserved track, from
  the west edge to the east, on M6 alone. All 810 nets routed on their own
  tracks, with no marker and no via. A copy of the LEF with the middle track
  closed fails on that track.
- A copy of the final layout with a minimum-width wire on every reserved
  track, across the die, passed the sign-off's DRC, LVS and routing checks
  (``make signoff-filled``). LVS found no short between a bus wire and the
  unit's metal, and the routing check found no short or spacing fault
  against the top's own wiring or the slices' hand-off abstracts. The DRC
  reads a sample of 212 windows of 10 um, 73 of them over the slice row.

The unit's own M6 wires run on the two tracks between reserved ones, so every
bus wire has unit wires as close neighbours. Inside the unit this coupling is
covered by a flat timing run that fills every reserved track with a wire. It
must pass setup and hold with their coupling counted twice for setup and
dropped for hold, so that the buses may switch at any time and in any
direction. On run 052 both meet:

========================  =================  =================
flat run, tracks filled   setup at SS        hold at FF
========================  =================  =================
top run 028               -7.5 ps            -14.3 ps
top run 037               -54.5 ps           +2.1 ps
top run 039               -20.7 ps           -20.4 ps
top run 044               -31.1 ps           +1.1 ps
top run 047               -31.8 ps           +0.1 ps
top run 051               +5.1 ps            +3.6 ps
top run 052               +5.0 ps            +4.1 ps
slice run 020, alone      +18.1 ps           +3.4 ps
========================  =================  =================

On run 052 the filled run meets setup by 5.0 ps, on the beat chain from
drain 1 into the writer's queues, and hold by 4.1 ps in the setup unit (stage
2 into stage 5). With the tracks empty the unit has +13.8 ps of setup and
+5.0 ps of hold. Both runs take the port budgets from the mean arrival over
the top's own registers, the point given above, and with the tracks empty
the flat run picks the same reference registers as the SDC view at SS. On
run 047 the budgets were taken from the mean over every register, the
slices' included, and prim_ready, then a gate behind the core reset, missed
by 22.6 ps. prim_ready now comes straight from a flop beside its pin. The
step loop meets setup in all eight instances with the tracks filled (+39.7 ps).

The Liberty views are written from the extraction with the reserved tracks
empty. In the other direction the unit's wires couple into the buses. The GPU
must time and check the noise of the return buses with the macro's M6 wiring
as neighbours, from its GDS, or else by taking a switching neighbour on each
side of every bus wire.


Supply
======

VDD and VSS are M9 straps over the whole macro. The GPU grid connects to them
on M9, or from the pad layer above. The static IR drop budget of the unit is
3% per rail, measured from its M9 pins, and the drop of the GPU grid up to
those pins is outside it.

The drops of the two levels add along the path into a slice, so the budget is
shared out. The top's grid takes 2%, from the M9 pins down to its cells, the
SRAMs and the slices' pins. Each slice takes 1%, from its own M6 pins down to
its cells. The figures are from the IR check of the sign-off on the top
layout of run 052 and on slice run 020:

================  =====  ================  ================
level             share  VDD               VSS
================  =====  ================  ================
top, run 052      2%     1.73% (12.1 mV)   1.71% (12.0 mV)
slice, run 020    1%     0.24% (1.70 mV)   0.28% (1.99 mV)
sum               3%     1.97%             1.99%
================  =====  ================  ================

The sum is a bound, because the two worst points lie on different paths. The
top's worst points are the list macros ``u_list_1.u_ram_1`` (VDD, at 96.4,
188.9 um) and ``u_list_5.u_ram_1`` (VSS, at 289.9, 188.9 um), above the slice
row. The slice's is a clock leaf buffer in its north-east
corner.

Both analyses are static, at TT (0.70 V), with the activity of the sustained
workload. The top draws 378.1 mW on run 052. Each SRAM counts at the power of
its model plus the specification's 4 mW, and each slice at the figure of its
own sign-off run on slice run 020.


Power
=====

The sign-off's power report of top run 052 gives the unit's power at the
sustained workload, at TT (0.70 V, 25 C), by part:

=============================  =====  ========  =========  =======  ======  =====
part                           count  internal  switching  leakage  added   total
=============================  =====  ========  =========  =======  ======  =====
list SRAMs (64x64)             32     193.7     0.0        4.1      128.0   325.8
FIFO and offset SRAMs          3      9.1       0.0        0.4      12.0    21.5
slices                         8      10.0      4.0        0.3              14.2
top cells, clock network                                                    6.6
top cells, registers                                                        7.0
top cells, logic                                                            2.9
top cells, all                 79968  10.7      5.5        0.3              16.5
unit                                                                        378.1
=============================  =====  ========  =========  =======  ======  =====

All figures are in mW. The SRAM rows are estimates. The kit's SRAMs are
abstract models with a typical view only, whose power tables do not come
from a characterised layout, so each macro also counts at the 4 mW that the
specification allows it (the added column). The slices count at their own
run's figure, 1.78 mW each (1.25 internal, 0.50 switching, 0.04 leakage),
from the power report of the slice's own sign-off. The report splits the
top's own cells into the clock network, the registers and the logic, each as
a total only.


Scan
====

The macro has full scan. scan_en is held at 0 in func mode and at 1 to shift,
with both clocks at 10 ns. The 168 chains enter on scan_in[167:0] and leave on
scan_out[167:0] with the same index, all on the north edge. No chain crosses a
clock domain or a partition. The only flops off the chains are the first
stages of the seven synchronizers.

==================  ==========  ========  ======  =====  ========
scan_in, scan_out   partition   clock     chains  flops  polarity
==================  ==========  ========  ======  =====  ========
0                   top         apb_clk   1       124    true
1 to 16             top         core_clk  16      346    true
17 to 39            top         core_clk  23      345    inverted
40+16s to 53+16s    u_slice_s   core_clk  14      383    inverted
54+16s, 55+16s      u_slice_s   core_clk  2       382    true
==================  ==========  ========  ======  =====  ========

The top has 40 chains and each slice 16 (TOP_SCAN_CHAINS and
SLICE_SCAN_CHAINS in the package), s runs from 0 to 7, and there are 62,603
scan flops in all. Every link inverts, so a chain of an odd number of flops
gives out the complement of what was shifted in. The flows stitch the chains
again after the clock tree, leaf by leaf, and share each domain's flops out
evenly among its chains, so the lengths and the order of flops follow the
layout; the scan DEF gives them. The longest chain holds 383 flops, so a load takes 383 shift cycles. The
flows stitch at most 450 flops a chain, under the specification's 500.

scan_in[0] and scan_out[0] are timed against apb_clk, and scan_en and the
other scan ports against core_clk. Their budgets are under Port budgets.

The figures are from the project's own chain check and scan shift simulation
(``make scan-top`` and ``make scan-slice``) on the netlists of top run 056 and
slice run 023. Every chain shifted through with no wrong bit, as on the
earlier runs 037 to 052.

Scan DEF
--------

Each level hands off a scan DEF (faaborg_bin_scan.def and bin_slice_scan.def).
It is written from the level's final database, in which every chain is traced
from its scan_in port through buffers, inverters and hold buffers to the
scan_out port it reaches, so the file follows the layout rather than the
stitch plan. Each chain is one fixed ORDERED list of flops with their SI and
QN pins. Its PARTITION is the clock port of its flops (apb_clk or core_clk),
so that a reordering tool swaps flops only between chains of one domain.

The top's file lists the top's own flops only. A chain through a slice holds
one element, the slice instance with the pins it enters and leaves on and the
length of the slice's chain, for example
``u_slice_0 ( IN scan_in[0] ) ( OUT scan_out[0] ) ( BITS 383 )``, and its
PARTITION puts the instance before the slice's domain (u_slice_0/core_clk).
The flops of that element are those of the chain in the slice's own scan DEF,
which serves all eight instances.

``make views`` writes both files, and the chain check (``make scan-slice``,
``make scan-top``) reads them back. It fails unless every chain in the file
equals the chain traced in the netlist, flop by flop and in order, with the
same scan ports and no chain missing on either side. At the top, each slice
element is replaced by the slice's chain under the instance's name, and a
slice flop listed on its own fails, as does any statement the check does not
read. On the final netlists of the release 1.2 build (top run 052, slice run
020) all 168 and 16 chains equal the files, and copies with two flops swapped
or with a chain cut short fail. Either file also reads into OpenROAD's
database when its SCANCHAINS section is appended to the level's DEF. That
reader stops on a chain without a PARTITION.


Hand-off views
==============

The Makefile builds these from one clean build of the frozen design:

========  ======================================================================
view      contents
========  ======================================================================
GDS       merged layout of the top, the eight slices, the SRAMs and the cells
LEF       abstract with pins, M9 supply pins, and the M6 obstruction open on the
          reserved tracks
Liberty   one view per mode (func, shift) and corner (SS, TT, FF)
netlist   Verilog of the top, with bin_slice as a cell, with and without
          physical cells
SPEF      parasitics of the top; one extraction rule set serves every corner
SDC       func and shift modes, with the port budgets above
scan DEF  chains in shift order, traced in the final layout (under Scan)
========  ======================================================================

Timing figures that rest on the SRAMs' typical-only models are estimates, and
the top's Liberty views say so in their comment field.


Rebuilding the views
====================

The views are written from the final databases of both levels, the slice's as
the partition and the top's as the hard macro. From a clean checkout we build
both layouts and then the views:

.. code-block:: sh

   make finish-slice abstract-slice
   make finish-top
   make views

``make views`` takes about four minutes on three threads once both layouts
exist. It writes into ``build/bin_slice/views/`` and ``build/faaborg_bin/views/``,
which are never committed. Logs, read-back figures and the equivalence runs go
into ``readback/`` below each of them.

- The GDS is a copy of the flow's final GDS, which already holds the slices'
  layouts. The platform's SRAMs have no layout, so their cells are empty and
  the integrator puts in the real memories.
- The LEF is the router's abstract of the final layout. Every used layer is
  closed, except that M6 is open on each reserved track over the slice row
  (810 tracks, between y = 17.28 and 172.8 um at the top, and over the
  whole height of the slice). An opening is 0.096 um high, the gap between
  the unit's wires on the neighbouring tracks, and the M6 strips between
  openings carry DESIGNRULEWIDTH 0.032 (see M6 reservation).
- Each Liberty view is written in a session with one corner loaded, from the
  mode's constraints without driving cells. The top's views time the slices by
  the slice views of the same mode and corner.
- ASAP7's extraction rules hold one corner, so one SPEF serves SS, TT and FF,
  as in sign-off. Each level has its own. For flat timing the slice's SPEF is
  read once for each instance (``read_spef -path u_slice_N``).
- The SDC is written by the timer after reading the mode's constraints on the
  extracted layout at SS. It stands alone: the port budgets name the register
  clock pin that the budget helper chose as the reference.

Note that the Liberty checks carry the 5% derates, but its clock-to-output
arcs do not. The integrator must apply the derates of the SDC view to the
macro's cell delays, or the outputs read 5% optimistic.

Every view but the scan DEF, which the chain check reads back (under Scan),
is read back before ``make views`` passes, and each check exits non-zero on a
mismatch:

========  ==================================================================
view      read-back check
========  ==================================================================
LEF, GDS  outline, every signal pin by name, layer and edge, and the supply
          pins against the GDS pin shapes. M6 openings against the reserved
          tracks, and no M6 metal of the GDS inside an opening. Every cell
          under a slice in the top's GDS against the slice's own GDS.
Liberty   a wrapper around the view, timed with the clocks, loads and derates
          of the SDC view, against the layout's own timing on four inputs and
          four outputs (func and shift, at SS, TT and FF), within 1 ps
netlist   the slice against its RTL by the project's equivalence check, the
          top against the flow's final netlist, register by register
========  ==================================================================

On top run 037 and slice run 020 all checks passed, the largest gap between
a view's arc and the layout being 0.68 ps (scan_out[5], clock to output at
SS). On top run 039 the shift view at SS read axi_bvalid 33.8 ps (setup) and
41.2 ps (hold) worse than the layout, on paths through the write counter's
adder chain. On top run 044, with the counter built anew by synthesis, every
read-back passes. In the clean build of commit 08a9bcc (top run 047, slice
run 020) the func and shift views are read back at SS, TT and FF, and all
twelve pass, the largest gap being 0.64 ps (lw_en[0] of the slice) and 0.63
ps (axi_wdata[5] of the top), clock to output at SS. In the clean build of commit 88bcb52
(top run 051, slice run 020) all twelve pass again, the largest gaps being
0.64 ps (lw_en[0] of the slice) and 0.57 ps (axi_wdata[5] of the top). The
release 1.2 build (top run 052, slice run 020) passes every read-back, and
its LEF views carry the M6 strips at DESIGNRULEWIDTH.

View files
----------

=========  ================================  ================================
view       top (build/faaborg_bin/views/)    slice (build/bin_slice/views/)
=========  ================================  ================================
GDS        faaborg_bin.gds                   bin_slice.gds
LEF        faaborg_bin.lef                   bin_slice.lef
Liberty    faaborg_bin_MODE_CORNER.lib       bin_slice_MODE_CORNER.lib
netlist    faaborg_bin.v                     bin_slice.v
netlist    faaborg_bin_physical.v            bin_slice_physical.v
SPEF       faaborg_bin.spef                  bin_slice.spef
SDC        faaborg_bin_func.sdc,             bin_slice_func.sdc,
           faaborg_bin_shift.sdc             bin_slice_shift.sdc
scan DEF   faaborg_bin_scan.def              bin_slice_scan.def
=========  ================================  ================================

MODE is func or shift, CORNER is ss (0.63 V, 100 C), tt (0.70 V, 25 C) or ff
(0.77 V, 0 C). The shift views differ from the func ones in the arcs of
scan_en and the scan chains. The plain netlist leaves out fill, tap and decap
cells and supply pins. The physical netlist holds every cell and its supply
connections. The top's netlist instantiates bin_slice and the SRAMs as cells,
so the slice's netlist is read beside it.


Software
========

A pass turns one stream of primitives into one set of bin lists:

1. After reset, wait for STATUS.INIT = 0.
2. Write the sample patterns that the stream uses (PATTERN[0] to [15]) and
   the SCISSOR, in bin units.
3. Write LIST_BASE_LO, LIST_BASE_HI and STRIDE_LOG2. The table takes
   1,024 x 2^STRIDE_LOG2 bytes. A bin's list holds at most
   4 x (2^(STRIDE_LOG2-4) - 1) + 3 entries.
4. Let the geometry stage stream the primitives. PRIM_COUNT shows how many the
   link has taken.
5. Write CTRL.FLUSH once the last primitive of the pass has been taken, which
   PRIM_COUNT shows. A primitive taken after DONE belongs to the next pass.
6. Wait for STATUS.DONE = 1, then read STATUS. OVERFLOW means that some lists
   lost entries, and the pass is repeated with a larger STRIDE_LOG2.
   PRIM_ERROR and AXI_ERROR report dropped primitives and failed writes.
   Clear the sticky bits by writing 1.
7. Read each bin's list from its region, entry by entry, up to the first null
   entry.

Patterns and scissor may change between primitives of a pass. Each primitive
then uses all of the old or all of the new value. LIST_BASE and STRIDE_LOG2
are changed only while the unit is idle, between DONE and the next pass. To
build the next pass while the last is read, software alternates two list
bases.
