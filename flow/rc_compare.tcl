# ============================================================================
# rc_compare.tcl : global-route parasitics against routed extraction
# ============================================================================

source flow/common.tcl

set work   $::env(RC_WORK)
set report $::env(RC_REPORT)
file mkdir $work

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Total ground and coupling capacitance (fF) and resistance (ohm) of each
# net in a SPEF file. Names lose their escapes, so that both writers' names
# and the database's agree.
proc spef_totals {file} {
  set channel [open $file]
  set map     {}
  set totals  {}
  set c_scale 1.0
  set r_scale 1.0
  set section {}
  set net     {}
  set scales  {FF 1.0 PF 1e3 NF 1e6 OHM 1.0 KOHM 1e3 MOHM 1e6}
  while {[gets $channel line] >= 0} {
    if {[string index $line 0] eq "*"} {
      set fields [regexp -all -inline {\S+} $line]
      switch -- [lindex $fields 0] {
        *C_UNIT   { set c_scale [expr {[lindex $fields 1] * [dict get $scales [lindex $fields 2]]}] }
        *R_UNIT   { set r_scale [expr {[lindex $fields 1] * [dict get $scales [lindex $fields 2]]}] }
        *NAME_MAP { set section map }
        *PORTS    { set section {} }
        *D_NET {
          set net [lindex $fields 1]
          if {[dict exists $map $net]} {
            set net [dict get $map $net]
          }
          set net [string map {\\ {}} $net]
          dict set totals $net {0.0 0.0 0.0}
          set ground   0.0
          set coupling 0.0
          set res      0.0
          set section  {}
        }
        *CAP { set section cap }
        *RES { set section res }
        *END {
          dict set totals $net [list [expr {$ground * $c_scale}] [expr {$coupling * $c_scale}] [expr {$res * $r_scale}]]
          set section {}
        }
        default {
          if {$section eq "map"} {
            dict set map [lindex $fields 0] [lindex $fields 1]
          } else {
            set section {}
          }
        }
      }
      continue
    }
    if {$section eq "cap"} {
      set fields [regexp -all -inline {\S+} $line]
      if {[llength $fields] == 3} {
        set ground [expr {$ground + [lindex $fields 2]}]
      } elseif {[llength $fields] == 4} {
        set coupling [expr {$coupling + [lindex $fields 3]}]
      }
    } elseif {$section eq "res"} {
      set fields [regexp -all -inline {\S+} $line]
      if {[llength $fields] == 4} {
        set res [expr {$res + [lindex $fields 3]}]
      }
    }
  }
  close $channel
  return $totals
}

# Per-layer length (um) and via count of each net, from a wire length file
proc net_lengths {file} {
  set channel [open $file]
  set header [regexp -all -inline {\S+} [gets $channel]]
  set lengths {}
  while {[gets $channel line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != [llength $header]} continue
    set row {}
    foreach name [lrange $header 5 end] value [lrange $fields 5 end] {
      if {[regexp {^(M\d+)_wl$} $name -> layer]} {
        dict set row $layer $value
      }
    }
    dict set row vias [lindex $fields 4]
    dict set lengths [string map {\\ {}} [lindex $fields 1]] $row
  }
  close $channel
  return $lengths
}

