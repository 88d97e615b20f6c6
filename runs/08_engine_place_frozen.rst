.. ===========================================================================
.. 08_engine_place_frozen.rst : engine placement on the frozen RTL
.. ===========================================================================

Run 08: Engine placement on the frozen RTL
==========================================

The one-sided number compares (commit db34513) changed the footprint input
and the configuration queue after run 05, so the engine was placed again
from its RTL with ``make DESIGN=rast_engine place THREADS=8`` in a clean
clone of commit fb9b5a6, on the views of the routed tile of run 06.

Result
------

The table compares the placement with that of run 05, at SS with ideal
clocks.

==========================  ==============  ==============
Item                        Run 05          Run 08
==========================  ==============  ==============
Synthesized cells           --              48,028 (about 2,500 buffers and ties)
Global placement, WNS       -70.2 ps        +25.2 ps
Placement, WNS              -20.5 ps        +20.8 ps
Placement, TNS              -371.9 ps       0
Hold at FF (not repaired)   -13.3 ps        -12.9 ps
Logic cells, utilization    49,911, 71.1%   51,133, 71.2%
SLVT share                  5.7%            5.9%
==========================  ==============  ==============

Every endpoint meets setup at SS. The worst path now lies inside the
collector:

.. code-block:: text

   u_collector.gather_enable[7]_reg -> u_collector.pipe_half_key[137]_reg   +20.78

The paths from ``engine_reset_n_reg`` to the output FIFO that led run 05
are gone. The module synthesis of the compare change had already shown its
two modules smaller and faster (footprint input 1,397 to 1,016 cells, worst
path 417 to 374 ps; configuration queue 7,351 to 7,063 cells, 424 to
347 ps), which moved the placement. Global placement took 15 minutes and
the repair stage 3 minutes on a shared machine.

The project's floorplan check passed on this database with 0 failures. Not
run on it: scan stitching and everything after it.
