Slice: whole sign-off of run 020
================================

Run 020 is the slice built from commit 0dfc6b0, whose list writer selects an
entry of its three-entry queue for every pointer code. Synthesis gave 20,434
cells. The layout went to GDS, and the sign-off command was run whole on it
at 3 threads with ``--record``. It took 48 minutes and gave SIGNOFF PASS.

::

  PASS  slack        30 of 30 items passed
  PASS  electrical   13 of 13 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  SIGNOFF PASS bin_slice: 26 passed; not applicable: frozen, macros,
  antenna, rebuilt, levels, goals, faults, record

==========================  ===========  ===========
figure                      run 016      run 020
==========================  ===========  ===========
setup, SS                   +39.8 ps     +35.7 ps
hold, FF                    +5.5 ps      +4.4 ps
cell area                   4,245.0 um2  4,267.8 um2
power                       2.42 mW      1.85 mW
coverage, lines/branches    not run      100% / 100%
mutants, all/control        20/30        28/30, 18/20
==========================  ===========  ===========

The equivalence check of the placed slice now runs without treating the
reference's unknown values as don't-care, and passes.

Four mutants survive and each is owed a sharper test: the request clock
gate of list port 2 held open, ``flush_pad[3]`` held at 1 in the entry count,
``queue_count_q == 0`` held at 0 in the input bypass, and ``write_valid[1]``
held at 1 in the write clock gate of port 1. Hold at FF is 4.4 ps, which is
about what a block loses in flat timing, so the flat run of the top is the
check that decides it.
