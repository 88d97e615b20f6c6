// ============================================================================
// rast_stream.sv : stream pass-through, credits and local beat handling
// ============================================================================

module rast_stream
  import rast_pkg::*;
(
  input  logic                     clk,
  input  logic                     test_enable,
  input  logic                     str_rst_n,
  input  logic                     stream_reset_n,
  input  logic                     engine_reset_n,

  input  logic                     str_in_valid,
  input  logic                     str_in_type,
  input  logic [STREAM_BITS-1:0]   str_in_data,
  output logic                     str_in_credit,

  output logic                     str_out_valid,
  output logic                     str_out_type,
  output logic [STREAM_BITS-1:0]   str_out_data,
  input  logic                     str_out_credit,

  output logic                     prim_valid,
  output logic [15:0]              prim_number,
  output logic [STREAM_BITS-1:0]   prim_data,
  input  logic                     prim_done,
  output logic [15:0]              arrival_next,

  output logic                     packet_valid,
  output logic [15:0]              packet_tag,
  output logic [1:0]               packet_count,
  output logic [8*128-1:0]         packet_samples,   // the cycle after the accept
  input  logic                     packet_hold
);

  localparam int DEPTH       = 5;
  localparam int CREDITS     = 5;
  localparam int SAMPLE_BITS = 256;

  function automatic logic [2:0] wrap(input logic [3:0] position);
    return (position >= 4'(DEPTH)) ? 3'(position - 4'(DEPTH)) : 3'(position);
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic port_reset_n;
  logic stream_reset_delayed_n;
  logic engine_reset_delayed_n;

  // Port flops follow the pin, internal state the registered copy
  assign port_reset_n = str_rst_n & stream_reset_n;

  always_ff @(posedge clk) begin
    stream_reset_delayed_n <= stream_reset_n;
    engine_reset_delayed_n <= engine_reset_n;
  end

  // ==========================================================================
  // Input buffer
  // ==========================================================================

  logic                   arrival_valid_raw;
  logic                   arrival_type;
  logic                   arrival;
  logic                   arrival_fresh;
  logic [2:0]             arrival_index;
  logic                   capture_enabled;

  logic [2:0]             oldest;
  logic [2:0]             occupancy;
  logic [2:0]             forward_done;
  logic [2:0]             local_done;
  logic [2:0]             filled;
  logic [2:0]             capture_index;
  logic [DEPTH-1:0]       capture_select;

  logic                   entry_type  [DEPTH];
  logic [STREAM_BITS-1:0] entry_data  [DEPTH];
  logic [DEPTH-1:0]       entry_fresh;

  // Valid and type straight from the west pins
  always_ff @(posedge clk) begin
    arrival_valid_raw <= str_in_valid;
    arrival_type      <= str_in_type;
  end

  // A beat seen in the cycle after a reset cycle is ignored
  assign arrival       = arrival_valid_raw & stream_reset_delayed_n;
  assign arrival_fresh = engine_reset_delayed_n;
  assign filled        = occupancy + 3'(arrival);
  assign capture_index = wrap(4'(oldest) + 4'(filled));

  // The entry for the next beat comes from two selects in registers, for a
  // cycle with and without a beat captured at the last edge, so the gate
  // enables take only the choice between them (run 15: through the sum and
  // the compares they were 94 to 165 ps short at the tree stage).
  logic [DEPTH-1:0]       select_idle;
  logic [DEPTH-1:0]       select_beat;

  assign capture_select = arrival ? select_beat : select_idle;

  // Entries written straight from the pins. The gate picks the free entry
  // from registered state alone: the valid pin arrives too late for a gate
  // enable (run 10, 166 ps short at the tree stage). A free entry that is
  // written without a beat stays free, since only arrival_valid_raw counts
  // it in, and the next beat overwrites it.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                   entry_clk;
    logic                   beat_type;
    logic [STREAM_BITS-1:0] beat_data;

    rast_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture_select[i]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat_type <= str_in_type;
      beat_data <= str_in_data;
    end

    assign entry_type[i] = beat_type;
    assign entry_data[i] = beat_data;
  end

  always_ff @(posedge clk) begin
    arrival_index   <= capture_index;
    capture_enabled <= capture_select != '0;
  end

  // Beats that arrived while the engine was in reset are never stored
  always_ff @(posedge clk) begin
    if (!engine_reset_n)
      entry_fresh <= '0;
    else if (arrival)
      entry_fresh[arrival_index] <= arrival_fresh;
  end

  // ==========================================================================
  // Forwarding east
  // ==========================================================================

  logic                   credit_return;
  logic [2:0]             east_credits;
  logic [2:0]             east_credits_next;
  logic [2:0]             forward_index;
  logic                   forward;
  logic                   middle_valid;
  logic                   middle_type;
  logic [STREAM_BITS-1:0] middle_data;
  logic                   middle_clk;
  logic                   output_clk;

  // A credit seen in reset is ignored
  always_ff @(posedge clk) begin
    if (!port_reset_n)
      credit_return <= 1'b0;
    else
      credit_return <= str_out_credit;
  end

  assign forward_index = wrap(4'(oldest) + 4'(forward_done));
  assign forward       = (forward_done < filled) && (east_credits != 3'd0 || credit_return);

  // Tied high on the last engine of a row, so the count saturates
  always_comb begin
    east_credits_next = east_credits - 3'(forward) + 3'(credit_return);
    if (east_credits_next > 3'(CREDITS))
      east_credits_next = 3'(CREDITS);
  end

  always_ff @(posedge clk) begin
    if (!stream_reset_n)
      east_credits <= 3'(CREDITS);
    else
      east_credits <= east_credits_next;
  end

  // Middle register
  always_ff @(posedge clk) begin
    if (!stream_reset_n)
      middle_valid <= 1'b0;
    else
      middle_valid <= forward;
  end

  rast_clock_gate u_middle_gate (
    .clk         (clk),
    .enable      (forward),
    .test_enable (test_enable),
    .gated_clk   (middle_clk)
  );

  always_ff @(posedge middle_clk) begin
    middle_type <= entry_type[forward_index];
    middle_data <= entry_data[forward_index];
  end

  // Output register, straight to the east pins
  always_ff @(posedge clk) begin
    if (!port_reset_n)
      str_out_valid <= 1'b0;
    else
      str_out_valid <= middle_valid;
  end

  rast_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (middle_valid),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    str_out_type <= middle_type;
    str_out_data <= middle_data;
  end

  // ==========================================================================
  // Local beat: write, skip or configuration
  // ==========================================================================

  logic                   local_valid;
  logic [2:0]             local_index;
  logic                   local_type;
  logic                   local_fresh;
  logic                   storable;
  logic                   consume;
  logic [15:0]            local_number;
  logic [15:0]            arrival_count;

  logic [1:0]             beat_index;
  logic                   assembling;
  logic [1:0]             expected_beat;
  logic                   beat_store;
  logic                   assembling_next;
  logic [1:0]             expected_next;

  // The local index is kept in registers, with a one-hot copy for the
  // 260-bit select, so no adder stands before the primitive buffer's write
  // data (run 14, -82.5 ps at SS from oldest through the sum). It always
  // equals oldest + local_done modulo the depth.
  logic [DEPTH-1:0]       local_select;

  always_ff @(posedge clk) begin
    if (!stream_reset_n) begin
      local_index  <= 3'd0;
      local_select <= DEPTH'(1);
    end else if (consume) begin
      local_index  <= wrap(4'(local_index) + 4'd1);
      local_select <= {local_select[DEPTH-2:0], local_select[DEPTH-1]};
    end
  end

  always_comb begin
    local_type = 1'b0;
    prim_data  = '0;
    for (int i = 0; i < DEPTH; i++) begin
      local_type = local_type | (local_select[i] & entry_type[i]);
      prim_data  = prim_data | ({STREAM_BITS{local_select[i]}} & entry_data[i]);
    end
  end

  assign local_valid = local_done < filled;
  assign beat_index  = prim_data[259:258];

  // The beat captured at the last edge has its flag written only now
  assign local_fresh = (arrival && local_index == arrival_index) ? arrival_fresh
                                                                 : entry_fresh[local_index];
  assign storable    = local_fresh & engine_reset_n;

  assign prim_valid   = local_valid && !local_type && storable;
  assign prim_number  = local_number;
  assign packet_valid = local_valid && local_type && storable && assembling &&
                        beat_index == 2'd3 && expected_beat == 2'd3;
  assign packet_tag   = local_number;

  // Packet assembly by beat index
  always_comb begin
    consume         = 1'b0;
    beat_store      = 1'b0;
    assembling_next = assembling;
    expected_next   = expected_beat;

    if (local_valid) begin
      if (!local_type) begin
        consume         = prim_valid ? prim_done : 1'b1;
        assembling_next = 1'b0;
      end else if (!storable) begin
        consume         = 1'b1;
        assembling_next = 1'b0;
      end else if (beat_index == 2'd0) begin
        consume         = 1'b1;
        beat_store      = 1'b1;
        assembling_next = 1'b1;
        expected_next   = 2'd1;
      end else if (packet_valid) begin
        consume         = !packet_hold;
        assembling_next = packet_hold;
      end else if (assembling && beat_index == expected_beat) begin
        consume         = 1'b1;
        beat_store      = 1'b1;
        expected_next   = expected_beat + 2'd1;
      end else begin
        consume         = 1'b1;
        assembling_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!engine_reset_n) begin
      assembling    <= 1'b0;
      expected_beat <= 2'd0;
    end else begin
      assembling    <= assembling_next;
      expected_beat <= expected_next;
    end
  end

  // Beats 0 to 3 held. A held beat is written by any local configuration
  // beat of its index, stored or not: a beat that is not stored ends the
  // assembly, and the next packet writes beats 0 to 2 again before its
  // beat 3. The enable so leaves out the freshness and reset terms, which
  // came 41 ps late at the tree stage (run 10). The four beats stay in
  // place for the cycle after a packet is accepted, since the next beat of
  // any index is written at the end of that cycle at the earliest, and the
  // configuration queue takes the samples then.
  logic                   config_local;
  logic [SAMPLE_BITS-1:0] held_samples [4];

  assign config_local = local_valid && local_type;

  for (genvar b = 0; b < 4; b++) begin : g_held
    logic                   held_clk;
    logic [SAMPLE_BITS-1:0] samples;

    rast_clock_gate u_gate (
      .clk         (clk),
      .enable      (config_local && beat_index == 2'(b)),
      .test_enable (test_enable),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk)
      samples <= prim_data[SAMPLE_BITS-1:0];

    assign held_samples[b] = samples;
  end

  logic count_clk;

  rast_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (config_local && beat_index == 2'd0),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk)
    packet_count <= prim_data[257:256];

  assign packet_samples = {held_samples[3], held_samples[2], held_samples[1],
                           held_samples[0]};

  // Primitive numbers
  logic [15:0] local_successor;

  assign local_successor = local_number + 16'd1;

  always_ff @(posedge clk) begin
    if (!stream_reset_n) begin
      local_number  <= 16'd0;
      arrival_count <= 16'd0;
    end else begin
      local_number  <= (consume && !local_type) ? local_successor : local_number;
      arrival_count <= arrival_next;
    end
  end

  assign arrival_next = arrival_count + 16'(arrival && !arrival_type);

  // ==========================================================================
  // Release and credits west
  // ==========================================================================

  logic [2:0] forward_total;
  logic [2:0] local_total;
  logic       release_beat;

  // A beat leaves once forwarded and handled locally, in order
  assign forward_total = forward_done + 3'(forward);
  assign local_total   = local_done + 3'(consume);
  assign release_beat  = forward_total != 3'd0 && local_total != 3'd0;

  logic [2:0] oldest_next;
  logic [2:0] occupancy_next;
  logic [2:0] free_next;

  assign oldest_next    = release_beat ? wrap(4'(oldest) + 4'd1) : oldest;
  assign occupancy_next = filled - 3'(release_beat);
  assign free_next      = wrap(4'(oldest_next) + 4'(occupancy_next));

  always_ff @(posedge clk) begin
    if (!stream_reset_n) begin
      oldest       <= 3'd0;
      occupancy    <= 3'd0;
      forward_done <= 3'd0;
      local_done   <= 3'd0;
      select_idle  <= DEPTH'(1);
      select_beat  <= DEPTH'(2);
    end else begin
      oldest       <= oldest_next;
      occupancy    <= occupancy_next;
      forward_done <= forward_total - 3'(release_beat);
      local_done   <= local_total - 3'(release_beat);
      select_idle  <= (occupancy_next < 3'(DEPTH)) ? DEPTH'(1) << free_next : '0;
      select_beat  <= (occupancy_next < 3'(DEPTH - 1)) ? DEPTH'(1) << wrap(4'(free_next) + 4'd1) : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_reset_n)
      str_in_credit <= 1'b0;
    else
      str_in_credit <= release_beat;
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
    else if (!stream_reset_n)
      reset_seen <= 1'b1;

  // The west sender never overruns the five entries
  no_overflow : assert property (@(posedge clk) disable iff (!stream_reset_n || !reset_seen || test_enable)
    arrival |-> capture_enabled);

  credits_bounded : assert property (@(posedge clk) disable iff (!stream_reset_n || !reset_seen || test_enable)
    east_credits <= 3'(CREDITS));

  occupancy_bounded : assert property (@(posedge clk) disable iff (!stream_reset_n || !reset_seen || test_enable)
    filled <= 3'(DEPTH) && forward_done <= filled && local_done <= filled);

  capture_select_tracks : assert property (@(posedge clk) disable iff (!stream_reset_n || !reset_seen || test_enable)
    capture_select == ((filled < 3'(DEPTH)) ? DEPTH'(1) << capture_index : '0));

  local_index_tracks : assert property (@(posedge clk) disable iff (!stream_reset_n || !reset_seen || test_enable)
    local_index == wrap(4'(oldest) + 4'(local_done)) && local_select == DEPTH'(1) << local_index);
`endif

endmodule
