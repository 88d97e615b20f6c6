# ============================================================================
# capture_skew.tcl : late capture clocks at the last setup misses
# ============================================================================
#
# The ECO's sizing judges a net that it touches on the placement estimate,
# and on the collector's long paths that estimate is far too fast: in run 25
# the data paths into pipe_half_key took 745 to 773 ps on the extraction of
# the third pass and 628 to 670 ps on the estimate, so each pass undid only
# part of what it meant to. A delay buffer ahead of a capture register's
# clock pin touches no data net, and its delay comes from the library. Each
# register whose input still fails, and each clock gate of registers whose
# enable fails, gets a chain of such buffers, sized on the extraction
# before any edit: enough to reach the margin, and no more than the paths
# out of the registers that it moves can give up at SS, nor their data
# inputs' hold at FF beyond what the hold repair after it may restore, nor
# their late clock beyond the spread that the registers must lie within.
# Scan inputs that lose hold are repaired there too.

source flow/common.tcl
source flow/min_views.tcl

set stage $::env(BUILD)/6_2_skew

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own
if {$::env(SKEW_STEP) eq "extract"} {
  open_stage $::env(BUILD)/$::env(SKEW_SOURCE).odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef ${stage}_before.spef
  exit
}

open_stage $::env(BUILD)/$::env(SKEW_SOURCE).odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach corner {slow fast} {
  read_spef -corner $corner ${stage}_before.spef
}
set clock_tree_built 1
read_constraints
report_stage ${stage}_before.rpt

# ----------------------------------------------------------------------------
# Registers and their chains, on the extraction
# ----------------------------------------------------------------------------

# Times in ps, as the timer reports them
set margin $::env(SKEW_SETUP_MARGIN)
set floor  $::env(SKEW_HOLD_MARGIN)
set gain   $::env(SKEW_BUFFER_GAIN)
set cost   $::env(SKEW_BUFFER_COST)

# A search frees the paths of the one before, so each keeps only numbers
proc worst_slack {paths} {
  set worst 1e9
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

set failing {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 500 \
                -endpoint_path_count 1 -slack_max $margin] {
  lappend failing [get_full_name [get_property $path endpoint]] [get_property $path slack]
}

# A clock gate's enable is captured by the gate's clock pin, and a later
# clock there moves the registers below the gate with it
proc capture_cells {cell} {
  set name [get_full_name $cell]
  if {[string match SDFH* [get_property $cell ref_name]]} {
    return [list $cell [get_pins $name/D]]
  }
  if {![string match ICG* [get_property $cell ref_name]]} {
    return {}
  }
  set from {}
  set pins [get_pins $name/ENA]
  foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $name/GCLK]] -filter "direction==input"] {
    set below [get_cells -of_objects $load]
    if {![string match SDFH* [get_property $below ref_name]]} {
      return {}
    }
    lappend from $below
    lappend pins [get_pins [get_full_name $below]/D]
  }
  return [list $from $pins]
}

# The registers of both levels must lie within a set spread of late
# arrivals at SS, and the earliest engine register sets its low end (run
# 26: 467.8 ps, the tiles' lowest about 478 ps)
set low 1e9
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![string match SDFH* [get_property $cell ref_name]]} continue
  set late [get_property $pin arrival_max_rise]
  if {[string is double -strict $late] && $late < $low} {
    set low $late
  }
}
utl::info FLW 158 [format "capture skew: earliest register %.1f ps, latest allowed %.1f ps" \
  $low [expr {$low + $::env(SKEW_SPREAD)}]]

proc latest_clock {cells} {
  set latest 0.0
  foreach cell $cells {
    set latest [expr {max($latest, [get_property [get_pins [get_full_name $cell]/CLK] arrival_max_rise])}]
  }
  return $latest
}

set chains {}
set left   {}
foreach {pin_name slack} $failing {
  set cell [get_cells -of_objects [get_pins $pin_name]]
  set name [get_full_name $cell]
  set capture [capture_cells $cell]
  if {![llength $capture]} {
    lappend left [format "%s %.1f ps (no register or gate of registers)" $pin_name $slack]
    continue
  }
  lassign $capture from pins
  set out  [worst_slack [find_timing_paths -path_delay max -corner slow -from $from -group_path_count 1]]
  set hold [worst_slack [find_timing_paths -path_delay min -corner fast -to $pins -group_path_count 1]]

  # A later launch costs the late derate over the early one on the paths out
  set count [expr {int(ceil(($margin - $slack) / double($gain)))}]
  set late [latest_clock $from]
  set count [expr {min($count, int(floor(($hold + $::env(SKEW_HOLD_DEBT) - $floor) / double($cost))),
                       int(floor(($out - $margin) / ($gain * 1.1))), $::env(SKEW_MAX_BUFFERS),
                       int(floor(($low + $::env(SKEW_SPREAD) - $late) / double($::env(SKEW_BUFFER_LATE)))))}]
  set text [format "%s %.1f ps, out %.1f ps, hold %.1f ps, clock %.1f ps" $name $slack $out $hold $late]
  if {$count <= 0} {
    lappend left "$text (no room)"
    continue
  }
  dict set chains [[sta::sta_to_db_inst $cell] getName] $count
  utl::info FLW 150 "capture skew: $text, $count buffers"
}
foreach text $left {
  utl::info FLW 151 "capture skew: left to the threshold swaps: $text"
}

