# ============================================================================
# flat_timing.tcl : engine and its eight tiles timed as one netlist
# ============================================================================

source flow/checks/timing_session.tcl

set corner      [setting TIMING_CORNER]
set mode        [setting TIMING_MODE func]
set development [setting TIMING_DEVELOPMENT 0]
set sdc         [require_file constraints/rast_engine_$mode.sdc]
set path_count  [setting TIMING_PATH_COUNT 20]

# ----------------------------------------------------------------------------
# Design, parasitics and constraints
# ----------------------------------------------------------------------------

read_kit_libraries $corner $mode
read_macro_libraries [setting TIMING_MACRO_LIBS]
set engine_parasitics [read_flat_engine \
  [setting TIMING_ENGINE_NETLIST] [setting TIMING_ENGINE_SPEF] \
  [setting TIMING_TILE_NETLIST] [setting TIMING_TILE_SPEF] $development]

set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set missing   [unannotated_drivers $development]
set unclocked [unclocked_registers]

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

proc path_rows {paths} {
  set rows {}
  foreach path $paths {
    lappend rows [format "%10.1f  %-60s %s" \
      [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  return $rows
}

proc worst_paths {side count args} {
  return [find_timing_paths -path_delay $side -group_path_count $count \
    -endpoint_path_count 1 {*}$args]
}

proc failing_endpoints {side} {
  set count 0
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max 0] {
    incr count
  }
  return $count
}

set tiles        [tile_instances]
set tile_inputs  {}
set tile_outputs {}
foreach tile $tiles {
  foreach pin [get_pins $tile/*] {
    if {[get_property $pin direction] eq "output"} {
      lappend tile_outputs $pin
    } elseif {[lindex [split [get_full_name $pin] /] end] ne "clk"} {
      lappend tile_inputs $pin
    }
  }
}

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]

set report [setting TIMING_REPORT]
report_open $report
report_line "Flat timing of rast_engine with its tiles, mode $mode, corner $corner"

report_section "Inputs"
report_line [format "%-28s %s" "engine netlist"    [setting TIMING_ENGINE_NETLIST]]
report_line [format "%-28s %s" "engine parasitics" $engine_parasitics]
report_line [format "%-28s %s" "tile netlist"      [setting TIMING_TILE_NETLIST]]
report_line [format "%-28s %s" "tile parasitics"   "[setting TIMING_TILE_SPEF], on [join $tiles {, }]"]
report_line [format "%-28s %s" "constraints"       $sdc]
report_line [format "%-28s %d" "unannotated drivers" $missing]
report_line [format "%-28s %d" "unclocked registers" [llength $unclocked]]
foreach name [array names ::clock_arrival::chosen] {
  report_line [format "%-28s %s" "port budget reference" [lindex [split $name ,] 1]]
}
report_line [format "%-28s %.1f ps" "mean register clock arrival" [mean_clock_arrival clk]]

report_section "Slack"
report_line [format "%-10s %12s %12s %12s" check "WNS (ps)" "TNS (ps)" "failing"]
report_line [format "%-10s %12.1f %12.1f %12d" setup $setup_wns $setup_tns [failing_endpoints max]]
report_line [format "%-10s %12.1f %12.1f %12d" hold  $hold_wns  $hold_tns  [failing_endpoints min]]

set header [format "%10s  %-60s %s" "slack (ps)" startpoint endpoint]
foreach side {max min} check {setup hold} {
  report_section "Worst $check paths"
  report_line $header
  foreach row [path_rows [worst_paths $side $path_count]] {
    report_line $row
  }

  report_section "Worst $check paths into a tile"
  report_line $header
  foreach row [path_rows [worst_paths $side $path_count -through $tile_inputs]] {
    report_line $row
  }

  report_section "Worst $check paths out of a tile"
  report_line $header
  foreach row [path_rows [worst_paths $side $path_count -through $tile_outputs]] {
    report_line $row
  }
}

report_section "Unclocked registers"
foreach name [lrange $unclocked 0 19] {
  report_line $name
}

# Full reports of the worst paths beside the summary
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} > $report.paths
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} >> $report.paths

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# Setup binds at the slow corner and hold at the fast one
if {$corner eq "FF"} {
  set check hold
  set slack $hold_wns
} else {
  set check setup
  set slack $setup_wns
}
set note [expr {$development ? " (development run)" : ""}]
set figure [format "%s WNS %.1f ps at %s in %s mode, limit 0.0 ps" $check $slack $corner $mode]
set failures {}
if {$missing > 0} {
  lappend failures "$missing drivers without parasitics, limit 0"
}
if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] unclocked registers, limit 0"
}
if {$slack < 0} {
  lappend failures $figure
}
if {[llength $failures]} {
  report_close "FAIL [join $failures {; }]$note"
  exit 1
}
report_close "PASS $figure$note"
