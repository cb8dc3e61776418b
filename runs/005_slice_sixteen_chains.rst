Slice: sixteen chains and the first whole sign-off
==================================================

The slice was rebuilt from its current RTL (flush padding in the slice,
``dq_flush[3:0]`` in place of ``dq_count``) with ``SLICE_SCAN_CHAINS`` at 16,
through routing and GDS, and given to the sign-off command whole for the first
time. Synthesis gives 20,432 cells (6,126 flops, 3,268 um2, SLVT 8.1%), and the
chains now hold 383 flops each (the last 381)::

  [INFO FLW-0913] scan: core_clk has 6126 flops in 16 chains
  [INFO FLW-0912] scan: chain 15 has 381 flops

Pin placement
-------------

Sixteen chains bring 35 clock, reset and scan pins to the middle of the north
edge, and the span left for them (3.2 um) holds 33 pins at every second M5
track::

  [WARNING PPL-0110] Constraint has 35 pins, but only 33 available slots.
  [ERROR PPL-0111] 1 constraint(s) does not have available slots for the pins.

The span is now 3.6 um, taken from the inner ends of the spans of list macros 1
and 2, which still hold their 55 pins with room to spare.

Port buffers (run 015)
----------------------

The first routed layout passed slack, clocks, DRC, LVS and IR, but failed
electrical::

  FAIL  electrical   12 of 13 items passed
        fail port_buffers: 3 ports meet logic with no buffer or pad between:
        slice_id[0], slice_id[1], slice_id[2]

The placement step buffers every port, and then its timing-driven repair
rebuilt gates onto the port nets ahead of those buffers. ``slice_id`` has only
a 10 ps launch time, so its own net looked like the earliest source. The loads
of ``slice_id[0]`` after global placement were::

  rebuffer1413/A (INVx1)  _24125_/A (XNOR2x2)  _21377_/B (OR2x2)

We now buffer the ports in a hook before global placement (with the platform's
barred cells already barred) and mark each net between a port and its buffer
as untouchable. The flow's own port buffering is off. All 524 port nets keep a
single buffer to the end, and electrical passes in run 016.

Results
-------

=========================  ==========  ==========  ==========
Figure                     Run 007     Run 015     Run 016
=========================  ==========  ==========  ==========
Chains x flops             10 x 613    16 x 383    16 x 383
Placed cells               25,752      27,000      26,485
Cell area (um2)            4,179       4,277       4,245
Utilization (%)            63.1        64.6        64.1
SLVT share (%)             8.7         6.8         7.9
Setup, func SS (ps)        23.7        29.4        39.8
Hold, func FF (ps)         5.1         5.9         5.5
Router violations          0           0           0
DRC (ASAP7 deck)           not run     0           0
IR drop (%)                0.79 (a)    0.24        0.32
Sign-off electrical        PASS        FAIL        PASS
=========================  ==========  ==========  ==========

(a) Default activity at TT on the flow's own grid analysis. Runs 015 and 016
use the workload's activity from sign-off (2.4 mW).

In run 016 every timing item passes in both modes at SS, TT and FF. The worst
setup paths at SS are the packet buffer's writes (``in_data_q`` into
``g_entry``, +39.8 ps) and its read path from ``read_ptr_q`` into the walker
(+40.0 ps). The worst hold is at FF from ``pkt_data`` into ``in_data_q``
(+5.5 ps), because the ports' minimum delay of 0 counts from the mean clock
arrival, and hold repair placed 4,096 buffers. Clock latency is 247 ps at SS,
with 22.6 ps of skew and 31.6 ps of clock slew. The placed design (ideal clocks) misses by 13.2 ps on the classify
path from ``u_classify.value_q`` to ``out_cover_q``, which the repair after
the tree closes.

The layout picture of the routed slice, ``doc/images/bin_slice.png``, was
drawn from run 016 by ``make picture-slice``.

With gatesim and mutants in the pending list, the same layout gave::

  SIGNOFF OPEN bin_slice (not signed off): 24 passed; open: mutants, gatesim

gatesim had failed on both netlists from every start, because the top's
assertions (``rtl/top/prim_fifo.sv`` line 90, ``rtl/top/broadcast.sv`` line 83)
fired at 0 and 1 ns, before the core reset's synchronizer had acted. Once those
checks were armed only after the reset, gatesim passed on the same layout. The
slice's netlist from the new RTL (a change to checks alone) is the same file
as the layout's input, so the layout was not rebuilt. With only the mutants
over all modules pending, the last run gave::

  PASS  gatesim      2 of 2 items passed
  OPEN  mutants      1 of 2 items passed
  SIGNOFF OPEN bin_slice (not signed off): 25 passed; open: mutants

Open
----

- mutants: 20 of 30 caught over all modules (bar 85%), while control logic now
  passes. Every survivor lies in the slice RTL (list write's busy, flush-pad
  and head-done terms, packet input, classify's full test, the prefix adders),
  so the top's bench needs sharper checks there. The figure moved between 19
  and 23 of 30 as the top's RTL changed during these runs.
- Hold at FF has 5.5 ps, about what flat timing loses inside a block, so the
  top's flat run must be watched there.
- Synthesis warns that ``queue_q`` in ``rtl/slice/slice_list_write.sv``
  (line 240) has three entries under a 2-bit pointer.
