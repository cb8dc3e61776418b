=========================
faaborg-bin design review
=========================

The plan was reviewed twice before design work. Each review was given only
the requirements and the plan, and was done by reading: concrete cases were
worked through the plan and its budgets recomputed, and no flow or simulation
was run. The first review found R1 to R9, the second cases 1 to 5. Every fix
below is now part of the specification and the interface document. The tests
are runs of the top-level testbench (``+test=NAME``), and the layout runs are
recorded with the other runs of the project.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 32 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Four small triangles fill the line of bin (0,0) and a full-screen
       triangle follows, and the walker holds on free bins behind the full
       line while the plan counts those cycles as stalls, so the lost count
       reads 0 when it is not.
     - serious
     - One pending slot per list macro, free notice when row 0 is read, the
       stall flop's next state taken from the notices, and an exact
       definition of a lost cycle checked by an assertion in the slice.
     - +test=r1, +test=workload
   * - R2
     - A core reset with AW taken and W pending leaves the fabric with half a
       write, and B responses of writes from before the reset count against
       new ones, so DONE comes early.
     - serious
     - AW and W go as a pair and stay valid through the reset, and the epoch
       bit in AWID marks old responses, which are dropped and counted.
     - +test=axi_errors_and_core_reset, +test=resets
   * - R3
     - Eight 38 um slices with 10 um channels fill 374 um of a 375 um core and
       leave no room for the FIFO and offset macros or the pin channels.
     - serious
     - Channels of 2 to 4 um, early clocking of the list macros, top
       utilization counted flat, and the outline derived again from the
       first synthesis.
     - top placement with global route
   * - R4
     - The single-port offset table can't take a grant every cycle, so
       single-beat grants run the AXI port at 0.5 beat per cycle, not 1.
     - moderate
     - One grant every two cycles carrying every full line of its block, and
       the sustained rate derived in the specification.
     - +test=workload
   * - R5
     - About 50 ps of hold at 4,798 SRAM inputs needs some 24,000 hold
       buffers, more than the top's whole logic, beside 28 um pin edges.
     - moderate
     - The list macros are clocked about 50 ps ahead of the slice flops, and
       the remaining buffers are budgeted in the pin channels.
     - top hold at FF after CTS
   * - R6
     - M5 straps over the SRAMs and M7 straps are both vertical and can't be
       joined, giving about 22% drop, and a wide M6 strap doesn't fit
       between two reserved tracks.
     - moderate
     - M6 straps in the list band join M5 to M7, and the slice uses
       single-track M6 supply wires with single V6 cuts.
     - signoff ir at both levels
   * - R7
     - With exactly 256 entries at STRIDE_LOG2 = 10 the flush line falls out
       of the region and the list has no end, and at STRIDE_LOG2 = 21 the
       16-bit offset wraps onto the first beat.
     - moderate
     - The last beat of a region is kept for the flush line, and
       STRIDE_LOG2 is limited to 5 to 20 with PSLVERR outside.
     - +test=overflow
   * - R8
     - A scissor written as two words is torn for about 28 primitives, and a
       pattern read twice per primitive can mix two patterns.
     - moderate
     - The scissor is one register in bin units, and setup samples the
       pattern and the scissor once per primitive.
     - +test=r8
   * - R9
     - The throughput figure equals 32 whenever nothing is lost, so it checks
       nothing, it fails by construction at BINS_PER_CYCLE = 2, and the
       fallback changed the macro count.
     - moderate
     - The bound is 8 x BINS_PER_CYCLE, the lost count is the real test, and
       BINS_PER_CYCLE = 2 keeps four list macros per slice.
     - +test=workload
   * - 1
     - At power-up the AXI VALID flops, which a core reset must not clear,
       can hold 1 with a random address, so the fabric takes a random write,
       and AWID stays unknown.
     - serious
     - fabric_rst_n, asserted at power-up and with the fabric's reset,
       clears both VALIDs, BREADY, the epoch bit and the outstanding count.
     - +test=power_up
   * - 2
     - An old write with ID 0 still pending after a core reset can land after
       the new pass's write to the same address with ID 1, and after two
       resets a late response matches the epoch again.
     - serious
     - A count of unanswered writes that a core reset keeps, and no new pair
       until it reaches zero, with every response meanwhile treated as stale.
     - +test=axi_errors_and_core_reset
   * - 3
     - With a scissor of x_min = 1, the block (0,0) must be walked for bin
       (1,0), and the packet's block limits can't stop bin (0,0) from being
       listed.
     - moderate
     - The packet carries the clipped box in bins (527 bits, two 264-bit
       beats), and the slice marks bins outside it as none.
     - +test=scissor
   * - 4
     - The reserved M6 tracks are empty at sign-off but carry switching
       return buses in the GPU, so a step-loop or packet path with a few
       picoseconds of slack can fail in silicon.
     - moderate
     - Time a copy of the layout with every reserved track filled, coupling
       counted twice for setup and dropped for hold, and write the Liberty
       views from it.
     - flat timing with the reserved M6 tracks filled
   * - 5
     - If start values come one cycle late, the walker is not active in that
       cycle, so it is neither stalled nor lost, and the figure still reads
       32 at a real rate of 21.3.
     - moderate
     - bin_tests_per_cycle divides issued bin tests by the elapsed cycles of
       a measured window in which every slice always has a primitive waiting.
     - +test=workload


