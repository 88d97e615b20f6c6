# ============================================================================
# handoff_sdc.tcl : a mode's constraints at one corner, for the hand-off
# ============================================================================
#
# The committed constraints count the port budgets from the register nearest
# the mean clock arrival, which the sign-off's SDC helper finds in the
# session that reads them. That helper is part of the sign-off installation,
# which chip integration does not have. This session (OpenSTA) reads the
# final layout at one corner as the sign-off reads it (the level's netlist
# and parasitics; the engine with the tile's Liberty view of the corner),
# sources the mode's constraints with the clock tree built, and writes them
# again with the register that the helper chose named in place of the
# helper, so that the file stands alone. The sign-off reads one corner a
# session and may choose another register at another corner, so each corner
# has a file of its own.
#
# HANDOFF_STEP = write writes the file and the port slacks of the session
# (HANDOFF_SLACKS); HANDOFF_STEP = compare reads the written file alone in a
# new session, with the helper's procedures made to fail, and fails unless
# every port's setup and hold slack equals the first session's.

source flow/checks/timing_session.tcl

set level   [setting HANDOFF_LEVEL]
set corner  [setting HANDOFF_CORNER]
set mode    [setting HANDOFF_MODE]
set sdcs    [setting HANDOFF_SDC]
set out     [setting HANDOFF_OUT]
set tag     [dict get $corner_files $corner]
set header  [split [setting HANDOFF_HEADER] "|"]
set step    [setting HANDOFF_STEP]
set slacks  [setting HANDOFF_SLACKS]

# ----------------------------------------------------------------------------
# The layout at this corner
# ----------------------------------------------------------------------------

read_kit_libraries $tag $mode
set macro_libs [expr {[info exists ::env(HANDOFF_MACRO_LIBS)] ? $::env(HANDOFF_MACRO_LIBS) : ""}]
read_macro_libraries [string map [list @CORNER@ $tag] $macro_libs]
read_verilog [require_file [setting HANDOFF_NETLIST]]
link_design $level
read_spef [require_file [setting HANDOFF_SPEF]]

# Every port's setup and hold slack at both edges, in ps
proc port_slacks {} {
  set found {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    foreach side {max min} {
      foreach edge {rise fall} {
        dict set found "[get_full_name $port] $side $edge" [get_property $port slack_${side}_$edge]
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# The written file alone
# ----------------------------------------------------------------------------

if {$step eq "compare"} {
  foreach name {at_mean_arrival mean_clock_arrival} {
    proc $name {args} "error {$name called: the hand-off SDC still needs the sign-off's helper}"
  }
  set channel [open [require_file $out] r]
  set written [read $channel]
  close $channel
  foreach word {sdc.tcl at_mean_arrival mean_clock_arrival ::clock_arrival} {
    if {[string first $word $written] >= 0} {
      error "$out still names the sign-off's helper ($word)"
    }
  }
  uplevel #0 [list source $out]
  set channel [open [require_file $slacks] r]
  set expected [read $channel]
  close $channel
  set found [port_slacks]
  if {[dict size $found] != [dict size $expected] || ![dict size $found]} {
    error "$out: [dict size $found] port slacks against [dict size $expected] from the constraints with the helper"
  }
  set differ 0
  set timed 0
  dict for {key value} $expected {
    set now [dict get $found $key]
    if {[string is double -strict $value]} { incr timed }
    if {$now eq $value} continue
    if {[string is double -strict $now] && [string is double -strict $value] && abs($now - $value) < 0.01} continue
    if {$differ < 5} { puts "handoff_sdc: $key: $now ps, with the helper $value ps" }
    incr differ
  }
  if {$differ} {
    error "$out: $differ of [dict size $expected] port slacks differ from the constraints with the helper"
  }
  if {!$timed} {
    error "$out: no port slack is a number"
  }
  puts "handoff_sdc: $out alone gives the same $timed port slacks ([dict size $expected] listed)"
  exit 0
}
if {$step ne "write"} {
  error "HANDOFF_STEP is $step, expected write or compare"
}

# ----------------------------------------------------------------------------
# The constraints, with the helper's choice of register
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
foreach file $sdcs {
  uplevel #0 [list source [require_file $file]]
}
if {![info exists ::outside]} {
  error "$sdcs set no variable 'outside' for the port budgets"
}
set words $::outside
if {[llength $words] != 4 || [lindex $words 0] ne "-clock" || [lindex $words 2] ne "-reference_pin"} {
  error "the port budgets' reference is '$words', not a clock and a register pin: is the clock tree in [setting HANDOFF_NETLIST]?"
}
set clock     [lindex $words 1]
set reference [get_full_name [lindex $words 3]]
set mean      [mean_clock_arrival $clock $tag]
# The helper's latency of a register is midway between its early and late
# arrival
set late    [get_property [get_pins $reference] arrival_max_rise]
set early   [get_property [get_pins $reference] arrival_min_rise]
if {![string is double -strict $mean] || ![string is double -strict $late] || ![string is double -strict $early]} {
  error "no clock arrival at $reference (mean '$mean', register '$early' to '$late')"
}
set arrival [expr {($early + $late) / 2.0}]

# ----------------------------------------------------------------------------
# The constraints again, standing alone
# ----------------------------------------------------------------------------

# The helper also propagates every clock that is not virtual
set propagated {}
foreach one [all_clocks] {
  if {![$one is_virtual]} { lappend propagated [get_name $one] }
}
set replacement [list \
  "# The port budgets count from the register nearest the mean clock arrival" \
  "# of the final layout at $corner ($tag), midway between early and late:" \
  "# mean [format %.1f $mean] ps, this register [format %.1f $arrival] ps." \
  "# It was found when this file was written, in place of the helper that the" \
  "# sign-off's session uses to find it, and which also propagates the clocks." \
  "set_propagated_clock \[get_clocks {$propagated}\]" \
  "set outside \[list -clock $clock -reference_pin \[get_pins {$reference}\]\]"]

set lines $header
set helpers 0
set budgets 0
foreach file $sdcs {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  foreach line [split [string trimright $text "\n"] "\n"] {
    if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
      incr helpers
      continue
    }
    if {[regexp {^\s*set\s+outside\s+\[at_mean_arrival\s+(\S+)\]\s*$} $line -> named]} {
      if {$named ne $clock} {
        error "$file: at_mean_arrival of $named, the session's reference clock is $clock"
      }
      incr budgets
      lappend lines {*}$replacement
      continue
    }
    if {[string match *at_mean_arrival* $line] || [string match *mean_clock_arrival* $line] || [string match */sdc.tcl* $line]} {
      error "$file: a use of the sign-off's helper that this script does not replace: $line"
    }
    lappend lines $line
  }
}
if {$helpers != 1 || $budgets != 1} {
  error "$sdcs: $helpers lines source the helper and $budgets set the budgets' reference, expected one of each"
}

file mkdir [file dirname $out]
set channel [open $out.partial w]
puts $channel [join $lines "\n"]
close $channel
file rename -force $out.partial $out
set channel [open $slacks w]
puts $channel [port_slacks]
close $channel
puts "handoff_sdc: $level $mode $tag, reference $reference ([format %.1f $arrival] ps, mean [format %.1f $mean] ps)"