proc read_table {file} {
  set rows {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    dict set rows [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  return $rows
}

# Adds a value to a sum in a nested dictionary
proc accumulate {name keys value} {
  upvar $name sums
  set sum 0.0
  if {[dict exists $sums {*}$keys]} {
    set sum [dict get $sums {*}$keys]
  }
  dict set sums {*}$keys [expr {$sum + $value}]
}

# ============================================================================
# Sessions: one on each database
# ============================================================================

set step all
if {[info exists ::env(RC_COMPARE_STEP)]} {
  set step $::env(RC_COMPARE_STEP)
}

if {$step in {groute route}} {

  # --------------------------------------------------------------------------
  # Parasitics and wire lengths
  # --------------------------------------------------------------------------

  # Each side reads the constraints where its stage does: the global-route
  # stage before its estimate, the ECO and final stages over the extraction.
  # Port budgets follow the mean clock arrival at that point, so the
  # reference register of each side can differ.
  set clock_tree_built 1
  if {$step eq "groute"} {
    open_stage $::env(GROUTE_DB)
    read_constraints
    estimate_parasitics -global_routing -spef_file $work/groute.spef
    report_wire_length -net * -global_route -verbose -file $work/groute_lengths.txt

    # The estimate's own values, in ohm/um and fF/um, and ohm a via
    set tech [ord::get_db_tech]
    set channel [open $work/estimate_rc.txt w]
    foreach layer [$tech getLayers] {
      if {[$layer getType] eq "CUT"} {
        puts $channel [list [$layer getName] [est::layer_resistance $layer slow] 0.0]
      } elseif {[$layer getRoutingLevel] > 0} {
        set r [expr {[est::layer_resistance $layer slow] * 1e-6}]
        set c [expr {[est::layer_capacitance $layer slow] * 1e9}]
        puts $channel [list [$layer getName] $r $c]
      }
    }
    puts $channel [list signal [expr {[est::wire_signal_resistance slow] * 1e-6}] [expr {[est::wire_signal_capacitance slow] * 1e9}]]
    puts $channel [list clock_setrc [expr {[est::wire_clk_resistance slow] * 1e-6}] [expr {[est::wire_clk_capacitance slow] * 1e9}]]
    set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
    puts $channel [list clock_tree [expr {[est::wire_clk_resistance slow] * 1e-6}] [expr {[est::wire_clk_capacitance slow] * 1e9}]]
    close $channel
  } else {
    open_stage $::env(ROUTE_DB)

    # Lengths are taken before extraction, which drops the router's patches
    report_wire_length -net * -detailed_route -verbose -file $work/route_lengths.txt
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $work/route.spef
    foreach corner {slow fast} {
      read_spef -corner $corner $work/route.spef
    }
    read_constraints
  }

  # --------------------------------------------------------------------------
  # Clock nets and depth
  # --------------------------------------------------------------------------

  set clock_nets {}
  foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] {}
  }
  set channel [open $work/${step}_clock_nets.txt w]
  foreach name [dict keys $clock_nets] {
    puts $channel [list [string map {\\ {}} $name]]
  }
  close $channel

  # Cells between the clock port and a net
  proc clock_depth {net} {
    global clock_nets depths
    set name [$net getName]
    if {[info exists depths($name)]} {
      return $depths($name)
    }
    set depth 0
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      foreach iterm [[$driver getInst] getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL" && [dict exists $clock_nets [$input getName]]} {
          set depth [expr {[clock_depth $input] + 1}]
          break
        }
      }
    }
    set depths($name) $depth
    return $depth
  }

  # --------------------------------------------------------------------------
  # Clock arrival at each register
  # --------------------------------------------------------------------------

  # Rising clock at a rising register clock pin, early and late at each
  # corner. The clocks rise at time 0. The path iterator reads arrivals as
  # they stand, so the timing is brought up to date first.
  sta::find_timing
  set channel [open $work/${step}_clock.txt w]
  set registers 0
  foreach pin [all_registers -clock_pins] {
    set arrival {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \^\S+ \S+ \^ \(clock prop\)} [$path tag] -> scene]} continue
        dict set arrival $scene $side [ps [$path arrival]]
      }
      $paths finish
    }
    if {![dict exists $arrival slow max] || ![dict exists $arrival fast min]} continue
    set db_pin [sta::sta_to_db_pin $pin]
    puts $channel [list [get_full_name $pin] \
      [dict get $arrival slow max] [dict get $arrival fast min] [clock_depth [$db_pin getNet]]]
    incr registers
  }
  close $channel
  if {!$registers} {
    error "no propagated clock arrival at any register"
  }

  # --------------------------------------------------------------------------
  # Endpoint slack
  # --------------------------------------------------------------------------

  # Worst path of every endpoint: slack, data arrival, launch arrival at the
  # register output or input port, and capture clock delay
  proc write_endpoints {file min_max scene} {
    set channel [open $file w]
    foreach end [find_timing_paths -path_delay $min_max -scenes $scene \
                   -group_path_count 1000000 -endpoint_path_count 1 \
                   -unique_paths_to_endpoint -sort_by_slack] {
      set start [[$end path] start_path]
      puts $channel [list [get_full_name [$end pin]] [ps [$end slack]] \
        [ps [$end data_arrival_time]] [ps [$start arrival]] \
        [ps [$end target_clk_delay]] [get_full_name [$start pin]]]
    }
    close $channel
  }
  write_endpoints $work/${step}_setup.txt max slow
  write_endpoints $work/${step}_hold.txt  min fast

  # Placement estimate last, since it replaces the global-route one
  if {$step eq "groute"} {
    estimate_parasitics -placement -spef_file $work/placement.spef
  }
  exit
}

# ============================================================================
# Comparison
# ============================================================================

# Each session's log stays in the work folder. RC_COMPARE_STEP=report
# writes the report again from the sessions' files.
if {$step eq "all"} {
  foreach session {groute route} {
    exec env RC_COMPARE_STEP=$session openroad -no_init -no_splash -exit [info script] \
      > $work/$session.log 2>@1
  }
}

set estimate  [spef_totals $work/groute_slow.spef]
set placement [spef_totals $work/placement_slow.spef]
set extracted [spef_totals $work/route.spef]
set routed_lengths [net_lengths $work/route_lengths.txt]
set global_lengths [net_lengths $work/groute_lengths.txt]
set clock_nets [read_table $work/route_clock_nets.txt]
set setrc     [read_table $work/estimate_rc.txt]

