=========================
faaborg-bin specification
=========================

faaborg-bin is the conservative bin-raster setup unit of the GPU's binning
pass. It takes primitives from the geometry stage, computes exact edge
equations, and lists every primitive in each 64x64-pixel bin that it may
touch, marked full or partial. The lists go to memory over AXI4. The unit is
hardened on ASAP7 at 1.125 GHz (888.9 ps) as one top, ``faaborg_bin``, which
holds eight instances of one hardened slice, ``bin_slice``, and 35 SRAM macros.

This document is the plan of the unit and its specification. The ports, the
registers, the list memory and the outcome of requests that meet are given in
the interface document (*faaborg-bin interface*). The chip integration notes
(*faaborg-bin integration notes*) cover what the GPU top needs, and the design
review table (*faaborg-bin design review*) records the faults found in the
plan and their fixes. Where a figure below rests on a synthesis or layout that
has not been run yet, it is marked as an estimate.


Function
========

Numbers and grid
----------------

Coordinates are signed 21-bit fixed point with 8 fraction bits (13.8), in
units of 1/256 pixel, so a vertex lies between -4096 and +4096 pixels. The
render target is at most 2048x2048 pixels (2^19 units a side). We use three
grid sizes:

- a pixel is 2^8 units;
- a bin is 64x64 pixels, 2^14 units, and the target holds 32x32 bins;
- a block is 2x2 bins, 2^15 units, and the target holds 16x16 blocks.

A bin is numbered ``bin = 32 by + bx`` in raster order. Bin and block indices
of a coordinate are taken by an arithmetic shift right (by 14 and 15), which
rounds towards minus infinity.

Each primitive carries three vertices, a 28-bit primitive ID, a type
(triangle, line, point or reserved) and a 4-bit pattern select. Its bit layout
on the link is in the interface document.

Edge setup
----------

Nothing in the unit rounds. Setup forms every edge as exact integers, so the
RTL and the reference model agree bit for bit. A directed edge from P to Q is

   A = Py - Qy,  B = Qx - Px,  C = Px Qy - Qx Py,  E(x, y) = A x + B y + C.

A and B are 22-bit signed. E is held in 44 bits. At every corner that the
walker or the classifier evaluates, including the candidates one step beyond
the box, the magnitude of E stays below about 2^41.7, so 44 bits hold every
value with margin.

**Triangle** (type 0). The edges are e0 = v1 to v2, e1 = v2 to v0 and
e2 = v0 to v1. D = E_e2(v2) is twice the signed area.

- D > 0: the edges are kept.
- D < 0: A, B and C of all three edges are negated, so inside is positive.
- D = 0: the triangle becomes a line of half-width 0 between S and T (below).

The fourth edge of a triangle is A = 0, B = 0, C = 1 with no push-out, so it
is always inside.

For a zero-area triangle the major axis is x if the x extent of the three
vertices is at least the y extent, else y. S is the vertex with the smallest
coordinate on that axis and T the one with the largest. Ties go to the lowest
vertex index, and if all three are equal on the axis, S = v0 and T = v1.

**Line** (type 1). The endpoints are S = v0 and T = v1, and the half-width w
is v2.x. The line is x-major if abs(Tx - Sx) >= abs(Ty - Sy). With the base
edge L from S to T, and M = abs(B_L) for an x-major line or abs(A_L) for a
y-major one, the four edges are as follows. Where e2 and e3 give two values,
the first is for an x-major line.

===== ========= ========= ===================================================
edge  A         B         C
===== ========= ========= ===================================================
e0    A_L       B_L       C_L + M w
e1    -A_L      -B_L      -C_L + M w
e2    1 or 0    0 or 1    w - min(Sx, Tx), or w - min(Sy, Ty) when y-major
e3    -1 or 0   0 or -1   max(Sx, Tx) + w, or max(Sy, Ty) + w when y-major
===== ========= ========= ===================================================

e0 and e1 are the two long sides, offset by w along the minor axis, and e2
and e3 close the ends, each moved out by w along the major axis. The
parallelogram so formed covers the line's footprint without rounding.

**Point** (type 2). The centre is v0 and the half-size h is v1.x. The edges
form an axis-aligned square: e0 (A = 1, C = h - x0), e1 (A = -1, C = x0 + h),
e2 (B = 1, C = h - y0) and e3 (B = -1, C = y0 + h).

The half-width of a line and the half-size of a point must lie in
[0, 2^16) units (0 to 256 pixels, exclusive). A value outside, including a
negative one, drops the primitive and sets the sticky PRIM_ERROR bit. A
reserved type (3) is dropped without an error bit. Both are counted in
DROP_COUNT.

Sample patterns and push-out
----------------------------

A pattern is four unsigned 8-bit sample offsets inside the pixel: x_min,
x_max, y_min and y_max. The 16 patterns are held in flops and written over
APB. Each edge is pushed out by the selected pattern's extreme samples:

   P = A dx + B dy,  dx = x_max - 256 if A > 0 else x_min,
   dy = y_max - 256 if B > 0 else y_min.

P is at most 0 and fits in 31 signed bits. For a rectangle with corners on
the bin grid, E + P at the corner where E is largest equals the largest E over
the samples of every pixel in that rectangle. A pattern with x_min > x_max or
y_min > y_max is not checked and gives no useful result.

Bounding box and scissor
------------------------

The box in bins is taken from the primitive's extent before clipping:

- triangle, including a zero-area one: minimum and maximum of the three
  vertices;
- line: on its major axis, from the lower endpoint minus w to the higher
  endpoint plus w; on its minor axis, from the lower endpoint minus 2w to the
  higher endpoint plus 2w, because the end edges lie w beyond the endpoints,
  where the centre line has moved by up to w on the minor axis;
- point: x0 - h to x0 + h, and likewise in y.

Each limit is shifted right by 14, and the box is then intersected with
[0, 31] in each axis and with the scissor, which is held in bin units with
inclusive limits. A box wholly off the target or outside the scissor is
therefore empty. A primitive whose clipped box is empty is dropped and
counted in DROP_COUNT.

The limits are held as 22-bit signed values in units, one bit wider than a
coordinate, and as 8-bit signed bin indices after the shift. The clipped box
is four 5-bit bin indices. The widest limits are those of a line's minor axis.
With vertices in [-2^20, 2^20) and w in [0, 2^16), they lie between
-(2^20 + 2^17 - 2) and 2^20 + 2^17 - 3 units, which is bins -72 to 71, so no
limit wraps. A 21-bit limit would wrap, for example on the minor axis of a
line from (-2^20, 2^20 - 1) to (2^20 - 1, -2^20) with w = 2^16 - 1. The 22 bits
hold any w up to 2^19, so the size check, not the width, bounds w. A
primitive dropped for its size can have wrapped limits, but its box is never
used.

