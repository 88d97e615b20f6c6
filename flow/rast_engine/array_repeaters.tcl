# ============================================================================
# array_repeaters.tcl : repeaters in the windows between the tile rows
# ============================================================================
#
# A net whose driver stands in one band (north or south of the tile array)
# and whose loads stand in the other crosses the array in a channel, since
# no cell stands on a tile or in a channel. The resizer's long-wire repair
# puts its buffers on the straight path, over a tile, where legalisation
# cannot keep them. In run 16 (record 16) rst_n ran 187.5 um down the
# channel west of column 1 on M3 from one BUFx12f: 323 ps extracted against
# 224 ps estimated, and cov_valid_reg missed setup by 105.3 ps.
#
# Each such net takes a repeater in the floorplan's window (a soft blockage
# where a column channel crosses the gap between the tile rows) nearest the
# middle of its crossing, driving its loads on the far side. Every crossing
# net takes one, whatever its slack: the extracted slack of the reset paths
# moved 106 and 112 ps from the estimate, more than any margin would cover.
# A repeater costs one cell a net, and its delay is on the hold side.

proc array_repeaters {buffer_master} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  # The array's rows of tiles from the tiles' outlines
  set rows {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match u_tile* [$inst getName]]} continue
    set box [$inst getBBox]
    dict set rows [$box yMin] [$box yMax]
  }
  if {[dict size $rows] != 2} {
    utl::error FLW 90 "Array repeaters: [dict size $rows] rows of tiles, 2 expected"
  }
  set bottoms    [lsort -integer [dict keys $rows]]
  set bottom     [lindex $bottoms 0]
  set gap_bottom [dict get $rows $bottom]
  set gap_top    [lindex $bottoms 1]
  set top        [dict get $rows $gap_top]

  # Windows: soft blockages in the gap between the rows
  set windows {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    if {[$box yMin] >= $gap_bottom && [$box yMax] <= $gap_top} {
      lappend windows [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {![llength $windows]} {
    utl::error FLW 94 "Array repeaters: no window between the tile rows"
  }

  set inserted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    set driver {}
    set loads  {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq {}} continue
    lassign [$driver getAvgXY] ok dx dy
    if {$dy > $top} {
      set far_side south
    } elseif {$dy < $bottom} {
      set far_side north
    } else {
      continue
    }
    set far   {}
    set sum_x 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok lx ly
      if {($far_side eq "south" && $ly < $bottom) || ($far_side eq "north" && $ly > $top)} {
        lappend far $iterm
        set sum_x [expr {$sum_x + $lx}]
      }
    }
    if {![llength $far]} continue

    # The window nearest the middle of the crossing
    set middle [expr {($dx + $sum_x / [llength $far]) / 2.0}]
    set best {}
    foreach window $windows {
      if {$best eq {} || abs([lindex $window 0] - $middle) < abs([lindex $best 0] - $middle)} {
        set best $window
      }
    }
    set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set pins [lmap iterm $far {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    set location [list [expr {[lindex $best 0] / double($dbu)}] [expr {[lindex $best 1] / double($dbu)}]]
    insert_buffer -buffer_cell $buffer_master -net [get_nets [$net getName]] -load_pins $pins \
      -location $location -buffer_name array_repeater$inserted -net_name array_repeater_net$inserted
    utl::info FLW 91 [format "Array repeater %d on %s from %s, %d of %d loads to the %s, at %.1f %.1f um" \
      $inserted [$net getName] $driver_name [llength $far] [llength $loads] $far_side {*}$location]
    incr inserted
  }
  utl::info FLW 92 "Array repeaters: $inserted nets cross the tile array and took a repeater"
  return $inserted
}

# Each repeater stands in a window after legalisation, or the stage stops:
# a repeater moved back into a band would leave its net's crossing whole.
proc array_repeaters_placed {} {
  set block   [ord::get_db_block]
  set windows [lmap blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set blockage
  }]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match array_repeater* [$inst getName]]} continue
    set box    [$inst getBBox]
    set inside 0
    foreach blockage $windows {
      set window [$blockage getBBox]
      if {[$box xMin] >= [$window xMin] && [$box xMax] <= [$window xMax]
          && [$box yMin] >= [$window yMin] && [$box yMax] <= [$window yMax]} {
        set inside 1
      }
    }
    if {!$inside} {
      utl::error FLW 95 [format "Array repeaters: %s stands at %.2f %.2f um, outside every window" \
        [$inst getName] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
    }
    incr count
  }
  utl::info FLW 96 "Array repeaters: $count in their windows"
}