set max_level [string range $::env(MAX_ROUTING_LAYER) 1 end]
set layers {}
for {set level 1} {$level <= $max_level} {incr level} {
  lappend layers M$level
}

set channel [open $report w]
proc line {args} {
  puts $::channel [join $args]
}
line "RC comparison of [file tail $::env(GROUTE_DB)] (global-route estimate)"
line "against [file tail $::env(ROUTE_DB)] (OpenRCX, rcx_patterns.rules)"
line "Resistance in ohm and ohm/um, capacitance in fF and fF/um, times in ps."
line ""
line ""

# ----------------------------------------------------------------------------
# Net data
# ----------------------------------------------------------------------------

# Nets with a routed wire, an extraction and an estimate; others are counted
set nets {}
set missing 0
set unrouted 0
dict for {name row} $routed_lengths {
  if {![dict exists $extracted $name] || ![dict exists $estimate $name]
      || ![dict exists $placement $name] || ![dict exists $global_lengths $name]} {
    incr missing
    continue
  }
  set total 0.0
  foreach layer $layers {
    set total [expr {$total + [dict get $row $layer]}]
  }
  if {$total <= 0} {
    incr unrouted
    continue
  }
  dict set nets $name [expr {[dict exists $clock_nets $name] ? "clock" : "signal"}]
}
if {![dict size $nets]} {
  error "no net with a routed wire, an extraction and an estimate"
}
line "Nets compared: [dict size $nets]; without a routed wire: $unrouted;"
line "missing from an estimate, the extraction or global route: $missing."
line ""

# ----------------------------------------------------------------------------
# Non-negative least squares
# ----------------------------------------------------------------------------

# Gaussian elimination with partial pivoting
proc solve {matrix vector} {
  set n [llength $vector]
  for {set i 0} {$i < $n} {incr i} {
    lset matrix $i [concat [lindex $matrix $i] [lindex $vector $i]]
  }
  for {set col 0} {$col < $n} {incr col} {
    set pivot $col
    for {set row [expr {$col + 1}]} {$row < $n} {incr row} {
      if {abs([lindex $matrix $row $col]) > abs([lindex $matrix $pivot $col])} {
        set pivot $row
      }
    }
    set swap [lindex $matrix $col]
    lset matrix $col [lindex $matrix $pivot]
    lset matrix $pivot $swap
    set head [lindex $matrix $col $col]
    for {set row 0} {$row < $n} {incr row} {
      if {$row == $col} continue
      set factor [expr {[lindex $matrix $row $col] / $head}]
      for {set k $col} {$k <= $n} {incr k} {
        lset matrix $row $k [expr {[lindex $matrix $row $k] - $factor * [lindex $matrix $col $k]}]
      }
    }
  }
  set result {}
  for {set i 0} {$i < $n} {incr i} {
    lappend result [expr {[lindex $matrix $i $n] / [lindex $matrix $i $i]}]
  }
  return $result
}

# Lawson and Hanson's active set method, on the normal equations
proc nnls {gram moment} {
  set n [llength $moment]
  set x [lrepeat $n 0.0]
  set active {}
  for {set round 0} {$round < 100} {incr round} {
    set best -1
    set best_gradient 0.0
    for {set j 0} {$j < $n} {incr j} {
      if {$j in $active} continue
      set gradient [lindex $moment $j]
      for {set k 0} {$k < $n} {incr k} {
        set gradient [expr {$gradient - [lindex $gram $j $k] * [lindex $x $k]}]
      }
      if {$gradient > 1e-9 * (abs([lindex $moment $j]) + 1e-30) && $gradient > $best_gradient} {
        set best $j
        set best_gradient $gradient
      }
    }
    if {$best < 0} break
    lappend active $best
    while {[llength $active]} {
      set sub {}
      set rhs {}
      foreach i $active {
        set row {}
        foreach j $active {
          lappend row [lindex $gram $i $j]
        }
        lappend sub $row
        lappend rhs [lindex $moment $i]
      }
      set z [lrepeat $n 0.0]
      foreach i $active value [solve $sub $rhs] {
        lset z $i $value
      }
      set alpha 1.0
      foreach i $active {
        if {[lindex $z $i] <= 0} {
          set xi [lindex $x $i]
          set alpha [expr {min($alpha, $xi / ($xi - [lindex $z $i]))}]
        }
      }
      for {set i 0} {$i < $n} {incr i} {
        lset x $i [expr {[lindex $x $i] + $alpha * ([lindex $z $i] - [lindex $x $i])}]
      }
      if {$alpha >= 1.0} break
      set kept {}
      foreach i $active {
        if {[lindex $x $i] > 1e-15} {
          lappend kept $i
        } else {
          lset x $i 0.0
        }
      }
      set active $kept
    }
  }
  return $x
}