E0, the value sent to the slices, is E at the lower corner of the box's first
block: X = (bx_min >> 1) << 15 and Y = (by_min >> 1) << 15.

Setup samples the pattern and the scissor once per primitive, so every
primitive uses one consistent value of each.

Walk and classification
-----------------------

Slice s owns the blocks (kx, ky) with kx mod 4 = s mod 4 and
ky mod 2 = s div 4, which is 32 of the 256 blocks. Its local block index is
``lb = {ky[3:1], kx[3:2]}``. The box in blocks runs from kx0 = bx_min >> 1 to
kx1 = bx_max >> 1, and from ky0 to ky1 likewise. The first owned column is
c0 = kx0 + ((s mod 4 - kx0) mod 4), and the first owned row is
r0 = ky0 + ((s div 4 - ky0) mod 2). If c0 > kx1 or r0 > ky1, the slice owns no
block of the box and drops the packet at its input.

The walker visits rows r0, r0 + 2, ... up to ky1, and in each row the columns
c0, c0 + 4, ... up to kx1, one block a cycle. After it issues block (c, r) it
leaves the row if c + 4 > kx1, or if some edge with A <= 0 finds the block
outside:

   E(Xb, Yb) + P < 0,  Xb = 2^15 c + (A > 0 ? 2^15 : 0),
   Yb = 2^15 r + (B > 0 ? 2^15 : 0).

Such an edge only falls further to the right, so every later block of the row
is outside too. Leaving the last row ends the primitive. A step is four
blocks right (2^17 units) or two block rows down (2^16 units), so each step
is a shift of A or B and the walker holds no multiplier. Every issued block
counts as one issue, even when all its bins turn out to be none.

Bin b (0 to 3) of block (c, r) is bin (2c + b mod 2, 2r + b div 2). For each
bin with lower corner (X0, Y0) = (2^14 bx, 2^14 by) and each edge:

- E_max = E(X0 + (A > 0 ? 2^14 : 0), Y0 + (B > 0 ? 2^14 : 0));
- E_min = E(X0 + (A < 0 ? 2^14 : 0), Y0 + (B < 0 ? 2^14 : 0));
- the edge says none if E_max + P < 0, and full if E_min > 0.

A bin outside the packet's box in bins is none. Otherwise it is none if any
edge says none, full if every edge says full, and partial in every other
case. E = 0 is neither full nor none, so no tie rule is needed. Every partial
or full bin gets one list entry.

The box is sent in bins, not blocks, because a scissor with an odd minimum or
an even maximum cuts through a block. The walk still covers whole blocks, and
the classifier marks the bins outside the box as none.

Lists and offsets
-----------------

A list entry is 32 bits and holds the coverage (partial or full), the type
from the link word and the primitive ID. Entries of one bin stay in the order
in which their primitives were accepted from the link. Four entries make a
line of 128 bits, which leaves as one AXI write beat.

Each bin has a region in memory at LIST_BASE + bin x 2^STRIDE_LOG2. STRIDE_LOG2
is 5 to 20, so a region holds 2 to 65,536 beats of 16 bytes and a 16-bit
offset can't wrap. An offset table holds the next free beat of every bin. A
full line is written at the bin's offset, and the offset then steps by one.

The region's last beat (offset 2^(STRIDE_LOG2-4) - 1) is kept for the flush
line. A full line that would take it is dropped, sets the sticky OVERFLOW bit
and leaves the offset as it was. The flush line is still written there, so the
list still ends in a null entry.

Flush
-----

A write of FLUSH ends a pass. The unit then

1. stops the link (prim_ready low);
2. sends a flush marker to the slices behind every accepted primitive, in the
   same packet stream, so it stays in order;
3. in each slice, waits until every earlier entry is written and then, for
   each of its 128 bins, waits until the bin's line is free, writes null
   entries into the rest of the line and requests it as a flush line;
4. writes each of these 1,024 flush lines at the bin's current offset, even
   when it holds no entry;
5. waits for the B response of every write;
6. clears the offset table (256 cycles);
7. sets DONE and opens the link again.

After a flush every list in memory ends in a null entry. The exact outcome of
FLUSH against other requests is in the interface document.


Pipeline and units
==================

A primitive passes the units in the order of the table. The instance names
are those that the floorplan scripts find by query.

- ``u_link`` (``link_input``) captures the 160-bit link word in flops at the
  pins. prim_ready is registered and is raised only where the FIFO has a
  write slot, so the link accepts at most one primitive every two cycles.
- ``u_fifo`` (``prim_fifo``) holds 256 entries in ``fakeram_256x128``
  (bits 127:0) and ``fakeram7_256x32`` (bits 159:128). Both macros are
  single-port, so write and read slots alternate.
- ``u_setup`` (``edge_setup``) takes one primitive every two cycles over six
  stages, with each multiplier used twice per primitive. It decodes the type,
  forms the edges, applies the sign and the line, point and zero-area forms,
  computes the push-out and the clipped box, evaluates E0, and drops empty,
  reserved and oversized primitives.
- ``u_bcast`` (``broadcast``) sends each 527-bit packet to all eight slices
  as two 264-bit beats on consecutive cycles. It holds a credit counter per
  slice, starting at PKT_DEPTH (4), and sends only when every slice has a
  credit.
- ``u_slice_0`` to ``u_slice_7`` (``bin_slice``) hold the ownership filter,
  start values, walker, classifier, and the list writer with one pending slot
  per list macro, drain requests and perf pulses.
- ``u_list_0`` to ``u_list_7`` (``list_buffer``) each hold four
  ``fakeregfile_64x64`` and the slice's drain engine ``u_drain``, which reads
  full lines into a beat queue.
- ``u_axi`` (``axi_writer``) grants one block's lines every two cycles,
  addresses them from the offset table in ``fakeram_256x64``, and drives the
  AXI4 write channels.
- ``u_apb``, ``u_bridge`` and ``u_regs`` are the APB slave in apb_clk, the
  four-phase bridge, and the core registers in core_clk.
- ``u_flush``, ``u_reset`` and ``u_perf`` sequence the flush and the
  offset-table clear, synchronize the resets, and count events.

Slice pipeline
--------------