# A wire on a failing path whose delay at SS exceeds a set share of the
# cycle gets a repeater halfway to its far end. In run 26d one net of the
# collector (a BUFx12f at x = 318 um driving two gates at x = 183 um over
# 180 um of wire, much of it on M2 to M4) took 93.3 ps, with 282 ps of slew
# at the far gates, on the paths into pipe_half_key[72] to [76]; the next
# slowest wire on a failing path took 65.1 ps. The ECO's sizing saw this
# net on the placement estimate. The repeater drives the loads within
# reach of the slowest one, and the rest stay on the old driver.
proc pin_place {pin} {
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
  return [list $x $y]
}
set wires {}
foreach {pin_name slack} $failing {
  set path [lindex [find_timing_paths -path_delay max -corner slow -to [get_pins $pin_name] -group_path_count 1] 0]
  set previous {}
  foreach point [get_property $path points] {
    set pin     [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[llength $previous] && [get_property $pin direction] eq "input"} {
      lassign $previous driver_pin driver_arrival
      set delay [expr {$arrival - $driver_arrival}]
      set net_name [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
      if {$delay > $::env(SKEW_WIRE_DELAY) && ![dict exists $wires $net_name]} {
        dict set wires $net_name [list [get_full_name $driver_pin] [get_full_name $pin] $delay]
      }
    }
    set previous [list $pin $arrival]
  }
}
set repeaters {}
dict for {net_name row} $wires {
  lassign $row driver_name far_name delay
  lassign [pin_place [get_pins $far_name]] far_x far_y
  set reach [expr {$::env(SKEW_WIRE_REACH) * $dbu}]
  set loads {}
  set sum_x 0.0
  set sum_y 0.0
  foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $far_name]] -filter "direction==input"] {
    lassign [pin_place $load] x y
    if {abs($x - $far_x) + abs($y - $far_y) <= $reach} {
      lappend loads [get_full_name $load]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  lassign [pin_place [get_pins $driver_name]] driver_x driver_y
  set x [expr {($driver_x + $sum_x / [llength $loads]) / 2.0 / $dbu}]
  set y [expr {($driver_y + $sum_y / [llength $loads]) / 2.0 / $dbu}]
  dict set repeaters $net_name [list $loads $x $y]
  utl::info FLW 161 [format "capture skew: wire %s %.1f ps from %s to %s, repeater at (%.1f, %.1f) um for %d loads" \
    $net_name $delay $driver_name $far_name $x $y [llength $loads]]
}

# Clock gates whose leaf slews too slowly at the registers take a larger
# gate of the same flavour, judged by their slowest register. All gates
# come out of the tree stage as ICGx4; in run 26c eight of them, each
# driving 10 to 16 registers spread out, gave 98 clock pins over the
# sign-off's 60 ps at TT (68.7 ps, 105.4 ps at SS). As ICGx5, the slowest
# (106.8 ps at SS) still gave 71.7 ps at TT in run 26e, 60.7 ps of it at
# the gate's output, so gates over a second bound take ICGx8DC, the kit's
# strongest gate (about 0.6 of ICGx5's output slew at the same load).
set slow_gates {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max_rise]
  if {![string is double -strict $slew] || $slew <= $::env(SKEW_CLOCK_SLEW)} continue
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  set gate [get_cells -of_objects $driver]
  set gate_name [[sta::sta_to_db_inst $gate] getName]
  if {[string match ICGx4_* [get_property $gate ref_name]] &&
      (![dict exists $slow_gates $gate_name] || [dict get $slow_gates $gate_name] < $slew)} {
    dict set slow_gates $gate_name $slew
  }
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Each net's pins and their places, to find the nets to route again
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Only new cells move in legalisation
proc legalise {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::new_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# insert_buffer needs parasitics on every net (EST-0104); the untouched
# nets keep their extraction
proc reread_parasitics {} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner ${::stage}_before.spef
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

set before [net_pins]
set new_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    dict set new_cells [$inst getName] 1
  }
}
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
reread_parasitics
global_route -start_incremental

