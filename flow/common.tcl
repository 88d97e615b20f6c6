# ============================================================================
# common.tcl : kit libraries, corners and shared stage helpers
# ============================================================================

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set tech_lef     $platform_dir/lef/asap7_tech_1x_201209.lef

# Threshold flavours in use: LVT for most cells, SLVT for the resizer on
# critical paths, RVT for the clock gate and the port driver of the SDC.
set flavours {L SL R}

set corner_files {slow SS typical TT fast FF}

proc cell_lefs {} {
  global platform_dir flavours
  set files {}
  foreach flavour $flavours {
    lappend files $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  return $files
}

proc liberty_files {corner {use {}}} {
  global lib_dir corner_files flavours
  if {![llength $use]} {
    set use $flavours
  }
  set tag [dict get $corner_files $corner]
  set files {}
  foreach flavour $use {
    set vt ${flavour}VT
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  return $files
}

# The platform keeps the fractional-drive cells out to ease routing.
# DFFHQx4 has no scan twin, and the other flops have no place in a design
# of rising-edge scan flops with synchronous resets.
set dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  ICG*
  DFFHQx4_*
  DFFLQ*
  DFFASRHQN*
  DHLx*
  DLLx*
}

# ----------------------------------------------------------------------------
# OpenROAD sessions
# ----------------------------------------------------------------------------

# Kit cells, then the SRAMs and hardened blocks that a level names in
# MACRO_LIBS_<corner>
proc corner_libraries {corner} {
  set files [liberty_files $corner]
  if {[info exists ::env(MACRO_LIBS_$corner)]} {
    lappend files {*}$::env(MACRO_LIBS_$corner)
  }
  return $files
}

proc read_corners {corners} {
  source $::platform_dir/liberty_suppressions.tcl
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach file [corner_libraries $corner] {
        read_liberty -corner $corner $file
      }
    }
  } else {
    foreach file [corner_libraries [lindex $corners 0]] {
      read_liberty $file
    }
  }
}

proc open_stage {database {corners {slow fast}}} {
  global platform_dir dont_use
  set_thread_count $::env(THREADS)
  read_corners $corners
  read_db $database
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_dont_use $dont_use
}

proc read_constraints {} {
  foreach file $::env(SDC) {
    read_sdc $file
  }
}

# Slew, capacitance and fanout repair with the scan enable and test mode
# free. The functional constraints hold both at 0, and a constant net has no
# transition in the timer, so their trees would go unrepaired; sign-off
# judges their slews (run 06 failed on 14 scan-enable pins at 0.3496 ns).
# The margins, in percent, leave room for the routed wires.
proc repair_design_free {} {
  set held [get_ports {scan_en test_mode}]
  unset_case_analysis $held
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  set_case_analysis 0 $held
}

proc flavour_counts {} {
  set counts {L 0 SL 0 R 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && ![string match CORE_* [$master getType]]} continue
    if {[$master getType] eq "CORE_WELLTAP"} continue
    if {![regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} continue
    dict incr counts $flavour
    incr total
  }
  return [list $total $counts]
}

proc report_stage {file} {
  set channel [open $file w]
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  set cell_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
    incr cells
  }
  lassign [flavour_counts] logic counts
  puts $channel [format "%-24s %s" design      [$block getName]]
  puts $channel [format "%-24s %.3f x %.3f um" core [expr {[$core dx] / 1e3}] [expr {[$core dy] / 1e3}]]
  puts $channel [format "%-24s %d" instances $cells]
  puts $channel [format "%-24s %d" logic_cells $logic]
  puts $channel [format "%-24s %.1f um2" cell_area $cell_area]
  puts $channel [format "%-24s %.1f %%" utilization [expr {100.0 * $cell_area / $core_area}]]
  dict for {flavour count} $counts {
    puts $channel [format "%-24s %d (%.1f %%)" "cells_$flavour" $count [expr {$logic ? 100.0 * $count / $logic : 0}]]
  }
  if {[llength [all_clocks]]} {
    puts $channel [format "%-24s %.1f ps" setup_wns_slow [sta::worst_slack -max -corner slow]]
    puts $channel [format "%-24s %.1f ps" setup_tns_slow [sta::total_negative_slack -max -corner slow]]
    puts $channel [format "%-24s %.1f ps" hold_wns_fast  [sta::worst_slack -min -corner fast]]
    puts $channel [format "%-24s %.1f ps" hold_tns_fast  [sta::total_negative_slack -min -corner fast]]
  }
  close $channel
}