The packet buffer holds PKT_DEPTH packets. The start values of a primitive's
first owned block,

   E = E0 + 2^15 A (c0 - kx0) + 2^15 B (r0 - ky0),

are computed from the buffered packet while the walker is still busy with the
one before, so the next primitive starts in the cycle after the last block of
the previous one. Row and primitive changes cost no cycle.

The classifier runs one cycle behind the walker. A skid between the
classifier and the list writer covers the latency of the step loop's stall
decision.

The list writer has one pending slot per list macro. A bin's line is busy from
its drain request (count 4) until the drain engine's free notice. An entry for
a busy bin waits in its macro's slot while entries for other bins are
written, so one full line holds up nothing else, and per-bin order holds
because a later entry for that bin waits behind it. The slot's entry takes the
write port whenever its line is free and the incoming entry can't be written.
Only an entry for a busy bin that finds the slot holding another entry for a
busy bin stops the walker, and then its own bin has no room.

The drain engine reads a full line as row 0 and then row 1 on the read port,
and sends the free notice in the cycle in which it reads row 0. This is safe
because new entries 0 and 1 go to row 0, and row 1 has been read before entry
2 can arrive. The stall flop's next state is computed from the free notices,
so the walker issues again in the cycle in which room appears.

Back end
--------

The AXI writer grants one slice at a time, round robin. A grant takes every
full line of one block (one to four beats) and uses the single-port offset
table twice, a read slot and then a write slot, so grants are at least two
cycles apart. The grant's beats are addressed from the offsets read, and the
new offsets are written back before the next grant reads. AW and W go out as
pairs. The epoch bit in AWID, the count of outstanding writes and the fabric
reset are described in the interface document.

Latency
-------

In an idle unit every stage takes a fixed number of cycles. The FIFO writes
an accepted word in the next cycle and reads it in the read slot after that,
each setup stage and the packet register take one cycle, and each slice
registers beat 1 at its input before the walk starts. The interface
document counts the stages one by one under *Latency*, from the link
handshake to the list macro write and to the AXI beat, and gives the total
as the figure a user may rely on.

Perf pulses and figures
-----------------------

A walker is active while it holds a primitive whose start values are ready and
that has blocks left to issue. In each active cycle exactly one of three
registered pulses is raised:

- ``perf_issue``: a block went out;
- ``perf_stall``: no block went out, and the oldest block not yet written
  holds an entry for a busy bin whose pending slot is taken;
- ``perf_lost``: neither.

An assertion in the slice checks the three against the line states. The top
sums them into ISSUE_COUNT, STALL_COUNT and LOST_COUNT. The testbench checks
the issued blocks of each slice against the walk that the model predicts.
LOST_COUNT stays 0 whatever the AXI back-pressure.

The sustained workload runs with AXI always ready and prints:

- ``FIGURE walker_lost_cycles N``: the summed lost cycles of the run. It must
  be 0.
- ``FIGURE bin_tests_per_cycle X``: BINS_PER_CYCLE times the issued blocks of
  all eight slices, divided by the elapsed cycles of a measured window. In
  that window a packet is always waiting in every slice when its walker
  finishes a primitive, each slice owns at least two blocks of each primitive
  on average, and few enough bins are covered that the lines drain at the AXI
  rate without a stall. It must be at least 8 x BINS_PER_CYCLE (32).
- ``FIGURE axi_beats_per_cycle X`` and the stall count, with no bound.

The window divides by elapsed cycles, not by active ones, because a walker
that waits for its start values is not active and such a cycle would be
neither stalled nor lost. Over the window each walker must therefore issue a
block in every cycle.


The step loop
=============

The walker's step is one cycle. Per edge it holds the current block's values
and the row-start values in flops, and both candidate next values (next
column, next row) are added every cycle from flops. The choice among next
column, next row, next primitive and hold uses only flop outputs: the exit
signs of the current block for the edges with A <= 0, the column and row
limits, the ready flag of the next buffered primitive and the stall flop. The
exit signs of the candidates are formed in the same cycle, through a
carry-save stage ahead of the add, and selected with the values. The loop
holds one 44-bit add and one four-way select.

The budget at the slow corner with scan flops, clock gates, 5% OCV and the
setup uncertainty is as follows. The path delays are estimates until the
first placement.

=================================================  =========
item                                               ps
=================================================  =========
clock period                                       888.9
setup uncertainty                                  -27
5% OCV on launch clock and data path               -45
available                                          about 815
flop clock to output                               60
carry-save stage and 44-bit prefix add             270
four-way select and its select fan-out (352 bits)  90
wire                                               30
setup of the capture flop                          20
loop total (estimate)                              about 470
=================================================  =========

The loop has about 345 ps of room, which we keep for the SLVT cap of 32% of
cells. Should it close only with more SLVT than that, the select fan-out is
split per edge first. A second cycle is never an option, because it would
halve the block rate on every row. The flat timing run reports the loop's
slack in all eight slice instances, and each must meet setup.


Memories
========

=================  =====================  =====  ============  =====================
use                macro                  count  size (um)     ports
=================  =====================  =====  ============  =====================
FIFO bits 127:0    ``fakeram_256x128``    1      16.72 x 84.0  one, read or write
FIFO bits 159:128  ``fakeram7_256x32``    1      8.36 x 42.0   one, read or write
offset table       ``fakeram_256x64``     1      16.72 x 42.0  one, read or write
list buffers       ``fakeregfile_64x64``  32     8.36 x 28.0   one write with bit
                                                               mask, one read
=================  =====================  =====  ============  =====================

Every macro sits behind a wrapper (``fifo_ram_data``, ``fifo_ram_tag``,
``offset_ram``, ``list_ram``) as ``u_macro``. All macro pins are on M4 at the
west edge, and the macros block M1 to M4 only.

List macro b of slice s holds bin b of each of the slice's 32 blocks, as two
64-bit rows per bin: row ``{lb, k[1]}`` holds entries k = 0, 1 or 2, 3, and
entry k sits in half k[0]. The write mask writes one 32-bit entry a cycle. A
row is never read and written in the same cycle. The offset table has one
row per global block ``{ky, kx}``, with the 16-bit offset of bin b at
bits 16b+15:16b.

The SRAM timing models are typical only. We derate them by 10%, which gives a
clock-to-output of 240 ps and a setup and hold of 55 ps at the list macros,
and every figure that rests on them is an estimate.

BINS_PER_CYCLE is 4 (2x2-bin blocks). 2 (2x1-bin blocks) is the only other
legal value, and it keeps four ``fakeregfile_64x64`` per slice and 35 macros
in all, with a block's two bins going to the macro pair that its block row
selects. Three bins don't tile the bin grid.


