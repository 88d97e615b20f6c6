# ============================================================================
# views.tcl : abstract and timing views of a hardened block
# ============================================================================

source flow/common.tcl
source flow/block_lef.tcl

# One corner a session, since a view written with several corners loaded
# takes the slow corner's clock-to-output.
set view $::env(VIEW)

if {$view eq "lef"} {
  set_thread_count $::env(THREADS)
  read_db $::env(BUILD)/4_place.odb
  write_block_lef $::env(BUILD)/$::env(TOP).lef
  exit
}

set tag [dict get $corner_files $view]
open_stage $::env(BUILD)/4_place.odb [list $view]
set timing_view 1
read_constraints
estimate_parasitics -placement

write_timing_model \
  -library_name $::env(TOP)_$tag \
  -cell_name    $::env(TOP) \
  $::env(BUILD)/$::env(TOP)_$tag.lib
