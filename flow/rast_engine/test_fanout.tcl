# ============================================================================
# test_fanout.tcl : fanout limit on the clock gates' test enables
# ============================================================================
#
# Each clock gate's SE pin is fed from the gate that combines scan_en and
# test_mode (the engine's test enable), through a tree of buffers. In run
# 17 the ECO's slew repair gave that tree's routed nets buffers with up to
# 86 loads, on placement estimates of 126 to 165 ps; routed and extracted,
# their far SE pins slewed 330 to 425 ps (limit 320). The estimate's error
# grows with a net's spread, so the tree's nets are held to a fanout limit
# here, with every other net out of the repair's reach.

# Nets of the trees: each clock gate's SE net, and the nets above it
# through buffers and inverters, up to the gate that combines the enables
proc test_tree_nets {} {
  set block [ord::get_db_block]
  set nets  {}
  set queue {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm SE] getNet]
      if {$net ne "NULL"} {
        lappend queue $net
      }
    }
  }
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  if {![dict size $nets]} {
    utl::error FLW 130 "Test fanout: no clock gate with a connected SE pin"
  }
  return [dict values $nets]
}

proc test_fanout {limit} {
  set block  [ord::get_db_block]
  set tree   [test_tree_nets]
  set before [llength [$block getInsts]]
  set inside {}
  foreach net $tree {
    dict set inside [$net getName] 1
  }

  # Every other net is held for the repair
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $inside [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  set_max_fanout $limit [current_design]
  repair_design_free
  foreach net $held {
    $net setDoNotTouch 0
  }
  utl::info FLW 131 "Test fanout: [llength $tree] nets to the clock gates' SE pins, at most $limit loads each,\
    [expr {[llength [$block getInsts]] - $before}] buffers added"
}
