=======================
faaborg-bin interface
=======================

This document gives what is seen at the ports and registers of faaborg-bin,
fully enough to verify the unit from. The function behind it, the reset
lengths and the timing budgets are in the specification (*faaborg-bin
specification*). Bit fields are written MSB first, as ``[high:low]``.


Top ports
=========

============  ===  =====  ========  ==========================================
port          dir  width  clock     meaning
============  ===  =====  ========  ==========================================
core_clk      in   1                core clock, 888.9 ps (func), 10 ns (shift)
apb_clk       in   1                APB clock, 10 ns, asynchronous to core_clk
core_rst_n    in   1      async     core domain reset, active low
apb_rst_n     in   1      async     APB domain reset, active low
fabric_rst_n  in   1      async     clears the AXI state that a core reset
                                    keeps, active low
prim_valid    in   1      core_clk  a link word is offered
prim_data     in   160    core_clk  link word
prim_ready    out  1      core_clk  registered, low in the link's reset
axi_awvalid   out  1      core_clk  write address valid
axi_awready   in   1      core_clk  write address ready
axi_awaddr    out  40     core_clk  beat address, bits 3:0 zero
axi_awid      out  1      core_clk  epoch bit
axi_awlen     out  8      core_clk  0 (one beat)
axi_awsize    out  3      core_clk  4 (16 bytes)
axi_awburst   out  2      core_clk  1 (INCR)
axi_wvalid    out  1      core_clk  write data valid
axi_wready    in   1      core_clk  write data ready
axi_wdata     out  128    core_clk  one line of four entries
axi_wstrb     out  16     core_clk  all ones
axi_wlast     out  1      core_clk  1
axi_bvalid    in   1      core_clk  write response valid
axi_bready    out  1      core_clk  high outside reset
axi_bid       in   1      core_clk  epoch bit of the response
axi_bresp     in   2      core_clk  response, OKAY = 0
apb_psel      in   1      apb_clk   slave selected
apb_penable   in   1      apb_clk   access phase
apb_pwrite    in   1      apb_clk   write
apb_paddr     in   12     apb_clk   byte address
apb_pwdata    in   32     apb_clk   write data
apb_prdata    out  32     apb_clk   read data
apb_pready    out  1      apb_clk   access complete
apb_pslverr   out  1      apb_clk   access failed, valid with apb_pready
scan_en       in   1      (shift)   0 in func mode, 1 in shift
scan_in       in   168    (shift)   chain inputs, 40 top chains then 16 per
                                    slice
scan_out      out  168    (shift)   chain outputs, in the same order
============  ===  =====  ========  ==========================================

Every AXI output comes straight from a flop, except AWVALID and WVALID,
which each pass one AND gate with the synchronized fabric reset (Fabric reset
below). prim_ready also comes straight from a flop, which takes the link's
synchronized core reset one edge ahead, so that the port is low from the
edge at which the link enters reset.


Primitive link
==============

The link is a valid/ready interface in core_clk. A word is transferred at a
rising edge where prim_valid and prim_ready are both high. Once prim_valid is
high, prim_valid and prim_data must hold until the word is taken.
prim_ready does not depend on prim_valid in the same cycle.

The link takes at most one word every two cycles. prim_ready is low during a
core reset and the offset-table clear after it (STATUS.INIT), from a FLUSH
until DONE is set, and while the FIFO is full.

=========  =======  ==========================================
bits       field    meaning
=========  =======  ==========================================
[159:156]  pattern  sample pattern select, 0 to 15
[155:154]  ptype    0 triangle, 1 line, 2 point, 3 reserved
[153:126]  prim_id  primitive ID, copied into every list entry
[125:105]  v2y      signed 13.8
[104:84]   v2x      signed 13.8; half-width of a line
[83:63]    v1y      signed 13.8
[62:42]    v1x      signed 13.8; half-size of a point
[41:21]    v0y      signed 13.8
[20:0]     v0x      signed 13.8
=========  =======  ==========================================

