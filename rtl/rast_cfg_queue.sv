// ============================================================================
// rast_cfg_queue.sv : configuration packets, up to four, in stream order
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

  localparam int SLOTS       = 4;
  localparam int SLOT_BITS   = 2;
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

  // The packets sit in four fixed slots, used as a ring in stream order:
  // the oldest at first, the newest at first + queued - 1. Dropping a packet
  // only moves the pointer, so a slot that a broadcast is reading never
  // changes under it.
  //
  // A slot takes a packet's tag and count when the packet is accepted, and
  // its samples at the end of the next cycle, from the stream's held beats,
  // under an enable taken from a register. The sample registers' gate has a
  // copy near each group of them over the die, and an enable computed in
  // the cycle of the accept missed setup at those copies by up to 30.7 ps
  // after the first ECO pass (run 24). A broadcast reads samples from the
  // cycle after its start at the earliest, and starts on a slot at the
  // earliest in the cycle after the slot's write (broadcast_stable), so it
  // never sees the samples before they land (samples_settled).
  logic [SLOT_BITS-1:0]   first;
  logic [SLOT_BITS:0]     queued;
  logic                   in_force;
  logic [15:0]            slot_tag     [SLOTS];
  logic [1:0]             slot_count   [SLOTS];
  logic [8*128-1:0]       slot_samples [SLOTS];
  logic [SLOTS-1:0]       slot_write;
  logic [SLOTS-1:0]       sample_write;

  always_ff @(posedge clk) begin
    if (!reset_n)
      sample_write <= '0;
    else
      sample_write <= slot_write;
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic             slot_clk;
    logic             sample_clk;
    logic [15:0]      tag;
    logic [1:0]       count;
    logic [8*128-1:0] samples;

    rast_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write[s]),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    rast_clock_gate u_sample_gate (
      .clk         (clk),
      .enable      (sample_write[s]),
      .test_enable (test_enable),
      .gated_clk   (sample_clk)
    );

    always_ff @(posedge slot_clk) begin
      tag   <= packet_tag;
      count <= packet_count;
    end

    always_ff @(posedge sample_clk)
      samples <= packet_samples;

    assign slot_tag[s]     = tag;
    assign slot_count[s]   = count;
    assign slot_samples[s] = samples;
  end

  // Slot of each place in stream order, and whether the place is taken
  logic [SLOT_BITS-1:0] place_slot  [SLOTS];
  logic [SLOTS-1:0]     place_taken;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      place_slot[i]  = first + SLOT_BITS'(i);
      place_taken[i] = queued > (SLOT_BITS+1)'(i);
    end
  end

  // ==========================================================================
  // Collapse and arrival
  // ==========================================================================

  logic [SLOTS-1:0]     slot_after_retire;
  logic [SLOTS-1:0]     slot_after_now;
  logic                 tag_after_retire;
  logic                 tag_after_now;
  logic [SLOTS-1:0]     slot_same_now;
  logic [SLOTS-1:0]     slot_same_tag;
  logic [SLOT_BITS-1:0] dropped;
  logic [SLOT_BITS-1:0] first_after;
  logic [SLOT_BITS:0]   queued_after;
  logic [SLOT_BITS-1:0] newest;
  logic [SLOT_BITS-1:0] append_slot;
  logic                 at_or_before_head;
  logic                 same_as_newest;
  logic                 queue_full;
  logic                 hold;
  logic [SLOT_BITS-1:0] target;
  logic                 accept;

  // The queue sees the retire pointer one cycle late, as registered compares:
  // the compares ahead of the slot-gate enables took about 710 ps, and the
  // enables missed setup at the gate copies by up to 138 ps at the tree stage
  // (run 10). A later retirement only delays collapses, since the pointer
  // only grows. Each slot's compare follows a write into it, and the tag
  // compares hold for the present tag because a tag never changes in the
  // two cycles before a packet is offered (tag_steady). The same-tag
  // compares are registered too: taken from the slots' tags they ran 16
  // gates deep ahead of the enables' wires to the gate copies, and missed
  // setup there by 65.8 ps after the tree stage (run 24).
  always_comb begin
    tag_after_now = after(packet_tag, retire_number);
    for (int s = 0; s < SLOTS; s++) begin
      slot_after_now[s] = after(slot_tag[s], retire_number);
      slot_same_now[s]  = slot_tag[s] == packet_tag;
    end
  end

  always_ff @(posedge clk) begin
    tag_after_retire <= tag_after_now;
    for (int s = 0; s < SLOTS; s++) begin
      slot_after_retire[s] <= slot_write[s] ? tag_after_now : slot_after_now[s];
      slot_same_tag[s]     <= slot_write[s] || slot_same_now[s];
    end
  end

  // Packets at or before the head's number reduce to the newest of them.
  // Tags are in stream order, so those packets are the oldest places, and
  // every place before the newest of them is dropped in one cycle.
  always_comb begin
    dropped = '0;
    for (int i = 1; i < SLOTS; i++)
      if (place_taken[i] && !slot_after_retire[place_slot[i]])
        dropped = SLOT_BITS'(i);
  end

  assign first_after = first + dropped;
  assign queued_after = queued - (SLOT_BITS+1)'(dropped);

  // Dropping places moves neither the newest packet nor the next free slot
  assign newest      = first + SLOT_BITS'(queued - 1'b1);
  assign append_slot = first + SLOT_BITS'(queued);

  // A packet at or before the head replaces the packet in force. One with
  // the tag of the newest packet after the head replaces it; a packet in
  // force is never replaced so, since numbers wrap. Any other takes the
  // next free slot and holds the stream while all four are taken. Tags
  // arrive in stream order, so a tag at or before the head finds no packet
  // after it.
  assign at_or_before_head = !tag_after_retire;
  assign same_as_newest    = queued != '0 && slot_same_tag[newest] && !(in_force && newest == first);
  assign queue_full        = queued_after == (SLOT_BITS+1)'(SLOTS);
  assign hold              = !at_or_before_head && !same_as_newest && queue_full;
  assign accept            = packet_valid && !packet_hold;

  always_comb begin
    if (at_or_before_head)
      target = first_after;
    else if (same_as_newest)
      target = newest;
    else
      target = append_slot;
  end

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
      slot_write[s] = accept && target == SLOT_BITS'(s);
  end

  // The oldest packet is in force once the retire pointer has reached its
  // tag, and stays in force however far the pointer moves on, so its tag is
  // never compared again. Until then the reset configuration is in force,
  // and the oldest tag lies within the primitives in flight, where the
  // compare holds.
  always_ff @(posedge clk) begin
    if (!reset_n)
      in_force <= 1'b0;
    else if ((accept && at_or_before_head) || dropped != '0)
      in_force <= 1'b1;
    else if (queued != '0 && !slot_after_retire[first])
      in_force <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first <= '0;
      queued <= '0;
    end else if (accept && at_or_before_head) begin
      first <= first_after;
      queued <= (SLOT_BITS+1)'(1);
    end else if (accept && !same_as_newest) begin
      first <= first_after;
      queued <= queued_after + 1'b1;
    end else begin
      first <= first_after;
      queued <= queued_after;
    end
  end

  // ==========================================================================
  // Configuration of the head footprint
  // ==========================================================================

  logic [SLOTS-1:0]     slot_taken;
  logic [SLOTS-1:0]     slot_after_head;
  logic [SLOTS-1:0]     slot_reached;
  logic [SLOTS-1:0]     slot_needed;
  logic [SLOTS-1:0]     slot_missing;
  logic [SLOT_BITS-1:0] needed_slot;
  logic                 broadcast_live;
  logic [SLOT_BITS-1:0] broadcast_slot;

  // The newest packet at or before the footprint's number. Every tag is
  // compared with both entries of the read stage before the head picks one,
  // and everything but the compares comes from flops. Tags are in stream
  // order, so a slot holds that packet when its tag is not after the number
  // and the slot after it in the ring holds none or a tag after the number.
  // The oldest packet in force counts as reached without its compare. With
  // no such packet since the last reset, the reset configuration applies
  // and no slot is needed.
  logic [SLOT_BITS-1:0] slot_place [SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_place[s]      = SLOT_BITS'(s) - first;
      slot_taken[s]      = (SLOT_BITS+1)'(slot_place[s]) < queued;
      slot_after_head[s] = head_held ? after(slot_tag[s], hold_number) : after(slot_tag[s], input_number);
    end
    for (int s = 0; s < SLOTS; s++) begin
      slot_reached[s] = !slot_after_head[s] || (in_force && SLOT_BITS'(s) == first);
      slot_needed[s]  = slot_taken[s] && slot_reached[s]
                        && (SLOT_BITS'(s) == newest || slot_after_head[(s+1)%SLOTS]);
      slot_missing[s] = !(broadcast_live && broadcast_slot == SLOT_BITS'(s));
    end
  end

  always_comb begin
    needed_slot       = '0;
    needed_count_log2 = 2'd0;
    for (int s = 0; s < SLOTS; s++)
      if (slot_needed[s]) begin
        needed_slot       = SLOT_BITS'(s);
        needed_count_log2 = slot_count[s];
      end
  end

  // The tiles hold the reset configuration until the first broadcast
  assign needs_broadcast = |(slot_needed & slot_missing);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      broadcast_slot <= '0;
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
  // has reached them. Scan shift and capture open every clock gate and
  // load state that no functional rule covers, so the checks stop while
  // test_enable is high and start again after the next reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (test_enable)
      reset_seen <= 1'b0;
    else if (!reset_n)
      reset_seen <= 1'b1;

  // The registered hold agrees with the present state
  hold_in_step : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen || test_enable)
    packet_valid && !packet_hold |-> !hold);

  // Tags arrive in stream order, so a packet at or before the head finds no
  // packet after the head
  packet_order : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen || test_enable)
    accept && at_or_before_head |-> queued_after <= (SLOT_BITS+1)'(1));

  // A tag changes only with a primitive, and a packet needs beats 0 to 2
  // after it, so the registered tag compare always holds the present tag
  // when a packet is offered or its hold is taken
  logic [15:0] tag_before [2];

  always_ff @(posedge clk) begin
    tag_before[0] <= packet_tag;
    tag_before[1] <= tag_before[0];
  end

  // The registered same-tag compares hold for a packet on offer
  same_tag_in_step : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen || test_enable)
    packet_valid |-> slot_same_tag == slot_same_now);

  tag_steady : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen || test_enable)
    packet_valid |-> packet_tag == tag_before[0] && packet_tag == tag_before[1]);

  // A broadcast never reads a slot that is being rewritten
  broadcast_stable : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen || test_enable)
    broadcast_start |-> !slot_write[needed_slot]);

  broadcast_kept : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen || test_enable)
    slot_write[broadcast_slot] |->
      !$past(broadcast_start, 1) && !$past(broadcast_start, 2) && !$past(broadcast_start, 3));

  // The beats of a broadcast, read in the four cycles after its start, see
  // the samples of one packet: none lands in their slot during them
  samples_settled : assert property (@(posedge clk) disable iff (!reset_n || !reset_seen || test_enable)
    sample_write[broadcast_slot] |->
      !$past(broadcast_start, 1) && !$past(broadcast_start, 2) && !$past(broadcast_start, 3));
`endif

endmodule
