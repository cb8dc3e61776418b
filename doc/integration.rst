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

- Outline: 436.32 x 233.28 um (101,785 um2), as the hand-off LEF of run 037
  gives it.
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
other. In shift mode both run at 10 ns. The macro's clock pins are on the
north edge, and the insertion delay to its registers is given in the Liberty
views, so the GPU's tree can be balanced to it.

The three resets are asynchronous at the pins and synchronized inside. Each
must be asserted for the minimum length given in the specification, with both
clocks running. The sequence is:

1. Power-up: start both clocks, then assert core_rst_n, apb_rst_n and
   fabric_rst_n together.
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
these tracks over the slice row's height. At the estimated outline that is
810 tracks.

The return buses must:

- use minimum-width M6 wires on the reserved tracks only;
- place no via to M5 or M7 inside the macro outline.

The unit's own M6 wires run on the two tracks between reserved ones, so every
bus wire has unit wires as close neighbours. Inside the unit this coupling is
covered: the flat timing run fills every reserved track with a wire and
must pass setup and hold with their coupling counted twice for setup and
dropped for hold, so that the buses may switch at any time and in any
direction (on run 028 it missed by 7.5 ps setup and 14.3 ps hold; on run
037 it passes hold at FF and was not reached for setup, because the flat run
with the tracks empty already misses setup by 40.8 ps at SS; both are open). The Liberty views are written from the extraction with the reserved
tracks empty. In the other direction
the unit's wires couple into the buses. The GPU must time and check the noise
of the return buses with the macro's M6 wiring as neighbours, from its GDS, or
else by taking a switching neighbour on each side of every bus wire.


Supply
======

VDD and VSS are M9 straps over the whole macro. The GPU grid connects to them
on M9, or from the pad layer above. The static IR drop budget of the unit is
3% per rail, measured from its M9 pins, and the drop of the GPU grid up to
those pins is outside it. The figures behind the budget count each of the 35
SRAMs at 4 mW.


Hand-off views
==============

The Makefile builds these from one clean build of the frozen design:

=======  ======================================================================
view     contents
=======  ======================================================================
GDS      merged layout of the top, the eight slices, the SRAMs and the cells
LEF      abstract with pins, M9 supply pins, and the M6 obstruction open on the
         reserved tracks
Liberty  one view per mode (func, shift) and corner (SS, TT, FF)
netlist  Verilog of the top, with bin_slice as a cell, with and without
         physical cells
SPEF     parasitics of the top; one extraction rule set serves every corner
SDC      func and shift modes, with the port budgets above
=======  ======================================================================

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
  (810 tracks at the final outline, between y = 17.28 and 172.8 um at the top).
  An opening is 0.096 um high, the gap between the unit's wires on the
  neighbouring tracks.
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

Every view is read back before ``make views`` passes, and each check exits
non-zero on a mismatch:

========  ==================================================================
view      read-back check
========  ==================================================================
LEF, GDS  outline, every signal pin by name, layer and edge, and the supply
          pins against the GDS pin shapes. M6 openings against the reserved
          tracks, and no M6 metal of the GDS inside an opening. Every cell
          under a slice in the top's GDS against the slice's own GDS.
Liberty   a wrapper around the view, timed with the clocks, loads and derates
          of the SDC view, against the layout's own timing on four inputs and
          four outputs (func at SS and FF, shift at SS), within 1 ps
netlist   the slice against its RTL by the project's equivalence check, the
          top against the flow's final netlist, register by register
========  ==================================================================

On the present builds (top run 037, slice run 020) all checks pass. The
largest gap between a view's arc and the layout was 0.68 ps (scan_out[5],
clock to output at SS).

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
