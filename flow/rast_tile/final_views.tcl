# ============================================================================
# final_views.tcl : abstract and timing views of the routed tile
# ============================================================================

source flow/common.tcl
source flow/block_lef.tcl
source flow/timing_views.tcl

set view   $::env(VIEW)
set final  $::env(BUILD)/6_final
set folder $::env(BUILD)/6_views
file mkdir $folder

# Abstract
if {$view eq "lef"} {
  set_thread_count $::env(THREADS)
  read_db $final.odb
  write_block_lef $folder/$::env(TOP).lef
  exit
}

# One corner a session, since a view written with several corners loaded
# takes the slow corner's clock-to-output. The constraints leave the driver
# off the clock port, which write_timing_model would count into every arc,
# and the clock is propagated from its port, so that the port delays count
# from there.
set tag [dict get $corner_files $view]
open_stage $final.odb [list $view]
read_spef $final.spef

set timing_view 1
read_constraints
set_propagated_clock [all_clocks]

write_timing_views $::env(TOP)_$tag $::env(TOP) $folder
