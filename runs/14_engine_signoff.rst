.. ===========================================================================
.. 14_engine_signoff.rst : the engine's first full sign-off
.. ===========================================================================

Run 14: Engine ECO attempts and the first full sign-off of the engine
=====================================================================

Run 13 left the engine routed in detail with no DRC or antenna violation,
and its ECO stage unfinished. This run took run 13's routed database as it
was (same stamps) and went on from the ECO stage.

ECO stage
---------

Two starts of the ECO stage with ``make rast_engine-final-views THREADS=8``
stopped before the stage's end; both reached the same repair.

- Sizing took setup from -91.2 to -14.5 ps (97 endpoints repaired, 111
  cells resized, four endpoints left, the worst the scan input's SI check
  at ``str_out_data[245]``), and 340 hold buffers took hold at FF from
  -35.3 to +8.0 ps over 1,320 endpoints. These are the resizer's own
  figures on the extracted parasitics.
- First start (commit 238c678): the router's incremental end stopped with
  ``GRT-0116``. A probe with ``-allow_congestion`` showed one M2 gcell edge
  over capacity, of 1,049,296 M2 resources, on 2,360 rerouted nets. Commit
  648ef31 gives the engine its own ECO script with that flag.
- Second start (commit 648ef31): the detailed route of 2,938 nets stopped
  after 85.6 minutes with ``DRT-1231``, a pin without an access point
  (``u_feeder.first_b[0][50]_reg/D``), in its third pass. Pass 0 took
  32.6 minutes (4,130 violations), pass 1 33.6 minutes (714); pass 2 was at
  60% with 663. The legaliser had also moved untouched cells (128.7 um
  of displacement in all); whether the register above was among them was
  not checked.
- A trial outside the flow locked every untouched cell during legalisation
  (66,751 cells, 88.3 um of displacement, 2,890 nets to route again) and
  ran ``pin_access`` before the detailed route. It was killed by the
  kernel's out-of-memory handler at 20% of its first pass (25.2 GB
  resident), while the engine's sign-off ran beside it.
- A second trial added ``repair_design`` on the routed wires ahead of the
  setup repair (112 slew violations, 105 buffers on 111 nets); setup
  repair then met 88 endpoints and hold 1,318, with 340 buffers, 1,772
  nets to route again and no overflow at the router's incremental end. It
  was stopped at the start of its detailed route, so that the sign-off's
  DRC could have the cores. Commit 7c0906b puts both changes into the
  engine's ECO script.
- A third trial ran that script (commit 7c0906b) with eight threads, on
  the tile's views from the new writer with their min libraries: 1,346
  hold endpoints, 367 buffers, 1,828 nets to route again. Its detailed
  route stopped in pass 2 with ``DRT-1231`` again, now on
  ``u_feeder.first_b[0][54]_reg/SI`` (pass 0 5,032 violations in 30.0
  minutes, pass 1 779 in 31.5). Locking the untouched cells and running
  ``pin_access`` first did not avoid it. Both stops fall on the feeder's
  ``first_b`` registers; why their pins lose their access points was not
  found. Left for the next run: destroy the wires of every net on such an
  instance and route again, or route the ECO's database in full from its
  guides (about two hours at this size).

Commit 25e1a30 lets one level's final stage fill its routed database
(``rast_engine_FINAL_SOURCE=6_route``), and the engine's sign-off then ran
on the routed database of run 13 without an ECO:
``make rast_engine-final-views THREADS=8 rast_engine_FINAL_SOURCE=6_route``
(final stage 4.7 minutes, views about 4 minutes). The layout is run 13's
with fill (picture in record 13). Its timing is therefore
that of run 13's extraction: -91.2 ps setup at SS (TNS -1,035.4 ps) and
-35.3 ps hold at FF (TNS -3,092.3 ps) in the flow's own report.

Sign-off
--------

``signoff run signoff/rast_engine.toml -j 5 --record`` on commit 25e1a30
(signoff 1.6d), with the tile's sign-off of the same session (commit
9a06685, ``SIGNOFF PASS rast_tile: 27 passed``). Every check ran. The
figures below are the command's own lines.

