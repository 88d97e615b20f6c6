.. ===========================================================================
.. 25_sample_write.rst : slot samples from a registered enable
.. ===========================================================================

Run 25: slot samples written from a registered enable
=====================================================

Run 24 missed setup at the enables of the configuration queue's slot
gates: after its first ECO pass 22 of 29 misses (-30.7 ps) were paths from
the stream's packet-valid logic through the queue's accept and target to
``slot_write``, then through about 330 ps of wire buffers to the 92 to 97
copies of each slot's gate over the die. Commit 80e8601 writes a slot's
tag and count at the accept, under a gate kept near the queue, and its
1,024 sample bits at the end of the next cycle, under a gate enabled by
the register ``sample_write``. The stream holds beat 3 beside beats 0 to
2 (256 more flops), so all four beats stay in place for that cycle.

During the run a new stall check of the testbench found that a primitive
finding 255 unretired after a pause waited for the head to move (design
review V4). Commit 9a51311 mends the ring's room, and the engine was
started again from synthesis.

How it ran
----------

- 25a: ``make signoff`` of 80e8601 in the clean clone of run 24, whose
  build folder held run 24's stages. The tile's stages were found current
  by their content stamps and its sign-off ran again (``SIGNOFF PASS
  rast_tile: 26 passed``, +15.9 ps, +9.2 ps; its checks passed, X check
  5 of 5). The engine placed at -27.3 ps setup (``cov_release_reg`` into
  the footprint input's ``reserved`` count, 550 ps of wire) and its tree
  stage read -171.3 ps before repair, at the footprint input's hold gate
  and ``reserved``; none of the 530 worst endpoints was a slot gate. The
  run was stopped in the tree stage's hold repair for the RTL change.
- 25b: ``make signoff`` of 9a51311 in the same clone. The tile lane
  repeated its sign-off and checks, which passed again. The engine ran
  from synthesis at twelve threads.

Results
-------

Engine, 25b (figures of each stage's own report; setup at SS, hold at FF):

=====================  ==========  ==========  ==========  ==========
Stage                  Setup ps    Hold ps     Cell area   Time s
=====================  ==========  ==========  ==========  ==========
Synthesis              --          --          --          112
Placement              -0.3        -33.1       78,053.5    1,318
Scan                   -33.7       -33.1       --          64
Clock tree             -21.0       -10.5       79,056.5    2,839
Global route           -18.8       +13.4       79,144.6    1,026
Detailed route           --          --          79,144.6    3,983
Route, extracted         -118.2      -27.9       79,144.6    --
=====================  ==========  ==========  ==========  ==========

Synthesis gave 54,281 cells (8,034.6 um2 at the top, tiles and SRAMs
apart; run 24b: 53,794 and 7,960.9 um2). Placement's time includes global
placement (890 s). Global route had no overflow (22.04% of the resources
used, M2 33.33%). Detailed route ended with no violation (62 minutes at
twelve threads, 27.6 GB).

Before its repair the tree stage read -216.5 ps at 530 endpoints, at the
enables of the primitive buffer's item gate, the footprint input's hold
gate, the stream's held-beat gates and the output gate, whose wires to
their copies are not yet buffered then; no slot gate was among them. The
repair ended at -21.6 ps at the feeder's first sums, clocked 89 ps before
their launch (excerpt of ``5_cts_setup.rpt``)::

    527.83  527.83   clock network delay (propagated)
     77.36  605.18 v u_feeder.y_digits[0]_reg/QN (SDFHx3_ASAP7_75t_SL)
     ...              (two buffers, 16 gates of the first sum)
      4.57 1305.50 ^ u_feeder.first_sum[0][78]_reg/D (SDFHx1_ASAP7_75t_L)
    438.85 1327.75   clock network delay (propagated)
    -35.64 1284.50   library setup time
                     -21.00   slack (VIOLATED)

The routed engine (25b, before its ECO), cells, macros and signal wiring
without supply straps or fill:

.. image:: img/engine_run25_route.png
   :width: 480
   :alt: the routed rast_engine of run 25b

A session on the routed database with its extraction
(``6_2_eco_before.spef``) listed 120 failing setup endpoints, grouped by
start and end below (worst slack in ps):

=====  =========  ==========================================================
Count  Slack      Start and end
=====  =========  ==========================================================
44     -118.2     feeder ``x_digits`` to ``first_sum`` and ``first_carry``
16     -87.3      ``item_data`` to the feeder's first sums and carries
17     -75.2      feeder ``y_digits`` to the first sums and carries
3      -59.1      collector ``gather_valid`` to ``pipe_half_key``
4      -43.3      feeder first sums and carries to ``fd_data``
7      -37.7      collector ``config_payload`` to ``odd_nearer``
1      -36.8      ``cov_ready`` to the output gate's enable
16     -25.4      ``sample_write`` to the sample gates' copies
12     -20.6      seven other groups
=====  =========  ==========================================================

The feeder's first sums are clocked 161 ps before their launch
registers (417.3 ps against 578.0 ps of clock latency), as in run 24b
(139 ps); the ECO's clock balance acts on those leaves. The sample gates'
enables now start at a register, but each reaches its copies through a
chain of four slew buffers of about 140 ps each (the copy's enable at
146 ps of slew), and the copy is clocked 86 ps before the register::

    524.75  524.75   clock network delay (propagated)
     93.95  618.70 ^ u_cfg_queue.g_slot[3].u_sample_gate.enable_reg/QN
     ...              (INVx8, BUFx16f, four load_slew BUFx16f, 602.4 ps)
     47.37 1268.45 v u_cfg_queue.g_slot[3].u_sample_gate.u_icg_t57/ENA
    438.91 1327.81   clock network delay (propagated)
    -76.86 1243.04   library setup time
                     -25.41   slack (VIOLATED)

The slot gates' enables computed in the accept cycle, the cause of run
24's misses, are no longer among the failing endpoints. The next step for
the sample gates is a tree in place of the chain, or one enable register
for each group of copies, built in the tree stage; neither was tried.

The first ECO pass (flow unchanged since run 23):

- Clock steps: tile clocks (7 drivers resized, 3 repeaters), 22 island
  buffers from 8 islands, balance from 353.0-577.7 ps to 469.1-517.3 ps
  in three rounds (29 delay buffers added, 59 removed), 43 test-enable
  buffers.
- Setup repair: 217 endpoints, 195 cells resized and 39 pin swaps,
  ending at +1.2 ps with one endpoint inside the margin
  (``u_collector.pipe_half_key[72]``); hold repair: 402 endpoints, 176
  buffers, ending at +12.0 ps.

The first pass took 2,958 s (32.6 GB). The second pass's extraction of
it (``6_2_eco2_before``) read -81.5 ps setup (TNS -1,107.7 ps) and -1.9 ps
hold (TNS -2.4 ps). A session on that database and extraction listed 49
failing setup endpoints: 18 in the collector (``gather_valid`` and
``gather_enable`` into ``pipe_half_key`` and ``pipe_half_index``, -81.5
ps), 25 at the feeder's first sums and carries (-34.8 ps) and six others
(-5.7 ps or better). None is at a slot or sample gate. The worst
capture register is clocked 103 ps before its launch register::

    518.46  518.46   clock network delay (propagated)
     59.66  578.12 ^ u_collector.gather_valid[2]_reg/QN (SDFHx4_ASAP7_75t_SL)
     ...              (15 gates and buffers, 767.3 ps)
      0.89 1345.39 ^ u_collector.pipe_half_key[72]_reg/D (SDFHx1_ASAP7_75t_SL)
    415.51 1304.41   clock network delay (propagated)
    -18.46 1263.93   library setup time
                     -81.47   slack (VIOLATED)

The pass estimated that leaf's clock from unrouted clock wires; routed, it
came 21 ps earlier than before the pass (436.6 ps), and the path lost
the margin that the estimate gave it. The second pass balances the clock
again on this extraction.

The second pass balanced the leaves again, from 467.7-525.6 ps to
479.2-525.6 ps in three rounds (15 delay buffers added, 10 removed). Its
setup repair began at -39.7 ps at 101 endpoints after the balance and
ended at +10.0 ps with none left (109 cells resized, 29 pin swaps); hold
repair added 112 buffers and ended at +12.0 ps.
The pass took 2,660 s (32.3 GB). The third pass's extraction of it
(``6_2_eco3_before``) read -47.2 ps setup (TNS -357.3 ps) and -4.0 ps
hold (TNS -8.7 ps). A session on it listed 24 failing setup endpoints:
11 in the collector (``gather_valid`` and ``gather_enable`` into
``pipe_half_key``, -47.2 ps, the capture clocked 55 ps before the launch),
10 at the feeder's first sums and carries (-30.9 ps), three from the
stream's ``local_select`` into an SRAM's write data (-16.3 ps) and three
of -1.6 ps or better. The third pass, which repairs on that extraction
with the clock left as it is, was starting when the session ended.

Not done in this session: the third ECO pass, the threshold swaps, the
final stage, the engine's views, its sign-off and its checks.
