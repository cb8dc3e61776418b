Top: first whole sign-off of the routed top
===========================================

The sign-off command was run whole on run 018 (files of commit 3ad682d, the
slice's views from its run 016 with the typical view added) at 8 threads. It
took over 50 minutes on a shared machine. The items that reported are below;
the design rule check over the top's GDS, which the command splits into
windows, had not finished when the session had to end, and so neither had
the checks that follow it (antenna, levels, goals, faults, record). Those
are not run, which counts as failed, not as passed.

::

  PASS  structure    7 of 7 items passed
  PASS  crossings    7 of 7 items passed
  PASS  bench        15 of 15 items passed
  PASS  equiv        6 of 6 items passed
  PASS  electrical   13 of 13 items passed
  OPEN  slack        35 of 36 items passed
          fail setup/func/SS: -0.03825 ns, u_setup.s3_width[2] to u_setup.s4_line_offset[36];
          133 of 34400 endpoints miss, by 1.74 ns in all
  PASS  lvs          7 of 7 items passed
  PASS  gatesim      22 of 22 items passed
  OPEN  ir           0 of 2 items passed
          fail drop/VDD: 15.165 % (at most 2), 106 mV at u_fifo.u_ram_tag.u_macro
          fail drop/VSS: 14.802 % (at most 2), 104 mV at u_fifo.u_ram_tag.u_macro
  PASS  mutants      2 of 2 items passed

Both misses were already listed. The setup paths carry 25 to 35 cells of
logic between flops 25 um apart inside setup and need one more pipeline
stage in the RTL. The drop comes from the west column, where the M5 straps
over the FIFO macros had no M6 feed over the slice row; the grid scripts now
draw single-track M6 supply wires there (run 019, record 006), which the next
routed top must carry through sign-off.

==============  ==============  ===============
Figure          run 018         limit
==============  ==============  ===============
Setup, SS       -38.3 ps        0 (133 misses)
Hold, FF        passes          0
IR drop, VDD    15.2 %          2.0 %
LVS             passes
DRC             not finished
==============  ==============  ===============
