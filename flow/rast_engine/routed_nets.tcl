# ============================================================================
# routed_nets.tcl : every connected net of the block has a routed wire
# ============================================================================
#
# The detailed router draws only the nets that global route gave guides,
# and an incremental global route gives guides only to the nets that change
# while its mode is open. Run 17's ECO left 19 clock nets of its routed
# balance without a wire, and nothing in the flow stopped on it. A net with
# a driver and a load and no wire stops the stage.

proc routed_nets {} {
  set open {}
  set nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set drivers 0
    set loads   0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        incr drivers
      } else {
        incr loads
      }
    }
    if {$drivers == 0 || $loads == 0} continue
    incr nets
    if {[$net getWire] eq "NULL"} {
      lappend open [$net getName]
    }
  }
  if {[llength $open]} {
    utl::error FLW 99 "[llength $open] of $nets connected nets have no routed wire, the first [lindex $open 0]"
  }
  utl::info FLW 100 "Routed nets: all $nets connected nets have a wire"
}
