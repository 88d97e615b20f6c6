# ============================================================================
# final_views.tcl : abstract and timing views of the routed engine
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

# One corner a session, since a view written with several corners loaded
# takes the slow corner's clock-to-output. The constraints put a driver on
# every input. write_timing_model counts a port's driver into the arcs from
# that port (str_in_data[18]'s arcs at SS moved by 37.8 and 33.9 ps without
# it, where flat timing gives a port's driver 7.6 ps at 6.1 fF), and the
# level above drives the port again: run 17's views came out 23.9 ps
# pessimistic in setup and 38.6 ps optimistic in hold against flat timing.
# Without a driver the first cells see an ideal edge, and a scratch view of
# run 17 came out 14.1 ps optimistic in setup. The drivers are therefore
# left out and every data input takes VIEW_INPUT_TRANSITION, the slew that
# the constraints' BUFx4 gives a port's load (6.8 and 15.8 ps at two of run
# 17's stream ports): with 15 ps that view came within 8.5 ps in setup and
# 7.4 ps in hold at SS. The clock is propagated from its port, so that the
# port delays count from there.
set tag [dict get $corner_files $view]
open_stage $final.odb [list $view]
read_spef $final.spef

rename set_driving_cell set_driving_cell_ports
proc set_driving_cell {args} {}

set timing_view 1
read_constraints
set_propagated_clock [all_clocks]
set_input_transition $::env(VIEW_INPUT_TRANSITION) [all_inputs -no_clocks]

rename set_driving_cell {}
rename set_driving_cell_ports set_driving_cell

write_timing_views $::env(TOP)_$tag $::env(TOP) $folder
