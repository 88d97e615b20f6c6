# ============================================================================
# vt_swap.tcl : engine threshold swaps on the routed ECO database
# ============================================================================
#
# The ECO's sizing closes setup on placement estimates for the nets that it
# routes again, and the routed result can fall a few picoseconds short: run
# 17's final report read -8.4 ps at SS on four endpoints. A cell of the same
# size in a faster threshold flavour has the same outline and pins, so the
# routed wires stay as they are and no net is routed again. Each round swaps
# the cells on the worst setup paths below the margin one flavour faster (R
# to L, L to SL), on the ECO's extracted parasitics, and keeps a swap only
# while hold at FF stays at or above its margin, or where it started when
# that was lower. The stage stops with an
# error if setup is still below zero when no swap is left.

source flow/common.tcl
source flow/min_views.tcl

set stage $::env(BUILD)/6_3_vt

if {$::env(VT_STEP) eq "extract"} {
  open_stage $::env(BUILD)/$::env(VT_SOURCE).odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef ${stage}_before.spef
  exit
}

open_stage $::env(BUILD)/$::env(VT_SOURCE).odb
foreach corner {slow fast} {
  read_spef -corner $corner ${stage}_before.spef
}
set clock_tree_built 1
read_constraints
report_stage ${stage}_before.rpt

set db     [ord::get_db]
set margin $::env(VT_SETUP_MARGIN)
set hold   $::env(VT_HOLD_MARGIN)

# The next faster flavour of a master, or none
proc faster {master_name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $master_name]} {
      set name [string range $master_name 0 end-[string length $from]]$to
      set master [$::db findMaster $name]
      if {$master ne "NULL"} {
        return $master
      }
    }
  }
  return {}
}

# A clock gate, or any cell that drives a clock net, would move the clock of
# its branch, so it keeps its flavour
proc clock_cell {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Cells on the data paths of the worst setup endpoints below the margin
proc path_cells {margin} {
  set cells {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 50 \
                      -endpoint_path_count 1 -slack_max $margin] {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} continue
      set db_inst [sta::sta_to_db_inst [$pin instance]]
      if {[$db_inst isDoNotTouch] || [[$db_inst getMaster] isBlock] || [clock_cell $db_inst]} continue
      dict set cells [$db_inst getName] $db_inst
    }
  }
  return [dict values $cells]
}

# A hold that starts below the floor may not get worse
set hold [expr {min($hold, [sta::worst_slack -min -corner fast])}]

set swapped 0
set reverted 0
for {set round 0} {$round < $::env(VT_ROUNDS)} {incr round} {
  set setup [sta::worst_slack -max -corner slow]
  if {$setup >= $margin} break
  set changed 0
  foreach inst [path_cells $margin] {
    set old [$inst getMaster]
    set new [faster [$old getName]]
    if {$new eq {}} continue
    $inst swapMaster $new
    if {[sta::worst_slack -min -corner fast] < $hold} {
      $inst swapMaster $old
      incr reverted
      continue
    }
    incr changed
  }
  utl::info FLW 110 [format "VT round %d: setup %.1f ps before, %d cells swapped" $round $setup $changed]
  incr swapped $changed
  if {$changed == 0} break
}

set setup [sta::worst_slack -max -corner slow]
set held  [sta::worst_slack -min -corner fast]
utl::info FLW 111 [format "VT swaps: %d cells, %d undone for hold; setup %.1f ps at SS, hold %.1f ps at FF" \
  $swapped $reverted $setup $held]
report_stage ${stage}.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} > ${stage}_setup.rpt
if {$setup < 0} {
  utl::error FLW 112 [format "VT swaps left setup at %.1f ps" $setup]
}
write_db $stage.odb
