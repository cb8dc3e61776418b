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

- Outline: about 375 x 187 um (estimate). The final size follows from the
  frozen netlist and is given in the hand-off LEF.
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
about 710 tracks.

The return buses must:

- use minimum-width M6 wires on the reserved tracks only;
- place no via to M5 or M7 inside the macro outline.

The unit's own M6 wires run on the two tracks between reserved ones, so every
bus wire has unit wires as close neighbours. Inside the unit this coupling is
covered: the flat timing run fills every reserved track with a wire and
passes setup and hold with their coupling counted twice for setup and dropped
for hold, so the buses may switch at any time and in any direction. The
Liberty views are written from that filled extraction. In the other direction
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
Liberty  one view per corner (slow for setup, fast for hold), func mode
netlist  Verilog of the top with the slice netlists
SPEF     parasitics of the top and the slices, per corner
SDC      func and shift modes, with the port budgets above
=======  ======================================================================

Timing figures that rest on the SRAMs' typical-only models are estimates, and
the views say so.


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
