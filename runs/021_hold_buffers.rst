Hold buffers of release 1.2 by class, slice run 020 and top run 052
===================================================================

Release 1.2 carries 4,056 hold buffers in the slice and 5,680 in the top's
own logic, so 38,128 in the flat unit (the eight slices are one layout). We
counted them by class on both final databases before any change to the flow,
so that the next release can be held against the same figures with the same
rule, and read a sample of paths in the two largest classes of each level to
name what asks for them.

Class rule
----------

``make hold-classes-slice`` and ``make hold-classes-top`` run
flow/common/hold_classes.tcl on the level's 6_final.odb. Both levels name
their buffers alike: ``hold<n>`` from the repair after the clock tree and the
one after global routing, and on the top also ``hold_eco<n>`` from the
post-route step and ``hold_last<n>`` from the last-violations ECO. The slice
has neither of the last two.

Each buffer follows its chain of hold buffers forward to the pins it ends on
and back to what drives it. A chain that starts at an input port is of class
input port. Otherwise the end pins give the class: scan shift (an SI pin),
register (any other register pin), SRAM pin, slice pin (another macro), output
port or logic, and mixed where a chain ends on more than one kind.

A single-input cell on a port net (the port's buffer) is now followed like a
hold buffer. The slice keeps every port net untouched, so its repair puts the
hold buffers behind the port buffer, and the top's earlier rule counted them
by their end pins: on the slice it gave no input port buffer at all (704 of
them as register, 17 as scan shift, 1 as logic). The top has port buffers
too, so its counts on run 052 moved:

===========  ===========  ========
class        earlier      now
             rule
===========  ===========  ========
scan shift   3,591        3,489
register     1,133        674
input port   7            569
logic        411          408
output port  347          347
mixed        120          122
SRAM pin     71           71
total        5,680        5,680
===========  ===========  ========

- 460 buffers start behind a buffer on a prim_data port (459 were register,
  1 logic) and 102 behind the buffer of a scan_in port (were scan shift).
  The 7 of the earlier rule stand directly on a prim_data port net.
- hold196566 and hold199967 drive an inverter and the buffer of an output
  port, so they are now mixed, not logic.

The script stops with an error instead of writing a table when the database
does not exist, when it holds no hold buffer (a repair that named its buffers
otherwise would read as zero), or when a chain ends on no pin. Run on a
missing path, on slice run 020's 3_place.odb, and on a scratch copy of the
slice's final database with the loads of hold3585 cut::

   [ERROR FLW-0990] hold classes: no database .../missing/orfs/results/asap7/bin_slice/base/6_final.odb
   [ERROR FLW-0991] hold classes: no instance named hold*, hold_eco* or hold_last* in bin_slice (.../6_final.odb)
   [ERROR FLW-0992] hold classes: no pin at the end of 1 hold buffers (hold3585)
   make: *** [Makefile:107: hold-classes-slice] Error 1

Counts
------

===========  ==============  ============  ==================
class        slice run 020   top run 052   flat (8 x slice
                                           + top)
===========  ==============  ============  ==================
scan shift   3,244           3,489         29,441
input port   722             569           6,345
register     56              674           1,122
logic        22              408           584
output port  0               347           347
mixed        12              122           218
SRAM pin     0               71            71
slice pin    0               0             0
total        4,056           5,680         38,128
===========  ==============  ============  ==================

By stage, from the same script on the build's databases:

=======================  ======================  =========================
database                 slice                   top
=======================  ======================  =========================
4_1_cts                  3,566                   2,451
5_1_grt                  4,056                   5,643
5_route                  4,056                   5,677 (34 hold_eco)
6_final                  4,056                   5,680 (3 hold_last)
=======================  ======================  =========================

The slice's logs give ``Inserted 3566 hold buffers`` and ``Inserted 490 hold
buffers``. The top's clock-tree log gives 2,441 and 4, six fewer than its
database holds; we did not trace the six.

How the paths were read
-----------------------

Each level's 6_final.odb and 6_final.spef were loaded with the slow and fast
libraries as two corners, as the flow does (the top with the SRAMs' Liberty
and the slice's fast and slow abstract views), with the SDC that the build
used and propagated clocks. For every hold buffer we took the worst FF hold
path through it. In the tables, launch is the early clock arrival at the
launching register (for a port, at the reference register of the port
budget, with the minimum input delay of 0), capture the late arrival at the
capturing register, and required the capture plus the 8 ps uncertainty and
the library hold time, less the reconvergence credit. Without is the slack
less the hold buffers' own cell delays, an estimate that keeps the wire. The
flow repairs to 10 ps (HOLD_SLACK_MARGIN). Times are in ps at FF. These readings were
scratch sessions of the layout tool's timer and are not part of the flow.

Scan shift, both levels: skew between gated subtrees
----------------------------------------------------

A scan hop is a QN pin straight into the next flop's SI, so only the
clock-to-Q stands against the skew, the 8 ps uncertainty, the SI hold time
(about 9 ps) and the margin. Whether a hop carries a buffer depends on where
the launch and capture clock paths part:

=====  =========================  ======  ================  =======
level  clock pins of the link     links   links with        buffers
                                          buffers
=====  =========================  ======  ================  =======
slice  same leaf                  1,452   0                 0
slice  same clock gate, other     337     24                24
       leaf
slice  other clock gate           4,091   3,145             3,222
slice  not from a register        246                       27
top    same leaf                  4,373   6                 6
top    same clock gate, other     1,874   129               235
       leaf
top    other clock gate           6,345   2,007             3,239
top    not from a register        1,003                     226
=====  =========================  ======  ================  =======

Every register clock gate drives a subtree of its own, and the chains are
stitched by placement, so most hops cross from one gate's subtree to
another's. Their clock paths then part near the root (in the slice after
clkbuf_leaf_0_core_clk, 45 to 53 ps from the clock port), and most of each
path is not shared. The trees are balanced: the late arrivals of launch and
capture differ by a median of 0.4 ps in the slice and 2.5 ps in the top.
What the hold check sees is the capture's late arrival against the launch's
early one, a median of 25.3 ps apart in the slice and 37.6 ps in the top,
less a reconvergence credit of 7.8 and 16.4 ps for the shared part. With the
derates taken out, one slice clock pin (the launch of hold6394's hop) keeps
10.4 of its 24.3 ps between early and late arrival, and the hop's slack
rises from 20.1 to 31.8 ps. About 14 ps of the spread are therefore the 5%
derates, and the rest is the timer's own difference between early and late
delays, which we did not look into. Within one leaf the credit covers the
whole clock path, so those links need no buffer. A hop between two entry
gates of u_packet_in::

     19.7   64.4 ^ u_packet_in.g_entry[1].u_gate_entry.u_icg/GCLK (ICGx1_ASAP7_75t_L)
      0.7  126.8 ^ u_packet_in.g_entry[1].entry_reg[375]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     37.2  164.1 v u_packet_in.g_entry[1].entry_reg[375]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     15.1  179.2 v hold6394/Y (BUFx2_ASAP7_75t_R)
     25.4   77.9 ^ u_packet_in.g_entry[2].u_gate_entry.u_icg/GCLK (ICGx1_ASAP7_75t_L)
      1.3  149.7 ^ u_packet_in.g_entry[2].entry_reg[375]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      8.0  157.7   clock uncertainty
     -7.7  149.9   clock reconvergence pessimism
      9.2  159.1   library hold time
             20.1   slack (MET)

In the slice this gives one buffer a hop (3,102 of 3,178 buffered endpoints)
at a median of 4.0 ps before the buffer. Sample of the slice:

=================================================================================  ======  =======  ========  =======  =====  =======
path                                                                               launch  capture  required  buffers  slack  without
=================================================================================  ======  =======  ========  =======  =====  =======
u_classify.minus_b_q[32] to u_classify.value_q[69]/SI                              125.2   152.2    160.8     1        27.8   9.8
u_packet_in.g_entry[3].entry_reg[204] to u_packet_in.g_entry[0].entry_reg[202]/SI  130.0   154.4    164.1     1        17.3   2.7
u_packet_in.g_entry[1].entry_reg[536] to u_packet_in.g_entry[0].entry_reg[536]/SI  128.0   151.2    161.1     1        18.3   3.7
u_packet_in.g_entry[0].entry_reg[242] to u_packet_in.g_entry[1].entry_reg[241]/SI  128.0   151.3    161.0     1        21.4   6.0
u_packet_in.g_entry[0].entry_reg[590] to u_packet_in.g_entry[1].entry_reg[590]/SI  127.3   154.5    164.2     1        18.6   2.6
u_packet_in.g_entry[0].entry_reg[30] to u_packet_in.g_entry[2].entry_reg[30]/SI    131.1   154.9    164.6     1        18.4   3.5
u_packet_in.g_entry[3].entry_reg[660] to u_packet_in.g_entry[2].entry_reg[659]/SI  126.2   152.6    162.4     1        16.9   1.9
u_packet_in.g_entry[0].entry_reg[371] to u_packet_in.g_entry[3].entry_reg[373]/SI  127.9   151.4    160.9     1        19.6   4.5
u_packet_in.g_entry[2].entry_reg[93] to u_packet_in.g_entry[3].entry_reg[93]/SI    127.8   152.4    161.9     1        17.4   2.8
u_classify.prim_id_q[26] to u_walker.prim_id_q[26]/SI                              127.1   152.1    161.8     1        19.4   3.7
=================================================================================  ======  =======  ========  =======  =====  =======

All ten cross between two clock gates, eight of them between the entry gates
of u_packet_in (g_entry[0] to g_entry[3]).

Sample of the top, where all ten cross between clock gates as well (the
queue gates of u_axi, the slot gates of the drains, the stage gates of
u_setup):

=================================================================================  ======  =======  ========  =======  =====  =======
path                                                                               launch  capture  required  buffers  slack  without
=================================================================================  ======  =======  ========  =======  =====  =======
u_axi.g_queue[0].data_q[83] to u_axi.g_queue[1].data_q[83]/SI                      235.2   270.1    262.8     1        13.9   -0.9
u_regs.gen_pattern[7].pattern_value[3] to u_list_1.u_drain.g_slot[3].row0_q[3]/SI  239.7   279.8    283.4     1        26.3   6.6
u_list_3.u_drain.g_slot[0].row0_q[35] to u_list_3.u_drain.g_slot[2].row0_q[61]/SI  241.4   281.5    284.2     1        20.5   -1.0
u_list_5.u_drain.g_slot[2].row0_q[8] to u_list_5.u_drain.g_slot[0].row0_q[10]/SI   244.4   273.2    278.1     1        31.7   13.0
u_list_6.u_drain.g_slot[2].row1_q[18] to u_list_6.u_drain.g_slot[2].row0_q[18]/SI  241.1   276.7    270.0     1        28.2   11.6
u_setup.packet[83] to u_setup.coef[83]/SI                                          251.0   284.6    276.4     1        30.2   13.8
u_setup.s6_b[37] to u_setup.packet[59]/SI                                          245.4   290.1    291.7     2        16.2   -10.1
u_setup.s4_line_edge[1] to u_setup.s3_low_y[5]/SI                                  244.0   275.1    269.1     1        22.4   4.8
u_setup.s6_c[0][11] to u_setup.s5_c[94]/SI                                         251.8   284.5    286.7     1        24.7   7.4
u_setup.packet[484] to u_setup.s6_c[3][0]/SI                                       251.5   289.3    290.8     3        46.0   6.4
=================================================================================  ======  =======  ========  =======  =====  =======

The top's hops need more than the slice's, because its clock paths are longer
(about 240 ps at FF against 128 ps), but they also carry more than they need
at FF on the final extraction. Three of the ten samples would hold 10 ps
without their buffer, and u_setup.packet[484] carries three where one would
do. Over the class, 426 of the 2,216 buffered endpoints carry three or more
buffers, at a median slack of 44 to 57 ps. Of the 3,489 buffers, 1,834 came
from the repair after the clock tree, 1,649 from the one after global routing
and 6 from the ECOs. The log of the repair after global routing keeps the same
worst slack and total from its 1,743rd buffer to its 3,189th::

   23 |     154 |    1743 |            0 |    +0.2% |  -2.274 |  -3.709 | u_setup.s4_c\[0\]$_DFF_P_/SI
   65 |     382 |    3189 |            0 |    +0.3% |  -2.274 |  -3.709 | u_setup.s4_c\[0\]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 3192 hold buffers.

Slice input port: the port budget
---------------------------------

The slice's minimum input delays are 0 from its reference register
(u_packet_in.g_entry[2].entry_reg[300], early arrival 126.8 ps at FF). The
broadcast data registers u_packet_in.in_data_q sit under their own clock gate
(u_gate_in) and are clocked 24 to 28 ps later on the late path. Port, port
buffer and wire take about 17 ps, so the typical path misses the 10 ps aim by
about 35 ps and takes three buffers (179 of the 260 endpoints, 28 take four)::

      1.4  126.8 ^ u_packet_in.g_entry[2].entry_reg[300]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      0.0  126.8 v input external delay
      1.0  127.8 v pkt_data[23] (in)
     16.3  144.1 v input197/Y (BUFx2_ASAP7_75t_R)
     21.9  166.0 v hold3585/Y (BUFx4_ASAP7_75t_R)
     16.7  182.7 v hold3586/Y (BUFx4_ASAP7_75t_R)
     27.0   79.4 ^ u_packet_in.u_gate_in.u_icg/GCLK (ICGx1_ASAP7_75t_L)
      1.8  150.3 ^ u_packet_in.in_data_q[23]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      8.0  158.3   clock uncertainty
      6.4  164.7   library hold time
             18.0   slack (MET)

Of the 722 buffers, 643 stand on pkt_data, 61 on da_block, 17 on scan_in
and 1 on core_rst_n.

=============================================  ======  =======  ========  =======  =====  =======
path                                           launch  capture  required  buffers  slack  without
=============================================  ======  =======  ========  =======  =====  =======
da_block[1] to u_list_write.da_block_q[1]/D    126.8   143.0    155.9     3        24.9   -14.8
pkt_data[110] to u_packet_in.in_data_q[110]/D  126.8   151.6    166.9     3        18.9   -22.7
pkt_data[134] to u_packet_in.in_data_q[134]/D  126.8   153.4    168.8     4        22.2   -28.5
pkt_data[158] to u_packet_in.in_data_q[158]/D  126.8   154.8    170.4     3        20.1   -29.5
pkt_data[181] to u_packet_in.in_data_q[181]/D  126.8   153.1    169.0     3        20.6   -25.4
pkt_data[204] to u_packet_in.in_data_q[204]/D  126.8   152.7    167.4     3        22.6   -23.5
pkt_data[253] to u_packet_in.in_data_q[253]/D  126.8   152.1    167.4     1        27.6   14.8
pkt_data[41] to u_packet_in.in_data_q[41]/D    126.8   153.5    168.7     3        21.3   -23.6
pkt_data[65] to u_packet_in.in_data_q[65]/D    126.8   151.9    167.0     3        19.8   -25.2
pkt_data[89] to u_packet_in.in_data_q[89]/D    126.8   153.6    168.8     3        18.5   -26.5
=============================================  ======  =======  ========  =======  =====  =======

Top register: skew between the setup unit's stage gates
-------------------------------------------------------

358 of the class's 409 buffered endpoints are in u_setup, mostly a stage
register copied into the next (s5_a into s6_a, s5_id into s6_id). Each
stage has its own clock gate (g_stage_gate[n]), so these are the scan case
again on functional paths, with a QN, at most an inverter, and a hold time of
5 to 6 ps. The capture is 41 ps after the launch (median), 6 ps of it in
the late arrivals, and the credit is 15.1 ps::

     15.3  170.4 ^ u_setup.g_stage_gate[5].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
      0.8  241.3 ^ u_setup.s5_a[40]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     37.0  278.3 ^ u_setup.s5_a[40]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     10.3  288.5 v _061748_/Y (INVxp33_ASAP7_75t_R)
     14.1  302.6 v hold141406/Y (BUFx2_ASAP7_75t_R)
     16.3  318.9 v hold197857/Y (BUFx4_ASAP7_75t_R)
     11.2  205.9 ^ u_setup.g_stage_gate[6].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
      0.9  280.3 ^ u_setup.s6_a[40]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      8.0  288.3   clock uncertainty
    -15.1  273.2   clock reconvergence pessimism
      5.1  278.3   library hold time
             40.7   slack (MET)

=============================================================  ======  =======  ========  =======  =====  =======
path                                                           launch  capture  required  buffers  slack  without
=============================================================  ======  =======  ========  =======  =====  =======
u_axi.fetch_address_q[24] to u_axi.g_queue[2].address_q[24]/D  232.5   276.6    277.2     1        32.3   15.0
u_setup.s6_b[23] to u_setup.packet[314]/D                      244.9   292.3    290.6     1        20.7   6.0
u_setup.s6_id[6] to u_setup.packet[502]/D                      245.3   288.2    286.3     1        24.4   9.5
u_setup.s3_b[5] to u_setup.s4_b[5]/D                           240.4   279.6    270.7     1        31.6   17.0
u_setup.s4_pattern[31] to u_setup.s5_y_range[15]/D             244.2   291.5    294.7     4        53.1   0.3
u_setup.s5_a[40] to u_setup.s6_a[40]/D                         241.3   280.3    278.3     2        40.7   10.4
u_setup.s5_a[80] to u_setup.s6_a[80]/D                         239.9   288.1    286.5     3        53.8   10.2
u_setup.s5_b[40] to u_setup.s6_b[40]/D                         245.2   280.6    279.0     1        39.9   19.6
u_setup.s5_box[10] to u_setup.s6_box[10]/D                     252.0   287.5    279.9     2        50.5   19.5
u_setup.s5_id[25] to u_setup.s6_id[25]/D                       241.8   288.2    286.9     4        48.5   -0.8
=============================================================  ======  =======  ========  =======  =====  =======

The first path leaves the ungated root for a queue gate. Six of the ten would
keep 10 ps at FF without any of their buffers. Of the class's 674 buffers,
456 came from the repair after global routing.

Other classes
-------------

- Top input port (569): prim_data into the link's port registers (u_link,
  144 endpoints) and scan_in, clocked about 38 ps after the reference
  register. The port budget again, with two to six buffers a path.
- Top output port (347): the AXI port registers to axi_wdata and axi_awaddr,
  and the slices' scan_out, against a minimum output delay of 0 from the
  reference register. Port budget.
- Top logic (408) and SRAM pin (71): mostly write data, address and enable
  pins of the list and FIFO SRAMs, whose library hold time is 50 ps, reached
  through a gate in the logic class. A cell's hold time.
- The finish step's ECOs placed 37 of the top's buffers. By the class counts
  of the databases before and after, the 34 hold_eco buffers went to 24
  input port, 7 register and 3 scan shift chains, and the 3 hold_last
  buffers to scan hops. The slice has none.

What was not examined
---------------------

- Only FF was read path by path, with the flow's extraction. At SS the
  buffered scan hops had 28 to 33 ps (median) before their buffers, so SS did
  not ask for them; TT and the sign-off's extraction were not read.
- Whether the top's surplus buffers can come out. Counted by the buffers' own
  delays at FF, about 1,580 of the scan shift buffers and 540 of the
  register buffers stand above what the 10 ps aim needs; this takes no
  account of SS, TT, the sign-off's extraction or the loads that would
  change. Why the repair after global routing went on adding buffers with its
  worst slack fixed was not looked into.
- The part of the early and late spread that is not the derates (about 10
  ps on the one hop measured).
- The scan links that do not start at a register (246 in the slice, 1,003 in
  the top), and the six buffers in the top's clock-tree database that its
  log does not count.
- The classes outside the two largest of each level were read from their
  worst paths only, without a sample.
