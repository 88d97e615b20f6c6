.. ===========================================================================
.. 05_engine_place.rst : engine placement within the period
.. ===========================================================================

Run 05: Engine placement within 5% of the period
================================================

The committed placement of run 03 ended its repair at -148.9 ps (TNS
-3,583 ps). Two changes followed, one in the RTL and one in the pins, and
the engine was placed again with ``make DESIGN=rast_engine place
THREADS=8`` on the routed tile's views of run 04. The RTL is that of commit
11bb248 and the pins those of the commit that adds this record.

Causes and fixes
----------------

Every failing path of run 03 started at the ``str_rst_n`` pin at the north
centre and ended in the output stage in the south band, 250 um away, with an
input delay of 40% of the period:

.. code-block:: text

   str_rst_n (in) -> ... -> u_out_fifo.u_ram0.write_address[5]_reg/D   -148.91
   (wire stages of 172 and 136 ps on the way)

The whole output FIFO took the pins, so that it would be held in reset in
the first reset cycle. Only ``cov_valid`` must fall in that cycle, so the
FIFO's pointers, skid register and release flag now take the engine's
registered copy, and ``cov_valid`` alone takes the pins. The per-tile reset
registers (-22.6 ps from the pins) now load from the engine's copy, which
puts the tiles into and out of reset a cycle after the rest, while no
footprint can reach them. The bench passes every run unchanged at both
levels.

The next placement (global placement -491.8 ps, repair to -201.5 ps, TNS
-376.9 ps) failed on four paths only, all from a north tile's scan output
to its engine scan pin:

.. code-block:: text

   u_tile7/scan_out[0] (rast_tile) -> scan_out[14] (out)    -201.52
   u_tile6 -> scan_out[12]  -65.56,  u_tile7 -> scan_out[15]  -61.13

The scan pins stood together at the west end of the south edge, 290 um
from tile 7. In functional mode they keep the budget of any other port
(40% of the period), so the pins of the chains through each tile column now
stand under that column's west edge, or just west of the coverage pins
where those take its place.

Result
------

The table compares the three placements, at SS with ideal clocks.

==============================  ==========  ============  ==========  ===========
Placement                       WNS (ps)    TNS (ps)      Hold (ps)   SLVT share
==============================  ==========  ============  ==========  ===========
Run 03, commit d18fe46          -148.9      -3,583.4      -11.5       7.5%
Output FIFO reset split         -201.5      -376.9        -13.5       5.8%
Scan pins under their columns   -20.5       -371.9        -13.3       5.7%
==============================  ==========  ============  ==========  ===========

Global placement took 19 minutes and ended at -70.2 ps, and the repair
after it reached +3.6 ps, then +9.5 ps after the second repair, before
legalization left -20.5 ps. The engine holds 49,911 logic cells at 71.1%
of the core (tiles and SRAMs included). The remaining worst paths run from
``engine_reset_n_reg`` to the output FIFO's read pointer and release flag,
which the clock-tree stage repairs with the other setup paths.

.. code-block:: text

   engine_reset_n_reg -> cov_release_reg/D                   -20.50
   engine_reset_n_reg -> u_out_fifo.read_address[5]_reg/D    -19.61

.. image:: img/engine_place.png
   :width: 600
   :alt: placed rast_engine

Hold is not repaired at placement. The project's floorplan check
(``make check-floorplan-engine``) passed on this database with 0 failures:
12,495 scan flops, channels of 6.048 um between columns, 6.264 um east of
the last and 6.000 um between rows with no cell in them, M7 corridors over
35.0% of the tracks, 335 stream pin pairs at one offset and layer, and the
seven SRAMs facing their logic.
