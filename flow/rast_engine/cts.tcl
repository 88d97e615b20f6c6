# ============================================================================
# cts.tcl : engine clock tree, a planned trunk to taps and tile pins
# ============================================================================
#
# The clock enters at the middle of the north edge. The top's registers lie
# in the north band, the south band and the west region, around the tile
# array, and each tile's pin on its west edge faces a channel. The tree is
# built in four parts:
#
#   1. Taps: the top's sinks are grouped by square regions, and each region
#      with sinks gets a tap buffer at their centre. Each clock gate is
#      copied once for each tap region of its sinks, so that every gate
#      drives a short local branch.
#   2. Trunk: a chain of buffers from the root buffer to each tap and to a
#      driver beside each tile pin, along the bands and down the channel
#      nearest the destination, with no buffer over the array or a macro.
#   3. Local trees: the tree builder builds a tree below each tap, and
#      nothing above it; the gate copies drive their registers directly.
#   4. Balance: the tile chains are padded to the latest of them, each tap's
#      chain to the tap whose registers are latest, then the taps together
#      or the tiles together so that the top's registers meet the tile's
#      mean register arrival behind its pin, and last each leaf net below a
#      share of the leaves is brought up to it.
#
# The SRAM clock pins each take a buffer fed from the leaf net of the
# nearest free register, after the balance.

source flow/common.tcl

