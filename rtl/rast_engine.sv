// ============================================================================
// rast_engine.sv : multisample rasterizer engine, top level
// ============================================================================

module rast_engine
  import rast_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      str_rst_n,

  input  logic                      str_in_valid,
  input  logic                      str_in_type,
  input  logic [STREAM_BITS-1:0]    str_in_data,
  output logic                      str_in_credit,

  output logic                      str_out_valid,
  output logic                      str_out_type,
  output logic [STREAM_BITS-1:0]    str_out_data,
  input  logic                      str_out_credit,

  input  logic                      fp_valid,
  input  logic [FOOTPRINT_BITS-1:0] fp_data,
  output logic                      fp_ready,

  output logic                      cov_valid,
  output logic [COVERAGE_BITS-1:0]  cov_data,
  input  logic                      cov_ready,

  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [ENGINE_CHAINS-1:0]  scan_in,
  output logic [ENGINE_CHAINS-1:0]  scan_out
);

  localparam int COLUMNS = TILES / 2;

  // ==========================================================================
  // Resets and test
  // ==========================================================================

  // Each region takes a registered copy of the reset. Port flops that must
  // react in the first reset cycle take the pin as well.
  logic             test_enable;
  logic             port_reset_n;
  logic             stream_reset_n;
  logic             engine_reset_n;
  logic [TILES-1:0] tile_reset_n;
  logic             output_reset_n;

  assign test_enable  = scan_en | test_mode;
  assign port_reset_n = rst_n & str_rst_n;

  always_ff @(posedge clk) begin
    stream_reset_n <= str_rst_n;
    engine_reset_n <= rst_n & str_rst_n;
  end

  // One reset register per tile, placed beside it and fed from the engine's
  // copy, so that no pin drives a register across the die. The tiles enter
  // and leave reset one cycle after the rest, when nothing reaches them.
  // Synthesis would merge equal registers into one flop for all eight tiles.
  for (genvar t = 0; t < TILES; t++) begin : g_tile_reset
    (* keep *) logic reset_n;

    always_ff @(posedge clk)
      reset_n <= engine_reset_n;

    assign tile_reset_n[t] = reset_n;
  end

  // The coverage valid is held low one cycle past the pin, so that nothing
  // left in the collector during the first reset cycle reaches the port
  assign output_reset_n = port_reset_n & engine_reset_n;

  // Scan chains are stitched after placement
  assign scan_out[ENGINE_CHAINS-1:2*TILES] = '0;

  // ==========================================================================
  // Stream
  // ==========================================================================

  logic                   prim_valid;
  logic [15:0]            prim_number;
  logic [STREAM_BITS-1:0] prim_data;
  logic                   prim_done;
  logic [15:0]            arrival_next;
  logic                   packet_valid;
  logic [15:0]            packet_tag;
  logic [1:0]             packet_count;
  logic [8*128-1:0]       packet_samples;
  logic                   packet_hold;

  rast_stream u_stream (
    .clk            (clk),
    .test_enable    (test_enable),
    .str_rst_n      (str_rst_n),
    .stream_reset_n (stream_reset_n),
    .engine_reset_n (engine_reset_n),
    .str_in_valid   (str_in_valid),
    .str_in_type    (str_in_type),
    .str_in_data    (str_in_data),
    .str_in_credit  (str_in_credit),
    .str_out_valid  (str_out_valid),
    .str_out_type   (str_out_type),
    .str_out_data   (str_out_data),
    .str_out_credit (str_out_credit),
    .prim_valid     (prim_valid),
    .prim_number    (prim_number),
    .prim_data      (prim_data),
    .prim_done      (prim_done),
    .arrival_next   (arrival_next),
    .packet_valid   (packet_valid),
    .packet_tag     (packet_tag),
    .packet_count   (packet_count),
    .packet_samples (packet_samples),
    .packet_hold    (packet_hold)
  );

  // ==========================================================================
  // Footprint input and read stage
  // ==========================================================================

  logic                   ring_enable;
  logic                   ring_write;
  logic                   ring_read;
  logic [7:0]             ring_address;
  logic [13:0]            read_fx;
  logic [13:0]            read_fy;
  logic [1:0]             read_count_log2;
  logic                   config_load;
  logic [1:0]             config_beat;
  logic [15:0]            retire_number;
  logic                   head_held;
  logic [15:0]            hold_number;
  logic [15:0]            input_number;
  logic                   needs_broadcast;
  logic [1:0]             needed_count_log2;
  logic                   broadcast_start;
  logic [CONFIG_BITS-1:0] beat_data;
  logic                   col_empty;
  logic                   cov_release;

  rast_fp_input u_fp_input (
    .clk               (clk),
    .test_enable       (test_enable),
    .port_reset_n      (port_reset_n),
    .engine_reset_n    (engine_reset_n),
    .fp_valid          (fp_valid),
    .fp_data           (fp_data),
    .fp_ready          (fp_ready),
    .prim_valid        (prim_valid),
    .prim_number       (prim_number),
    .prim_done         (prim_done),
    .arrival_next      (arrival_next),
    .ring_enable       (ring_enable),
    .ring_write        (ring_write),
    .ring_read         (ring_read),
    .ring_address      (ring_address),
    .read_fx           (read_fx),
    .read_fy           (read_fy),
    .read_count_log2   (read_count_log2),
    .config_load       (config_load),
    .config_beat       (config_beat),
    .retire_number     (retire_number),
    .head_held         (head_held),
    .hold_number       (hold_number),
    .input_number      (input_number),
    .needs_broadcast   (needs_broadcast),
    .needed_count_log2 (needed_count_log2),
    .broadcast_start   (broadcast_start),
    .col_empty         (col_empty),
    .cov_release       (cov_release)
  );

  rast_cfg_queue u_cfg_queue (
    .clk               (clk),
    .test_enable       (test_enable),
    .reset_n           (engine_reset_n),
    .packet_valid      (packet_valid),
    .packet_tag        (packet_tag),
    .packet_count      (packet_count),
    .packet_samples    (packet_samples),
    .packet_hold       (packet_hold),
    .retire_number     (retire_number),
    .head_held         (head_held),
    .hold_number       (hold_number),
    .input_number      (input_number),
    .needs_broadcast   (needs_broadcast),
    .needed_count_log2 (needed_count_log2),
    .broadcast_start   (broadcast_start),
    .broadcast_beat    (config_beat),
    .beat_data         (beat_data)
  );

  logic                   read_pending;
  logic [13:0]            pending_fx;
  logic [13:0]            pending_fy;
  logic                   item_valid;
  logic                   item_type;
  logic [STREAM_BITS-1:0] item_data;
  logic [13:0]            item_fx;
  logic [13:0]            item_fy;
  logic [1:0]             item_count_log2;

  rast_prim_buffer u_prim_buffer (
    .clk             (clk),
    .test_enable     (test_enable),
    .reset_n         (engine_reset_n),
    .enable          (ring_enable),
    .write           (ring_write),
    .read            (ring_read),
    .address         (ring_address),
    .write_data      (prim_data),
    .read_fx         (read_fx),
    .read_fy         (read_fy),
    .read_count_log2 (read_count_log2),
    .config_load     (config_load),
    .config_beat     (beat_data),
    .read_pending    (read_pending),
    .pending_fx      (pending_fx),
    .pending_fy      (pending_fy),
    .item_valid      (item_valid),
    .item_type       (item_type),
    .item_data       (item_data),
    .item_fx         (item_fx),
    .item_fy         (item_fy),
    .item_count_log2 (item_count_log2)
  );

  // ==========================================================================
  // Feeder
  // ==========================================================================

  logic                      fd_valid;
  logic                      fd_type;
  logic [TILES-1:0]          fd_active;
  logic [BROADCAST_BITS-1:0] fd_data;
  logic [HEADER_BITS-1:0]    fd_header;
  logic [TILES-1:0]          fd_sample_mask;
  logic [1:0]                fd_count_log2;

  rast_feeder u_feeder (
    .clk             (clk),
    .test_enable     (test_enable),
    .reset_n         (engine_reset_n),
    .pending_read    (read_pending),
    .pending_fx      (pending_fx),
    .pending_fy      (pending_fy),
    .item_valid      (item_valid),
    .item_type       (item_type),
    .item_data       (item_data),
    .item_fx         (item_fx),
    .item_fy         (item_fy),
    .item_count_log2 (item_count_log2),
    .fd_valid        (fd_valid),
    .fd_type         (fd_type),
    .fd_active       (fd_active),
    .fd_data         (fd_data),
    .fd_header       (fd_header),
    .fd_sample_mask  (fd_sample_mask),
    .fd_count_log2   (fd_count_log2)
  );

  // ==========================================================================
  // Column heads and tiles
  // ==========================================================================

  // Tile s evaluates sample s. Column c holds tile c in the south row and
  // tile c+4 above it, fed from tile c's broadcast output.
  logic                      bc_valid  [TILES];
  logic                      bc_type   [TILES];
  logic [TILES-1:0]          bc_active [TILES];
  logic [BROADCAST_BITS-1:0] bc_data   [TILES];
  logic                      chain_valid  [TILES];
  logic                      chain_type   [TILES];
  logic [TILES-1:0]          chain_active [TILES];
  logic [BROADCAST_BITS-1:0] chain_data   [TILES];
  logic [TILES-1:0]          tile_cov_valid;
  logic [TILES*16-1:0]       tile_cov_mask;

  rast_bc_head u_bc_head0 (
    .clk         (clk),
    .rst_n       (engine_reset_n),
    .test_enable (test_enable),
    .in_valid    (fd_valid),
    .in_type     (fd_type),
    .in_active   (fd_active),
    .in_data     (fd_data),
    .out_valid   (bc_valid[0]),
    .out_type    (bc_type[0]),
    .out_active  (bc_active[0]),
    .out_data    (bc_data[0])
  );

  rast_bc_head u_bc_head1 (
    .clk         (clk),
    .rst_n       (engine_reset_n),
    .test_enable (test_enable),
    .in_valid    (fd_valid),
    .in_type     (fd_type),
    .in_active   (fd_active),
    .in_data     (fd_data),
    .out_valid   (bc_valid[1]),
    .out_type    (bc_type[1]),
    .out_active  (bc_active[1]),
    .out_data    (bc_data[1])
  );

  rast_bc_head u_bc_head2 (
    .clk         (clk),
    .rst_n       (engine_reset_n),
    .test_enable (test_enable),
    .in_valid    (fd_valid),
    .in_type     (fd_type),
    .in_active   (fd_active),
    .in_data     (fd_data),
    .out_valid   (bc_valid[2]),
    .out_type    (bc_type[2]),
    .out_active  (bc_active[2]),
    .out_data    (bc_data[2])
  );

  rast_bc_head u_bc_head3 (
    .clk         (clk),
    .rst_n       (engine_reset_n),
    .test_enable (test_enable),
    .in_valid    (fd_valid),
    .in_type     (fd_type),
    .in_active   (fd_active),
    .in_data     (fd_data),
    .out_valid   (bc_valid[3]),
    .out_type    (bc_type[3]),
    .out_active  (bc_active[3]),
    .out_data    (bc_data[3])
  );

  // North row input from the south row's broadcast output
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    assign bc_valid[c+COLUMNS]  = chain_valid[c];
    assign bc_type[c+COLUMNS]   = chain_type[c];
    assign bc_active[c+COLUMNS] = chain_active[c];
    assign bc_data[c+COLUMNS]   = chain_data[c];
  end

  rast_tile u_tile0 (
    .clk           (clk),
    .rst_n         (tile_reset_n[0]),
    .tile_index    (3'd0),
    .bc_in_valid   (bc_valid[0]),
    .bc_in_type    (bc_type[0]),
    .bc_in_active  (bc_active[0]),
    .bc_in_data    (bc_data[0]),
    .bc_out_valid  (chain_valid[0]),
    .bc_out_type   (chain_type[0]),
    .bc_out_active (chain_active[0]),
    .bc_out_data   (chain_data[0]),
    .cov_valid     (tile_cov_valid[0]),
    .cov_mask      (tile_cov_mask[0*16 +: 16]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0])
  );

  rast_tile u_tile1 (
    .clk           (clk),
    .rst_n         (tile_reset_n[1]),
    .tile_index    (3'd1),
    .bc_in_valid   (bc_valid[1]),
    .bc_in_type    (bc_type[1]),
    .bc_in_active  (bc_active[1]),
    .bc_in_data    (bc_data[1]),
    .bc_out_valid  (chain_valid[1]),
    .bc_out_type   (chain_type[1]),
    .bc_out_active (chain_active[1]),
    .bc_out_data   (chain_data[1]),
    .cov_valid     (tile_cov_valid[1]),
    .cov_mask      (tile_cov_mask[1*16 +: 16]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2])
  );

  rast_tile u_tile2 (
    .clk           (clk),
    .rst_n         (tile_reset_n[2]),
    .tile_index    (3'd2),
    .bc_in_valid   (bc_valid[2]),
    .bc_in_type    (bc_type[2]),
    .bc_in_active  (bc_active[2]),
    .bc_in_data    (bc_data[2]),
    .bc_out_valid  (chain_valid[2]),
    .bc_out_type   (chain_type[2]),
    .bc_out_active (chain_active[2]),
    .bc_out_data   (chain_data[2]),
    .cov_valid     (tile_cov_valid[2]),
    .cov_mask      (tile_cov_mask[2*16 +: 16]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4])
  );

  rast_tile u_tile3 (
    .clk           (clk),
    .rst_n         (tile_reset_n[3]),
    .tile_index    (3'd3),
    .bc_in_valid   (bc_valid[3]),
    .bc_in_type    (bc_type[3]),
    .bc_in_active  (bc_active[3]),
    .bc_in_data    (bc_data[3]),
    .bc_out_valid  (chain_valid[3]),
    .bc_out_type   (chain_type[3]),
    .bc_out_active (chain_active[3]),
    .bc_out_data   (chain_data[3]),
    .cov_valid     (tile_cov_valid[3]),
    .cov_mask      (tile_cov_mask[3*16 +: 16]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6])
  );

  rast_tile u_tile4 (
    .clk           (clk),
    .rst_n         (tile_reset_n[4]),
    .tile_index    (3'd4),
    .bc_in_valid   (bc_valid[4]),
    .bc_in_type    (bc_type[4]),
    .bc_in_active  (bc_active[4]),
    .bc_in_data    (bc_data[4]),
    .bc_out_valid  (chain_valid[4]),
    .bc_out_type   (chain_type[4]),
    .bc_out_active (chain_active[4]),
    .bc_out_data   (chain_data[4]),
    .cov_valid     (tile_cov_valid[4]),
    .cov_mask      (tile_cov_mask[4*16 +: 16]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[9:8]),
    .scan_out      (scan_out[9:8])
  );

  rast_tile u_tile5 (
    .clk           (clk),
    .rst_n         (tile_reset_n[5]),
    .tile_index    (3'd5),
    .bc_in_valid   (bc_valid[5]),
    .bc_in_type    (bc_type[5]),
    .bc_in_active  (bc_active[5]),
    .bc_in_data    (bc_data[5]),
    .bc_out_valid  (chain_valid[5]),
    .bc_out_type   (chain_type[5]),
    .bc_out_active (chain_active[5]),
    .bc_out_data   (chain_data[5]),
    .cov_valid     (tile_cov_valid[5]),
    .cov_mask      (tile_cov_mask[5*16 +: 16]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:10]),
    .scan_out      (scan_out[11:10])
  );

  rast_tile u_tile6 (
    .clk           (clk),
    .rst_n         (tile_reset_n[6]),
    .tile_index    (3'd6),
    .bc_in_valid   (bc_valid[6]),
    .bc_in_type    (bc_type[6]),
    .bc_in_active  (bc_active[6]),
    .bc_in_data    (bc_data[6]),
    .bc_out_valid  (chain_valid[6]),
    .bc_out_type   (chain_type[6]),
    .bc_out_active (chain_active[6]),
    .bc_out_data   (chain_data[6]),
    .cov_valid     (tile_cov_valid[6]),
    .cov_mask      (tile_cov_mask[6*16 +: 16]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[13:12]),
    .scan_out      (scan_out[13:12])
  );

  rast_tile u_tile7 (
    .clk           (clk),
    .rst_n         (tile_reset_n[7]),
    .tile_index    (3'd7),
    .bc_in_valid   (bc_valid[7]),
    .bc_in_type    (bc_type[7]),
    .bc_in_active  (bc_active[7]),
    .bc_in_data    (bc_data[7]),
    .bc_out_valid  (chain_valid[7]),
    .bc_out_type   (chain_type[7]),
    .bc_out_active (chain_active[7]),
    .bc_out_data   (chain_data[7]),
    .cov_valid     (tile_cov_valid[7]),
    .cov_mask      (tile_cov_mask[7*16 +: 16]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:14]),
    .scan_out      (scan_out[15:14])
  );

  // ==========================================================================
  // Collector and output FIFO
  // ==========================================================================

  logic                     col_valid;
  logic [COVERAGE_BITS-1:0] col_data;

  rast_collector u_collector (
    .clk            (clk),
    .rst_n          (engine_reset_n),
    .test_enable    (test_enable),
    .fd_valid       (fd_valid),
    .fd_type        (fd_type),
    .fd_config      (fd_data[CONFIG_BITS-1:0]),
    .fd_header      (fd_header),
    .fd_sample_mask (fd_sample_mask),
    .fd_count_log2  (fd_count_log2),
    .tile_cov_valid (tile_cov_valid),
    .tile_cov_mask  (tile_cov_mask),
    .col_valid      (col_valid),
    .col_data       (col_data),
    .col_empty      (col_empty)
  );

  rast_out_fifo u_out_fifo (
    .clk           (clk),
    .rst_n         (engine_reset_n),
    .valid_reset_n (output_reset_n),
    .test_enable   (test_enable),
    .col_valid     (col_valid),
    .col_data      (col_data),
    .cov_valid     (cov_valid),
    .cov_data      (cov_data),
    .cov_ready     (cov_ready),
    .released      (cov_release)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

`ifndef SYNTHESIS
  // Tags are in stream order, so at most one slot holds the packet of the
  // head's footprint. The slots count only for a footprint at the head: with
  // none, the queue compares against whatever fp_data carried last.
  one_needed : assert property (@(posedge clk)
    disable iff (!engine_reset_n || !u_cfg_queue.reset_seen || test_enable)
    u_fp_input.footprint |-> $onehot0(u_cfg_queue.slot_needed));
`endif

endmodule
