Top: the M6 reservation through the sign-off, the router's 24 markers, run 052
==============================================================================

Review row B7 was open because no layout with wires on the reserved M6
tracks had been through DRC and LVS, and no route had been made over the
hand-off abstract. Both were done on run 051's build first, and both found a
fault. A third look, at the 24 rect-only markers that the router's final
check left on VSS M5, found a third. The two layout faults were fixed in the
flow scripts, and the clean build of the new commit made top run 052. The
slice stayed run 020; its rebuilt database is byte for byte that of run 020.

Trial route over the hand-off LEF
---------------------------------

``make trial-route`` places the top's hand-off LEF in a test die 5.12 um
larger on each side (80 M6 pitches, so the macro's tracks are the die's),
gives each of the 810 reserved tracks a net from a pin on the west edge to
one on the east edge, and routes them on M6 alone. The global router takes
no single layer, so it gets M5 and M6 and a guide off M6 counts as a fault.

On the LEF of run 051 every net routed straight along its own track with
no via, but the router left two markers a net::

   nets                  810
   nets routed           810
   nets clean            0
   router markers        1620
   check_drc markers     1620
   TRIAL ROUTE FAIL: 1620 router markers, 1620 check_drc markers; 810 of 810 nets with faults

Every marker was an M6 spacing fault between a bus wire and the obstruction
strip just above or below it (return_0 on track 17.296 um: markers at y
17.248 to 17.280 and 17.312 to 17.344, against the strips 0 to 17.248 and
17.344 to 17.440). The abstract drew the unit's two minimum-width wires
between openings as one 96 nm strip. M6's spacing table asks 72 nm from
metal 33 nm wide or more, and the router takes an obstruction at its drawn
width, so a bus wire needed 72 nm where the strip left 32. The GDS itself is
legal: every M6 shape within 72 nm of a reserved track is 32 nm high, and
none is closer than 32 nm.

The views script now writes the strips between openings, and the 72 nm edge
of each end block beside an opening, under ``LAYER M6 DESIGNRULEWIDTH 0.032``.
On the views of run 051 written by the new script, the LEF read-back passes
on both levels and the trial passes. A copy of the LEF in build/ with the
middle track closed fails on that track::

   == hand-off LEF, exit status 0
   nets routed           810
   nets clean            810
   router markers        0
   vias                  0
   guides off M6         0 of 810
   hand-off LEF: TRIAL ROUTE PASS
   == closed LEF, track y 95.056 um closed, exit status 1
   marker Short on M6, nets {return_405}, x 0.000 to 436.320, y 95.040 to 95.072 um in the macro
   closed LEF: TRIAL ROUTE FAIL: 1 router markers, 1 check_drc markers; 1 of 810 nets with faults
   TRIAL ROUTE CHECK PASS

Filled copy through the sign-off
--------------------------------

``make filled-top`` writes the final DEF again with a 32 nm M6 wire on every
reserved track across the die (the flat timing run's fill: 810 wires of
436.32 um at y 17.296 to 172.624 um, each a net with a pin on the west
edge), and streams it as the final GDS is, with the slices' GDS merged.
Against the final GDS only the top cell differs, by 810 M6 shapes, 810 pin
shapes and 810 labels; the 1,196,433 instances and every other layer are
equal. ``make signoff-filled`` runs the sign-off's drc, lvs and routing on
it (signoff/faaborg_bin_filled.toml, with the same limits).

On run 051 drc and lvs passed. The routing check failed with 6,480 M6
shorts, one for each bus wire across each slice::

   FAIL  routing      5 of 6 items passed, 806 s
           fail rules/Short/M6: 6480 ...: inst:u_slice_0 and m6_return_0 at 52.920 17.296 um, ...

The top's flow reads a slice abstract closed on all of M6, because the top
never routes M6 over a slice. The filled configuration now names the slice's
hand-off LEF, open on the reserved tracks as the top's is; with it the
routing check passed on the same copy (6 of 6 items).

The deck reads 212 of the die's 1,056 windows of 10 um. Of these, 73 lie
over the slice row (their centre within y 17.28 to 172.8 um), counted from
the window files that the run leaves. No marker of the stock rules that the
sign-off does not judge lies on a reserved track in V5.M6 or V6.M7.

The router's 24 markers
-----------------------

The router's final check of run 051 left 24 rect-only markers on
VSS M5 at y 43.704 to 43.752 um, in pairs, one pair on each of the twelve
VSS M5 straps over the offset table (u_axi.u_offsets.u_macro, x 418.52 to
435.24 um, top edge 44.16 um). They are real shapes:

=============================================  =======================  ===================
shape (first strap; the others at +0.54 um)    x (um)                   y (um)
=============================================  =======================  ===================
VSS M5 strap                                   419.460 to 419.580       2.160 to 43.728
VSS M6 supply column wire                      414.788 to 435.240       43.712 to 43.744
VIA56 cut centres                              419.480, 419.560         43.728
VIA56 enclosures on M5                         419.468 to 419.572       43.701 to 43.755
markers                                        419.460 to 419.580       43.704 to 43.752
=============================================  =======================  ===================