# Condition number of the column-scaled normal matrix, by Jacobi rotations
proc condition {gram} {
  set n [llength $gram]
  set a $gram
  for {set i 0} {$i < $n} {incr i} {
    for {set j 0} {$j < $n} {incr j} {
      lset a $i $j [expr {[lindex $gram $i $j] / sqrt([lindex $gram $i $i] * [lindex $gram $j $j])}]
    }
  }
  for {set sweep 0} {$sweep < 50} {incr sweep} {
    set off 0.0
    for {set p 0} {$p < $n} {incr p} {
      for {set q [expr {$p + 1}]} {$q < $n} {incr q} {
        set apq [lindex $a $p $q]
        set off [expr {$off + $apq * $apq}]
        if {abs($apq) < 1e-15} continue
        set theta [expr {([lindex $a $q $q] - [lindex $a $p $p]) / (2.0 * $apq)}]
        set t [expr {($theta >= 0 ? 1.0 : -1.0) / (abs($theta) + sqrt($theta * $theta + 1.0))}]
        set c [expr {1.0 / sqrt($t * $t + 1.0)}]
        set s [expr {$t * $c}]
        for {set k 0} {$k < $n} {incr k} {
          set akp [lindex $a $k $p]
          set akq [lindex $a $k $q]
          lset a $k $p [expr {$c * $akp - $s * $akq}]
          lset a $k $q [expr {$s * $akp + $c * $akq}]
        }
        for {set k 0} {$k < $n} {incr k} {
          set apk [lindex $a $p $k]
          set aqk [lindex $a $q $k]
          lset a $p $k [expr {$c * $apk - $s * $aqk}]
          lset a $q $k [expr {$s * $apk + $c * $aqk}]
        }
      }
    }
    if {$off < 1e-20} break
  }
  set values {}
  for {set i 0} {$i < $n} {incr i} {
    lappend values [lindex $a $i $i]
  }
  set low [tcl::mathfunc::min {*}$values]
  return [expr {$low > 0 ? [tcl::mathfunc::max {*}$values] / $low : Inf}]
}

# ----------------------------------------------------------------------------
# Fits by layer
# ----------------------------------------------------------------------------

# Least squares of one value per net of a class against its lengths by
# layer, and its via count with vias in the terms. The residual comes from
# the sums: |b - Ax|^2 = b'b - 2x'A'b + x'A'Ax.
proc fit {class values lengths with_vias} {
  global nets layers
  set terms {}
  foreach layer $layers {
    set length 0.0
    dict for {name kind} $nets {
      if {$kind eq $class} {
        set length [expr {$length + [dict get $lengths $name $layer]}]
      }
    }
    if {$length > 0} {
      lappend terms $layer
    }
  }
  if {$with_vias} {
    lappend terms vias
  }
  set k      [llength $terms]
  set gram   [lrepeat $k [lrepeat $k 0.0]]
  set moment [lrepeat $k 0.0]
  set count  0
  set sum    0.0
  set square 0.0
  dict for {name kind} $nets {
    if {$kind ne $class} continue
    set value [dict get $values $name]
    set row {}
    foreach term $terms {
      lappend row [dict get $lengths $name $term]
    }
    for {set i 0} {$i < $k} {incr i} {
      set ri [lindex $row $i]
      if {$ri == 0} continue
      lset moment $i [expr {[lindex $moment $i] + $ri * $value}]
      for {set j 0} {$j < $k} {incr j} {
        lset gram $i $j [expr {[lindex $gram $i $j] + $ri * [lindex $row $j]}]
      }
    }
    incr count
    set sum    [expr {$sum + $value}]
    set square [expr {$square + $value * $value}]
  }
  set x [nnls $gram $moment]

  set residual $square
  for {set i 0} {$i < $k} {incr i} {
    set residual [expr {$residual - 2 * [lindex $x $i] * [lindex $moment $i]}]
    for {set j 0} {$j < $k} {incr j} {
      set residual [expr {$residual + [lindex $x $i] * [lindex $gram $i $j] * [lindex $x $j]}]
    }
  }
  set residual [expr {max($residual, 0.0)}]
  set spread   [expr {$square - $sum * $sum / $count}]
  return [dict create terms $terms values $x count $count \
    rms [expr {sqrt($residual / $count)}] mean [expr {$sum / $count}] \
    r2 [expr {$spread > 0 ? 1 - $residual / $spread : 0}] \
    condition [condition $gram]]
}

# Net values: extracted, global-route estimate and placement estimate
foreach {source totals_of} {extracted extracted estimate estimate placement placement} {
  set values_${source}_C {}
  set values_${source}_R {}
  dict for {name kind} $nets {
    lassign [dict get [set $totals_of] $name] ground coupling resistance
    dict set values_${source}_C $name [expr {$ground + $coupling}]
    dict set values_${source}_R $name $resistance
  }
}

