# ============================================================================
# cts.tcl : clock tree, then timing repair against it
# ============================================================================

source flow/common.tcl

open_stage $::env(BUILD)/5_1_scan.odb
read_constraints

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um. The tree is routed on the
# upper layers, so it is built and timed with the resistance of one of them.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement

# One level of sink clusters under each gate keeps the gated branches
# shallow, so the free branches need less padding to meet them. Dummy loads
# are left out, since the tree builder takes them from any flavour.
configure_cts_characterization -max_slew [expr {$::env(CTS_MAX_SLEW) * 1e-12}]
clock_tree_synthesis \
  -buf_list                     $::env(CTS_BUFFERS) \
  -root_buf                     $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable \
  -sink_clustering_size         $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -sink_clustering_levels       1 \
  -dont_use_dummy_load \
  -repair_clock_nets

detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------

set clock_tree_built 1
read_constraints
estimate_parasitics -placement

report_cts -out_file $::env(BUILD)/5_cts_tree.rpt
report_stage $::env(BUILD)/5_cts_before_repair.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design_free
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose

# Shift paths (each flop's scan input from the flop before it) are timed
# only with the enables free, so hold is repaired that way. The test mode
# must be free too, because a clock gate whose test enable is held at 1
# passes no edge in the timer.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
report_stage $::env(BUILD)/5_cts_scan_paths.rpt
set_case_analysis 0 [get_ports {scan_en test_mode}]

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report  $::env(BUILD)/5_cts_clock.rpt
set channel [open $report w]
foreach corner {slow fast} {
  puts $channel [format "%-24s %.1f ps" "mean_latency_$corner" [mean_clock_arrival clk $corner]]
}
close $channel
report_clock_latency -scenes slow >> $report
report_clock_latency -scenes fast >> $report
report_clock_skew -setup -scenes slow >> $report
report_clock_skew -hold  -scenes fast >> $report

report_stage $::env(BUILD)/5_cts.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
  > $::env(BUILD)/5_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 \
  > $::env(BUILD)/5_cts_hold.rpt

write_db $::env(BUILD)/5_cts.odb