AXI4 write master
=================

Every write is a single 16-byte beat: AWLEN 0, AWSIZE 4, AWBURST INCR,
WSTRB all ones and WLAST 1. The port has no AWLOCK, AWCACHE, AWPROT or AWQOS,
and no read channels.

Pairs
-----

AW and W are issued as a pair. AWVALID and WVALID rise in the same cycle.
Each stays high, with its address or data stable, until its own handshake,
and is then low unless a new pair starts. A new pair can start in the cycle
after the last handshake of the one before, so the port can carry one beat a
cycle. If the two halves of a pair were taken at different edges, the next
pair starts two cycles later. The fabric never holds half a write. A half
that a fabric reset made the fabric drop is offered again ahead of every
later pair (Fabric reset).

Outstanding writes
------------------

The writer counts the pairs issued and not yet answered by a B response. A
held pair counts from the cycle in which it is raised. At most 255 writes are
outstanding. A core reset does not clear the count, and only fabric_rst_n
restarts it. The fabric must not return a B response for which no write is
outstanding. If it does, the response is stale and the count stays at zero,
so the count never wraps.

Epoch
-----

AWID carries an epoch bit. It is 0 after fabric_rst_n and toggles once at
each core reset, when the core domain enters reset. A pair keeps the AWID
with which it was raised.

After a core reset no new pair is issued until every write issued before the
reset has its response. Every B response taken meanwhile is stale, whatever
its BID. Later, a response whose BID differs from the current epoch is stale
too, unless it answers a write that the fabric took at edge 1 or 2 of its
last reset (Fabric reset). A stale response is dropped: it sets no status
bit, completes no write of the new epoch, and is counted in STALE_B_COUNT.

Because the unit waits for the old writes, a write from before a reset can't
land after a write of the new pass to the same address, even though the two
have different IDs.

Responses and errors
--------------------

axi_bready is high whenever neither the core domain nor the AXI state is in
reset. A response that is not stale and whose BRESP is not OKAY sets the
sticky STATUS.AXI_ERROR. The write still counts as done, and it is not
retried. BEAT_COUNT counts the W handshakes of the current epoch. The W
handshake of a pair held through a core reset is not counted.

Fabric reset
------------

fabric_rst_n is the fabric's ARESETn. It reaches the writer through a
two-flop synchronizer, and AWVALID and WVALID are masked by the
synchronizer's output. Counting the rising edges of core_clk from the fall of
fabric_rst_n, AWVALID and WVALID can be high at edges 1 and 2 and are low from
edge 3. BREADY is low from edge 4. A write that the fabric takes at edge 1 or
2 counts as a write after the reset, and a response taken at edge 3 is
stale. The answer to such a write is not stale, whatever its BID, and it
sets AXI_ERROR if its BRESP is not OKAY. The fabric answers one ID in order,
so while such writes are unanswered, the first responses with their AWID
are taken as theirs. A half of a pair that the fabric takes at edge 1 or 2
stays with the fabric, and a half that it took before edge 1 is dropped by
its reset. The dropped half is offered again after the reset, with the other
half if that was not taken and alone if the fabric took it at edge 1 or 2,
and it counts as outstanding. No later pair comes before it, because a pair
whose halves were taken at different edges holds back the next one (Pairs),
so the next one can't be taken at edge 2. The fabric must therefore answer a write that it takes at those
edges, or hold AWREADY low from the fall of fabric_rst_n. Otherwise the write stays
in the count, and FLUSH can't reach DONE until the next fabric reset. After
fabric_rst_n rises, AWVALID and WVALID are low at edges 1 and 2, and BREADY at
edges 1 to 3.

With core_rst_n asserted too, the pair is dropped and every write is
forgotten. fabric_rst_n asserted alone is described under *Where requests
meet*.

Order
-----

No two beats of one pass go to the same address, so the fabric may complete
writes in any order. The beats of one bin leave in offset order, and the
order between bins and slices is free.


