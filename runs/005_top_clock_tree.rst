Top: clock tree, SRAM clocks and global route
=============================================

Runs 015 to 017 took the top through clock tree synthesis, the repair after
it and global routing. Timing is at SS in the functional mode with propagated
clocks on global-route parasitics unless a line says otherwise; hold is at FF.

SRAM clock pins
---------------

The earlier scripts took the 67 SRAM clock pins off the clock net before the
tree and, after it, joined each to the output of the nearest ungated tree
buffer, the list macros one level nearer the root. On run 014 that failed
twice over. The joined nets drove macro pins up to 100 um away without a
buffer, so the latency under them rose to 1,340 ps, and the list macros then
arrived hundreds of picoseconds ahead of the drain flops that capture their
read data. Hold repair stopped at its buffer limit::

  [INFO RSZ-0032] Inserted 16186 hold buffers.
  worst hold  -474.7 ps at u_list_6.u_drain.g_slot[2].row1_q[30]

With the pins left on the clock net, the tree builder takes them as sinks of
the register tree (they share its trunk down to their own leaf buffers) and
clocks the list macros ahead of the registers by itself. On run 015, before
any repair.

Latencies at SS, estimated from placement, in ps:

==========================  ==========================================
Sink                        Latency
==========================  ==========================================
Top registers               379 to 420
Slice clock pins            120 to 137, plus 256 to 270 inside a slice
Clock gates                 88 to 323
FIFO and offset macros      342 to 391
List macros                 253 to 269
==========================  ==========================================

The slices' registers thus land at 376 to 407 ps, balanced with the top's,
and the list macros are about 125 ps early at SS and 100 ps at FF. At FF every
one of the 4,798 SRAM inputs met hold before repair (worst +66 ps on the list
macros, +3 ps on the FIFO and offset tables), and the read data met hold into
the drains by 96 ps. After the repair with its 10 ps margin, 53 of the 4,567
hold buffers stand on nets into SRAM pins.

The early clock costs the write side at SS: the worst write mask path missed
by 185 ps before repair, on a chain of BUFx3 cells that repair then replaced.

Global route
------------

The stock repair after global routing begins with repair_design, which ran
for over twenty minutes on run 015 without an end (the machine was shared at
a load of about 30). We skip it and repair timing alone in a hook, rerouting
the changed nets.

The writer's registered beat path (runs 016 to 018)
---------------------------------------------------

The RTL now registers the writer's pop and select, holds a three-beat queue
at the writer, and registers every drain's empty flag and the slices' flush
and perf pulses. Synthesis of the top runs at high effort (48,597 cells,
13,533 registers).

On run 016 the placer left ``u_axi.awaddr_q`` at x 145, 300 um from its pins,
and ``base_q`` in the south-west beside the APB registers; after the tree the
AXI outputs missed by up to 173 ps. The AXI pins had been spread over 180 um
of the east edge, with the address at the bottom and the data at the top. We
now fix each register that drives an output port (169 of them) in the row
nearest its pin (``port_registers.tcl``), gather the AXI pins over 100 um in
the north-east beside the writer, and raised the die by 4.32 um, which widens
the list band to 33.5 um for the eight beat buses.

The last pair of M6 straps under the row reached the reserved tracks at
y 17.7 to 18.5, which the router's checker reported as 26 shorts on M6. The
grid script now counts whole pairs inside each band (run 018).

=============================  ========  ========  ========
Figure                         016       017       018
=============================  ========  ========  ========
Placed WNS, SS (ps)            -176.6    +29.0     +5.4
Placed TNS, SS (ps)            -16,694   0         0
After the tree, WNS (ps)       -163.3    +6.6      -52.5
Global route WNS, SS (ps)      -115.3    -15.6     -56.8
Global route overflow          4,229     4,238     2,254
Routed WNS, SS, SPEF (ps)                          -52.0
Routed TNS, SS (ps)                                -3,676
Hold WNS, FF (ps)              4.2       10.0      1.6
Hold buffers                   6,842     9,262     8,560
Hold buffers at SRAM pins                78        70
Router violations                                  0
Top cells                      76,513    76,692    85,513
Flat utilization (%)           49.0      48.1      49.2
=============================  ========  ========  ========

The global route's overflow is counted against the capacity less the 25%
that the platform keeps for detailed routing, and every gcell edge over it
still had free tracks; it sits in the list band from x 240 to 340, where the
beat queue's 8:1 multiplexer gathers the eight 128-bit beats. The router then
finished with no violation, and its own checker found none on the final
layout.

The routed misses are all inside setup (``s4_line_offset`` and the packet's
push-out sums, -52 ps, 217 endpoints): 25 to 35 cells of logic between two
flops some 25 um apart, so a matter of the RTL's stages. Run 017 met these
paths at placement and after the tree; the spread between 017 and 018 comes
from the placement alone.

The picture ``doc/images/faaborg_bin.png`` is drawn from the final layout of
run 018 (``make picture-final-top``).

Not run or not checked
----------------------

- Timing of run 018 is from the flow's SPEF, not from the sign-off command's
  extraction.
- Flat utilization counts the slices at their placed cell area; the routed
  slice is about 9% larger.
- The SRAM hold count is of hold buffers whose output reaches an SRAM input
  through hold buffers alone.
