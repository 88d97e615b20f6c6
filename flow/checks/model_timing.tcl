# ============================================================================
# model_timing.tcl : Liberty view against the routed netlist per port
# ============================================================================

source flow/checks/timing_session.tcl

set level  [setting TIMING_LEVEL]
set corner [setting TIMING_CORNER]
set step   [setting TIMING_STEP]
set work   [setting TIMING_WORK]
set sdc    [require_file [setting TIMING_SDC]]
set limit  10.0

file mkdir $work
set figures_file $work/${level}_${corner}_flat.figures
set wrapper_file $work/${level}_model.v

# ----------------------------------------------------------------------------
# Port figures
# ----------------------------------------------------------------------------

# Data ports of the level, without clocks and ports held by case analysis
proc data_ports {} {
  set top   [sta::top_instance]
  set ports {}
  foreach port [get_ports *] {
    set pin [$top find_pin [get_full_name $port]]
    if {[sta::is_clock_src $pin]} continue
    if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
    lappend ports [get_full_name $port]
  }
  return [lsort -dictionary $ports]
}

# Slack of the worst path from an input or into an output, by check and
# transition. The port constraints are the same in both sessions, so the
# difference is that of the setup or hold requirement of an input, or of
# the clock-to-output delay of an output.
proc port_figures {} {
  set figures {}
  foreach name [data_ports] {
    set port [get_ports $name]
    set direction [get_property $port direction]
    foreach side {max min} {
      foreach transition {rise fall} {
        set slack [get_property $port slack_${side}_$transition]
        dict set figures [list $name $direction $side $transition] $slack
      }
    }
  }
  return $figures
}

# One pass with the constraints as read, and one without the on-chip
# variation derates. The view's delay arcs leave the derates out, and its
# check arcs carry their share.
proc measure {} {
  set with_derates [port_figures]
  unset_timing_derate
  set without_derates [port_figures]
  return [list $with_derates $without_derates]
}

# The view was written with the clock port undriven, and the port budgets
# here count from the clock's edge at the port rather than from the mean
# register arrival, which the view's one instance does not have.
proc read_constraints_for_views {sdc} {
  set ::timing_view 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Routed netlist
# ----------------------------------------------------------------------------

proc write_wrapper {path level} {
  set widths {}
  set directions {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> name index]} {
      dict lappend widths $name $index
    } else {
      dict set widths $name {}
    }
    dict set directions $name [get_property $port direction]
  }

  set declarations {}
  set connections  {}
  dict for {name indices} $widths {
    set range ""
    if {[llength $indices]} {
      set indices [lsort -integer $indices]
      set low  [lindex $indices 0]
      set high [lindex $indices end]
      if {[llength $indices] != $high - $low + 1} {
        error "port $name has gaps in its bits"
      }
      set range "\[$high:$low\] "
    }
    lappend declarations "  [dict get $directions $name] $range$name"
    lappend connections  "    .$name\($name\)"
  }

  set channel [open $path w]
  puts $channel "module ${level}_model ("
  puts $channel [join $declarations ",\n"]
  puts $channel ");"
  puts $channel "  $level u_model ("
  puts $channel [join $connections ",\n"]
  puts $channel "  );"
  puts $channel "endmodule"
  close $channel
}

if {$step eq "flat"} {
  file delete -force $figures_file
  set development 0
  read_kit_libraries $corner
  if {$level eq "rast_engine"} {
    set development [setting TIMING_DEVELOPMENT 0]
    read_macro_libraries [setting TIMING_MACRO_LIBS]
    set parasitics [read_flat_engine \
      [setting TIMING_ENGINE_NETLIST] [setting TIMING_ENGINE_SPEF] \
      [setting TIMING_TILE_NETLIST] [setting TIMING_TILE_SPEF] $development]
  } else {
    set netlist [require_file [setting TIMING_TILE_NETLIST]]
    set parasitics [require_file [setting TIMING_TILE_SPEF]]
    read_verilog $netlist
    link_design $level
    read_spef $parasitics
  }

  read_constraints_for_views $sdc
  set missing [unannotated_drivers $development]
  lassign [measure] with_derates without_derates

  write_wrapper $wrapper_file $level
  set channel [open $figures_file w]
  puts $channel [list parasitics $parasitics]
  puts $channel [list development $development]
  puts $channel [list missing $missing]
  puts $channel [list with_derates $with_derates]
  puts $channel [list without_derates $without_derates]
  close $channel
  exit
}

if {$step ne "model"} {
  error "TIMING_STEP must be flat or model, not $step"
}

# ----------------------------------------------------------------------------
# Liberty view in a wrapper of one instance
# ----------------------------------------------------------------------------

set view     [require_file [setting TIMING_VIEW]]
set min_view [require_file [setting TIMING_MIN_VIEW]]
set channel [open [require_file $figures_file]]
set flat [dict create {*}[read $channel]]
close $channel

read_kit_libraries $corner
if {$level eq "rast_engine"} {
  read_macro_libraries [setting TIMING_MACRO_LIBS]
}
read_liberty $view
read_liberty -min $min_view
read_verilog [require_file $wrapper_file]
link_design ${level}_model
read_constraints_for_views $sdc
lassign [measure] model_with_derates model_without_derates

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

