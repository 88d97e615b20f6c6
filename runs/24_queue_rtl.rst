.. ===========================================================================
.. 24_queue_rtl.rst : the engine with the four-packet configuration queue
.. ===========================================================================

Run 24: the engine with the four-packet configuration queue
===========================================================

The configuration queue changed (commits f670e91 and a714150): it keeps
four packets in a ring of slots where it kept two, so that a marker lost
to ``rst_n``, or a coarse rasterizer waiting at the lead bound, no longer
stops the row (design review V2). The machine had been replaced and the
build folder was empty. This run is ``make signoff`` in a clean clone of
main with its own empty build folder, started at commit 3487d19 (24a), and
the engine's layout started again at commit 3f8dd5d (24b) after the first
start's tree stage showed the cause below. No flow script or setting
changed between run 23 and this run; the tile's inputs are those of run
23.

How it ran
----------

- The tile's stages up to its early views ran first, by hand, at the lane
  thread count of ``make signoff`` (8), and ``make signoff`` found them
  current and went on; it synthesised the engine again, since the RTL had
  changed (a714150) after a first synthesis by hand.
- 24a: the engine's placement read +11.3 ps setup at SS (estimate) and the
  scan stage -34.2 ps. The tree stage took 3,227 s and ended at -65.8 ps
  setup at SS (TNS -3,045.6 ps) and -10.4 ps hold at FF. Before its repair
  it read -475.5 ps at 731 endpoints::

       0* | ... | -475.530 |   -53519.8 |   -81925.2 |    731 | u_cfg_queue.g_slot\[0\].u_gate.u_icg_t46/ENA
    final | ... |  -72.287 |    -5696.3 |    -3358.4 |    175 | u_cfg_queue.g_slot\[1\].u_gate.u_icg_t46/ENA

- Every internal miss after the tree was a path from a slot's tag register
  through the 16-bit compare with the packet's tag, the pick of the newest
  slot and the write target, to the enables of the slot gates' copies
  (one copy for each group of at most 16 registers in a tap region, 1,213
  copies of 52 gates in the engine). Excerpt of the tree stage's setup
  report (``5_cts_setup.rpt``)::

    529.32  529.32   clock network delay (propagated)
    108.39  637.71 ^ u_cfg_queue.g_slot[2].tag[14]_reg/QN (SDFHx1_ASAP7_75t_SL)
     39.65  677.36 v _77259_/Y (XOR2x2_ASAP7_75t_L)
     ...              (OR5, OR5, AND3, AO221, NAND2, OA21, XNOR2, AO21, INV, AND3)
     25.64  972.90 ^ _77356_/Y (AND3x4_ASAP7_75t_SL)
     ...              (15 wire and slew buffers, 306.6 ps)
      2.16 1281.65 ^ u_cfg_queue.g_slot[1].u_gate.u_icg_t47/ENA (ICGx4_ASAP7_75t_R)
    399.10 1288.00   clock network delay (propagated)
    -64.73 1215.84   library setup time
                     -65.81   slack (VIOLATED)

  A session on the tree stage's database listed no other internal
  startpoint among the misses.