# The extraction against routed lengths gives the wire's own RC. Both the
# extraction and the estimate against global-route lengths give the factor
# by which each set_layer_rc value must change for the estimate to meet the
# extraction, detours and layer changes of the detailed route included.
set fits {}
foreach class {clock signal} {
  foreach quantity {C R} {
    set with_vias [expr {$quantity eq "R"}]
    dict set fits $class $quantity \
      [fit $class [set values_extracted_$quantity] $routed_lengths $with_vias]
    dict set fits $class ${quantity}_global \
      [fit $class [set values_extracted_$quantity] $global_lengths $with_vias]
    dict set fits $class ${quantity}_estimate \
      [fit $class [set values_estimate_$quantity] $global_lengths $with_vias]
  }
}

# Ratios on nets with most of their length on one layer
set ratios {}
dict for {name kind} $nets {
  set total 0.0
  foreach layer $layers {
    set total [expr {$total + [dict get $routed_lengths $name $layer]}]
  }
  foreach layer $layers {
    set length [dict get $routed_lengths $name $layer]
    if {$length <= 0.8 * $total} continue
    lassign [dict get $extracted $name] ground coupling resistance
    lassign [dict get $estimate $name] estimate_ground estimate_coupling estimate_resistance
    foreach {key value} [list count 1 length $total \
                           c_extracted [expr {$ground + $coupling}] coupling $coupling \
                           c_estimate [expr {$estimate_ground + $estimate_coupling}] \
                           r_extracted $resistance r_estimate $estimate_resistance] {
      accumulate ratios [list $kind $layer $key] $value
    }
  }
}

# Totals by layer and class, routed and global-route length
set totals {}
dict for {name kind} $nets {
  foreach layer [concat $layers vias] {
    foreach {key source} {routed routed_lengths global global_lengths} {
      set value 0
      if {[dict exists [set $source] $name $layer]} {
        set value [dict get [set $source] $name $layer]
      }
      accumulate totals [list $kind $key $layer] $value
    }
  }
  lassign [dict get $extracted $name] ground coupling resistance
  lassign [dict get $estimate $name] estimate_ground estimate_coupling estimate_resistance
  foreach {key value} [list c_extracted [expr {$ground + $coupling}] coupling $coupling \
                         c_estimate [expr {$estimate_ground + $estimate_coupling}] \
                         r_extracted $resistance r_estimate $estimate_resistance] {
    accumulate totals [list $kind sum $key] $value
  }
}

# ----------------------------------------------------------------------------
# Report: wires
# ----------------------------------------------------------------------------

line "1. Wire totals"
line ""
line "Length by layer in um, as global route and detailed route drew it, and"
line "the nets' total wire capacitance and resistance, estimated and extracted."
line ""
line [format "%-8s %-6s %12s %12s %8s" class layer global routed ratio]
foreach class {clock signal} {
  foreach layer [concat $layers vias] {
    set global_length [dict get $totals $class global $layer]
    set routed_length [dict get $totals $class routed $layer]
    if {$global_length == 0 && $routed_length == 0} continue
    set ratio "-"
    if {$global_length > 0} {
      set ratio [format %.3f [expr {double($routed_length) / $global_length}]]
    }
    line [format "%-8s %-6s %12.1f %12.1f %8s" $class $layer $global_length $routed_length $ratio]
  }
}
line ""
line [format "%-8s %12s %12s %8s %10s %12s %12s %8s" class C_estimate C_extracted ratio coupling R_estimate R_extracted ratio]
foreach class {clock signal} {
  set sum [dict get $totals $class sum]
  line [format "%-8s %12.1f %12.1f %8.3f %9.1f%% %12.0f %12.0f %8.3f" $class \
    [dict get $sum c_estimate] [dict get $sum c_extracted] \
    [expr {[dict get $sum c_extracted] / [dict get $sum c_estimate]}] \
    [expr {100.0 * [dict get $sum coupling] / [dict get $sum c_extracted]}] \
    [dict get $sum r_estimate] [dict get $sum r_extracted] \
    [expr {[dict get $sum r_extracted] / [dict get $sum r_estimate]}]]
}
line ""

