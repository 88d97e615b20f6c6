# ============================================================================
# clock_balance.tcl : tap and tile-pin arrivals evened on routed wires
# ============================================================================
#
# The tree stage balances the taps and the tile pins on placement estimates.
# On the routed wires of run 14 the taps of the west region and the north
# band came out about 50 ps later than those of the south band, and the tile
# pins 45 ps apart, so the registers of both levels spread over 176.5 ps at
# SS against 100. Each tap and each tile pin is therefore brought toward the
# mean arrival of all registers: an early one takes delay buffers ahead of
# its input, a late one is fed from a net higher up its own chain of delay
# buffers, and the buffers that it leaves go. Sourced by the ECO stage after
# the extracted parasitics are read, with the net pins already listed.

proc balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc balance_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc balance_output {inst} {
  set name [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  return [[$inst findITerm $name] getNet]
}

proc balance_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

# Register clock pins below a net, through buffers and gates
proc balance_registers {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [balance_loads $net] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} continue
      if {[string match SDFH* [$master getName]]} {
        lappend pins $iterm
      } elseif {[regexp {^(BUF|ICG)} [$master getName]]} {
        lappend nets [balance_output [$iterm getInst]]
      }
    }
  }
  return $pins
}

# Groups: each tap with its registers, each tile with its clock pin, and
# each group's input, the pin where delay goes in ahead of it
proc balance_groups {} {
  set groups {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[regexp {^clk_tap[0-9]+$} $name]} {
      dict set groups $name [list tap [$inst findITerm A] [balance_registers [balance_output $inst]]]
    } elseif {[regexp {^clk_(u_tile[0-9]+)$} $name -> tile]} {
      set pin [[$::block findInst $tile] findITerm clk]
      dict set groups $name [list tile [$inst findITerm A] [list $pin]]
    }
  }
  return $groups
}

# Mean arrival of a group's registers; a tile's registers lie the tile's
# own mean latency behind its pin, and a tile is counted early by the lag
# that it is to keep behind the target. In run 19's clock-tree check at SS
# the engine's late arrivals spread 27 ps below and 58 ps above their mean
# and each tile's 38 ps below and 14 ps above its own, so tiles balanced on
# the engine's mean left 117.3 ps over both levels; a tile some 20 ps later
# than the engine keeps both ends inside the engine's own spread.
proc balance_means {groups} {
  set means {}
  dict for {name group} $groups {
    lassign $group kind input pins
    set sum 0.0
    foreach iterm $pins {
      set sum [expr {$sum + [balance_arrival $iterm]}]
    }
    set mean [expr {$sum / [llength $pins]}]
    if {$kind eq "tile"} {
      set mean [expr {$mean + $::env(ECO_TILE_LATENCY) - $::env(ECO_TILE_LAG)}]
    }
    dict set means $name $mean
  }
  return $means
}

# Register-weighted mean over both levels
proc balance_target {groups means} {
  set sum 0.0
  set count 0
  dict for {name group} $groups {
    set weight [expr {[lindex $group 0] eq "tile" ? $::env(ECO_TILE_REGISTERS) : [llength [lindex $group 2]]}]
    set sum [expr {$sum + $weight * [dict get $means $name]}]
    incr count $weight
  }
  return [expr {$sum / $count}]
}

