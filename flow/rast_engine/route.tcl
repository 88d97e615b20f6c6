# ============================================================================
# route.tcl : engine global route with bounded repair, detailed route
# ============================================================================

source flow/common.tcl

set clock_tree_built 1

proc global_route_incremental {report} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

if {$::env(ROUTE_STEP) eq "global"} {
  open_stage $::env(BUILD)/5_cts.odb
  read_constraints

  # Repeaters for the nets that cross the tile array, legalised in their
  # windows before the first route
  source flow/rast_engine/array_repeaters.tcl
  array_repeaters $::env(ARRAY_REPEATER_BUFFER)
  detailed_placement
  array_repeaters_placed

  foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  pin_access
  global_route \
    -congestion_report_file $::env(BUILD)/6_1_groute_congestion.rpt \
    -verbose
  estimate_parasitics -global_routing
  report_stage $::env(BUILD)/6_1_groute_before_repair.rpt

  # Repair with global-route parasitics
  repair_design_free
  global_route_incremental $::env(BUILD)/6_1_groute_congestion_design.rpt
  estimate_parasitics -global_routing

  # Repair is bounded: the clock gates' enables and the long leaf wires
  # leave paths that sizing cannot close, and an unbounded pass spent 25
  # minutes on them after the tree.
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 \
    -max_iterations $::env(ROUTE_SETUP_ITERATIONS) -verbose

  puts "setup repair ended [clock format [clock seconds] -format %T]"

  # Hold repair, shift paths too with the enables free. With global-route
  # parasitics each move reroutes its nets: in run 11 a round took about
  # 4 s, and 1,710 endpoints would have taken two hours. The bulk therefore
  # runs on placement parasitics, with the clock wires on the layer that the
  # tree was built for, and a bounded pass on global-route parasitics
  # follows.
  # The router's incremental mode is open during that pass, so that it
  # learns the new buffers' nets: legalising them outside it crashed in
  # run 13's second start (signal 11 in GlobalRouter::addDirtyNet).
  unset_case_analysis [get_ports {scan_en test_mode}]
  global_route -start_incremental
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) \
    -max_iterations $::env(ROUTE_HOLD_ITERATIONS) -verbose
  puts "hold repair on placement parasitics ended [clock format [clock seconds] -format %T]"
  detailed_placement
  global_route -end_incremental \
    -congestion_report_file $::env(BUILD)/6_1_groute_congestion_hold.rpt
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) \
    -max_iterations $::env(ROUTE_HOLD_GR_ITERATIONS) -verbose
  puts "hold repair on global-route parasitics ended [clock format [clock seconds] -format %T]"
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  global_route_incremental $::env(BUILD)/6_1_groute_congestion_timing.rpt

  check_placement -verbose
  global_connect

  estimate_parasitics -global_routing
  report_stage $::env(BUILD)/6_1_groute.rpt
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
    > $::env(BUILD)/6_1_groute_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 5 \
    > $::env(BUILD)/6_1_groute_hold.rpt
  write_db $::env(BUILD)/6_1_groute.odb
  exit
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The routing layers come from open_stage: M2 to M7 for signals, M4 to M7
# for clocks, with the M7 corridors blocked in the database
open_stage $::env(BUILD)/6_1_groute.odb

detailed_route \
  -output_drc           $::env(BUILD)/6_route_drc.rpt \
  -droute_end_iter      $::env(ROUTE_END_ITERATION) \
  -drc_report_iter_step 10 \
  -verbose              1

check_antennas -report_file $::env(BUILD)/6_route_antennas.rpt
report_design_area

write_db $::env(BUILD)/6_route.odb
