# ============================================================================
# scan_stitch.tcl : engine scan chains stitched along the placement
# ============================================================================

source flow/common.tcl

open_stage $::env(BUILD)/4_place.odb
read_constraints

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set first_chain $::env(SCAN_FIRST_CHAIN)
set chains      $::env(SCAN_CHAINS)
set limit       $::env(SCAN_MAX_FLOPS)
set row         [expr {round($::env(SCAN_ROW) * $dbu)}]
set buffer      [[ord::get_db] findMaster $::env(SCAN_BUFFER)]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Flops of a half band in rows, northward or southward, each row run in
# the direction opposite to the one before, so that consecutive flops stay
# neighbours
proc rows {flops northward} {
  set by_row {}
  foreach flop $flops {
    dict lappend by_row [expr {[lindex $flop 2] / $::row}] $flop
  }
  set order [lsort -integer [dict keys $by_row]]
  if {!$northward} {
    set order [lreverse $order]
  }
  set eastward 1
  set result {}
  foreach index $order {
    set members [lsort -integer -index 1 [dict get $by_row $index]]
    if {!$eastward} {
      set members [lreverse $members]
    }
    lappend result {*}$members
    set eastward [expr {!$eastward}]
  }
  return $result
}

proc place_buffer {name location} {
  set inst [odb::dbInst_create $::block $::buffer $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# ----------------------------------------------------------------------------
# Flops by location
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lappend flops [list $inst {*}[centre $inst]]
}
set total [llength $flops]

set report [open $::env(BUILD)/5_1_scan_chains.rpt w]

# ----------------------------------------------------------------------------
# Tile chains
# ----------------------------------------------------------------------------

# The top's own chains hold at most the limit each. The flops beyond that
# run ahead of the tiles' chains, each taking those nearest to its tile's
# scan input, since a tile's chain is half the limit.
set tile_chains {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rast_tile"} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^scan_in\[([01])\]$} [[$iterm getMTerm] getName] -> local]} continue
    regexp {u_tile([0-7])$} [$inst getName] -> sample
    lappend tile_chains [list [expr {2 * $sample + $local}] $iterm]
  }
}
set tile_chains [lsort -integer -index 0 $tile_chains]

set excess [expr {max(0, $total - $chains * $limit)}]
set taken {}
set index 0
foreach tile_chain $tile_chains {
  lassign $tile_chain chain tile_input
  set count [expr {$excess / [llength $tile_chains] + ($index < $excess % [llength $tile_chains])}]
  incr index
  if {!$count} continue

  set target [iterm_centre $tile_input]
  set ranked [lsort -integer -index 0 [lmap flop $flops {
    list [distance [lrange $flop 1 2] $target] $flop
  }]]
  set prefix {}
  foreach entry $ranked {
    set flop [lindex $entry 1]
    set name [[lindex $flop 0] getName]
    if {[dict exists $taken $name]} continue
    dict set taken $name 1
    lappend prefix $entry
    if {[llength $prefix] == $count} break
  }

  # Farthest first, so that the prefix ends at the tile's scan input
  set previous [$tile_input getNet]
  $tile_input disconnect
  foreach entry [lsort -integer -decreasing -index 0 $prefix] {
    set inst [lindex $entry 1 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $report [format "%d %s" $chain [$inst getName]]
  }
  $tile_input connect $previous
  puts $report [format "%d %s" $chain [[$tile_input getInst] getName]]
  utl::info FLW 12 [format "Scan chain %d: %d top flops ahead of %s" \
    $chain [llength $prefix] [[$tile_input getInst] getName]]
}

set flops [lmap flop $flops {
  if {[dict exists $taken [[lindex $flop 0] getName]]} continue
  set flop
}]

# ----------------------------------------------------------------------------
# Top chains
# ----------------------------------------------------------------------------

# The scan pins lie in a row on the south edge, in chain order from west to
# east. Chain c takes the c-th vertical band of the flops, sorted by x, so
# the lengths differ by one at most. It runs north through the west half of
# its band and returns south through the east half, so that both of its
# ends lie near the south edge.
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set chain_order {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set count [expr {($total - $start) / ($chains - $chain)}]
  set band  [lrange $flops $start [expr {$start + $count - 1}]]
  incr start $count

  set middle [expr {[llength $band] / 2}]
  lappend chain_order [concat \
    [rows [lrange $band 0 [expr {$middle - 1}]] 1] \
    [rows [lrange $band $middle end] 0]]
}

# SDFH has only the inverted output, so each flop shifts in the inverted
# state of the flop before it.
set chain $first_chain
foreach order $chain_order {
  set in_port  [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]

  # Input buffer at the pin
  set in_net [odb::dbNet_create $block "scan_in${chain}_buffered"]
  set in_buffer [place_buffer "scan_in${chain}_buffer" [pin_centre $in_port]]
  [$in_buffer findITerm A] connect [$in_port getNet]
  [$in_buffer findITerm Y] connect $in_net

  set previous $in_net
  set length 0
  set last [pin_centre $in_port]
  foreach flop $order {
    set inst [lindex $flop 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    set length [expr {$length + [distance $last [lrange $flop 1 2]]}]
    set last [lrange $flop 1 2]
    puts $report [format "%d %s" $chain [$inst getName]]
  }

  # Output buffer at the pin, in place of the tie cell that held the port
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      utl::error FLW 11 "[$out_port getName] is driven by [$tie getName], not by a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  set out_buffer [place_buffer "scan_out${chain}_buffer" [pin_centre $out_port]]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net
  set length [expr {$length + [distance $last [pin_centre $out_port]]}]

  if {[llength $order] > $limit} {
    utl::error FLW 13 "Scan chain $chain has [llength $order] flops, over the limit of $limit"
  }
  utl::info FLW 10 [format "Scan chain %d: %d flops, %.0f um between neighbours" \
    $chain [llength $order] [expr {double($length) / $dbu}]]
  incr chain
}
close $report

# ----------------------------------------------------------------------------
# Scan enable tree and legal placement
# ----------------------------------------------------------------------------

# The functional constraints hold scan_en at 0, which hides its fanout of
# every flop from repair. Lift the case analysis here so that repair builds
# its buffer tree, then restore the constraints.
unset_case_analysis [get_ports {scan_en test_mode}]
insert_buffer -net scan_en -buffer_cell $::env(SCAN_BUFFER) -buffer_name scan_en_buffer \
  -location [lmap value [pin_centre [$block findBTerm scan_en]] {expr {double($value) / $dbu}}]
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

read_constraints
estimate_parasitics -placement
report_stage $::env(BUILD)/5_1_scan.rpt
write_db $::env(BUILD)/5_1_scan.odb
