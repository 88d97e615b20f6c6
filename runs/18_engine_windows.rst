.. ===========================================================================
.. 18_engine_windows.rst : engine with repeater windows, to global route
.. ===========================================================================

Run 18: Engine with repeater windows and the tree kept from early repair
========================================================================

Record 16 named three fixes for the routed engine. This run makes two of
them and rebuilds the engine from its floorplan to global route, beside
run 17 in a build folder of its own (four threads; the tile's databases
of run 16 read from the main build folder, and the engine's synthesis of
run 16, whose stamp is unchanged). It was not routed in detail: the
detailed route needs the machine alone for about 100 minutes, and run
17's sign-off had it.

Changes
-------

- Crossing nets (commit e45fb14). Run 16 routed ``rst_n`` 187.5 um down the
  channel west of column 1 on M3 from one ``BUFx12f``, and on run 17's
  database the ECO's slew repair put ``BUFx16f`` buffers at the band edges
  of 23 nets that cross the array, whose far inputs still slewed 330 to
  629 ps. No cell can stand on a tile or in a channel, so the resizer's
  long-wire buffers land in the bands. Where each column's east channel
  crosses the gap between the tile rows, a 6 x 6 um window now keeps its
  rows under a soft blockage, and the global-route stage gives each net
  from one band to the other a ``BUFx12f`` in the window nearest the middle
  of its crossing (``flow/rast_engine/array_repeaters.tcl``). The stage
  stops if a repeater ends outside a window; moved into the north band in a
  scratch session, one did (``FLW-0095``).
- Tree (commit 46cb85a). The slew repair ahead of the useful skew ran
  before the clock network was made dont_touch, and in run 16 it put
  long-wire buffers into the trunks of taps 6 and 11 after the balance.
  The network is now dont_touch around that repair and freed for the
  useful skew only.
- The third fix, a reset register near the south band, was not made. The
  interface description (Resets) keeps ``cov_valid`` low in every cycle
  that follows an edge at which a reset was sampled low, so the output
  register must see the pin at that edge; a registered copy would hold it
  low one cycle late.

Results
-------

The floorplan check passes on the placed engine with the windows (four
windows, 63 buffers and tie cells in them, placed there by legalisation
beside the tiles' corner pins; global placement left them empty but for
their taps). The table compares the stages with run 16's, on the same
synthesis netlist.

=================================  ==============  ==============
Figure                             Run 16          Run 18
=================================  ==============  ==============
Tree stage, setup at SS            -5.3 ps         +12.8 ps
Tree stage, hold at FF             -14.3 ps        -5.3 ps
Tree stage, hold buffers           5,806           5,630
Top registers after the tree       487.0-540.2 ps  480.4-565.4 ps
Global route, first, setup / hold  -89.5 / -5.9    -19.6 / -2.5
Repeaters across the array         --              11
Global route, end, setup / hold    -7.5 / +12.5    -11.8 / +11.3
Hold buffers at the end            6,339           6,323
Instances, cell area               63,466, 77,604  63,411, 77,566
Overflow, wire                     0, 783,366 um   0, 787,018 um
Global-route stage time            4,321 s         2,552 s
=================================  ==============  ==============

Hold buffers are the instances named ``hold*``. The one endpoint below
zero at the end of global route is ``str_out_credit`` into
``u_stream.credit_return_reg`` (-11.8 ps); the next is -0.9 ps. A scan of
the global-route database for nets with a driver in one band and a load in
the other found none. The top's registers spread 85 ps after the tree
against run 16's 53 ps; the routed balance of the ECO evens the taps out
again (run 17: 469.3-572.6 to 506.8-536.3 ps), but whether the spread comes
from the trunk wires now left without repair was not looked into.

.. image:: img/engine_run18_groute.png
   :width: 600
   :alt: run 18's engine at global route, with cells in the four windows between the tile rows

Next
----

Run 17's IR hot spot (record 17) lies where the tree stacks its clock
buffers at the head of the channel between columns 2 and 3: within about
0.5 by 3 um around 341.5, 235.5 um stand the trunk and branch buffers
``clk_trunk1``, ``clk_branch20``, ``clk_branch27`` and ``clk_branch29``
(``BUFx16f``), the tile drivers ``clk_u_tile3`` and ``clk_u_tile7``, and
seven delay buffers. Run 18's global-route database has the same stack
(eleven of them). Spreading these buffers along the band is not yet done.


Detailed route, ECO with commit 6edf511 (the router's incremental mode
opened before the clock balance) and the threshold swaps, then the final
stage, views and sign-off. The build folder holds this run's global route.