line "2. Fitted wire RC by layer"
line ""
line "Non-negative least squares over every routed net of the class, of the"
line "extracted wire capacitance against routed length by layer, and of the"
line "extracted resistance against routed length by layer and via count. The"
line "estimate's values are those of the platform's set_layer_rc, and the"
line "clock tree's set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)."
line ""
line [format "%-8s %-6s %10s %10s %10s %10s" class layer c_fit c_setrc r_fit r_setrc]
foreach class {clock signal} {
  set c_fit [dict get $fits $class C]
  set r_fit [dict get $fits $class R]
  foreach layer [concat $layers vias] {
    set c "-"
    set r "-"
    set index [lsearch [dict get $c_fit terms] $layer]
    if {$index >= 0} {
      set c [format %.4f [lindex [dict get $c_fit values] $index]]
    }
    set index [lsearch [dict get $r_fit terms] $layer]
    if {$index >= 0} {
      set r [format %.2f [lindex [dict get $r_fit values] $index]]
    }
    if {$c eq "-" && $r eq "-"} continue
    set c_setrc "-"
    set r_setrc "-"
    if {[dict exists $setrc $layer]} {
      lassign [dict get $setrc $layer] r_setrc c_setrc
      set c_setrc [format %.4f $c_setrc]
      set r_setrc [format %.2f $r_setrc]
    }
    if {$layer eq "vias"} {
      set r_setrc "V1-V3 [format %.1f [lindex [dict get $setrc V1] 0]]"
    }
    line [format "%-8s %-6s %10s %10s %10s %10s" $class $layer $c $c_setrc $r $r_setrc]
  }
}
line ""
line "Quality of each fit: nets, mean value, RMS residual, R squared and the"
line "condition number of the column-scaled normal matrix."
line ""
line "Fits C and R take the routed lengths; C_global and R_global fit the"
line "extraction, C_estimate and R_estimate the estimate, to global-route"
line "lengths."
line ""
line [format "%-8s %-12s %7s %10s %10s %8s %10s" class fit nets mean rms r2 condition]
foreach class {clock signal} {
  foreach quantity {C R C_global R_global C_estimate R_estimate} {
    set fit [dict get $fits $class $quantity]
    line [format "%-8s %-12s %7d %10.3f %10.3f %8.4f %10.1f" $class $quantity \
      [dict get $fit count] [dict get $fit mean] [dict get $fit rms] [dict get $fit r2] [dict get $fit condition]]
  }
}
line ""

line "Layer RC for the global-route estimate: each set_layer_rc value times"
line "the extraction's fit over the estimate's fit, both on global-route"
line "lengths. Global route sets no clock layer RC of its own, so the signal"
line "rows are the ones to use and the clock rows show the spread. In the R"
line "fits the via count and the layer lengths stand in for each other, so a"
line "factor for R holds only where it agrees with the fit on routed lengths."
line ""
line [format "%-8s %-6s %10s %8s %10s %10s %8s %10s" class layer c_setrc factor c_new r_setrc factor r_new]
set calibration {}
foreach class {clock signal} {
  foreach quantity {C R} {
    set extraction [dict get $fits $class ${quantity}_global]
    set estimation [dict get $fits $class ${quantity}_estimate]
    foreach term [dict get $extraction terms] value [dict get $extraction values] estimated [dict get $estimation values] {
      set index [expr {$quantity eq "C" ? 1 : 0}]
      set layer_name [expr {$term eq "vias" ? "V1" : $term}]
      set old [lindex [dict get $setrc $layer_name] $index]
      if {$estimated > 0} {
        dict set calibration $class $term $quantity [list $old [expr {$value / $estimated}] [expr {$old * $value / $estimated}]]
      } else {
        dict set calibration $class $term $quantity [list $old - -]
      }
    }
  }
  foreach term [concat $layers vias] {
    if {![dict exists $calibration $class $term]} continue
    set cells {}
    foreach quantity {C R} digits {4 2} {
      if {[dict exists $calibration $class $term $quantity]} {
        lassign [dict get $calibration $class $term $quantity] old factor new
        if {$factor eq "-"} {
          lappend cells [format %.${digits}f $old] - -
        } else {
          lappend cells [format %.${digits}f $old] [format %.3f $factor] [format %.${digits}f $new]
        }
      } else {
        lappend cells - - -
      }
    }
    line [format "%-8s %-6s %10s %8s %10s %10s %8s %10s" $class $term {*}$cells]
  }
}
line ""

line "The same wire RC by layer, from nets with over 80% of their routed"
line "length on the layer: extracted per um of routed length, and extracted"
line "over estimated totals."
line ""
line [format "%-8s %-6s %6s %10s %10s %8s %9s %10s %8s" class layer nets length c_per_um C_ratio coupling r_per_um R_ratio]
foreach class {clock signal} {
  foreach layer $layers {
    if {![dict exists $ratios $class $layer]} continue
    set sums [dict get $ratios $class $layer]
    line [format "%-8s %-6s %6.0f %10.1f %10.4f %8.3f %8.1f%% %10.2f %8.3f" $class $layer \
      [dict get $sums count] [dict get $sums length] \
      [expr {[dict get $sums c_extracted] / [dict get $sums length]}] \
      [expr {[dict get $sums c_extracted] / [dict get $sums c_estimate]}] \
      [expr {100.0 * [dict get $sums coupling] / [dict get $sums c_extracted]}] \
      [expr {[dict get $sums r_extracted] / [dict get $sums length]}] \
      [expr {[dict get $sums r_extracted] / [dict get $sums r_estimate]}]]
  }
}
line ""