Clocks and modes
================

========  ========  =====  ================================================
clock     func      shift  domain
========  ========  =====  ================================================
core_clk  888.9 ps  10 ns  everything but the APB slave and its side of the
                           bridge
apb_clk   10 ns     10 ns  APB slave and its side of the bridge
========  ========  =====  ================================================

The clocks are asynchronous. Setup is checked at SS (0.63 V, 100 C) and hold
at SS and FF, with 5% OCV. Uncertainty is 27 ps (setup) on core_clk, 300 ps
(setup) on apb_clk, and 8 ps (hold) on both.

Either clock may run at any frequency up to its rated one, in any ratio.
Figures given in ns hold at the rated clocks. apb_clk may be stopped while no
APB access is in progress, outside resets.

In func mode scan_en is 0. In shift mode scan_en is 1, every flop takes its
scan input and every clock gate is open, and both clocks run at 10 ns.

Crossings
---------

Only the APB bridge and the reset synchronizers cross between the clocks:

- The bridge uses a four-phase request and acknowledge, each through a
  two-flop synchronizer. The address, write data, read data and error are
  held stable while the request or the acknowledge is high, so they need no
  synchronizer. Their paths are held to a maximum delay of one core_clk
  period, shorter than the two cycles that the request takes through its
  synchronizer.
- Each reset pin is synchronized in its own domain. The core side also sees
  the APB reset through a synchronizer, and the APB side sees the core reset,
  so the bridge returns to idle when either side is reset.

Clock gates are ICG cells behind the ``clock_gate`` wrapper, with test enable
on scan_en. They gate the link capture, packet buffers, walker registers,
pattern store, setup stages, drain queues and the AXI pair registers. A
register with a reset value is gated only where its clock gate is open while
its reset is asserted.


Resets
======

The unit has three reset inputs, all active low and asynchronous at the pins:

- ``core_rst_n`` resets the core_clk domain;
- ``apb_rst_n`` resets the apb_clk domain;
- ``fabric_rst_n`` clears the AXI state that a core reset keeps. It is
  asserted at power-up and together with the fabric's own reset, normally
  while core_rst_n is asserted too.

Each is synchronized by two flops in its clock domain and then used as a
synchronous reset. The top takes one more register stage for its units and a
registered copy for each slice, so the whole core domain enters and leaves
reset in the same cycle, three core_clk cycles after the pin. The AXI writer
takes the fabric reset from the second synchronizer stage without a copy,
because it masks AWVALID and WVALID with it.

What each reset does
--------------------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - clears
     - keeps, and what follows
   * - core_rst_n alone
     - FIFO, setup, broadcast and credits, slices, list line states, drain
       engines, the AXI writer's grants and queues, all core registers
       (patterns, scissor, stride, list base, status, counters) and the
       flush sequencer. The epoch bit toggles once.
     - The AW/W pair that was valid stays valid until accepted, and the
       outstanding count is kept. After release the offset table is cleared
       (STATUS.INIT, 256 cycles) with the link held, and prim_ready rises
       at the edge given under Minimum length. No new pair is issued until
       every write from before the reset has its response.
   * - apb_rst_n alone
     - APB slave and the APB side of the bridge. The core side of the bridge
       returns to idle.
     - All core state and traffic run on. A write that was in flight takes
       effect whole or not at all.
   * - fabric_rst_n
     - BREADY, the epoch bit (to 0) and the outstanding count. AWVALID and
       WVALID are masked, and the pair is dropped if the core is in reset
       too.
     - Alone, the core runs on, the last pair is held and offered again
       without the halves that the fabric kept, ahead of the queued beats,
       which are written after the reset. Writes that the fabric takes at the first
       two edges stay counted, and their answers are not stale. Older writes
       in flight are forgotten, and answers to them count as stale. The
       outcome is given in full in the interface document.
   * - all three
     - Everything above. No AXI write appears until a primitive or a FLUSH
       causes one, and AWID starts at 0.
     - This is the power-up reset.

SRAM contents are not reset. The FIFO's pointers are, the list lines' states
are, and the offset table is cleared after every core reset, so no stale
content is ever used.

Minimum length
--------------

Every reset must be asserted for at least 64 core_clk cycles and 8 apb_clk
cycles, with both clocks running. At the functional clocks that is 80 ns, and
in shift mode, with both clocks at 10 ns, 640 ns. The length is set by the longest sequence that a reset must complete while it is
still asserted:

- Synchronous reset of a pipeline. The synchronizer and the registered copy
  take three core_clk cycles, after which every core flop sees an active edge.
  Clock gates of reset registers are open in reset. This needs 4 core_clk
  cycles.
- Core reset against the bridge. The APB side must see the core in reset
  (three core_clk cycles, then up to three apb_clk cycles through its
  synchronizer), end any access with PSLVERR and drop its request (one
  apb_clk cycle), and the dropped request must reach the core side (up to
  three core_clk cycles) before the core leaves reset. Otherwise the core
  would serve a request that the APB side has already failed. This needs
  about 6 core_clk and 4 apb_clk cycles, 45 ns.
- APB reset against the bridge. The core side must see the APB reset (up to
  three core_clk cycles), drop its acknowledge (one cycle), and the dropped
  acknowledge must reach the APB side (up to three apb_clk cycles) before
  the APB side leaves reset, which is two apb_clk cycles after the pin.
  Otherwise a stale acknowledge would complete the next access. This needs
  about 4 core_clk and 5 apb_clk cycles, 54 ns.
- Fabric reset. AWVALID and WVALID are masked after two core_clk cycles and
  the AXI state is cleared after three. The AXI handshakes themselves need no
  time in reset, because a pair not yet taken is either held or dropped.

80 ns leaves more than 25 ns of margin over the longest of these, and the 64
core_clk cycles leave room for one more reset register stage should the placed
reset tree need it. The core reset does not include the offset-table clear, which follows it with the link
held.

No port accepts a transfer while the logic behind it is in reset:

- prim_ready. Here the rising edges of core_clk are counted from the first
  at which the synchronizer samples the pin's new level (edge 1). After
  core_rst_n falls, the link can take a word at edge 3 at the latest. The
  link is in reset from edge 3, and prim_ready, gated by that reset, is low
  from then on. After core_rst_n rises, the core domain
  leaves reset at edge 3, the offset-table clear writes rows 0 to 255 at
  edges 5 to 260, STATUS.INIT and the link hold fall at edge 261, and
  prim_ready rises at edge 262 in a FIFO write slot. The first word can
  therefore be taken at edge 263. A FLUSH written during the clear keeps the
  link closed until DONE. prim_ready does not wait for the responses to
  writes from before the reset.
