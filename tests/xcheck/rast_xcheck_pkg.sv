// ============================================================================
// rast_xcheck_pkg.sv : state shared by the benches and the gate model
// ============================================================================

`timescale 1ns / 1ps

package rast_xcheck_pkg;

  localparam real PERIOD_NS = 0.8889;

  // Cycle n follows the n-th rising edge, at n - 1/2 periods, so the edge
  // at time t ends cycle floor(t / PERIOD_NS)
  int cycle         = 0;

  // Set by the bench once every reset copy has ended
  bit gates_checked = 1'b0;
  int gate_failures = 0;

endpackage
