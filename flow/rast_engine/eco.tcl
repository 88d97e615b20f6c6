# ============================================================================
# eco.tcl : engine timing repair on the routed database
# ============================================================================
#
# The shared ECO script with two differences: the tile's min views are
# read, and the router's incremental mode's end (see there). It stands apart
# so that the signed-off tile's ECO keeps its inputs.
#
# It runs in up to three passes (ECO_PASS). The first repairs the routed
# database and makes the tile clocks and the clock island moves; the second
# repairs the first's result again on that result's own extraction. In run
# 20 the first pass judged the moved clock buffers on the extraction of their
# old wires: its estimate read +10.0 ps of setup and +12.0 ps of hold, and
# its extracted result -17.0 ps and -9.2 ps, with the taps below the moved
# buffers 30 ps early (clock-tree spread 120.4 ps at SS).
#
# The third repairs the second's result on its own extraction and leaves the
# clock as it is: no island move, no balance and no leaf advance, so that
# only data-path cells change. In run 23 the second pass advanced the leaf
# of clk_tap10 that clocks the output FIFO's address and data registers
# (two delay buffers removed) beside the branch to that FIFO's SRAM clock;
# its estimate read +10.0 ps of setup and +12.0 ps of hold, and its
# extracted result -4.3 ps and -20.8 ps, the hold misses at the SRAMs'
# address and data pins (u_out_fifo.u_ram1 raddr_in[1]: the registers at
# 263.3 ps, the SRAM's clock at 354.9 ps at FF).

source flow/common.tcl
source flow/min_views.tcl

set pass $::env(ECO_PASS)
if {$pass == 1} {
  set source $::env(BUILD)/6_route.odb
  set eco    $::env(BUILD)/6_2_eco
} elseif {$pass == 2} {
  set source $::env(BUILD)/6_2_eco.odb
  set eco    $::env(BUILD)/6_2_eco2
} elseif {$pass == 3} {
  set source $::env(BUILD)/6_2_eco2.odb
  set eco    $::env(BUILD)/6_2_eco3
} else {
  utl::error FLW 145 "ECO: pass $pass, 1, 2 or 3 expected"
}

# ----------------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------------

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own.
if {$::env(ECO_STEP) eq "extract"} {
  open_stage $source
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef ${eco}_before.spef
  exit
}

open_stage $source
set block [ord::get_db_block]

# Each net's pins and their places, to find the nets that repair touches
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

foreach corner {slow fast} {
  read_spef -corner $corner ${eco}_before.spef
}
set clock_tree_built 1
read_constraints
report_stage ${eco}_before.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set before [net_pins]

# Each placed cell and its master, so that legalisation can leave the cells
# that repair did not touch where they are
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed [$inst getName] [[$inst getMaster] getName]
  }
}

# The router's incremental mode opens before any edit: it routes only the
# nets that change while it is open. In run 17 it opened after the clock
# balance, and the balance's 19 new delay-buffer nets reached the final
# database with no wire.
# Vertical runs in the channels between the tiles go on M5 for the nets
# routed again. The router gives a leaf clock net the signal layers, and a
# tile's clock pin is a register clock in its view: run 19's tile clock nets
# ran 44 to 47 um down the channels on M3 (about twice M5's resistance), and
# their extracted pins came out 40 to 50 ps later and 40 to 60 ps slower
# than the estimate on the clock layer that the balance below relies on.
set columns 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] || [$box xMax] - [$box xMin] > 7 * [$block getDbUnitsPerMicron]
      || [$box yMax] - [$box yMin] < 50 * [$block getDbUnitsPerMicron]} continue
  set_global_routing_region_adjustment \
    [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double([$block getDbUnitsPerMicron])}}] \
    -layer M3 -adjustment 1.0
  incr columns
}
if {$columns == 0} {
  utl::error FLW 143 "ECO: no channel column between the tiles"
}
utl::info FLW 144 "ECO: M3 closed to the rerouted nets in $columns channel columns"

global_route -start_incremental

# Useful skew
# Each named register takes its clock from the net above its leaf buffer, one
# buffer earlier. The step select register launches the tile's worst paths,
# from the free tree into the gated row registers, and its own inputs have
# time to spare.
foreach name [expr {$pass == 1 ? $::env(ECO_EARLY_REGISTERS) : {}}] {
  set inst        [sta::sta_to_db_inst [get_cells $name]]
  set clock_pin   [$inst findITerm CLK]
  set leaf        [$clock_pin getNet]
  set leaf_buffer {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  set trunk [[$leaf_buffer findITerm A] getNet]
  $clock_pin disconnect
  $clock_pin connect $trunk
  utl::info FLW 21 "ECO: $name clocked from [$trunk getName] in place of [$leaf getName]"
}

# Tile clocks: full-size drivers, and a repeater in a window for each
# bottom-row tile (see there), made once, in the first pass
if {$pass == 1} {
  source flow/rast_engine/tile_clock.tcl
  tile_clock
}

# Large clock buffers off the short rows at the channel heads (see there),
# before the third pass
set island_moves {}
if {$pass < 3} {
  source flow/rast_engine/clock_islands.tcl
  set island_moves [clock_islands]
}

# The moved clock pins are missing from the extracted networks of their new
# nets, and the split tile clocks' nets are new, so the extraction is read
# again over a placement estimate (in the second pass only the nets that the
# balance below makes are new, and no clock island should be left to move), the clock nets at the resistance of the
# layer that the tree was built for (run 18's tile clocks: 314 to 329 ps of
# slew on that estimate at global route, 231 to 276 ps extracted in run 17)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner ${eco}_before.spef
}
report_stage ${eco}_skew.rpt