proc path_check {direction side} {
  if {$direction eq "input"} {
    return [expr {$side eq "max" ? "setup" : "hold"}]
  }
  return [expr {$side eq "max" ? "late" : "early"}]
}

proc figure {value} {
  if {[string is double -strict $value] && $value ne "INF"} {
    return [format %.1f $value]
  }
  return $value
}

# Per check: {paths over worst}, and the rows over the limit, worst first.
# A path that only one side times counts as over; a port held constant in
# the netlist is absent there.
proc compare {flat model limit} {
  foreach key [dict keys $model] {
    if {![dict exists $flat $key]} {
      dict set flat $key absent
    }
  }
  set totals {}
  foreach check {setup hold late early} {
    dict set totals $check {0 0 0.0}
  }
  set rows {}
  dict for {key flat_slack} $flat {
    lassign $key name direction side transition
    set check [path_check $direction $side]
    set model_slack absent
    if {[dict exists $model $key]} {
      set model_slack [dict get $model $key]
    }
    set flat_timed  [expr {$flat_slack  ni {INF absent}}]
    set model_timed [expr {$model_slack ni {INF absent}}]
    if {!$flat_timed && !$model_timed} continue
    lassign [dict get $totals $check] paths over worst
    incr paths
    set label [format "%-28s %-6s %-6s %-4s" $name $direction $check $transition]
    if {!$flat_timed || !$model_timed} {
      incr over
      lappend rows [list 1e9 [format "%s %10s %10s %10s" $label [figure $flat_slack] [figure $model_slack] unmatched]]
    } else {
      set difference [expr {$model_slack - $flat_slack}]
      set worst [expr {max($worst, abs($difference))}]
      if {abs($difference) > $limit} {
        incr over
        lappend rows [list [expr {abs($difference)}] [format "%s %10.1f %10.1f %10.1f" $label $flat_slack $model_slack $difference]]
      }
    }
    dict set totals $check [list $paths $over $worst]
  }
  set sorted {}
  foreach row [lsort -real -decreasing -index 0 $rows] {
    lappend sorted [lindex $row 1]
  }
  return [list $totals $sorted]
}

proc total {totals} {
  set paths 0
  set over  0
  set worst 0.0
  dict for {check figures} $totals {
    incr paths [lindex $figures 0]
    incr over  [lindex $figures 1]
    set worst [expr {max($worst, [lindex $figures 2])}]
  }
  return [list $paths $over $worst]
}

lassign [compare [dict get $flat with_derates] $model_with_derates $limit] totals rows
lassign [compare [dict get $flat without_derates] $model_without_derates $limit] plain_totals plain_rows
lassign [total $totals] paths over worst

report_open [setting TIMING_REPORT]
report_line "Liberty view of $level against its routed netlist, corner $corner"

report_section "Inputs"
report_line [format "%-28s %s" "netlist parasitics" [dict get $flat parasitics]]
report_line [format "%-28s %d" "unannotated drivers" [dict get $flat missing]]
report_line [format "%-28s %s" "view" $view]
report_line [format "%-28s %s" "min view" $min_view]
report_line [format "%-28s %s" "constraints" $sdc]
report_line [format "%-28s %s" "port budgets" "from the clock edge at the clock port, clock propagated"]

report_section "Summary by check"
report_line "Slack of the worst path at each data port and edge, in the netlist and in the view."
report_line "Setup and hold differ as the input's requirements, late and early as the clock-to-output"
report_line "delays; the difference is the view's slack less the netlist's. The second group of columns"
report_line "repeats the comparison without derates, where setup and hold also differ by the derates'"
report_line "share that the view's check arcs carry."
report_line [format "%-8s %8s %8s %12s    %8s %12s" check paths over "worst (ps)" over "worst (ps)"]
foreach check {setup hold late early} {
  lassign [dict get $totals $check] check_paths check_over check_worst
  lassign [dict get $plain_totals $check] - plain_over plain_worst
  report_line [format "%-8s %8d %8d %12.1f    %8d %12.1f" $check $check_paths $check_over $check_worst $plain_over $plain_worst]
}

report_section "Port paths over $limit ps with the constraints' derates"
report_line [format "%-28s %-6s %-6s %-4s %10s %10s %10s" port dir check edge "flat (ps)" "view (ps)" "diff (ps)"]
foreach row $rows {
  report_line $row
}

report_section "Port paths over $limit ps without derates"
report_line [format "%-28s %-6s %-6s %-4s %10s %10s %10s" port dir check edge "flat (ps)" "view (ps)" "diff (ps)"]
foreach row $plain_rows {
  report_line $row
}

set note [expr {[dict get $flat development] ? " (development run)" : ""}]
set failures {}
if {[dict get $flat missing] > 0} {
  lappend failures "[dict get $flat missing] drivers without parasitics, limit 0"
}
if {$paths == 0} {
  lappend failures "no port path timed"
}
if {$over > 0} {
  lappend failures [format "%d of %d port paths over, worst difference %.1f ps, limit %.1f ps" \
    $over $paths $worst $limit]
}
if {[llength $failures]} {
  report_close "FAIL $level $corner: [join $failures {; }]$note"
  exit 1
}
report_close [format "PASS %s %s: %d port paths, worst difference %.1f ps, limit %.1f ps%s" \
  $level $corner $paths $worst $limit $note]
