# ============================================================================
# floorplan.tcl : engine outline, tiles, SRAMs, channels and rows
# ============================================================================

source flow/common.tcl

set_thread_count $::env(THREADS)
read_lef $tech_lef
foreach lef [concat [cell_lefs] $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_corners slow
foreach lib $::env(MACRO_LIBS_slow) {
  read_liberty $lib
}
read_verilog $::env(BUILD)/1_synth.v
link_design $::env(TOP)

source flow/scan_swap.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

# Instances of one master, by the index in their name
proc find_indexed {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {[regexp $pattern [$inst getName] -> index]} {
      dict set found $index $inst
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

lassign [master_size rast_tile]          tile_width tile_height
lassign [master_size fakeram_256x128]    ram_width  ram_height
lassign [master_size fakeregfile_128x64] fifo_width fifo_height

set site_width 0.054
set row_height 0.270
set channel    6.0
set margin     1.35
set halo       2.0
set ram_gap    6.0
set aspect     1.70

# Macro origins on a common multiple of the site width and the M4 and M5
# track pitches, so that every macro pin lies on an engine track
set macro_step_x 0.432
set macro_step_y 0.048

# The north band holds the stream pins, one every 64 nm down each side edge
set stream_pins [llength [get_ports {str_in_* str_out_credit}]]
set north_band  [snap_up [expr {$stream_pins * 0.064 + 2.0}] $row_height]

# The south band holds the upright output FIFO SRAMs below the column heads.
# The broadcast wires to the south row's input pins pass above them. With
# 6 um between the SRAMs' halos and the tiles, global route overflowed above
# the fourth SRAM (run 10); the band now keeps 14 um there.
set fifo_headroom 14.0
set south_band  [snap_up [expr {$fifo_height + $halo + $fifo_headroom}] $row_height]

set core_height [snap_up [expr {$south_band + 2 * $tile_height + $channel + $north_band}] $row_height]
set die_height  [expr {$core_height + 2 * $margin}]

# The top's logic, grown by repair and the clock tree, must fit in what
# tiles, channels and SRAMs leave of the core at a moderate density
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set growth      1.20
set top_density 0.50
set blocked [expr {8 * $tile_width * $tile_height \
                 + $channel * (4 * (2 * $tile_height + $channel) + 4 * $tile_width) \
                 + 3 * ($ram_width + 2 * $halo) * ($ram_height + 2 * $halo) \
                 + 4 * ($fifo_width + 2 * $halo) * ($fifo_height + 2 * $halo)}]
set area_width [expr {($growth * $cell_area / $top_density + $blocked) / $core_height + 2 * $margin}]

# Width from the aspect ratio, unless the west region or the area needs more
set array_width [expr {4 * ($tile_width + $channel)}]
set west_min    [expr {2 * $ram_width + $ram_gap + 2 * $halo + 10.0}]
set die_width   [expr {max($aspect * $die_height, $array_width + $west_min + 2 * $margin, $area_width)}]
set die_width   [expr {[snap_up [expr {$die_width - 2 * $margin}] $site_width] + 2 * $margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site      asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

set core_left   $margin
set core_bottom $margin
set core_right  [expr {$die_width - $margin}]
set core_top    [expr {$die_height - $margin}]

# ----------------------------------------------------------------------------
# Sample tiles
# ----------------------------------------------------------------------------

# Sample c in the south row and c+4 above it, so that a tile's broadcast
# output meets the input of the tile above across the channel. The columns
# are set from the east edge, whose channel takes the last column's coverage.
set tiles [find_indexed rast_tile {u_tile([0-7])$}]
if {[dict size $tiles] != 8} {
  utl::error FLW 20 "Found [dict size $tiles] of the eight rast_tile instances"
}

set column_x {}
set x [expr {$core_right - $channel - $tile_width}]
for {set column 3} {$column >= 0} {incr column -1} {
  set x [snap_down $x $macro_step_x]
  set column_x [linsert $column_x 0 $x]
  set x [expr {$x - $channel - $tile_width}]
}

set row_y [list [snap_up [expr {$core_bottom + $south_band}] $macro_step_y]]
lappend row_y [snap_up [expr {[lindex $row_y 0] + $tile_height + $channel}] $macro_step_y]

dict for {sample inst} $tiles {
  place_macro -macro_name [$inst getName] -orientation R0 -exact \
    -location [list [lindex $column_x [expr {$sample % 4}]] [lindex $row_y [expr {$sample / 4}]]]
}

set array_left   [lindex $column_x 0]
set array_right  [expr {[lindex $column_x 3] + $tile_width}]
set array_bottom [lindex $row_y 0]
set array_top    [expr {[lindex $row_y 1] + $tile_height}]

# ----------------------------------------------------------------------------
# Primitive buffer SRAMs, west region
# ----------------------------------------------------------------------------

# Two columns whose tops line up with the tiles' north edge, so that the
# address and control pins at the top of each SRAM lie next to the ring
# control in the north band, and the read data leaves at the bottom toward
# the feeder. u_ram0 and u_ram1 are stacked in the outer column, u_ram2
# stands in the inner one. All are mirrored, so their pins face east.
set rams [find_indexed fakeram_256x128 {u_prim_buffer[./]u_ram([0-2])[./]}]
if {[dict size $rams] != 3} {
  utl::error FLW 21 "Found [dict size $rams] of the three primitive buffer SRAMs"
}

set outer_x   $core_left
set inner_x   [expr {$core_left + $ram_width + $ram_gap}]
set upper_y   [expr {$array_top - $ram_height}]
set lower_y   [expr {$upper_y - $ram_height - 2 * $halo}]
set ram_places [list 0 [list $outer_x $upper_y] 1 [list $outer_x $lower_y] 2 [list $inner_x $upper_y]]

dict for {index inst} $rams {
  place_macro -macro_name [$inst getName] -orientation MY -location [dict get $ram_places $index]
}

# ----------------------------------------------------------------------------
# Output FIFO SRAMs, south band
# ----------------------------------------------------------------------------

# The collector takes coverage from the four channels east of the tile
# columns, so the FIFO is centred on their mean. Lanes 0 and 1 stand west of
# that centre, mirrored so that their pins face east, and lanes 2 and 3 east
# of it facing west. Each lane's pins face a 24 um gap, which holds that
# lane's write and output registers and the shared FIFO control.
set fifos [find_indexed fakeregfile_128x64 {u_out_fifo[./]u_ram([0-3])[./]}]
if {[dict size $fifos] != 4} {
  utl::error FLW 22 "Found [dict size $fifos] of the four output FIFO SRAMs"
}

set fifo_middle [expr {[tcl::mathop::+ {*}$column_x] / 4 + $tile_width + $channel / 2}]
set inner_gap   24.0
set outer_gap   24.0
set fifo_offsets [list \
  0 [list [expr {-$inner_gap / 2 - 2 * $fifo_width - $outer_gap}] MY] \
  1 [list [expr {-$inner_gap / 2 - $fifo_width}]                  MY] \
  2 [list [expr {$inner_gap / 2}]                                 R0] \
  3 [list [expr {$inner_gap / 2 + $fifo_width + $outer_gap}]      R0]]

# No SRAM stands below the foot of a coverage channel, where the channel's
# wires turn into the band: the group moves east or west from its centre by
# the least whole number of macro steps that keeps every SRAM, with its halo,
# the foot clearance away from each channel. In run 10 the fourth SRAM stood
# below the foot west of the last column, where global route overflowed.
set foot_clearance 4.0
set channel_feet {}
for {set column 0} {$column < 4} {incr column} {
  set left  [expr {[lindex $column_x $column] + $tile_width}]
  set right [expr {$column < 3 ? [lindex $column_x [expr {$column + 1}]] : $core_right}]
  lappend channel_feet [list [expr {$left - $foot_clearance}] [expr {$right + $foot_clearance}]]
}

proc fifo_clear {middle offsets feet width halo} {
  foreach {lane place} $offsets {
    set left  [expr {$middle + [lindex $place 0] - $halo}]
    set right [expr {$middle + [lindex $place 0] + $width + $halo}]
    foreach foot $feet {
      lassign $foot foot_left foot_right
      if {$right > $foot_left && $left < $foot_right} {
        return 0
      }
    }
  }
  return 1
}

set fifo_shift {}
for {set step 0} {$step * $macro_step_x <= $tile_width} {incr step} {
  foreach sign {1 -1} {
    set shift [expr {$sign * $step * $macro_step_x}]
    if {[fifo_clear [expr {$fifo_middle + $shift}] $fifo_offsets $channel_feet $fifo_width $halo]} {
      set fifo_shift $shift
      break
    }
  }
  if {$fifo_shift ne {}} break
}
if {$fifo_shift eq {}} {
  utl::error FLW 27 "No place for the output FIFO SRAMs clear of the coverage channels"
}
set fifo_middle [expr {$fifo_middle + $fifo_shift}]
set fifo_places [dict map {lane place} $fifo_offsets {
  list [expr {$fifo_middle + [lindex $place 0]}] [lindex $place 1]
}]

dict for {lane inst} $fifos {
  lassign [dict get $fifo_places $lane] x orientation
  place_macro -macro_name [$inst getName] -orientation $orientation -location [list $x $core_bottom]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Channels between and beside the tiles carry only wires: the broadcast
# hop, the coverage buses and the tiles' west pins.
#
# Where the channel east of each column crosses the gap between the tile
# rows, a window keeps its rows under a soft blockage: global placement
# leaves it empty, and legalisation may place cells there. A net from one
# band to the other crosses the array in a channel with no cell on its way,
# and the global-route stage puts a repeater for it in a window
# (flow/rast_engine/array_repeaters.tcl). In run 16 (record 16) rst_n ran
# 187.5 um down the channel west of column 1 on M3 from one BUFx12f, and
# cov_valid_reg missed setup by 105.3 ps.
set gap_bottom [expr {[lindex $row_y 0] + $tile_height}]
set gap_top    [lindex $row_y 1]
set keepouts {}
set windows  {}
set gap_left $array_left
for {set column 0} {$column < 4} {incr column} {
  set left  [expr {[lindex $column_x $column] + $tile_width}]
  set right [expr {$column < 3 ? [lindex $column_x [expr {$column + 1}]] : $core_right}]
  lappend keepouts [list $left $array_bottom $right $gap_bottom]
  lappend keepouts [list $left $gap_top $right $array_top]
  if {$left > $gap_left} {
    lappend keepouts [list $gap_left $gap_bottom $left $gap_top]
  }
  lappend windows [list $left $gap_bottom $right $gap_top]
  set gap_left $right
}
lappend keepouts [list [expr {$array_left - $halo}] $array_bottom $array_left $array_top]

# SRAM halos, and the gap whose wires join the outer column's pins
foreach inst [concat [dict values $rams] [dict values $fifos]] {
  set box [$inst getBBox]
  lappend keepouts [list \
    [expr {max($core_left,   [$box xMin] / double($dbu) - $halo)}] \
    [expr {max($core_bottom, [$box yMin] / double($dbu) - $halo)}] \
    [expr {min($core_right,  [$box xMax] / double($dbu) + $halo)}] \
    [expr {min($core_top,    [$box yMax] / double($dbu) + $halo)}]]
}
lappend keepouts [list [expr {$outer_x + $ram_width}] [expr {$lower_y - $halo}] $inner_x [expr {$array_top + $halo}]]

foreach box $keepouts {
  create_blockage -region $box
}
foreach box $windows {
  create_blockage -region $box -soft
}
utl::info FLW 93 "Floorplan: [llength $windows] repeater windows, [join [lmap box $windows {format {%.1f..%.1f} [lindex $box 0] [lindex $box 2]}] {, }] um in x"

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# cut_rows sees macros but not blockages, so rows are split here at every
# macro and keep-out. Segments shorter than min_width are dropped.
proc split_rows {boxes min_width} {
  set block [ord::get_db_block]
  set min_width [expr {round($min_width * $::dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {$value / double($::dbu)}
      }]
    }
  }

  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set segments [list [list [$row_box xMin] [$row_box xMax]]]
    foreach box $boxes {
      lassign [lmap value $box {expr {round($value * $::dbu)}}] x1 y1 x2 y2
      if {$y2 <= [$row_box yMin] || $y1 >= [$row_box yMax]} continue
      set kept {}
      foreach segment $segments {
        lassign $segment left right
        if {$x2 <= $left || $x1 >= $right} {
          lappend kept $segment
          continue
        }
        if {$x1 > $left} {
          lappend kept [list $left $x1]
        }
        if {$x2 < $right} {
          lappend kept [list $x2 $right]
        }
      }
      set segments $kept
    }
    if {[llength $segments] == 1 && $segments eq [list [list [$row_box xMin] [$row_box xMax]]]} continue

    set name   [$row getName]
    set site   [$row getSite]
    set step   [$site getWidth]
    set origin [$row_box xMin]
    set y      [$row_box yMin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set part 0
    foreach segment $segments {
      lassign $segment left right
      set left  [expr {$origin + int(ceil(($left - $origin) / double($step))) * $step}]
      set sites [expr {($right - $left) / $step}]
      if {$sites * $step < $min_width} continue
      odb::dbRow_create $block ${name}_$part $site $left $y $orient HORIZONTAL $sites $step
      incr part
    }
  }
}

split_rows $keepouts 2.0

# ----------------------------------------------------------------------------
# Pins, taps and ties
# ----------------------------------------------------------------------------

source flow/$::env(DESIGN)/pins.tcl

tapcell \
  -distance       $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L

# One tie cell next to each load
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  set tie_pins [get_lib_pins -quiet */$tie]
  if {[llength $tie_pins]} {
    repair_tie_fanout -separation 2 [lindex $tie_pins 0]
  }
}

# Ties beside SRAM and tile pins land in the halos, where no row lies. Each
# moves to the nearest row, so that its supply pins meet the rails before
# placement legalizes it.
set rows [lmap row [$block getRows] {
  set box [$row getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]
}]
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set best {}
  set best_distance inf
  foreach row $rows {
    lassign $row left bottom right orient step
    set width [[$inst getMaster] getWidth]
    set column [expr {max($left, min($x, $right - $width))}]
    set column [expr {$left + (($column - $left) / $step) * $step}]
    set distance [expr {abs($column - $x) + abs($bottom - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $column $bottom $orient]
    }
  }
  lassign $best column bottom orient
  $inst setOrient $orient
  $inst setLocation $column $bottom
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set top_area [expr {($core_right - $core_left) * ($core_top - $core_bottom) - $blocked}]
utl::info FLW 23 [format "Die %.3f x %.3f um, core %.3f x %.3f um, aspect %.2f" \
  $die_width $die_height [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] \
  [expr {$die_width / $die_height}]]
utl::info FLW 24 [format "Tile %.3f x %.3f um, columns at %s, rows at %s, channels %.3f um" \
  $tile_width $tile_height $column_x $row_y [expr {[lindex $column_x 1] - [lindex $column_x 0] - $tile_width}]]
utl::info FLW 25 [format "North band %.2f um, south band %.2f um, west region %.2f um" \
  $north_band $south_band [expr {$array_left - $core_left}]]
utl::info FLW 28 [format "Output FIFO SRAMs centred at %.3f um, %+.3f um from the channels' mean" \
  $fifo_middle $fifo_shift]
utl::info FLW 26 [format "Standard cells %.0f um2 in %.0f um2 of the top's own area, %.1f %%" \
  $cell_area $top_area [expr {100.0 * $cell_area / $top_area}]]

write_db $::env(BUILD)/2_floorplan.odb
