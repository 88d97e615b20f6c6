# ============================================================================
# pdn.tcl : engine power grid, M7 corridors and macro grids
# ============================================================================

source flow/common.tcl

set_thread_count $::env(THREADS)
read_db $::env(BUILD)/2_floorplan.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# M7 corridors for the cluster's buses
# ----------------------------------------------------------------------------

# Two corridor halves over each tile column, from the south edge to the
# north edge, around a spine of one VDD and one VSS strap over the column's
# middle. The routing blockages keep the engine's own wires and straps out of
# the halves. The spine feeds the tiles' M6 straps, and the south band below
# them, at mid-span: with one corridor over the whole middle (run 14) the
# drop across 38.7 um of M6 was 3.6% of VDD. Together the halves take 34.8%
# of the width, a margin over the specification's third of the M7 tracks.
set corridor_share 0.35
set m7 [$tech findLayer M7]
set corridor_width [expr {ceil($corridor_share * [$die dx] / 4.0 / [$m7 getPitch]) * [$m7 getPitch] / double($dbu)}]

set corridor_columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rast_tile"} continue
  if {![regexp {u_tile([0-3])$} [$inst getName]]} continue
  set box [$inst getBBox]
  lappend corridor_columns [expr {([$box xMin] + [$box xMax]) / 2}]
}
if {[llength $corridor_columns] != 4} {
  utl::error FLW 30 "Found [llength $corridor_columns] of the four tile columns"
}

# The spine is the strap pair of the core grid nearest the column's middle,
# with one strap width clear on each side. Strap centres follow the offset
# from the core origin (VSS first, then VDD one width and spacing later).
# The outer edges of the halves are rounded inward to the track grid and one
# track further, since pdngen drops a strap that a blockage touches.
lassign $::env(M7_STRAPS) m7_width m7_spacing m7_pitch m7_offset
set core        [$block getCoreArea]
set strap_width [expr {round($m7_width * $dbu)}]
set pair_step   [expr {round(($m7_width + $m7_spacing) * $dbu)}]
set pair_pitch  [expr {round($m7_pitch * $dbu)}]
set first_vss   [expr {[$core xMin] + round($m7_offset * $dbu)}]
set half_width  [expr {round($corridor_width * $dbu / 2)}]
set pitch       [$m7 getPitch]
set spines {}
set planned {}
set blocked_width 0
foreach centre [lsort -integer $corridor_columns] {
  set pair   [expr {round(($centre - $first_vss - $pair_step / 2.0) / $pair_pitch)}]
  set vss    [expr {$first_vss + $pair * $pair_pitch}]
  set start  [expr {$vss - $strap_width / 2 - $strap_width}]
  set end    [expr {$vss + $pair_step + $strap_width / 2 + $strap_width}]
  set left   [expr {$start - $half_width}]
  set left   [expr {$left + ($pitch - $left % $pitch) % $pitch + $pitch}]
  set right  [expr {$end + $half_width}]
  set right  [expr {$right - $right % $pitch - $pitch}]
  odb::dbObstruction_create $block $m7 $left [$die yMin] $start [$die yMax]
  odb::dbObstruction_create $block $m7 $end [$die yMin] $right [$die yMax]
  lappend spines [list $start $end]
  lappend planned [list [expr {$start - $half_width}] $start] [list $end [expr {$end + $half_width}]]
  set blocked_width [expr {$blocked_width + $start - $left + $right - $end}]
  utl::info FLW 32 [format "Spine %.3f to %.3f um, corridor halves from %.3f to %.3f um" \
    [expr {$start / double($dbu)}] [expr {$end / double($dbu)}] \
    [expr {$left / double($dbu)}] [expr {$right / double($dbu)}]]
}
utl::info FLW 31 [format "M7 corridors %.1f %% of the die width" [expr {100.0 * $blocked_width / [$die dx]}]]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The M7 straps are the engine's supply pins. Over the tiles they reach down
# to the tiles' M6 strap pins; elsewhere they feed the M5 and M6 mesh.
define_pdn_grid -name core -voltage_domains CORE -pins M7

# Straps repeat every 5.376 um (112 M5, 84 M6 and 84 M7 tracks), and their
# offsets from the core origin centre every strap on a track.
lassign $::env(M5_STRAPS) m5_width m5_spacing m5_pitch m5_offset
lassign $::env(M6_STRAPS) m6_width m6_spacing m6_pitch m6_offset

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default M6-M7 via arrays break the cut spacing rule (V6, 45 nm)
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# Their supply pins are M4 rails across the macro, reached by the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeregfile_128x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

# ----------------------------------------------------------------------------
# Sample tiles
# ----------------------------------------------------------------------------

# The tiles' supply pins are M6 straps, reached by the M7 straps above them
define_pdn_grid -name tile -voltage_domains CORE -macro -cells rast_tile -halo {0 0 0 0}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# Every strap place of the grid outside the corridor halves as planned,
# before their rounding, holds its strap, the spines' among them
set expected 0
for {set centre $first_vss} {$centre + $strap_width / 2 <= [$core xMax]} {incr centre $pair_pitch} {
  foreach middle [list $centre [expr {$centre + $pair_step}]] {
    set low  [expr {$middle - $strap_width / 2}]
    set high [expr {$low + $strap_width}]
    if {$high > [$core xMax]} continue
    set free 1
    foreach span $planned {
      if {$low < [lindex $span 1] && $high > [lindex $span 0]} {
        set free 0
      }
    }
    incr expected $free
  }
}
set straps 0
set spine_straps 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7" || [$box getDY] < [$die dy] / 2} continue
      incr straps
      foreach spine $spines {
        if {[$box xMin] >= [lindex $spine 0] && [$box xMax] <= [lindex $spine 1]} {
          incr spine_straps
        }
      }
    }
  }
}
if {$straps != $expected || $spine_straps != 2 * [llength $spines]} {
  utl::error FLW 33 "M7 straps: $straps of $expected places, $spine_straps in the [llength $spines] spines"
}
utl::info FLW 34 "M7 straps: $straps of $expected places, $spine_straps in the spines"

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(BUILD)/3_pdn.odb
