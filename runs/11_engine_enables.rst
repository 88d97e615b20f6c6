.. ===========================================================================
.. 11_engine_enables.rst : engine with the enable fixes, the moved FIFO
.. SRAMs and the clock network kept from repair
.. ===========================================================================

Run 11: Engine with registered enables and a clear south band
=============================================================

Run 10 left two causes, each located in its reports: clock-gate enables
that came from pins or from long compares, captured by gate copies a gate
delay before their registers (setup -157.7 ps), and global-route overflow
above the fourth output FIFO SRAM at the foot of the coverage channel west
of the last column, with 6 um between the SRAMs' halos and the tiles. This
run takes the fixes of commits 72ccd09 and f43560c:

- RTL (72ccd09): the stream's entry gates take the free entry from
  registered state alone, without the valid pin; the held beats and the
  count are written by any local configuration beat of their index; the
  output FIFO's skid register takes every pushed beat, without
  ``cov_ready``; the configuration queue compares tags with the retire
  pointer of the cycle before, from registers. The engine's bench,
  coverage and mutants passed on this RTL (``signoff run`` with ``--only
  lock,design,bench,coverage,mutants``): mutants 28 of 30 and 17 of 20
  control mutants, bench figures unchanged (stream latency 3 cycles,
  footprint latency 17 to 21 cycles, rate 101.07%).
- Floorplan (72ccd09): 14 um between the FIFO SRAMs' halos and the south
  row, and the SRAMs moved as a group, here 14.688 um east, until none
  stands within 4 um of a coverage channel's foot. With the aspect ratio
  held at 1.70 the die grows to 441.126 x 259.470 um (from 434.43 x
  251.64).
- Tree (72ccd09, f43560c): the tile drivers' sizing estimates the wires
  again between trials; the gates-below-gates balance has nothing to do;
  the clock nets and clock buffers are marked dont_touch after the useful
  skew, so that no later repair changes them.
- Global route at an adjustment of 0.10 on M2 to M7 (72ccd09).

The engine was built with ``make rast_engine-groute THREADS=8`` from
commit f43560c, against the tile's early views of run 09. Four earlier
starts of the tree stage stopped on faults of the new scripts: an empty
balance, a Tcl bracket, the resizer refusing to buffer a clock gate's test
enable with the gate marked dont_touch (RSZ-3006), and the useful skew
refusing to move a register's clock pin off a dont_touch net (ODB-0372).
Their fixes are in f43560c. Figures are at SS for setup and FF for hold, with placement
parasitics and clock wires at the resistance of M5 up to the tree, and
global-route parasitics after it.

====================  ==========  ==========  ==============================================
Stage                 Setup (ps)  Hold (ps)   Note
====================  ==========  ==========  ==============================================
Placement             +4.7        -35.7       56,611 instances, 68.2% of the top's area
Scan stitch           -12.5       -35.7       24 chains
Clock tree, built     -277.5      -118.8      before repair
Clock tree, final     -10.3       -99.4       69,864 instances, 861 hold buffers
Global route, first   -135.6      -84.4       0 overflow, 837,122 um, global-route wires
Global route, setup   +10.0       --          after 766 rounds of setup repair
====================  ==========  ==========  ==============================================

Tree
----

At SS, from the tree stage's own report (``5_cts_clock.rpt``):

- Tile pins 247.0 to 258.1 ps (the drivers' sizing now leaves them 8.5 ps
  apart before repair); with the tile's mean of 250.3 ps (run 09) the
  tiles' registers average about 503 ps.
- The top's registers: tap means 500.8 to 520.3 ps, single registers
  467.5 to 551.0 ps, mean 508.9 ps at SS and 331.8 ps at FF for the first
  tap. Three registers were clocked earlier for enables, by 20.6 to
  50.0 ps, where run 10 moved ten by up to 224 ps.
- SRAM clock pins 542.3 to 597.2 ps: each hangs by its own buffer below a
  leaf, with feed wires of up to 87 um, so it comes 30 to 90 ps after its
  registers at SS and, at FF, 127 ps after the output FIFO's write-data
  registers.

By this estimate the registers of both levels span about 467 to 551 ps,
inside the 100 ps skew limit and the 595 ps insertion limit with the 5%
derate. The project's clock tree check needs the routed levels and has not
run.

Timing after the tree
---------------------

Setup repair ended at -10.3 ps with -28.2 ps in all (``5_cts.rpt``), from
-157.7 and -10,784 in run 10. Hold repair with the enables free found
10,649 endpoints and inserted 861 buffers in one pass, ending at -99.0 ps
(``RSZ-0064``): the worst are the output FIFO SRAMs' write-data inputs,
whose clock comes 127 ps after their registers at FF and whose models ask
50 ps of hold.

.. code-block:: text

   col_data[218]_reg/CLK   308.5   (FF, collector gate copy)
   u_out_fifo.u_ram3.u_macro/wclk  435.0  (leaf, 3 delay buffers, SRAM buffer)
   library hold time        50.0
   slack                   -99.4

Global route
------------

The flow's global route (``make rast_engine-groute``, stage
``6_1_groute``) routed every net in its first pass with no overflow at an
adjustment of 0.10, where run 10 stopped at 56 overflow after 50 extra
rounds at 0.05:

.. code-block:: text

   Layer   Resource   Demand   Usage    Overflow
   M2      1478683    395992   26.78%   0
   M3      1887319    342527   18.15%   0
   M4      1380107    295112   21.38%   0
   M7       714752      3624    0.51%   0
   Total   7948017   1257616   15.82%   0

With global-route parasitics setup read -135.6 ps before repair (the
feeder's first sum and carry registers and the configuration queue's slot
enables), and the stage's setup repair ended at +10.0 ps after 766
rounds. Its hold repair found 1,710 endpoints, the worst the SRAM
write-data inputs (-80.5 ps at the output FIFO, -57.3 ps at the primitive
buffer after 160 rounds), and was still running, at about 4 s a round,
when the run was stopped; the stage wrote no database, so detailed
routing did not start.

Next tree: SRAM clock pins ahead of their registers
---------------------------------------------------

Commit 169919e moves each SRAM clock buffer up the clock path of its
nearest free register, no higher than the tap, to the net that brings the
SRAM pin nearest 30 ps (``CTS_SRAM_LEAD``) before that register. Its tree
stage was started in a clean clone of 169919e with the stamps of run 11's
earlier stages, which the clone's make found equal, so that only the tree
stage runs (``make rast_engine-cts THREADS=6``). This is run 12 in the
runs table. From its own reports (``5_cts.rpt``, ``5_cts_clock.rpt``):

- SRAM clock pins 466.1 to 529.5 ps at SS, from 542.3 to 597.2 ps; the
  buffers found nets within 17 ps of the 30 ps lead on their registers.
- Setup -2.7 ps (-5.2 ps in all) and hold -46.5 ps (-3,852 ps in all,
  from -18,994), with 537 hold buffers in place of 861; the worst hold is
  still an output FIFO SRAM's write data (``u_ram1``, clocked 527.6 ps).
- 69,215 instances, 77,961.2 um2, SLVT 6.5%; tile pins and the top's
  registers as in run 11 (467.5 to 558.9 ps, mean 508.9 ps at SS).

Its database and stamps were copied into the project's build folder,
where the make of 169919e finds every stamp up to the tree equal, so the
next run starts at global route.

.. image:: img/engine_run11_cts.png
   :width: 600
   :alt: the engine after its clock tree, run 11

*The engine after its clock tree (run 11): the output FIFO's SRAMs at the
south edge now stand clear of the channel feet, under a taller south
band.*