# The delay buffers of a group's own chain, nearest first: each drives only
# the next element of the chain. The tree stage's delay buffers and an
# earlier ECO pass's both count.
proc balance_chain {input} {
  set chain {}
  set net [$input getNet]
  while {1} {
    set driver [balance_driver $net]
    if {$driver eq {} || ![regexp {^clk_(eco_)?delay_} [$driver getName]]} break
    if {[llength [balance_loads $net]] != 1} break
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

proc balance_delay {input count} {
  global balance_count
  set inst [$input getInst]
  lassign [$inst getLocation] x y
  for {set stage 0} {$stage < $count} {incr stage} {
    set pin [sta::find_pin "[$inst getName]/[[$input getMTerm] getName]"]
    set net    [$input getNet]
    set driver [balance_driver $net]
    foreach object [list $net $inst $driver] {
      $object setDoNotTouch 0
    }
    insert_buffer \
      -net         [$pin net] \
      -load_pins   [list $pin] \
      -buffer_cell $::env(CTS_DELAY_BUFFER) \
      -location    [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
      -buffer_name clk_eco_delay_$balance_count \
      -net_name    clk_eco_delay_net_$balance_count
    set buffer [balance_driver [$input getNet]]
    foreach object [list $net $inst $driver $buffer] {
      $object setDoNotTouch 1
    }
    foreach net [list [[$buffer findITerm A] getNet] [[$buffer findITerm Y] getNet]] {
      $net setSigType CLOCK
      $net setDoNotTouch 1
    }
    incr balance_count
  }
}

# The input moves up its chain past count buffers, which then go with the
# nets between them
proc balance_advance {input count} {
  set chain [lrange [balance_chain $input] 0 [expr {$count - 1}]]
  if {![llength $chain]} {
    return 0
  }
  set top  [[[lindex $chain end] findITerm A] getNet]
  set inst [$input getInst]
  foreach object [list $inst [$input getNet] $top] {
    $object setDoNotTouch 0
  }
  foreach buffer $chain {
    foreach object [list $buffer [[$buffer findITerm A] getNet] [[$buffer findITerm Y] getNet]] {
      $object setDoNotTouch 0
    }
  }
  $input disconnect
  $input connect $top
  foreach buffer $chain {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {[llength [$output getITerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  $inst setDoNotTouch 1
  $top setDoNotTouch 1
  return [llength $chain]
}

set dbu [$block getDbUnitsPerMicron]
set balance_count 0
set stage_delay $::env(CTS_DELAY_ESTIMATE)
for {set round 0} {$round < $::env(ECO_CLOCK_ROUNDS)} {incr round} {
  set groups [balance_groups]
  set means  [balance_means $groups]
  set target [balance_target $groups $means]
  set sorted [lsort -real [dict values $means]]
  set added 0
  set removed 0
  # Delays first: a removal edits the netlist through odb, which leaves the
  # estimator's parasitics stale, and insert_buffer then stops with EST-0104
  # (run 17's first start)
  set advances {}
  dict for {name mean} $means {
    set input [lindex [dict get $groups $name] 1]
    set count [expr {int(round(($target - $mean) / $stage_delay))}]
    if {$count > 0} {
      balance_delay $input $count
      incr added $count
    } elseif {$count < 0} {
      lappend advances $input [expr {-$count}]
    }
  }
  foreach {input count} $advances {
    incr removed [balance_advance $input $count]
  }
  utl::info FLW 80 [format "ECO clock round %d: target %.1f ps, groups %.1f to %.1f ps, %d delay buffers added, %d removed" \
    $round $target [lindex $sorted 0] [lindex $sorted end] $added $removed]
  if {$added + $removed == 0} break
  detailed_placement
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner ${eco}_before.spef
  }
}
set groups [balance_groups]
set means  [balance_means $groups]
set sorted [lsort -real [dict values $means]]
utl::info FLW 81 [format "ECO clock: groups %.1f to %.1f ps after %d rounds" [lindex $sorted 0] [lindex $sorted end] $round]

# Late leaves
# The tree stage balances a tap's leaves with delay buffers ahead of some
# of them, on its estimates. In run 20's extracted final, twelve registers
# of one leaf of clk_tap10 arrived at 570.7 to 572.7 ps at SS, behind three
# such buffers, against a mean of 508.8 ps for the tap and 495.0 ps for the
# engine, and they set the top of the engine's spread. On extracted wires
# (the second pass), a leaf whose registers' mean lies more than
# ECO_LEAF_EXCESS behind the target moves up its own chain by the buffers
# that the excess amounts to.
if {$::env(ECO_PASS) == 2} {
  set target [balance_target $groups $means]
  set leaves {}
  foreach inst [$::block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst findITerm A] eq "NULL"} continue
    set registers {}
    foreach iterm [balance_loads [balance_output $inst]] {
      if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend registers $iterm
      }
    }
    if {![llength $registers] || ![llength [balance_chain [$inst findITerm A]]]} continue
    set sum 0.0
    foreach iterm $registers {
      set sum [expr {$sum + [balance_arrival $iterm]}]
    }
    set excess [expr {$sum / [llength $registers] - $target}]
    if {$excess > $::env(ECO_LEAF_EXCESS)} {
      lappend leaves [$inst findITerm A] [expr {int(round($excess / $stage_delay))}] $excess
    }
  }
  set advanced 0
  set removed  0
  foreach {input count excess} $leaves {
    set gone [balance_advance $input $count]
    utl::info FLW 82 [format "ECO clock: leaf %s %.1f ps behind the target, %d of %d delay buffers removed" \
      [[$input getInst] getName] $excess $gone $count]
    incr removed $gone
    incr advanced [expr {$gone > 0}]
  }
  utl::info FLW 83 "ECO clock: $advanced late leaves advanced, $removed delay buffers removed"
  if {$removed} {
    detailed_placement
    estimate_parasitics -placement
    foreach corner {slow fast} {
      read_spef -corner $corner ${eco}_before.spef
    }
  }
}
