# ============================================================================
# final_views.tcl : abstract and timing views of a hardened block
# ============================================================================
#
# VIEW_STAGE final: the routed block, with its extracted parasitics.
# VIEW_STAGE groute: the block after its clock tree and global route, with
# placement parasitics and the clock wires at the resistance of the layer
# that the tree was built for. A top is placed, clocked and routed against
# these early views and closes against the final ones from its ECO on, so
# the abstract must be the same in both (the top's ECO compares them).

source flow/common.tcl
source flow/block_lef.tcl

set view  $::env(VIEW)
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]
switch $stage {
  final  { set database $::env(BUILD)/6_final.odb;    set folder $::env(BUILD)/6_views }
  groute { set database $::env(BUILD)/6_1_groute.odb; set folder $::env(BUILD)/6_1_views }
  default { utl::error FLW 60 "Unknown view stage $stage" }
}
file mkdir $folder

if {$view eq "lef"} {
  set_thread_count $::env(THREADS)
  read_db $database
  write_block_lef $folder/$::env(TOP).lef
  exit
}

# One corner a session, since a view written with several corners loaded
# takes the slow corner's clock-to-output. The constraints leave the driver
# off the clock port, which write_timing_model would count into every arc.
set tag [dict get $corner_files $view]
open_stage $database [list $view]
if {$stage eq "final"} {
  read_spef $::env(BUILD)/6_final.spef
} else {
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  estimate_parasitics -placement
}

set timing_view      1
set clock_tree_built 1
read_constraints

write_timing_model \
  -library_name $::env(TOP)_$tag \
  -cell_name    $::env(TOP) \
  $folder/$::env(TOP)_$tag.lib
