# ============================================================================
# timing_session.tcl : libraries, netlists and reports for timing checks
# ============================================================================

source flow/common.tcl

# ----------------------------------------------------------------------------
# Settings and inputs
# ----------------------------------------------------------------------------

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "setting $name is not given"
  }
  return $default
}

proc require_file {path} {
  if {![file isfile $path] || ![file readable $path]} {
    error "missing file $path"
  }
  return $path
}

proc corner_name {tag} {
  dict for {name known} $::corner_files {
    if {$known eq $tag} {
      return $name
    }
  }
  error "unknown corner $tag, expected one of [dict values $::corner_files]"
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The kit's clock gates have a falling-only arc from CLK to GCLK under the
# condition ENA + !ENA * SE. With SE held at 1 by the shift mode, this
# timer takes that true condition to disable the gate's one unconditional
# arc, which alone carries the rising edge, and every gated register goes
# unclocked. Shift-mode sessions read a copy of the sequential libraries
# without that condition, so the falling arc is unconditional as well.
proc open_gate_library {file} {
  set directory [file join [setting TIMING_OUT build/checks] liberty]
  file mkdir $directory
  set copy [file join $directory [file tail $file]]
  set channel [open [require_file $file] r]
  set text [read $channel]
  close $channel
  set count [regsub -all {(timing_type : combinational_fall;\s*\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*\n} $text {\1} text]
  set gates [regexp -all {cell \(ICGx} $text]
  if {$gates == 0 || $count != $gates} {
    error "$file: $count clock-gate arcs changed for $gates clock gates"
  }
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  return $copy
}

# The platform's warning suppressions need OpenROAD, so sta prints them
proc read_kit_libraries {tag {mode func}} {
  if {[info commands suppress_message] ne ""} {
    source $::platform_dir/liberty_suppressions.tcl
  }
  foreach file [liberty_files [corner_name $tag]] {
    if {$mode eq "shift" && [string match *_SEQ_* [file tail $file]]} {
      set file [open_gate_library $file]
    }
    read_liberty [require_file $file]
  }
}

# The SRAMs have a typical view only, which serves every corner
proc read_macro_libraries {files} {
  foreach file $files {
    read_liberty [require_file $file]
  }
}

# ----------------------------------------------------------------------------
# Engine with its tiles as netlists
# ----------------------------------------------------------------------------

proc tile_instances {} {
  set names {}
  foreach cell [get_cells * -filter "ref_name == rast_tile"] {
    lappend names [get_full_name $cell]
  }
  return [lsort -dictionary $names]
}

# The engine's own parasitics may be left out only in a development run on
# a placed netlist, and the report says so.
proc read_flat_engine {engine_netlist engine_spef tile_netlist tile_spef development} {
  read_verilog [require_file $tile_netlist]
  read_verilog [require_file $engine_netlist]
  link_design rast_engine

  set tiles [tile_instances]
  if {[llength $tiles] != 8} {
    error "expected 8 rast_tile instances in $engine_netlist, found [llength $tiles]"
  }

  set engine_parasitics $engine_spef
  if {[file exists $engine_spef]} {
    read_spef [require_file $engine_spef]
  } elseif {$development} {
    set engine_parasitics "none (development run)"
  } else {
    error "missing file $engine_spef"
  }
  require_file $tile_spef
  foreach tile $tiles {
    read_spef -path $tile $tile_spef
  }
  return $engine_parasitics
}

# Drivers of loaded nets without parasitics, from the timer's own list, in
# which a partly annotated driver is followed by its loads, indented twice.
# In a development run the engine's nets are exempt, and so are the tiles'
# nets that cross into the engine.
proc unannotated_drivers {development} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]

  set listed  0
  set found   0
  set count   0
  set partial ""
  foreach line [split [string trim $text] "\n"] {
    if {[regexp {^Found ([0-9]+) (partially )?unannotated drivers\.$} $line -> number partial]} {
      incr found $number
      continue
    }
    if {[regexp {^   *\S+$} $line]} continue
    if {![regexp {^ (\S+)$} $line -> name]} {
      error "unparsed line in the parasitic annotation report: $line"
    }
    incr listed
    if {$development && ($partial ne "" || ![string match u_tile*/* $name])} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "driver $name of the parasitic annotation report not found"
    }
    set net [$pin net]
    if {$net eq "NULL" || $net eq "" || ![llength [sta::net_load_pins $net]]} continue
    incr count
  }
  if {$listed != $found} {
    error "the parasitic annotation report lists $listed drivers of $found"
  }
  return $count
}

# Register clock pins that no clock edge reaches; clock gates are part of
# the tree and left out
proc unclocked_registers {} {
  set names {}
  foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {[get_property $pin arrival_max_rise] in {INF -INF ""}} {
      lappend names [get_full_name $pin]
    }
  }
  return $names
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc report_open {path} {
  file mkdir [file dirname $path]
  file delete -force $path
  set ::report_path    $path
  set ::report_channel [open $path.partial w]
}

proc report_line {text} {
  puts $::report_channel $text
}

proc report_section {title} {
  puts $::report_channel ""
  puts $::report_channel "# $title"
}

# The report appears under its name only once its verdict line is written
proc report_close {verdict} {
  puts $::report_channel ""
  puts $::report_channel $verdict
  close $::report_channel
  file rename -force $::report_path.partial $::report_path
}