- Fix (3f8dd5d): the same-tag compares are registered every cycle, as the
  retire compares already were (run 10's fix for the same gates). A
  packet's tag is steady for two cycles before it is offered, and the
  assertion ``same_tag_in_step`` holds the registers equal to the compares
  whenever a packet is on offer; it fired on a register that never
  refreshes. The bench passed, 15 of 15.
- The engine's route step of ``make signoff`` was stopped, and the engine
  was started again from synthesis in the same clone at 3f8dd5d by ``make
  DESIGN=rast_engine route THREADS=12``; the tile lane of ``make signoff``
  went on.

Results
-------

Tile (``make signoff``'s tile lane, its inputs those of run 23): the same
figures as runs 09, 16 and 23 (+15.9 ps setup, +9.2 ps hold), ending::

    SIGNOFF PASS rast_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

``lock`` is not applicable because the clone under /var/cache cannot reach
the locked limits. The tile's checks ``layout-tile``, ``models-tile``,
``scan-flush-tile`` and ``scan-selftest`` passed; ``xcheck`` and its
self-test failed at compilation, because the check named the two-slot
queue's registers (``current``, ``current_valid``, ``next_valid``). Commit
586c90d names the ring's registers; both then passed in the main checkout
(5 of 5, self-test 2 of 2), not in this run.

Engine, 24b (figures of each stage's own report; setup at SS, hold at FF):

=====================  ==========  ==========  ==========  ==========
Stage                  Setup ps    Hold ps     Cell area   Time s
=====================  ==========  ==========  ==========  ==========
Synthesis              --          --          --          87
Placement              +31.4       -35.5       77,820.9    588
Scan                   +30.0       -35.5       77,838.0    47
Clock tree             +5.1        +12.8       78,855.7    2,353
Global route           -6.9        +11.1       78,890.6    2,420
Detailed route           --          --          78,890.6    3,394
Route, extracted         -62.8       -50.5       78,890.6    --
=====================  ==========  ==========  ==========  ==========

Synthesis gave 53,794 cells (7,960.9 um2 at the top, tiles and SRAMs
apart). Global route had no overflow (16.25% of the resources used, M2
27.88%). Before the tree's repair 24b read -411.6 ps at 454 endpoints, all
at the slot gates' enables, whose wires are not yet buffered then; the
repair ended at +10.1 ps.

The routed engine (24b, before its ECO), cells, macros and signal wiring
without supply straps or fill:

.. image:: img/engine_run24_route.png
   :width: 480
   :alt: the routed rast_engine of run 24b

Detailed route ended with no violation (21 minutes to its last pass, 57 in
all at twelve threads, 26.2 GB). On its extraction (``6_2_eco_before``),
a session on the routed database listed 48 failing endpoints: the
primitive buffer's item gate enables behind ``read_pending`` (-62.8 ps,
233.5 ps of slew at the gate's enable), the feeder's first sums (-51.4 ps,
capture clocked 139 ps before launch) and one path into a slot gate's
enable (-7.1 ps).

The first ECO pass (commit 3f8dd5d's flow, unchanged since run 23):

- Clock steps: tile clocks (7 drivers resized, 3 repeaters), 29 island
  buffers from 7 islands, balance from 353.3-573.5 ps to 460.8-516.7 ps
  in three rounds (31 delay buffers added, 66 removed), 53 test-enable
  buffers.
- Setup repair: 211 endpoints, 114 cells resized, ending at -44.0 ps
  (TNS -112.4 ps, 50 endpoints) at
  ``u_cfg_queue.g_slot[1].u_gate.u_icg_t66/ENA``; hold repair: 472
  endpoints, 744 buffers, ending at +12.0 ps. 2,253 nets routed again.

On the routed database, that endpoint's path runs from
``u_stream.stream_reset_delayed_n`` through the stream's packet-valid
logic and the queue's accept and target to ``slot_write``, then through
eight wire and slew buffers (about 330 ps) to the gate copy, and had
+1.95 ps before the pass; the pass's clock balance clocks the copy
earlier. Each slot's gate has 92 to 97 copies spread over the die (the
tree stage makes one for each group of at most 16 registers in a tap
region), all on one enable net.

The first pass took 2,560 s (30.7 GB). The second pass's extraction of it
(``6_2_eco2_before``) read -30.7 ps setup (TNS -292.7 ps) and -25.2 ps
hold (TNS -2,531.7 ps). A session on that database and extraction listed
29 failing setup endpoints: 22 at the slot gates' enables from
``engine_reset_n_reg`` (-30.7 ps), one from ``broadcast_slot`` into the
primitive buffer's item data (-14.8 ps) and six from ``beat_data``
(-6.3 ps). The session ended in the second pass, so there is no final
stage, no sign-off and no engine check of the present RTL. What follows from it, for the next run: the slot
gates' enables have no margin, and either fewer, nearer copies (the slot
registers kept together) or an enable taken from registers a cycle
earlier is needed before the engine can close; neither was tried.
