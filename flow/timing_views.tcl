# ============================================================================
# timing_views.tcl : Liberty views of a routed block, max and min
# ============================================================================

# write_timing_model sets the derates aside and gives each clock-to-output
# arc its max value only. The level above derates a block's delay arcs but
# not its check arcs, so the setup and hold arcs written here carry the
# derates' share of each input's requirement, and a second library
# (NAME_min) holds the min clock-to-output, to be read with read_liberty
# -min. The share is taken from the input ports' slacks, so the port delays
# must count from the clock port, without a reference pin.

# A slack or arrival that a path gives, neither missing nor infinite
proc is_time {value} {
  return [expr {[string is double -strict $value] && ![string match -nocase *inf* $value]}]
}

proc input_slacks {} {
  set slacks {}
  foreach port [all_inputs -no_clocks] {
    foreach side {max min} {
      foreach edge {rise fall} {
        dict set slacks [get_full_name $port] $side $edge [get_property $port slack_${side}_$edge]
      }
    }
  }
  return $slacks
}

proc write_timing_views {library cell folder} {
  set max_file $folder/$library.lib
  set min_file $folder/${library}_min.lib
  write_timing_model -library_name $library -cell_name $cell $max_file.model

  # Derates' share of each setup and hold requirement
  set derated [input_slacks]
  unset_timing_derate
  set plain [input_slacks]

  # Min less max clock-to-output
  set lead {}
  foreach port [all_outputs] {
    set pin [sta::get_port_pin $port]
    foreach edge {rise fall} {
      set min [get_property $pin arrival_min_$edge]
      set max [get_property $pin arrival_max_$edge]
      if {[is_time $min] && [is_time $max]} {
        dict set lead [get_full_name $port] $edge [expr {$min - $max}]
      }
    }
  }

  # Both libraries from the written one. Any other arc type would reach
  # the min library at its max value, so it stops the view.
  set input    [open $max_file.model]
  set max_view [open $max_file w]
  set min_view [open $min_file w]
  set pin      ""
  set type     ""
  set table    ""
  set checks   0
  set outputs  0
  set widest   0.0
  set earliest 0.0
  while {[gets $input line] >= 0} {
    if {[regexp {^library \((\S+)\) \{$} $line -> name]} {
      puts $max_view $line
      puts $min_view "library (${name}_min) \{"
      continue
    }
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {^\s*timing\(\) \{$} $line]} {
      set type ""
    }
    if {[regexp {^\s*timing_type : (\w+);} $line -> type]
        && $type ni {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path}} {
      utl::error FLW 73 "Arc type $type at $pin has no rule for its views"
    }
    regexp {^\s*(\w+)\(\w*\) \{$} $line -> table
    if {![regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head numbers tail]} {
      puts $max_view $line
      puts $min_view $line
      continue
    }

    set max_line $line
    set min_line $line
    if {$type in {setup_rising hold_rising} && [regexp {^(rise|fall)_constraint$} $table -> edge]} {
      set side [expr {$type eq "setup_rising" ? "max" : "min"}]
      set before [expr {[dict exists $plain $pin $side $edge] ? [dict get $plain $pin $side $edge] : ""}]
      set after  [expr {[dict exists $derated $pin $side $edge] ? [dict get $derated $pin $side $edge] : ""}]
      if {![is_time $before] || ![is_time $after]} {
        utl::error FLW 70 "No $side slack at input $pin for its $type arc"
      }
      set shift [expr {$before - $after}]
      set widest [expr {max($widest, abs($shift))}]
      set values {}
      foreach value [split $numbers ","] {
        lappend values [format %.5f [expr {$value + $shift}]]
      }
      set max_line $head[join $values ","]$tail
      set min_line $max_line
      incr checks
    } elseif {$type eq "rising_edge" && [regexp {^cell_(rise|fall)$} $table -> edge]} {
      if {![dict exists $lead $pin $edge]} {
        utl::error FLW 71 "No clock-to-output arrival at output $pin for its min view"
      }
      set shift [dict get $lead $pin $edge]
      set earliest [expr {max($earliest, -$shift)}]
      set values {}
      foreach value [split $numbers ","] {
        lappend values [format %.5f [expr {$value + $shift}]]
      }
      set min_line $head[join $values ","]$tail
      incr outputs
    }
    puts $max_view $max_line
    puts $min_view $min_line
  }
  close $input
  close $max_view
  close $min_view
  file delete $max_file.model
  if {!$checks || !$outputs} {
    utl::error FLW 74 "Views of $cell: $checks check tables and $outputs clock-to-output tables changed"
  }
  utl::info FLW 72 [format "Views: %d check tables moved by up to %.1f ps, %d clock-to-output tables up to %.1f ps earlier in the min view" \
    $checks $widest $outputs $earliest]
}
