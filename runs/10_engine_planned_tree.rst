.. ===========================================================================
.. 10_engine_planned_tree.rst : engine placed on the tile's early views and
.. given the planned clock tree
.. ===========================================================================

Run 10: Engine with the planned clock tree
==========================================

The engine was built with ``make rast_engine-cts THREADS=8`` from the
scripts of commit e859ee4, against the tile's early views of run 09:
synthesis, floorplan, placement and the scan stitch (``THREADS=4``), then
the planned clock tree of the specification, section 7.4, in its first
full-size runs. The tree stage ran twice with the same result for timing;
the first netlist gave a buffer and its output net one name, which a
Verilog netlist cannot hold (the scan flush check's compile failed on
``clk_branch10``), and the second, of record, names the nets ``*_out``.
That second run also skipped the parasitic estimate between the trials of
each tile driver's size, which left the tile pins 26.5 ps apart rather
than the first run's 9.4 ps; the estimate belongs back. Figures are at SS
for setup and FF for hold, with placement parasitics and the clock wires at
the resistance of M5, as each stage reported.

==================  ==========  ==========  ==========================================
Stage               Setup (ps)  Hold (ps)   Note
==================  ==========  ==========  ==========================================
Placement           +1.2        -32.6       57,170 instances, 71.5% of the top's area
Clock tree, built   -480.6      -109.1      before repair, after the useful skew
Clock tree, final   -157.7      -75.9       70,076 instances, 7,800 hold buffers
==================  ==========  ==========  ==========================================

Tree
----

At SS, from the tree stage's own report (``5_cts_clock.rpt``):

- 28 taps; 711 gate copies of 51 gates, at most 24 sinks each.
- Tile pins 216.4 to 242.9 ps. With the tile's own mean of 250.3 ps
  (run 09) the tiles' registers average about 482 ps.
- The top's registers by tap: means from 460.8 to 517.6 ps (448.8 for the
  tap that holds early registers), single registers from about 454 to
  532.9 ps apart from the early ones; mean over the top 473.7 ps at SS and
  300.3 ps at FF.
- SRAM clock pins 512.8 to 541.8 ps.
- Ten registers that launch failing enable paths were clocked earlier by
  17.7 to 223.6 ps (``retire_number[0]`` by 174.2 ps, ``packet_tag[1]`` by
  223.6 ps); three of them stand at 282 to 369 ps.

By this estimate the registers of both levels, the early ten apart, span
about 435 to 535 ps: near the 100 ps skew limit, and inside the 595 ps
insertion limit with the 5% derate. The ten early registers break the skew
limit on purpose. The project's clock tree check needs the routed levels
and has not run on this tree.

Timing after the tree
---------------------

Setup repair stopped at its bound of 600 rounds with 346 endpoints
failing, the worst of them clock-gate enables:

.. code-block:: text

   str_in_valid (input) -> u_stream.u_arrival_gate.u_icg_t4/ENA   -166.2 ps
     input external delay 540.0 ps after the mean register arrival (515.5)
     gate clock pin at 266 ps, its registers at about 480 ps

The enable of a gate reaches copies across the die (the configuration
queue's slot gates have copies in most taps), which costs about 200 ps of
buffered wire after enable logic of about 710 ps, and the copy captures it
the gate's delay before its registers. The stream's arrival gate sits above
another gate, and its copies' clock pins stand about 210 ps ahead of their
registers, which the gate-by-gate balance did not move. Hold repair in
shift mode stopped at -109.1 ps on a scan input (``u_stream.middle_data[153]_reg/SI``)
after 7,800 buffers; it found 10,834 endpoints failing hold before it.

Global route
------------

The first tree run went on into the flow's global route at an adjustment
of 0.25 on M2 to M7, which had not removed its overflow after 23 of its 50
extra rounds (about 20 minutes) when it was stopped for the second tree
run. Two probes of ``global_route -allow_congestion`` on the tree's
database, outside the flow, located it:

=============  ======  ===============  ==========================================
Adjustment     Rounds  Overflow         Where
=============  ======  ===============  ==========================================
0.10           10      1,155            x 260 to 340 um, y 0 to 60 um
0.05           50      56 (29.7 min)    x 320 to 340 um, y 20 to 60 um
=============  ======  ===============  ==========================================

The overflow lies in the south band east of the middle: around the output
FIFO's third and fourth SRAMs, under the ``cov_*`` pins on the south edge,
and at the foot of the channel west of the last column, where the coverage
pins of tiles 2 and 6 come down to the collector. The committed adjustment
is now 0.05. The flow's global route on the second tree's database
(``make rast_engine-groute THREADS=8``) then stopped after its 50 extra
rounds, in 40.8 minutes, as the probe had:

.. code-block:: text

   Total          7525642       1626742           21.62%             6 /  3 / 56
   [ERROR GRT-0116] Global routing finished with congestion.

Detailed routing, the ECO, fill and the engine's sign-off did not run.

Own checks
----------

- ``make check-scan-flush-engine`` with the tree stage's netlist
  (``SCAN_ENGINE_NETLIST`` written from ``5_cts.odb``) and the routed tile:
  PASS, all 24 chains (0 to 15 of 830 or 831 flops through the tiles, 16 to
  23 of 1,500) flushed with no unknown value, 1,876 s. The gate copies keep
  their test enables, since shift passes through them.
- The tile's early and final abstracts are equal (``cmp``, run 09); the
  ECO stage's comparison was seen to fail on a copy whose size was changed
  by 0.04 um (``early and final abstracts differ``).

.. image:: img/engine_cts.png
   :width: 600
   :alt: the engine after its clock tree

*The engine after its clock tree: the tile array in the middle, the west
region with the primitive buffer's SRAMs, the north and south bands, and
the output FIFO's SRAMs at the south edge.*
