# ============================================================================
# scan_order.tcl : scan chains reordered along the built clock tree
# ============================================================================

# Sourced by the tree stage once the tree is built, before timing repair.
# The scan stage stitches each chain by location, so neighbours often hang
# on different gate copies or taps, and each shift path then sees the
# uncommon part of the tree with its on-chip variation at FF. Here each
# chain keeps its flops, head and tail, and takes them in the order of a
# walk down the tree: branches by their mean place in the stitched order,
# and flops of one leaf net by their stitched order.

# ----------------------------------------------------------------------------
# Clock path of a register
# ----------------------------------------------------------------------------

# Driver instances from the root down to the register's leaf net
proc clock_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && $net ne $::clock_net} {
    set driver [driver_of $net]
    if {$driver eq {}} break
    set path [linsert $path 0 [$driver getName]]
    set net [[clock_input $driver] getNet]
  }
  return $path
}

proc leaf_net {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc chain_length {insts} {
  set length 0
  set last {}
  foreach inst $insts {
    set here [iterm_location [$inst findITerm CLK]]
    if {$last ne {}} {
      set length [expr {$length + [distance $last $here]}]
    }
    set last $here
  }
  return [um $length]
}

proc leaf_changes {insts} {
  set changes 0
  set last {}
  foreach inst $insts {
    set leaf [leaf_net $inst]
    if {$last ne {} && $leaf ne $last} {
      incr changes
    }
    set last $leaf
  }
  return $changes
}

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------

set chain_flops {}
set chain_tails {}
set stitched [open $::env(BUILD)/5_1_scan_chains.rpt r]
while {[gets $stitched line] >= 0} {
  if {![regexp {^(\S+)\s+(\S+)$} $line -> chain name]} {
    utl::error FLW 84 "Scan order: unreadable line in the chain report: $line"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 80 "Scan order: $name of chain $chain is not in the database"
  }
  if {[is_register $inst]} {
    dict lappend chain_flops $chain $inst
  } else {
    dict set chain_tails $chain $inst
  }
}
close $stitched

# The consumer of a chain's last output, behind any repair buffers: the
# buffer of a scan output port or a tile's scan input
proc chain_tail {chain last} {
  set nets [list [[$last findITerm QN] getNet]]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        return $iterm
      }
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      foreach bterm [$output getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return $iterm
        }
      }
      lappend nets $output
    }
  }
  utl::error FLW 81 "Scan order: no tail found after [$last getName] on chain $chain"
}

# ----------------------------------------------------------------------------
# Order along the tree
# ----------------------------------------------------------------------------

set ordered [open $::env(BUILD)/5_2_scan_chains.rpt w]
set summary [open $::env(BUILD)/5_2_scan_order.rpt w]
puts $summary [format "%-6s %6s %14s %14s %12s %12s" chain flops "leaf changes" "(stitched)" "length um" "(stitched)"]

foreach chain [lsort -integer [dict keys $chain_flops]] {
  set flops [dict get $chain_flops $chain]
  set head  [[[lindex $flops 0] findITerm SI] getNet]
  set tail  [chain_tail $chain [lindex $flops end]]

  # Mean stitched place of every branch, as a key from the root down
  set paths {}
  set totals {}
  set index 0
  foreach inst $flops {
    set path [clock_path $inst]
    dict set paths [$inst getName] $path
    for {set depth 1} {$depth <= [llength $path]} {incr depth} {
      set prefix [lrange $path 0 [expr {$depth - 1}]]
      dict lappend totals $prefix $index
    }
    incr index
  }
  set means {}
  dict for {prefix members} $totals {
    dict set means $prefix [expr {double([tcl::mathop::+ {*}$members]) / [llength $members]}]
  }
  set keyed {}
  set index 0
  foreach inst $flops {
    set path [dict get $paths [$inst getName]]
    set key {}
    for {set depth 1} {$depth <= [llength $path]} {incr depth} {
      set mean [dict get $means [lrange $path 0 [expr {$depth - 1}]]]
      lappend key [format "%010.2f:%s" $mean [lindex $path [expr {$depth - 1}]]]
    }
    lappend key [format "%010.2f:%s" $index [$inst getName]]
    lappend keyed [list [join $key "|"] $inst]
    incr index
  }
  set order [lmap entry [lsort -ascii -index 0 $keyed] {lindex $entry 1}]

  # Stitch again: each scan input from the output of the flop before it
  set previous $head
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect $previous

  foreach inst $order {
    puts $ordered [format "%d %s" $chain [$inst getName]]
  }
  if {[dict exists $chain_tails $chain]} {
    puts $ordered [format "%d %s" $chain [[dict get $chain_tails $chain] getName]]
  }
  puts $summary [format "%-6d %6d %14d %14d %12.0f %12.0f" $chain [llength $flops] \
    [leaf_changes $order] [leaf_changes $flops] [chain_length $order] [chain_length $flops]]
  utl::info FLW 82 [format "Scan order: chain %d, %d flops, leaf changes %d (stitched %d)" \
    $chain [llength $flops] [leaf_changes $order] [leaf_changes $flops]]
}
close $ordered

# ----------------------------------------------------------------------------
# Repair buffers left without loads
# ----------------------------------------------------------------------------

# The scan stage's repair may have buffered a scan input alone; once that
# input moves, its buffer drives nothing
set removed 1
set unloaded 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [loads_of $output]] || [llength [$output getBTerms]])} continue
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    incr unloaded
  }
}
puts $summary "buffers removed without loads: $unloaded"
close $summary
utl::info FLW 83 "Scan order: $unloaded buffers without loads removed"
