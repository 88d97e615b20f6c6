# ============================================================================
# wire_cuts.tcl : stored wires cut on their own pin, routed again
# ============================================================================
#
# The router stores a wire that crosses a worker's edge as two pieces and
# reads the cut back as a wire end. A cut inside a pin shape of its net gives
# the worker beyond it that pin without any of its access points (DRT-1231),
# so the wires of those nets go. The ECO passes carry the same steps in
# their own script, which stays as it is so that their stamps hold.

proc reroute_wire_cuts {} {
  set grid    [$::block getGCellGrid]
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
  foreach net [$::block getNets] {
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
  return $cut_nets
}