- BREADY is low while the core domain or the fabric state is in reset.
- During a core reset, an APB access completes with PSLVERR and has no
  effect. During an APB reset, PREADY is low.
- AWVALID and WVALID are raised for a new pair only outside reset. A pair held
  through a core reset is the only transfer offered then, and the flops behind
  it are not in reset.
- AWVALID and WVALID are low at every rising edge of core_clk from the third
  after fabric_rst_n falls to the second after it rises.

AXI lets ARESETn fall asynchronously, wants VALID low in reset, and lets a
master raise VALID only at a rising edge after ARESETn is high. The last rule
is met with two edges to spare. For the first, VALID can still be high at the
first two edges, which are the synchronizer's own latency, and is low for the
rest of a reset of at least 64 cycles. We mask with the synchronizer's second
stage rather than with the pin because the pin is asynchronous. A gate on the
raw pin would give a path from an asynchronous input to the AXI outputs that
no clock times, and the writer, which sees the reset two edges late, would
count handshakes at those edges that the fabric never saw and lose their
beats. A write that the fabric takes at the first two edges therefore stays
in the outstanding count, because the writer and the fabric agree on it.


Floorplan
=========

.. code-block:: text

                 north: APB, clocks, resets, scan
   +--------+-------------------------------------------+---------+
   | APB    | drain engines and beat bus           ---> | offset  |
   | FIFO   | 32 list macros, four above each slice     | AXI     |
   | macros +----+----+----+----+----+----+----+----+---+ writer  |
   |        | s0 | s1 | s2 | s3 | s4 | s5 | s6 | s7 |   |         | east:
   | setup  |    |    |    |    |    |    |    |    |   |         | AXI
   |        +----+----+----+----+----+----+----+----+   |         |
   |        |  broadcast band, two-beat bus      --->   |         |
   +--------+-------------------------------------------+---------+
                west: primitive link

The top is a rectangle of about 2:1. Data enters at the west, fans out along
the broadcast band under the slice row, rises through the slices, leaves them
at their north edges into the list macros, and runs east along the north band
to the AXI writer and the east edge.

- The eight slices sit in one row, all placed R0 on one outline, with
  channels of 2 to 4 um between them. The packet enters on the south edge and
  list writes leave by the north edge.
- The slices' y origin is a multiple of 8.64 um, which lies on both the
  0.27 um row grid and the 0.192 um period of the M6 reservation, so the
  reserved tracks of every slice line up with those of the top.
- The four list macros of each slice sit directly above it as two facing
  pairs. In each pair one macro is mirrored (MY), so the west-edge pins of
  both face one channel. The drain engine sits in and above these channels.
- The broadcast band runs under the row from setup, in the south-west, to
  every slice. The beats are registered at setup and again at each slice's
  input. One more register stage, for all slices alike, is added only if the
  placed span misses.
- The eight drain engines share one 128-bit beat bus that runs east along the
  north band, selected slice by slice along the way, because eight separate
  buses would need about 1,100 horizontal tracks above the list macros.
- Setup and the FIFO macros are at the west with the link pins, and the APB
  slave is at the north-west. The offset macro and the AXI writer are at the
  north-east, with the AXI pins on the east edge.

Pins
----

=====  =====  ==============================================================  =====
level  edge   pins                                                            layer
=====  =====  ==============================================================  =====
top    west   prim_valid, prim_data, prim_ready (162)                         M4
top    east   axi_* (208)                                                     M4
top    north  apb_p* (81), clocks and resets (5), scan (337)                  M5
slice  south  pkt_valid, pkt_first, pkt_data, pkt_credit, slice_id (270),     M5
              flush_done, perf_* (4)
slice  north  lw_*, dq_*, da_* (216), core_clk, core_rst_n (2), scan (33)     M5
=====  =====  ==============================================================  =====

The top has 793 signal pins (423 north) and the slice 525 (274 south, 251
north). No pin of either level is on M6.

Layers
------

- The slices route signals and supply on M1 to M6.
- The top routes signals up to M7.
- M8 and M9 carry only power.

M6 reservation
--------------

Every third M6 track, the tracks whose index on the platform's M6 grid is
divisible by 3, is kept free of wires, vias and straps over every slice and
across the whole width of the unit over the height of the slice row. The
GPU top runs the shader cores' return buses on these tracks. Both flows place
routing blockages on them, and the top's abstract leaves them open. Over a
155.52 um slice row that is 810 tracks for the GPU.

The unit is signed off with those tracks empty, but the buses will switch
beside every slice wire on M6. The flat timing run therefore also times a copy
of the routed top in which every reserved track carries a minimum-width M6
wire. The coupling capacitance is counted twice for setup at SS and dropped
for hold at FF, which covers neighbours that switch against or with the
victim. Setup and hold must pass in that run too.


Clock tree
==========

- core_clk enters at the middle of the north edge, apb_clk at the north-west.
- Each slice's clock pin is on its north edge. The slice has its own tree, and
  the top's tree is balanced to the slices' insertion delay taken from their
  timing views.
- SRAM clock pins are sinks of the top's register tree when it is built.
  Hung on the tree after CTS, as first planned, they drove the insertion
  delay to 1,340 ps.
- The list macros sit near the clock root, so their 64 clock pins (wclk and
  rclk) come out of the tree 100 to 130 ps ahead of the registers' median
  arrival. At that lead the slices' write masks missed setup by up to 99 ps
  (run 022) and the drains' reads missed hold by up to 43 ps (run 023). After
  the tree, buffers in front of each list macro clock pin bring it to about
  50 ps ahead of the registers' median arrival, which the macros' 55 ps hold
  needs. The write paths then keep about 110 ps of setup by the budgets
  below, and the read data about 650 ps.
- Skew and insertion delay are measured flat by our own script, and the
  number of hold buffers at SRAM pins is recorded after CTS.


Power grid
==========

The slice grid:

- M1 and M2 rails on the cell rows;
- M5 straps;
- M6 supply wires on free tracks only. A wide M6 strap needs 0.304 um with
  its spacing, but only 0.16 um lies between two reserved tracks, so these are
  single-track wires with single V6 cuts, as many as the slice's share of the
  drop needs. They are the slice's supply pins.

The top grid:

