# ============================================================================
# scan_stitch.tcl : scan chains stitched along the placement
# ============================================================================

source flow/common.tcl

open_stage $::env(BUILD)/4_place.odb
read_constraints

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set column [expr {round($::env(SCAN_COLUMN) * $dbu)}]
set buffer [[ord::get_db] findMaster $::env(SCAN_BUFFER)]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops of a band in columns, each column run away from the pins or
# towards them, so that consecutive flops stay neighbours
proc columns {flops first_direction westward} {
  set by_column {}
  foreach flop $flops {
    dict lappend by_column [expr {[lindex $flop 1] / $::column}] $flop
  }
  set order [lsort -integer [dict keys $by_column]]
  if {$westward} {
    set order [lreverse $order]
  }
  set direction $first_direction
  set result {}
  foreach index $order {
    set members [lsort -integer -index 2 [dict get $by_column $index]]
    if {$direction < 0} {
      set members [lreverse $members]
    }
    lappend result {*}$members
    set direction [expr {-$direction}]
  }
  return $result
}

# ----------------------------------------------------------------------------
# Flops by location
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lappend flops [list $inst {*}[centre $inst]]
}
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Chain c takes the c-th horizontal band of the flops, sorted by height, so
# the lengths differ by one at most. Each band is split again at its median
# height: the chain runs east through the half nearer its pins and returns
# west through the other, so both of its ends lie near the west-edge pins.
set chain_order {}
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set count [expr {($total - $first) / ($chains - $chain)}]
  set band  [lrange $flops $first [expr {$first + $count - 1}]]
  incr first $count

  set in_y [lindex [pin_centre [$block findBTerm "scan_in\[$chain\]"]] 1]
  set middle [expr {[llength $band] / 2}]
  set lower  [lrange $band 0 [expr {$middle - 1}]]
  set upper  [lrange $band $middle end]
  if {abs($in_y - [lindex $lower end 2]) < abs($in_y - [lindex $upper 0 2])} {
    set outward $lower
    set inward  $upper
    set away    -1
  } else {
    set outward $upper
    set inward  $lower
    set away    1
  }

  # The return band's last column must end at the side nearer the pins
  set inward_columns [llength [lsort -unique [lmap flop $inward {expr {[lindex $flop 1] / $column}}]]]
  set return_direction [expr {($inward_columns % 2) ? -$away : $away}]

  lappend chain_order [concat \
    [columns $outward $away 0] \
    [columns $inward $return_direction 1]]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# SDFH has only the inverted output, so each flop shifts in the inverted
# state of the flop before it. A chain of N flops delivers scan_in at
# scan_out N clocks later, inverted when N is odd.
proc place_buffer {name location} {
  set inst [odb::dbInst_create $::block $::buffer $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

set report [open $::env(BUILD)/5_1_scan_chains.rpt w]
set chain 0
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
  set last_x [lindex [pin_centre $in_port] 0]
  set last_y [lindex [pin_centre $in_port] 1]
  foreach flop $order {
    lassign $flop inst x y
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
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
  lassign [pin_centre $out_port] x y
  set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]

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