Latency
=======

A list entry leaves on the AXI port in the beat of its line once the line is
full, or in the flush. For a primitive whose entry completes a line, in an
idle unit with AWREADY and WREADY held high, the first beat that carries
one of its entries is taken exactly 33 cycles after the link took the
primitive. The unit is idle when the FIFO, setup, the broadcast, the slices,
the drains and the writer hold no other work and no flush or offset-table
clear is running. Entries of earlier primitives that wait in lines not yet
full do not count as work.

We count rising edges of core_clk from the link handshake (edge 0) to the
edge at which the beat's W handshake takes place. The writer raises AWVALID
and WVALID at edge 32, so the AW handshake falls on the same edge as the W
handshake. Each stage below ends at the edge given.

================================================  ======  ====
stage                                             cycles  edge
================================================  ======  ====
FIFO write, in the next write slot                1       1
FIFO read, in the next read slot                  1       2
setup, six stages                                 6       8
setup's packet register                           1       9
broadcast, beats 0 and 1                          2       11
slice input register, beat 1                      1       12
packet buffer and start values                    1       13
walker loads the primitive                        1       14
classifier and its output register                2       16
list writer's head and write register             2       18
list macro write and line request                 1       19
drain's block choice and read start               2       21
reads of rows 0 and 1, beat captured              3       24
group proposed to the writer                      1       25
writer's proposal register and grant              2       27
offset read and offset write                      2       29
beat fetch and beat queue                         2       31
AW/W pair raised                                  1       32
AW and W handshakes                               1       33
total                                             33
================================================  ======  ====

Under load a primitive waits behind earlier ones in the FIFO, in setup, in
the walk and at busy lines, behind other slices' grants and behind
back-pressure from the fabric. No bound is given for that case.


APB slave
=========

The slave is APB3 (PREADY and PSLVERR, no PSTRB or PPROT) in apb_clk, with
32-bit data and a 12-bit byte address. An access starts when PSEL is seen and
completes when PREADY is high in its access phase. Accesses pass to the core
domain through the bridge, so each takes several apb_clk cycles, typically
five or six, and the testbench must not rely on a fixed count. Accesses are
served one at a time, in order, and a write has taken effect in the core
domain before its PREADY.

An address that is not in the map, including any address with bits 1:0 not
zero, completes with PSLVERR = 1, read data 0 and no effect. A write to a
read-only register is ignored with PSLVERR = 0. Bits not listed read 0, and
writes to them are ignored.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 18 16 30

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - CTRL
     - W, reads 0
     - 0
     - commands
   * - 0x004
     - STATUS
     - R, W1C
     - 0x20, then 0
     - state and sticky bits
   * - 0x008
     - SCISSOR
     - RW
     - 0x1F1F0000
     - scissor in bins
   * - 0x00C
     - STRIDE_LOG2
     - RW
     - 10
     - log2 of the bytes per bin region
   * - 0x010
     - LIST_BASE_LO
     - RW
     - 0
     - list base, address bits 31:4
   * - 0x014
     - LIST_BASE_HI
     - RW
     - 0
     - list base, address bits 39:32
   * - 0x020
     - PRIM_COUNT
     - R
     - 0
     - primitives accepted from the link
   * - 0x024
     - DROP_COUNT
     - R
     - 0
     - primitives dropped by setup
   * - 0x028
     - ISSUE_COUNT
     - R
     - 0
     - sum of perf_issue over the slices
   * - 0x02C
     - STALL_COUNT
     - R
     - 0
     - sum of perf_stall
   * - 0x030
     - LOST_COUNT
     - R
     - 0
     - sum of perf_lost
   * - 0x034
     - BEAT_COUNT
     - R
     - 0
     - W handshakes of the current epoch
   * - 0x038
     - STALE_B_COUNT
     - R
     - 0
     - stale B responses dropped
   * - 0x040 + 4i
     - PATTERN[i], i = 0 to 15
     - RW
     - 0x80808080
     - sample pattern i