=============  ======  =================================================================
Check          Result  What failed, in the command's words
=============  ======  =================================================================
lock, size     pass
design, bench  pass    bench 15 of 15
coverage       pass
mutants        pass    28 of 30 and 17 of 20; survivors 1, 20, 99, 106, 107
structure      pass
crossings      pass
gatesim        pass    24 of 24
equiv, rtl     fail    16 of 3,593 macro inputs differ: ``u_tile*/scan_in[0..1]``
placement      pass
grid           pass
power          pass    estimates: the SRAMs' power is what Liberty and the limits state
macros         pass
parasitics     pass
corners        pass
electrical     fail    slew at every corner and mode: 53 pins over 320 ps at SS, worst
                       ``wire16111/A`` 660 ps
slack          fail    setup func SS -89.0 ps (``scan_in[14]`` to
                       ``str_out_data[245]_reg/SI``, 45 endpoints); output setup func
                       SS -30.1 ps (``u_tile7/scan_out[1]`` to ``scan_out[15]``); hold
                       FF -35.3 ps (``fd_data[185]`` to ``bc_data[2306]``, 356
                       endpoints), TT -25.6 ps, SS -11.2 ps, in both modes
lvs            pass    7 of 7; the GDS's metal and vias traced to the cells' pins
ir             fail    VDD 3.59%, VSS 3.87% (limit 1.5%), at ``u_out_fifo.u_ram1``
exceptions     pass
clocks         fail    port skew func SS 58.0 ps (limit 44.4 ps, 8 of 2,337 port
                       registers); clock-pin slew at TT 105.1 ps (limit 60 ps, 292 of
                       12,498 pins)
constrained    pass
sdc            pass
routing        pass    6 of 6
drc            fail    30 markers of ``M6.AUX.3`` ("M6 may not bend") at y 1.55 um,
                       x 22.8 to 340.1 um; 234 of 1,170 windows; 114,148 markers in 16
                       rules that stock blocks break too, not judged
levels, goals  pass
record         n/a     15 figures written to ``runs/signoff.csv``
=============  ======  =================================================================

The last line: ``SIGNOFF FAIL rast_engine (not signed off): 22 passed;
failed: equiv, rtl, ir, drc, slack, clocks, electrical; not applicable:
frozen, antenna, rebuilt, faults, record``. The DRC ended 7,032 s into
the run; its 234 windows took most of that with five jobs. The command's
figures: power 205.6 mW, wire 728,010 um, 59,156 timed endpoints, four
exceptions.

Causes found
------------

- ``equiv`` and ``rtl``: the synthesised netlist wires each tile's scan
  inputs to the engine's scan inputs; the stitch rewires them into the
  chains. The configuration's ``[[inserted]]`` entry held only the ports.
  With ``"u_tile*/scan_in*" = 0`` added to its ``hold``,
  ``signoff run --only equiv`` passed (6 of 6 items, 95 s) on the same
  layout, and so did ``--only rtl``.
- Setup from the scan inputs and to the scan outputs: the chain heads lie
  up to 381 um from their ports on the south edge (``scan_in[15]`` to
  ``str_out_data[221]``), and the functional mode times those wires
  against a functional input's budget. Scan ports carry no information in
  functional operation; the functional constraints now leave their setup
  out (their hold stays), and the scan shift simulation traces the
  conditions that this rests on.
- Slew: 22 of the 53 pins are inputs of long-wire buffers (``wire*``),
  among them the scan inputs' nets (``wire16176`` on ``scan_in[14]``), 5
  of placement buffers and 26 of gates; repair at global route did not see
  the routed wires' resistance.
- Hold: the feeder's registers (``fd_data``, ``fd_active``) into the
  broadcast registers (``bc_data``, ``bc_active``), which are clocked
  about 94 ps after them at FF (run 13's path: launch 276.7 ps, capture
  370.3 ps). The ECO's hold repair added 340 buffers over 1,320
  endpoints.
