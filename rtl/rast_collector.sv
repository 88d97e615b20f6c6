// ============================================================================
// rast_collector.sv : merges tile coverage into coverage beats
// ============================================================================

module rast_collector
  import rast_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,

  input  logic                      fd_valid,
  input  logic                      fd_type,
  input  logic [CONFIG_BITS-1:0]    fd_config,
  input  logic [HEADER_BITS-1:0]    fd_header,
  input  logic [TILES-1:0]          fd_sample_mask,
  input  logic [1:0]                fd_count_log2,

  input  logic [TILES-1:0]          tile_cov_valid,
  input  logic [TILES*16-1:0]       tile_cov_mask,

  output logic                      col_valid,
  output logic [COVERAGE_BITS-1:0]  col_data,
  output logic                      col_empty
);

  localparam int PIXELS        = 16;
  localparam int QUADS         = 4;
  localparam int SOUTH_TILES   = TILES / 2;
  localparam int CONFIG_BEATS  = TILES / 2;
  localparam int SAMPLE_BITS   = 8 * PIXELS;
  localparam int KEY_BITS      = 9;
  localparam int LANE_BITS     = 51;

  // Cycle of the north row's coverage, counted from the feeder beat
  localparam int NORTH_CYCLE   = (TILE_PIXELS == 16) ? 6 : 7;
  localparam int SOUTH_CYCLE   = NORTH_CYCLE - 1;

  localparam int SIDEBAND_BITS = 2 + TILES + HEADER_BITS;

  // ==========================================================================
  // Stream-order line
  // ==========================================================================

  // Configuration beats travel down the line beside the footprints. A beat
  // broadcast in cycle t is written to the table at the end of cycle
  // t+NORTH_CYCLE, the last cycle in which the footprint broadcast before it
  // reads the table, so footprints already in the tiles keep the old table.
  // The footprint sideband shares the low bits of the configuration payload.

  logic [NORTH_CYCLE:1]        line_footprint;
  logic [NORTH_CYCLE:1]        line_config;
  logic [SIDEBAND_BITS-1:0]    input_low;

  assign input_low = fd_type ? fd_config[SIDEBAND_BITS-1:0]
                             : {fd_count_log2, fd_sample_mask, fd_header};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_footprint <= '0;
      line_config    <= '0;
    end else begin
      line_footprint <= {line_footprint[NORTH_CYCLE-1:1], fd_valid && !fd_type};
      line_config    <= {line_config[NORTH_CYCLE-1:1], fd_valid && fd_type};
    end
  end

  // Shared low bits, every beat
  for (genvar stage = 1; stage <= NORTH_CYCLE; stage++) begin : g_low
    logic                     enable;
    logic [SIDEBAND_BITS-1:0] next;
    logic                     gated_clk;
    logic [SIDEBAND_BITS-1:0] value;

    if (stage == 1) begin : g_first
      assign enable = fd_valid;
      assign next   = input_low;
    end else begin : g_shift
      assign enable = line_footprint[stage-1] || line_config[stage-1];
      assign next   = g_low[stage-1].value;
    end

    rast_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk)
      value <= next;
  end

  // Configuration high bits, configuration beats only
  for (genvar stage = 1; stage <= NORTH_CYCLE; stage++) begin : g_high
    logic                               enable;
    logic [CONFIG_BITS-1:SIDEBAND_BITS] next;
    logic                               gated_clk;
    logic [CONFIG_BITS-1:SIDEBAND_BITS] value;

    if (stage == 1) begin : g_first
      assign enable = fd_valid && fd_type;
      assign next   = fd_config[CONFIG_BITS-1:SIDEBAND_BITS];
    end else begin : g_shift
      assign enable = line_config[stage-1];
      assign next   = g_high[stage-1].value;
    end

    rast_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk)
      value <= next;
  end

  // Line end
  logic [CONFIG_BITS-1:0]    config_payload;
  logic [1:0]                config_index;
  logic [1:0]                config_count;
  logic [1:0]                line_count;
  logic [TILES-1:0]          line_sample_mask;
  logic [HEADER_BITS-1:0]    line_header;

  assign config_payload = {g_high[NORTH_CYCLE].value, g_low[NORTH_CYCLE].value};
  assign config_index   = config_payload[259:258];
  assign config_count   = config_payload[257:256];

  assign {line_count, line_sample_mask, line_header} = g_low[NORTH_CYCLE].value;

  // ==========================================================================
  // Configuration table
  // ==========================================================================

  // The table seen in cycle t+NORTH_CYCLE and in the cycle after it is the
  // one of the footprint broadcast in cycle t, so the gather and merge cycles
  // may both read it.

  logic [1:0]                      table_count;
  logic [TILES*SAMPLE_BITS-1:0]    table_distance;
  logic [CONFIG_BEATS*PIXELS-1:0]  table_odd_nearer;

  function automatic logic [6:0] square(input logic [3:0] offset);
    logic [3:0] magnitude;
    magnitude = offset[3] ? 4'd0 - offset : offset;
    return 7'(magnitude) * 7'(magnitude);
  endfunction

  function automatic logic [7:0] squared_distance(input logic [7:0] element);
    return 8'(square(element[3:0])) + 8'(square(element[7:4]));
  endfunction

  // Sample count from beat 0
  always_ff @(posedge clk) begin
    if (!rst_n)
      table_count <= 2'd0;
    else if (line_config[NORTH_CYCLE] && config_index == 2'd0)
      table_count <= config_count;
  end

  // Beat b holds the distances of samples 2b and 2b+1, and for each entry
  // whether sample 2b+1 is strictly nearer than sample 2b. These registers
  // are not reset: with the reset count of one sample the centroid never
  // reads them, and every packet rewrites all four beats.
  for (genvar beat = 0; beat < CONFIG_BEATS; beat++) begin : g_table
    logic                     gated_clk;
    logic [2*SAMPLE_BITS-1:0] distance;
    logic [PIXELS-1:0]        odd_nearer;

    rast_clock_gate u_gate (
      .clk         (clk),
      .enable      (line_config[NORTH_CYCLE] && config_index == 2'(beat)),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      for (int entry = 0; entry < PIXELS; entry++) begin
        logic [7:0] even_distance;
        logic [7:0] odd_distance;
        even_distance = squared_distance(config_payload[8*entry +: 8]);
        odd_distance  = squared_distance(config_payload[SAMPLE_BITS + 8*entry +: 8]);

        distance[8*entry +: 8]               <= even_distance;
        distance[SAMPLE_BITS + 8*entry +: 8] <= odd_distance;
        odd_nearer[entry]                    <= odd_distance < even_distance;
      end
    end
  end

  assign table_distance   = {g_table[3].distance, g_table[2].distance,
                             g_table[1].distance, g_table[0].distance};
  assign table_odd_nearer = {g_table[3].odd_nearer, g_table[2].odd_nearer,
                             g_table[1].odd_nearer, g_table[0].odd_nearer};

  // ==========================================================================
  // Coverage gather
  // ==========================================================================

  logic                             south_clk;
  logic [SOUTH_TILES-1:0]           south_valid;
  logic [SOUTH_TILES*PIXELS-1:0]    south_mask;
  logic [TILES-1:0]                 sample_active;
  logic                             gather_clk;
  logic                             gather_footprint;
  logic [TILES-1:0]                 gather_valid;
  logic [TILES*PIXELS-1:0]          gather_mask;
  logic [TILES-1:0]                 gather_active;
  logic [TILES-1:0]                 gather_enable;
  logic [HEADER_BITS-1:0]           gather_header;

  // South row, one cycle ahead
  rast_clock_gate u_south_gate (
    .clk         (clk),
    .enable      (line_footprint[SOUTH_CYCLE]),
    .test_enable (test_enable),
    .gated_clk   (south_clk)
  );

  always_ff @(posedge south_clk) begin
    south_valid <= tile_cov_valid[SOUTH_TILES-1:0];
    south_mask  <= tile_cov_mask[SOUTH_TILES*PIXELS-1:0];
  end

  // Samples below the count
  always_comb begin
    for (int sample = 0; sample < TILES; sample++)
      sample_active[sample] = 4'(sample) < (4'd1 << table_count);
  end

  // Both rows aligned, with the footprint's sample enables
  always_ff @(posedge clk) begin
    if (!rst_n)
      gather_footprint <= 1'b0;
    else
      gather_footprint <= line_footprint[NORTH_CYCLE];
  end

  rast_clock_gate u_gather_gate (
    .clk         (clk),
    .enable      (line_footprint[NORTH_CYCLE]),
    .test_enable (test_enable),
    .gated_clk   (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    gather_valid  <= {tile_cov_valid[TILES-1:SOUTH_TILES], south_valid};
    gather_mask   <= {tile_cov_mask[TILES*PIXELS-1:SOUTH_TILES*PIXELS], south_mask};
    gather_active <= sample_active;
    gather_enable <= sample_active & line_sample_mask;
    gather_header <= line_header;
  end

  // ==========================================================================
  // Merge: sample mask, then nearest sample of each half
  // ==========================================================================

  // A key is {no sample covered, distance}, so the lower key is nearer.

  logic [TILES-1:0]              sample_enable;
  logic [TILES*PIXELS-1:0]       covered;
  logic [PIXELS-1:0]             full;
  logic [2*KEY_BITS*PIXELS-1:0]  half_key;
  logic [2*2*PIXELS-1:0]         half_index;

  // A tile at or above the count is not clocked for the footprint, so its
  // valid and mask are stale and gather_enable removes them.
  always_comb begin
    sample_enable = gather_enable & gather_valid;

    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      logic [TILES-1:0]    pixel_covered;
      logic [KEY_BITS-1:0] pair_key [TILES/2];
      logic                pair_odd [TILES/2];

      for (int sample = 0; sample < TILES; sample++)
        pixel_covered[sample] = gather_mask[PIXELS*sample + pixel] && sample_enable[sample];
      covered[TILES*pixel +: TILES] = pixel_covered;
      full[pixel]                   = &(pixel_covered | ~gather_active);

      // Pairs: the odd sample wins when covered and strictly nearer or alone
      for (int pair = 0; pair < TILES/2; pair++) begin
        logic even_covered;
        logic odd_covered;
        even_covered   = pixel_covered[2*pair];
        odd_covered    = pixel_covered[2*pair+1];
        pair_odd[pair] = odd_covered && (!even_covered || table_odd_nearer[PIXELS*pair + pixel]);
        pair_key[pair] = {!(even_covered || odd_covered),
                          pair_odd[pair] ? table_distance[SAMPLE_BITS*(2*pair+1) + 8*pixel +: 8]
                                         : table_distance[SAMPLE_BITS*(2*pair)   + 8*pixel +: 8]};
      end

      // Halves: the upper pair wins only when strictly nearer
      for (int half = 0; half < 2; half++) begin
        logic upper;
        upper = pair_key[2*half+1] < pair_key[2*half];
        half_key[KEY_BITS*(2*pixel+half) +: KEY_BITS] = upper ? pair_key[2*half+1] : pair_key[2*half];
        half_index[2*(2*pixel+half) +: 2]             = {upper, upper ? pair_odd[2*half+1] : pair_odd[2*half]};
      end
    end
  end

  logic                          pipe_clk;
  logic                          pipe_valid;
  logic [HEADER_BITS-1:0]        pipe_header;
  logic [TILES*PIXELS-1:0]       pipe_covered;
  logic [PIXELS-1:0]             pipe_full;
  logic [2*KEY_BITS*PIXELS-1:0]  pipe_half_key;
  logic [2*2*PIXELS-1:0]         pipe_half_index;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pipe_valid <= 1'b0;
    else
      pipe_valid <= gather_footprint;
  end

  rast_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (gather_footprint),
    .test_enable (test_enable),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    pipe_header     <= gather_header;
    pipe_covered    <= covered;
    pipe_full       <= full;
    pipe_half_key   <= half_key;
    pipe_half_index <= half_index;
  end

  // ==========================================================================
  // Centroid
  // ==========================================================================

  logic [4*PIXELS-1:0]  centroid;

  always_comb begin
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      logic       upper;
      logic [2:0] nearest;
      upper   = pipe_half_key[KEY_BITS*(2*pixel+1) +: KEY_BITS] < pipe_half_key[KEY_BITS*(2*pixel) +: KEY_BITS];
      nearest = upper ? {1'b1, pipe_half_index[2*(2*pixel+1) +: 2]}
                      : {1'b0, pipe_half_index[2*(2*pixel) +: 2]};

      if (pipe_full[pixel])
        centroid[4*pixel +: 4] = 4'b1000;
      else if (|pipe_covered[TILES*pixel +: TILES])
        centroid[4*pixel +: 4] = {1'b0, nearest};
      else
        centroid[4*pixel +: 4] = 4'b0000;
    end
  end

  // ==========================================================================
  // Quad packing
  // ==========================================================================

  logic [8*QUADS-1:0]    quad_coverage [QUADS];
  logic [4*QUADS-1:0]    quad_centroid [QUADS];
  logic [QUADS-1:0]      quad_nonempty;
  logic [1:0]            quad_lane     [QUADS];
  logic [LANE_BITS-1:0]  lane_word     [QUADS];
  logic                  footprint_empty;
  logic                  col_clk;

  always_comb begin
    for (int quad = 0; quad < QUADS; quad++) begin
      for (int position = 0; position < 4; position++) begin
        int pixel;
        pixel = 4 * (2 * (quad / 2) + position / 2) + 2 * (quad % 2) + position % 2;
        quad_coverage[quad][8*position +: 8] = pipe_covered[TILES*pixel +: TILES];
        quad_centroid[quad][4*position +: 4] = centroid[4*pixel +: 4];
      end
      quad_nonempty[quad] = |quad_coverage[quad];
    end
    footprint_empty = !(|quad_nonempty);

    // Lane of each quad: count of non-empty quads below it
    quad_lane[0] = 2'd0;
    for (int quad = 1; quad < QUADS; quad++)
      quad_lane[quad] = quad_lane[quad-1] + 2'(quad_nonempty[quad-1]);

    for (int lane = 0; lane < QUADS; lane++) begin
      lane_word[lane] = '0;
      for (int quad = 0; quad < QUADS; quad++) begin
        if (quad_nonempty[quad] && quad_lane[quad] == 2'(lane))
          lane_word[lane] = lane_word[lane]
                          | {1'b1, 2'(quad), quad_coverage[quad], quad_centroid[quad]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      col_valid <= 1'b0;
      col_empty <= 1'b0;
    end else begin
      col_valid <= pipe_valid && !footprint_empty;
      col_empty <= pipe_valid && footprint_empty;
    end
  end

  rast_clock_gate u_col_gate (
    .clk         (clk),
    .enable      (pipe_valid && !footprint_empty),
    .test_enable (test_enable),
    .gated_clk   (col_clk)
  );

  always_ff @(posedge col_clk)
    col_data <= {pipe_header, lane_word[3], lane_word[2], lane_word[1], lane_word[0]};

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
    else if (!rst_n)
      reset_seen <= 1'b1;

  // The feeder's count code agrees with the table taken from its beats
  count_in_step : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || test_enable)
    line_footprint[NORTH_CYCLE] |-> line_count == table_count);

  // Every tile below the sample count returns coverage in step
  tiles_in_step : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || test_enable)
    gather_footprint |-> &(gather_valid | ~gather_active));
`endif

endmodule
