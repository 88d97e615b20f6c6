# ============================================================================
# clock_tree.tcl : clock arrival at every register of both levels
# ============================================================================

source flow/checks/timing_session.tcl

set corner      [setting TIMING_CORNER]
set development [setting TIMING_DEVELOPMENT 0]
set latency_limit 595.0
set skew_limit    100.0

# ----------------------------------------------------------------------------
# Design, parasitics and constraints
# ----------------------------------------------------------------------------

read_kit_libraries $corner
read_macro_libraries [setting TIMING_MACRO_LIBS]
set engine_parasitics [read_flat_engine \
  [setting TIMING_ENGINE_NETLIST] [setting TIMING_ENGINE_SPEF] \
  [setting TIMING_TILE_NETLIST] [setting TIMING_TILE_SPEF] $development]

set clock_tree_built 1
read_sdc [require_file constraints/rast_engine_func.sdc]
set_propagated_clock [all_clocks]

set missing [unannotated_drivers $development]

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Clock gates are part of the tree, and the SRAMs are listed apart from
# the registers, since their clock pins end the tree but are no flops.
proc sink_group {pin} {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell]} {
    return ""
  }
  if {[string match fake* $cell]} {
    return sram
  }
  set name [get_full_name $pin]
  if {[regexp {^(u_tile[0-9]+)/} $name -> tile]} {
    return $tile
  }
  return engine
}

# {group {count earliest latest late_sum late_low}}, and the registers that
# the clock does not reach
set groups    {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set group [sink_group $pin]
  if {$group eq ""} continue
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late in {INF -INF ""} || $early in {INF -INF ""}} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  if {![dict exists $groups $group]} {
    dict set groups $group [list 0 $early $late 0.0 $late]
  }
  lassign [dict get $groups $group] count earliest latest late_sum late_low
  dict set groups $group [list \
    [incr count] \
    [expr {min($earliest, $early)}] \
    [expr {max($latest, $late)}] \
    [expr {$late_sum + $late}] \
    [expr {min($late_low, $late)}]]
}

proc merge {groups names} {
  set merged {}
  foreach name $names {
    if {![dict exists $groups $name]} continue
    lassign [dict get $groups $name] count earliest latest late_sum late_low
    if {![llength $merged]} {
      set merged [list $count $earliest $latest $late_sum $late_low]
      continue
    }
    lassign $merged total_count total_earliest total_latest total_sum total_low
    set merged [list \
      [expr {$total_count + $count}] \
      [expr {min($total_earliest, $earliest)}] \
      [expr {max($total_latest, $latest)}] \
      [expr {$total_sum + $late_sum}] \
      [expr {min($total_low, $late_low)}]]
  }
  return $merged
}

set tiles [tile_instances]
set registers [merge $groups [list engine {*}$tiles]]
if {![llength $registers]} {
  error "no register is reached by the clock"
}
lassign $registers count earliest latest late_sum late_low
set spread [expr {$latest - $late_low}]
set setup_pair_skew [sta::worst_clock_skew -setup]
set hold_pair_skew  [sta::worst_clock_skew -hold]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

report_open [setting TIMING_REPORT]
report_line "Clock tree of rast_engine with its tiles, corner $corner"

report_section "Inputs"
report_line [format "%-28s %s" "engine netlist"      [setting TIMING_ENGINE_NETLIST]]
report_line [format "%-28s %s" "engine parasitics"   $engine_parasitics]
report_line [format "%-28s %s" "tile netlist"        [setting TIMING_TILE_NETLIST]]
report_line [format "%-28s %s" "tile parasitics"     [setting TIMING_TILE_SPEF]]
report_line [format "%-28s %d" "unannotated drivers" $missing]
report_line [format "%-28s %d" "unclocked registers" [llength $unclocked]]

report_section "Arrival of the rising edge from the clock port"
report_line "Late and early arrivals carry the constraints' 5% derates; the spread is that of the late arrivals."
report_line [format "%-10s %8s %14s %12s %12s %12s" group registers "earliest (ps)" "latest (ps)" "mean (ps)" "spread (ps)"]
foreach group [list engine {*}$tiles sram all] {
  if {$group eq "all"} {
    set figures $registers
  } elseif {[dict exists $groups $group]} {
    set figures [dict get $groups $group]
  } else {
    continue
  }
  lassign $figures group_count group_earliest group_latest group_sum group_low
  report_line [format "%-10s %8d %14.1f %12.1f %12.1f %12.1f" $group $group_count \
    $group_earliest $group_latest [expr {$group_sum / $group_count}] [expr {$group_latest - $group_low}]]
}

report_section "Skew between launch and capture registers"
report_line [format "%-28s %.1f ps" "worst setup pair" $setup_pair_skew]
report_line [format "%-28s %.1f ps" "worst hold pair"  $hold_pair_skew]

report_section "Unclocked registers"
foreach name [lrange $unclocked 0 19] {
  report_line $name
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# Insertion delay binds at the slow corner, the skew at every corner
set note [expr {$development ? " (development run)" : ""}]
set failures {}
if {$missing > 0} {
  lappend failures "$missing drivers without parasitics, limit 0"
}
if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] unclocked registers, limit 0"
}
if {$corner eq "SS" && $latest > $latency_limit} {
  lappend failures [format "insertion delay %.1f ps, limit %.1f ps" $latest $latency_limit]
}
if {$spread > $skew_limit} {
  lappend failures [format "skew %.1f ps, limit %.1f ps" $spread $skew_limit]
}
if {[llength $failures]} {
  report_close "FAIL [join $failures {; }] at $corner$note"
  exit 1
}
report_close [format "PASS insertion delay %.1f ps (limit %.1f ps at SS), skew %.1f ps (limit %.1f ps) at %s%s" \
  $latest $latency_limit $spread $skew_limit $corner $note]
