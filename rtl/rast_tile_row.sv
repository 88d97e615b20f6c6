// ============================================================================
// rast_tile_row.sv : operand copy and evaluators of one pixel row
// ============================================================================

module rast_tile_row
  import rast_pkg::*;
#(
  parameter  int ROW   = 0,
  localparam int STEPS = 16 / TILE_PIXELS
) (
  input  logic                clk,
  input  logic                test_enable,
  input  logic                load,
  input  logic [STEPS-1:0]    step,
  input  logic [299:0]        edges,
  input  logic [48*STEPS-1:0] digits,
  output logic [155:0]        result
);

  localparam int ROWS = TILE_PIXELS / 4;

  logic         operand_clk;
  logic         result_clk;
  logic [24:0]  edge_a    [3];
  logic [24:0]  edge_b    [3];
  logic [32:0]  base      [3][STEPS];
  logic [32:0]  base_next [3][STEPS];
  logic [32:0]  row_base  [3];
  logic [47:0]  row_digits;
  logic [155:0] result_next;

  // Row bases
  // Bits 34:4 of E0 plus 16*B*j for each pixel row j that this row evaluates.
  // Row 3 adds 48*B as 16*B + 32*B through one carry-save stage.
  for (genvar k = 0; k < 3; k++) begin : g_base
    for (genvar s = 0; s < STEPS; s++) begin : g_step
      localparam int PIXEL_ROW = ROW + ROWS * s;

      logic [32:0] lower;
      logic [32:0] single_step;
      logic [32:0] double_step;
      logic [32:0] half_sum;
      logic [32:0] half_carry;

      assign lower       = {2'b00, edges[100*k + 54 +: 31]};
      assign single_step = (PIXEL_ROW % 2 == 1) ? 33'(signed'(edges[100*k + 25 +: 25])) << 4 : 33'd0;
      assign double_step = (PIXEL_ROW / 2 == 1) ? 33'(signed'(edges[100*k + 25 +: 25])) << 5 : 33'd0;

      if (PIXEL_ROW == 3) begin : g_carry_save
        assign half_sum   = lower ^ single_step ^ double_step;
        assign half_carry = {(lower[31:0] & single_step[31:0])
                           | (lower[31:0] & double_step[31:0])
                           | (single_step[31:0] & double_step[31:0]), 1'b0};
      end else begin : g_direct
        assign half_sum   = lower;
        assign half_carry = single_step | double_step;
      end

      assign base_next[k][s] = half_sum + half_carry;
    end
  end

  // Operand registers
  // Each evaluator row keeps its own copy of the operands, so that a broadcast
  // bit fans out to the four pixels of one row only.
  rast_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    for (int k = 0; k < 3; k++) begin
      edge_a[k] <= edges[100*k      +: 25];
      edge_b[k] <= edges[100*k + 25 +: 25];
      for (int s = 0; s < STEPS; s++)
        base[k][s] <= base_next[k][s];
    end
  end

  // Step select
  always_comb begin
    row_digits = digits[47:0];
    for (int k = 0; k < 3; k++) begin
      row_base[k] = base[k][0];
    end
    for (int s = 1; s < STEPS; s++) begin
      if (step[s]) begin
        row_digits = digits[48*s +: 48];
        for (int k = 0; k < 3; k++) begin
          row_base[k] = base[k][s];
        end
      end
    end
  end

  // Evaluators
  // Result bits 39*i + 13*k + 12 : 39*i + 13*k hold the terms of edge k at pixel i as
  // {upper_sum, group_carry, group_propagate, group_zero}.
  for (genvar i = 0; i < 4; i++) begin : g_pixel
    for (genvar k = 0; k < 3; k++) begin : g_edge
      rast_tile_evaluator #(
        .COLUMN (i)
      ) u_evaluator (
        .row_base        (row_base[k]),
        .edge_a          (edge_a[k]),
        .edge_b          (edge_b[k]),
        .digits_x        (row_digits[12*i +: 6]),
        .digits_y        (row_digits[12*i + 6 +: 6]),
        .upper_sum       (result_next[39*i + 13*k + 11 +: 2]),
        .group_carry     (result_next[39*i + 13*k + 7 +: 4]),
        .group_propagate (result_next[39*i + 13*k + 4 +: 3]),
        .group_zero      (result_next[39*i + 13*k +: 4])
      );
    end
  end

  // Result register
  rast_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (|step),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= result_next;
  end

endmodule
