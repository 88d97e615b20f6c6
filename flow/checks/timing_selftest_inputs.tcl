# ============================================================================
# timing_selftest_inputs.tcl : broken copies of netlist and view
# ============================================================================

set engine_netlist $::env(TIMING_ENGINE_NETLIST)
set tile_view      $::env(TIMING_TILE_VIEWS)/rast_tile_SS.lib
set folder         $::env(TIMING_SELFTEST)
set delay_cells    20
set arc_shift      20.0
file mkdir $folder

proc slurp {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc spill {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# ----------------------------------------------------------------------------
# Engine netlist with tile 3 clocked through a buffer chain
# ----------------------------------------------------------------------------

set text [slurp $engine_netlist]
if {![regexp -indices {rast_tile u_tile3 \([^;]*?\.clk\(([^)]*)\)} $text -> clock_range]} {
  error "no clock connection of u_tile3 in $engine_netlist"
}
set clock_net [string range $text {*}$clock_range]

set chain {}
set source $clock_net
for {set index 0} {$index < $delay_cells} {incr index} {
  append chain " wire selftest_clock_$index;\n"
  append chain " BUFx2_ASAP7_75t_R selftest_delay_$index (.A($source), .Y(selftest_clock_$index));\n"
  set source selftest_clock_$index
}
set text [string replace $text {*}$clock_range $source]
set end [string last "endmodule" $text]
spill $folder/rast_engine_late_tile.v "[string range $text 0 [expr {$end - 1}]]$chain[string range $text $end end]"

# ----------------------------------------------------------------------------
# Tile view with one setup arc raised
# ----------------------------------------------------------------------------

set text [slurp $tile_view]
set arc [string first "timing_type : setup_rising;" $text]
if {$arc < 0 || ![regexp -indices -start $arc {values\("([-0-9.]+)"\)} $text -> value_range]} {
  error "no setup arc in $tile_view"
}
set pin_start [string last "pin(\"" $text $arc]
regexp -start $pin_start {pin\("([^"]+)"\)} $text -> pin
set value [string range $text {*}$value_range]
set text [string replace $text {*}$value_range [format %.5f [expr {$value + $arc_shift}]]]
spill $folder/rast_tile_SS.lib $text
spill $folder/shifted_pin.txt "$pin\n"
puts "u_tile3 clock $clock_net through $delay_cells buffers; $pin setup rise $value + $arc_shift ps"