Later findings
==============

These were found after the reviews, by the model's self-test and by the first
synthesis. Each changed the design and the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 32 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - A line from (100,100) to (300,200) px with w = 100 px covers bin
       (6,5), but a box of w on both axes stops at bin row 4, because the
       end edges lie w past the endpoints where the centre line has moved by
       up to w on the minor axis.
     - serious
     - The box takes 2w on the line's minor axis.
     - model self-test, +test=backpressure (mixed case)
   * - L2
     - The first synthesis of the top gave about 62,000 cells of its own,
       over the 54,000 that the size limit allows, and 3,000 of them held a
       copy of each line's entry count only to null the rest of a flush line.
     - moderate
     - The slice writes the null entries itself and flags the request as a
       flush line, so the drain keeps one bit a line.
     - every bench run with a flush, top synthesis cell count


Review of the architecture changes
==================================

The architecture moved from the plan in seven ways: the packet carries the
clipped box in bins (527 bits in two beats), fabric_rst_n clears the AXI
state that survives a core reset, the packet buffer holds four entries, the
slice pads flush lines itself, a line's box takes 2w on its minor axis, the
AXI beat path is registered, and the list macros are clocked from the
register tree. These changes were reviewed in the same way as the plan, from
the requirements and the specification alone. The review found A1 to A11
and held the rest (a one-bin scissor, the 2w box at bin edges, zero-width
and zero-length lines, the beat register's budget, the allowed reset
orders, the cost of padding, and the early list-macro clock at 125 ps, which
leaves about 35 ps on the write path and needs no hold buffers).

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 32 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - The specification's area table assumes 4,000 flops a slice, but the
       scan figures give 6,126 and the packet buffer alone holds 2,108, so
       a slice of 38 x 137 um is filled to 70%, not 58%.
     - serious
     - The outline is derived again from the frozen netlists (RTL freeze in
       the specification).
     - slice and top placement, utilization check
   * - A2
     - With four packet entries the credit round trip of 7 cycles leaves no
       slack at one packet every two cycles, so one added cycle (a spare
       band register both ways) drops a slice that owns 1 and 3 blocks of
       alternate primitives to 25.6 bin tests a cycle.
     - serious
     - An entry is freed in the cycle the walker loads it, and the next
       packet can be taken six cycles later (credit register, broadcast
       counter, beat 0 on the bus, input register, second beat, entry
       written). With four entries a 1/3 pattern tolerates a seven-cycle
       loop, so one cycle of slack is left. The workload run's one-slice
       window (1 and 3 blocks alternating) reads 32.00 and fails under 32.
       On scratch copies of the RTL a band register both ways read 29.14
       (five entries restore 32). Runs of short primitives that average two
       blocks still fall short with four entries (1,1,1,5 read 29.54 and
       1,1,1,1,1,7 read 25.60 in scratch runs), which the specification's
       fed-window condition does not yet bound; no run in the bench holds
       them.
     - holds for 1/3; open for longer runs
   * - A3
     - The 12 um broadcast band has about 218 usable tracks and needs 282 to
       314 wires.
     - moderate
     - The band is 16.2 um in the layout (the slice row starts 17.28 um up
       the die), and the top routes without router violations.
     - top detailed route
   * - A4
     - flush_done means requested, not written, so a sequencer waiting for
       eight pulses and a zero write count can start the offset clear about
       three cycles before the last flush line is written.
     - moderate
     - Holds as built. DONE is read only after every write is answered, and
       no AW, W or B follows it until the next pass.
     - +test=reset_and_flush_cases (flush_end)
   * - A5
     - Padding an empty line after a flush marker can write row 1 of a list
       macro in the cycle in which the drain reads it.
     - moderate
     - Holds as built. The list macro model reports a row read and written
       at one edge, and none came in 256 reads beside padding.
     - +test=reset_and_flush_cases (flush_padding)
   * - A6
     - fabric_rst_n alone, with ten writes outstanding that the fabric still
       answers, wraps the unanswered-write count and hangs the writer.
     - moderate
     - Mended after the freeze. On the frozen RTL the count wrapped from 0
       to 244, FLUSH never reached DONE, 36 of 1,072 beats were lost and
       STALE_B_COUNT stayed 0. A response now counts only while the count is
       above zero and is stale otherwise, a pair not yet taken is held
       through the reset, and writes taken at the reset's first two edges
       stay counted. The outcome of fabric_rst_n alone is stated in the
       interface document. The case now ends with DONE, all 1,072 beats and
       STALE_B_COUNT 10 for 10 writes outstanding.
     - +test=reset_and_flush_cases (fabric_reset_alone)
   * - A7
     - AWVALID and WVALID stay high for about three cycles after the fabric
       enters reset, which AXI forbids.
     - minor
     - Mended after the freeze. On the frozen RTL AWVALID and WVALID stayed
       high for 4 rising edges of ARESETn low, two beyond the synchronizer.
       They are now masked by the synchronizer's second stage, whose
       registered copy is removed, so they are high at no more than the
       first 2 edges in every round of the case, and low from the third.
     - +test=reset_and_flush_cases (fabric_reset_valid)
   * - A8
     - The flush marker carries a zero box, so by the ownership rule as
       written seven slices drop it.
     - minor
     - Holds as built. The slices take the marker whatever its box, and
       every slice's list matched in ten passes after scissored ones.
     - +test=reset_and_flush_cases (flush_slices)
   * - A9
     - The specification gives two different points at which prim_ready
       rises after a core reset.
     - minor
     - Fixed. The specification gives one point, as built: counted from
       the first core_clk edge that samples core_rst_n high, the core domain
       leaves reset at edge 3, the offset-table clear writes at edges 5 to
       260, and prim_ready rises at edge 262, so the first word is taken at
       edge 263. Settling it also showed prim_ready high at edge 4 after
       core_rst_n fell, one edge into the link's reset, and a word taken
       there was lost. prim_ready is now gated by the link's reset (RTL
       freeze and outline); since run 048 it comes from a register of its
       own that holds the same value at every edge.
     - The link checker of every run fails prim_ready high at edge 4 or
       later of a core reset, and at any of the first 256 edges after the
       rise. On the RTL before the change, +test=resets, power_up,
       axi_errors_and_core_reset and reset_and_flush_cases failed at edge
       4, and a word was taken there in axi_errors_and_core_reset. Edge 262
       itself is checked by nothing in the bench.
   * - A10
     - No width is given for the box limits, and a line near the edge of
       the range with the largest w wraps in 21 bits.
     - minor
     - Holds as built. The limits are 22-bit signed in units and 8-bit
       signed in bins, and a line's minor-axis limits, the widest, stay
       within 2^20 + 2^17 units of zero (bins -72 to 71) for every input
       that the size check lets through. The specification now gives the
       widths and this range.
     - +test=degenerate (case degenerate: a line from (-2^20, 2^20 - 1) to
       (2^20 - 1, -2^20) with w = 2^16 - 1, against the model's exact
       integers)
   * - A11
     - Several pin counts in the specification are stale, though all still
       fit.
     - minor
     - The slice's pin table put flush_done and perf_* on the north edge
       with 224 list pins. As built, the south edge has 274 pins with
       those four, and the north edge 251, of which 216 are list pins. The
       pin table and the pin channels (48.384 um pitch, 6.0 um channels,
       1.472 um gaps) now follow the RTL, the LEF views and the floorplan
       script. The top's counts (162, 208 and 423) were right.
     - LEF views of slice run 020 and top run 037, and the floorplan
       check's pin sides in CI