- IR drop: 8,879 cells' supply pins lie below 98.5% of VDD, all at x 280
  to 310 um and y 0 to 40 um: the south band under the M7 corridor between
  x 271 and 319 um, where the output FIFO's SRAM ``u_ram1`` sits (25.1 mV,
  3.59%). The corridors hold no M7 strap, so that region is fed over M6
  alone (0.288 um straps) across a 48 um gap from the nearest M7 straps.
  The analysis puts each tile's current (15.68 mW) on one node at the
  tile's centre, and each centre lies in a corridor too: the tiles read
  20.0 to 22.5 mV (2.9 to 3.2%), the next worst after the SRAM. The map
  below (made by ``flow/ir_map.py`` from the sign-off's VDD voltage file,
  2 um bins, white no drop, black 3.6%, grey no pin) shows both.

  .. image:: img/engine_run14_ir_vdd.png
     :width: 600
     :alt: static IR drop on VDD of the engine in run 14
- Clock-pin slew: the worst pins hang on the gate copies of the tree
  (``u_prim_buffer.u_item_gate.u_icg_t19``, an ICGx4 with 23 sinks over a
  42 by 39 um box); the tree's gate copies drive their sinks with no
  buffer.
- Port skew: ``u_fp_input.beats_issued[2]`` is clocked at 557.2 ps against
  a mean of 499.2 ps at SS.
- DRC: the 30 markers stand in pairs 0.104 um apart at the M7 straps'
  pitch (5.376 um), all at y 1.55 um, the core's south edge; they look like
  the supply grid's lowest M6 strap under its M6-M7 vias. Not looked into
  further.

The project's own checks
------------------------

On the same final netlists and parasitics (engine of this run, tile of
run 09):

- ``make check-flat-timing``: func SS setup -82.5 ps (TNS -1,079.9 ps, 48
  endpoints; ``u_stream.oldest[2]`` into ``u_prim_buffer.u_ram0``'s write
  data), hold -26.2 ps (15 endpoints); func FF setup +68.0 ps, hold -35.3 ps (TNS -4,233 ps,
  859 endpoints). Into a tile the worst hold is -11.9 ps (``bc_data[1444]``
  into ``u_tile3/bc_out_data[232]``), out of a tile +5.7 ps.
- ``make check-clock-tree``: at SS the latest register is clocked at
  612.7 ps (limit 595) and all registers spread over 176.5 ps (limit 100);
  the engine's own registers from 396.2 to 612.7 ps, the tiles' 376.2 to
  533.1 ps, the SRAMs 394.5 to 572.4 ps.
- ``make check-scan-flush-engine``: PASS in 2,508 s; 24 chains, 25,290
  scan flops; each scan input reaches only SI pins, and every SE pin
  follows ``scan_en`` through buffers alone.
- ``make check-layout-engine``: PASS. Channels 6.048 and 6.000 um, 335 of
  335 stream pin pairs, SLVT 7.2%, free M7 tracks 82.8% in the database
  and 34.9% in the abstract.
- ``make check-models-engine``, on the engine's views written by
  ``write_timing_model`` as at commit 25e1a30: FAIL, worst differences
  78.3, 57.7 and 46.6 ps at SS, TT and FF (limit 10 ps), about 2,870 of
  4,100 port paths over; the worst on the scan inputs' hold and the
  stream and footprint inputs' hold (53 to 54 ps at SS).
- The tile's views written by the committed flow of commit 169a533 (the
  new view writer) from run 09's routed tile, in a clone whose build held
  run 09's tile: ``make check-models-tile`` PASS, worst differences 4.8,
  3.0 and 2.2 ps at SS, TT and FF over 2,604 port paths each.

Not run or not judged
---------------------

The engine's ECO did not end, so no figure here is after an ECO.
``signoff`` times the tiles by their Liberty views and does not judge them
against the layout; the project's flat timing stands in. Flat shift-mode
timing cannot run (OpenSTA passes no edge through a clock gate whose test
enable is held at 1).
