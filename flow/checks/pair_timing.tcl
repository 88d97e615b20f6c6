# ============================================================================
# pair_timing.tcl : two abutted engines, with their tiles, timed flat
# ============================================================================
#
# Two engines share one cycle between the stream output register of one and
# the stream input register of the next, and the credit register of the
# next and the credit counter of the first. Each engine's sign-off times its
# side against a 540 ps outside budget. This session times both sides at
# once: the pair netlist of flow/checks/pair_netlist.py, each engine with
# its routed netlist and parasitics and each tile with its own, one clock
# port for both engines with no skew between their clock pins, and the
# engine's clock, uncertainty and derates. The pair's own ports are left
# unconstrained, so only paths between registers are timed. The slack of
# the paths across the abutment is the skew between the two engines' clock
# pins that the row's tree may leave: setup slack for an east engine clocked
# early, hold slack for one clocked late.

source flow/checks/timing_session.tcl

set corner      [setting TIMING_CORNER]
set development [setting TIMING_DEVELOPMENT 0]
set pair        [require_file [setting TIMING_PAIR_NETLIST]]
set sdc         [require_file constraints/rast_engine_func.sdc]
set path_count  [setting TIMING_PATH_COUNT 10]

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

read_kit_libraries $corner func
read_macro_libraries [setting TIMING_MACRO_LIBS]
read_verilog [require_file [setting TIMING_TILE_NETLIST]]
read_verilog [require_file [setting TIMING_ENGINE_NETLIST]]
read_verilog $pair
link_design rast_pair

set engines {e0 e1}
foreach engine $engines {
  if {[get_cells $engine] eq "" || [get_property [get_cells $engine] ref_name] ne "rast_engine"} {
    error "$pair has no rast_engine instance $engine"
  }
}