Every register is reset by the core reset. STATUS reads 0x20 from the end of
the core reset until the offset-table clear has ended.

Fields
------

============  =======  ==============  =======================================
register      bits     field           meaning
============  =======  ==============  =======================================
CTRL          0        FLUSH           1 starts a flush. Ignored while BUSY.
                                       Held until the clear ends if written
                                       while INIT.
CTRL          1        CLEAR_COUNTERS  1 clears the seven counters
STATUS        0        DONE            set when a flush ends, cleared by
                                       writing 1 or by a new FLUSH
STATUS        1        BUSY            read only, a flush is accepted and not
                                       yet done
STATUS        2        OVERFLOW        sticky, a full line was dropped because
                                       its region was full
STATUS        3        PRIM_ERROR      sticky, a line or point was dropped for
                                       its size
STATUS        4        AXI_ERROR       sticky, a response that was not stale
                                       had BRESP other than OKAY
STATUS        5        INIT            read only, the offset-table clear after
                                       a core reset is running
SCISSOR       [4:0]    x_min           first bin column kept
SCISSOR       [12:8]   y_min           first bin row kept
SCISSOR       [20:16]  x_max           last bin column kept
SCISSOR       [28:24]  y_max           last bin row kept
STRIDE_LOG2   [4:0]    stride          5 to 20. A written word outside 5 to
                                       20, bits 31:5 included, completes with
                                       PSLVERR = 1 and changes nothing.
LIST_BASE_LO  [31:4]   base            address bits 31:4; bits 3:0 read 0
LIST_BASE_HI  [7:0]    base            address bits 39:32
PATTERN[i]    [7:0]    x_min           smallest sample x offset in the pixel,
                                       in units
PATTERN[i]    [15:8]   x_max           largest sample x offset
PATTERN[i]    [23:16]  y_min           smallest sample y offset
PATTERN[i]    [31:24]  y_max           largest sample y offset
============  =======  ==============  =======================================

