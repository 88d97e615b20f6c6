// ============================================================================
// rast_cfg_queue.sv : two configuration packets awaiting broadcast
// ============================================================================

module rast_cfg_queue
  import rast_pkg::*;
(
  input  logic                   clk,
  input  logic                   test_enable,
  input  logic                   reset_n,

  input  logic                   packet_valid,
  input  logic [15:0]            packet_tag,
  input  logic [1:0]             packet_count,
  input  logic [8*128-1:0]       packet_samples,
  output logic                   packet_hold,

  input  logic [15:0]            retire_number,
  input  logic                   head_held,
  input  logic [15:0]            hold_number,
  input  logic [15:0]            input_number,
  output logic                   needs_broadcast,
  output logic [1:0]             needed_count_log2,
  input  logic                   broadcast_start,
  input  logic [1:0]             broadcast_beat,
  output logic [CONFIG_BITS-1:0] beat_data
);

  localparam int SLOTS       = 2;
  localparam int SAMPLE_BITS = 256;
  localparam int AFTER_SPAN  = 16384;

  // a lies 1 to 2^14 - 1 numbers after b. A footprint's number can lie 2^15
  // and more after a packet's tag, but never 256 before one.
  function automatic logic after(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] difference;
    difference = a - b;
    return a != b && difference < 16'(AFTER_SPAN);
  endfunction

  // ==========================================================================
  // Slots
  // ==========================================================================

  // The two packets sit in two fixed slots. Moving a packet from the second
  // place to the first only turns the pointer, so a slot that a broadcast is
  // reading never changes under it.
  logic                   current;
  logic                   current_valid;
  logic                   next_valid;
  logic [15:0]            slot_tag     [SLOTS];
  logic [1:0]             slot_count   [SLOTS];
  logic [8*128-1:0]       slot_samples [SLOTS];
  logic [SLOTS-1:0]       slot_write;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic             slot_clk;
    logic [15:0]      tag;
    logic [1:0]       count;
    logic [8*128-1:0] samples;

    rast_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write[s]),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      tag     <= packet_tag;
      count   <= packet_count;
      samples <= packet_samples;
    end

    assign slot_tag[s]     = tag;
    assign slot_count[s]   = count;
    assign slot_samples[s] = samples;
  end

  // ==========================================================================
  // Collapse and arrival
  // ==========================================================================

  logic [SLOTS-1:0] slot_after_retire;
  logic [SLOTS-1:0] slot_after_now;
  logic             tag_after_retire;
  logic             tag_after_now;
  logic [SLOTS-1:0] slot_same_tag;
  logic             collapse;
  logic             current_after;
  logic             next_valid_after;
  logic             at_or_before_head;
  logic             same_as_next;
  logic             hold;
  logic             target;
  logic             accept;

  // The queue sees the retire pointer one cycle late, as registered compares:
  // the compares ahead of the slot-gate enables took about 710 ps, and the
  // enables missed setup at the gate copies by up to 138 ps at the tree stage
  // (run 10). A later retirement only delays collapses, since the pointer
  // only grows. Each slot's compare follows a write into it, and the tag
  // compare holds for the present tag because a tag never changes in the
  // two cycles before a packet is offered (tag_steady).
  always_comb begin
    tag_after_now = after(packet_tag, retire_number);
    for (int s = 0; s < SLOTS; s++) begin
      slot_after_now[s] = after(slot_tag[s], retire_number);
      slot_same_tag[s]  = slot_tag[s] == packet_tag;
    end
  end

  always_ff @(posedge clk) begin
    tag_after_retire <= tag_after_now;
    for (int s = 0; s < SLOTS; s++)
      slot_after_retire[s] <= slot_write[s] ? tag_after_now : slot_after_now[s];
  end

  // Packets at or before the head's number reduce to the newest
  assign collapse         = next_valid && !slot_after_retire[!current];
  assign current_after    = collapse ? !current : current;
  assign next_valid_after = next_valid && !collapse;

  assign at_or_before_head = !tag_after_retire;
  assign same_as_next      = next_valid_after && slot_same_tag[!current];
  assign hold              = !at_or_before_head && next_valid_after && !same_as_next;
  assign accept            = packet_valid && !packet_hold;
  assign target            = at_or_before_head ? current_after : !current_after;

  // The hold is taken from the cycle before. While a packet waits its tag is
  // fixed, the retire pointer only grows and the packet before it was written
  // at least four cycles earlier, so the hold can only end between two cycles
  // and the stream is released one cycle late.
  always_ff @(posedge clk) begin
    if (!reset_n)
      packet_hold <= 1'b0;
    else
      packet_hold <= hold;
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++)
      slot_write[s] = accept && target == 1'(s);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      current       <= 1'b0;
      current_valid <= 1'b0;
      next_valid    <= 1'b0;
    end else begin
      current       <= current_after;
      current_valid <= current_valid || collapse || (accept && at_or_before_head);
      next_valid    <= next_valid_after || (accept && !at_or_before_head);
    end
  end

  // ==========================================================================
  // Configuration of the head footprint
  // ==========================================================================

  logic [SLOTS-1:0] slot_after_head;
  logic             use_next;
  logic             needed_slot;
  logic             needed_reset;
  logic             broadcast_slot;
  logic             broadcast_live;
  logic             next_missing;
  logic             current_missing;

  // The newest packet at or before the footprint's number. Both tags are
  // compared with both entries of the read stage before the head and the
  // pointer pick one, and everything but the compares comes from flops.
  always_comb begin
    for (int s = 0; s < SLOTS; s++)
      slot_after_head[s] = head_held ? after(slot_tag[s], hold_number) : after(slot_tag[s], input_number);
  end

  assign use_next          = next_valid && !slot_after_head[!current];
  assign needed_slot       = use_next ? !current : current;
  assign needed_reset      = !use_next && !current_valid;
  assign needed_count_log2 = needed_reset ? 2'd0 : slot_count[needed_slot];

  // The tiles hold the reset configuration until the first broadcast
  assign next_missing    = !(broadcast_live && broadcast_slot == !current);
  assign current_missing = current_valid && !(broadcast_live && broadcast_slot == current);
  assign needs_broadcast = use_next ? next_missing : current_missing;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      broadcast_slot <= 1'b0;
      broadcast_live <= 1'b0;
    end else if (broadcast_start) begin
      broadcast_slot <= needed_slot;
      broadcast_live <= 1'b1;
    end else if (slot_write[broadcast_slot]) begin
      broadcast_live <= 1'b0;
    end
  end

  // ==========================================================================
  // Broadcast beats
  // ==========================================================================

  logic [8*128-1:0] beat_samples;

  // From the slot latched by the registered decision
  assign beat_samples = slot_samples[broadcast_slot];
  assign beat_data    = {broadcast_beat, slot_count[broadcast_slot],
                         beat_samples[SAMPLE_BITS*broadcast_beat +: SAMPLE_BITS]};

  // ==========================================================================
  // Checks
  // ==========================================================================

`ifndef SYNTHESIS
  // Registers power up with any value, so the checks start once a reset
  // has reached them
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (!reset_n)
      reset_seen <= 1'b1;

  // The registered hold agrees with the present state
  hold_in_step : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    packet_valid && !packet_hold |-> !hold);

  // Tags arrive in stream order, so a packet at or before the head finds no
  // packet in the second place
  packet_order : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    accept && at_or_before_head |-> !next_valid_after);

  // A tag changes only with a primitive, and a packet needs beats 0 to 2
  // after it, so the registered tag compare always holds the present tag
  // when a packet is offered or its hold is taken
  logic [15:0] tag_before [2];

  always_ff @(posedge clk) begin
    tag_before[0] <= packet_tag;
    tag_before[1] <= tag_before[0];
  end

  tag_steady : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    packet_valid |-> packet_tag == tag_before[0] && packet_tag == tag_before[1]);

  // A broadcast never reads a slot that is being rewritten
  broadcast_stable : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    broadcast_start |-> !slot_write[needed_slot]);

  broadcast_kept : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    slot_write[broadcast_slot] |->
      !$past(broadcast_start, 1) && !$past(broadcast_start, 2) && !$past(broadcast_start, 3));
`endif

endmodule