line "Length-weighted wire RC over each class's routed layers, the values for"
line "set_wire_rc, against the estimate's."
line ""
line [format "%-8s %10s %10s %10s %10s %-16s" class c_fit r_fit c_setrc r_setrc setrc]
foreach class {clock signal} {
  set c_fit [dict get $fits $class C]
  set r_fit [dict get $fits $class R]
  set length 0.0
  set c_sum  0.0
  set r_sum  0.0
  foreach layer [dict get $c_fit terms] value [dict get $c_fit values] {
    set layer_length [dict get $totals $class routed $layer]
    set length [expr {$length + $layer_length}]
    set c_sum  [expr {$c_sum + $value * $layer_length}]
    set r_sum  [expr {$r_sum + [lindex [dict get $r_fit values] [lsearch [dict get $r_fit terms] $layer]] * $layer_length}]
  }
  set source [expr {$class eq "clock" ? "clock_tree" : "signal"}]
  lassign [dict get $setrc $source] r_setrc c_setrc
  line [format "%-8s %10.4f %10.2f %10.4f %10.2f %-16s" $class [expr {$c_sum / $length}] [expr {$r_sum / $length}] \
    $c_setrc $r_setrc [expr {$class eq "clock" ? "-layer $::env(CTS_WIRE_LAYER)" : "-signal"}]]
}
lassign [dict get $setrc clock_setrc] r_setrc c_setrc
line [format "Platform's set_wire_rc -clock: c %.4f, r %.2f." $c_setrc $r_setrc]
line ""

line "The placement estimate (Steiner trees, set_wire_rc -signal, and -clock"
line "-layer $::env(CTS_WIRE_LAYER) as the clock tree stage sets it) on the global-route"
line "database, against the extraction, and each set_wire_rc value times the"
line "ratio of totals. Extracted R includes the vias, which the placement"
line "estimate leaves out."
line ""
line [format "%-8s %12s %12s %8s %10s %10s %12s %12s %8s %10s %10s" class C_placement C_extracted ratio c_setrc c_new R_placement R_extracted ratio r_setrc r_new]
foreach class {clock signal} {
  set source [expr {$class eq "clock" ? "clock_tree" : "signal"}]
  lassign [dict get $setrc $source] r_setrc c_setrc
  set sums {}
  dict for {name kind} $nets {
    if {$kind ne $class} continue
    foreach key {placement_C extracted_C placement_R extracted_R} {
      accumulate sums $key [dict get [set values_$key] $name]
    }
  }
  set c_ratio [expr {[dict get $sums extracted_C] / [dict get $sums placement_C]}]
  set r_ratio [expr {[dict get $sums extracted_R] / [dict get $sums placement_R]}]
  line [format "%-8s %12.1f %12.1f %8.3f %10.4f %10.4f %12.0f %12.0f %8.3f %10.2f %10.2f" $class \
    [dict get $sums placement_C] [dict get $sums extracted_C] $c_ratio $c_setrc [expr {$c_setrc * $c_ratio}] \
    [dict get $sums placement_R] [dict get $sums extracted_R] $r_ratio $r_setrc [expr {$r_setrc * $r_ratio}]]
}
line ""

# ----------------------------------------------------------------------------
# Report: timing
# ----------------------------------------------------------------------------

proc mean {values} {
  return [expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}]
}

# The value below which a share of the sorted values lies
proc quantile {values share} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int(floor($share * ([llength $sorted] - 1)))}]]
}

set clock_global [read_table $work/groute_clock.txt]
set clock_routed [read_table $work/route_clock.txt]