A scissor with a minimum above its maximum drops every primitive as empty.
The counters are 32 bits and wrap. A counter read returns one consistent
value. DROP_COUNT counts reserved types, size errors and empty boxes.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - PATTERN or SCISSOR write while primitives are in flight
     - Setup samples both once per primitive, so each primitive uses all of
       the old value or all of the new one. Which primitive first sees the
       new value is free. Every primitive accepted after the write's PREADY
       sees it.
   * - STRIDE_LOG2 or LIST_BASE write during a pass
     - Takes effect within a few cycles. Each beat uses the values current
       when it is addressed, so the lists of that pass are undefined, and
       every beat lands between LIST_BASE and LIST_BASE + 2^30 for the base
       then current. Software writes them only when the unit is idle.
   * - FLUSH while primitives arrive
     - No word is taken after the fourth core_clk edge that follows the
       write's PREADY, and prim_ready stays low until DONE. Every primitive
       accepted before DONE is set is listed in the lists that this DONE
       completes, and none accepted later is. Which primitive is the last
       of the pass is free.
   * - FLUSH while BUSY
     - Ignored, with PSLVERR = 0. The running flush completes as before.
   * - FLUSH while INIT
     - BUSY is set at once, and the flush starts when the clear ends.
   * - FLUSH while DONE is set
     - DONE is cleared and the flush starts.
   * - flush end and a write of 1 to DONE in one cycle
     - DONE is set.
   * - sticky event and its W1C in one cycle
     - The bit stays set.
   * - CLEAR_COUNTERS while events are counted
     - All seven counters clear in one cycle. An event near that cycle may
       be counted or lost, and which is free. Every event after the write's
       PREADY is counted.
   * - two APB accesses
     - Served in order, one at a time.
   * - core_rst_n alone, in traffic
     - The link drops prim_ready, accepted primitives and unwritten lines are
       lost, and every register returns to its reset value. A held AW/W pair
       stays valid until taken. After the reset, STATUS.INIT is set for the
       offset-table clear, and then the unit accepts primitives again. New
       AW/W pairs wait until the old writes are answered.
   * - apb_rst_n alone, in traffic
     - Core state and traffic are not touched. PREADY is low during the
       reset. A write in flight takes effect whole or not at all.
   * - core_rst_n and apb_rst_n together
     - Both of the above. The bridge is idle afterwards.
   * - all three resets together
     - Everything returns to reset, AWVALID and WVALID fall, AWID is 0, and
       no write appears until a primitive or a FLUSH causes one.
   * - fabric_rst_n without core_rst_n
     - The core domain runs on. The link, the slices, the drains and the
       beats queued in the writer are kept, and the writer issues no pair
       during the reset. AWVALID, WVALID and BREADY behave as under Fabric
       reset above. The last pair is held with its VALIDs low if a half of
       it is not yet taken or was taken at edge 1 or 2. A pair with one half
       taken before edge 1 and the other at edge 1 or 2 is still the last
       pair, since the next pair waits two cycles after a pair taken in two
       parts. The held pair is offered afterwards with AWID 0, without the
       halves that the fabric took at edges 1 and 2 and ahead of the queued
       beats, so a half taken before edge 1 is offered again, alone or with
       the other. The epoch bit restarts at 0. The count of outstanding
       writes restarts from the held pair and the writes that the fabric
       took at the first two edges of the reset, less the responses taken
       there. Answers to those writes are not stale, whatever their BID.
       Every older write is forgotten. A response that arrives while the
       count is zero, or whose BID is neither 0 nor the AWID of a write
       taken at the first two edges and still unanswered, is stale and
       completes no write. The queued beats are written after the reset,
       and FLUSH reaches DONE as usual. If the fabric dropped the older
       writes with its own reset, as AXI requires, no answer to them arrives
       and the lists of the pass lack their beats. If it still answers them,
       STALE_B_COUNT counts each answer that is stale by the rule above. An
       old answer that is not is taken for one of the new writes, and that
       write's own answer is then the stale one, so DONE can come before
       every write of the pass is answered.
   * - core reset during a flush
     - The flush is abandoned. DONE stays 0 and the lists of that pass are
       undefined.
   * - B response of an old epoch
     - Dropped and counted in STALE_B_COUNT, as under Epoch above.
   * - APB access during a core reset
     - Completes with PSLVERR = 1, read data 0 and no effect.
   * - APB access as the core reset starts
     - One whose PSEL is seen 20 ns or more before core_rst_n falls
       completes normally, and the reset then clears its effect. One whose
       PSEL is first seen after core_rst_n falls completes with PSLVERR = 1
       and no effect. In between, either.
   * - APB access as the core reset ends
     - One that starts within two apb_clk cycles after core_rst_n rises
       completes with PSLVERR = 1 and no effect. One that starts 40 ns or
       more after it completes normally. In between, either.
   * - APB access as the APB reset ends
     - One whose PSEL is high in the first cycle after apb_rst_n rises is
       served normally, once the APB domain has left reset.
   * - full line at the region's last beat
     - Dropped, OVERFLOW set, offset unchanged. The flush line is still
       written there.


Slice ports
===========

``bin_slice`` is placed eight times as ``u_slice_0`` to ``u_slice_7``. All
its ports are in core_clk, and every output comes from a flop.

==========  ===  =====  =======================================================
port        dir  width  meaning
==========  ===  =====  =======================================================
core_clk    in   1      clock
core_rst_n  in   1      synchronous reset, active low, a registered copy from
                        the top
slice_id    in   3      slice number s, tied at the top
pkt_valid   in   1      a beat is on pkt_data (two consecutive cycles a packet)
pkt_first   in   1      high on beat 0
pkt_data    in   264    beat
pkt_credit  out  1      pulse, one packet buffer entry freed, also for a
                        dropped packet or a flush marker
