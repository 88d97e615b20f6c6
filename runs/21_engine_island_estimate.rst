.. ===========================================================================
.. 21_engine_island_estimate.rst : ECO with the moved buffers' nets estimated
.. ===========================================================================

Run 21: ECO with the moved clock buffers' nets on the placement estimate
========================================================================

Run 20 (record 20) balanced and repaired the 25 clock buffers that its ECO
moved off the channel-head rows on the extraction of their old wires, and
missed hold by 9.2 ps between two of them once extracted. Commit 52e0888
renamed those buffers' nets (41 of them), so that the ECO would judge
them on its placement estimate, as it does the tile clocks. This run took
the same routed database (run 19's ``6_route.odb``) through that ECO:
``make DESIGN=rast_engine eco THREADS=12``, then ``vt THREADS=8``.

ECO
---

4,986 s at twelve threads, peak 28.1 GB.

===================================  ==========  ==========  ==========================================
Step                                 Setup (ps)  Hold (ps)   Note
===================================  ==========  ==========  ==========================================
Tile clocks and islands, estimated   -43.2       -42.4       25 buffers moved, 41 nets renamed
Clock balance, two rounds            -9.4        -4.6        target 429.5 ps, groups 346.3-533.1 ps
                                                             became 414.5-444.1 ps; 20 delay buffers
                                                             added, 55 removed
Setup repair (sizing only)           to +10.4    --          69 endpoints, 20 cells to another flavour
Hold repair, enables free            --          --          49 endpoints, 58 buffers
Legalisation and route               --          --          680 nets and 17 with a cut on their own
                                                             pin routed again; all 60,555 connected
                                                             nets wired
Routed and extracted (6_3_vt)        -36.4       -24.8       TNS -4,310.1 and -1,783.8 ps
===================================  ==========  ==========  ==========================================

The detailed route ran 5,603, 659, 596, 7 and 0 violations. The threshold
swaps stopped with ``FLW-0112`` (setup -36.4 ps, no cell swapped, 123
swaps undone for hold), so no final stage, view or sign-off followed.

On the extracted database, in a scratch session: register clock pins of
the engine (gates included) at 421.2 to 568.3 ps from the 1st to the 99th
percentile at SS (run 20: 438.3 to 520.3 ps; run 19: 452.4 to 531.4 ps);
the worst setup path runs from ``str_in_data[16]``, whose budget follows
a collector register clocked at 499.4 ps, into a stream register clocked
at 397.4 ps through ``clk_tap25``; the worst hold path (-24.8 ps at FF)
again runs between the branches below ``clk_trunk3`` and ``clk_trunk30``,
two of the moved buffers.

Outcome
-------

The placement estimate of the long trunk and branch nets is further from
their extraction than the old wires' parasitics were: the balance aimed
at 426 ps and the registers came out spread over 147 ps. The renaming is
taken out again (commit 66cf280), so the flow's ECO is run 20's, whose
databases the build holds. Moving the buffers and balancing them both in
one ECO leaves the balance without routed parasitics of the moved nets;
the moves belong ahead of the route, or in an ECO pass of their own whose
routed result the balance then reads.