# Taps and tile pins evened out on the routed wires, before the third pass
if {$pass < 3} {
  source flow/rast_engine/clock_balance.tcl
}
report_stage ${eco}_clock.rpt

# Slew and capacitance on the routed wires. Run 14's sign-off, on the
# routed database without an ECO, found 53 pins over the 320 ps slew limit,
# the worst at the inputs of long-wire buffers on the scan inputs' nets (up
# to 660 ps).
repair_design_free

# The clock gates' test enables held to a fanout limit (see there)
source flow/rast_engine/test_fanout.tcl
test_fanout $::env(ECO_TEST_FANOUT)

# Sizing, threshold swaps and pin swaps only: new buffers on a routed net
# stop the resizer, which cannot rebuild their trees from the routes
# (RSZ-0074).
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose

# Shift paths too, with the enables free
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Only new and resized cells move. In run 14's second start the legaliser
# also moved untouched cells (128.7 um of displacement in all, against
# 88.3 um with them locked).
set locked {}
dict for {name master} $placed {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master && $name ni $island_moves} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
utl::info FLW 22 "ECO: [llength $locked] untouched cells locked for legalisation"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# global_connect skips a cell marked dont_touch (ODB-0383), and the clock
# balance marks its delay buffers as it makes them (nineteen in run 17), so
# the marks are lifted around the connection
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

# The old wires of every net whose pins changed or moved go, so that the
# router draws them afresh
set after [net_pins]
set rerouted 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 20 "ECO: $rerouted nets to route again"

# Nets with a stored wire cut on their own pin
# The router stores a wire that crosses a worker's edge as two pieces and
# reads the cut back as a wire end. A cut inside a pin shape of its net gives
# the worker beyond it that pin without any of its access points, which
# stopped run 14's second start and third trial in pass 2 (DRT-1231), so
# those nets are routed again.
set grid    [$block getGCellGrid]
set lines_x {}
set lines_y {}
foreach x [$grid getGridX] {
  dict set lines_x $x 1
}
foreach y [$grid getGridY] {
  dict set lines_y $y 1
}

set decoder  [odb::dbWireDecoder]
set cut_nets 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} continue

  # Piece ends, and zero-extension ends on gcell lines
  set layer NULL
  set ends  {}
  set cuts  {}
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
        || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set layer [$decoder getLayer]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      if {$op == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
      } else {
        set via [$decoder getVia]
      }
      if {[[$via getBottomLayer] getName] eq [$layer getName]} {
        set layer [$via getTopLayer]
      } else {
        set layer [$via getBottomLayer]
      }
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
      dict incr ends "$x $y [$layer getName]"
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y extension
      dict incr ends "$x $y [$layer getName]"
      if {$extension == 0 && ([dict exists $lines_x $x] || [dict exists $lines_y $y])} {
        lappend cuts [list $x $y [$layer getName]]
      }
    }
  }

  # Pin shapes of the net
  set shapes {}
  foreach iterm [$net getITerms] {
    foreach shape [$iterm getGeometries] {
      lassign $shape shape_layer rect
      lappend shapes [list [$shape_layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # Cuts, the ends of two pieces, inside a pin shape
  set on_pin 0
  foreach cut $cuts {
    lassign $cut x y layer_name
    if {[dict get $ends "$x $y $layer_name"] < 2} continue
    foreach shape $shapes {
      lassign $shape shape_layer x0 y0 x1 y1
      if {$shape_layer eq $layer_name && $x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
        set on_pin 1
      }
    }
  }
  if {$on_pin} {
    odb::dbWire_destroy $wire
    incr cut_nets
  }
}
utl::info FLW 29 "ECO: $cut_nets nets with a stored wire cut on their own pin to route again"

# The router takes only the changed nets here, and at the engine's size a
# single gcell edge can stay over capacity: run 14's first start stopped on
# one M2 edge (GRT-0116, 1 of 1,049,296 M2 resources), which the detailed
# router, with the whole layer's tracks to draw on, resolves.
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file ${eco}_congestion.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
  -output_drc           ${eco}_drc.rpt \
  -droute_end_iter      $::env(ROUTE_END_ITERATION) \
  -drc_report_iter_step 10 \
  -verbose              1

source flow/rast_engine/routed_nets.tcl
routed_nets
write_db $eco.odb
