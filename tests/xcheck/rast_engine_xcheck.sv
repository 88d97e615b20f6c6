// ============================================================================
// rast_engine_xcheck.sv : four-state power-up simulation of the engine
// ============================================================================

`timescale 1ns / 1ps

module rast_engine_xcheck;

  import rast_pkg::*;
  import rast_xcheck_pkg::*;

  localparam int  CREDITS      = 5;
  localparam int  BEATS        = 64;
  localparam int  FOOTPRINTS   = 64;
  localparam int  DRAIN_CYCLES = 80;
  localparam int  CYCLE_LIMIT  = 3000;

  // Internal state takes registered copies of the resets, two registers
  // deep at most (the tiles' reset registers, the stream's delayed copies),
  // so it is checked from one cycle after the ports
  localparam int  COPY_DELAY   = 1;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic                      clk            = 1'b0;
  logic                      rst_n          = 1'b0;
  logic                      str_rst_n      = 1'b0;
  logic                      str_in_valid   = 1'bx;
  logic                      str_in_type    = 1'bx;
  logic [STREAM_BITS-1:0]    str_in_data    = 'x;
  logic                      str_in_credit;
  logic                      str_out_valid;
  logic                      str_out_type;
  logic [STREAM_BITS-1:0]    str_out_data;
  logic                      str_out_credit = 1'bx;
  logic                      fp_valid       = 1'bx;
  logic [FOOTPRINT_BITS-1:0] fp_data        = 'x;
  logic                      fp_ready;
  logic                      cov_valid;
  logic [COVERAGE_BITS-1:0]  cov_data;
  logic                      cov_ready      = 1'b1;
  logic                      scan_en        = 1'b0;
  logic                      test_mode      = 1'b0;
  logic [ENGINE_CHAINS-1:0]  scan_in        = '0;
  logic [ENGINE_CHAINS-1:0]  scan_out;

  rast_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .str_rst_n      (str_rst_n),
    .str_in_valid   (str_in_valid),
    .str_in_type    (str_in_type),
    .str_in_data    (str_in_data),
    .str_in_credit  (str_in_credit),
    .str_out_valid  (str_out_valid),
    .str_out_type   (str_out_type),
    .str_out_data   (str_out_data),
    .str_out_credit (str_out_credit),
    .fp_valid       (fp_valid),
    .fp_data        (fp_data),
    .fp_ready       (fp_ready),
    .cov_valid      (cov_valid),
    .cov_data       (cov_data),
    .cov_ready      (cov_ready),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Run settings, stream beats and footprints
  // --------------------------------------------------------------------------

  int          reset_cycles = 1;
  bit          row_only     = 1'b0;
  bit          neighbours   = 1'b0;
  bit          east_prompt  = 1'b0;
  int          seed         = 1;
  logic [31:0] random_state;

  logic                   beat_type  [BEATS];
  logic [STREAM_BITS-1:0] beat_data  [BEATS];
  int                     beat_count = 0;
  logic [15:0]            primitives = 16'd0;

  logic [FOOTPRINT_BITS-1:0] footprint       [FOOTPRINTS];
  int                        footprint_count = 0;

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

  // An edge that covers every sample, or one that covers some of a footprint
  function automatic logic [99:0] edge_always();
    return {50'd1, 25'd0, 25'd0};
  endfunction

  function automatic logic [99:0] edge_random();
    logic [24:0] a;
    logic [24:0] b;
    logic [49:0] c;
    a = 25'(signed'(10'(random_next())));
    b = 25'(signed'(10'(random_next())));
    c = 50'(signed'(24'(random_next())));
    return {c, b, a};
  endfunction

  task automatic add_beat(input logic type_bit, input logic [STREAM_BITS-1:0] data);
    beat_type[beat_count] = type_bit;
    beat_data[beat_count] = data;
    beat_count++;
  endtask

  task automatic add_config(input logic [1:0] index, input logic [1:0] count_log2);
    add_beat(1'b1, {72'd0, index, count_log2, random_samples()});
  endtask

  task automatic add_packet(input logic [1:0] count_log2);
    for (int index = 0; index < 4; index++)
      add_config(2'(index), count_log2);
  endtask

  task automatic add_primitive(input bit covering, input logic [7:0] sample_mask);
    logic [99:0] edges [3];
    for (int k = 0; k < 3; k++)
      edges[k] = (covering || k > 0) ? edge_always() : edge_random();
    add_beat(1'b0, {8'(random_next()), 16'(random_next()), sample_mask, edges[2], edges[1], edges[0]});
    primitives++;
  endtask

  task automatic add_footprints(input logic [15:0] number, input int count);
    for (int index = 0; index < count; index++) begin
      footprint[footprint_count] = {1'b0, number, 14'(signed'(6'(random_next()))), 14'(signed'(6'(random_next())))};
      footprint_count++;
    end
  endtask

  task automatic add_marker(input logic [15:0] number);
    footprint[footprint_count] = {1'b1, number, 28'd0};
    footprint_count++;
  endtask

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("row_only=%d", row_only));
    void'($value$plusargs("neighbours=%d", neighbours));
    void'($value$plusargs("east_prompt=%d", east_prompt));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E3779B9 ^ (32'(seed) * 32'h85EBCA6B);

    // A packet, primitives, a packet cut by a primitive, a packet of one
    // sample, more primitives
    add_packet(2'd3);
    add_primitive(1'b1, 8'hFF);
    add_primitive(1'b0, 8'h5A);
    add_primitive(1'b1, 8'h0F);
    add_config(2'd0, 2'd2);
    add_config(2'd1, 2'd2);
    add_primitive(1'b0, 8'hFF);
    add_packet(2'd0);
    add_primitive(1'b1, 8'hFF);
    add_primitive(1'b0, 8'hFF);
    add_primitive(1'b0, 8'h01);
    add_packet(2'd2);
    add_primitive(1'b1, 8'hF0);

    // The first footprint is offered in the first cycle after the reset,
    // before its primitive
    add_footprints(16'd0, 3);
    add_footprints(16'd1, 2);
    add_footprints(16'd2, 2);
    add_marker(16'd3);
    add_footprints(16'd3, 1);
    add_footprints(16'd4, 3);
    add_footprints(16'd5, 2);
    add_footprints(16'd6, 1);
    add_footprints(16'd7, 4);
    add_marker(primitives);

    $display("reset of %0d cycles on %0s, inputs ignored in reset unknown %0s, east credits %0s",
             reset_cycles, row_only ? "str_rst_n alone" : "rst_n and str_rst_n",
             neighbours ? "before the first edge" : "through the reset",
             east_prompt ? "returned after two cycles" : "tied high");
    $display("%0d stream beats, %0d footprint entries", beat_count, footprint_count);
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // --------------------------------------------------------------------------
  // Reset, then the west sender, the coarse rasterizer and shader dispatch
  // --------------------------------------------------------------------------

  // Cycle n follows the n-th rising edge. The resets are low for
  // reset_cycles cycles from power-up, so the reset ends with the edge that
  // starts cycle reset_cycles + 1, the first cycle checked at the ports.
  int     first_checked;
  int     internal_checked;
  int     west_credits  = CREDITS;
  int     beat_pointer  = 0;
  int     fp_pointer    = 0;
  int     coverage_seen = 0;
  int     forwarded     = 0;
  int     failures      = 0;
  int     drain         = 0;
  longint credit_due [$];
  string  reported [$];

  assign first_checked    = reset_cycles + 1;
  assign internal_checked = first_checked + COPY_DELAY;

  always @(posedge clk) begin
    logic in_reset;

    // Transfers of the cycle that ends here
    if (cycle >= first_checked) begin
      if (str_in_credit === 1'b1) west_credits++;
      if (str_in_valid === 1'b1) west_credits--;
      if (fp_valid === 1'b1 && fp_ready === 1'b1) fp_pointer++;
      if (cov_valid === 1'b1 && cov_ready) coverage_seen++;
      if (str_out_valid === 1'b1) begin
        forwarded++;
        credit_due.push_back(cycle + 2);
      end
    end
    cycle++;
    in_reset = cycle <= reset_cycles;

    rst_n     <= row_only || cycle >= reset_cycles;
    str_rst_n <= cycle >= reset_cycles;

    // Inputs that the engine ignores in reset are unknown there. Neighbours
    // that share the row reset drive them low from the first edge on.
    if (in_reset && neighbours && cycle > 0) begin
      str_in_valid   <= 1'b0;
      str_out_credit <= 1'b0;
      fp_valid       <= 1'b0;
    end else if (in_reset) begin
      str_in_valid   <= 1'bx;
      str_in_type    <= 1'bx;
      str_in_data    <= 'x;
      str_out_credit <= 1'bx;
      fp_valid       <= 1'bx;
      fp_data        <= 'x;
      cov_ready      <= 1'b1;
    end else begin
      str_in_valid <= beat_pointer < beat_count && west_credits > 0;
      str_in_type  <= beat_type[beat_pointer];
      str_in_data  <= beat_data[beat_pointer];
      if (beat_pointer < beat_count && west_credits > 0) beat_pointer++;

      if (!east_prompt) begin
        str_out_credit <= 1'b1;
      end else if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
        str_out_credit <= 1'b1;
        void'(credit_due.pop_front());
      end else begin
        str_out_credit <= 1'b0;
      end

      fp_valid <= fp_pointer < footprint_count;
      fp_data  <= fp_pointer < footprint_count ? footprint[fp_pointer] : '0;

      // Back-pressure in bursts, so that beats wait in the output FIFO
      cov_ready <= (cycle / 16) % 3 != 1;
    end

    if (!in_reset && beat_pointer >= beat_count && fp_pointer >= footprint_count) drain++;
    if (drain > DRAIN_CYCLES || cycle > CYCLE_LIMIT) finish_run();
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

  // Ports: valid, ready and credit outputs, and the payload under a valid
  task automatic check_ports();
    expect_known("str_in_credit", 64'(str_in_credit), 1);
    expect_known("str_out_valid", 64'(str_out_valid), 1);
    expect_known("fp_ready", 64'(fp_ready), 1);
    expect_known("cov_valid", 64'(cov_valid), 1);
    expect_known_beat("str_out_type and str_out_data", str_out_valid, 512'({str_out_type, str_out_data}));
    expect_known_beat("cov_data", cov_valid, 512'(cov_data));
  endtask

  // Control state of the engine: reset copies, valid bits, counters and
  // pointers, and the SRAM enables with their addresses
  task automatic check_engine();
    expect_known("stream_reset_n", 64'(dut.stream_reset_n), 1);
    expect_known("engine_reset_n", 64'(dut.engine_reset_n), 1);

    expect_known("u_stream.occupancy", 64'(dut.u_stream.occupancy), 3);
    expect_known("u_stream.oldest", 64'(dut.u_stream.oldest), 3);
    expect_known("u_stream.forward_done", 64'(dut.u_stream.forward_done), 3);
    expect_known("u_stream.local_done", 64'(dut.u_stream.local_done), 3);
    expect_known("u_stream.arrival", 64'(dut.u_stream.arrival), 1);
    expect_known("u_stream.entry_fresh", 64'(dut.u_stream.entry_fresh), 5);
    expect_known("u_stream.east_credits", 64'(dut.u_stream.east_credits), 3);
    expect_known("u_stream.credit_return", 64'(dut.u_stream.credit_return), 1);
    expect_known("u_stream.middle_valid", 64'(dut.u_stream.middle_valid), 1);
    expect_known("u_stream.assembling", 64'(dut.u_stream.assembling), 1);
    expect_known("u_stream.expected_beat", 64'(dut.u_stream.expected_beat), 2);
    expect_known("u_stream.local_number", 64'(dut.u_stream.local_number), 16);
    expect_known("u_stream.arrival_count", 64'(dut.u_stream.arrival_count), 16);
    expect_known("u_stream.prim_valid", 64'(dut.u_stream.prim_valid), 1);
    expect_known("u_stream.packet_valid", 64'(dut.u_stream.packet_valid), 1);
    expect_known("u_stream.consume", 64'(dut.u_stream.consume), 1);

    expect_known("u_fp_input.input_valid", 64'(dut.u_fp_input.input_valid), 1);
    expect_known("u_fp_input.hold_valid", 64'(dut.u_fp_input.hold_valid), 1);
    expect_known("u_fp_input.input_held", 64'(dut.u_fp_input.input_held), 1);
    expect_known("u_fp_input.beats_issued", 64'(dut.u_fp_input.beats_issued), 3);
    expect_known("u_fp_input.planned", 64'(dut.u_fp_input.planned), 1);
    expect_known("u_fp_input.lost", 64'(dut.u_fp_input.lost), 1);
    expect_known("u_fp_input.read_issued", 64'(dut.u_fp_input.read_issued), 1);
    expect_known("u_fp_input.drop_window", 64'(dut.u_fp_input.drop_window), 1);
    expect_known("u_fp_input.reached_valid", 64'(dut.u_fp_input.reached_valid), 1);
    expect_known("u_fp_input.retire", 64'(dut.u_fp_input.retire), 16);
    expect_known("u_fp_input.room", 64'(dut.u_fp_input.room), 1);
    expect_known("u_fp_input.retired", 64'(dut.u_fp_input.retired), 1);
    expect_known("u_fp_input.reserved", 64'(dut.u_fp_input.reserved), 8);
    expect_known("u_fp_input.consume", 64'(dut.u_fp_input.consume), 1);
    expect_known("u_fp_input.prim_done", 64'(dut.u_fp_input.prim_done), 1);
    expect_known("u_fp_input.broadcast_start", 64'(dut.u_fp_input.broadcast_start), 1);
    expect_known("u_fp_input.config_load", 64'(dut.u_fp_input.config_load), 1);
    expect_known("u_fp_input.ring_enable", 64'(dut.u_fp_input.ring_enable), 1);
    expect_known("u_fp_input.ring_write", 64'(dut.u_fp_input.ring_write), 1);
    expect_known_beat("u_fp_input.ring_address", dut.u_fp_input.ring_enable, 512'(dut.u_fp_input.ring_address));

    expect_known("u_cfg_queue.first", 64'(dut.u_cfg_queue.first), 2);
    expect_known("u_cfg_queue.queued", 64'(dut.u_cfg_queue.queued), 3);
    expect_known("u_cfg_queue.in_force", 64'(dut.u_cfg_queue.in_force), 1);
    expect_known("u_cfg_queue.packet_hold", 64'(dut.u_cfg_queue.packet_hold), 1);
    expect_known("u_cfg_queue.broadcast_slot", 64'(dut.u_cfg_queue.broadcast_slot), 2);
    expect_known("u_cfg_queue.broadcast_live", 64'(dut.u_cfg_queue.broadcast_live), 1);
    expect_known("u_cfg_queue.slot_write", 64'(dut.u_cfg_queue.slot_write), 4);
    expect_known("u_cfg_queue.sample_write", 64'(dut.u_cfg_queue.sample_write), 4);

    expect_known("u_prim_buffer.read_pending", 64'(dut.u_prim_buffer.read_pending), 1);
    expect_known("u_prim_buffer.item_valid", 64'(dut.u_prim_buffer.item_valid), 1);
    expect_known("u_prim_buffer.item_type", 64'(dut.u_prim_buffer.item_type), 1);

    expect_known("u_feeder.first_valid", 64'(dut.u_feeder.first_valid), 1);
    expect_known("u_feeder.fd_valid", 64'(dut.u_feeder.fd_valid), 1);
    expect_known_beat("u_feeder.fd_type and fd_active", dut.u_feeder.fd_valid,
                      512'({dut.u_feeder.fd_type, dut.u_feeder.fd_active}));

    expect_known("u_bc_head0.out_valid", 64'(dut.u_bc_head0.out_valid), 1);
    expect_known("u_bc_head1.out_valid", 64'(dut.u_bc_head1.out_valid), 1);
    expect_known("u_bc_head2.out_valid", 64'(dut.u_bc_head2.out_valid), 1);
    expect_known("u_bc_head3.out_valid", 64'(dut.u_bc_head3.out_valid), 1);

    expect_known("u_collector.line_footprint", 64'(dut.u_collector.line_footprint), 7);
    expect_known("u_collector.line_config", 64'(dut.u_collector.line_config), 7);
    expect_known("u_collector.table_count", 64'(dut.u_collector.table_count), 2);
    expect_known("u_collector.gather_footprint", 64'(dut.u_collector.gather_footprint), 1);
    expect_known("u_collector.pipe_valid", 64'(dut.u_collector.pipe_valid), 1);
    expect_known("u_collector.col_valid", 64'(dut.u_collector.col_valid), 1);
    expect_known("u_collector.col_empty", 64'(dut.u_collector.col_empty), 1);

    expect_known("u_out_fifo.write_address", 64'(dut.u_out_fifo.write_address), 7);
    expect_known("u_out_fifo.read_address", 64'(dut.u_out_fifo.read_address), 7);
    expect_known("u_out_fifo.stored", 64'(dut.u_out_fifo.stored), 8);
    expect_known("u_out_fifo.read_valid", 64'(dut.u_out_fifo.read_valid), 1);
    expect_known("u_out_fifo.skid_valid", 64'(dut.u_out_fifo.skid_valid), 1);
    expect_known("u_out_fifo.write_request", 64'(dut.u_out_fifo.write_request), 1);
    expect_known("u_out_fifo.read_request", 64'(dut.u_out_fifo.read_request), 1);
    expect_known("u_out_fifo.released", 64'(dut.u_out_fifo.released), 1);
  endtask

  // The tiles: reset registers, broadcast valid and active pipeline
  task automatic check_tiles();
    expect_known("g_tile_reset[0].reset_n", 64'(dut.g_tile_reset[0].reset_n), 1);
    expect_known("g_tile_reset[1].reset_n", 64'(dut.g_tile_reset[1].reset_n), 1);
    expect_known("g_tile_reset[2].reset_n", 64'(dut.g_tile_reset[2].reset_n), 1);
    expect_known("g_tile_reset[3].reset_n", 64'(dut.g_tile_reset[3].reset_n), 1);
    expect_known("g_tile_reset[4].reset_n", 64'(dut.g_tile_reset[4].reset_n), 1);
    expect_known("g_tile_reset[5].reset_n", 64'(dut.g_tile_reset[5].reset_n), 1);
    expect_known("g_tile_reset[6].reset_n", 64'(dut.g_tile_reset[6].reset_n), 1);
    expect_known("g_tile_reset[7].reset_n", 64'(dut.g_tile_reset[7].reset_n), 1);

    expect_known("u_tile0.bc_out_valid and active", 64'({dut.u_tile0.bc_out_valid, dut.u_tile0.active}), 6);
    expect_known("u_tile1.bc_out_valid and active", 64'({dut.u_tile1.bc_out_valid, dut.u_tile1.active}), 6);
    expect_known("u_tile2.bc_out_valid and active", 64'({dut.u_tile2.bc_out_valid, dut.u_tile2.active}), 6);
    expect_known("u_tile3.bc_out_valid and active", 64'({dut.u_tile3.bc_out_valid, dut.u_tile3.active}), 6);
    expect_known("u_tile4.bc_out_valid and active", 64'({dut.u_tile4.bc_out_valid, dut.u_tile4.active}), 6);
    expect_known("u_tile5.bc_out_valid and active", 64'({dut.u_tile5.bc_out_valid, dut.u_tile5.active}), 6);
    expect_known("u_tile6.bc_out_valid and active", 64'({dut.u_tile6.bc_out_valid, dut.u_tile6.active}), 6);
    expect_known("u_tile7.bc_out_valid and active", 64'({dut.u_tile7.bc_out_valid, dut.u_tile7.active}), 6);
  endtask

  always @(negedge clk) begin
    if (cycle >= first_checked)
      check_ports();
    if (cycle >= internal_checked) begin
      gates_checked = 1'b1;
      check_engine();
      check_tiles();
    end
  end

  task automatic finish_run();
    failures += gate_failures;
    $display("cycles %0d: %0d stream beats sent, %0d forwarded, %0d footprint entries taken, %0d coverage beats",
             cycle, beat_pointer, forwarded, fp_pointer, coverage_seen);
    if (cycle > CYCLE_LIMIT || forwarded != beat_count || coverage_seen == 0) begin
      $display("XCHECK the stimulus did not complete: every beat forwarded and some coverage returned");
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