Review of the outline and the beat chain
========================================

After the outline was derived again, the changes since the first review of
the architecture changes (the four-entry packet buffer as built, the bands
derived from track counts, the pin map and the M6 reservation on the new
outline, and the beat chain) were reviewed once more from the requirements
and the specification alone, by reading and recomputing the budgets. No flow
or simulation was run for the review. It found B1 to B8 and held the
broadcast band (about 49% of its tracks), the M6 grid alignment (810 tracks),
the coupling rule of the filled-track timing, the top pin counts, the flat
area and channel widths, the layer split, and the core reset at the credit
counters.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 32 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - The beat chain has no ready signal, so two drains that both drive it
       in one cycle would merge their beats, and beats in flight while
       WREADY is low need room in the beat queue.
     - serious
     - Holds as built. The writer takes one beat a cycle from the head
       slice only, and its select register is one-hot by construction; a
       beat is fetched only when the queue has room. Every bench run
       compares each written beat with the model, including the workload's
       passes with AXI held.
     - every bench run, +test=workload
   * - B2
     - The chain from drain 0 to the beat queue above slices 6 and 7 runs
       about 250 to 380 um through eight stages, which fits the cycle only
       if each stage's select comes from a register.
     - serious
     - Holds as built. The select is a register (one bit a slice), so the
       path starts at the drain's slot registers and the select register.
     - top sign-off timing, run 037
   * - B3
     - The AXI output budget assumes about 100 um of wire from the
       writer's flops to the pins, but the beat queue now stands above
       slices 6 and 7.
     - moderate
     - Every axi_* output leaves from a port register within
       PORT_REGISTER_REACH of its pin, and the AXI pins stand at the
       north end of the east edge above the offset table.
     - top sign-off timing of the AXI ports, run 037
   * - B4
     - With four packet entries the credit round trip leaves no margin.
     - serious
     - As A2.
     - as A2
   * - B5
     - The north band's 29.2 um was scaled from a run made before the beat
       chain, at full track use, and the height stack leaves 0.2 um.
     - moderate
     - The chain removes the demand that set the band: global routing of
       run 037 on the 436.32 x 233.28 um outline ends with an overflow of
       888 (34,742 on run 032), and no router marker stands in the north
       band. The outline carried by the flow is the one in the die-area
       goal.
     - top global and detailed route, run 037
   * - B6
     - The pin channels were derived from a slice pitch of about 41 um; the
       pitch is now 48.4 um, and the channels are full before routing.
     - moderate
     - The list macros are spaced from the present pitch (two pin channels
       of 6 um and two equal gaps a pitch). The router left no marker in a
       pin channel on run 037; its last markers stand at the slices' north
       pins just below the channels (open, see the README).
     - top detailed route, run 037
   * - B7
     - No signed-off check shows that a wire can sit on the reserved M6
       tracks: the filled copy is used only for timing.
     - moderate
     - Fixed. A copy of the final layout with a wire on every reserved
       track now goes through the sign-off's DRC, LVS and routing checks,
       and the hand-off LEF gets a trial route of one net a track. The
       trial first found the LEF's M6 strips between openings taken as
       wide metal (1,620 spacing markers); they are now written at the
       minimum design-rule width. The routing check found that the filled
       copy needs the slice's hand-off abstract, as the top flow's is
       closed on M6.
     - ``make signoff-filled`` and ``make trial-route`` on top run 052
       (release 1.2)
   * - B8
     - The pin map's counts differ from the pin table, and slice origins
       must also lie on the 0.432 um grid in x to keep the M5 pins on the
       top's tracks.
     - minor
     - The slice origins are 30.24 um plus multiples of 48.384 um, all on
       the 0.432 um grid. The specification's pin table now gives 793 top
       pins (162 west, 208 east, 423 north) and 525 slice pins (274 south,
       251 north), which the hand-off LEFs match in count by edge and
       layer.
     - hand-off LEFs of top run 052 and slice run 020; the floorplan
       check's pin sides in CI
