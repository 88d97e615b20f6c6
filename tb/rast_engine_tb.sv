// ============================================================================
// rast_engine_tb.sv : self-checking testbench of the engine
// ============================================================================

`timescale 1ns / 1ps

module rast_engine_tb;

  import rast_pkg::*;

  // --------------------------------------------------------------------------
  // Case files and their layouts
  // --------------------------------------------------------------------------

  localparam int          STREAM_DEPTH    = 8192;
  localparam int          FOOTPRINT_DEPTH = 16384;
  localparam int          COVERAGE_DEPTH  = 16384;
  localparam int          CONTROL_DEPTH   = 256;
  localparam logic [31:0] MAGIC           = 32'hCA5E0001;
  localparam logic [15:0] NO_COVERAGE     = 16'hFFFF;

  // Control words
  localparam int CONTROL_MAGIC       = 0;
  localparam int CONTROL_STREAM      = 1;
  localparam int CONTROL_FOOTPRINTS  = 2;
  localparam int CONTROL_COVERAGE    = 3;
  localparam int CONTROL_READY_MODE  = 4;
  localparam int CONTROL_READY_PCT   = 5;
  localparam int CONTROL_EAST_MODE   = 6;
  localparam int CONTROL_RATE_FIRST  = 7;
  localparam int CONTROL_RATE_LAST   = 8;
  localparam int CONTROL_STALL_LIMIT = 9;
  localparam int CONTROL_CYCLES      = 10;
  localparam int CONTROL_RESETS      = 11;
  localparam int CONTROL_RESET_LIST  = 12;
  localparam int RESET_WORDS         = 5;

  // Modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HELD   = 2;
  localparam int EAST_PROMPT  = 0;
  localparam int EAST_TIED    = 1;
  localparam int EAST_SLOW    = 2;
  localparam int ROW_RESET    = 1;
  localparam int ENGINE_RESET = 2;
  localparam int SCAN_SHIFT   = 3;

  // Reset and scan shift sequencing
  localparam int PHASE_IDLE      = 0;
  localparam int PHASE_ASSERTED  = 1;
  localparam int PHASE_RELEASING = 2;
  localparam int PHASE_STALLED   = 3;
  localparam int PHASE_SHIFT     = 4;

  // Interface figures and run limits
  localparam int CREDITS        = 5;
  localparam int FORWARD_CYCLES = 3;
  localparam int INITIAL_RESET  = 8;
  localparam int PROGRESS_LIMIT = 4000;
  localparam int DRAIN_CYCLES   = 64;
  localparam int CREDIT_CYCLES  = 2;
  localparam int READ_SETTLE    = 32;
  localparam int RING_MARGIN    = 250;
  localparam int RING_ENTRIES   = 256;
  localparam int QUEUE_PLACES   = 4;
  localparam int AFTER_SPAN     = 16384;
  localparam int HOLD_LIMIT     = 64;
  localparam int STUCK_LIMIT    = 16;
  localparam int  LATENCY_LIMIT = 28;
  localparam real RATE_LIMIT    = 97.0;
  localparam int  LEAD_SPAN     = 32767;
  localparam int  DROP_SPAN     = 28672;

  // Kinds of footprint line. A lead marker names the last primitive sent west plus 2^15 - 1, and
  // goes out only while the next other line lies beyond that bound: a LEAD line then takes that
  // number under the amended rules and keeps its own otherwise, a LEAD_ONLY line is sent only
  // then, and never with +old_rules. A ONCE marker is sent again after each end of rst_n. An IDLE
  // line is no transfer: its data stays on fp_data with fp_valid low until the next offer.
  localparam int KIND_PLAIN     = 0;
  localparam int KIND_LEAD      = 1;
  localparam int KIND_LEAD_ONLY = 2;
  localparam int KIND_ONCE      = 3;
  localparam int KIND_IDLE      = 4;

  typedef struct packed {
    logic [15:0]  extra_copies;
    logic [15:0]  gap;
    logic [3:0]   beat_type;
    logic [331:0] data;
  } stream_line_t;

  typedef struct packed {
    logic [15:0] coverage_index;
    logic [7:0]  group;
    logic [19:0] wait_line;
    logic [11:0] gap;
    logic [2:0]  kind;
    logic [44:0] data;
  } footprint_line_t;

  typedef struct {
    int     line;
    longint arrival;
    longint must_leave;
  } forwarded_t;

  // A kept beat arrived outside an engine reset and after the last one ended. The number is the
  // primitive's, or the tag of the packet that the beat completes.
  typedef struct {
    longint      arrival;
    bit          prompt;
    int          line;
    bit          is_primitive;
    bit          completes;
    logic [15:0] number;
    bit          kept;
    int          epoch;
  } held_beat_t;

  typedef struct {
    int     coverage_index;
    int     footprint_line;
    longint taken;
    bit     timed;
  } expected_t;

  typedef struct {
    int     coverage_index;
    int     footprint_line;
    longint taken;
    longint reset;
  } lost_t;

  logic [367:0] stream_memory    [STREAM_DEPTH];
  logic [103:0] footprint_memory [FOOTPRINT_DEPTH];
  logic [255:0] coverage_memory  [COVERAGE_DEPTH];
  logic [31:0]  control          [CONTROL_DEPTH];

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic         clk            = 1'b0;
  logic         rst_n          = 1'b0;
  logic         str_rst_n      = 1'b0;
  logic         str_in_valid   = 1'b0;
  logic         str_in_type    = 1'b0;
  logic [331:0] str_in_data    = '0;
  logic         str_in_credit;
  logic         str_out_valid;
  logic         str_out_type;
  logic [331:0] str_out_data;
  logic         str_out_credit = 1'b0;
  logic         fp_valid       = 1'b0;
  logic [44:0]  fp_data        = '0;
  logic         fp_ready;
  logic         cov_valid;
  logic [255:0] cov_data;
  logic         cov_ready      = 1'b0;
  logic         scan_en        = 1'b0;
  logic         test_mode      = 1'b0;
  logic [23:0]  scan_in        = '0;
  logic [23:0]  scan_out;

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
  // State of the testbench
  // --------------------------------------------------------------------------

  bit     failed = 1'b0;
  longint cycle;
  bit     progress;
  longint last_progress;
  int     drain_left;
  logic [31:0] random_state;

  // Resets: status of the cycle that ends at this edge. The cycle before the
  // first edge counts as a reset cycle, since no reset has yet reached the
  // port registers and they hold their power-up values.
  bit     row_in_reset;
  bit     engine_in_reset;
  int     reset_number;
  int     reset_phase;
  longint reset_asserted;
  int     reset_kind;
  int     reset_trigger;
  int     reset_resume;
  int     reset_resume_fp;
  int     reset_minimum;
  int     engine_epoch;
  bit     force_ready;
  int     first_cycle_fp_taken;
  bit     first_cycle_after;

  // Scan shift: outputs carry no information in a shift cycle, nor in the
  // cycle after it, whose outputs come from shifted registers
  bit     shift_before;
  bit     outputs_shifted;

  // West sender
  int          line_pointer;
  int          copies_sent;
  longint      send_from;
  int          west_credits;
  longint      beats_sent;
  longint      credits_returned;
  logic [15:0] primitive_number;
  longint      primitive_beat [65536];
  longint      primitives_total;
  int          driven_line;
  int          credit_wait;
  int          longest_credit_wait;

  // Beats in the west input buffer, and what can hold their local write
  held_beat_t  input_queue [$];
  longint      reads_quiet_from;
  logic [15:0] waiting_numbers [$];
  logic [15:0] retire_number;
  longint      prompt_credits;

  // Packets that the engine keeps by the configuration order rules, and the beat index that the
  // packet in assembly expects next (-1 for none)
  logic [15:0] queue_tags [$];
  bit          queue_in_force;
  int          packet_next_beat;

  // Waits of a beat with nothing to hold it
  int          owed_wait;
  int          longest_owed_wait;
  int          forward_wait;

  // East receiver
  forwarded_t forward_queue [$];
  int         east_credits;
  int         credits_held;
  int         beats_ahead;
  bit         credit_now;
  longint     credit_due [$];
  longint     east_pause_until;
  int         longest_stream_latency;
  int         longest_forward;
  longint     beats_forwarded;

  // Coarse rasterizer
  int          footprint_pointer;
  bit          presenting;
  longint      present_from;
  longint      footprints_taken;
  longint      markers_taken;
  logic [44:0] offered_data;
  bit          offered_lead;
  bit          offering_again;
  int          taken_kind;
  bit          taken_lead;
  logic [44:0] taken_data;
  int          taken_gap;
  bit          again_due;
  bit          again_lead;
  logic [44:0] again_data;
  longint      again_from;
  longint      lead_markers;
  longint      markers_again;
  bit          idle_held;
  logic [44:0] idle_data;
  logic [31:0] idle_state;
  int          stuck_wait;

  // Primitives named by footprints taken before their credits returned
  logic [15:0] uncredited [$];

  // Shader dispatch
  expected_t    expected_queue [$];
  bit           hold_pending;
  logic [255:0] hold_data;
  longint       ready_stall_until;
  int           longest_footprint_latency;
  longint       timed_footprints;
  longint       coverage_seen;
  lost_t        lost_queue [$];

  // Footprint rate window
  bit     rate_started;
  bit     rate_ended;
  longint rate_start_cycle;
  longint rate_start_primitives;
  longint rate_start_footprints;
  longint rate_end_cycle;
  longint rate_end_primitives;
  longint rate_end_footprints;

  // Latency figures over every case of the run
  int run_stream_latency    = 0;
  int run_footprint_latency = 0;

  // Inputs for the next cycle
  logic         next_rst_n;
  logic         next_str_rst_n;
  logic         next_str_in_valid;
  logic         next_str_in_type;
  logic [331:0] next_str_in_data;
  logic         next_str_out_credit;
  logic         next_fp_valid;
  logic [44:0]  next_fp_data;
  logic         next_cov_ready;
  logic         next_scan_en;
  logic [23:0]  next_scan_in;

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------

  // A run takes one case or several in turn (+test=NAME or +test=NAME,NAME), each
  // after both resets as at power-on
  string  test_list;
  string  case_names [$];
  int     case_index = 0;
  bit     next_case  = 1'b0;
  string  test_name;
  int     seed = 1;
  bit     old_rules;
  real    period_ns = 0.8889;
  int     stream_count;
  int     footprint_count;
  int     coverage_count;
  int     ready_mode;
  int     ready_percent;
  int     east_mode;
  int     rate_first;
  int     rate_last;
  int     stall_limit;
  longint cycle_limit;
  int     reset_count;

  initial begin
    int first;
    if (!$value$plusargs("test=%s", test_list)) begin
      $display("no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));

    // The footprint driver without the markers of the amended Interface Description 5.2
    old_rules = $test$plusargs("old_rules");
    if (old_rules) $display("+old_rules: no lead marker and no marker sent again after rst_n");

    first = 0;
    for (int position = 0; position <= test_list.len(); position++) begin
      if (position == test_list.len() || test_list[position] == ",") begin
        case_names.push_back(test_list.substr(first, position - 1));
        first = position + 1;
      end
    end

    load_case();
    clear_state();
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // --------------------------------------------------------------------------
  // Start of a case
  // --------------------------------------------------------------------------

  task automatic load_case();
    test_name = case_names[case_index];
    $readmemh({"tests/cases/", test_name, ".control.hex"}, control);
    if (control[CONTROL_MAGIC] !== MAGIC) begin
      $display("case files for test %s are missing", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    stream_count    = int'(control[CONTROL_STREAM]);
    footprint_count = int'(control[CONTROL_FOOTPRINTS]);
    coverage_count  = int'(control[CONTROL_COVERAGE]);
    ready_mode      = int'(control[CONTROL_READY_MODE]);
    ready_percent   = int'(control[CONTROL_READY_PCT]);
    east_mode       = int'(control[CONTROL_EAST_MODE]);
    rate_first      = int'(control[CONTROL_RATE_FIRST]);
    rate_last       = int'(control[CONTROL_RATE_LAST]);
    stall_limit     = int'(control[CONTROL_STALL_LIMIT]);
    cycle_limit     = longint'(control[CONTROL_CYCLES]);
    reset_count     = int'(control[CONTROL_RESETS]);
    if (stream_count > STREAM_DEPTH || footprint_count > FOOTPRINT_DEPTH || coverage_count > COVERAGE_DEPTH
        || !(ready_mode inside {READY_ALWAYS, READY_RANDOM, READY_HELD}) || !(east_mode inside {EAST_PROMPT, EAST_TIED, EAST_SLOW})) begin
      $display("case %s does not fit the testbench", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({"tests/cases/", test_name, ".stream.hex"}, stream_memory);
    $readmemh({"tests/cases/", test_name, ".footprints.hex"}, footprint_memory);
    $readmemh({"tests/cases/", test_name, ".coverage.hex"}, coverage_memory);
    for (int index = 0; index < footprint_count; index++) begin
      if (!(int'(footprint_line(index).kind) inside {[KIND_PLAIN:KIND_IDLE]})) begin
        $display("case %s: footprint line %0d has an unknown kind", test_name, index);
        $display("BENCH FAIL");
        $finish;
      end
    end

    $display("test %s seed %0d: %0d stream lines, %0d footprint lines, %0d coverage beats, %0d resets",
             test_name, seed, stream_count, footprint_count, coverage_count, reset_count);
  endtask

  task automatic clear_state();
    cycle         = 0;
    last_progress = 0;
    drain_left    = DRAIN_CYCLES;
    random_state  = 32'h9E3779B9 ^ (32'(seed) * 32'h85EBCA6B);
    if (random_state == 0) random_state = 32'h1;

    // Resets
    row_in_reset         = 1'b1;
    engine_in_reset      = 1'b1;
    reset_number         = 0;
    reset_phase          = PHASE_IDLE;
    reset_asserted       = 0;
    reset_kind           = 0;
    reset_trigger        = 0;
    reset_resume         = 0;
    reset_resume_fp      = 0;
    reset_minimum        = 0;
    engine_epoch         = 0;
    force_ready          = 1'b0;
    first_cycle_fp_taken = 0;
    first_cycle_after    = 1'b0;
    shift_before         = 1'b0;
    outputs_shifted      = 1'b0;

    // West sender
    line_pointer        = 0;
    copies_sent         = 0;
    send_from           = 0;
    west_credits        = CREDITS;
    beats_sent          = 0;
    credits_returned    = 0;
    primitive_number    = 16'd0;
    primitives_total    = 0;
    driven_line         = 0;
    credit_wait         = 0;
    longest_credit_wait = 0;
    for (int number = 0; number < 65536; number++) primitive_beat[number] = -1;
    input_queue.delete();
    reads_quiet_from = 0;
    waiting_numbers.delete();
    retire_number    = 16'd0;
    prompt_credits   = 0;
    queue_tags.delete();
    queue_in_force    = 1'b0;
    packet_next_beat  = -1;
    owed_wait         = 0;
    longest_owed_wait = 0;
    forward_wait      = 0;

    // East receiver
    forward_queue.delete();
    east_credits           = CREDITS;
    credits_held           = CREDITS;
    beats_ahead            = 0;
    credit_now             = 1'b0;
    credit_due.delete();
    east_pause_until       = 0;
    longest_stream_latency = 0;
    longest_forward        = 0;
    beats_forwarded        = 0;

    // Coarse rasterizer
    footprint_pointer = 0;
    presenting        = 1'b0;
    present_from      = 0;
    footprints_taken  = 0;
    markers_taken     = 0;
    offered_data      = '0;
    offered_lead      = 1'b0;
    offering_again    = 1'b0;
    taken_kind        = KIND_PLAIN;
    taken_lead        = 1'b0;
    taken_data        = '0;
    taken_gap         = 0;
    again_due         = 1'b0;
    again_lead        = 1'b0;
    again_data        = '0;
    again_from        = 0;
    lead_markers      = 0;
    markers_again     = 0;
    idle_held         = 1'b0;
    idle_data         = '0;
    idle_state        = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);
    if (idle_state == 0) idle_state = 32'h1;
    stuck_wait        = 0;
    uncredited.delete();

    // Shader dispatch
    expected_queue.delete();
    lost_queue.delete();
    hold_pending              = 1'b0;
    hold_data                 = '0;
    ready_stall_until         = 0;
    longest_footprint_latency = 0;
    timed_footprints          = 0;
    coverage_seen             = 0;

    // Footprint rate window
    rate_started          = 1'b0;
    rate_ended            = 1'b0;
    rate_start_cycle      = 0;
    rate_start_primitives = 0;
    rate_start_footprints = 0;
    rate_end_cycle        = 0;
    rate_end_primitives   = 0;
    rate_end_footprints   = 0;
  endtask

  // The next case starts as the first did: every input low, both resets included
  task automatic start_next_case();
    case_index++;
    next_case = 1'b0;
    load_case();
    clear_state();
    rst_n          <= 1'b0;
    str_rst_n      <= 1'b0;
    str_in_valid   <= 1'b0;
    str_in_type    <= 1'b0;
    str_in_data    <= '0;
    str_out_credit <= 1'b0;
    fp_valid       <= 1'b0;
    fp_data        <= '0;
    cov_ready      <= 1'b0;
    scan_en        <= 1'b0;
    test_mode      <= 1'b0;
    scan_in        <= '0;
  endtask

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  function automatic stream_line_t stream_line(input int index);
    return stream_line_t'(stream_memory[index]);
  endfunction

  function automatic footprint_line_t footprint_line(input int index);
    return footprint_line_t'(footprint_memory[index]);
  endfunction

  function automatic logic [31:0] random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // a later than b in the window of 2^15 numbers
  function automatic bit is_later(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] difference;
    difference = a - b;
    return difference != 16'd0 && !difference[15];
  endfunction

  // n after the head's number, compared one-sided
  function automatic bit number_after(input logic [15:0] n, input logic [15:0] head);
    logic [15:0] difference;
    difference = n - head;
    return difference != 16'd0 && difference < 16'(AFTER_SPAN);
  endfunction

  function automatic logic [331:0] random_payload();
    logic [351:0] payload;
    for (int word = 0; word < 11; word++) payload[32*word +: 32] = random_next();
    return payload[331:0];
  endfunction

  // Own sequence for fp_data in idle cycles, so that the other random choices stay as they were
  function automatic logic [44:0] idle_random();
    logic [63:0] word;
    for (int half = 0; half < 2; half++) begin
      idle_state = idle_state ^ (idle_state << 13);
      idle_state = idle_state ^ (idle_state >> 17);
      idle_state = idle_state ^ (idle_state << 5);
      word[32*half +: 32] = idle_state;
    end
    return word[44:0];
  endfunction

  task automatic fail(input string message);
    $display("test %s, cycle %0d: %s", test_name, cycle, message);
    $display("state: line %0d of %0d, footprint %0d of %0d, %0d beats expected on the coverage port, %0d east, %0d west credits",
             line_pointer, stream_count, footprint_pointer, footprint_count, expected_queue.size(),
             forward_queue.size(), west_credits);
    $display("BENCH FAIL");
    failed = 1'b1;
    $finish;
  endtask

  task automatic load_reset();
    int base;
    base            = CONTROL_RESET_LIST + RESET_WORDS * reset_number;
    reset_kind      = int'(control[base]);
    reset_trigger   = int'(control[base + 1]);
    reset_resume    = int'(control[base + 2]);
    reset_resume_fp = int'(control[base + 3]);
    reset_minimum   = int'(control[base + 4]);
  endtask

  // --------------------------------------------------------------------------
  // Ports quiet in reset, and transfers in the first cycle after one
  // --------------------------------------------------------------------------

  task automatic report_first_cycle();
    if (!first_cycle_after) return;
    $display("first cycle after the reset ending in cycle %0d: stream beat %b, footprint offered %b taken %b, coverage ready %b, east beat %b, east credit %b, west credit %b",
             cycle - 1, str_in_valid, fp_valid, fp_valid & fp_ready, cov_ready, str_out_valid, str_out_credit, str_in_credit);
  endtask

  task automatic check_quiet();
    if (cycle == 0) return;
    if (row_in_reset && (str_in_credit !== 1'b0 || str_out_valid !== 1'b0 || fp_ready !== 1'b0 || cov_valid !== 1'b0))
      fail($sformatf("port active in str_rst_n reset: str_in_credit %b str_out_valid %b fp_ready %b cov_valid %b",
                     str_in_credit, str_out_valid, fp_ready, cov_valid));
    if (engine_in_reset && (fp_ready !== 1'b0 || cov_valid !== 1'b0))
      fail($sformatf("port active in rst_n reset: fp_ready %b cov_valid %b", fp_ready, cov_valid));
  endtask

  // --------------------------------------------------------------------------
  // Configuration order and what may hold a beat
  // --------------------------------------------------------------------------

  // Packets at or before the head reduce to the newest of them, which is then in force. The
  // packet in force counts as reached without its compare, since its tag can come to compare
  // as after the head once more than 49,152 primitives have followed it.
  task automatic queue_reach();
    int newest;
    newest = -1;
    for (int place = 0; place < queue_tags.size(); place++)
      if ((place == 0 && queue_in_force) || !number_after(queue_tags[place], retire_number)) newest = place;
    for (int place = 0; place < newest; place++) void'(queue_tags.pop_front());
    if (newest >= 0) queue_in_force = 1'b1;
  endtask

  function automatic bit queue_replaces(input logic [15:0] tag);
    return queue_tags.size() > 0 && queue_tags[$] == tag && !(queue_in_force && queue_tags.size() == 1);
  endfunction

  task automatic queue_accept(input logic [15:0] tag);
    if (!number_after(tag, retire_number)) begin
      queue_tags.delete();
      queue_tags.push_back(tag);
      queue_in_force = 1'b1;
    end else if (!queue_replaces(tag)) begin
      queue_tags.push_back(tag);
    end
  endtask

  // Only a full ring or four packets held keep a beat from its local write. In an engine reset,
  // and for every beat that arrived before one ended, nothing is kept.
  function automatic bit beat_held_by_rules(input held_beat_t beat);
    logic [15:0] distance;
    if (engine_in_reset || !beat.kept || beat.epoch != engine_epoch) return 1'b0;
    if (!beat.is_primitive)
      return beat.completes && number_after(beat.number, retire_number) && !queue_replaces(beat.number)
             && queue_tags.size() >= QUEUE_PLACES;
    distance = beat.number - retire_number;
    return distance >= 16'(RING_ENTRIES) && distance < 16'(AFTER_SPAN);
  endfunction

  function automatic string beat_text(input held_beat_t beat);
    if (beat.is_primitive)
      return $sformatf("primitive %0d of line %0d, retire point %0d", beat.number, beat.line, retire_number);
    if (beat.completes)
      return $sformatf("configuration beat of line %0d completing a packet tagged %0d, %0d packets held, retire point %0d",
                       beat.line, beat.number, queue_tags.size(), retire_number);
    return $sformatf("configuration beat of line %0d", beat.line);
  endfunction

  // --------------------------------------------------------------------------
  // West: beats sent and credits returned
  // --------------------------------------------------------------------------

  // A beat handled at once locally: any beat while the engine is in reset, configuration beats
  // that cannot complete a packet, and primitives that no read or full ring can hold
  function automatic bit local_at_once(input stream_line_t line);
    logic [15:0] distance;
    if (engine_in_reset) return 1'b1;
    if (line.beat_type[0]) return line.data[259:258] != 2'd3;
    distance = primitive_number - retire_number;
    return cycle >= reads_quiet_from && waiting_numbers.size() == 0
           && (is_later(retire_number, primitive_number) || distance < 16'(RING_MARGIN));
  endfunction

  task automatic observe_west();
    stream_line_t line;
    held_beat_t   oldest;
    held_beat_t   arrived;
    bit           forwarded_at_once;
    bit           credit_seen;
    int           index;

    if (outputs_shifted) return;

    // Credits come back in arrival order, two cycles after arrival for a beat that can leave at once
    credit_seen = str_in_credit === 1'b1 && !row_in_reset;
    if (credit_seen) begin
      west_credits++;
      credits_returned++;
      progress = 1'b1;
      if (west_credits > CREDITS) fail("str_in_credit returned a credit for no outstanding beat");
      if (input_queue.size() > 0) begin
        oldest = input_queue.pop_front();
        if (cycle - oldest.arrival < CREDIT_CYCLES)
          fail($sformatf("credit returned %0d cycles after the beat of cycle %0d", cycle - oldest.arrival, oldest.arrival));
        if (oldest.prompt) prompt_credits++;
        if (oldest.completes && oldest.kept && oldest.epoch == engine_epoch && !engine_in_reset)
          queue_accept(oldest.number);
      end
    end else if (!row_in_reset && input_queue.size() > 0 && input_queue[0].prompt
                 && input_queue[0].arrival + CREDIT_CYCLES == cycle) begin
      fail($sformatf("no credit returned %0d cycles after the beat of cycle %0d, which could leave the input buffer at once",
                     CREDIT_CYCLES, input_queue[0].arrival));
    end

    if (str_in_valid && !row_in_reset) begin
      line = stream_line(driven_line);

      // A credit seen in the arrival cycle serves a beat that leaves 3 cycles later. With one credit
      // at most per cycle, a free credit also means that every earlier beat leaves in time.
      forwarded_at_once = credits_held + int'(credit_now) - beats_ahead >= 1;
      forward_queue.push_back('{driven_line, cycle, forwarded_at_once ? cycle + FORWARD_CYCLES : -1});

      // Packet assembly by beat index
      arrived = '{cycle, forwarded_at_once && local_at_once(line), driven_line, !line.beat_type[0], 1'b0,
                  primitive_number, !engine_in_reset, engine_epoch};
      index   = int'(line.data[259:258]);
      if (!line.beat_type[0] || engine_in_reset) begin
        packet_next_beat = -1;
      end else if (index == 0) begin
        packet_next_beat = 1;
      end else if (index == packet_next_beat) begin
        arrived.completes = index == 3;
        packet_next_beat  = index == 3 ? -1 : index + 1;
      end else begin
        packet_next_beat = -1;
      end
      input_queue.push_back(arrived);

      if (line.beat_type[0] == 1'b0) begin
        primitive_beat[primitive_number] = beats_sent;
        while (waiting_numbers.size() > 0 && waiting_numbers[0] == primitive_number) begin
          void'(waiting_numbers.pop_front());
          reads_quiet_from = cycle + READ_SETTLE;
        end
        primitive_number = primitive_number + 16'd1;
        primitives_total++;
      end
      beats_sent++;
      west_credits--;
      copies_sent++;
      if (copies_sent > int'(line.extra_copies)) begin
        line_pointer++;
        copies_sent = 0;
        send_from   = cycle + 1 + (line_pointer < stream_count ? longint'(stream_line(line_pointer).gap) : 0);
      end
      progress = 1'b1;
    end

    // Stream stopped without cause. A cycle counts while the oldest beat has left east, or holds
    // an east credit, and neither a full ring nor four held packets keep it from its local write.
    // The limit leaves slack for the head's lag behind the footprints taken.
    if (credit_seen || row_in_reset || input_queue.size() == 0) begin
      owed_wait = 0;
    end else if ((input_queue.size() > forward_queue.size() || east_credits > 0) && !beat_held_by_rules(input_queue[0])) begin
      owed_wait++;
      if (owed_wait > longest_owed_wait) longest_owed_wait = owed_wait;
      if (owed_wait > HOLD_LIMIT)
        fail($sformatf("stream stopped: the beat of cycle %0d (%s) has waited %0d cycles for its west credit with nothing to hold it",
                       input_queue[0].arrival, beat_text(input_queue[0]), owed_wait));
    end

    // Stream stopped for good. A full ring or four held packets keep the oldest beat, no beat can
    // follow it, and the coarse rasterizer waits for the stream or has nothing left to send.
    if (!row_in_reset && !engine_in_reset && input_queue.size() > 0 && beat_held_by_rules(input_queue[0])
        && (west_credits == 0 || line_pointer >= stream_count) && north_waits_for_stream()) begin
      stuck_wait++;
      if (stuck_wait > STUCK_LIMIT)
        fail($sformatf("stream stopped: the beat of cycle %0d (%s) is held, and the coarse rasterizer %s",
                       input_queue[0].arrival, beat_text(input_queue[0]),
                       footprint_pointer < footprint_count
                         ? $sformatf("sends footprint line %0d only after stream line %0d", footprint_pointer,
                                     footprint_line(footprint_pointer).wait_line)
                         : "has nothing left to send"));
    end else begin
      stuck_wait = 0;
    end
  endtask

  function automatic bit north_waits_for_stream();
    if (presenting || again_due) return 1'b0;
    return footprint_pointer >= footprint_count || int'(footprint_line(footprint_pointer).wait_line) > line_pointer;
  endfunction

  // --------------------------------------------------------------------------
  // East: forwarded beats against the beats sent, and credits to the engine
  // --------------------------------------------------------------------------

  task automatic observe_east();
    forwarded_t   front;
    stream_line_t line;
    int           latency;

    credit_now = 1'b0;
    if (row_in_reset || outputs_shifted || cycle == 0) return;

    // Credits the engine holds in this cycle, the credit it sees now, and beats it has yet to forward
    credits_held = east_credits;
    beats_ahead  = forward_queue.size();
    credit_now   = east_mode == EAST_TIED ? 1'b1 : str_out_credit;

    if (str_out_valid === 1'b1) begin
      if (east_credits == 0) fail("beat forwarded east without an east credit");
      if (forward_queue.size() == 0) begin
        fail("beat forwarded east that was never sent");
        return;
      end
      front = forward_queue.pop_front();
      line  = stream_line(front.line);
      if (str_out_type !== line.beat_type[0] || str_out_data !== line.data)
        fail($sformatf("forwarded beat differs from stream line %0d\n  sent      %b %h\n  forwarded %b %h",
                       front.line, line.beat_type[0], line.data, str_out_type, str_out_data));
      latency = int'(cycle - front.arrival);
      if (latency < FORWARD_CYCLES) fail($sformatf("beat of line %0d forwarded after %0d cycles", front.line, latency));
      if ((east_mode != EAST_SLOW || front.must_leave >= 0) && latency > longest_stream_latency)
        longest_stream_latency = latency;
      if (latency > longest_forward) longest_forward = latency;
      east_credits--;
      beats_forwarded++;
      progress = 1'b1;
      if (east_mode != EAST_TIED) schedule_east_credit();
    end else if (forward_queue.size() > 0 && forward_queue[0].must_leave == cycle) begin
      fail($sformatf("beat of line %0d, arrived in cycle %0d with an east credit free, not forwarded %0d cycles later",
                     forward_queue[0].line, forward_queue[0].arrival, FORWARD_CYCLES));
    end

    // Forwarding never waits for the local write, so a beat stops east only for want of a credit
    if (str_out_valid === 1'b1 || forward_queue.size() == 0) begin
      forward_wait = 0;
    end else if (east_credits > 0 && cycle - forward_queue[0].arrival >= FORWARD_CYCLES) begin
      forward_wait++;
      if (forward_wait > HOLD_LIMIT)
        fail($sformatf("stream stopped: the beat of line %0d, arrived in cycle %0d, not forwarded in %0d cycles with an east credit held",
                       forward_queue[0].line, forward_queue[0].arrival, forward_wait));
    end

    if (credit_now) east_credits++;
    if (east_credits > CREDITS) east_credits = CREDITS;
  endtask

  // A prompt receiver returns each credit 2 cycles after the beat, as an abutted engine does, which
  // closes the 5-cycle credit loop. A slow one returns it 1 to 12 cycles later, with pauses.
  task automatic schedule_east_credit();
    longint due;
    longint delay;
    if (east_mode == EAST_SLOW) begin
      delay = 1 + longint'(random_next() % 12);
      if (random_next() % 48 == 0) east_pause_until = cycle + 20 + longint'(random_next() % 40);
    end else begin
      delay = 2;
    end
    due = cycle + delay;
    if (credit_due.size() > 0 && due <= credit_due[$]) due = credit_due[$] + 1;
    if (due < east_pause_until) due = east_pause_until;
    credit_due.push_back(due);
  endtask

  // --------------------------------------------------------------------------
  // Lead bound of the coarse rasterizer
  // --------------------------------------------------------------------------

  // The last primitive sent west plus 2^15 - 1
  function automatic logic [15:0] lead_bound();
    return primitive_number - 16'd1 + 16'(LEAD_SPAN);
  endfunction

  // Beyond the bound. A number that lags the stream, as far as the drop window of rst_n allows,
  // is not beyond it.
  function automatic bit beyond_lead(input logic [15:0] seq);
    logic [15:0] distance;
    distance = seq - (primitive_number - 16'd1);
    return distance > 16'(LEAD_SPAN) && distance <= 16'(65536 - DROP_SPAN);
  endfunction

  // The next line from position on that is neither a lead marker nor idle data waits for the
  // lead bound
  function automatic bit lead_wait(input int position);
    footprint_line_t entry;
    for (int index = position; index < footprint_count; index++) begin
      entry = footprint_line(index);
      if (!(int'(entry.kind) inside {KIND_LEAD, KIND_LEAD_ONLY, KIND_IDLE}))
        return beyond_lead(entry.data[43:28]);
    end
    return 1'b0;
  endfunction

  function automatic logic [44:0] lead_marker();
    return {1'b1, lead_bound(), 28'd0};
  endfunction

  // --------------------------------------------------------------------------
  // North: footprints taken
  // --------------------------------------------------------------------------

  // Primitive number arrived and its credit returned, at the latest in this cycle
  function automatic bit credited(input logic [15:0] number);
    logic [15:0] distance;
    distance = primitive_number - number;
    return distance >= 16'd1 && distance <= 16'd32767 && primitive_beat[number] >= 0
           && credits_returned > primitive_beat[number];
  endfunction

  task automatic observe_footprints();
    footprint_line_t entry;
    logic [15:0]     seq;
    logic [15:0]     distance;
    bit              kept;
    bit              timed;

    if (!(fp_valid && fp_ready === 1'b1 && !row_in_reset && !engine_in_reset && !outputs_shifted)) return;

    if (first_cycle_after) first_cycle_fp_taken++;
    seq = offered_data[43:28];

    // A marker sent again is taken after the end of rst_n, so it always sets the retire pointer
    if (offering_again) begin
      markers_taken++;
      markers_again++;
      if (offered_lead) lead_markers++;
      reads_quiet_from = cycle + READ_SETTLE;
      retire_number    = seq;
      queue_reach();
      offering_again = 1'b0;
      presenting     = 1'b0;
      progress       = 1'b1;
      return;
    end

    entry = footprint_line(footprint_pointer);
    kept  = int'(entry.group) >= engine_epoch;

    // Latency is bounded for a footprint taken after the credits of its own primitive and of the
    // primitives of every earlier footprint had returned. A footprint dropped after rst_n never
    // waits for its primitive, and footprints lost in a reset hold nothing back.
    distance = primitive_number - seq;
    while (uncredited.size() > 0 && credited(uncredited[0])) void'(uncredited.pop_front());
    timed = 1'b0;
    if (!entry.data[44] && kept) begin
      timed = credited(seq) && uncredited.size() == 0;
      if (!credited(seq)) uncredited.push_back(seq);
    end

    if (entry.data[44]) markers_taken++;
    else footprints_taken++;

    // Its read can hold local writes, and unless it is dropped it sets the retire pointer
    reads_quiet_from = cycle + READ_SETTLE;
    if (kept) begin
      retire_number = seq;
      queue_reach();
      if (!entry.data[44] && !(distance >= 16'd1 && distance <= 16'd32767)) waiting_numbers.push_back(seq);
    end
    if (entry.coverage_index != NO_COVERAGE && kept)
      expected_queue.push_back('{int'(entry.coverage_index), footprint_pointer, cycle, timed});

    if (footprint_pointer == rate_first && rate_last > 0) begin
      rate_started          = 1'b1;
      rate_start_cycle      = cycle;
      rate_start_primitives = primitives_total;
      rate_start_footprints = footprints_taken;
    end
    if (footprint_pointer == rate_last && rate_started) begin
      rate_ended          = 1'b1;
      rate_end_cycle      = cycle;
      rate_end_primitives = primitives_total;
      rate_end_footprints = footprints_taken;
    end

    // What a reset of the engine alone may oblige the coarse rasterizer to send again
    taken_kind = int'(entry.kind);
    taken_lead = offered_lead;
    taken_data = offered_data;
    taken_gap  = int'(entry.gap);
    if (offered_lead) lead_markers++;

    footprint_pointer++;
    presenting   = 1'b0;
    present_from = cycle + 1 + (footprint_pointer < footprint_count ? longint'(footprint_line(footprint_pointer).gap) : 0);
    progress     = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // South: coverage beats against the expected file, in order
  // --------------------------------------------------------------------------

  task automatic observe_coverage();
    expected_t    expected;
    logic [255:0] beat;

    if (row_in_reset || engine_in_reset || outputs_shifted || cycle == 0) begin
      hold_pending = 1'b0;
      return;
    end

    if (hold_pending && (cov_valid !== 1'b1 || cov_data !== hold_data))
      fail("coverage beat withdrawn or changed before it was taken");
    hold_pending = 1'b0;

    if (cov_valid === 1'b1 && cov_ready) begin
      if (expected_queue.size() == 0) begin
        check_not_lost();
        fail($sformatf("unexpected coverage beat %h", cov_data));
        return;
      end
      expected = expected_queue.pop_front();
      beat     = coverage_memory[expected.coverage_index];
      if (cov_data !== beat) begin
        check_not_lost();
        fail($sformatf("coverage differs for footprint line %0d (%h), taken in cycle %0d\n  expected %h\n  received %h",
                       expected.footprint_line, footprint_line(expected.footprint_line).data, expected.taken, beat, cov_data));
      end
      if (expected.timed) begin
        timed_footprints++;
        if (int'(cycle - expected.taken) > longest_footprint_latency)
          longest_footprint_latency = int'(cycle - expected.taken);

        // The bound holds with cov_ready high and east credits returned as an engine returns them
        if (ready_mode == READY_ALWAYS && east_mode != EAST_SLOW && cycle - expected.taken > LATENCY_LIMIT)
          fail($sformatf("coverage of footprint line %0d taken %0d cycles after the footprint, over the limit of %0d",
                         expected.footprint_line, cycle - expected.taken, LATENCY_LIMIT));
      end
      coverage_seen++;
      progress = 1'b1;
    end else if (cov_valid === 1'b1) begin
      hold_pending = 1'b1;
      hold_data    = cov_data;
    end

    // Coverage that the latency bound makes due must have arrived by now, and so before any reset
    // that would lose it. The oldest footprint that the bound covers is the first in the queue.
    if (ready_mode == READY_ALWAYS && east_mode != EAST_SLOW) begin
      foreach (expected_queue[position]) begin
        if (!expected_queue[position].timed) continue;
        if (cycle - expected_queue[position].taken >= LATENCY_LIMIT)
          fail($sformatf("coverage of footprint line %0d, taken in cycle %0d, not delivered within %0d cycles",
                         expected_queue[position].footprint_line, expected_queue[position].taken, LATENCY_LIMIT));
        break;
      end
    end
  endtask

  // Lost beats delivered after a reset
  task automatic check_not_lost();
    foreach (lost_queue[position]) begin
      if (coverage_memory[lost_queue[position].coverage_index] === cov_data)
        fail($sformatf("coverage of footprint line %0d, taken in cycle %0d and lost in the reset from cycle %0d, delivered after that reset",
                       lost_queue[position].footprint_line, lost_queue[position].taken, lost_queue[position].reset));
    end
  endtask

  // --------------------------------------------------------------------------
  // Resets: entry, end and the levels of the next cycle
  // --------------------------------------------------------------------------

  task automatic sequence_resets();
    first_cycle_after = 1'b0;
    next_rst_n        = rst_n;
    next_str_rst_n    = str_rst_n;

    // Entry: everything in flight in the engine is lost
    if ((!str_rst_n && !row_in_reset) || (!rst_n && !engine_in_reset)) begin
      foreach (expected_queue[position])
        lost_queue.push_back('{expected_queue[position].coverage_index, expected_queue[position].footprint_line,
                               expected_queue[position].taken, cycle + 1});
      uncredited.delete();
      queue_tags.delete();
      queue_in_force   = 1'b0;
      packet_next_beat = -1;
    end
    if (!str_rst_n && !row_in_reset) begin
      expected_queue.delete();
      forward_queue.delete();
      credit_due.delete();
      input_queue.delete();
      waiting_numbers.delete();
      retire_number = 16'd0;
      hold_pending = 1'b0;
      presenting   = 1'b0;
      owed_wait    = 0;
      forward_wait = 0;
      stuck_wait     = 0;
      offering_again = 1'b0;
      again_due      = 1'b0;
      taken_kind     = KIND_PLAIN;
      taken_lead     = 1'b0;
      beats_sent       = 0;
      credits_returned = 0;
      primitive_number = 16'd0;
      for (int number = 0; number < 65536; number++) primitive_beat[number] = -1;
      if (reset_phase == PHASE_ASSERTED && reset_kind != ENGINE_RESET) begin
        line_pointer      = reset_resume;
        copies_sent       = 0;
        footprint_pointer = reset_resume_fp;
      end
    end
    if (!rst_n && !engine_in_reset) begin
      expected_queue.delete();
      waiting_numbers.delete();
      hold_pending = 1'b0;
    end

    // End: the next cycle is the first after the reset
    if ((row_in_reset && str_rst_n) || (engine_in_reset && rst_n)) begin
      if (row_in_reset) begin
        west_credits = CREDITS;
        east_credits = CREDITS;
        send_from    = 0;
        present_from = cycle + 1 + (footprint_pointer < footprint_count ? longint'(footprint_line(footprint_pointer).gap) : 0);
      end
      if (engine_in_reset && !row_in_reset) begin
        engine_epoch++;
        retire_number = primitive_number;
        queue_tags.delete();
        queue_in_force   = 1'b0;
        packet_next_beat = -1;

        // Markers due again: the last marker for having handled every primitive received, its own
        // gap after the end, or a lead marker at once while the next line waits for the lead bound
        if (!old_rules && !presenting && taken_kind == KIND_ONCE) begin
          again_due  = 1'b1;
          again_lead = 1'b0;
          again_data = taken_data;
          again_from = cycle + 1 + longint'(taken_gap);
        end else if (!old_rules && !presenting && taken_lead) begin
          again_due  = 1'b1;
          again_lead = 1'b1;
          again_from = cycle + 1;
        end
      end
      if (reset_phase == PHASE_RELEASING) begin
        reset_phase = PHASE_IDLE;
        reset_number++;
        if (reset_number < reset_count) load_reset();
      end
      force_ready       = 1'b1;
      first_cycle_after = 1'b1;
    end

    // Power-on reset, then the resets of the case
    if (cycle + 1 < INITIAL_RESET) begin
      next_rst_n     = 1'b0;
      next_str_rst_n = 1'b0;
    end else if (cycle + 1 == INITIAL_RESET) begin
      next_rst_n     = 1'b1;
      next_str_rst_n = 1'b1;
      if (reset_count > 0) load_reset();
    end else if (reset_phase == PHASE_ASSERTED && reset_kind == SCAN_SHIFT) begin
      if (cycle - reset_asserted + 1 >= INITIAL_RESET) begin
        next_rst_n     = 1'b1;
        next_str_rst_n = 1'b1;
        reset_phase    = PHASE_RELEASING;
      end
    end else if (reset_phase == PHASE_ASSERTED && cycle - reset_asserted + 1 >= reset_minimum) begin
      if (reset_kind == ROW_RESET) begin
        next_str_rst_n = 1'b1;
        reset_phase    = PHASE_RELEASING;
      end else if (line_pointer >= reset_resume && west_credits >= 1) begin
        next_rst_n  = 1'b1;
        reset_phase = PHASE_RELEASING;
      end
    end

    // Scan shift: the stream stops at the trigger line and cov_ready stays low until a coverage
    // beat waits. The shift then runs for the case's cycles, and both resets follow as at power-on.
    if (reset_phase == PHASE_IDLE && reset_number < reset_count && reset_kind == SCAN_SHIFT
        && line_pointer >= reset_trigger && cycle + 1 > INITIAL_RESET) begin
      reset_phase = PHASE_STALLED;
    end else if (reset_phase == PHASE_STALLED && cov_valid === 1'b1 && !cov_ready) begin
      reset_phase    = PHASE_SHIFT;
      reset_asserted = cycle + 1;
      $display("scan shift from cycle %0d for %0d cycles, with a coverage beat waiting", cycle + 1, reset_minimum);
    end else if (reset_phase == PHASE_SHIFT && cycle - reset_asserted + 1 >= reset_minimum) begin
      reset_phase    = PHASE_ASSERTED;
      reset_asserted = cycle + 1;
      next_rst_n     = 1'b0;
      next_str_rst_n = 1'b0;
    end
  endtask

  // In the shift and in the cycle after it every functional input is low
  function automatic bit inputs_held_for_shift();
    return reset_kind == SCAN_SHIFT && (reset_phase == PHASE_SHIFT || reset_phase == PHASE_ASSERTED);
  endfunction

  // --------------------------------------------------------------------------
  // Inputs of the next cycle
  // --------------------------------------------------------------------------

  task automatic drive_west();
    stream_line_t line;
    bit           hold;
    bit           wanted;

    // Nothing is sent in a row reset, nor in the last cycle of an engine reset
    hold = !str_rst_n || reset_phase == PHASE_RELEASING
           || (reset_phase == PHASE_ASSERTED && reset_kind == ENGINE_RESET && line_pointer >= reset_resume)
           || (reset_kind == SCAN_SHIFT && reset_phase != PHASE_IDLE);
    wanted = !hold && line_pointer < stream_count && cycle + 1 >= send_from;

    next_str_in_valid = wanted && west_credits >= 1;
    next_str_in_type  = 1'b0;
    next_str_in_data  = '0;
    if (next_str_in_valid) begin
      line              = stream_line(line_pointer);
      next_str_in_type  = line.beat_type[0];
      next_str_in_data  = line.data;
      driven_line       = line_pointer;

      // The trigger line goes out in the cycle the reset is driven low
      if (reset_phase == PHASE_IDLE && reset_number < reset_count && reset_kind != SCAN_SHIFT
          && line_pointer == reset_trigger && cycle + 1 > INITIAL_RESET) begin
        reset_phase    = PHASE_ASSERTED;
        reset_asserted = cycle + 1;
        if (reset_kind == ROW_RESET) next_str_rst_n = 1'b0;
        else next_rst_n = 1'b0;
      end
    end

    // The engine ignores the west port in a row reset, so it gets random beats there.
    if (!str_rst_n) begin
      next_str_in_valid = random_next() % 2 == 0;
      next_str_in_type  = random_next() % 2 == 0;
      next_str_in_data  = random_payload();
    end

    if (wanted && west_credits == 0) credit_wait++;
    else credit_wait = 0;
    if (credit_wait > longest_credit_wait) longest_credit_wait = credit_wait;
    if (stall_limit > 0 && credit_wait > stall_limit)
      fail($sformatf("west sender waited %0d cycles for a credit", credit_wait));
  endtask

  task automatic drive_east();
    if (inputs_held_for_shift() && str_rst_n) begin
      next_str_out_credit = 1'b0;
    end else if (east_mode == EAST_TIED) begin
      next_str_out_credit = 1'b1;
    end else if (!str_rst_n) begin
      // Ignored in a row reset
      next_str_out_credit = random_next() % 2 == 0;
    end else if (credit_due.size() > 0 && credit_due[0] <= cycle + 1) begin
      next_str_out_credit = 1'b1;
      void'(credit_due.pop_front());
    end else begin
      next_str_out_credit = 1'b0;
    end
  endtask

  task automatic drive_north();
    footprint_line_t entry;
    bit              offer;

    // The coarse rasterizer shares the row reset. The engine ignores the north port in that reset,
    // so it gets random footprints there.
    if (!str_rst_n) begin
      presenting    = 1'b0;
      next_fp_valid = random_next() % 2 == 0;
      next_fp_data  = 45'(random_payload());
      return;
    end
    if (inputs_held_for_shift()) begin
      presenting    = 1'b0;
      next_fp_valid = 1'b0;
      next_fp_data  = '0;
      return;
    end

    // A marker due again after rst_n goes ahead of the next line
    if (!presenting && again_due && cycle + 1 >= again_from) begin
      again_due = 1'b0;
      if (!again_lead || lead_wait(footprint_pointer)) begin
        presenting     = 1'b1;
        offering_again = 1'b1;
        offered_lead   = again_lead;
        offered_data   = again_lead ? lead_marker() : again_data;
      end
    end

    // Lines that are not offered give way to the next one in the same cycle
    while (!presenting && footprint_pointer < footprint_count && cycle + 1 >= present_from) begin
      entry = footprint_line(footprint_pointer);
      if (line_pointer < int'(entry.wait_line)) break;
      offer        = 1'b1;
      offered_lead = 1'b0;
      offered_data = entry.data;
      case (int'(entry.kind))
        KIND_LEAD, KIND_LEAD_ONLY: begin
          if (!old_rules && lead_wait(footprint_pointer + 1)) begin
            offered_lead = 1'b1;
            offered_data = lead_marker();
          end else if (int'(entry.kind) == KIND_LEAD_ONLY) begin
            offer = 1'b0;
          end
        end
        KIND_IDLE: begin
          idle_held = 1'b1;
          idle_data = entry.data;
          offer     = 1'b0;
        end
        default: ;
      endcase

      if (offer) begin
        presenting = 1'b1;
        if (beyond_lead(offered_data[43:28]))
          fail($sformatf("footprint line %0d names primitive %0d beyond the lead bound %0d", footprint_pointer,
                         offered_data[43:28], lead_bound()));
      end else begin
        footprint_pointer++;
        present_from = cycle + 1 + (footprint_pointer < footprint_count ? longint'(footprint_line(footprint_pointer).gap) : 0);
      end
    end

    // Idle cycles carry random data, or the data of an idle line until the next offer
    if (presenting) idle_held = 1'b0;
    next_fp_valid = presenting;
    next_fp_data  = presenting ? offered_data : idle_held ? idle_data : idle_random();
  endtask

  // In the held mode shader dispatch takes nothing until every stream line has been sent
  task automatic drive_south();
    if (reset_phase == PHASE_STALLED || inputs_held_for_shift()) begin
      next_cov_ready = 1'b0;
    end else if (ready_mode == READY_ALWAYS || force_ready) begin
      next_cov_ready = 1'b1;
    end else if (ready_mode == READY_HELD) begin
      next_cov_ready = line_pointer >= stream_count;
    end else if (cycle + 1 < ready_stall_until) begin
      next_cov_ready = 1'b0;
    end else begin
      if (random_next() % 200 == 0) ready_stall_until = cycle + 1 + 30 + longint'(random_next() % 220);
      next_cov_ready = (random_next() % 100) < 32'(ready_percent);
    end
    force_ready = 1'b0;
  endtask

  task automatic drive_scan();
    next_scan_en = reset_phase == PHASE_SHIFT;
    next_scan_in = next_scan_en ? 24'(random_next()) : '0;
  endtask

  // --------------------------------------------------------------------------
  // Watchdog, end of run and figures
  // --------------------------------------------------------------------------

  task automatic watch();
    bit done;

    if (progress) last_progress = cycle;
    if (cycle - last_progress > PROGRESS_LIMIT) fail($sformatf("no transfer for %0d cycles", PROGRESS_LIMIT));
    if (cycle > cycle_limit) fail($sformatf("run longer than its limit of %0d cycles", cycle_limit));

    done = cycle > INITIAL_RESET && line_pointer >= stream_count && !str_in_valid && !next_str_in_valid
           && footprint_pointer >= footprint_count && expected_queue.size() == 0 && forward_queue.size() == 0
           && west_credits == CREDITS && reset_number >= reset_count && reset_phase == PHASE_IDLE;
    if (!done) begin
      drain_left = DRAIN_CYCLES;
    end else if (drain_left > 0) begin
      drain_left--;
    end else begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    real rate;

    $display("cycles %0d: %0d beats forwarded, %0d footprints and %0d markers taken, %0d coverage beats checked",
             cycle, beats_forwarded, footprints_taken, markers_taken, coverage_seen);
    $display("longest forwarding %0d cycles, longest wait for a west credit %0d cycles, footprints taken in the first cycle after a reset %0d",
             longest_forward, longest_credit_wait, first_cycle_fp_taken);
    $display("west credits checked at %0d cycles after arrival: %0d", CREDIT_CYCLES, prompt_credits);
    $display("lead markers taken %0d, markers taken again after rst_n %0d", lead_markers, markers_again);
    $display("longest wait for a west credit with nothing to hold the beat %0d cycles, limit %0d", longest_owed_wait, HOLD_LIMIT);
    if (coverage_seen != longint'(coverage_count) && reset_count == 0)
      fail($sformatf("%0d coverage beats checked, the case has %0d", coverage_seen, coverage_count));
    if (longest_stream_latency == 0) fail("no beat was forwarded with an east credit free");
    if (east_mode == EAST_SLOW) $display("stream latency counts only beats that found an east credit on arrival");

    // A figure printed again keeps its last value, so each print holds the longest of the run
    if (longest_stream_latency > run_stream_latency) run_stream_latency = longest_stream_latency;
    $display("FIGURE stream_latency_cycles %0d", run_stream_latency);
    if (ready_mode == READY_ALWAYS) begin
      if (timed_footprints == 0) fail("no footprint latency was measured");
      if (longest_footprint_latency > run_footprint_latency) run_footprint_latency = longest_footprint_latency;
      $display("timed footprints %0d", timed_footprints);
      $display("FIGURE footprint_latency_cycles %0d", run_footprint_latency);
    end
    if (rate_last > 0) begin
      if (!rate_ended) fail("footprint rate window not reached");
      rate = 100.0 * real'(rate_end_footprints - rate_start_footprints) * (16.0 / real'(TILE_PIXELS))
             / real'((rate_end_cycle - rate_start_cycle) - (rate_end_primitives - rate_start_primitives));
      $display("rate window: %0d footprints, %0d clocks, %0d primitives",
               rate_end_footprints - rate_start_footprints, rate_end_cycle - rate_start_cycle,
               rate_end_primitives - rate_start_primitives);
      $display("FIGURE footprint_rate_pct %0.2f", rate);
      if (rate < RATE_LIMIT)
        fail($sformatf("footprint rate %0.2f%% is below the limit of %0.1f%%", rate, RATE_LIMIT));
    end
    if (failed) return;
    if (case_index + 1 < case_names.size()) begin
      $display("test %s passed", test_name);
      next_case = 1'b1;
      return;
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Clock edge
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (next_case) begin
      start_next_case();
    end else if (!failed) begin
      progress        = 1'b0;
      outputs_shifted = scan_en || shift_before;

      // Transfers of the cycle that ends here
      report_first_cycle();
      check_quiet();
      observe_east();
      observe_west();
      observe_footprints();
      observe_coverage();

      // Next cycle
      sequence_resets();
      drive_west();
      drive_east();
      drive_north();
      drive_south();
      drive_scan();
      watch();

      rst_n          <= next_rst_n;
      str_rst_n      <= next_str_rst_n;
      str_in_valid   <= next_str_in_valid;
      str_in_type    <= next_str_in_type;
      str_in_data    <= next_str_in_data;
      str_out_credit <= next_str_out_credit;
      fp_valid       <= next_fp_valid;
      fp_data        <= next_fp_data;
      cov_ready      <= next_cov_ready;
      scan_en        <= next_scan_en;
      test_mode      <= next_scan_en;
      scan_in        <= next_scan_in;

      row_in_reset    = !str_rst_n;
      engine_in_reset = !rst_n;
      shift_before    = scan_en;
      cycle++;
    end
  end

endmodule
