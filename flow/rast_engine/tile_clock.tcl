# ============================================================================
# tile_clock.tcl : full-size drivers and window repeaters on the tile clocks
# ============================================================================
#
# The tree stage places each tile's clock driver at the head of the channel
# west of the tile, in the north band, and trims its size to even out the
# tile pins (BUFx4f to BUFx16f in runs 17 and 18). A bottom-row tile's pin
# then lies about 141 um down the channel from its driver. Run 17's
# extracted final gave the clock pins of tiles 1 to 3 a slew of 231 to
# 276 ps at SS, and the top-row tiles 79 to 121 ps where the driver was
# trimmed. The tile was signed off with a BUFx4 on its clock port, and its
# timing views have scalar constraints that do not follow the clock slew,
# so only flat timing sees it: there the hold misses inside and into tiles
# 1 to 3 (-4.7 ps at FF).
#
# Each tile driver is therefore given the tile buffer, and a bottom-row
# tile whose driver stands north of the array gets a second one in the
# window where its channel crosses the gap between the tile rows (a soft
# blockage of the floorplan), 47 um above its pin. The clock balance that
# follows evens the earlier pins out with delay buffers ahead of the
# drivers. Both nets of a split tile clock take new names, so that the
# routed extraction, which describes the old net, is not read onto either,
# and so does every other tile's net, so that the balance reads all the tile
# pins on one estimate and the router draws them all again.

proc tile_clock {} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_TILE_BUFFER)]
  if {$master eq "NULL"} {
    utl::error FLW 120 "Tile clocks: no master $::env(CTS_TILE_BUFFER)"
  }

  # Windows: the soft blockages in the gap between the tile rows
  set windows {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      lappend windows [$blockage getBBox]
    }
  }
  if {![llength $windows]} {
    utl::error FLW 121 "Tile clocks: no repeater window in the floorplan"
  }

  set resized  0
  set repeated 0
  set tiles    0
  foreach tile [$block getInsts] {
    if {![[$tile getMaster] isBlock] || ![string match u_tile* [$tile getName]]} continue
    incr tiles
    set name   [$tile getName]
    set pin    [$tile findITerm clk]
    set net    [$pin getNet]
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || [$driver getName] ne "clk_$name"} {
      utl::error FLW 122 "Tile clocks: $name/clk is not driven by clk_$name"
    }

    if {[[$driver getMaster] getName] ne [$master getName]} {
      utl::info FLW 123 "Tile clocks: clk_$name [[$driver getMaster] getName] to [$master getName]"
      $driver setDoNotTouch 0
      $driver swapMaster $master
      $driver setDoNotTouch 1
      incr resized
    }

    # A driver north of the gap and a pin south of it: a repeater in the
    # window of the channel west of the tile, the window whose east edge is
    # nearest the pin
    lassign [$pin getAvgXY] ok px py
    lassign [$driver getLocation] dx dy
    set window [lindex $windows 0]
    foreach box $windows {
      if {abs([$box xMax] - $px) < abs([$window xMax] - $px)} {
        set window $box
      }
    }
    if {$dy < [$window yMax] || $py > [$window yMin]} {
      # One tile net: a new name too, so that the balance reads every tile
      # pin on the same estimate
      $net setDoNotTouch 0
      $net rename clk_${name}_pin
      $net setDoNotTouch 1
      continue
    }

    set repeater [odb::dbInst_create $block $master clk_${name}_repeater]
    $repeater setLocation \
      [expr {([$window xMin] + [$window xMax] - [$master getWidth]) / 2}] \
      [expr {([$window yMin] + [$window yMax] - [$master getHeight]) / 2}]
    $repeater setPlacementStatus PLACED

    $net setDoNotTouch 0
    $pin disconnect
    [$repeater findITerm A] connect $net
    $net rename clk_${name}_feed
    set branch [odb::dbNet_create $block clk_${name}_pin]
    [$repeater findITerm Y] connect $branch
    $pin connect $branch
    foreach object [list $net $branch] {
      $object setSigType CLOCK
      $object setDoNotTouch 1
    }
    $repeater setDoNotTouch 1
    utl::info FLW 124 [format "Tile clocks: clk_%s_repeater at %.1f %.1f um, %.1f um above %s/clk" \
      $name [expr {[lindex [$repeater getLocation] 0] / 1000.0}] \
      [expr {[lindex [$repeater getLocation] 1] / 1000.0}] \
      [expr {([$window yMin] - $py) / 1000.0}] $name]
    incr repeated
  }
  if {$tiles != 8} {
    utl::error FLW 125 "Tile clocks: $tiles tiles, 8 expected"
  }
  utl::info FLW 126 "Tile clocks: $resized drivers resized, $repeated repeaters"
}