open_stage $::env(BUILD)/5_1_scan.odb
read_constraints

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc iterm_name {iterm} {
  return [format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_register {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc clock_input {inst} {
  return [$inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]]
}

# A new clock buffer at a location in um, between an input net and a new
# output net. The net takes the buffer's name with _out, since a Verilog
# netlist cannot give an instance and a wire one name.
proc clock_buffer {name master_name input location} {
  set master [[ord::get_db] findMaster $master_name]
  set inst   [odb::dbInst_create $::block $master $name]
  lassign $location x y
  $inst setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [expr {[dbu $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $inst
}

proc output_net {inst} {
  return [[$inst findITerm [expr {[is_gate $inst] ? "GCLK" : "Y"}]] getNet]
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $core_box core_left core_bottom core_right core_top

set tiles {}
set macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  set bounds [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  if {[$master getName] eq "rast_tile"} {
    lappend tiles [list $inst $bounds]
  } else {
    lappend macro_boxes $bounds
  }
}
set tile_boxes   [lmap tile $tiles {lindex $tile 1}]
set array_left   [tcl::mathfunc::min {*}[lmap box $tile_boxes {lindex $box 0}]]
set array_bottom [tcl::mathfunc::min {*}[lmap box $tile_boxes {lindex $box 1}]]
set array_right  [tcl::mathfunc::max {*}[lmap box $tile_boxes {lindex $box 2}]]
set array_top    [tcl::mathfunc::max {*}[lmap box $tile_boxes {lindex $box 3}]]
set column_lefts [lsort -real -unique [lmap box $tile_boxes {lindex $box 0}]]

# Vertical crossings of the array: the channel west of each column, at the
# x of its tile pins
set crossings [concat [lmap x $column_lefts {expr {$x - 3.0}}] [expr {$array_right + 3.0}]]

# Spines of the trunk along the bands, just off the array
set north_spine [expr {$array_top + 3.0}]
set south_spine [expr {$array_bottom - 3.0}]

# No buffer stands over the array and its channels, or on a macro and its
# halo
set keepouts [list [list [expr {$array_left - 2.0}] $array_bottom $core_right $array_top]]
foreach box $macro_boxes {
  lassign $box x1 y1 x2 y2
  lappend keepouts [list [expr {$x1 - 2.0}] [expr {$y1 - 2.0}] [expr {$x2 + 2.0}] [expr {$y2 + 2.0}]]
}

proc in_keepout {point} {
  lassign $point x y
  foreach box $::keepouts {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Root sinks
# ----------------------------------------------------------------------------

# Buffers that placement left on the clock go, so that the port's net
# reaches every sink of the top directly
set root_buffers {}
set frontier [list $clock_net]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend root_buffers [$inst getName]
      lappend frontier [[$inst findITerm Y] getNet]
    }
  }
}
if {[llength $root_buffers]} {
  remove_buffers {*}$root_buffers
}
set clock_net [$clock_port getNet]
utl::info FLW 50 "CTS: [llength $root_buffers] placement buffers taken off the clock"

# Macro clock pins leave the clock: the tiles take drivers of the trunk, the
# SRAMs buffers on the leaves
set sram_pins {}
set tile_pins {}
foreach iterm [loads_of $clock_net] {
  set master [[$iterm getInst] getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] eq "rast_tile"} {
    lappend tile_pins $iterm
  } else {
    lappend sram_pins $iterm
  }
  $iterm disconnect
}
utl::info FLW 51 "CTS: [llength $tile_pins] tile and [llength $sram_pins] SRAM clock pins taken off the clock"

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Every register of the top, gated or free, counts at its place, so that a
# tap region holds the sinks of the gates copied into it
set pitch [dbu $::env(CTS_TAP_PITCH)]
set region_sinks {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  lassign [iterm_location [$inst findITerm CLK]] x y
  dict lappend region_sinks "[expr {$x / $pitch}] [expr {$y / $pitch}]" [list $x $y]
}

# A region with few registers joins its nearest neighbour
set minimum $::env(CTS_TAP_MIN_SINKS)
set merged 1
while {$merged} {
  set merged 0
  foreach region [dict keys $region_sinks] {
    set sinks [dict get $region_sinks $region]
    if {[llength $sinks] >= $minimum || [dict size $region_sinks] == 1} continue
    set best {}
    set best_distance inf
    foreach other [dict keys $region_sinks] {
      if {$other eq $region} continue
      set span [distance $region $other]
      if {$span < $best_distance} {
        set best_distance $span
        set best $other
      }
    }
    dict lappend region_sinks $best {*}$sinks
    dict unset region_sinks $region
    set merged 1
    break
  }
}

set taps {}
foreach {region sinks} $region_sinks {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    incr sum_x [lindex $sink 0]
    incr sum_y [lindex $sink 1]
  }
  set centre [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
  lappend taps [list $region $centre [llength $sinks]]
}
utl::info FLW 52 "CTS: [llength $taps] taps for [dict size $region_sinks] regions of [expr {$::env(CTS_TAP_PITCH)}] um"

# The tap of a sink is that of its region, or of the nearest tap centre
# where its region was merged
proc tap_of {location} {
  set best 0
  set best_distance inf
  set index 0
  foreach tap $::taps {
    set span [distance $location [lindex $tap 1]]
    if {$span < $best_distance} {
      set best_distance $span
      set best $index
    }
    incr index
  }
  return $best
}

# ----------------------------------------------------------------------------
# Clock gates by tap
# ----------------------------------------------------------------------------

# A gate below another gate goes first, so that the gate above sees its
# copies as sinks
proc gate_depth {inst} {
  set depth 0
  set net [[$inst findITerm CLK] getNet]
  while {$net ne $::clock_net} {
    set driver [driver_of $net]
    if {$driver eq {}} break
    if {[is_gate $driver]} {
      incr depth
    }
    set net [[clock_input $driver] getNet]
  }
  return $depth
}

set gates {}
foreach inst [$block getInsts] {
  if {[is_gate $inst]} {
    lappend gates [list [gate_depth $inst] $inst]
  }
}

# A gate's sinks are grouped by the tap of their clock pins (registers, and
# the copies of gates below it), and each group is cut in halves along its
# longer side until no part holds more than a set number of sinks. Each
# part takes a copy of the gate, of a size that drives its sinks without a
# tree of its own: the gate's clock pin then arrives only the gate's delay
# before its registers, which is what the enable paths lose.
proc split_sinks {members limit} {
  if {[llength $members] <= $limit} {
    return [list $members]
  }
  set xs [lmap iterm $members {lindex [iterm_location $iterm] 0}]
  set ys [lmap iterm $members {lindex [iterm_location $iterm] 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed [lmap iterm $members {list [lindex [iterm_location $iterm] [expr {$wide ? 0 : 1}]] $iterm}]
  set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_sinks [lrange $sorted $half end] $limit]]
}

set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_MASTER)]
set copies 0
foreach entry [lsort -integer -decreasing -index 0 $gates] {
  set gate [lindex $entry 1]
  set gated_net [[$gate findITerm GCLK] getNet]
  set groups {}
  foreach iterm [loads_of $gated_net] {
    dict lappend groups [tap_of [iterm_location $iterm]] $iterm
  }
  set index 0
  foreach {tap group} $groups {
    foreach members [split_sinks $group $::env(CTS_GATE_SINKS)] {
      set sum_x 0
      set sum_y 0
      foreach iterm $members {
        lassign [iterm_location $iterm] x y
        incr sum_x $x
        incr sum_y $y
      }
      set centre [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
      if {$index == 0} {
        set target $gate
        $target swapMaster $gate_master
      } else {
        set target [odb::dbInst_create $block $gate_master [$gate getName]_t$index]
        foreach pin {CLK ENA SE} {
          [$target findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block [$gated_net getName]_t$index]
        $net setSigType CLOCK
        [$target findITerm GCLK] connect $net
        foreach iterm $members {
          $iterm disconnect
          $iterm connect $net
        }
        incr copies
      }
      set width  [[$target getMaster] getWidth]
      set height [[$target getMaster] getHeight]
      $target setLocation [expr {[lindex $centre 0] - $width / 2}] [expr {[lindex $centre 1] - $height / 2}]
      $target setPlacementStatus PLACED
      incr index
    }
  }
}
utl::info FLW 53 "CTS: $copies copies of [llength $gates] clock gates, one for each group of at most $::env(CTS_GATE_SINKS) sinks in a tap region"

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

set box [[lindex [$clock_port getBPins] 0] getBBox]
set port_location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [$box yMin]]]
set root_location [list [lindex $port_location 0] [expr {[lindex $port_location 1] - 2.0}]]
set root [clock_buffer clk_root $::env(CTS_ROOT_BUFFER) $clock_net $root_location]
set root_net [output_net $root]

# A destination on a keepout moves to the nearest point where cells may
# stand
proc free_point {point} {
  if {![in_keepout $point]} {
    return $point
  }
  lassign $point x y
  for {set r 1} {$r <= 60} {incr r} {
    foreach {dx dy} [list $r 0 -$r 0 0 $r 0 -$r $r $r -$r -$r $r -$r -$r $r] {
      set candidate [list [expr {$x + $dx}] [expr {$y + $dy}]]
      if {![in_keepout $candidate]} {
        return $candidate
      }
    }
  }
  return $point
}

# The path of a chain follows spines, so that chains share their start:
# from the root down to the north spine, along it, and then for a
# destination north of the array straight to it; west of the array down the
# west spine to its height; south of the array down the crossing nearest to
# it and along the south spine.
proc trunk_path {destination} {
  global root_location north_spine south_spine array_left array_bottom array_top crossings
  lassign $destination x y
  set rx [lindex $root_location 0]
  set points [list $root_location [list $rx $north_spine]]
  if {$y >= $array_top} {
    lappend points [list $x $north_spine]
  } elseif {$y > $array_bottom} {
    set west [lindex $crossings 0]
    lappend points [list $west $north_spine] [list $west $y]
  } else {
    set crossing [lindex $crossings 0]
    set best inf
    foreach c $crossings {
      if {abs($c - $x) < $best} {
        set best [expr {abs($c - $x)}]
        set crossing $c
      }
    }
    lappend points [list $crossing $north_spine] [list $crossing $south_spine] [list $x $south_spine]
  }
  lappend points $destination
  # Repeated or collinear points add nothing
  set kept [list [lindex $points 0]]
  foreach point [lrange $points 1 end] {
    if {[distance $point [lindex $kept end]] > 0.01} {
      lappend kept $point
    }
  }
  return $kept
}

# Buffer places along a path: one every spacing where cells may stand, one
# on each side of a keepout that the path crosses, since no buffer can stand
# on it, and the destination last
proc trunk_places {points spacing} {
  set step 0.5
  set segments {}
  set length 0.0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set span [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    if {$span > 0} {
      lappend segments [list $a $b $length $span]
      set length [expr {$length + $span}]
    }
  }
  # Points at whole steps of the length along the path, so that paths with
  # a common start give the same points along it
  set places {}
  set since 0.0
  set previous_free 1
  set last_free {}
  set index 0
  set count [expr {int(floor($length / $step))}]
  for {set k 1} {$k <= $count} {incr k} {
    set at [expr {$k * $step}]
    while {$at > [lindex $segments $index 2] + [lindex $segments $index 3] + 1e-9} {
      incr index
    }
    lassign [lindex $segments $index] a b start span
    set t [expr {($at - $start) / $span}]
    set point [list [expr {[lindex $a 0] + $t * ([lindex $b 0] - [lindex $a 0])}] \
                    [expr {[lindex $a 1] + $t * ([lindex $b 1] - [lindex $a 1])}]]
    set since [expr {$since + $step}]
    set free [expr {![in_keepout $point]}]
    if {$previous_free && !$free && $last_free ne {} && $since > 10.0} {
      # entering a keepout: a buffer at its edge
      lappend places $last_free
      set since [distance $last_free $point]
    } elseif {!$previous_free && $free} {
      # leaving a keepout: a buffer at its edge
      lappend places $point
      set since 0.0
    } elseif {$free && $since >= $spacing} {
      lappend places $point
      set since 0.0
    }
    if {$free} {
      set last_free $point
    }
    set previous_free $free
  }
  # The destination takes the last buffer, so a place close to it goes
  if {[llength $places] && [distance [lindex $places end] [lindex $points end]] < 10.0} {
    set places [lrange $places 0 end-1]
  }
  return [list $places $length]
}

# A chain of trunk buffers from the root net to a last buffer at the
# destination. Paths that share their start share its buffers, since the
# places along a path depend only on the path so far, so the chains form a
# tree and the root drives a few buffers rather than one for each chain. It
# returns the last buffer.
set trunk_count 0
proc trunk_chain {name destination last_master group} {
  global trunk_buffers trunk_count
  lassign [trunk_places [trunk_path $destination] $::env(CTS_TRUNK_SPACING)] places length
  set net $::root_net
  set new 0
  foreach place $places {
    set key [list $group [$net getName] [lmap value $place {format %.2f $value}]]
    if {[info exists trunk_buffers($key)]} {
      set inst $trunk_buffers($key)
    } else {
      # Where a tap's chain leaves the shared trunk, a branch buffer beside
      # the last shared buffer takes its own wire, so that the shared net
      # keeps one long wire
      if {$new == 0 && $net ne $::root_net && $group eq "taps"} {
        set shared [driver_of $net]
        lassign [$shared getLocation] bx by
        set branch [clock_buffer clk_branch$trunk_count $::env(CTS_TRUNK_BUFFER) $net \
          [list [um $bx] [um $by]]]
        set net [output_net $branch]
        incr trunk_count
        set key [list $group [$net getName] [lmap value $place {format %.2f $value}]]
      }
      set inst [clock_buffer clk_trunk$trunk_count $::env(CTS_TRUNK_BUFFER) $net $place]
      set trunk_buffers($key) $inst
      incr trunk_count
      incr new
    }
    set net [output_net $inst]
  }
  if {$new == 0 && $net ne $::root_net && $group eq "taps"} {
    set shared [driver_of $net]
    lassign [$shared getLocation] bx by
    if {[distance [list [um $bx] [um $by]] $destination] > 10.0} {
      set branch [clock_buffer clk_branch$trunk_count $::env(CTS_TRUNK_BUFFER) $net [list [um $bx] [um $by]]]
      set net [output_net $branch]
      incr trunk_count
      incr new
    }
  }
  set last [clock_buffer $name $last_master $net $destination]
  utl::info FLW 54 [format "CTS: %s chain of %d buffers, %d of them its own, over %.1f um" \
    $name [expr {[llength $places] + 1}] [expr {$new + 1}] $length]
  return $last
}

# Taps, and the top's sinks on them
set tap_buffers {}
set index 0
foreach tap $taps {
  lassign $tap region centre count
  set location [free_point [list [um [lindex $centre 0]] [um [lindex $centre 1]]]]
  lappend tap_buffers [trunk_chain clk_tap$index $location $::env(CTS_TAP_BUFFER) taps]
  incr index
}
foreach iterm [loads_of $clock_net] {
  if {[$iterm getInst] eq $root} continue
  set tap [tap_of [iterm_location $iterm]]
  $iterm disconnect
  $iterm connect [output_net [lindex $tap_buffers $tap]]
}

# Tile drivers: beside the pin where cells may stand there (west of the
# array), else in the north band at the head of the channel west of the
# tile, for both rows, so that each pin is reached by one wire down the
# channel. The tiles' chains share only each other's buffers and take no
# branch buffers, since the tile pins set the earliest point of the tree
# and the top's registers are delayed to meet them.
set tile_drivers {}
foreach iterm $tile_pins {
  set inst [$iterm getInst]
  lassign [iterm_location $iterm] x y
  set x [expr {[um $x] - 3.0}]
  if {[in_keepout [list $x [um $y]]]} {
    set y [expr {$array_top + 2.0}]
  } else {
    # West of the array cells may stand beside the pin
    set y [um $y]
  }
  set driver [trunk_chain clk_[$inst getName] [list $x $y] $::env(CTS_TILE_BUFFER) tiles]
  $iterm connect [output_net $driver]
  dict set tile_drivers [$inst getName] $driver
}

detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Local trees
# ----------------------------------------------------------------------------

# The clock wires are routed on the upper layers, so the tree is built and
# timed with the resistance of one of them rather than the platform's
# estimate of 51 ohm/um.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement

# Gates drive their registers directly, so only the taps get trees
set local_nets [lmap inst $tap_buffers {[output_net $inst] getName}]

configure_cts_characterization -max_slew [expr {$::env(CTS_MAX_SLEW) * 1e-12}]
clock_tree_synthesis \
  -clk_nets                     [join $local_nets " "] \
  -buf_list                     $::env(CTS_BUFFERS) \
  -root_buf                     $::env(CTS_LOCAL_ROOT_BUFFER) \
  -sink_clustering_enable \
  -sink_clustering_size         $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -sink_clustering_levels       1 \
  -dont_use_dummy_load \
  -repair_clock_nets
detailed_placement

# ----------------------------------------------------------------------------
# Measurement
# ----------------------------------------------------------------------------

set clock_tree_built 1
set_propagated_clock [all_clocks]

# Arrival at a pin at a corner, in ps
proc pin_arrival {name corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

# The tap above a net, found through buffers and gates
proc tap_above {net} {
  global tap_memo root_net
  set key [$net getName]
  if {[info exists tap_memo($key)]} {
    return $tap_memo($key)
  }
  set driver [driver_of $net]
  if {$driver eq {} || $net eq $root_net} {
    set result {}
  } elseif {[string match clk_tap* [$driver getName]]} {
    set result [$driver getName]
  } else {
    set result [tap_above [[clock_input $driver] getNet]]
  }
  set tap_memo($key) $result
  return $result
}

# Register arrivals by tap and by leaf net, at a corner
proc register_arrivals {corner} {
  set by_tap  {}
  set by_leaf {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![is_register $inst]} continue
    set net [[$inst findITerm CLK] getNet]
    set arrival [sta::time_sta_ui [dict get $corners $corner]]
    dict lappend by_tap  [tap_above $net] $arrival
    dict lappend by_leaf [$net getName] $arrival
  }
  return [list $by_tap $by_leaf]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc report_tree {label} {
  estimate_parasitics -placement
  lassign [register_arrivals slow] by_tap by_leaf
  set all [concat {*}[dict values $by_tap]]
  set tile_pins {}
  foreach iterm $::tile_pins {
    lappend tile_pins [pin_arrival [iterm_name $iterm] slow]
  }
  utl::info FLW 55 [format "CTS: %s: top registers %.1f to %.1f ps, mean %.1f; tile pins %.1f to %.1f ps, with the tile's latency %.1f to %.1f" \
    $label [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [mean $all] \
    [tcl::mathfunc::min {*}$tile_pins] [tcl::mathfunc::max {*}$tile_pins] \
    [expr {[tcl::mathfunc::min {*}$tile_pins] + $::env(CTS_TILE_LATENCY)}] \
    [expr {[tcl::mathfunc::max {*}$tile_pins] + $::env(CTS_TILE_LATENCY)}]]
}

report_tree "after the local trees"
write_db $::env(BUILD)/5_cts_trees.odb
if {[info exists ::env(CTS_STOP)] && $::env(CTS_STOP) eq "trees"} {
  exit
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# Delay buffers ahead of a set of input pins, placed at the first of them
set delay_count 0
proc delay_pins {pins count} {
  global delay_count
  for {set stage 0} {$stage < $count} {incr stage} {
    set sta_pins [lmap iterm $pins {sta::find_pin [iterm_name $iterm]}]
    lassign [iterm_location [lindex $pins 0]] x y
    insert_buffer \
      -net         [[lindex $sta_pins 0] net] \
      -load_pins   $sta_pins \
      -buffer_cell $::env(CTS_DELAY_BUFFER) \
      -location    [list [um $x] [um $y]] \
      -buffer_name clk_delay_$delay_count \
      -net_name    clk_delay_net_$delay_count
    [[lindex $pins 0] getNet] setSigType CLOCK
    incr delay_count
  }
}

# Rounds of delay: each item's measured value is brought up to a target by
# whole delay buffers ahead of its pins. measure returns item -> value,
# inputs item -> pins, target the value to reach.
proc balance {label measure inputs target_of rounds} {
  set stage_delay $::env(CTS_DELAY_ESTIMATE)
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set values [{*}$measure]
    # Gates below gates, for one, may be none
    if {![dict size $values]} {
      utl::info FLW 67 "CTS: $label: nothing to balance"
      return
    }
    set target [{*}$target_of $values]
    set moves {}
    dict for {item value} $values {
      set count [expr {int(($target - $value) / $stage_delay + 0.2)}]
      if {$count > 0} {
        dict set moves $item $count
      }
    }
    set sorted [lsort -real [dict values $values]]
    utl::info FLW 56 [format "CTS: %s round %d: target %.1f ps, from %.1f to %.1f ps, %d to delay by %d buffers" \
      $label $round $target [lindex $sorted 0] [lindex $sorted end] [dict size $moves] \
      [tcl::mathop::+ 0 {*}[dict values $moves]]]
    if {![dict size $moves]} break
    dict for {item count} $moves {
      delay_pins [{*}$inputs $item] $count
    }
    estimate_parasitics -placement
    set after [{*}$measure]
    set gained 0.0
    set stages 0
    dict for {item count} $moves {
      set gained [expr {$gained + [dict get $after $item] - [dict get $values $item]}]
      incr stages $count
    }
    set stage_delay [expr {max(5.0, $gained / $stages)}]
    utl::info FLW 57 [format "CTS: %.1f ps a delay buffer" $stage_delay]
  }
}

proc maximum {values} {
  return [tcl::mathfunc::max {*}[dict values $values]]
}

# Tile pins to the latest tile pin
proc tile_pin_values {} {
  set values {}
  foreach iterm $::tile_pins {
    dict set values [[$iterm getInst] getName] [pin_arrival [iterm_name $iterm] slow]
  }
  return $values
}
proc tile_inputs {name} {
  return [list [[dict get $::tile_drivers $name] findITerm A]]
}
balance "tile pins" tile_pin_values tile_inputs maximum $::env(CTS_BALANCE_ROUNDS)

# Whole delay buffers leave the tile pins up to one stage apart, and the
# tiles' own trees spread their registers by about 70 ps of the 100 ps
# allowed, so each tile driver then takes the size that brings its pin
# nearest the latest pin
proc trim_tile_drivers {} {
  set target [maximum [tile_pin_values]]
  dict for {name driver} $::tile_drivers {
    set pin [iterm_name [lindex [lmap iterm $::tile_pins {
      if {[[$iterm getInst] getName] ne $name} continue
      set iterm
    }] 0]]
    set best_master [[$driver getMaster] getName]
    set best_gap [expr {abs([pin_arrival $pin slow] - $target)}]
    foreach master $::env(CTS_TRIM_BUFFERS) {
      # A new size moves the driver's pins, so the wires are estimated
      # again: without it the tile pins ended 26.5 ps apart (run 10)
      $driver swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      set gap [expr {abs([pin_arrival $pin slow] - $target)}]
      if {$gap < $best_gap} {
        set best_gap $gap
        set best_master $master
      }
    }
    $driver swapMaster [[ord::get_db] findMaster $best_master]
    utl::info FLW 62 [format "CTS: %s driver %s, %.1f ps from the latest tile pin" $name $best_master $best_gap]
  }
  estimate_parasitics -placement
}
trim_tile_drivers

# Taps to the latest tap's mean register arrival
proc tap_values {} {
  lassign [register_arrivals slow] by_tap by_leaf
  if {[dict exists $by_tap {}]} {
    utl::error FLW 61 "CTS: [llength [dict get $by_tap {}]] registers below no tap"
  }
  return [dict map {tap values} $by_tap {mean $values}]
}
proc tap_inputs {name} {
  return [list [[$::block findInst $name] findITerm A]]
}
balance "taps" tap_values tap_inputs maximum $::env(CTS_BALANCE_ROUNDS)
report_tree "after the taps"

# The top's registers and the tiles' together: the earlier side is delayed
# until the top's mean meets the tile pins' mean plus the tile's own mean
# latency
proc side_values {} {
  lassign [register_arrivals slow] by_tap by_leaf
  set top [mean [concat {*}[dict values $by_tap]]]
  set tile [expr {[mean [dict values [tile_pin_values]]] + $::env(CTS_TILE_LATENCY)}]
  return [dict create top $top tiles $tile]
}
proc side_inputs {side} {
  if {$side eq "top"} {
    return [lmap inst $::tap_buffers {$inst findITerm A}]
  }
  return [lmap {name driver} $::tile_drivers {$driver findITerm A}]
}
proc side_delay {side count} {
  foreach iterm [side_inputs $side] {
    delay_pins [list $iterm] $count
  }
}
# Each side's pins are delayed one by one, so the sides are balanced with a
# measure per side
for {set round 0} {$round < $::env(CTS_BALANCE_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  set values [side_values]
  set gap [expr {[dict get $values top] - [dict get $values tiles]}]
  utl::info FLW 58 [format "CTS: sides round %d: top mean %.1f ps, tiles %.1f ps" \
    $round [dict get $values top] [dict get $values tiles]]
  set count [expr {int(abs($gap) / $::env(CTS_DELAY_ESTIMATE) + 0.3)}]
  if {$count == 0} break
  side_delay [expr {$gap < 0 ? "top" : "tiles"}] $count
}
report_tree "after the sides"

# Each leaf net below a share of the leaves is brought up to it
proc leaf_values {} {
  lassign [register_arrivals slow] by_tap by_leaf
  return [dict map {leaf values} $by_leaf {mean $values}]
}
proc leaf_inputs {name} {
  set net [$::block findNet $name]
  set driver [driver_of $net]
  set pure 1
  foreach iterm [loads_of $net] {
    if {![is_register [$iterm getInst]]} {
      set pure 0
    }
  }
  if {$pure} {
    return [list [clock_input $driver]]
  }
  return [lmap iterm [loads_of $net] {
    if {![is_register [$iterm getInst]]} continue
    set iterm
  }]
}
proc leaf_target {values} {
  set sorted [lsort -real [dict values $values]]
  return [lindex $sorted [expr {int($::env(CTS_LEAF_SHARE) * ([llength $sorted] - 1))}]]
}

# Gates first, outermost first: a gate whose registers all need delay takes
# it ahead of its own clock pin, so that the gate keeps its lead on its
# registers and no more; delay below a gate would leave its clock pin, and
# the enable that it captures, that much earlier. A gate above another gate
# (the stream's arrival gate) lost 220 ps on its enable that way.
proc gates_above {net} {
  global gates_memo
  set key [$net getName]
  if {[info exists gates_memo($key)]} {
    return $gates_memo($key)
  }
  set driver [driver_of $net]
  if {$driver eq {} || $net eq $::clock_net || [string match clk_tap* [$driver getName]]} {
    set result {}
  } else {
    set result [gates_above [[clock_input $driver] getNet]]
    if {[is_gate $driver]} {
      set result [linsert $result 0 $driver]
    }
  }
  set gates_memo($key) $result
  return $result
}
proc gate_values {depth} {
  set sums {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![is_register $inst]} continue
    set above [gates_above [[$inst findITerm CLK] getNet]]
    # outermost last
    set index [expr {[llength $above] - 1 - $depth}]
    if {$index < 0} continue
    dict lappend sums [[lindex $above $index] getName] [sta::time_sta_ui [dict get $corners slow]]
  }
  return [dict map {gate values} $sums {mean $values}]
}
proc gate_inputs {name} {
  return [list [[$::block findInst $name] findITerm CLK]]
}
set leaf_goal [leaf_target [leaf_values]]
proc fixed_target {values} {
  return $::leaf_goal
}
foreach depth {0 1} {
  array unset gates_memo
  balance "gates at depth $depth" [list gate_values $depth] gate_inputs fixed_target $::env(CTS_BALANCE_ROUNDS)
}
array unset gates_memo
balance "leaves" leaf_values leaf_inputs leaf_target $::env(CTS_BALANCE_ROUNDS)
detailed_placement
report_tree "after the leaves"

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# Each SRAM clock pin takes a buffer of its own at the pin, fed from the
# clock path of the nearest free register. A pin loads 25 fF, too much to
# share a leaf. The SRAM models want 50 ps of hold at every corner, and a
# buffer below a leaf clocked the SRAMs about 125 ps after their write-data
# registers at FF (run 11), so each buffer moves up that register's clock
# path, no higher than its tap, to the net that brings the SRAM pin nearest
# the lead before the register that CTS_SRAM_LEAD sets.
proc gated {net} {
  while {$net ne $::clock_net} {
    set driver [driver_of $net]
    if {$driver eq {}} {
      return 0
    }
    if {[is_gate $driver]} {
      return 1
    }
    set net [[clock_input $driver] getNet]
  }
  return 0
}

set free_pins {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {[lindex [leaf_inputs [$net getName]] 0] ne [clock_input [driver_of $net]] || [gated $net]} continue
  lappend free_pins [list [iterm_location $clock_pin] $net [iterm_name $clock_pin]]
}
foreach iterm $sram_pins {
  set location [iterm_location $iterm]
  set best {}
  set best_distance inf
  foreach entry $free_pins {
    lassign $entry pin_location net register_pin
    set span [distance $pin_location $location]
    if {$span < $best_distance} {
      set best_distance $span
      set best $net
      set best_register $register_pin
    }
  }
  set name clk_[string map {/ _ . _} [iterm_name $iterm]]
  set buffer [clock_buffer $name $::env(CTS_TILE_BUFFER) $best [list [um [lindex $location 0]] [um [lindex $location 1]]]]
  $iterm connect [output_net $buffer]
  lappend sram_feeds [list $iterm $buffer $best_register]
  utl::info FLW 59 [format "CTS: %s fed from %s, %.1f um from its nearest register" \
    [iterm_name $iterm] [$best getName] [um $best_distance]]
}

detailed_placement
global_connect

foreach feed $sram_feeds {
  lassign $feed iterm buffer register_pin
  estimate_parasitics -placement
  set target   [expr {[pin_arrival $register_pin slow] - $::env(CTS_SRAM_LEAD)}]
  set input    [$buffer findITerm A]
  set net      [$input getNet]
  set best     $net
  set best_gap [expr {[pin_arrival [iterm_name $iterm] slow] - $target}]
  set gap      $best_gap
  while {$gap > 0} {
    set driver [driver_of $net]
    if {$driver eq {} || [is_gate $driver] || [string match clk_tap* [$driver getName]]} break
    set net [[clock_input $driver] getNet]
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set gap [expr {[pin_arrival [iterm_name $iterm] slow] - $target}]
    if {abs($gap) < abs($best_gap)} {
      set best     $net
      set best_gap $gap
    }
  }
  $input disconnect
  $input connect $best
  utl::info FLW 68 [format "CTS: %s fed from %s, %.1f ps from %.1f ps before %s" \
    [iterm_name $iterm] [$best getName] $best_gap $::env(CTS_SRAM_LEAD) $register_pin]
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# The built tree is kept from repair
# ----------------------------------------------------------------------------

# Every net of the clock network, from the port to the register, tile and
# SRAM clock pins, and every clock buffer is marked dont_touch for the
# repairs below and in every later stage, once the useful skew has moved
# its registers (a pin cannot leave a dont_touch net, ODB-0372). In run 10
# the repairs after the balance put long-wire buffers of 70 to 79 ps into
# two trunk chains and moved the root and a trunk buffer to SLVT, which left
# the top's registers 77 ps apart across taps. The clock gates stay free,
# since their enables need buffers, and the resizer cannot buffer a net
# whose loads include a dont_touch cell (RSZ-3006).
proc protect_clock_network {{value 1}} {
  set nets [list $::clock_net]
  set visited {}
  set net_count  0
  set cell_count 0
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    $net setDoNotTouch $value
    incr net_count
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [is_register $inst] || [dict exists $visited [$inst getName]]} continue
      if {[[$iterm getMTerm] getName] ne [[[clock_input $inst] getMTerm] getName]} {
        utl::error FLW 65 "CTS: clock net [$net getName] reaches [iterm_name $iterm], not a clock input"
      }
      dict set visited [$inst getName] 1
      if {![is_gate $inst]} {
        $inst setDoNotTouch $value
        incr cell_count
      }
      lappend nets [output_net $inst]
    }
  }
  utl::info FLW 66 "CTS: $net_count clock nets and $cell_count clock buffers [expr {$value ? {kept from} : {free for}}] repair"
}

# ----------------------------------------------------------------------------
# Useful skew for clock-gate enables
# ----------------------------------------------------------------------------

# The repair ahead of the useful skew leaves the balanced tree as it is. In
# run 16 (record 16) it put long-wire buffers into the trunk chains of taps 6
# and 11 after the balance (wire15689, 104.8 ps at FF), which left collector
# registers 117 ps apart between launch and capture at FF. The tree is kept
# from it, and freed again for the useful skew, which moves register clock
# pins between its nets.
source flow/rast_engine/useful_skew.tcl
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
protect_clock_network 1
repair_design_free
protect_clock_network 0
set moved [early_registers $::env(CTS_SKEW_MARGIN) $::env(CTS_SKEW_LIMIT)]
utl::info FLW 64 "CTS: $moved registers clocked earlier for clock-gate enables"
report_tree "after the useful skew"

# The built tree is kept from every later repair
protect_clock_network 1

# ----------------------------------------------------------------------------
# Scan chains along the tree
# ----------------------------------------------------------------------------

source flow/rast_engine/scan_order.tcl

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------

read_constraints
estimate_parasitics -placement

report_cts -out_file $::env(BUILD)/5_cts_tree.rpt
report_stage $::env(BUILD)/5_cts_before_repair.rpt
write_db $::env(BUILD)/5_cts_before_repair.odb

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design_free
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 \
  -max_iterations $::env(CTS_SETUP_ITERATIONS) -verbose

# Shift paths (each flop's scan input from the flop before it) are timed
# only with the enables free, so hold is repaired that way. The test mode
# must be free too, because a clock gate whose test enable is held at 1
# passes no edge in the timer.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_iterations $::env(CTS_HOLD_ITERATIONS) -verbose
report_stage $::env(BUILD)/5_cts_scan_paths.rpt
set_case_analysis 0 [get_ports {scan_en test_mode}]

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_tree "after repair"
set report  $::env(BUILD)/5_cts_clock.rpt
set channel [open $report w]
foreach corner {slow fast} {
  puts $channel [format "%-24s %.1f ps" "mean_latency_$corner" [mean_clock_arrival clk $corner]]
  lassign [register_arrivals $corner] by_tap by_leaf
  dict for {tap values} $by_tap {
    puts $channel [format "  %-32s %5d registers %.1f to %.1f ps, mean %.1f" $tap [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values]]
  }
  foreach iterm [concat $tile_pins $sram_pins] {
    puts $channel [format "  %-48s %.1f ps" [iterm_name $iterm] [pin_arrival [iterm_name $iterm] $corner]]
  }
}
close $channel
report_clock_skew -setup -scenes slow >> $report
report_clock_skew -hold  -scenes fast >> $report

report_stage $::env(BUILD)/5_cts.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
  > $::env(BUILD)/5_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 \
  > $::env(BUILD)/5_cts_hold.rpt

write_db $::env(BUILD)/5_cts.odb