set engine_spef [setting TIMING_ENGINE_SPEF]
set tile_spef   [require_file [setting TIMING_TILE_SPEF]]
set engine_parasitics $engine_spef
if {[file exists $engine_spef]} {
  foreach engine $engines {
    read_spef -path $engine $engine_spef
  }
} elseif {$development} {
  set engine_parasitics "none (development run)"
} else {
  error "missing file $engine_spef"
}
set tiles {}
foreach engine $engines {
  foreach cell [get_cells $engine/* -filter "ref_name == rast_tile"] {
    lappend tiles [get_full_name $cell]
    read_spef -path [get_full_name $cell] $tile_spef
  }
}
if {[llength $tiles] != 16} {
  error "expected 16 rast_tile instances under $engines, found [llength $tiles]"
}

# ----------------------------------------------------------------------------
# Constraints: the engine's clock, uncertainty and derates
# ----------------------------------------------------------------------------

# Only these lines of the engine's constraints apply to the pair: they name
# the clock port, which the pair shares, and library cells. Each kind must be
# found, so that a changed file stops the check instead of timing less.
set taken {}
set channel [open $sdc r]
foreach line [split [read $channel] "\n"] {
  foreach {kind pattern} {
    period      {^set period \S+$}
    clock       {^create_clock -name clk -period \$period \[get_ports clk\]$}
    uncertainty {^set_clock_uncertainty -(setup|hold) +\S+ +\[get_clocks clk\]$}
    derate      {^set_timing_derate -(early|late) +\S+ -(cell|net)_delay( \[get_lib_cells \{[^\}]+\}\])?$}
  } {
    if {[regexp $pattern [string trim $line]]} {
      uplevel #0 [string trim $line]
      dict incr taken $kind
    }
  }
}
close $channel
foreach {kind least} {period 1 clock 1 uncertainty 2 derate 4} {
  if {![dict exists $taken $kind] || [dict get $taken $kind] < $least} {
    error "$sdc: fewer than $least '$kind' lines of the expected form"
  }
}
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
foreach side {w e} {
  set_case_analysis 0 [get_ports ${side}_scan_en]
  set_case_analysis 0 [get_ports ${side}_test_mode]
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Drivers without parasitics, other than those of nets that leave an
# engine (below) and, in a development run, the engines' nets and the
# tiles' nets that cross into an engine
set missing 0
set crossing 0
set missing_names {}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set partial ""
foreach line [split [string trim $text] "\n"] {
  if {[regexp {^Found ([0-9]+) (partially )?unannotated drivers\.$} $line -> number partial]} continue
  if {[regexp {^   *\S+$} $line]} continue
  if {![regexp {^ (\S+)$} $line -> name]} {
    error "unparsed line in the parasitic annotation report: $line"
  }
  if {[string match late_buf_* $name] || [get_ports -quiet $name] ne ""} continue
  if {$development && ($partial ne "" || ![regexp {^e[01]/u_tile[0-9]+/} $name])} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "driver $name of the parasitic annotation report not found"
  }
  set net [$pin net]
  if {$net eq "NULL" || $net eq "" || ![llength [sta::net_load_pins $net]]} continue
  # A net that leaves its engine continues at the pair's level with no wire
  # (the pins meet at the common edge or at a port of the pair). The timer
  # lists its driver without parasitics although the engine's SPEF holds
  # the wire inside the engine, so that wire may be left out of the paths
  # across the abutment (not measured). These are counted and reported
  # apart.
  if {[regexp {^(e[01])/} $name -> own]} {
    set leaving 0
    foreach load [sta::net_load_pins $net] {
      if {![string match $own/* [get_full_name $load]]} { set leaving 1 }
    }
    if {$leaving} {
      incr crossing
      continue
    }
  }
  if {$missing < 10} { lappend missing_names $name }
  incr missing
}
set unclocked [unclocked_registers]

# The abutment's pins: the west engine's stream outputs and the east
# engine's credit output
set east_bound [get_pins {e0/str_out_valid e0/str_out_type e0/str_out_data[*]}]
set west_bound [get_pins e1/str_in_credit]
if {[llength $east_bound] < 3 || [llength $west_bound] != 1} {
  error "the abutment's pins were not found on e0 and e1"
}

# A path's slack, startpoint and endpoint, read at once: the timer frees a
# search's paths at the next search
proc worst {side through} {
  set paths [find_timing_paths -path_delay $side -through $through -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    error "no $side path through [llength $through] abutment pins"
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

proc path_row {label found} {
  lassign $found slack start end
  return [format "%-28s %10.1f  %-56s %s" $label $slack $start $end]
}

set rows {}
set worst_setup 1e9
set worst_hold  1e9
foreach {label through} [list "west to east" $east_bound "credit, east to west" $west_bound] {
  set setup [worst max $through]
  set hold  [worst min $through]
  lappend rows [path_row "$label, setup" $setup] [path_row "$label, hold" $hold]
  set worst_setup [expr {min($worst_setup, [lindex $setup 0])}]
  set worst_hold  [expr {min($worst_hold,  [lindex $hold 0])}]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [setting TIMING_REPORT]
report_open $report
report_line "Flat timing of two abutted rast_engine instances with their tiles, mode func, corner $corner"

report_section "Inputs"
report_line [format "%-28s %s" "pair netlist"       $pair]
report_line [format "%-28s %s" "engine netlist"     [setting TIMING_ENGINE_NETLIST]]
report_line [format "%-28s %s" "engine parasitics"  "$engine_parasitics, on [join $engines {, }]"]
report_line [format "%-28s %s" "tile netlist"       [setting TIMING_TILE_NETLIST]]
report_line [format "%-28s %s" "tile parasitics"    "$tile_spef, on [llength $tiles] tiles"]
report_line [format "%-28s %s" "constraints"        "clock, uncertainty and derates of $sdc"]
report_line [format "%-28s %d" "unannotated drivers" $missing]
report_line [format "%-28s %d, listed without parasitics (see the script)" "nets leaving an engine" $crossing]
foreach name $missing_names {
  report_line [format "%-28s %s" "  without parasitics" $name]
}
report_line [format "%-28s %d" "unclocked registers" [llength $unclocked]]
set late [llength [get_cells -quiet late_buf_*]]
report_line [format "%-28s %s" "clock" [expr {$late ? "port clk to e0/clk, and through $late buffers to e1/clk (self-test)" : "port clk to e0/clk and e1/clk, no skew between them"}]]

report_section "Paths across the abutment (slack in ps)"
report_line [format "%-28s %10s  %-56s %s" path slack startpoint endpoint]
foreach row $rows {
  report_line $row
}

report_section "Worst paths of the pair"
foreach side {max min} check {setup hold} {
  foreach path [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1] {
    report_line [path_row $check [list [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]]
  }
}

# Full reports of the worst paths across the abutment beside the summary
report_checks -path_delay max -through [concat $east_bound $west_bound] -format full_clock_expanded \
  -fields {slew cap fanout} > $report.paths
report_checks -path_delay min -through [concat $east_bound $west_bound] -format full_clock_expanded \
  -fields {slew cap fanout} >> $report.paths

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# Setup binds at the slow corner and hold at the fast one, as in the flat
# timing of one engine
if {$corner eq "FF"} {
  set check hold
  set slack $worst_hold
} else {
  set check setup
  set slack $worst_setup
}
set note [expr {$development ? " (development run)" : ""}]
set figure [format "%s across the abutment %.1f ps at %s, limit 0.0 ps" $check $slack $corner]
set failures {}
if {$missing} { lappend failures "$missing drivers without parasitics, limit 0" }
if {[llength $unclocked]} { lappend failures "[llength $unclocked] unclocked registers, limit 0" }
if {$slack < 0} { lappend failures $figure }
if {[llength $failures]} {
  report_close "FAIL [join $failures {; }]$note"
  exit 1
}
report_close "PASS $figure$note"
