// ============================================================================
// rast_out_fifo.sv : coverage FIFO with bypass and output registers
// ============================================================================

module rast_out_fifo
  import rast_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      valid_reset_n,
  input  logic                      test_enable,

  input  logic                      col_valid,
  input  logic [COVERAGE_BITS-1:0]  col_data,

  output logic                      cov_valid,
  output logic [COVERAGE_BITS-1:0]  cov_data,
  input  logic                      cov_ready,

  output logic                      released
);

  localparam int DEPTH        = 128;
  localparam int ADDRESS_BITS = 7;
  localparam int LANES        = 4;
  localparam int LANE_BITS    = COVERAGE_BITS / LANES;

  // Beats queue in the SRAMs, the SRAM read data, the skid register and the
  // output register, in that order. cov_ready arrives late, so it only
  // enables the output register and sets the skid's valid flag. The SRAM and bypass control uses
  // registered state alone and hands on a beat only while the skid register
  // is empty, where it has a place whatever cov_ready does.

  logic [ADDRESS_BITS-1:0]   write_address;
  logic [ADDRESS_BITS-1:0]   read_address;
  logic [ADDRESS_BITS:0]     stored;
  logic                      read_valid;
  logic [COVERAGE_BITS-1:0]  read_data;
  logic                      skid_valid;
  logic [COVERAGE_BITS-1:0]  skid_data;

  logic                      read_request;
  logic                      bypass;
  logic                      write_request;
  logic                      push;
  logic [COVERAGE_BITS-1:0]  push_data;
  logic                      output_load;

  // ==========================================================================
  // SRAM and bypass control
  // ==========================================================================

  assign read_request  = stored != '0 && (!read_valid || !skid_valid);
  assign bypass        = col_valid && stored == '0 && !read_valid && !skid_valid;
  assign write_request = col_valid && !bypass;
  assign push          = bypass || (read_valid && !skid_valid);
  assign push_data     = read_valid ? read_data : col_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= '0;
      read_address  <= '0;
      stored        <= '0;
      read_valid    <= 1'b0;
    end else begin
      if (write_request)
        write_address <= write_address + 1'b1;
      if (read_request)
        read_address <= read_address + 1'b1;
      stored     <= stored + (ADDRESS_BITS+1)'(write_request) - (ADDRESS_BITS+1)'(read_request);
      read_valid <= read_request || (read_valid && skid_valid);
    end
  end

  // ==========================================================================
  // SRAMs, one 64-bit lane each
  // ==========================================================================

  rast_sram_128x64 u_ram0 (
    .clk           (clk),
    .write         (write_request),
    .write_address (write_address),
    .write_data    (col_data[0*LANE_BITS +: LANE_BITS]),
    .read          (read_request),
    .read_address  (read_address),
    .read_data     (read_data[0*LANE_BITS +: LANE_BITS])
  );

  rast_sram_128x64 u_ram1 (
    .clk           (clk),
    .write         (write_request),
    .write_address (write_address),
    .write_data    (col_data[1*LANE_BITS +: LANE_BITS]),
    .read          (read_request),
    .read_address  (read_address),
    .read_data     (read_data[1*LANE_BITS +: LANE_BITS])
  );

  rast_sram_128x64 u_ram2 (
    .clk           (clk),
    .write         (write_request),
    .write_address (write_address),
    .write_data    (col_data[2*LANE_BITS +: LANE_BITS]),
    .read          (read_request),
    .read_address  (read_address),
    .read_data     (read_data[2*LANE_BITS +: LANE_BITS])
  );

  rast_sram_128x64 u_ram3 (
    .clk           (clk),
    .write         (write_request),
    .write_address (write_address),
    .write_data    (col_data[3*LANE_BITS +: LANE_BITS]),
    .read          (read_request),
    .read_address  (read_address),
    .read_data     (read_data[3*LANE_BITS +: LANE_BITS])
  );

  // ==========================================================================
  // Skid and output registers
  // ==========================================================================

  logic skid_clk;
  logic output_clk;

  assign output_load = cov_ready || !cov_valid;

  // Only cov_valid sees the reset pins, since it must fall in the first
  // reset cycle. The rest is cleared from the next cycle on, before any
  // beat could leave.
  always_ff @(posedge clk) begin
    if (!valid_reset_n)
      cov_valid <= 1'b0;
    else if (output_load)
      cov_valid <= skid_valid || push;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      released   <= 1'b0;
    end else begin
      skid_valid <= !output_load && (skid_valid || push);
      released   <= cov_valid && cov_ready;
    end
  end

  // The skid register takes every beat that is handed on: a push finds it
  // empty, and a beat that goes straight to the output leaves it empty. Its
  // enable so leaves out cov_ready, which came 145 ps late at the gate
  // copies at the tree stage (run 10).
  rast_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk)
    skid_data <= push_data;

  rast_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load && (skid_valid || push)),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk)
    cov_data <= skid_valid ? skid_data : push_data;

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

  // The unit holds DEPTH + 3 beats, and the front end reserves a place for
  // every footprint in flight
  no_overflow : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || test_enable)
    write_request |-> stored < (ADDRESS_BITS+1)'(DEPTH) || read_request);

  // The skid register is filled only behind a full output register
  skid_behind_output : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || test_enable)
    skid_valid |-> cov_valid);

  // A beat on offer stays until taken
  beat_held : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || test_enable)
    cov_valid && !cov_ready |=> cov_valid && $stable(cov_data));
`endif

endmodule
