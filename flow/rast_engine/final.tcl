# ============================================================================
# final.tcl : engine fill, database, DEF, merged GDS, netlist, parasitics
# ============================================================================

source flow/common.tcl
source flow/min_views.tcl

open_stage $::env(BUILD)/$::env(FINAL_SOURCE).odb
set final $::env(BUILD)/6_final

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only: decap cells placed after routing can break spacing to
# the wires already there.
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# global_connect skips a cell marked dont_touch (ODB-0383), and the ECO's
# clock balance marks its delay buffers as it makes them: in run 17 nineteen
# of them came to this stage with their supply pins on no net. The marks are
# lifted around the connection, and every cell's supply pins must then be
# on a net.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
set open {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open]} {
  utl::error FLW 97 "[llength $open] supply pins on no net, the first [lindex $open 0]"
}
utl::info FLW 98 "Supply pins: all on their nets, [llength $held] dont_touch cells connected with the rest"

source flow/rast_engine/routed_nets.tcl
routed_nets

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------

# The DEF and the database are written before extraction, which drops the
# router's patches.
write_db  $final.odb
write_def $final.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match FILLER* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $final.v

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The technology file names its LEFs relative to the DEF's folder, or the
# stream loses its vias with only a warning. The tile's GDS is merged in;
# the kit's SRAM models have no layout, so their cells stay empty.
set gds_files {}
foreach flavour $flavours {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
# Each block's via cells take the block's name first (see macro_gds.py)
foreach file $::env(MACRO_GDS) {
  set renamed $::env(BUILD)/6_final_macro_[file tail [file dirname $file]].gds
  exec klayout -zz \
    -rd in_file=$file \
    -rd out_file=$renamed \
    -r flow/rast_engine/macro_gds.py >@ stdout 2>@ stderr
  lappend gds_files $renamed
}

exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template      $platform_dir/KLayout/asap7.lyt \
  --output        $final.lyt \
  --lef-files     $tech_lef {*}[cell_lefs] {*}$::env(MACRO_LEFS) \
  --reference-dir $::env(BUILD) >@ stdout 2>@ stderr
exec klayout -zz \
  -rd design_name=$::env(TOP) \
  -rd in_def=$final.def \
  -rd in_files=[join $gds_files " "] \
  -rd seal_file= \
  -rd out_file=$final.gds \
  -rd tech_file=$final.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# ----------------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $final.spef
}

set clock_tree_built 1
read_constraints

report_stage $final.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
  > ${final}_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 \
  > ${final}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > ${final}_electrical.rpt

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

exec klayout -zz \
  -rd def=$final.def \
  -rd lefs=[join [lmap lef [concat $tech_lef [cell_lefs] $::env(MACRO_LEFS)] {file normalize $lef}] " "] \
  -rd png=$final.png \
  -rd width=1600 \
  -r flow/picture.py >@ stdout 2>@ stderr
