# ============================================================================
# min_views.tcl : hardened blocks' min views after their max views
# ============================================================================

# A routed block's view comes with NAME_min.lib, its min clock-to-output,
# listed in MACRO_MIN_LIBS. Each is read with -min, for the same corner,
# right after its max view. read_liberty itself is wrapped, so that
# common.tcl, which every earlier stage reads, stays as it is.
set min_views {}
if {[info exists ::env(MACRO_MIN_LIBS)]} {
  set min_views $::env(MACRO_MIN_LIBS)
}

set max_views {}
foreach corner [dict keys $corner_files] {
  if {[info exists ::env(MACRO_LIBS_$corner)]} {
    lappend max_views {*}$::env(MACRO_LIBS_$corner)
  }
}
foreach file $min_views {
  if {[string map {_min.lib .lib} $file] ni $max_views} {
    utl::error FLW 75 "Min view $file has no max view in MACRO_LIBS_<corner>"
  }
}

if {[llength $min_views] && [info commands sta_read_liberty] eq ""} {
  rename read_liberty sta_read_liberty
  proc read_liberty {args} {
    sta_read_liberty {*}$args
    set file [lindex $args end]
    set min_file [file rootname $file]_min.lib
    if {"-min" ni $args && "-max" ni $args && $min_file in $::min_views} {
      sta_read_liberty -min {*}[lrange $args 0 end-1] $min_file
    }
  }
}