- the same low grid in the top's own standard-cell areas;
- M5 straps over the SRAMs, whose supply rails are on M4;
- M6 straps in the list band, which is outside the slice row and so not
  reserved, to join M5 to M7, because both are vertical and no via joins
  them directly;
- M7 straps over everything, the slices included, landing on the slices' M6
  wires;
- an M8 and M9 mesh, with the unit's supply pins on M9.

IR drop split
-------------

Static IR drop may be 3% per rail in total. The drops of the two levels add,
so the limit is shared out: 1.0% for the slice's own grid, measured from its
M6 pins, and 2.0% for the top's grid, measured from the M9 pins to the slice
pins and the top's cells. Each SRAM counts at 4 mW, 140 mW for the 35 macros.
The logic's power comes from the sustained workload's activity.


Scan
====

- Full scan, with the flops swapped to scan flops from the first synthesis.
- Chains stay inside one level and one clock domain and hold at most 450
  flops each, under the 500 limit. No chain crosses a partition.
- Chains are stitched by location after global placement (in the slice after
  the first global placement, in the top after the main one, so that their
  links do not pull registers across the die), and again after the clock
  tree, leaf by leaf, before timing repair. In the top each part of that walk
  goes to the chain whose scan ports lie nearest its ends. They never end on a
  synchronizer's first stage.
- The slice has SLICE_SCAN_CHAINS (16) chains for its 6,126 flops, about
  383 a chain. The top has TOP_SCAN_CHAINS (40) of its own for about 13,100
  flops, one or more of them in the apb_clk domain. Both counts were set from
  the first synthesis, at which ten and 24 chains gave 614 flops a chain.
- Scan ports are declared in the RTL at both levels. The top has SCAN_PORTS
  (168) inputs and outputs, and each slice's chains are wired to their own
  top ports.
- A scan shift simulation runs through every chain at both levels.


Sizes and margins
=================

Cells
-----

The counts below are measured at SS on the slice's run 020 and the top's
run 052, the layouts in use. Synthesis keeps the hierarchical names of
registers and clock gates, so these are counted by unit, while the
combinational cells are flat and are counted in total only. The final layout
adds the clock trees and the repair and hold buffers, and its counts leave out
fill and tap cells. The top's own figures leave out the slices and the 35
SRAM macros.

================================  =========  =======  =========  ======  ============
level                             stage      cells    registers  clock   cell area
                                                                 gates   (um2)
================================  =========  =======  =========  ======  ============
slice                             synthesis  20,434   6,126      28      3,269.9
slice                             final      26,755   6,126      28      4,267.8
top, own logic                    synthesis  51,153   13,602     95      7,809.8
top, own logic                    final      79,968   13,602     95      11,591.0
top, flat (eight slices and top)  synthesis  214,625  62,610     319     33,969.0
top, flat (eight slices and top)  final      294,008  62,610     319     45,733.5
================================  =========  =======  =========  ======  ============

The synthesis figures come from each level's synthesis log and cell report,
the top's own area being its total less the slices and macros that the report
lists. The final figures are the sums of the cell classes in the flow's final
report of each run. The flat rows add eight slices to the top.
The combinational cells of the synthesized netlists are 14,280 in the slice
and 37,456 in the top (the top's synthesis times its port paths 60 ps
tighter since run 041).

