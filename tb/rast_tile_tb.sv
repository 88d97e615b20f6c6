// ============================================================================
// rast_tile_tb.sv : self-checking testbench of the sample tile
// ============================================================================

`timescale 1ns / 1ps

module rast_tile_tb;

  import rast_pkg::*;

  // --------------------------------------------------------------------------
  // Interface figures and run limits
  // --------------------------------------------------------------------------

  localparam int STEPS           = 16 / TILE_PIXELS;
  localparam int COVERAGE_CYCLES = STEPS + 3;
  localparam int FOOTPRINT_GAP   = STEPS;
  localparam int HISTORY         = 8;
  localparam int INITIAL_RESET   = 8;
  localparam int RESETS          = 16;
  localparam int RUN_CYCLES      = 50000;
  localparam int DRAIN_CYCLES    = 16;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic                      clk           = 1'b0;
  logic                      rst_n         = 1'b0;
  logic [2:0]                tile_index    = 3'd0;
  logic                      bc_in_valid   = 1'b0;
  logic                      bc_in_type    = 1'b0;
  logic [TILES-1:0]          bc_in_active  = '0;
  logic [BROADCAST_BITS-1:0] bc_in_data    = '0;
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
  // State of the testbench
  // --------------------------------------------------------------------------

  longint      cycle  = 0;
  bit          failed = 1'b0;
  logic [31:0] random_state = 32'h1;

  // Inputs of the cycle that ended at the last edge
  logic                      last_valid  = 1'b0;
  logic                      last_type   = 1'b0;
  logic [TILES-1:0]          last_active = '0;
  logic [BROADCAST_BITS-1:0] last_data   = '0;

  // Offsets of this tile's sample, {sy, sx} for each table entry
  logic [7:0] offsets [16];

  // Per cycle, modulo HISTORY: rst_n low, footprint evaluated, its mask
  bit          history_reset [HISTORY];
  bit          history_valid [HISTORY];
  logic [15:0] history_mask  [HISTORY];

  // Sender
  int           packet_beat    = 4;
  logic [1:0]   packet_count   = 2'd0;
  logic [255:0] packet_samples = '0;
  longint       last_footprint = -100;
  longint       reset_at     [RESETS];
  int           reset_length [RESETS];
  int           reset_number   = 0;
  bit           first_after    = 1'b0;

  // Counts
  longint beats_sent        = 0;
  longint footprints_sent   = 0;
  longint coverage_checked  = 0;
  longint covered_samples   = 0;
  longint edge_samples      = 0;
  longint first_cycle_beats = 0;

  // Inputs for the next cycle
  logic                      next_rst_n;
  logic                      next_valid;
  logic                      next_type;
  logic [TILES-1:0]          next_active;
  logic [BROADCAST_BITS-1:0] next_data;

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------

  int  seed      = 1;
  int  tile      = 0;
  real period_ns = 0.8889;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("tile=%d", tile));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (tile < 0 || tile >= TILES) begin
      $display("tile index %0d out of range", tile);
      $display("BENCH FAIL");
      $finish;
    end
    tile_index = 3'(tile);

    random_state = 32'h9E3779B9 ^ (32'(seed) * 32'h85EBCA6B);
    if (random_state == 0) random_state = 32'h1;

    // Resets in mid-traffic, spread over the run
    for (int number = 0; number < RESETS; number++) begin
      reset_at[number]     = longint'((number + 1) * (RUN_CYCLES / (RESETS + 1))) + longint'(random_next() % 200);
      reset_length[number] = 1 + int'(random_next() % 4);
    end
    for (int entry = 0; entry < 16; entry++) offsets[entry] = 8'd0;
    for (int slot = 0; slot < HISTORY; slot++) begin
      history_reset[slot] = 1'b1;
      history_valid[slot] = 1'b0;
      history_mask[slot]  = '0;
    end

    $display("tile %0d seed %0d: %0d cycles, %0d resets", tile, seed, RUN_CYCLES, RESETS);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  function automatic logic [31:0] random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [BROADCAST_BITS-1:0] random_bits();
    logic [319:0] bits;
    for (int word = 0; word < 10; word++) bits[32*word +: 32] = random_next();
    return bits[BROADCAST_BITS-1:0];
  endfunction

  function automatic logic [255:0] random_samples();
    logic [255:0] samples;
    for (int word = 0; word < 8; word++) samples[32*word +: 32] = random_next();
    return samples;
  endfunction

  function automatic longint signed offset_x(input int entry);
    return longint'(signed'(offsets[entry][3:0]));
  endfunction

  function automatic longint signed offset_y(input int entry);
    return longint'(signed'(offsets[entry][7:4]));
  endfunction

  // Edge value at sample s of pixel (i, j), from E0 at the center of pixel (0, 0)
  function automatic logic [49:0] edge_value(input logic [99:0] edge_bits, input int entry);
    longint signed a;
    longint signed b;
    longint signed e0;
    longint signed value;
    a     = longint'(signed'(edge_bits[24:0]));
    b     = longint'(signed'(edge_bits[49:25]));
    e0    = longint'(signed'(edge_bits[99:50]));
    value = e0 + a * (256 * longint'(entry % 4) + 16 * offset_x(entry))
               + b * (256 * longint'(entry / 4) + 16 * offset_y(entry));
    return value[49:0];
  endfunction

  // Top-left rule
  function automatic logic [15:0] expected_mask(input logic [BROADCAST_BITS-1:0] data);
    logic [15:0] mask;
    logic [49:0] value;
    for (int entry = 0; entry < 16; entry++) begin
      mask[entry] = 1'b1;
      for (int k = 0; k < 3; k++) begin
        value = edge_value(data[100*k +: 100], entry);
        if (value[49] || (value == 50'd0 && !data[300 + k])) mask[entry] = 1'b0;
      end
    end
    return mask;
  endfunction

  function automatic int on_edge(input logic [BROADCAST_BITS-1:0] data);
    int count;
    count = 0;
    for (int entry = 0; entry < 16; entry++)
      for (int k = 0; k < 3; k++)
        if (edge_value(data[100*k +: 100], entry) == 50'd0) count++;
    return count;
  endfunction

  // Wide values of any sign, small ones, and ones that put a sample on the edge
  function automatic logic [99:0] random_edge();
    logic [24:0]   a;
    logic [24:0]   b;
    logic [49:0]   e0;
    logic [99:0]   edge_bits;
    bit            wide;
    bit            through;
    int            entry;
    longint signed delta;
    wide    = random_next() % 3 == 0;
    through = !wide && random_next() % 2 == 0;
    if (wide) begin
      a  = 25'(random_next());
      b  = 25'(random_next());
      e0 = {18'(random_next()), random_next()};
    end else begin
      a  = 25'(signed'(12'(random_next())));
      b  = 25'(signed'(12'(random_next())));
      if (random_next() % 4 == 0) a = '0;
      else if (random_next() % 4 == 0) b = '0;
      e0 = 50'(signed'(20'(random_next())));
    end
    edge_bits = {e0, b, a};
    if (through) begin
      entry     = int'(random_next() % 16);
      delta     = longint'(random_next() % 3) - 1;
      e0        = 50'(delta) - edge_value({50'd0, b, a}, entry);
      edge_bits = {e0, b, a};
    end
    return edge_bits;
  endfunction

  task automatic fail(input string message);
    $display("cycle %0d: %s", cycle, message);
    $display("BENCH FAIL");
    failed = 1'b1;
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Checks of the cycle that ends at this edge
  // --------------------------------------------------------------------------

  // Broadcast forwarding
  // Cahors-RAST Engine Interface Description, section 9 (Tile ports): each
  // bc_out_* is its bc_in_* one cycle later. The section makes no exception
  // for reset, so this is checked in every cycle from the first edge on,
  // reset cycles included. bc_in_valid is held low while rst_n is low, as
  // the engine holds it (Cahors-RAST Engine Specification, section 6.3).
  task automatic check_broadcast();
    if (cycle == 0) return;
    if (bc_out_valid !== last_valid)
      fail($sformatf("bc_out_valid %b, bc_in_valid was %b one cycle earlier (rst_n %b)", bc_out_valid, last_valid, rst_n));
    if (bc_out_type !== last_type || bc_out_active !== last_active)
      fail($sformatf("bc_out_type %b bc_out_active %b, bc_in_type %b bc_in_active %b one cycle earlier",
                     bc_out_type, bc_out_active, last_type, last_active));
    if (bc_out_data !== last_data)
      fail($sformatf("bc_out_data differs from bc_in_data one cycle earlier\n  expected %h\n  received %h",
                     last_data, bc_out_data));
  endtask

  // Coverage
  // A footprint beat that this tile evaluates in cycle t gives cov_valid in
  // cycle t + COVERAGE_CYCLES, and no other cycle has it. Cycles whose
  // footprint could have been cut by a reset are not judged, since the tile's
  // coverage in reset is not specified.
  task automatic check_coverage();
    int  slot;
    bit  judged;
    slot   = int'((cycle - COVERAGE_CYCLES) % HISTORY);
    judged = cycle >= COVERAGE_CYCLES;
    for (longint past = cycle - COVERAGE_CYCLES; past < cycle && judged; past++)
      if (history_reset[int'(past % HISTORY)]) judged = 1'b0;
    if (!judged) return;

    if (cov_valid !== history_valid[slot])
      fail($sformatf("cov_valid %b, a footprint for this tile %0s %0d cycles earlier", cov_valid,
                     history_valid[slot] ? "was sent" : "was not sent", COVERAGE_CYCLES));
    if (history_valid[slot]) begin
      if (cov_mask !== history_mask[slot])
        fail($sformatf("cov_mask %b, expected %b", cov_mask, history_mask[slot]));
      coverage_checked++;
      covered_samples += $countones(cov_mask);
    end
  endtask

  // The beat of this cycle: its mask with the offsets held so far, then the
  // offsets that it or a reset leaves for the next cycle
  task automatic record_inputs();
    int slot;
    slot                = int'(cycle % HISTORY);
    history_reset[slot] = !rst_n;
    history_valid[slot] = bc_in_valid && !bc_in_type && bc_in_active[tile_index] && rst_n;
    history_mask[slot]  = history_valid[slot] ? expected_mask(bc_in_data) : '0;
    if (history_valid[slot]) edge_samples += longint'(on_edge(bc_in_data));

    if (bc_in_valid && bc_in_type && bc_in_data[259:258] == tile_index[2:1])
      for (int entry = 0; entry < 16; entry++)
        offsets[entry] = bc_in_data[128*tile_index[0] + 8*entry +: 8];

    // Cahors-RAST Engine Specification, section 3.3: the tiles return to the
    // reset configuration, every offset zero
    if (!rst_n)
      for (int entry = 0; entry < 16; entry++) offsets[entry] = 8'd0;

    last_valid  = bc_in_valid;
    last_type   = bc_in_type;
    last_active = bc_in_active;
    last_data   = bc_in_data;
  endtask

  // --------------------------------------------------------------------------
  // Inputs of the next cycle
  // --------------------------------------------------------------------------

  task automatic sequence_reset();
    next_rst_n = 1'b1;
    if (cycle + 1 < INITIAL_RESET) next_rst_n = 1'b0;
    if (reset_number < RESETS && cycle + 1 >= reset_at[reset_number]) begin
      if (cycle + 1 < reset_at[reset_number] + longint'(reset_length[reset_number])) begin
        next_rst_n = 1'b0;
      end else begin
        reset_number++;
        packet_beat = 4;
      end
    end
    first_after = next_rst_n && !rst_n;
  endtask

  // Complete packets with their four beats in a row, footprints at least
  // FOOTPRINT_GAP cycles apart, idle cycles between. A beat is sent in the
  // first cycle that each reset leaves free.
  task automatic drive_broadcast();
    int choice;
    next_valid  = 1'b0;
    next_type   = random_next() % 2 == 0;
    next_active = TILES'(random_next());
    next_data   = random_bits();

    if (!next_rst_n) return;

    choice = int'(random_next() % 100);
    if (packet_beat < 4) begin
      next_valid  = 1'b1;
      next_type   = 1'b1;
      next_active = '1;
      next_data   = {43'd0, 2'(packet_beat), packet_count, packet_samples};
      packet_beat++;
      if (packet_beat < 4) packet_samples = random_samples();
    end else if (cycle + 1 - last_footprint >= FOOTPRINT_GAP && (choice < 60 || first_after)) begin
      next_valid  = 1'b1;
      next_type   = 1'b0;
      if (random_next() % 4 != 0) next_active[tile_index] = 1'b1;
      next_data   = {3'(random_next()), random_edge(), random_edge(), random_edge()};
      last_footprint = cycle + 1;
      footprints_sent++;
    end else if (choice < 68 || first_after) begin
      packet_count   = 2'(random_next());
      packet_samples = random_samples();
      next_valid     = 1'b1;
      next_type      = 1'b1;
      next_active    = '1;
      next_data      = {43'd0, 2'd0, packet_count, packet_samples};
      packet_beat    = 1;
      packet_samples = random_samples();
    end

    if (next_valid) beats_sent++;
    if (next_valid && first_after) first_cycle_beats++;
  endtask

  // --------------------------------------------------------------------------
  // End of run
  // --------------------------------------------------------------------------

  task automatic finish_run();
    $display("cycles %0d: %0d beats, %0d footprints, %0d coverage results checked with %0d covered samples, %0d samples on an edge",
             cycle, beats_sent, footprints_sent, coverage_checked, covered_samples, edge_samples);
    $display("beats in the first cycle after a reset: %0d", first_cycle_beats);
    if (coverage_checked == 0 || covered_samples == 0) fail("no covered sample was checked");
    if (edge_samples == 0) fail("no sample lay on an edge");
    if (covered_samples == 16 * coverage_checked) fail("every checked sample was covered");
    if (first_cycle_beats < RESETS) fail("a reset was not followed by a beat in its first cycle");
    if (!failed) $display("BENCH PASS");
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Clock edge
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!failed) begin
      check_broadcast();
      check_coverage();
      record_inputs();

      sequence_reset();
      drive_broadcast();
      if (cycle >= RUN_CYCLES) begin
        next_valid = 1'b0;
        if (cycle >= RUN_CYCLES + DRAIN_CYCLES) finish_run();
      end

      rst_n        <= next_rst_n;
      bc_in_valid  <= next_valid;
      bc_in_type   <= next_type;
      bc_in_active <= next_active;
      bc_in_data   <= next_data;
      cycle++;
    end
  end

endmodule