lw_en       out  4      write an entry into list macro b (bit b)
lw_row      out  24     row address of macro b at [6b+5:6b]
lw_mask     out  8      half select of macro b at [2b+1:2b], bit 0 for bits
                        31:0
lw_entry    out  128    entry for macro b at [32b+31:32b]
dq_valid    out  4      pulse, a line of macro b is ready to drain
dq_block    out  20     its local block lb at [5b+4:5b]
dq_flush    out  4      bit b: the requested line of macro b is a flush line
da_valid    in   4      free notice, the line of macro b at da_block was read
                        (row 0)
da_block    in   20     local block at [5b+4:5b]
flush_done  out  1      pulse, the flush marker is processed and every flush
                        line requested
perf_issue  out  1      pulse, a block was issued
perf_stall  out  1      pulse, active and stalled
perf_lost   out  1      pulse, active, neither issued nor stalled
scan_en     in   1      shift enable
scan_in     in   16     chain inputs
scan_out    out  16     chain outputs
==========  ===  =====  =======================================================

A bin never has more than one line in flight. While its line is busy, from a
full line's dq_valid until da_valid, no entry is written for it. After a
flush marker and every earlier entry, the slice takes each of its 128 bins as
its line becomes free, writes null entries into every position of the line
that holds no entry (a whole row at once, with lw_mask 11, where both halves
are empty), requests the line with dq_flush set, resets the count, and then
pulses flush_done. Every requested line is therefore complete in the macro,
and the drain never edits a line. The top's credit counter for each slice
starts at PKT_DEPTH (4).

Packet
------

A packet is 527 bits. Beat 0 carries packet[263:0], and beat 1 carries
{0, packet[526:264]}. A flush marker has flush = 1 and every other field 0.

===============  ==================  ====================================
bits             field               meaning
===============  ==================  ====================================
[526]            flush               flush marker
[525:524]        ptype               type from the link word
[523:496]        prim_id             primitive ID
[495:491]        by_max              box in bins, clipped
[490:486]        by_min
[485:481]        bx_max
[480:476]        bx_min
[119e+118:119e]  edge e, e = 0 to 3  a [118:97], b [96:75], e0 [74:31], p
                                     [30:0] within the edge
===============  ==================  ====================================

A, B, E0 and P are signed, with widths 22, 22, 44 and 31.


List memory
===========

Each of the 1,024 bins has a region of 2^STRIDE_LOG2 bytes:

   region(bx, by) = LIST_BASE + (32 by + bx) x 2^STRIDE_LOG2

Beat j of a region is at region + 16 j. Entry k of a beat (k = 0 to 3) is the
32-bit little-endian word at byte offset 4k, which is wdata[32k+31:32k]. The
whole table spans 1,024 x 2^STRIDE_LOG2 bytes, 32 KiB at STRIDE_LOG2 = 5 and
1 GiB at 20. Addresses wrap at 2^40.

=======  ========  =======================================================
bits     field     meaning
=======  ========  =======================================================
[31:30]  coverage  01 partial, 10 full, 00 null (end of list); 11 is never
                   written. A null entry is all zeros.
[29:28]  ptype     type from the link word (a zero-area triangle stays 0)
[27:0]   prim_id   primitive ID
=======  ========  =======================================================

A list is read from beat 0, entry 0, up to the first null entry. Its entries
are in the order in which the primitives were accepted from the link. Beats
after the one that holds the null entry were not written in the pass and may
hold data of an older pass.

The last beat of a region, 2^(STRIDE_LOG2-4) - 1, is kept for the flush
line, so a list holds at most 4 x (2^(STRIDE_LOG2-4) - 1) + 3 entries. When
STATUS.OVERFLOW is set, some bin dropped a full line. Only a bin whose list
reaches the last beat can have lost entries, and its list then holds the first
entries of the pass, the entries of its last partial line, and the null.
