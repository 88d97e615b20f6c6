# ============================================================================
# flat_views.tcl : engine timing views from the flat hierarchy
# ============================================================================
#
# The engine's Liberty views, one corner a session, from the engine's final
# netlist with each tile as its routed netlist and parasitics, in place of
# the tile's views. The tile's views give a clock-to-output that depends on
# the output load alone, and the engine's tile clock pins slew 22 to 74 ps
# at SS: written over the tile's views, run 22's SS view gave the scan
# outputs of tile 7 (74 ps at its clock pin) a clock-to-output 10.8 ps
# earlier than flat timing. Run in OpenSTA (the flat netlist has no
# database), with the netlist loader of the project's timing checks.

source flow/checks/timing_session.tcl
source flow/timing_views.tcl

# OpenROAD's message procedures, for the views' own script
if {[info commands utl::error] eq ""} {
  namespace eval utl {
    proc error {tool id message} {
      ::error [format "\[ERROR %s-%04d\] %s" $tool $id $message]
    }
    proc info {tool id message} {
      puts [format "\[INFO %s-%04d\] %s" $tool $id $message]
    }
  }
}

set view   [setting VIEW]
set tag    [dict get $corner_files $view]
set folder [setting BUILD]/6_views
file mkdir $folder

read_kit_libraries $tag
read_macro_libraries [setting VIEW_SRAM_LIBS]
read_flat_engine [setting BUILD]/6_final.v [setting BUILD]/6_final.spef \
  [setting VIEW_TILE_NETLIST] [setting VIEW_TILE_SPEF] 0
set missing [unannotated_drivers 0]
if {$missing != 0} {
  utl::error FLW 75 "Views: $missing drivers without parasitics"
}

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
rename set_driving_cell set_driving_cell_ports
proc set_driving_cell {args} {}

set timing_view 1
read_constraints
set_propagated_clock [all_clocks]
set_input_transition [setting VIEW_INPUT_TRANSITION] [all_inputs -no_clocks]

rename set_driving_cell {}
rename set_driving_cell_ports set_driving_cell

write_timing_views [setting TOP]_$tag [setting TOP] $folder
