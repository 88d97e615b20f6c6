// ============================================================================
// rast_xcheck_icg.sv : clock gate model that flags an unknown enable
// ============================================================================

// The function of the kit's ICGx1_ASAP7_75t_R: a latch, open while CLK is
// low, holds ENA | SE, and GCLK is CLK and the latch. Every gate of the
// design is this model, so each enable is checked at every rising edge once
// the bench has set gates_checked, and reported at the first unknown one.

`timescale 1ns / 1ps

module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  import rast_xcheck_pkg::*;

  logic latched;
  bit   reported = 1'b0;

  always @(CLK or ENA or SE)
    if (!CLK)
      latched = ENA | SE;

  assign GCLK = CLK & latched;

  always @(posedge CLK) begin
    if (gates_checked && $isunknown(latched)) begin
      gate_failures++;
      if (!reported)
        $display("XCHECK cycle %0d: clock gate enable is %b in %m", int'($floor($realtime / PERIOD_NS)), latched);
      reported = 1'b1;
    end
  end

endmodule
