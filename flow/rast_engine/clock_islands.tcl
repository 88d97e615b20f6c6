# ============================================================================
# clock_islands.tcl : large clock buffers off the short rows at the channel heads
# ============================================================================
#
# The tree stage puts the trunk and branch buffers and each tile's clock
# driver at the head of the channel west of the tile, and there the rows
# between the tiles' halos are 1.944 um wide (rows 863 to 869 over each
# channel), fed only at their ends. Run 19's sign-off found the worst drop
# of both rails (1.96% on VDD, 1.80% on VSS, against 1.5%) at the head of
# the channel west of tile 7, where six BUFx16f (136 uW in all, by the
# sign-off's power of each instance) shared those rows; the heads west of
# tiles 2 and 6, with 76 and 80 uW, read 0.5% and 1.0%.
#
# Each buffer of a listed master that drives a clock net from a row shorter
# than ECO_ISLAND_ROW um therefore moves to the nearest full row within
# ECO_ISLAND_REACH um, the buffers of one island ECO_ISLAND_SPREAD um apart
# along it. The legaliser places them from there, and their nets, whose pins
# moved, are routed again. A buffer with no full row within reach (the tile
# clock repeaters in the windows between the tile rows) stays.

proc clock_islands {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set short [expr {round($::env(ECO_ISLAND_ROW) * $dbu)}]
  set reach [expr {round($::env(ECO_ISLAND_REACH) * $dbu)}]
  set step  [expr {round($::env(ECO_ISLAND_SPREAD) * $dbu)}]

  set islands {}
  set full    {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] < $short} {
      lappend islands $box
    } else {
      lappend full $box
    }
  }
  if {![llength $islands] || ![llength $full]} {
    utl::error FLW 140 "Clock islands: [llength $islands] short rows, [llength $full] full rows"
  }

  # Buffers on short rows, by island: the x span of their row and the full
  # row that they go to, the nearest within reach that spans the island's
  # centre
  set found  {}
  set stayed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(ECO_ISLAND_MASTERS)} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    if {[[$output getNet] getSigType] ne "CLOCK"} continue
    lassign [$inst getLocation] x y
    set island {}
    foreach box $islands {
      if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} {
        set island $box
        break
      }
    }
    if {$island eq {}} continue
    set centre [expr {([$island xMin] + [$island xMax]) / 2}]
    set target {}
    foreach box $full {
      if {[$box xMin] > $centre || [$box xMax] < $centre} continue
      set distance [expr {abs([$box yMin] - $y)}]
      if {$distance > $reach} continue
      if {$target eq {} || $distance < [lindex $target 0]} {
        set target [list $distance [$box yMin]]
      }
    }
    if {$target eq {}} {
      incr stayed
      continue
    }
    dict lappend found "$centre [lindex $target 1]" $inst
  }

  set moved {}
  dict for {key insts} $found {
    lassign $key centre row_y
    set index 0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts] {
      lassign [$inst getLocation] x y
      # 0, -1, +1, -2, +2 ... steps along the row
      set offset [expr {(($index + 1) / 2) * ($index % 2 ? -1 : 1) * $step}]
      set new_x  [expr {$centre + $offset - [[$inst getMaster] getWidth] / 2}]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst setLocation $new_x $row_y
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch $held
      utl::info FLW 141 [format "Clock islands: %s %s from %.3f %.3f to %.3f %.3f um" \
        [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [expr {$new_x / double($dbu)}] [expr {$row_y / double($dbu)}]]
      lappend moved [$inst getName]
      incr index
    }
  }
  utl::info FLW 142 "Clock islands: [llength $moved] buffers moved from [dict size $found] islands, $stayed with no full row within reach"
  return $moved
}
