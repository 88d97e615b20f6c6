// ============================================================================
// rast_fp_input.sv : footprint input, read-stage head and ring port
// ============================================================================

module rast_fp_input
  import rast_pkg::*;
(
  input  logic                      clk,
  input  logic                      test_enable,
  input  logic                      port_reset_n,
  input  logic                      engine_reset_n,

  input  logic                      fp_valid,
  input  logic [FOOTPRINT_BITS-1:0] fp_data,
  output logic                      fp_ready,

  input  logic                      prim_valid,
  input  logic [15:0]               prim_number,
  output logic                      prim_done,
  input  logic [15:0]               arrival_next,

  output logic                      ring_enable,
  output logic                      ring_write,
  output logic                      ring_read,
  output logic [7:0]                ring_address,
  output logic [13:0]               read_fx,
  output logic [13:0]               read_fy,
  output logic [1:0]                read_count_log2,
  output logic                      config_load,
  output logic [1:0]                config_beat,

  output logic [15:0]               retire_number,
  output logic                      head_held,
  output logic [15:0]               hold_number,
  output logic [15:0]               input_number,
  input  logic                      needs_broadcast,
  input  logic [1:0]                needed_count_log2,
  output logic                      broadcast_start,

  input  logic                      col_empty,
  input  logic                      cov_release
);

  localparam bit HALF_RATE       = (TILE_PIXELS == 8);
  // SRAM words, read register, skid register and output register
  localparam int OUTPUT_CAPACITY = 128 + 3;
  localparam int UNRETIRED_LIMIT = 256;
  localparam int AFTER_SPAN      = 16384;
  localparam int DROP_SPAN       = 28672;

  // a lies 1 to 2^14 - 1 numbers after b. A footprint's number can lie 2^15
  // and more after a primitive that the engine holds, but never 256 before one.
  function automatic logic after(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] difference;
    difference = a - b;
    return a != b && difference < 16'(AFTER_SPAN);
  endfunction

  // a lies 1 to 28,671 numbers before b. The rest of the range keeps a
  // footprint that leads the arrival count by up to 2^15 + 4,096 after rst_n.
  function automatic logic left_behind(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] difference;
    difference = b - a;
    return a != b && difference < 16'(DROP_SPAN);
  endfunction

  // ==========================================================================
  // Input register and hold register
  // ==========================================================================

  logic                      fp_valid_last;
  logic                      ready_last;
  logic                      input_clk;
  logic [FOOTPRINT_BITS-1:0] input_entry;
  logic                      input_held;
  logic                      input_valid;
  logic                      hold_clk;
  logic                      hold_valid;
  logic [FOOTPRINT_BITS-1:0] hold_entry;
  logic                      move;

  // Footprint pins go straight into flops. The input register is clocked
  // only while fp_ready is high, so it holds a footprint while it is low.
  always_ff @(posedge clk) begin
    fp_valid_last <= fp_valid;
    ready_last    <= fp_ready;
  end

  rast_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (fp_ready),
    .test_enable (test_enable),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk)
    input_entry <= fp_data;

  assign input_valid = (fp_valid_last & ready_last) | input_held;

  rast_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk)
    hold_entry <= input_entry;

  // ==========================================================================
  // Read-stage head
  // ==========================================================================

  logic                      head_valid;
  logic [FOOTPRINT_BITS-1:0] head_entry;
  logic                      head_marker;
  logic [15:0]               head_seq;
  logic [15:0]               retire;
  logic                      drop_window;
  logic                      dropped;
  logic                      footprint;
  logic                      written;
  logic                      consume;

  logic [2:0]                beats_issued;
  logic                      planned;
  logic                      lost;
  logic                      read_issued;
  logic                      broadcast_wait;
  logic                      read_ready;
  logic                      read_request;
  logic                      write_request;
  logic                      retired;
  logic                      room;
  logic [15:0]               unretired;
  logic                      behind;
  logic                      grant_read;
  logic                      grant_write;

  assign head_valid   = hold_valid | input_valid;
  assign head_entry   = hold_valid ? hold_entry : input_entry;
  assign head_marker  = head_entry[44];
  assign head_seq     = head_entry[43:28];
  assign head_held    = hold_valid;
  assign hold_number  = hold_entry[43:28];
  assign input_number = input_entry[43:28];

  // Both entries are compared and the head picks the result, which keeps
  // the entry select out of the compares.
  // After rst_n, footprints before the first primitive kept are taken and lost.
  assign dropped   = drop_window && (hold_valid ? left_behind(hold_number, retire)
                                                : left_behind(input_number, retire));
  assign footprint = head_valid && !head_marker && !dropped;
  assign written   = hold_valid ? after(prim_number, hold_number) : after(prim_number, input_number);

  // Configuration beats ahead of the footprint. The decision is registered
  // and the four beats follow from the next cycle; the read may go with
  // beat 3.
  assign broadcast_start = footprint && written && !planned && needs_broadcast;
  assign config_load     = planned && !beats_issued[2];
  assign config_beat     = beats_issued[1:0];
  assign broadcast_wait  = broadcast_start || (planned && beats_issued < 3'd3);

  assign read_ready   = footprint && written && !broadcast_wait;
  assign read_request = read_ready && !(HALF_RATE && read_issued);

  // Ring writes from the stream
  assign write_request = prim_valid && !retired && room;

  // Write first, unless the read has already lost a cycle. A read that has
  // lost a cycle is still requesting, so the write grant needs only the
  // registered flag and stays clear of the head's compares.
  assign grant_read  = read_request && (lost || !write_request);
  assign grant_write = write_request && !lost;
  assign prim_done   = prim_valid && (retired || grant_write);

  // The SRAM pins take shallow signals only. A footprint that may read
  // enables the SRAM even when its read is not granted: the extra read
  // changes the SRAM output only after the read register has taken it.
  assign ring_enable     = grant_write || (footprint && written);
  assign ring_write      = grant_write;
  assign ring_read       = grant_read;
  assign ring_address    = grant_write ? prim_number[7:0] : head_seq[7:0];
  assign read_fx         = head_entry[13:0];
  assign read_fy         = head_entry[27:14];
  assign read_count_log2 = needed_count_log2;

  assign consume = (head_valid && (head_marker || dropped)) || grant_read;

  // Entry moves
  assign move = input_valid && (hold_valid ? consume : !consume);

  always_ff @(posedge clk) begin
    if (!engine_reset_n) begin
      hold_valid <= 1'b0;
      input_held <= 1'b0;
    end else begin
      hold_valid <= move || (hold_valid && !consume);
      input_held <= input_valid && hold_valid && !consume;
    end
  end

  // Head state
  always_ff @(posedge clk) begin
    if (!engine_reset_n || consume) begin
      beats_issued <= 3'd0;
      planned      <= 1'b0;
      lost         <= 1'b0;
    end else begin
      beats_issued <= beats_issued + 3'(config_load);
      planned      <= planned || broadcast_start;
      lost         <= lost || (read_ready && !grant_read);
    end
  end

  always_ff @(posedge clk) begin
    if (!engine_reset_n)
      read_issued <= 1'b0;
    else
      read_issued <= grant_read;
  end

  // ==========================================================================
  // Retirement
  // ==========================================================================

  logic        load_retire;
  logic        engine_reset_delayed_n;
  logic        reached_valid;
  logic [15:0] reached_seq;

  // Until the cycle after reset ends the pointer follows the arrival count,
  // so it holds the number of the first primitive that arrives afterwards
  always_ff @(posedge clk)
    engine_reset_delayed_n <= engine_reset_n;

  assign load_retire = !engine_reset_n || !engine_reset_delayed_n;

  always_ff @(posedge clk) begin
    if (load_retire)
      drop_window <= 1'b1;
    else if (head_valid && !dropped)
      drop_window <= 1'b0;
  end

  // The pointer takes the head's number one cycle after the head reaches the
  // read stage. A later retirement only delays writes and packet collapses.
  always_ff @(posedge clk) begin
    reached_valid <= head_valid && !dropped && !load_retire;
    reached_seq   <= head_seq;
  end

  // Numbers at the head never decrease, and one left behind by rst_n is
  // dropped before it gets here, so any other number lies after the pointer.
  // A compare would miss a marker 2^15 or more beyond it, which the lead
  // bound allows.
  always_ff @(posedge clk) begin
    if (load_retire)
      retire <= arrival_next;
    else if (reached_valid && reached_seq != retire)
      retire <= reached_seq;
  end

  assign retire_number = retire;

  // Room and retirement are taken from the numbers of the cycle before, as
  // the local number grows by at most one and the retire pointer only grows
  // between its loads. With 255 unretired there is room unless a primitive
  // is taken in that cycle. The local number is never more than 256 past
  // the pointer, so a distance of 2^14 or more puts it before the pointer.
  // A primitive one short of the pointer (distance all ones) counts as live
  // and is written, which disturbs no unretired entry. A load can lower the
  // pointer, so the flags restart from it.
  assign unretired = prim_number - retire;
  assign behind    = unretired >= 16'(AFTER_SPAN);

  always_ff @(posedge clk) begin
    if (load_retire) begin
      room    <= 1'b1;
      retired <= 1'b0;
    end else begin
      room    <= unretired < 16'(UNRETIRED_LIMIT - 1) || behind
                 || (unretired == 16'(UNRETIRED_LIMIT - 1) && !prim_done);
      retired <= behind && unretired != 16'hFFFF;
    end
  end

  // ==========================================================================
  // Ready
  // ==========================================================================

  logic [7:0] reserved;
  logic [1:0] occupancy;
  logic [8:0] reserved_total;
  logic       output_room;
  logic       rate_ok;

  // Footprints that may still produce a coverage beat, counted from the
  // cycle after their read
  always_ff @(posedge clk) begin
    if (!engine_reset_n)
      reserved <= 8'd0;
    else
      reserved <= reserved + 8'(read_issued) - 8'(col_empty) - 8'(cov_release);
  end

  assign occupancy      = 2'(hold_valid) + 2'(input_valid);
  assign reserved_total = 9'(reserved) + 9'(read_issued) + 9'(occupancy) + 9'(fp_ready) + 9'd1;
  assign output_room    = reserved_total <= 9'(OUTPUT_CAPACITY);

  // At most two entries in the read stage, which keeps the worst-case latency
  // within the specification's bound. At 8 pixels a footprint is taken every
  // two clocks, and only once the read stage empties, so that its read never
  // waits for the spacing of footprint beats.
  if (HALF_RATE) begin : g_half_rate
    assign rate_ok = !fp_ready && 2'(consume) == occupancy;
  end else begin : g_full_rate
    assign rate_ok = 3'(occupancy) - 3'(consume) + 3'(fp_ready) <= 3'd1;
  end

  // The read stage is empty in the first cycle after reset, whatever state
  // the last reset cycle saw
  always_ff @(posedge clk) begin
    if (!port_reset_n)
      fp_ready <= 1'b0;
    else if (!engine_reset_n)
      fp_ready <= 1'b1;
    else
      fp_ready <= rate_ok && output_room;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

`ifndef SYNTHESIS
  // Registers power up with any value, so the checks start once a reset
  // has reached them. Scan shift and capture open every clock gate and
  // load state that no functional rule covers, so the checks stop while
  // test_enable is high and start again after the next reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (test_enable)
      reset_seen <= 1'b0;
    else if (!engine_reset_n)
      reset_seen <= 1'b1;

  // Never a write while 256 primitives are unretired
  ring_not_full : assert property (@(posedge clk) disable iff (!engine_reset_n || !reset_seen || test_enable)
    ring_write |-> behind || unretired < 16'(UNRETIRED_LIMIT));

  // Never a wait with fewer than 256 unretired, but for the cycle after the
  // pointer moves, since room is taken from the numbers of the cycle before
  ring_room : assert property (@(posedge clk) disable iff (!engine_reset_n || !reset_seen || test_enable
                                                           || load_retire)
    !behind && unretired < 16'(UNRETIRED_LIMIT) && $stable(retire) |-> room);

  // Never a skip of a primitive that is not retired
  skip_retired : assert property (@(posedge clk) disable iff (!engine_reset_n || !reset_seen || test_enable)
    prim_done && !ring_write |-> behind);

  // The write grant above relies on this
  lost_requests : assert property (@(posedge clk) disable iff (!engine_reset_n || !reset_seen || test_enable)
    lost |-> read_request);

  // A held footprint is never overwritten
  input_kept : assert property (@(posedge clk) disable iff (!engine_reset_n || !reset_seen || test_enable)
    fp_ready && input_valid |-> consume || move);

  // The read register takes one beat per cycle
  one_beat : assert property (@(posedge clk) disable iff (!engine_reset_n || !reset_seen || test_enable)
    !(config_load && read_issued));

  reservation_bounded : assert property (@(posedge clk) disable iff (!engine_reset_n || !reset_seen || test_enable)
    reserved <= 8'(OUTPUT_CAPACITY) && reserved + 8'(read_issued) >= 8'(col_empty) + 8'(cov_release));
`endif

endmodule
