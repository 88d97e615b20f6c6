# ============================================================================
# handoff.tcl : hand-off netlist with supply pins
# ============================================================================

set_thread_count $::env(THREADS)
read_db $::env(HANDOFF_DATABASE)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

# A supply pin on no net would leave its instance unpowered in this netlist
# without a word from write_verilog.
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supplies [$net getName]
  }
}
if {![llength $supplies]} {
  utl::error FLW 91 "No supply net in [$block getName]"
}

set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend open [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $open]} {
  utl::error FLW 90 "[llength $open] supply pins on no net, among them [lrange $open 0 4]"
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Fill, spacers and taps are left out, as in the final stage's netlist, so
# that the two netlists differ only in their supply pins.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match FILLER* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -include_pwr_gnd -remove_cells $physical $::env(HANDOFF_NETLIST)

utl::info FLW 92 "Hand-off netlist of [$block getName], supply nets [join $supplies {, }]"