set count 0
dict for {name buffers} $chains {
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm CLK]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $buffers} {incr index} {
    set net    [$clock_pin getNet]
    set driver [net_driver $net]

    # insert_buffer leaves a net alone whose driver or load is dont_touch
    set held {}
    foreach object [list $net $inst $driver] {
      lappend held [$object isDoNotTouch]
      $object setDoNotTouch 0
    }
    set pin [sta::find_pin "$name/CLK"]
    insert_buffer \
      -net         [$pin net] \
      -load_pins   [list $pin] \
      -buffer_cell $::env(CTS_DELAY_BUFFER) \
      -location    [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clk_skew_delay_$count \
      -net_name    clk_skew_delay_net_$count
    foreach object [list $net $inst $driver] flag $held {
      $object setDoNotTouch $flag
    }
    set buffer [net_driver [$clock_pin getNet]]
    if {[[$buffer getMaster] getName] ne $::env(CTS_DELAY_BUFFER)} {
      utl::error FLW 157 "capture skew: no delay buffer ahead of $name/CLK"
    }
    dict set new_cells [$buffer getName] 1
    $buffer setDoNotTouch 1
    foreach object [list [[$buffer findITerm A] getNet] [[$buffer findITerm Y] getNet]] {
      $object setSigType CLOCK
      $object setDoNotTouch 1
    }
    incr count
  }
}
utl::info FLW 152 "capture skew: [dict size $chains] registers, $count delay buffers"

set db [ord::get_db]
dict for {name slew} $slow_gates {
  set gate   [$block findInst $name]
  set size   [expr {$slew > $::env(SKEW_CLOCK_SLEW_LARGE) ? "ICGx8DC_" : "ICGx5_"}]
  set master [$db findMaster [string map [list ICGx4_ $size] [[$gate getMaster] getName]]]
  if {$master eq "NULL"} {
    utl::error FLW 159 "capture skew: no larger gate for $name"
  }
  set held_gate [$gate isDoNotTouch]
  $gate setDoNotTouch 0
  $gate swapMaster $master
  $gate setDoNotTouch $held_gate
  dict set new_cells $name 1
  utl::info FLW 160 [format "capture skew: %s to %s, clock pins at %.1f ps" $name [$master getName] $slew]
}
set count 0
dict for {net_name row} $repeaters {
  lassign $row loads x y
  set net    [$block findNet $net_name]
  set driver [net_driver $net]
  set held   {}
  set objects [list $net $driver]
  foreach load $loads {
    lappend objects [sta::sta_to_db_inst [get_cells -of_objects [get_pins $load]]]
  }
  foreach object $objects {
    lappend held [$object isDoNotTouch]
    $object setDoNotTouch 0
  }
  insert_buffer \
    -net         [get_nets -of_objects [get_pins [lindex $loads 0]]] \
    -load_pins   [get_pins $loads] \
    -buffer_cell $::env(SKEW_WIRE_BUFFER) \
    -location    [list $x $y] \
    -buffer_name wire_repeater_$count \
    -net_name    wire_repeater_net_$count
  foreach object $objects flag $held {
    $object setDoNotTouch $flag
  }
  # insert_buffer may number the name that it is given
  set first [lindex $loads 0]
  set load_inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $first]]]
  set repeater [net_driver [[$load_inst findITerm [string range $first [expr {[string last / $first] + 1}] end]] getNet]]
  if {$repeater eq "" || [[$repeater getMaster] getName] ne $::env(SKEW_WIRE_BUFFER)} {
    utl::error FLW 162 "capture skew: no repeater on $net_name"
  }
  dict set new_cells [$repeater getName] 1
  utl::info FLW 164 "capture skew: [$repeater getName] on $net_name"
  incr count
}
utl::info FLW 163 "capture skew: $count wire repeaters"
legalise
reread_parasitics

# Hold on the scan inputs, and on data inputs that the chains took below
# the floor, with the enables free. The repair keeps setup, so it delays
# the short branches into such an input, not the failing path.
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $::env(SKEW_HOLD_MARGIN) -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]]} {
    dict set new_cells [$inst getName] 1
  }
}
legalise
check_placement -verbose
unset_case_analysis [get_ports {scan_en test_mode}]
set hold [worst_slack [find_timing_paths -path_delay min -corner fast -group_path_count 1]]
set_case_analysis 0 [get_ports {scan_en test_mode}]
if {$hold < 0} {
  utl::error FLW 155 [format "capture skew: hold %.1f ps at FF after the repair" $hold]
}
utl::info FLW 156 [format "capture skew: hold %.1f ps at FF after the repair" $hold]

# global_connect skips a cell marked dont_touch (ODB-0383)
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# The old wires of every net whose pins changed or moved go
set after [net_pins]
set rerouted 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 153 "capture skew: $rerouted nets to route again"

# Wires cut on their own pin are routed again, as in the ECO (DRT-1231)
source flow/rast_engine/wire_cuts.tcl
utl::info FLW 154 "capture skew: [reroute_wire_cuts] nets with a stored wire cut on their own pin to route again"

global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file ${stage}_congestion.rpt

detailed_route \
  -output_drc           ${stage}_drc.rpt \
  -droute_end_iter      $::env(ROUTE_END_ITERATION) \
  -drc_report_iter_step 10 \
  -verbose              1

source flow/rast_engine/routed_nets.tcl
routed_nets
write_db $stage.odb
