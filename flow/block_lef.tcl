# ============================================================================
# block_lef.tcl : a hardened block's abstract
# ============================================================================

# A block's abstract: each occupied routing layer blocked whole. The
# threshold implant layers are left out of the obstructions, since they
# follow the cells that repair swaps and mean nothing to a top's router, so
# that the abstracts of an early and a final database of one floorplan
# agree.
proc write_block_lef {file} {
  write_abstract_lef -bloat_occupied_layers $file.full
  set input  [open $file.full]
  set output [open $file w]
  set skip 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set skip [regexp {^(S?L|R)VT[NP]$} $layer]
    } elseif {[regexp {^\s*(END|PIN|OBS)\M} $line]} {
      set skip 0
    }
    if {!$skip} {
      puts $output $line
    }
  }
  close $input
  close $output
  file delete $file.full
}
