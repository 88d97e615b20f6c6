.. ===========================================================================
.. 07_engine_clock_tree.rst : first clock trees of the engine
.. ===========================================================================

Run 07: Engine clock trees
==========================

The engine's placed database of run 05 was scan-stitched and given four
clock trees, each judged at its checkpoint with placement parasitics and
the clock wires estimated at the resistance of M5. None meets the plan, so
the engine was not routed. The chains were stitched by the engine's own stitch
script, which landed with this record, on the placement of run 05. The
trees were built with a development tree script, not landed, and for the
fourth with a plain ``clock_tree_synthesis`` call in a scratch session, so
no tree figure here is reproducible from a commit.

Scan stitch
-----------

The top holds 12,495 scan flops. Its eight chains (16 to 23) take 1,500
each, the limit, and the other 495 run ahead of the tiles' sixteen chains,
31 or 30 before each tile's 799 or 800. The project's scan flush check
passed on this stitched netlist (chains 0 to 15 of 830 or 831 flops, 16 to
23 of 1,500, no unknown value once flushed).

Trees
-----

The plan puts the tile clock pins at about 290 ps and the top's registers
at a mean near 515 ps, with the tiles' own trees (250 ps in run 06) behind
their pins. The table gives what each tree reached at SS.

======================================  ==============  ============  ===========================
Tree                                    Top registers   Spread        Setup / hold before repair
======================================  ==============  ============  ===========================
A: stock, SRAMs and tiles on the clock  578 to 975 ps   397 ps        not judged
B: macros off, gated branches padded    mean 673 ps     --            -470 / -485 ps
   to the slowest
C: as B, gates copied by 60 um region   up to 1076 ps   401 ps        -612.7 / -475.4 ps
D: stock with ``-balance_levels``,      455 to 840 ps   384 ps        not judged
   macros off, nothing added
======================================  ==============  ============  ===========================

In tree A the tree builder put the clock gates, SRAMs and tiles on one tree
and padded the register tree with 118 delay buffers against their insertion
delay. Tree B took the macros off the clock and hung them on the built
tree, and brought each gated branch up to the slowest (53 branches, 388
delay buffers in the first round). The gates' clock pins then arrived one
branch depth ahead of their registers, so the enable paths lost that depth,
and repair stalled:

.. code-block:: text

   u_stream.u_arrival_gate.u_icg/ENA   -233 ps, 1,968 failing endpoints, TNS -14.9 ns

A later run of the same kind ended its setup repair at -209.5 ps on the
same enable and then found 16,556 endpoints failing hold.

Tree C copied each gate once for each 60 um region of its sinks (144 copies
of 51 gates) to keep the branches shallow. Its hold figure came from the
four output FIFO SRAMs, whose eight clock pins were hung on one leaf net
with a 431 ps wire at FF, and its setup figure from a register on a long
leaf wire launching into a gate's enable.

Tree D is the tree builder's own, with the macros off and no balancing
added: 817 buffers under 53 clock roots, top registers from 455 to 840 ps
(mean 594 ps). Even its earliest register is later than the plan's mean.

Diagnosis
---------

The root alone takes about 310 ps to reach the first gates
(``u_cfg_queue.g_slot[0].u_gate.u_icg/CLK`` at 311 ps in tree D), since the
clock enters at the north centre of a 434 um die and the estimated M5 wires
dominate, and a gate's branch adds 150 ps or more. Padding every branch to
the slowest moves all registers later and leaves the gates early, which
the enables cannot afford. The next tree needs a planned trunk on the upper
layers from the clock pin to the band centres and the tile pins, gates
placed near their sinks, and the SRAM and tile pins driven from the trunk
at the depth that the plan gives, before any padding.

Not run: routing, the engine's full sign-off, flat timing and the engine's
views, which all wait on the tree.