line "3. Clock arrival at the registers"
line ""
line "Arrival of the rising clock at each register clock pin, late at the"
line "slow corner and early at the fast corner, extracted less estimated, by"
line "cells from the clock port."
line ""
line [format "%-6s %6s %10s %9s %9s %9s %10s %9s %9s %9s" depth pins ss_late mean min max ff_early mean min max]
set by_depth {}
dict for {pin values} $clock_routed {
  if {![dict exists $clock_global $pin]} continue
  lassign $values slow_routed fast_routed depth
  lassign [dict get $clock_global $pin] slow_global fast_global
  dict lappend by_depth $depth [list $slow_global $slow_routed $fast_global $fast_routed]
  dict lappend by_depth all [list $slow_global $slow_routed $fast_global $fast_routed]
}
if {![dict exists $by_depth all]} {
  error "no register clock pin timed in both sessions"
}
foreach depth [concat [lsort -integer [lsearch -all -inline -not [dict keys $by_depth] all]] all] {
  set rows [dict get $by_depth $depth]
  set slow_shift {}
  set fast_shift {}
  foreach row $rows {
    lassign $row slow_global slow_routed fast_global fast_routed
    lappend slow_shift [expr {$slow_routed - $slow_global}]
    lappend fast_shift [expr {$fast_routed - $fast_global}]
  }
  line [format "%-6s %6d %10.1f %9.1f %9.1f %9.1f %10.1f %9.1f %9.1f %9.1f" $depth [llength $rows] \
    [mean [lmap row $rows {lindex $row 1}]] [mean $slow_shift] \
    [tcl::mathfunc::min {*}$slow_shift] [tcl::mathfunc::max {*}$slow_shift] \
    [mean [lmap row $rows {lindex $row 3}]] [mean $fast_shift] \
    [tcl::mathfunc::min {*}$fast_shift] [tcl::mathfunc::max {*}$fast_shift]]
  if {$depth eq "all"} {
    set skew_global [expr {[tcl::mathfunc::max {*}[lmap row $rows {lindex $row 0}]] - [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]]}]
    set skew_routed [expr {[tcl::mathfunc::max {*}[lmap row $rows {lindex $row 1}]] - [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]}]
  }
}
line ""
line [format "Late arrival range at the slow corner: %.1f estimated, %.1f extracted." $skew_global $skew_routed]
line ""

# Setup: slack = required - arrival, so the data's share is -(its change).
# Hold: slack = arrival - required, so it is +(its change). The clock's
# share, the rest, holds the launch and capture clocks, the register's
# clock-to-output, its setup or hold time and the reconvergence credit.
set section 4
foreach check {setup hold} corner {slow fast} sign {-1 1} {
  set slack_estimate  [read_table $work/groute_$check.txt]
  set slack_extracted [read_table $work/route_$check.txt]
  set rows {}
  dict for {pin values} $slack_extracted {
    if {![dict exists $slack_estimate $pin]} continue
    lassign $values slack_routed arrival_routed launch_routed capture_routed start_routed
    lassign [dict get $slack_estimate $pin] slack_global arrival_global launch_global capture_global start_global
    set shift [expr {$slack_routed - $slack_global}]
    set data  [expr {$sign * (($arrival_routed - $launch_routed) - ($arrival_global - $launch_global))}]
    lappend rows [list $pin $slack_global $slack_routed $shift [expr {$shift - $data}] $data \
      [expr {$launch_routed - $launch_global}] [expr {$capture_routed - $capture_global}] \
      [expr {$start_routed eq $start_global}]]
  }
  if {![llength $rows]} {
    error "no $check endpoint timed in both sessions"
  }
  set rows [lsort -real -index 2 $rows]
  set worst [lrange $rows 0 199]
  set worst_global [lrange [lsort -real -index 1 $rows] 0 199]

  line "$section. [string totitle $check] slack at the $corner corner"
  line ""
  line "Worst slack, total negative slack and endpoints, estimated and extracted."
  line ""
  set slacks_global [lmap row $rows {lindex $row 1}]
  set slacks_routed [lmap row $rows {lindex $row 2}]
  line [format "%-10s %10s %12s %10s" parasitics worst tns endpoints]
  foreach label {estimate extracted} slacks [list $slacks_global $slacks_routed] {
    set tns 0.0
    foreach slack $slacks {
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
      }
    }
    line [format "%-10s %10.1f %12.1f %10d" $label [tcl::mathfunc::min {*}$slacks] $tns [llength $slacks]]
  }
  line ""
  line "Slack shift (extracted less estimated) of the 200 worst endpoints by"
  line "extracted slack, by estimated slack, and of every endpoint, with its"
  line "shares from the clock and from the data path."
  line ""
  line [format "%-12s %7s %9s %9s %9s %9s %9s %9s" endpoints count mean median p10 worst clock data]
  foreach label {"worst routed" "worst global" all} set [list $worst $worst_global $rows] {
    set shifts [lmap row $set {lindex $row 3}]
    line [format "%-12s %7d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $label [llength $set] \
      [mean $shifts] [quantile $shifts 0.5] [quantile $shifts 0.1] [tcl::mathfunc::min {*}$shifts] \
      [mean [lmap row $set {lindex $row 4}]] [mean [lmap row $set {lindex $row 5}]]]
  }
  line ""
  line "The 200 worst endpoints by extracted slack. Launch is the arrival at the"
  line "register output or input port, capture the capture clock's delay; same"
  line "is 1 where both worst paths start at one pin."
  line ""
  line [format "%-60s %9s %9s %8s %8s %8s %8s %8s %4s" endpoint estimate extracted shift clock data launch capture same]
  foreach row $worst {
    lassign $row pin slack_global slack_routed shift clock data launch capture same
    line [format "%-60s %9.1f %9.1f %8.1f %8.1f %8.1f %8.1f %8.1f %4d" $pin $slack_global $slack_routed $shift $clock $data $launch $capture $same]
  }
  line ""
  incr section
}

close $channel
