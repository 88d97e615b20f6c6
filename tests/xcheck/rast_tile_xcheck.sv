// ============================================================================
// rast_tile_xcheck.sv : four-state power-up simulation of the tile
// ============================================================================

`timescale 1ns / 1ps

module rast_tile_xcheck;

  import rast_pkg::*;
  import rast_xcheck_pkg::*;

  localparam int  STEPS        = 16 / TILE_PIXELS;
  localparam int  ITEMS        = 64;
  localparam int  DRAIN_CYCLES = 24;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic                      clk           = 1'b0;
  logic                      rst_n         = 1'b0;
  logic [2:0]                tile_index    = 3'd0;
  logic                      bc_in_valid   = 1'bx;
  logic                      bc_in_type    = 1'bx;
  logic [TILES-1:0]          bc_in_active  = 'x;
  logic [BROADCAST_BITS-1:0] bc_in_data    = 'x;
  logic                      bc_out_valid;
  logic                      bc_out_type;
  logic [TILES-1:0]          bc_out_active;
  logic [BROADCAST_BITS-1:0] bc_out_data;
  logic                      cov_valid;
  logic [15:0]               cov_mask;
  logic                      scan_en       = 1'b0;
  logic                      test_mode     = 1'b0;
  logic [TILE_CHAINS-1:0]    scan_in       = '0;
  logic [TILE_CHAINS-1:0]    scan_out;

  rast_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .tile_index    (tile_index),
    .bc_in_valid   (bc_in_valid),
    .bc_in_type    (bc_in_type),
    .bc_in_active  (bc_in_active),
    .bc_in_data    (bc_in_data),
    .bc_out_valid  (bc_out_valid),
    .bc_out_type   (bc_out_type),
    .bc_out_active (bc_out_active),
    .bc_out_data   (bc_out_data),
    .cov_valid     (cov_valid),
    .cov_mask      (cov_mask),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Run settings and broadcast beats
  // --------------------------------------------------------------------------

  int          reset_cycles = 1;
  int          seed         = 1;
  logic [31:0] random_state;

  logic                      item_type   [ITEMS];
  logic [TILES-1:0]          item_active [ITEMS];
  logic [BROADCAST_BITS-1:0] item_data   [ITEMS];
  int                        item_gap    [ITEMS];
  int                        item_count  = 0;
  int                        expected    = 0;

  function automatic logic [31:0] random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [255:0] random_samples();
    logic [255:0] samples;
    for (int word = 0; word < 8; word++)
      samples[32*word +: 32] = random_next();
    return samples;
  endfunction

  // Edge values that leave some samples of a footprint covered
  function automatic logic [99:0] random_edge();
    logic [24:0] a;
    logic [24:0] b;
    logic [49:0] e0;
    a  = 25'(signed'(12'(random_next())));
    b  = 25'(signed'(12'(random_next())));
    e0 = 50'(signed'(20'(random_next())));
    return {e0, b, a};
  endfunction

  task automatic add_item(input logic type_bit, input logic [TILES-1:0] active,
                          input logic [BROADCAST_BITS-1:0] data, input int gap);
    item_type[item_count]   = type_bit;
    item_active[item_count] = active;
    item_data[item_count]   = data;
    item_gap[item_count]    = gap;
    item_count++;
  endtask

  task automatic add_packet(input logic [1:0] count_log2);
    for (int beat = 0; beat < 4; beat++)
      add_item(1'b1, '1, {43'd0, 2'(beat), count_log2, random_samples()}, 0);
  endtask

  // Footprints at the tile's least spacing, with a longer gap after every
  // second one
  task automatic add_footprints(input logic [1:0] count_log2, input int count);
    logic [TILES-1:0] active;
    active = TILES'((16'd1 << (16'd1 << count_log2)) - 16'd1);
    for (int index = 0; index < count; index++) begin
      add_item(1'b0, active, {3'(random_next()), random_edge(), random_edge(), random_edge()},
               STEPS - 1 + ((index % 2 == 1) ? 3 : 0));
      if (active[tile_index]) expected++;
    end
  endtask

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("tile=%d", tile_index));
    random_state = 32'h9E3779B9 ^ (32'(seed) * 32'h85EBCA6B);

    add_packet(2'd3);
    add_footprints(2'd3, 8);
    add_packet(2'd0);
    add_footprints(2'd0, 6);
    add_packet(2'd2);
    add_footprints(2'd2, 6);
    add_packet(2'd1);
    add_footprints(2'd1, 6);

    $display("tile %0d, reset of %0d cycles, %0d broadcast beats", tile_index, reset_cycles, item_count);
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // --------------------------------------------------------------------------
  // Reset, then the beats
  // --------------------------------------------------------------------------

  // Cycle n follows the n-th rising edge. rst_n is low for reset_cycles
  // cycles from power-up, so the reset ends with the edge that starts cycle
  // reset_cycles + 1, the first cycle checked.
  int    first_checked;
  int    item_pointer = 0;
  int    idle         = 0;
  int    seen         = 0;
  int    failures     = 0;
  int    drain        = 0;
  string reported [$];

  always @(posedge clk) begin
    if (cycle >= first_checked && cov_valid === 1'b1) seen++;
    cycle++;

    rst_n <= cycle >= reset_cycles;

    // Broadcast inputs are unknown while rst_n is low. bc_out_valid is
    // bc_in_valid one cycle later, so the last reset cycle, in which rst_n
    // is already high, takes a known valid, as the column head gives it.
    if (cycle < reset_cycles) begin
      bc_in_valid  <= 1'bx;
      bc_in_type   <= 1'bx;
      bc_in_active <= 'x;
      bc_in_data   <= 'x;
    end else if (cycle == reset_cycles) begin
      bc_in_valid <= 1'b0;
    end else if (idle > 0 || item_pointer >= item_count) begin
      idle--;
      bc_in_valid <= 1'b0;
    end else begin
      bc_in_valid  <= 1'b1;
      bc_in_type   <= item_type[item_pointer];
      bc_in_active <= item_active[item_pointer];
      bc_in_data   <= item_data[item_pointer];
      idle         = item_gap[item_pointer];
      item_pointer++;
    end

    if (item_pointer >= item_count && idle <= 0) drain++;
    if (drain > DRAIN_CYCLES) finish_run();
  end

  // --------------------------------------------------------------------------
  // Checks, in the middle of each cycle
  // --------------------------------------------------------------------------

  function automatic string bits(input logic [63:0] value, input int width);
    string text;
    text = "";
    for (int index = width - 1; index >= 0; index--)
      text = {text, $sformatf("%b", value[index])};
    return text;
  endfunction

  // Each signal is reported at the first cycle in which it is unknown
  function automatic bit first_report(input string name);
    foreach (reported[index])
      if (reported[index] == name) return 1'b0;
    reported.push_back(name);
    return 1'b1;
  endfunction

  task automatic expect_known(input string name, input logic [63:0] value, input int width);
    if ($isunknown(value)) begin
      failures++;
      if (first_report(name))
        $display("XCHECK cycle %0d: %s is %s", cycle, name, bits(value, width));
    end
  endtask

  task automatic expect_known_beat(input string name, input logic valid, input logic [511:0] value);
    if (valid === 1'b1 && $isunknown(value)) begin
      failures++;
      if (first_report(name))
        $display("XCHECK cycle %0d: %s is unknown under its valid", cycle, name);
    end
  endtask

  assign first_checked = reset_cycles + 1;

  always @(negedge clk) begin
    if (cycle >= first_checked) begin
      gates_checked = 1'b1;

      // Ports
      expect_known("bc_out_valid", 64'(bc_out_valid), 1);
      expect_known("cov_valid", 64'(cov_valid), 1);
      expect_known_beat("bc_out_type, bc_out_active and bc_out_data", bc_out_valid,
                        512'({bc_out_type, bc_out_active, bc_out_data}));
      expect_known_beat("cov_mask", cov_valid, 512'(cov_mask));

      // Active footprint pipeline
      expect_known("active", 64'(dut.active), STEPS + 3);
    end
  end

  task automatic finish_run();
    failures += gate_failures;
    $display("cycles %0d: %0d coverage results, %0d expected for tile %0d", cycle, seen, expected, tile_index);
    if (seen != expected) begin
      $display("XCHECK the tile returned %0d coverage results, the beats ask for %0d", seen, expected);
      failures++;
    end
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("%0d unknown values after reset, %0d of them at clock gate enables", failures, gate_failures);
      $display("XCHECK FAIL");
    end
    $finish;
  endtask

endmodule
