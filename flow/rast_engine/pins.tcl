# ============================================================================
# pins.tcl : engine pins by interface and edge
# ============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]

set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set margin     1.35

# Track grids of the pin layers, as make_tracks sets them
set track_offset {M4 0.012 M5 0.012 M6 0.016}
set track_pitch  {M4 0.048 M5 0.048 M6 0.064}
set pin_width    {M4 0.024 M5 0.024 M6 0.032}
set pin_depth    0.3

proc on_track {layer value} {
  global track_offset track_pitch
  set offset [dict get $track_offset $layer]
  set pitch  [dict get $track_pitch  $layer]
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc edge_pin {name edge layer position} {
  global die_width die_height pin_width pin_depth
  set width [dict get $pin_width $layer]
  set position [on_track $layer $position]
  switch $edge {
    west  { set location [list 0.0 $position];          set size [list $pin_depth $width] }
    east  { set location [list $die_width $position];   set size [list $pin_depth $width] }
    north { set location [list $position $die_height];  set size [list $width $pin_depth] }
    south { set location [list $position 0.0];          set size [list $width $pin_depth] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# Bus bits from the highest index down
proc bus_bits {name} {
  set bits {}
  for {set bit [expr {[llength [get_ports "$name\[*\]"]] - 1}]} {$bit >= 0} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# ----------------------------------------------------------------------------
# Stream, west in and east out
# ----------------------------------------------------------------------------

# Each west pin and its east twin share the offset and the layer, so that
# abutted engines connect pin to pin. Layers alternate M4 and M6 bit by bit,
# one pin every 64 nm down from the top of the north band.
set stream_pairs [list str_in_credit str_out_credit str_in_valid str_out_valid str_in_type str_out_type]
foreach bit [bus_bits str_in_data] {
  lappend stream_pairs $bit [string map {str_in_ str_out_} $bit]
}

set top [expr {$die_height - $margin - 0.5}]
set index 0
foreach {west east} $stream_pairs {
  set layer [expr {$index % 2 ? "M6" : "M4"}]
  set y [expr {$top - 0.064 * $index}]
  edge_pin $west west $layer $y
  edge_pin $east east $layer $y
  incr index
}

# ----------------------------------------------------------------------------
# Footprints, north, over the footprint input in the west region
# ----------------------------------------------------------------------------

set footprint_pins [concat fp_ready fp_valid [bus_bits fp_data]]
set x 20.0
foreach name $footprint_pins {
  edge_pin $name north M5 $x
  set x [expr {$x + 0.384}]
}

# ----------------------------------------------------------------------------
# Clock and resets, north centre
# ----------------------------------------------------------------------------

set centre [expr {$die_width / 2}]
edge_pin str_rst_n north M5 [expr {$centre - 0.768}]
edge_pin clk       north M5 $centre
edge_pin rst_n     north M5 [expr {$centre + 0.768}]

# ----------------------------------------------------------------------------
# Coverage, south, over the output FIFO lanes
# ----------------------------------------------------------------------------

# Bits run west to east in order, centred on the output FIFO
proc fifo_middle {} {
  global dbu
  set left  1e9
  set right 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set box [$inst getBBox]
    set left  [expr {min($left,  [$box xMin] / double($dbu))}]
    set right [expr {max($right, [$box xMax] / double($dbu))}]
  }
  return [expr {($left + $right) / 2}]
}

set coverage_pins [lreverse [bus_bits cov_data]]
set coverage_pins [linsert $coverage_pins 128 cov_valid cov_ready]
set pitch 0.336
set x [expr {[fifo_middle] - [llength $coverage_pins] * $pitch / 2}]
foreach name $coverage_pins {
  edge_pin $name south M5 $x
  set x [expr {$x + $pitch}]
}

# ----------------------------------------------------------------------------
# Test, south
# ----------------------------------------------------------------------------

# The chains through a tile leave from its west edge, so their pins stand
# under the west edge of its column, or just west of the coverage pins
# where those take that place. In functional mode they keep the budget of
# any other port, which a pin at the far end of the die would break.
set test_pitch    0.96
set coverage_west [expr {[fifo_middle] - [llength $coverage_pins] * $pitch / 2}]
set coverage_east [expr {$coverage_west + [llength $coverage_pins] * $pitch}]

for {set column 0} {$column < 4} {incr column} {
  set names {}
  foreach tile [list $column [expr {$column + 4}]] {
    foreach bit [list [expr {2 * $tile}] [expr {2 * $tile + 1}]] {
      lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
  }
  set width [expr {[llength $names] * $test_pitch}]
  set x [expr {[lindex $column_x $column] + $test_pitch}]
  if {$x + $width > $coverage_west - $test_pitch && $x < $coverage_east + $test_pitch} {
    set x [expr {$coverage_west - $width - $test_pitch}]
  }
  foreach name $names {
    edge_pin $name south M5 $x
    set x [expr {$x + $test_pitch}]
  }
}

# The top's own chains and the test enables east of the first column's
set test_pins [list scan_en test_mode]
for {set bit 16} {$bit < [llength [get_ports scan_in*]]} {incr bit} {
  lappend test_pins "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set x [expr {[lindex $column_x 0] + 10 * $test_pitch}]
foreach name $test_pins {
  edge_pin $name south M5 $x
  set x [expr {$x + $test_pitch}]
}

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: [$bterm getName] has no place"
  }
}