The M6 supply columns' script placed a cut wherever its centre lay on a
strap, ends included. The wire on the track at 43.728 um met the straps'
top ends there, so half of each cut's M5 enclosure stood 27 nm beyond the
strap and the VSS shape on M5 was no longer a rectangle, which M5 forbids.
Of the 10,704 cuts of the columns, exactly these 24 had an enclosure outside
their strap. The markers were the same over the whole die, in small boxes
round them and in boxes whose edges cut through them, so they are not tile
artefacts. With the 24 cuts deleted from run 051's database in a scratch
session the checker found none.

The sign-off's routing check did not list them because the router's
checker skips a rect-only corner that is covered by fixed shapes alone, and
supply wires and their cuts are fixed. A routed L-shaped wire added in the
same box was reported, so the check is live there.

The script now places a cut only where its enclosure on the strap's layer
lies within the strap (commit 174c408). Run 052 has 10,680 cuts in the
columns and the router's final check reports no marker.

Run 052
-------

The clean clone of commit 59e7b1e built both layouts (the slice, its
abstract and the top from synthesis to GDS in 20 minutes at 8 threads). The
top's global route gave run 051's figures (overflow 1,053 tracks, wire
length 1,220,764 um), and its finish step's ECOs took the same steps within
a few cells.
The clone was then brought to commit 031f271, whose changes lie outside the
layouts' inputs, and ``make signoff`` ran on it.

``make signoff`` took 137 minutes at 8 threads after the layouts, and every
part passed: SIGNOFF PASS on the slice (26 checks) and the top (28 checks),
the filled copy's drc, lvs and routing (SIGNOFF PARTIAL with no failing item,
as --only leaves the rest out), and OWN SIGN-OFF PASS, the trial route
included::

   SIGNOFF PASS bin_slice: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS faaborg_bin: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS  routing      6 of 6 items passed, 481 s
   PASS  lvs          7 of 7 items passed, 638 s
   PASS  drc          3 of 3 items passed, 2678 s
           note: the deck ran on 212 of the die's 1056 windows; --seed draws others
   SIGNOFF PARTIAL faaborg_bin_filled (not signed off): 3 passed; not run: ...
   hand-off LEF: TRIAL ROUTE PASS
   closed LEF: TRIAL ROUTE FAIL: 1 router markers, 1 check_drc markers; 1 of 810 nets with faults
   TRIAL ROUTE CHECK PASS
   OWN SIGN-OFF PASS

The filled copy's DRC read 212 windows, 73 of them over the slice row (a
window's centre, from its device shapes, within y 17.28 to 172.8 um). The
top's own run read 212 as well, 72 over the slice row, and 25 of its windows
lie elsewhere than the filled run's, so the stock rules' marker counts of
the two runs also differ in via rules of other layers (V2, V4 and V7, by up
to 148). None of the M6, V5 or V6 stock markers of either run lies on a
reserved track.

=========================================  ==============  ==============
figure                                     run 051         run 052
=========================================  ==============  ==============
router markers after the finish step       24              0
cuts of the M6 supply columns              10,704          10,680
sign-off setup, SS / TT                    +20.3 / +164.6  +20.5 / +165.1
sign-off hold, SS / TT / FF                +13.1 / +7.9 /  +13.1 / +8.0 /
                                           +3.9            +3.9
IR drop, VDD / VSS                         1.73% / 1.71%   1.73% / 1.71%
flat setup / hold                          +13.9 / +5.0    +13.8 / +5.0
flat, tracks filled, setup / hold          +5.1 / +3.6     +5.0 / +4.1
filled copy: drc, lvs, routing             pass, pass,     pass, pass,
                                           6,480 shorts    pass
                                           (top flow's
                                           slice LEF)
trial route over the hand-off LEF          1,620 markers   0 markers
placed cells, cell area (um2)              79,929,         79,968,
                                           11,589.4        11,591.0
hold buffers                               5,680           5,680
power at the workload (mW)                 378.2           378.1
=========================================  ==============  ==============

Times are in ps. The trial and the filled routing check of run 051 are
those before the LEF and configuration changes; both pass on run 051 after
them, as above. The power moved with the bench's longer workload (the
lone-point pass now sends three earlier points to each block).

Not done
--------

- OpenROAD's checker on the final DEF over the whole die reports 854
  markers of other types (corner spacing, end-of-line, metal spacing,
  minimum width), none rect-only and none near the offset table. The
  sign-off's routing check, which leaves out its tiles' false edge markers,
  lists none. They were not looked into one by one.
- The floorplan log warns that the FIFO tag macro's VDD and VSS pins are cut
  off from the grid before the post-PDN step adds the macro grids; the
  sign-off's grid check passes on the final database. Not followed further.
