# ============================================================================
# place.tcl : global placement, repair and legal placement
# ============================================================================

source flow/common.tcl

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

if {$::env(PLACE_STEP) eq "global"} {
  open_stage $::env(BUILD)/3_pdn.odb
  read_constraints

  # Synthesis buffers go, since placement-aware repair rebuilds what is needed
  remove_buffers
  buffer_ports -inputs -outputs

  global_placement \
    -timing_driven \
    -routability_driven \
    -density $::env(PLACE_DENSITY)

  # New and resized cells join the supplies
  global_connect

  estimate_parasitics -placement
  report_stage $::env(BUILD)/4_1_global.rpt
  write_db $::env(BUILD)/4_1_global.odb
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

open_stage $::env(BUILD)/4_1_global.odb
read_constraints
estimate_parasitics -placement

repair_design_free
repair_timing -setup -repair_tns 100

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement

# Legalization moves cells out of the channels and halos, some by tens of
# microns, so the design is repaired once more on legal positions
estimate_parasitics -placement
repair_design_free
repair_timing -setup -repair_tns 100
detailed_placement

optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage $::env(BUILD)/4_place.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
  > $::env(BUILD)/4_place_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 \
  > $::env(BUILD)/4_place_hold.rpt

write_db $::env(BUILD)/4_place.odb
