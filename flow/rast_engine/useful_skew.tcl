# ============================================================================
# useful_skew.tcl : registers that launch failing clock-gate enables are
# clocked earlier
# ============================================================================
#
# A clock gate's clock pin leads its registers by the gate's delay, and its
# enable has to reach gate copies across the die, so the enable paths lose
# what the other paths keep. Each register that starts a failing enable
# path is moved to an earlier net of its own clock path, by what the enable
# needs plus a margin, but by no more than its own inputs can give up with
# the same margin, nor than a set limit. Sourced by the tree stage with its
# helpers (driver_of, clock_input, iterm_name, pin_arrival) defined.

# The nets above a clock pin's net, each with the clock input of its
# driver below it, up to the first clock gate: a register below a gate
# stays below it
proc clock_ancestors {net} {
  set nets {}
  while {$net ne $::clock_net} {
    set driver [driver_of $net]
    if {$driver eq {} || [is_gate $driver]} break
    set input [clock_input $driver]
    set net [$input getNet]
    lappend nets [list $net [iterm_name $input]]
  }
  return $nets
}

proc input_slack {inst} {
  set worst inf
  foreach name {D} {
    set pin [get_pins -quiet [$inst getName]/$name]
    if {![llength $pin]} continue
    foreach property {slack_max_rise slack_max_fall} {
      set value [get_property $pin $property]
      if {[string is double -strict $value] && $value < $worst} {
        set worst $value
      }
    }
  }
  return $worst
}

proc early_registers {margin limit} {
  estimate_parasitics -placement
  set wanted {}
  foreach path [find_timing_paths -path_delay max -group_path_count 50000 -endpoint_path_count 20 \
                  -unique_paths_to_endpoint -slack_max 0] {
    set end [get_full_name [get_property $path endpoint]]
    if {![string match */ENA $end]} continue
    set start [get_property $path startpoint]
    if {[$start is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$start instance]]
    if {![is_register $inst]} continue
    set need [expr {-[get_property $path slack]}]
    if {![dict exists $wanted [$inst getName]] || [dict get $wanted [$inst getName]] < $need} {
      dict set wanted [$inst getName] $need
    }
  }
  set moved 0
  dict for {name need} $wanted {
    set inst [$::block findInst $name]
    set clock_pin [$inst findITerm CLK]
    set arrival [pin_arrival [iterm_name $clock_pin] slow]
    set room [expr {[input_slack $inst] - $margin}]
    set advance [expr {min($need + $margin, $room, $limit)}]
    if {$advance < 10.0} continue
    # The earliest net of the register's own path that still arrives no
    # more than the advance before it; a gate stops the walk
    set best {}
    foreach entry [clock_ancestors [$clock_pin getNet]] {
      lassign $entry net input
      set earlier [expr {$arrival - [pin_arrival $input slow]}]
      if {$earlier > $advance} break
      set best $net
      set best_earlier $earlier
    }
    if {$best eq {} || $best eq [$clock_pin getNet]} continue
    $clock_pin disconnect
    $clock_pin connect $best
    incr moved
    utl::info FLW 63 [format "CTS: %s clocked %.1f ps earlier from %s (enable short by %.1f ps, inputs %.1f ps to spare)" \
      $name $best_earlier [$best getName] $need [expr {$room + $margin}]]
  }
  estimate_parasitics -placement
  return $moved
}