Registers and clock gates by unit, counted by name in the synthesized
netlists of runs 020 and 037 (the top's counts are the same in run 052's
netlist but for u_link, which has prim_ready's register since run 048):

=====================================  =========  ===========
unit                                   registers  clock gates
=====================================  =========  ===========
slice: ``u_packet_in``                 3,347      6
slice: ``u_walker``                    1,055      3
slice: ``u_list_write``                993        16
slice: ``u_classify``                  731        3
top: ``u_setup``                       3,327      9
top: ``u_list_0`` to ``u_list_7``      916 each   8 each
top: ``u_axi``                         1,367      4
top: ``u_regs``                        579        16
top: ``u_bcast``                       290        1
top: ``u_perf``                        264        0
top: ``u_link``                        163        1
top: ``u_bridge``                      123        0
top: ``u_apb``                         82         0
top: ``u_flush``                       31         0
top: ``u_fifo``                        27         0
top: ``u_reset``                       21         0
=====================================  =========  ===========

The layouts keep every register. The mean cell of the final layouts is
0.16 um2 in the slice and 0.15 um2 in the top, against the 0.115 um2 that
the plan assumed. The locked limits plan 52,000 cells for the slice and 36,000
for the top's own logic as the reference of the size check, which allows 1.5
times that in synthesis. The slice's synthesis is at 0.39 times its plan and
the top's at 1.42.

Area
----

Utilization of the slice is standard-cell area over core area. Utilization of
the top is all standard cells of the block, flat, plus the macro area, over
the top's core. Taps, fill and decap are not counted. The plan sized the
outline from its estimates (3,000 um2 a slice and 2,080 um2 of the top's own
logic), as below. The outline that the flow carries was derived again from
the placed netlists (RTL freeze and outline).

- Slice: 3,000 um2 at 58% gives 5,170 um2, about 38 x 137 um.
- Macros: 32 x 234.1 um2 (list) + 1,404.5 + 351.1 (FIFO) + 702.2 (offsets)
  = 9,948 um2.
- Top: (26,080 + 9,948) um2 at 52% gives about 69,300 um2, which at 2:1 is
  about 372 x 186 um. We plan 375 x 187 um.

Width of the top:

==================================  =============
item                                um
==================================  =============
eight slices of 38 um               304
seven channels of 3 um (2 to 4 um)  21 (14 to 28)
slice row                           325
west and east columns               50
core width                          375
==================================  =============

With 10 um channels the row alone would be 374 um and leave no room for the
west and east columns, so the channels are kept at 2 to 4 um. The columns
hold the FIFO macros (16.72 um wide), the offset macro (16.72 um), setup, the
link and the AXI writer, about 9,300 um2 against about 4,500 um2 of top cells
and macros. The broadcast band carries about 310 wires on M4 and M6 at half
their tracks.

Height of the top:

=======================================  ===
item                                     um
=======================================  ===
broadcast band                           12
slice row                                137
list macros with 1 um halos              30
north band (beat bus and drain engines)  6
core margins                             2
core height                              187
=======================================  ===

Pin channels
------------

Each slice pitch of 48.384 um (a 45.36 um slice and a 3.024 um channel)
holds four list macros of 8.36 um (33.44 um), two pin channels of 6.0 um and
two gaps of 1.472 um, one between the pairs and one between neighbouring
groups. Each group of four is centred on its slice. Each channel serves two
facing macro edges of 208 pins on 28 um, which has 583 M4 tracks per edge.
The slice's list pins on M5 meet M4 in the 2.16 um gap between the row and
the list macros, since the macros' own M5 straps (every 0.54 um) take most of
M5 over them. The hold buffers that remain after the early
macro clock also sit in these channels, which have 168 um2 each
(6.0 x 28 um).

Pins against tracks
-------------------

We count pins against every second track of the pin layer, on the
outline that the flow carries (pin counts from the LEF views of runs 020
and 037).

===========  ===========  ============  =========  ==========
edge         length (um)  layer, pitch  pin slots  pins (use)
===========  ===========  ============  =========  ==========
slice south  45.36        M5, 48 nm     472        274 (58%)
slice north  45.36        M5, 48 nm     472        251 (53%)
top west     231.12       M4, 48 nm     2,407      162 (7%)
top east     231.12       M4, 48 nm     2,407      208 (9%)
top north    436.32       M5, 48 nm     4,545      423 (9%)
===========  ===========  ============  =========  ==========

The slice edges are the tight ones, and they still leave every third slot
free.

Port budgets
------------

The locked port budgets of the top are external delays, in ps. The room
inside is the period less the budget and the setup uncertainty, before OCV.

================  ========  ======  ==================================================
ports             external  inside  path inside
================  ========  ======  ==================================================
prim_* in, out    320       542     pin to capture flop, prim_ready flop to pin
axi_* in          400       462     AWREADY, WREADY, BVALID to the writer's flops
axi_* out         445       417     writer's output flops to the east edge
apb_p* in, out    4,000     5,700   APB slave at the north-west
================  ========  ======  ==================================================

Every AXI and link output comes straight from a flop, and the AXI writer sits
next to the east pins, so 417 ps covers the clock insertion, the flop and
about 100 um of wire. The exceptions are AWVALID and WVALID, each of which
passes one AND2 with the fabric reset's second synchronizer stage. The slow
library gives about 30 to 50 ps for that cell at light load, which the 417 ps
still cover. The synchronizer must then be placed beside the writer, so that
the second stage reaches the gates within the same budget.

The slice's budgets are derived from the top's paths and kept in its own
constraints. Each path between a top flop and a slice flop has 862 ps
(888.9 less 27), shared between the two sides.

==================================  ========  ======  ==================================
slice ports                         external  inside  outside path
==================================  ========  ======  ==================================
pkt_*, core_rst_n, slice_id in      450       412     setup or reset register, up to
                                                      400 um of band
pkt_credit, flush_done, perf_* out  450       412     back along the band to the west
                                                      end of the row
lw_*, dq_* out                      250       612     about 30 um to the macros (55 ps
                                                      setup, 50 ps early clock)
da_* in                             250       612     drain engine just above
==================================  ========  ======  ==================================

slice_id is tied at the top. scan_en is held at 0 in func mode. The slice's
scan ports have 450 ps in func mode and 3 ns in shift mode. The top's scan
ports have 300 ps outside the block in func mode, where they carry no
function, so that the slice's 450 ps leave about 150 ps for the wire between
the slice's scan pins and the top's. With 450 ps at both levels, flat timing
of run 018 missed on the slices' chain ends by 41 to 54 ps.

Broadcast span
--------------

From setup's output register at the west to the south pins of slice 7 is
about 400 um of buffered wire, about 250 ps at SS, with the fan-out to eight
slices along it. With 50 ps of clock to output this fits the 450 ps external
budget of the slice's packet inputs. The beat is 264 bits, not 527, because it
crosses the whole row and the top can't route over the slices below M7.

AXI rate
--------

The offset table has one port, so a grant takes two cycles, and the W channel
takes at most one beat a cycle. With n beats in a grant (1 to 4):

   rate = min(1, n / 2) beats per cycle.

Single-beat grants, as from meshes of small triangles, give 0.5 beat per
cycle (9.0 GB/s). Grants of two beats or more give 1 beat per cycle
(18.0 GB/s at 16 bytes and 1.125 GHz). The fabric's round trip bounds the rate
too: with L cycles from AW to B and at most 255 writes outstanding, the rate
is at most 255 / L. A beat holds four entries, so the lists sustain 2 to 4
entries a cycle, against up to 32 bin tests a cycle.

Throughput
----------

==============================  =========  ================
quantity                        per cycle  per second
==============================  =========  ================
primitives (link and setup)     0.5        562.5 M
blocks per slice                1          1.125 G
bin tests (8 x BINS_PER_CYCLE)  32         36.0 G
AXI beats                       0.5 to 1   9.0 to 18.0 GB/s
list entries to memory          2 to 4     2.25 to 4.5 G
==============================  =========  ================

The walkers keep up with the AXI port when at most one bin test in eight (or
one in 16 for single-beat grants) makes an entry. A flush writes 1,024 flush
lines, at best in 256 four-beat grants, then clears the offset table, so it
takes at least about 1,300 cycles (1.2 us) plus the fabric's round trip.


RTL freeze and outline
======================

The RTL was frozen at commit 2e3ac20. From then on an RTL change needs a
reason from a report, a review or a failing test. The changes since then are
these:

- AXI writer and fabric reset synchronizer, for review findings A6 and A7 and
  the failing run ``reset_and_flush_cases`` (cases fabric_reset_alone and
  fabric_reset_valid). With fabric_rst_n asserted alone, stale responses
  wrapped the count of outstanding writes, so FLUSH never reached DONE, and
  the VALIDs stayed high at four edges of the reset. A response now counts
  only while the count is above zero and is stale otherwise. The pair not yet
  taken is held through a fabric reset alone, and the writes taken at the
  first two edges stay counted. AWVALID and WVALID are masked by the
  synchronizer's second stage, whose registered copy is removed. The run
  passes all five cases.
- Broadcast credit counters, for the sign-off's register check on run 028.
  The eight counters were an unpacked array, which synthesis and the check
  name differently, so 2,029 registers of the top found no partner by name.
  They are now one packed array, and synthesis names the top's other
  unpacked arrays by row and bit as the check does (see the tools' notes).
- AXI writer's beat multiplexer, for the north band's congestion on runs 029
  to 035. Written as one OR over eight selected drains, it was merged by
  synthesis with the drains' own slot multiplexers into one network in which
  single gates took slot registers of up to five drains. The placer then drew
  the slot registers of all eight drains toward the middle of the band (those
  of slice 0 stood 220 um east of its list macros), and global routing found
  7,328 nets in a 50 x 37 um box there (run 036 at placement). The beat now
  runs east through a chain of eight kept nets, one OR stage per slice, as
  the floorplan intends, so each drain's slot registers and stage stay above
  their slice. The function is unchanged.
- Link input's ready, for a finding in the specification's review (A9) and
  the rule that no port accepts a transfer while the logic behind it is in
  reset. The ready flop sees the synchronized core reset one edge late, so
  prim_ready could be high at the fourth edge after core_rst_n fell, while
  the link was in reset, and a word taken there was lost. The port is now
  the flop gated by the link's reset, and is low from the edge at which the
  link enters reset.
- Link input's ready port, for the flat timing run of the top on run 047
  (setup -22.6 ps at SS on prim_ready, -31.8 ps with the reserved M6 tracks
  filled). The port's path began at the core reset register, in the north
  band at x 243 um, ran through that reset's buffer tree to the AND gate of
  the last change and on to the pin at the west edge, and was 478 ps long
  from the register's clock. prim_ready now comes from a register of its own
  that takes ready_next, the link's reset and the core synchronizer's second
  stage (the reset's value at the next edge), so it holds the same value as
  before at every edge, and the layout fixes it beside its pin like the other
  port registers. The function at the ports is unchanged.
- AXI writer under fabric_rst_n alone, for the failing cases
  fabric_reset_half_pair and fabric_reset_window_answers of
  ``reset_and_flush_cases``. A pair whose AW or W the fabric took before its
  reset was offered afterwards as the other half alone, which the fabric,
  having dropped the first half, paired with the next pair's. And the answers
  to writes taken at edges 1 and 2 carried the old epoch's BID, so in epoch 1
  they were counted stale while completing their writes. The pair is now
  offered again without the halves that the fabric keeps, and those answers
  are not stale (interface document, Fabric reset). A stale response no
  longer completes a write outside the wait after a core reset.
- AXI writer's next pair after a pair taken in two parts, for the failing
  case fabric_reset_split_pair of ``reset_and_flush_cases``. When the fabric
  took at edge 1 or 2 of its reset the half that completed a pair whose other
  half it had taken before edge 1, the writer loaded the next queued beat at
  that edge, so the dropped half was never offered again, and the next pair
  could reach the fabric at edge 2 ahead of it. After a pair whose halves
  are taken at different edges, the next pair is now loaded two cycles
  later, so the held pair is still the one with the dropped half when the
  reset reaches the writer. With both READYs high the port still carries one
  beat a cycle.

The outline is derived from the placed layouts of the frozen netlists (slice
run 020, top run 025), with utilization counted as in the Area section.

=====================  ===============  ==============  ==============  ===============
level                  cell area        target          core            die
=====================  ===============  ==============  ==============  ===============
slice                  3,849.8 um2      58%             6,637.6 um2     45.36 x 155.52 um
top, flat              51,661.2 um2     52%, about 2:1  99,348 um2      447.9 x 225.0 um
=====================  ===============  ==============  ==============  ===============

The top's flat cell area is its own 10,914.4 um2, eight slices of 3,849.8
um2 and 9,948.4 um2 of SRAM macros. The slice's present outline already
gives 58.1%, so it stays. The top's present die of 457.92 x 237.60 um gives
48.1%, and the derived one, about 445.8 x 222.9 um of core with the 1.08 um
margins, is smaller by 7.4% of area. It leaves about 62 um across for the
west and east columns beside the 384 um slice row (72 um today) and about
67 um of height for the bands above and below the 155.5 um slice row (80 um
today).

The bands were derived again from track counts for that die, and placed and
routed globally (record of runs 029 to 033):

- The broadcast band carries about 290 nets along the row (267 of them the
  broadcast bus). At 7.56 um it has 157 M4 and 118 M6 tracks, which forces
  bus hops onto M2, and setup at global route fell by 355 ps (run 030). It
  stays at 16.2 um, so the slices stay at y 17.28.
- The north band carries the beat bus, the drains and the AXI writer. At
  20.6 um global routing stopped with 3,168 nets across a 22 um edge that
  has 2,378 tracks (run 029). It needs 29.2 um.
- With both bands kept, the height is 233.28 um, and the goal's largest area
  allows 436.32 um of width (101,785 um2, 1.87:1). The west column is then
  29.2 um of core (FIFO macros and setup) and the east column 21.0 um (offset
  table and AXI writer). The flow carries this outline. Its first detailed
  route left 93 violations where the north band meets the list band above
  slices 4 and 5 (run 032). The beat chain cleared that (run 037), and the
  present layout on this outline is run 052.
- The list band's M6 straps start 0.5 um above the list macros' bottom edge,
  not at the slice row's top. The top's M5 straps begin at their lowest M6
  strap, and where one stood over a slice's list pins in a pin channel the
  router dropped neighbouring pins to M4 at one height (20 markers in six
  slices on run 039, none from run 041 on). The same five pairs stand over
  the macros.


Verification
============

The specification and a bit-exact reference model come before the RTL. The
model writes the test inputs and the expected memory images. The top-level
testbench is written from this specification and the interface document by
another author than the RTL. It checks every AXI beat against the model, the
registers, and the link and AXI protocols. The slice is tested where it
stands, by the top's testbench. Its runs include the sustained workload,
random back-pressure, degenerate and clipped primitives, lines, points, every
pattern, flush, overflow, AXI error responses, and each reset alone in
mid-traffic, all together, at minimum length, from a random start state, in
each cycle of a transfer between clocks, and with an access in the first
cycle after each reset ends.

Our own scripts cover a scan shift simulation through every chain, a
four-state simulation in which no control output is unknown after the
power-up reset, flat timing of the step loop in all eight slice instances and
of the whole unit (with the reserved M6 tracks empty and filled), and the
floorplan checks: utilization, channels, pin sides, macro orientation, scan
chains, routing layers, SLVT share (at most 32% of cells, per level and
flat), the M6 reservation, and clock skew and insertion delay.

The flat timing run reads the slices' registers along with the top's. Its
port budgets count from the register nearest the mean clock arrival at the
unit's own registers, the point that the top's sign-off, the hand-off SDC
view and the integration notes give; the run finds that register among the
top's registers once the parasitics are read, and reads the constraints
again against it. Taken over every register, the slices' included, that mean
lay 35 ps earlier at FF on run 048 (221.9 ps against 256.9 ps), and every
port budget moved by as much: the link's inputs missed hold by 11.8 ps there
while the top's sign-off gave them +6.7 ps.
