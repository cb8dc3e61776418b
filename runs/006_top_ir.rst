Top: supply wires over the slice row in the columns
===================================================

Sign-off of the routed run 018 failed its static drop at the FIFO tag macro in
the west column::

  fail drop/VDD: 15.165 % (at most 2), 106 mV at u_fifo.u_ram_tag.u_macro (5.26, 129.168)
  fail drop/VSS: 14.802 % (at most 2), 104 mV at u_fifo.u_ram_tag.u_macro (5.26, 128.784)

Cause
-----

M5 and M7 are both vertical and only M6 joins them. Over the height of the
slice row every third M6 track is reserved, and the top's wide M6 straps fit
only in the broadcast band below the row and the list band above it. The M5
straps over the SRAMs of the west and east columns were therefore fed only at
their two ends, some 155 um apart, and the macros at mid-height hung at the
end of that length of M5.

Fix
---

We now draw single-track VDD and VSS wires on the free M6 tracks (index 1 and
2 of each group of three) across both columns over the row's height, as the
slice does inside itself. One pair stands every six groups (1.15 um), so a
sixth of the columns' free M6 tracks is taken. Each wire has two VIA56 cuts to
every M5 strap of its net and two VIA67 cuts to every M7 strap, 80 nm apart so
that V6 keeps its 45 nm. The wires stop 0.5 um short of the outer slices and
1 um inside the row's edges, and skip any track that would come near an
existing M6 supply shape. The grid step reports::

  [INFO FLW-0922] M6 columns: 536 single-track wires, 11390 cuts

Run 019 is run 018's netlist taken again from the floorplan through placement
with the new grid. The placement check passes ``m6_supply_clear`` (no supply
shape on or beside any of the 810 reserved tracks) and ``m6_reserved``.

Measure
-------

``make ir-top`` runs the layout tool's static analysis on the placed layout at
the typical corner. Every SRAM draws 4 mW and every slice 2.421 mW, and the
logic takes its default activity. The nets are fed along the M9 straps rather
than at the M9 pins, so the figures are far above sign-off's and serve only to
compare grids. Run 018 is measured on its own placed layout.

=====================================  ========  ========  ==========
Figure                                 018       019       trial
=====================================  ========  ========  ==========
M6 pair every N groups                           6         3
Worst VDD drop (mV)                    726       37.6      32.4
Worst VDD drop (%)                     103.7     5.37      4.62
Worst VSS rise (mV)                    725       32.3      34.3
Worst VSS rise (%)                     103.6     4.62      4.89
Average VDD drop (mV)                  127       4.2       3.9
FIFO tag macro, VDD drop (mV)          691       10.2      8.6
FIFO tag macro, VSS rise (mV)          686       8.7       7.1
=====================================  ========  ========  ==========

On 018 the worst points are at the FIFO tag macro and the logic beside it in
the west column (x 26 to 32, y 68 to 70). With the wires, the worst VDD point
is logic in the same column at (25.8, 67.2) and the worst VSS point lies in
the list band at (36.5, 181.4), above the row. A pair every three groups gains
little more and doubles the tracks taken, so we keep six.

Not run or not checked
----------------------

- Sign-off's drop was not run. It needs the routed layout and its workload.
- The top was not taken past placement, so the router has not seen the new
  wires or the tracks that they take, and neither the router's checker nor
  the design rule deck has seen the new cuts.
- Timing of run 019 was not compared with run 018.
- The placement check also fails ``utilization`` (48.0% against 49 to 55%),
  as it does on run 018 (48.1%) with the slice counted at 3,838.4 um2.
