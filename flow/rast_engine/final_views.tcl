# ============================================================================
# final_views.tcl : abstract of the routed engine
# ============================================================================

source flow/common.tcl
source flow/min_views.tcl
source flow/timing_views.tcl

set view    $::env(VIEW)
set final   $::env(BUILD)/6_final
set folder  $::env(BUILD)/6_views
file mkdir $folder

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Every occupied layer is blocked whole, except M7: its corridors over the
# tile columns stay open for the cluster's buses, so the M7 blockage is cut
# into the strips between them.
if {$view eq "lef"} {
  set_thread_count $::env(THREADS)
  read_db $final.odb
  set lef $folder/$::env(TOP).lef
  write_abstract_lef -bloat_occupied_layers $lef.full

  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set corridors {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M7"} continue
    lappend corridors [list [$box xMin] [$box xMax]]
  }
  set strips {}
  set left [$die xMin]
  foreach corridor [lsort -integer -index 0 $corridors] {
    lassign $corridor start end
    if {$start > $left} {
      lappend strips [list $left $start]
    }
    set left $end
  }
  if {$left < [$die xMax]} {
    lappend strips [list $left [$die xMax]]
  }

  set input  [open $lef.full]
  set output [open $lef w]
  set in_obstruction 0
  set layer {}
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      puts $output $line
      if {$layer eq "M7"} {
        foreach strip $strips {
          lassign $strip x1 x2
          puts $output [format "     RECT  %.3f %.3f %.3f %.3f ;" \
            [expr {double($x1) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
            [expr {double($x2) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
        }
      }
      continue
    } elseif {$in_obstruction && $layer eq "M7" && [regexp {^\s*RECT} $line]} {
      continue
    }
    puts $output $line
  }
  close $input
  close $output
  file delete $lef.full
  utl::info FLW 50 "Views: M7 blocked in [llength $strips] strips around [llength $corridors] corridors"
  exit
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The timing views come from the flat hierarchy (flow/rast_engine/flat_views.tcl)
utl::error FLW 76 "Views: VIEW $view is not the abstract; the timing views are written by flat_views.tcl"
