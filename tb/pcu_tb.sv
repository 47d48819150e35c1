// Possumhaw-PCU testbench

module pcu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pcu_model_pkg::*;

  // Register map
  localparam logic [11:0] ADDR_CAP = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_LOADING = 12'h008;
  localparam logic [11:0] ADDR_COMMAND = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_EVENT = 12'h014;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h018;
  localparam logic [11:0] ADDR_SENT = 12'h020;
  localparam logic [11:0] ADDR_SKIPPED = 12'h024;
  localparam logic [11:0] ADDR_DROPPED = 12'h028;
  localparam logic [11:0] ADDR_STRAY = 12'h02C;
  localparam logic [11:0] ADDR_STORED = 12'h030;

  localparam logic [2:0] CMD_ARM = 3'd1;
  localparam logic [2:0] CMD_CLOSE = 3'd2;
  localparam logic [2:0] CMD_ABORT = 3'd3;
  localparam logic [2:0] CMD_INIT = 3'd4;

  localparam int EV_DONE = 0;
  localparam int EV_ENDED = 1;
  localparam int EV_STRAY = 2;
  localparam int EV_INIT_DONE = 3;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int EXPECT_OKAY = 0;
  localparam int EXPECT_SLVERR = 1;
  localparam int EXPECT_EITHER = 2;

  localparam int MAX_SOUNDINGS = 80;

  // Register reset values
  localparam logic [31:0] CONFIG_RESET = 32'h0000_FFF0;
  localparam logic [15:0] LOADING_RESET = 16'h0400;

  // Edges from reset pin assertion until the outputs must be idle. The synchroniser asserts at once, two plain
  // flops follow, and the registers reset on the edge after the second.
  localparam longint RESET_ACTS = 2;

  // Core edges from reset pin release until the block runs for sure
  localparam longint RESET_SETTLES = 10;

  // Control cycles that irq may lag an event or an enable
  localparam longint IRQ_SETTLE = 5;

  // Orthonormality bound in LSB of the element format, for soundings whose loading lies in this range
  localparam longint ORTHONORMALITY_LSB = 16;
  localparam logic [15:0] BOUND_LOADING_LOW = 16'h0200;
  localparam logic [15:0] BOUND_LOADING_HIGH = 16'h1000;

  // A squared column norm from 2^32 up would take the inverse square root's top leading-pair code
  localparam longint NORM_CEILING = 64'h1_0000_0000;

  // Core cycles that a basis initialization runs once the core takes it
  localparam longint INIT_CYCLES = 256;

  // Orthonormalizer contexts in CAP, by lane count
  function automatic int orthonormalizer_contexts(input int lane_count);
    case (lane_count)
      3: return 2;
      4: return 3;
      5: return 3;
      6: return 4;
      default: return 0;
    endcase
  endfunction

  // Core edges from the edge that samples the last record of a lone tone group to the edge that takes its
  // beat 0, by lane count
  function automatic longint lone_latency(input int lane_count);
    case (lane_count)
      3: return 307;
      4: return 257;
      5: return 242;
      6: return 228;
      default: return 0;
    endcase
  endfunction

  // Clocks, resets and ports
  real period_ns;
  logic clk_core;
  logic clk_ctrl;
  logic rst_core_n;
  logic rst_ctrl_n;

  logic fb_in_valid;
  logic [63:0] fb_in_data;
  logic fb_out_valid;
  logic [63:0] fb_out_data;

  logic [127:0] res_tdata;
  logic res_tvalid;
  logic res_tlast;
  logic [9:0] res_tuser;
  logic res_tready;

  logic csr_awvalid;
  logic csr_awready;
  logic [11:0] csr_awaddr;
  logic csr_wvalid;
  logic csr_wready;
  logic [31:0] csr_wdata;
  logic [3:0] csr_wstrb;
  logic csr_bvalid;
  logic csr_bready;
  logic [1:0] csr_bresp;
  logic csr_arvalid;
  logic csr_arready;
  logic [11:0] csr_araddr;
  logic csr_rvalid;
  logic csr_rready;
  logic [31:0] csr_rdata;
  logic [1:0] csr_rresp;
  logic irq;

  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  pcu dut (
    .clk_core(clk_core),
    .clk_ctrl(clk_ctrl),
    .rst_core_n(rst_core_n),
    .rst_ctrl_n(rst_ctrl_n),
    .fb_in_valid(fb_in_valid),
    .fb_in_data(fb_in_data),
    .fb_out_valid(fb_out_valid),
    .fb_out_data(fb_out_data),
    .res_tdata(res_tdata),
    .res_tvalid(res_tvalid),
    .res_tlast(res_tlast),
    .res_tuser(res_tuser),
    .res_tready(res_tready),
    .csr_awvalid(csr_awvalid),
    .csr_awready(csr_awready),
    .csr_awaddr(csr_awaddr),
    .csr_wvalid(csr_wvalid),
    .csr_wready(csr_wready),
    .csr_wdata(csr_wdata),
    .csr_wstrb(csr_wstrb),
    .csr_bvalid(csr_bvalid),
    .csr_bready(csr_bready),
    .csr_bresp(csr_bresp),
    .csr_arvalid(csr_arvalid),
    .csr_arready(csr_arready),
    .csr_araddr(csr_araddr),
    .csr_rvalid(csr_rvalid),
    .csr_rready(csr_rready),
    .csr_rdata(csr_rdata),
    .csr_rresp(csr_rresp),
    .irq(irq),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test;
  int errors;
  longint core_cycle;
  longint ctrl_cycle;
  longint watchdog_cycles;
  bit checks_on;
  logic [63:0] rng;
  int seed;

  // Reset tracking, in core edges and control edges
  longint core_assert_cycle;
  longint core_release_cycle;
  longint ctrl_assert_cycle;
  longint ctrl_release_cycle;

  // Register copies kept by the bench
  logic [31:0] reg_config;
  logic [15:0] reg_loading;
  logic [3:0] reg_irq_enable;

  // Expected events: a known bit has a value, an unknown one may be either
  logic [3:0] event_known;
  logic [3:0] event_value;
  longint event_change_ctrl;
  longint event_change_core [4];

  // Expected counters
  int sent_count;
  int stored_count;
  int stray_count;
  int skipped_count;
  int dropped_count;

  // Soundings armed in this run
  int sounding_count;
  int current_sounding;
  logic [1:0] armed_segment;
  bit command_in_flight;
  logic [1:0] snd_segment [MAX_SOUNDINGS];
  logic [3:0] snd_mask [MAX_SOUNDINGS];
  int snd_last [MAX_SOUNDINGS];
  logic [15:0] snd_loading [MAX_SOUNDINGS];
  logic [51:0] snd_records [MAX_SOUNDINGS][256][4];
  logic [3:0] snd_delivered [MAX_SOUNDINGS][256];
  int snd_complete [MAX_SOUNDINGS];
  int snd_started [MAX_SOUNDINGS];
  int snd_sent [MAX_SOUNDINGS];
  bit snd_closed [MAX_SOUNDINGS];
  bit snd_aborted [MAX_SOUNDINGS];
  bit snd_ended [MAX_SOUNDINGS];
  bit snd_resolved [MAX_SOUNDINGS];
  longint write_taken_cycle;
  longint snd_arm_cycle [MAX_SOUNDINGS];
  longint snd_first_record_cycle [MAX_SOUNDINGS];
  longint snd_first_beat_cycle [MAX_SOUNDINGS];
  longint snd_final_beat0_cycle [MAX_SOUNDINGS];
  longint snd_last_beat_cycle [MAX_SOUNDINGS];

  // Basis checks and what they saw. A stored basis counts as bounded when it is the identity or met the
  // orthonormality bound, because a sounding's error depends on its seed too.
  bit basis_bounded [256];
  bit partial_bounded;
  logic [383:0] partial_seen;
  int bounded_count;
  longint worst_orthonormality;
  longint largest_norm;
  longint init_taken_cycle;

  // Lone tone group being timed
  int lanes;
  bit timed_active;
  int timed_sounding;
  int timed_group;
  longint timed_ready_cycle;
  int timed_count;

  // Stored bases, with a second candidate where a core reset hid a write-back
  logic [383:0] basis [256];
  logic [383:0] basis_alternative [256];
  bit basis_ambiguous [256];

  // Tone groups expected on res_, in order
  typedef struct {
    int sounding;
    int group;
  } expected_t;
  expected_t expected_queue [$];

  // Tone group being received
  bit partial_active;
  int partial_sounding;
  int partial_tone_group;
  int partial_beat;
  logic [383:0] partial_data;
  logic [383:0] partial_alternative;
  bit partial_has_alternative;
  int beats_accepted;
  longint last_beat_cycle;

  // Feedback stream
  typedef struct packed {
    logic valid;
    logic [63:0] data;
  } beat_t;
  beat_t feedback_queue [$];
  typedef struct {
    bit range;
    logic valid;
    logic [63:0] data;
    int sounding;
    int first;
    int last;
    bit inactive_too;
    bit others_too;
    int gap_percent;
  } stream_job_t;
  stream_job_t stream_jobs [$];
  bit filler_on;
  logic [3:0] filler_segments;
  int filler_percent;
  logic fb_previous_valid;
  logic [63:0] fb_previous_data;

  // Result stream ready
  int ready_percent;
  logic res_previous_valid;
  logic res_previous_ready;
  logic [127:0] res_previous_data;
  logic [9:0] res_previous_user;
  logic res_previous_last;

  // AXI4-Lite monitor
  int writes_outstanding;
  int reads_outstanding;
  bit address_pending;
  bit data_pending;
  logic csr_previous_bvalid;
  logic csr_previous_bready;
  logic [1:0] csr_previous_bresp;
  logic csr_previous_rvalid;
  logic csr_previous_rready;
  logic [31:0] csr_previous_rdata;
  logic [1:0] csr_previous_rresp;

  // Reporting

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %s: %s (core cycle %0d)", test, message, core_cycle);
    if (errors >= 20) begin
      $display("BENCH FAIL %s: stopping after %0d errors", test, errors);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0d] %s", core_cycle, message);
  endfunction

  // Random numbers from a fixed seed
  function automatic logic [31:0] random_word();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[47:16];
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic logic [51:0] random_payload();
    return {random_word()[19:0], random_word()};
  endfunction

  function automatic logic [63:0] make_record(input logic [1:0] segment, input logic [1:0] user,
                                               input int group, input logic [51:0] payload);
    return {segment, user, 8'(group), payload};
  endfunction

  function automatic logic [383:0] identity_basis();
    logic [383:0] word;
    word = '0;
    for (int j = 0; j < 4; j++)
      word[24*(5*j) +: 12] = 12'd2047;
    return word;
  endfunction

  // Clocks with aligned rising edges, and sample points a quarter period before each rising edge
  logic core_sample;
  logic ctrl_sample;

  initial begin
    clk_core = 1'b0;
    clk_ctrl = 1'b0;
    core_sample = 1'b0;
    ctrl_sample = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.94118;
    forever begin
      #(period_ns / 4.0);
      core_sample = 1'b1;
      ctrl_sample = ~clk_ctrl;
      #(period_ns / 4.0);
      core_sample = 1'b0;
      ctrl_sample = 1'b0;
      clk_core = 1'b1;
      clk_ctrl = ~clk_ctrl;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  always @(posedge clk_ctrl)
    ctrl_cycle <= ctrl_cycle + 1;

  // Watchdog
  always @(posedge clk_core) begin
    if (core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog expired after %0d core cycles", watchdog_cycles));
      $finish;
    end
  end

  // Reset windows

  function automatic bit core_resetting();
    return rst_core_n !== 1'b1 || core_cycle < core_release_cycle + RESET_SETTLES;
  endfunction

  function automatic bit core_reset_acted();
    return rst_core_n !== 1'b1 && core_cycle >= core_assert_cycle + RESET_ACTS;
  endfunction

  function automatic bit ctrl_resetting();
    return rst_ctrl_n !== 1'b1 || ctrl_cycle < ctrl_release_cycle + RESET_SETTLES;
  endfunction

  function automatic bit ctrl_reset_acted();
    return rst_ctrl_n !== 1'b1 && ctrl_cycle >= ctrl_assert_cycle + RESET_ACTS;
  endfunction

  // Expected events

  function automatic void event_set(input int index);
    event_known[index] = 1'b1;
    event_value[index] = 1'b1;
    event_change_ctrl = ctrl_cycle;
    event_change_core[index] = core_cycle;
  endfunction

  function automatic void event_unknown(input int index);
    event_known[index] = 1'b0;
    event_change_ctrl = ctrl_cycle;
    event_change_core[index] = core_cycle;
  endfunction

  function automatic void event_clear(input int index);
    event_known[index] = 1'b1;
    event_value[index] = 1'b0;
    event_change_ctrl = ctrl_cycle;
    event_change_core[index] = core_cycle;
  endfunction

  // Record classification

  typedef enum int {
    RECORD_FORWARD,
    RECORD_STORED,
    RECORD_STRAY,
    RECORD_UNCERTAIN
  } record_class_t;

  function automatic record_class_t classify(input logic [63:0] record);
    logic [1:0] segment;
    logic [1:0] user;
    int group;
    int s;
    segment = record[63:62];
    user = record[61:60];
    group = int'(record[59:52]);
    if (segment != armed_segment)
      return RECORD_FORWARD;
    if (command_in_flight)
      return RECORD_UNCERTAIN;
    if (current_sounding < 0)
      return RECORD_STRAY;
    s = current_sounding;
    if (snd_closed[s] || !snd_mask[s][user] || group > snd_last[s])
      return RECORD_STRAY;
    if (group < snd_started[s])
      return RECORD_STRAY;
    if (group < snd_complete[s])
      return RECORD_UNCERTAIN;
    return RECORD_STORED;
  endfunction

  function automatic void advance_complete(input int s);
    while (snd_complete[s] <= snd_last[s] && (snd_delivered[s][snd_complete[s]] & snd_mask[s]) == snd_mask[s])
      snd_complete[s]++;
  endfunction

  // Time a tone group whose last record arrives while no other tone group is in flight or ready
  function automatic void time_if_lone(input int s, input int group);
    if (partial_active || expected_queue.size() == 0 || command_in_flight || core_resetting() ||
        ctrl_resetting() || res_tready !== 1'b1 || ready_percent < 100)
      return;
    if (expected_queue[0].sounding != s || expected_queue[0].group != group)
      return;
    timed_active = 1'b1;
    timed_sounding = s;
    timed_group = group;
    timed_ready_cycle = core_cycle;
  endfunction

  function automatic void take_record(input logic [63:0] record);
    int s;
    int group;
    int complete_before;
    logic [1:0] user;
    case (classify(record))
      RECORD_STORED: begin
        s = current_sounding;
        group = int'(record[59:52]);
        user = record[61:60];
        if (snd_first_record_cycle[s] < 0)
          snd_first_record_cycle[s] = core_cycle;
        snd_records[s][group][user] = record[51:0];
        snd_delivered[s][group][user] = 1'b1;
        complete_before = snd_complete[s];
        advance_complete(s);
        stored_count++;
        timed_active = 1'b0;
        if (snd_complete[s] == complete_before + 1)
          time_if_lone(s, complete_before);
      end
      RECORD_STRAY: begin
        stray_count++;
        event_set(EV_STRAY);
      end
      RECORD_UNCERTAIN:
        fail($sformatf("bench: record %h sent while its outcome depends on timing", record));
      default: ;
    endcase
  endfunction

  // Expected result of a tone group

  function automatic logic [383:0] expected_basis(input int s, input int group, input logic [383:0] seed);
    logic [207:0] records;
    records = '0;
    for (int u = 0; u < 4; u++)
      if (snd_mask[s][u])
        records[52*u +: 52] = snd_records[s][group][u];
    return model_basis(records, snd_mask[s], snd_loading[s], seed);
  endfunction

  // Reach the model through these functions only, because each caller of a function gets its own copy.
  function automatic logic [383:0] model_basis(input logic [207:0] records, input logic [3:0] mask,
                                               input logic [15:0] loading, input logic [383:0] seed);
    return tone_group(records, mask, loading, seed);
  endfunction

  function automatic bit model_y_saturates(input logic [207:0] records, input logic [3:0] mask,
                                           input logic [15:0] loading, input logic [383:0] seed);
    logic [511:0] product;
    product = mac(covariance(records, mask, loading), seed);
    for (int e = 0; e < 32; e++)
      if (product[16*e +: 16] == 16'h8000)
        return 1'b1;
    return 1'b0;
  endfunction

  // True when the covariance or Y of a tone group holds a saturated part
  function automatic bit model_saturates(input logic [207:0] records, input logic [3:0] mask,
                                         input logic [15:0] loading, input logic [383:0] seed);
    logic [255:0] r;
    logic [511:0] product;
    r = covariance(records, mask, loading);
    product = mac(r, seed);
    for (int e = 0; e < 16; e++)
      if (r[16*e +: 16] == 16'h7FFF || r[16*e +: 16] == 16'h8000)
        return 1'b1;
    for (int e = 0; e < 32; e++)
      if (product[16*e +: 16] == 16'h7FFF || product[16*e +: 16] == 16'h8000)
        return 1'b1;
    return 1'b0;
  endfunction

  // Largest squared column norm that reaches the normalization, with the projections of the specification
  function automatic longint model_largest_norm(input logic [207:0] records, input logic [3:0] mask,
                                                input logic [15:0] loading, input logic [383:0] seed);
    logic [511:0] product;
    logic [511:0] basis_word;
    longint y_re [4];
    longint y_im [4];
    longint q_re [4];
    longint q_im [4];
    longint c_re;
    longint c_im;
    longint next_re;
    longint next_im;
    longint norm;
    longint largest;
    product = mac(covariance(records, mask, loading), seed);
    basis_word = {128'b0, orthonormalize(product)};
    largest = 0;
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 4; k++) begin
        y_re[k] = field(product, 32*(4*j + k), 16);
        y_im[k] = field(product, 32*(4*j + k) + 16, 16);
      end
      for (int i = 0; i < j; i++) begin
        c_re = 0;
        c_im = 0;
        for (int k = 0; k < 4; k++) begin
          q_re[k] = field(basis_word, 24*(4*i + k), 12);
          q_im[k] = field(basis_word, 24*(4*i + k) + 12, 12);
          c_re += q_re[k] * y_re[k] + q_im[k] * y_im[k];
          c_im += q_re[k] * y_im[k] - q_im[k] * y_re[k];
        end
        c_re = r16_11(c_re);
        c_im = r16_11(c_im);
        for (int k = 0; k < 4; k++) begin
          next_re = r16_11((y_re[k] <<< 11) - (q_re[k] * c_re - q_im[k] * c_im));
          next_im = r16_11((y_im[k] <<< 11) - (q_re[k] * c_im + q_im[k] * c_re));
          y_re[k] = next_re;
          y_im[k] = next_im;
        end
      end
      norm = 0;
      for (int k = 0; k < 4; k++)
        norm += y_re[k] * y_re[k] + y_im[k] * y_im[k];
      if (norm > largest)
        largest = norm;
    end
    return largest;
  endfunction

  // Largest departure of a basis from orthonormal, in units of 2^-22, with 2048 standing for 1.0
  function automatic longint orthonormality_error(input logic [383:0] word);
    logic [511:0] padded;
    longint g_re;
    longint g_im;
    longint a_re;
    longint a_im;
    longint b_re;
    longint b_im;
    longint worst;
    padded = {128'b0, word};
    worst = 0;
    for (int i = 0; i < 4; i++) begin
      for (int j = i; j < 4; j++) begin
        g_re = (i == j) ? -(longint'(1) <<< 22) : 0;
        g_im = 0;
        for (int k = 0; k < 4; k++) begin
          a_re = field(padded, 24*(4*i + k), 12);
          a_im = field(padded, 24*(4*i + k) + 12, 12);
          b_re = field(padded, 24*(4*j + k), 12);
          b_im = field(padded, 24*(4*j + k) + 12, 12);
          g_re += a_re * b_re + a_im * b_im;
          g_im += a_re * b_im - a_im * b_re;
        end
        if (g_re < 0)
          g_re = -g_re;
        if (g_im < 0)
          g_im = -g_im;
        if (g_re > worst)
          worst = g_re;
        if (g_im > worst)
          worst = g_im;
      end
    end
    return worst;
  endfunction

  function automatic void sounding_ends(input int s);
    snd_ended[s] = 1'b1;
    event_set(EV_DONE);
  endfunction

  // Inputs of a tone group: the norm that no run may reach, and whether the orthonormality bound applies
  function automatic void check_inputs(input int s, input int group, input logic [383:0] seed);
    logic [207:0] records;
    longint norm;
    records = '0;
    for (int u = 0; u < 4; u++)
      if (snd_mask[s][u])
        records[52*u +: 52] = snd_records[s][group][u];
    norm = model_largest_norm(records, snd_mask[s], snd_loading[s], seed);
    if (norm > largest_norm)
      largest_norm = norm;
    if (norm >= NORM_CEILING)
      fail($sformatf("sounding %0d tone group %0d: a squared column norm of %0d reaches 2^32", s, group, norm));
    partial_bounded = snd_loading[s] >= BOUND_LOADING_LOW && snd_loading[s] <= BOUND_LOADING_HIGH &&
                      basis_bounded[group] && !basis_ambiguous[group] &&
                      !model_saturates(records, snd_mask[s], snd_loading[s], seed);
  endfunction

  // Beat 0 of a tone group: find it among the expected ones
  function automatic void begin_tone_group(input int group);
    expected_t head;
    while (expected_queue.size() > 0) begin
      head = expected_queue[0];
      if (head.group == group)
        break;
      if (!snd_closed[head.sounding]) begin
        fail($sformatf("tone group %0d sent, expected tone group %0d of sounding %0d",
                       group, head.group, head.sounding));
        return;
      end
      void'(expected_queue.pop_front());
    end
    if (expected_queue.size() == 0) begin
      fail($sformatf("tone group %0d sent, none expected", group));
      return;
    end
    head = expected_queue.pop_front();
    partial_active = 1'b1;
    partial_sounding = head.sounding;
    partial_tone_group = group;
    partial_beat = 0;
    if ((snd_delivered[head.sounding][group] & snd_mask[head.sounding]) != snd_mask[head.sounding])
      fail($sformatf("tone group %0d of sounding %0d sent before all its records arrived", group, head.sounding));
    partial_data = expected_basis(head.sounding, group, basis[group]);
    check_inputs(head.sounding, group, basis[group]);
    partial_has_alternative = basis_ambiguous[group];
    if (partial_has_alternative)
      partial_alternative = expected_basis(head.sounding, group, basis_alternative[group]);
    snd_started[head.sounding] = group + 1;
    if (group == 0)
      snd_first_beat_cycle[head.sounding] = core_cycle;
    if (group == 255)
      snd_final_beat0_cycle[head.sounding] = core_cycle;
  endfunction

  function automatic void check_orthonormality(input logic [383:0] word, input int group);
    longint error;
    error = orthonormality_error(word);
    bounded_count++;
    if (error > worst_orthonormality)
      worst_orthonormality = error;
    if (error > ORTHONORMALITY_LSB * 2048)
      fail($sformatf("tone group %0d: basis %0.2f LSB from orthonormal, bound %0d", group, real'(error) / 2048.0,
                     ORTHONORMALITY_LSB));
  endfunction

  function automatic void take_beat(input logic [127:0] data, input logic [9:0] user, input logic last);
    int group;
    int beat;
    logic [127:0] wanted;
    logic [127:0] other;
    group = int'(user[9:2]);
    beat = int'(user[1:0]);
    beats_accepted++;
    last_beat_cycle = core_cycle;
    if (!partial_active) begin
      if (beat != 0) begin
        fail($sformatf("beat %0d of tone group %0d sent without beat 0", beat, group));
        return;
      end
      begin_tone_group(group);
      if (!partial_active)
        return;
    end
    else if (group != partial_tone_group || beat != partial_beat) begin
      fail($sformatf("beat %0d of tone group %0d sent, expected beat %0d of tone group %0d",
                     beat, group, partial_beat, partial_tone_group));
      partial_active = 1'b0;
      return;
    end
    if (last !== (beat == 2))
      fail($sformatf("res_tlast is %b on beat %0d of tone group %0d", last, beat, group));
    if (timed_active && partial_sounding == timed_sounding && group == timed_group) begin
      if (lone_latency(lanes) == 0)
        fail($sformatf("bench: no latency stated for a lone tone group at LANES = %0d", lanes));
      else if (core_cycle != timed_ready_cycle + lone_latency(lanes) + longint'(beat))
        fail($sformatf("lone tone group %0d beat %0d taken %0d cycles after its last record, expected %0d", group,
                       beat, core_cycle - timed_ready_cycle, lone_latency(lanes) + longint'(beat)));
      if (beat == 2) begin
        timed_active = 1'b0;
        timed_count++;
      end
    end
    wanted = partial_data[128*beat +: 128];
    other = partial_alternative[128*beat +: 128];
    if (data !== wanted) begin
      if (partial_has_alternative && data === other) begin
        partial_data = partial_alternative;
        partial_has_alternative = 1'b0;
      end
      else begin
        fail($sformatf("sounding %0d tone group %0d beat %0d: expected %h, seen %h",
                       partial_sounding, group, beat, wanted, data));
      end
    end
    else if (partial_has_alternative && data !== other) begin
      partial_has_alternative = 1'b0;
    end
    partial_seen[128*beat +: 128] = data;
    partial_beat++;
    if (beat == 2 && partial_bounded)
      check_orthonormality(partial_seen, group);
    if (beat == 2) begin
      basis_bounded[group] = partial_bounded;
      partial_active = 1'b0;
      basis[group] = partial_data;
      basis_ambiguous[group] = 1'b0;
      sent_count++;
      snd_sent[partial_sounding]++;
      snd_last_beat_cycle[partial_sounding] = core_cycle;
      if (group == snd_last[partial_sounding] && !snd_closed[partial_sounding])
        sounding_ends(partial_sounding);
    end
  endfunction

  // Core domain monitor
  always @(posedge core_sample) begin
    if (timed_active && (res_tready !== 1'b1 || command_in_flight || core_resetting() || ctrl_resetting()))
      timed_active = 1'b0;
    if (checks_on) begin

      // forwarded stream, one register from pin to pin
      if (core_reset_acted()) begin
        if (fb_out_valid !== 1'b0)
          fail("fb_out_valid high during a core reset");
      end
      else if (core_resetting() || core_cycle < core_assert_cycle + RESET_ACTS) begin
        if (fb_out_valid !== 1'b0 && (fb_out_valid !== fb_previous_valid || fb_out_data !== fb_previous_data))
          fail("fb_out_ differs from fb_in_ one cycle earlier near a core reset");
      end
      else if (fb_out_valid !== fb_previous_valid || fb_out_data !== fb_previous_data) begin
        fail($sformatf("fb_out_ %b %h, expected %b %h", fb_out_valid, fb_out_data, fb_previous_valid,
                       fb_previous_data));
      end

      // records
      if (fb_in_valid === 1'b1) begin
        if (core_resetting() || core_cycle < core_assert_cycle + RESET_ACTS) begin
          if (fb_in_data[63:62] == armed_segment)
            fail($sformatf("bench: own-segment record %h sent near a core reset", fb_in_data));
        end
        else begin
          take_record(fb_in_data);
        end
      end

      // result stream
      if (core_reset_acted()) begin
        if (res_tvalid !== 1'b0)
          fail("res_tvalid high during a core reset");
      end
      else begin
        if (res_previous_valid === 1'b1 && res_previous_ready !== 1'b1 && !core_resetting()) begin
          if (res_tvalid !== 1'b1)
            fail("res_tvalid withdrawn before the beat was taken");
          else if (res_tdata !== res_previous_data || res_tuser !== res_previous_user || res_tlast !== res_previous_last)
            fail("res_ beat changed before it was taken");
        end
        if (res_tvalid === 1'b1 && res_tready === 1'b1)
          take_beat(res_tdata, res_tuser, res_tlast);
        else if (res_tvalid !== 1'b0 && res_tvalid !== 1'b1)
          fail("res_tvalid unknown");
      end
    end
    fb_previous_valid = fb_in_valid;
    fb_previous_data = fb_in_data;
    res_previous_valid = res_tvalid;
    res_previous_ready = res_tready;
    res_previous_data = res_tdata;
    res_previous_user = res_tuser;
    res_previous_last = res_tlast;
  end

  // Feedback driver, changing the inputs between rising edges
  always @(negedge clk_core) begin
    beat_t beat;
    logic [1:0] segment;
    while (feedback_queue.size() == 0 && stream_jobs.size() > 0)
      expand_job();
    if (feedback_queue.size() > 0) begin
      beat = feedback_queue.pop_front();
      fb_in_valid <= beat.valid;
      fb_in_data <= beat.data;
    end
    else if (filler_on && filler_segments != 4'b0 && random_below(100) < filler_percent) begin
      segment = 2'(random_below(4));
      while (!filler_segments[segment])
        segment = segment + 2'd1;
      fb_in_valid <= 1'b1;
      fb_in_data <= make_record(segment, 2'(random_below(4)), random_below(256), random_payload());
    end
    else begin
      fb_in_valid <= 1'b0;
      fb_in_data <= {random_word(), random_word()};
    end
  end

  // Result stream ready
  always @(negedge clk_core) begin
    if (ready_percent >= 100)
      res_tready <= 1'b1;
    else if (ready_percent <= 0)
      res_tready <= 1'b0;
    else
      res_tready <= random_below(100) < ready_percent;
  end

  // Control domain monitor
  always @(posedge ctrl_sample) begin
    bit expected_irq;
    bit irq_known;
    if (checks_on) begin

      // idle outputs in a control reset
      if (ctrl_reset_acted()) begin
        if (csr_awready !== 1'b0 || csr_wready !== 1'b0 || csr_arready !== 1'b0 || csr_bvalid !== 1'b0 ||
            csr_rvalid !== 1'b0)
          fail("AXI4-Lite ready or valid high during a control reset");
        if (irq !== 1'b0)
          fail("irq high during a control reset");
        writes_outstanding = 0;
        reads_outstanding = 0;
        address_pending = 1'b0;
        data_pending = 1'b0;
      end
      else if (!ctrl_resetting()) begin

        // write and read channels
        if (!address_pending && !data_pending && csr_awvalid === 1'b1 && csr_wvalid === 1'b1 &&
            csr_awready !== csr_wready)
          fail("csr_awready and csr_wready differ");
        if (address_pending && csr_awready !== 1'b0)
          fail("csr_awready high while a write address is held");
        if (data_pending && csr_wready !== 1'b0)
          fail("csr_wready high while write data are held");
        if (csr_previous_bvalid === 1'b1 && csr_previous_bready !== 1'b1 &&
            (csr_bvalid !== 1'b1 || csr_bresp !== csr_previous_bresp))
          fail("write response withdrawn or changed before it was taken");
        if (csr_previous_rvalid === 1'b1 && csr_previous_rready !== 1'b1 &&
            (csr_rvalid !== 1'b1 || csr_rdata !== csr_previous_rdata || csr_rresp !== csr_previous_rresp))
          fail("read response withdrawn or changed before it was taken");
        if (csr_bvalid === 1'b1 && writes_outstanding == 0)
          fail("write response with no write outstanding");
        if (csr_rvalid === 1'b1 && reads_outstanding == 0)
          fail("read response with no read outstanding");
        if (csr_arready === 1'b1 && csr_arvalid === 1'b1 && csr_rvalid === 1'b1 && csr_rready !== 1'b1)
          fail("read taken while a read response waits");
        if (csr_awvalid === 1'b1 && csr_awready === 1'b1)
          address_pending = 1'b1;
        if (csr_wvalid === 1'b1 && csr_wready === 1'b1)
          data_pending = 1'b1;
        if (address_pending && data_pending) begin
          writes_outstanding++;
          address_pending = 1'b0;
          data_pending = 1'b0;
        end
        if (csr_arvalid === 1'b1 && csr_arready === 1'b1)
          reads_outstanding++;
        if (csr_bvalid === 1'b1 && csr_bready === 1'b1)
          writes_outstanding--;
        if (csr_rvalid === 1'b1 && csr_rready === 1'b1)
          reads_outstanding--;

        // interrupt against the expected events
        expected_irq = |(event_known & event_value & reg_irq_enable);
        irq_known = expected_irq || ((reg_irq_enable & ~event_known) == 4'b0);
        if (irq_known && ctrl_cycle > event_change_ctrl + IRQ_SETTLE && !core_resetting() && irq !== expected_irq)
          fail($sformatf("irq is %b, expected %b (events %b known %b, enables %b)", irq, expected_irq, event_value,
                         event_known, reg_irq_enable));
      end
    end
    csr_previous_bvalid = csr_bvalid;
    csr_previous_bready = csr_bready;
    csr_previous_bresp = csr_bresp;
    csr_previous_rvalid = csr_rvalid;
    csr_previous_rready = csr_rready;
    csr_previous_rdata = csr_rdata;
    csr_previous_rresp = csr_rresp;
  end

  // AXI4-Lite master

  // Outputs are read at a sample point and inputs change at a falling core edge, so that no input moves on
  // a rising edge.
  task automatic next_ctrl_cycle();
    @(posedge clk_ctrl);
    @(negedge clk_core);
  endtask

  task automatic serve_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                             output logic [1:0] response);
    longint taken;
    int waited;
    int latency;
    csr_awaddr <= address;
    csr_awvalid <= 1'b1;
    csr_wdata <= data;
    csr_wstrb <= strobes;
    csr_wvalid <= 1'b1;
    waited = 0;
    @(posedge ctrl_sample);
    while (!(csr_awready === 1'b1 && csr_wready === 1'b1) && waited < 64) begin
      @(posedge ctrl_sample);
      waited++;
    end
    if (waited >= 64)
      fail($sformatf("write to %h not taken", address));
    taken = ctrl_cycle;
    write_taken_cycle = core_cycle;
    next_ctrl_cycle();
    csr_awvalid <= 1'b0;
    csr_wvalid <= 1'b0;
    waited = 0;
    @(posedge ctrl_sample);
    while (csr_bvalid !== 1'b1 && waited < 64) begin
      @(posedge ctrl_sample);
      waited++;
    end
    latency = int'(ctrl_cycle - taken);
    if (waited >= 64)
      fail($sformatf("no write response from %h", address));
    else if (address == ADDR_COMMAND || address == ADDR_EVENT) begin
      if (latency != 2)
        fail($sformatf("write response from %h after %0d control cycles, expected 2", address, latency));
    end
    else if (latency != 1) begin
      fail($sformatf("write response from %h after %0d control cycles, expected 1", address, latency));
    end
    while (csr_bready !== 1'b1)
      @(posedge ctrl_sample);
    response = csr_bresp;
    next_ctrl_cycle();
  endtask

  task automatic serve_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    longint taken;
    int waited;
    csr_araddr <= address;
    csr_arvalid <= 1'b1;
    waited = 0;
    @(posedge ctrl_sample);
    while (csr_arready !== 1'b1 && waited < 64) begin
      @(posedge ctrl_sample);
      waited++;
    end
    if (waited >= 64)
      fail($sformatf("read of %h not taken", address));
    taken = ctrl_cycle;
    next_ctrl_cycle();
    csr_arvalid <= 1'b0;
    waited = 0;
    @(posedge ctrl_sample);
    while (csr_rvalid !== 1'b1 && waited < 64) begin
      @(posedge ctrl_sample);
      waited++;
    end
    if (waited >= 64)
      fail($sformatf("no read data from %h", address));
    else if (ctrl_cycle - taken != 1)
      fail($sformatf("read data from %h after %0d control cycles, expected 1", address, ctrl_cycle - taken));
    while (csr_rready !== 1'b1)
      @(posedge ctrl_sample);
    data = csr_rdata;
    response = csr_rresp;
    next_ctrl_cycle();
  endtask

  // One process serves each channel, and callers only post a request to it.
  logic [11:0] write_address;
  logic [31:0] write_value;
  logic [3:0] write_strobes;
  logic [1:0] write_answer;
  int write_requests;
  int writes_done;
  logic [11:0] read_address;
  logic [31:0] read_value;
  logic [1:0] read_answer;
  int read_requests;
  int reads_done;

  task automatic write_server();
    logic [3:0] saved_known;
    logic [3:0] saved_value;
    logic [2:0] code;
    forever begin
      wait (write_requests != writes_done);
      code = write_value[2:0];
      saved_known = event_known;
      saved_value = event_value;
      if (write_address == ADDR_COMMAND && (code == CMD_CLOSE || code == CMD_ABORT)) begin
        event_unknown(EV_ENDED);
        event_unknown(EV_DONE);
      end
      serve_write(write_address, write_value, write_strobes, write_answer);
      if (write_address == ADDR_COMMAND) begin
        if (code == CMD_CLOSE || code == CMD_ABORT) begin
          for (int b = EV_DONE; b <= EV_ENDED; b++) begin
            event_known[b] = saved_known[b];
            event_value[b] = saved_value[b];
          end
          event_change_ctrl = ctrl_cycle;
        end
        if (write_answer == OKAY)
          command_taken(code);
      end
      writes_done = write_requests;
    end
  endtask

  task automatic read_server();
    forever begin
      wait (read_requests != reads_done);
      serve_read(read_address, read_value, read_answer);
      reads_done = read_requests;
    end
  endtask

  task automatic csr_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           output logic [1:0] response);
    write_address = address;
    write_value = data;
    write_strobes = strobes;
    write_requests++;
    wait (writes_done == write_requests);
    response = write_answer;
  endtask

  task automatic csr_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    read_address = address;
    read_requests++;
    wait (reads_done == read_requests);
    data = read_value;
    response = read_answer;
  endtask

  task automatic expect_irq(input logic value, input string what);
    @(posedge ctrl_sample);
    if (irq !== value)
      fail($sformatf("%s: irq is %b, expected %b", what, irq, value));
    @(negedge clk_core);
  endtask

  // Register access with checks

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    csr_write(address, data, 4'hF, response);
    if (response != OKAY)
      fail($sformatf("write of %h to %h answered %b", data, address, response));
    update_register(address, data, 4'hF);
  endtask

  function automatic void update_register(input logic [11:0] address, input logic [31:0] data,
                                          input logic [3:0] strobes);
    logic [31:0] bits;
    for (int b = 0; b < 4; b++)
      bits[8*b +: 8] = {8{strobes[b]}};
    case (address)
      ADDR_CONFIG: reg_config = ((reg_config & ~bits) | (data & bits)) & 32'h0000_FFF3;
      ADDR_LOADING: reg_loading = 16'(((32'(reg_loading) & ~bits) | (data & bits)));
      ADDR_IRQ_ENABLE: begin
        reg_irq_enable = 4'(((32'(reg_irq_enable) & ~bits) | (data & bits)));
        event_change_ctrl = ctrl_cycle;
      end
      default: ;
    endcase
  endfunction

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    csr_read(address, data, response);
    if (response != OKAY)
      fail($sformatf("read of %h answered %b", address, response));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  task automatic configure(input logic [1:0] segment, input logic [3:0] mask, input int last,
                           input logic [15:0] loading);
    write_register(ADDR_CONFIG, {16'b0, 8'(last), mask, 2'b0, segment});
    write_register(ADDR_LOADING, {16'b0, loading});
  endtask

  // Commands

  // The block acts on a command before it answers, so the write server treats the events that it may raise
  // as unknown meanwhile, and takes the command's effect once the answer is in.
  task automatic command(input logic [2:0] code, input int expectation, output logic [1:0] response);
    command_in_flight = 1'b1;
    csr_write(ADDR_COMMAND, {29'b0, code}, 4'(random_below(16)), response);
    if (expectation == EXPECT_OKAY && response != OKAY)
      fail($sformatf("command %0d refused", code));
    if (expectation == EXPECT_SLVERR && response != SLVERR)
      fail($sformatf("command %0d answered %b, expected SLVERR", code, response));
    command_in_flight = 1'b0;
  endtask

  function automatic void command_taken(input logic [2:0] code);
    int s;
    case (code)
      CMD_ARM: begin
        if (write_taken_cycle < init_taken_cycle + INIT_CYCLES)
          fail("arm accepted while a basis initialization runs");
        s = sounding_count;
        if (s >= MAX_SOUNDINGS) begin
          fail("bench: too many soundings");
          return;
        end
        sounding_count++;
        snd_segment[s] = reg_config[1:0];
        snd_mask[s] = reg_config[7:4];
        snd_last[s] = int'(reg_config[15:8]);
        snd_loading[s] = reg_loading;
        for (int g = 0; g < 256; g++) begin
          snd_delivered[s][g] = 4'b0;
          for (int u = 0; u < 4; u++)
            snd_records[s][g][u] = '0;
        end
        snd_complete[s] = 0;
        snd_started[s] = 0;
        snd_sent[s] = 0;
        snd_closed[s] = 1'b0;
        snd_aborted[s] = 1'b0;
        snd_ended[s] = 1'b0;
        snd_resolved[s] = 1'b0;
        snd_arm_cycle[s] = write_taken_cycle;
        snd_first_record_cycle[s] = -1;
        snd_first_beat_cycle[s] = 0;
        snd_final_beat0_cycle[s] = 0;
        snd_last_beat_cycle[s] = 0;
        advance_complete(s);
        for (int g = 0; g <= snd_last[s]; g++)
          expected_queue.push_back('{sounding: s, group: g});
        current_sounding = s;
        armed_segment = snd_segment[s];
      end
      CMD_CLOSE: begin
        s = current_sounding;
        if (s >= 0 && !snd_closed[s]) begin
          snd_closed[s] = 1'b1;
          if (snd_complete[s] <= snd_last[s])
            event_set(EV_ENDED);
          else
            event_unknown(EV_ENDED);
          event_unknown(EV_DONE);
        end
      end
      CMD_ABORT: begin
        for (int t = 0; t < sounding_count; t++) begin
          if (!snd_ended[t] && !snd_closed[t]) begin
            snd_closed[t] = 1'b1;
            snd_aborted[t] = 1'b1;
            event_unknown(EV_ENDED);
            event_unknown(EV_DONE);
          end
          else if (!snd_ended[t] && snd_closed[t]) begin
            snd_aborted[t] = 1'b1;
          end
        end
      end
      CMD_INIT: begin
        for (int t = 0; t < sounding_count; t++)
          if (!snd_ended[t])
            fail($sformatf("basis initialization accepted while sounding %0d is alive", t));
        init_taken_cycle = write_taken_cycle;
        event_unknown(EV_INIT_DONE);
        for (int g = 0; g < 256; g++) begin
          basis[g] = identity_basis();
          basis_ambiguous[g] = 1'b0;
          basis_bounded[g] = 1'b1;
        end
      end
      default: ;
    endcase
  endfunction

  task automatic arm(input int expectation);
    logic [1:0] response;
    command(CMD_ARM, expectation, response);
  endtask

  // Arm as soon as the block takes it, so that two soundings run back to back
  task automatic arm_when_possible(input longint limit_cycles);
    logic [1:0] response;
    longint start;
    start = core_cycle;
    response = SLVERR;
    while (response != OKAY && core_cycle < start + limit_cycles)
      command(CMD_ARM, EXPECT_EITHER, response);
    if (response != OKAY)
      fail($sformatf("arm not taken within %0d cycles", limit_cycles));
  endtask

  // Events

  task automatic check_events(input string what);
    logic [31:0] data;
    read_register(ADDR_EVENT, data);
    if ($test$plusargs("debug"))
      note($sformatf("%s: EVENT %h, expected %b, known %b", what, data, event_value, event_known));
    if (data[31:4] != 0)
      fail($sformatf("%s: EVENT reads %h with reserved bits set", what, data));
    for (int b = 0; b < 4; b++) begin
      if (core_cycle < event_change_core[b] + 8)
        continue;
      if (event_known[b] && data[b] !== event_value[b])
        fail($sformatf("%s: EVENT bit %0d is %b, expected %b", what, b, data[b], event_value[b]));
      else if (!event_known[b] && data[b] === 1'b1)
        event_set(b);
    end
  endtask

  task automatic clear_events(input logic [3:0] bits);
    logic [1:0] response;
    for (int b = 0; b < 4; b++)
      if (bits[b])
        event_unknown(b);
    csr_write(ADDR_EVENT, {28'b0, bits}, 4'(random_below(16)), response);
    if (response != OKAY)
      fail($sformatf("EVENT clear answered %b", response));
    for (int b = 0; b < 4; b++)
      if (bits[b])
        event_clear(b);
  endtask

  task automatic wait_for_event(input int index, input longint limit_cycles, input string what);
    logic [31:0] data;
    longint start;
    start = core_cycle;
    data = '0;
    while (data[index] !== 1'b1 && core_cycle < start + limit_cycles)
      read_register(ADDR_EVENT, data);
    if (data[index] !== 1'b1)
      fail($sformatf("%s: EVENT bit %0d not set within %0d cycles", what, index, limit_cycles));
    else
      event_set(index);
  endtask

  // Counters

  task automatic check_counters(input string what);
    logic [31:0] data;
    read_register(ADDR_SENT, data);
    if (data !== 32'(sent_count % 65536))
      fail($sformatf("%s: SENT %0d, expected %0d", what, data, sent_count));
    read_register(ADDR_STORED, data);
    if (data !== 32'(stored_count % 65536))
      fail($sformatf("%s: STORED %0d, expected %0d", what, data, stored_count));
    read_register(ADDR_STRAY, data);
    if (data !== 32'(stray_count % 65536))
      fail($sformatf("%s: STRAY %0d, expected %0d", what, data, stray_count));
    read_register(ADDR_SKIPPED, data);
    if (data !== 32'(skipped_count % 65536))
      fail($sformatf("%s: SKIPPED %0d, expected %0d", what, data, skipped_count));
    read_register(ADDR_DROPPED, data);
    if (data !== 32'(dropped_count % 65536))
      fail($sformatf("%s: DROPPED %0d, expected %0d", what, data, dropped_count));
    note($sformatf("%s: counters sent %0d stored %0d stray %0d skipped %0d dropped %0d", what, sent_count,
                   stored_count, stray_count, skipped_count, dropped_count));
  endtask

  function automatic int alive_count();
    int count;
    count = 0;
    for (int s = 0; s < sounding_count; s++)
      if (!snd_ended[s])
        count++;
    return count;
  endfunction

  task automatic check_status(input int starting, input int alive, input int next, input string what);
    logic [31:0] data;
    read_register(ADDR_STATUS, data);
    if (starting >= 0 && data[0] !== starting[0])
      fail($sformatf("%s: STATUS starting is %b, expected %0d", what, data[0], starting));
    if (alive >= 0 && data[2:1] !== 2'(alive))
      fail($sformatf("%s: STATUS alive is %0d, expected %0d", what, data[2:1], alive));
    if (data[4:3] !== 2'b00)
      fail($sformatf("%s: STATUS reads %h, initialization running or core in reset", what, data));
    if (next >= 0 && data[15:8] !== 8'(next))
      fail($sformatf("%s: STATUS next tone group %0d, expected %0d", what, data[15:8], next));
  endtask

  // Waiting

  task automatic wait_core(input longint cycles);
    repeat (int'(cycles))
      @(posedge clk_core);
    @(negedge clk_core);
  endtask

  task automatic wait_ctrl(input longint cycles);
    repeat (int'(cycles))
      @(posedge clk_ctrl);
    @(negedge clk_core);
  endtask

  task automatic wait_feedback_sent();
    while (feedback_queue.size() > 0 || stream_jobs.size() > 0)
      @(posedge clk_core);
    wait_core(3);
  endtask

  task automatic wait_sent(input int s, input int count, input longint limit_cycles, input string what);
    longint start;
    start = core_cycle;
    while (snd_sent[s] < count && core_cycle < start + limit_cycles)
      @(posedge clk_core);
    @(negedge clk_core);
    if (snd_sent[s] < count)
      fail($sformatf("%s: sounding %0d sent %0d tone groups, waited for %0d", what, s, snd_sent[s], count));
  endtask

  task automatic wait_done(input int s, input longint limit_cycles, input string what);
    wait_sent(s, snd_last[s] + 1, limit_cycles, what);
    wait_core(16);
  endtask

  // Wait until no beat has been taken for a while
  task automatic wait_quiet(input longint quiet_cycles, input longint limit_cycles);
    longint start;
    start = core_cycle;
    while ((core_cycle < last_beat_cycle + quiet_cycles || core_cycle < start + quiet_cycles) &&
           core_cycle < start + limit_cycles)
      @(posedge clk_core);
    @(negedge clk_core);
    if (core_cycle >= start + limit_cycles)
      fail("result stream never went quiet");
  endtask

  // Account for soundings ended by a close or abort, once the stream is quiet
  task automatic settle_closed(input string what);
    logic [31:0] skipped;
    logic [31:0] dropped;
    int remaining;
    int surely_skipped;
    bit aborted;
    remaining = 0;
    surely_skipped = 0;
    aborted = 1'b0;
    for (int s = 0; s < sounding_count; s++) begin
      if (snd_closed[s] && !snd_resolved[s]) begin
        remaining += snd_last[s] + 1 - snd_sent[s];
        surely_skipped += snd_last[s] + 1 - ((snd_complete[s] > snd_sent[s]) ? snd_complete[s] : snd_sent[s]);
        aborted |= snd_aborted[s];
        snd_resolved[s] = 1'b1;
        if (!snd_ended[s])
          snd_ended[s] = 1'b1;
        while (expected_queue.size() > 0 && expected_queue[0].sounding == s)
          void'(expected_queue.pop_front());
      end
    end
    read_register(ADDR_SKIPPED, skipped);
    read_register(ADDR_DROPPED, dropped);
    if (!aborted) begin
      if (skipped !== 32'((skipped_count + remaining) % 65536) || dropped !== 32'(dropped_count % 65536))
        fail($sformatf("%s: SKIPPED %0d DROPPED %0d, expected %0d and %0d", what, skipped, dropped,
                       skipped_count + remaining, dropped_count));
    end
    else if (skipped + dropped !== 32'(skipped_count + dropped_count + remaining) ||
             skipped < 32'(skipped_count + surely_skipped) || dropped < 32'(dropped_count)) begin
      fail($sformatf("%s: SKIPPED %0d DROPPED %0d, expected %0d together, at least %0d skipped", what, skipped,
                     dropped, skipped_count + dropped_count + remaining, skipped_count + surely_skipped));
    end
    note($sformatf("%s: %0d tone groups not sent, SKIPPED %0d DROPPED %0d", what, remaining, skipped, dropped));
    skipped_count = int'(skipped);
    dropped_count = int'(dropped);
    wait_for_event(EV_DONE, 200, what);
  endtask

  // Feedback stimulus

  // Tests queue stream jobs, and the feedback driver alone turns them into beats.
  function automatic void push_beat(input logic valid, input logic [63:0] data);
    stream_jobs.push_back('{range: 1'b0, valid: valid, data: data, sounding: 0, first: 0, last: 0,
                            inactive_too: 1'b0, others_too: 1'b0, gap_percent: 0});
  endfunction

  function automatic void push_tone_groups(input int s, input int first, input int last, input bit inactive_too,
                                           input bit others_too, input int gap_percent);
    if (first <= last)
      stream_jobs.push_back('{range: 1'b1, valid: 1'b1, data: '0, sounding: s, first: first, last: last,
                              inactive_too: inactive_too, others_too: others_too, gap_percent: gap_percent});
  endfunction

  function automatic void push_tone_group(input int s, input int group, input bit inactive_too,
                                          input bit others_too, input int gap_percent);
    push_tone_groups(s, group, group, inactive_too, others_too, gap_percent);
  endfunction

  function automatic void queue_beat(input logic valid, input logic [63:0] data, input int gap_percent);
    feedback_queue.push_back('{valid: valid, data: data});
    while (gap_percent > 0 && random_below(100) < gap_percent)
      feedback_queue.push_back('{valid: 1'b0, data: {random_word(), random_word()}});
  endfunction

  // One tone group of the stream: the sounding's own records, stray ones for inactive users, others' records
  function automatic void expand_job();
    stream_job_t job;
    job = stream_jobs.pop_front();
    if (!job.range) begin
      feedback_queue.push_back('{valid: job.valid, data: job.data});
      return;
    end
    for (int u = 0; u < 4; u++)
      if (snd_mask[job.sounding][u] || job.inactive_too)
        queue_beat(1'b1, make_record(snd_segment[job.sounding], 2'(u), job.first, random_payload()), job.gap_percent);
    if (job.others_too) begin
      for (int segment = 0; segment < 4; segment++) begin
        if (2'(segment) == snd_segment[job.sounding])
          continue;
        for (int u = 0; u < 4; u++)
          queue_beat(1'b1, make_record(2'(segment), 2'(u), job.first, random_payload()), job.gap_percent);
      end
    end
    if (job.first < job.last) begin
      job.first++;
      stream_jobs.push_front(job);
    end
  endfunction

  // Start the stream so that the DUT samples its first beat on a core edge of the given parity
  task automatic align_stream(input int parity);
    while (feedback_queue.size() > 0 || stream_jobs.size() > 0)
      @(posedge clk_core);
    @(posedge core_sample);
    if (((core_cycle + 1) % 2) != longint'(parity))
      @(posedge core_sample);
  endtask

  // Resets

  task automatic start_run();
    logic [31:0] data;
    rst_core_n = 1'b0;
    rst_ctrl_n = 1'b0;
    wait_ctrl(8);
    @(negedge clk_core);
    while (clk_ctrl !== 1'b1)
      @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_ctrl_n = 1'b1;
    core_release_cycle = core_cycle;
    ctrl_release_cycle = ctrl_cycle;
    wait_ctrl(RESET_SETTLES + 2);
    checks_on = 1'b1;
    note($sformatf("test %s, core period %.5f ns", test, period_ns));
    read_register(ADDR_CAP, data);
    lanes = int'(data[3:0]);
    note($sformatf("CAP %h: %0d lanes, %0d orthonormalizer contexts", data, data[3:0], data[7:4]));
  endtask

  task automatic assert_core_reset();
    @(negedge clk_core);
    #(period_ns / 8.0);
    rst_core_n = 1'b0;
    core_assert_cycle = core_cycle + 1;
    wait_core(RESET_ACTS + 1);
    core_reset_taken();
  endtask

  task automatic release_core_reset();
    rst_core_n = 1'b1;
    core_release_cycle = core_cycle + 1;
  endtask

  // What a core reset does to the bench's expectations
  function automatic void core_reset_taken();
    expected_t entry;
    if (partial_active) begin
      basis[partial_tone_group] = partial_data;
      basis_ambiguous[partial_tone_group] = 1'b0;
      partial_active = 1'b0;
    end
    while (expected_queue.size() > 0) begin
      entry = expected_queue.pop_front();
      if (entry.group < snd_complete[entry.sounding]) begin
        if (basis_ambiguous[entry.group])
          fail("bench: two hidden write-backs of one tone group");
        basis_alternative[entry.group] = expected_basis(entry.sounding, entry.group,
                                                             basis[entry.group]);
        basis_ambiguous[entry.group] = 1'b1;
      end
    end
    for (int s = 0; s < sounding_count; s++) begin
      snd_ended[s] = 1'b1;
      snd_closed[s] = 1'b1;
      snd_resolved[s] = 1'b1;
    end
    current_sounding = -1;
    armed_segment = 2'd0;
    sent_count = 0;
    stored_count = 0;
    stray_count = 0;
    skipped_count = 0;
    dropped_count = 0;
    for (int b = 0; b < 4; b++)
      event_clear(b);
  endfunction

  task automatic assert_ctrl_reset();
    @(negedge clk_core);
    while (clk_ctrl !== 1'b1)
      @(negedge clk_core);
    #(period_ns / 8.0);
    rst_ctrl_n = 1'b0;
    ctrl_assert_cycle = ctrl_cycle + 1;
    reg_config = CONFIG_RESET;
    reg_loading = LOADING_RESET;
    reg_irq_enable = 4'h0;
    event_change_ctrl = ctrl_cycle + 64;
  endtask

  // Release between control edges, so that the next control cycle is the first after the reset
  task automatic release_ctrl_reset();
    @(negedge clk_core);
    while (clk_ctrl !== 1'b1)
      @(negedge clk_core);
    rst_ctrl_n = 1'b1;
    ctrl_release_cycle = ctrl_cycle;
    event_change_ctrl = ctrl_cycle + RESET_SETTLES;
  endtask

  // Basis initialization, first in every run
  task automatic initialize_basis();
    logic [1:0] response;
    command(CMD_INIT, EXPECT_OKAY, response);
    wait_for_event(EV_INIT_DONE, 3000, "basis initialization");
    check_status(0, 0, -1, "after basis initialization");
    clear_events(4'b1000);
    note("basis initialized");
  endtask

  task automatic finish_run();
    wait_core(64);
    foreach (expected_queue[i]) begin
      if (!snd_closed[expected_queue[i].sounding]) begin
        fail($sformatf("tone group %0d of sounding %0d never sent", expected_queue[i].group,
                       expected_queue[i].sounding));
        break;
      end
    end
    if (partial_active)
      fail($sformatf("tone group %0d left after beat %0d", partial_tone_group, partial_beat));
    note($sformatf("%0d beats taken, %0d soundings, %0d lone tone groups timed", beats_accepted, sounding_count,
                   timed_count));
    note($sformatf("%0d bases held to the orthonormality bound, worst %0.2f LSB; largest squared column norm %0d",
                   bounded_count, real'(worst_orthonormality) / 2048.0, largest_norm));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test, errors);
    $finish;
  endtask

  // Sustained workload

  task automatic run_workload(input int parity);
    logic [31:0] data;
    logic [31:0] cap;
    int a;
    int b;
    longint segment_cycles;
    longint latency_cycles;
    longint sounding_cycles;
    watchdog_cycles = 60000;
    initialize_basis();
    write_register(ADDR_IRQ_ENABLE, 32'h0000_000F);
    configure(2'd1, 4'hF, 255, 16'h0200);
    arm(EXPECT_OKAY);
    a = current_sounding;

    // all four segments, tone-group order, no gaps
    align_stream(parity);
    push_tone_groups(a, 0, 255, 1'b0, 1'b1, 0);
    wait_feedback_sent();
    note($sformatf("sounding %0d, first record on core cycle %0d", a, snd_first_record_cycle[a]));
    if (snd_first_record_cycle[a] % 2 != longint'(parity))
      fail("bench: first record on the wrong core cycle");
    filler_segments = 4'b1101;
    filler_percent = 40;
    filler_on = 1'b1;

    // next sounding, armed as soon as the first has started its last tone group
    if (parity != 0)
      configure(2'd1, 4'hB, 199, 16'h0900);
    data = 32'h1;
    while (data[15:8] < 8'd250 && data[0] !== 1'b0) begin
      wait_core(200);
      read_register(ADDR_STATUS, data);
    end
    arm_when_possible(3000);
    b = current_sounding;
    push_tone_groups(b, 0, snd_last[b], parity != 0, 1'b1, 0);
    note($sformatf("sounding %0d armed back to back", b));

    wait_done(a, 20000, "first sounding");
    wait_done(b, 20000, "second sounding");
    filler_on = 1'b0;
    if (bounded_count != 256 + snd_last[b] + 1)
      fail($sformatf("bench: %0d of %0d bases held to the orthonormality bound", bounded_count, 257 + snd_last[b]));

    // figures
    read_register(ADDR_CAP, cap);
    segment_cycles = ((snd_final_beat0_cycle[a] - snd_first_beat_cycle[a]) * 256 + 127) / 255;
    latency_cycles = snd_last_beat_cycle[a] - snd_arm_cycle[a];
    sounding_cycles = snd_first_beat_cycle[b] - snd_first_beat_cycle[a];
    if (parity == 0) begin
      $display("FIGURE segment_cycles %0d", segment_cycles);
      $display("FIGURE lanes %0d", cap[3:0]);
      $display("FIGURE latency_cycles %0d", latency_cycles);
      $display("FIGURE sounding_cycles %0d", sounding_cycles);
    end
    note($sformatf("segment cycles %0d, lanes %0d, latency %0d, sounding to sounding %0d", segment_cycles,
                   cap[3:0], latency_cycles, sounding_cycles));

    // counters, events and interrupt against the bench's counts
    check_counters("after two soundings");
    check_status(0, 0, -1, "after two soundings");
    check_events("after two soundings");
    expect_irq(1'b1, "DONE set and enabled");
    clear_events(4'hF);
    wait_ctrl(IRQ_SETTLE + 2);
    check_events("after the clear");
    expect_irq(1'b0, "every event cleared");
  endtask

  // Core reset alone, in mid-traffic

  task automatic run_reset_core();
    logic [1:0] response;
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0] status_response;
    logic [1:0] write_response;
    logic [31:0] config_before;
    int a;
    int b;
    int waited;
    watchdog_cycles = 60000;
    initialize_basis();
    write_register(ADDR_IRQ_ENABLE, 32'h0000_0007);
    configure(2'd1, 4'hF, 255, 16'h0100);
    arm(EXPECT_OKAY);
    a = current_sounding;
    push_tone_groups(a, 0, 255, 1'b0, 1'b0, 30);
    filler_segments = 4'b1100;
    filler_percent = 60;
    filler_on = 1'b1;
    wait_sent(a, 40, 5000, "before the core reset");
    wait_feedback_sent();

    // third command, an arm that is refused, so a phantom would arm
    arm(EXPECT_SLVERR);
    config_before = reg_config;

    // hold a beat on offer into the reset
    ready_percent = 0;
    waited = 0;
    while (res_tvalid !== 1'b1 && waited < 400) begin
      @(posedge core_sample);
      waited++;
    end
    if (res_tvalid !== 1'b1)
      fail("bench: no beat on offer before the core reset");
    note("beat waiting on res_ with res_tready low");

    // reset the core alone
    assert_core_reset();
    note("core reset asserted");
    if (res_tvalid !== 1'b0)
      fail("res_tvalid still high after the core reset acted");
    read_register(ADDR_STATUS, data);
    if (data[4] !== 1'b1)
      fail($sformatf("STATUS %h does not show the core in reset", data));
    command(CMD_CLOSE, EXPECT_SLVERR, response);
    command(CMD_ARM, EXPECT_SLVERR, response);
    wait_core(12);

    // release, with a read and a write in the first control cycle after
    @(negedge clk_core);
    while (clk_ctrl !== 1'b0)
      @(negedge clk_core);
    release_core_reset();
    fork
      csr_read(ADDR_STATUS, status, status_response);
      csr_write(ADDR_IRQ_ENABLE, 32'h0000_000F, 4'hF, write_response);
    join
    if (status_response != OKAY || write_response != OKAY)
      fail("access in the first control cycle after the core reset refused");
    update_register(ADDR_IRQ_ENABLE, 32'h0000_000F, 4'hF);
    note($sformatf("core reset released, STATUS %h", status));
    waited = 0;
    while (status[4] !== 1'b0 && waited < 20) begin
      read_register(ADDR_STATUS, status);
      waited++;
    end
    if (status[4] !== 1'b0)
      fail("core still in reset long after the release");

    // check that the dropped beat stays dropped
    if (res_tvalid !== 1'b0)
      fail("res_tvalid high after the core reset with nothing to send");
    ready_percent = 100;

    // nothing alive, no phantom command, counters and events cleared
    check_status(0, 0, -1, "after the core reset");
    check_counters("after the core reset");
    check_events("after the core reset");
    expect_register(ADDR_CONFIG, 32'hFFFF_FFFF, config_before, "CONFIG kept by a core reset");
    expect_register(ADDR_LOADING, 32'hFFFF_FFFF, {16'b0, reg_loading}, "LOADING kept by a core reset");
    wait_core(300);
    check_status(0, 0, -1, "well after the core reset");

    // a fresh sounding over the kept bases
    filler_on = 1'b0;
    configure(2'd1, 4'hF, 255, 16'h0700);
    arm(EXPECT_OKAY);
    b = current_sounding;
    push_tone_groups(b, 0, 255, 1'b0, 1'b1, 10);
    wait_done(b, 20000, "sounding after the core reset");
    check_counters("after the core reset and a full sounding");
    check_events("after the core reset and a full sounding");
    for (int g = 0; g < 256; g++)
      if (basis_ambiguous[g])
        fail($sformatf("bench: tone group %0d still ambiguous", g));
  endtask

  // Control reset alone, in mid-traffic

  task automatic run_reset_ctrl();
    logic [1:0] response;
    logic [31:0] data;
    int a;
    int bounded;
    longint released;
    watchdog_cycles = 60000;
    initialize_basis();
    command(CMD_CLOSE, EXPECT_OKAY, response);
    write_register(ADDR_IRQ_ENABLE, 32'h0000_000F);
    configure(2'd2, 4'h7, 255, 16'h0333);

    // third command, the arm
    arm(EXPECT_OKAY);
    a = current_sounding;
    push_tone_groups(a, 0, 255, 1'b1, 1'b1, 20);
    wait_sent(a, 60, 8000, "before the control reset");
    check_status(1, 1, -1, "before the control reset");

    // reset the control domain alone while the sounding starts tone groups
    assert_ctrl_reset();
    note("control reset asserted");
    wait_ctrl(10);
    release_ctrl_reset();
    released = ctrl_cycle;
    csr_read(ADDR_CONFIG, data, response);
    if (response != OKAY || data !== CONFIG_RESET)
      fail($sformatf("first read after the control reset: CONFIG %h answered %b", data, response));
    note($sformatf("control reset released, first read answered after %0d control cycles", ctrl_cycle - released));
    expect_register(ADDR_LOADING, 32'hFFFF_FFFF, {16'b0, LOADING_RESET}, "LOADING after the control reset");
    expect_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0000_0000, "IRQ_ENABLE after the control reset");
    check_status(1, 1, -1, "after the control reset");

    // the sounding ends with its own settings
    wait_done(a, 20000, "sounding across the control reset");
    check_counters("after the control reset");
    check_events("after the control reset");

    // a sounding at the reset loading, with two users, held to the orthonormality bound
    write_register(ADDR_CONFIG, {16'b0, 8'd63, 4'h5, 2'b0, 2'd2});
    arm(EXPECT_OKAY);
    a = current_sounding;
    if (snd_loading[a] != LOADING_RESET)
      fail($sformatf("bench: sounding armed at loading %h, not at the reset value", snd_loading[a]));
    bounded = bounded_count;
    push_tone_groups(a, 0, 63, 1'b0, 1'b1, 10);
    wait_done(a, 8000, "sounding at the reset loading");
    if (bounded_count - bounded != 64)
      fail($sformatf("bench: %0d of 64 bases at the reset loading held to the bound", bounded_count - bounded));
    check_counters("after the sounding at the reset loading");

    // one more control reset with an odd command count and initialization last
    command(CMD_INIT, EXPECT_OKAY, response);
    wait_for_event(EV_INIT_DONE, 3000, "second initialization");
    assert_ctrl_reset();
    wait_ctrl(6);
    release_ctrl_reset();
    csr_read(ADDR_STATUS, data, response);
    if (response != OKAY)
      fail("first read after the second control reset refused");
    repeat (40) begin
      if (data[3] !== 1'b0 || data[2:0] !== 3'b000)
        fail($sformatf("STATUS %h after a control reset: a phantom command acted", data));
      read_register(ADDR_STATUS, data);
    end
    check_counters("after the second control reset");
  endtask

  // DR1: lost records, close, and an arm in the first cycle after

  task automatic run_dr1();
    logic [1:0] response;
    int a;
    int b;
    watchdog_cycles = 40000;
    initialize_basis();
    write_register(ADDR_IRQ_ENABLE, 32'h0000_000F);
    configure(2'd3, 4'hF, 127, 16'h0080);
    arm(EXPECT_OKAY);
    a = current_sounding;

    // a neighbour's reset cuts the stream for 16 beats, four of them our own
    push_tone_groups(a, 0, 59, 1'b0, 1'b1, 10);
    push_tone_groups(a, 61, 127, 1'b0, 1'b1, 10);
    wait_sent(a, 60, 8000, "before the cut");
    wait_core(600);
    if (snd_sent[a] != 60)
      fail($sformatf("%0d tone groups sent across missing records", snd_sent[a]));
    check_status(1, 1, 60, "stalled on the missing records");

    // close, then arm in the first control cycle after the answer
    configure(2'd3, 4'hF, 127, 16'h0100);
    command(CMD_CLOSE, EXPECT_OKAY, response);
    arm(EXPECT_OKAY);
    b = current_sounding;
    settle_closed("close after lost records");
    check_events("after the close");
    push_tone_groups(b, 0, 127, 1'b0, 1'b1, 10);
    wait_done(b, 12000, "sounding after the close");
    check_counters("after the close");
    check_status(0, 0, -1, "after the close");
  endtask

  // DR2: late, repeated and out-of-order records over stale memories

  task automatic push_record(input int s, input int user, input int group);
    push_beat(1'b1, make_record(snd_segment[s], 2'(user), group, random_payload()));
  endtask

  task automatic run_dr2();
    int s;
    int timed;
    watchdog_cycles = 40000;
    initialize_basis();
    write_register(ADDR_IRQ_ENABLE, 32'h0000_000F);

    // fill the user memories
    configure(2'd0, 4'hF, 15, 16'h0040);
    arm(EXPECT_OKAY);
    s = current_sounding;
    push_tone_groups(s, 0, 15, 1'b0, 1'b1, 10);
    wait_done(s, 4000, "first sounding");

    // user 1 sends 0 to 6, 8 twice, 7, a repeated 5, then the rest
    configure(2'd0, 4'hF, 15, 16'h0041);
    arm(EXPECT_OKAY);
    s = current_sounding;
    for (int g = 0; g <= 15; g++) begin
      push_record(s, 0, g);
      push_record(s, 2, g);
      push_record(s, 3, g);
    end
    for (int g = 0; g <= 6; g++)
      push_record(s, 1, g);
    push_record(s, 1, 8);
    push_record(s, 1, 8);
    wait_sent(s, 7, 3000, "tone groups 0 to 6");
    wait_core(500);
    if (snd_sent[s] != 7)
      fail($sformatf("%0d tone groups sent before tone group 7 arrived, expected 7", snd_sent[s]));
    check_status(1, 1, 7, "waiting for tone group 7");
    push_record(s, 1, 7);
    wait_sent(s, 8, 2000, "tone group 7");
    push_record(s, 1, 5);
    for (int g = 9; g <= 15; g++)
      push_record(s, 1, g);
    wait_done(s, 4000, "out-of-order sounding");
    check_counters("after out-of-order records");
    check_events("after out-of-order records");

    // four users, then users 0 and 1, then four users again
    configure(2'd0, 4'hF, 15, 16'h0100);
    arm(EXPECT_OKAY);
    s = current_sounding;
    push_tone_groups(s, 0, 15, 1'b0, 1'b1, 10);
    wait_done(s, 4000, "four users");
    configure(2'd0, 4'h3, 15, 16'h0100);
    arm(EXPECT_OKAY);
    s = current_sounding;
    push_tone_groups(s, 0, 15, 1'b0, 1'b1, 10);
    wait_done(s, 4000, "two users");
    configure(2'd0, 4'hF, 15, 16'h0100);
    arm(EXPECT_OKAY);
    s = current_sounding;
    for (int g = 0; g <= 15; g++) begin
      push_record(s, 0, g);
      push_record(s, 1, g);
    end
    wait_feedback_sent();
    wait_core(600);
    if (snd_sent[s] != 0)
      fail("tone groups sent before users 2 and 3 sent their records");
    check_status(1, 1, 0, "waiting for users 2 and 3");
    for (int g = 0; g <= 15; g++) begin
      push_record(s, 2, g);
      push_record(s, 3, g);
    end
    wait_done(s, 4000, "users 2 and 3 late");
    check_counters("after the aliasing case");

    // each tone group's records only once the one before has left, so every beat has its stated latency
    configure(2'd0, 4'hF, 7, 16'h0100);
    arm(EXPECT_OKAY);
    s = current_sounding;
    timed = timed_count;
    for (int g = 0; g <= 7; g++) begin
      push_tone_group(s, g, 1'b0, 1'b1, 20);
      wait_sent(s, g + 1, 2000, "lone tone group");
    end
    wait_core(16);
    if (timed_count - timed != 8)
      fail($sformatf("bench: %0d of 8 lone tone groups timed", timed_count - timed));
    check_counters("after the lone tone groups");
  endtask

  // DR3: long back-pressure while the next sounding arrives, then an abort

  task automatic run_dr3();
    logic [1:0] response;
    logic [31:0] data;
    int a;
    int b;
    int c;
    longint stalled;
    watchdog_cycles = 90000;
    initialize_basis();
    write_register(ADDR_IRQ_ENABLE, 32'h0000_000F);
    configure(2'd1, 4'hF, 255, 16'h0200);
    arm(EXPECT_OKAY);
    a = current_sounding;
    push_tone_groups(a, 0, 255, 1'b0, 1'b1, 0);
    wait_sent(a, 101, 8000, "before the stall");
    ready_percent = 0;
    stalled = core_cycle;
    note("res_tready low");

    // the first sounding finishes starting, the next one is armed and its records arrive
    wait_feedback_sent();
    data = 32'h1;
    while (data[0] !== 1'b0 && core_cycle < stalled + 18000) begin
      wait_core(100);
      read_register(ADDR_STATUS, data);
    end
    configure(2'd1, 4'hD, 255, 16'h0800);
    arm(EXPECT_OKAY);
    b = current_sounding;
    check_status(1, 2, -1, "two soundings alive");
    arm(EXPECT_SLVERR);
    push_tone_groups(b, 0, 255, 1'b1, 1'b1, 0);
    while (core_cycle < stalled + 20000)
      @(posedge clk_core);
    ready_percent = 100;
    note("res_tready high");
    wait_done(a, 4000, "stalled sounding");
    wait_done(b, 20000, "sounding behind the stall");
    check_counters("after the stall");
    check_events("after the stall");

    // abort while beats wait
    configure(2'd1, 4'hF, 63, 16'h0400);
    arm(EXPECT_OKAY);
    c = current_sounding;
    ready_percent = 0;
    push_tone_groups(c, 0, 63, 1'b0, 1'b1, 0);
    wait_core(1500);
    command(CMD_ABORT, EXPECT_OKAY, response);
    wait_for_event(EV_ENDED, 200, "abort");
    wait_core(500);
    ready_percent = 70;
    wait_quiet(1000, 20000);
    settle_closed("abort under back-pressure");
    check_status(0, 0, -1, "after the abort");
    ready_percent = 100;

    // the dropped tone groups kept their bases
    configure(2'd1, 4'hF, 63, 16'h0400);
    arm(EXPECT_OKAY);
    c = current_sounding;
    push_tone_groups(c, 0, 63, 1'b0, 1'b1, 0);
    wait_done(c, 6000, "sounding after the abort");

    // two soundings alive refuse an arm
    configure(2'd1, 4'hF, 31, 16'h0300);
    arm(EXPECT_OKAY);
    a = current_sounding;
    push_tone_groups(a, 0, 31, 1'b0, 1'b0, 0);
    wait_sent(a, 11, 3000, "before the second stall");
    ready_percent = 0;
    data = 32'h1;
    while (data[0] !== 1'b0) begin
      wait_core(100);
      read_register(ADDR_STATUS, data);
    end
    configure(2'd1, 4'hF, 3, 16'h0300);
    arm(EXPECT_OKAY);
    b = current_sounding;
    push_tone_groups(b, 0, 3, 1'b0, 1'b0, 0);
    wait_core(800);
    check_status(0, 2, -1, "two soundings alive, none starting");
    arm(EXPECT_SLVERR);
    ready_percent = 100;
    wait_done(a, 3000, "stalled short sounding");
    wait_done(b, 3000, "sounding behind it");
    check_counters("after the second stall");
  endtask

  // DR7: seeds that differ per tone group, and a one-tone-group sounding followed at once by the next

  task automatic run_dr7();
    int s;
    watchdog_cycles = 40000;
    initialize_basis();
    write_register(ADDR_IRQ_ENABLE, 32'h0000_000F);
    configure(2'd2, 4'hF, 63, 16'h0100);
    arm(EXPECT_OKAY);
    s = current_sounding;
    ready_percent = 40;
    push_tone_groups(s, 0, 63, 1'b0, 1'b1, 10);
    wait_done(s, 6000, "first sounding");
    ready_percent = 100;

    configure(2'd2, 4'hF, 63, 16'h0180);
    arm(EXPECT_OKAY);
    s = current_sounding;
    push_tone_groups(s, 0, 63, 1'b0, 1'b1, 0);
    configure(2'd2, 4'h7, 63, 16'h0200);
    wait_feedback_sent();
    arm_when_possible(6000);
    s = current_sounding;
    push_tone_groups(s, 0, 63, 1'b0, 1'b1, 0);
    wait_done(s, 12000, "back-to-back soundings");

    configure(2'd2, 4'hF, 0, 16'h0100);
    arm(EXPECT_OKAY);
    s = current_sounding;
    push_tone_groups(s, 0, 0, 1'b0, 1'b0, 0);
    configure(2'd2, 4'hF, 7, 16'h0100);
    arm_when_possible(2000);
    s = current_sounding;
    push_tone_groups(s, 0, 7, 1'b0, 1'b0, 0);
    wait_done(s, 3000, "sounding after a single tone group");
    check_counters("after the seed cases");
  endtask

  // DR13: full-scale negative elements, zero and saturated columns

  task automatic push_fixed(input int s, input int group, input logic [51:0] user0, input logic [51:0] user1,
                            input logic [51:0] user2, input logic [51:0] user3);
    logic [51:0] payload [4];
    payload[0] = user0;
    payload[1] = user1;
    payload[2] = user2;
    payload[3] = user3;
    for (int u = 0; u < 4; u++)
      if (snd_mask[s][u])
        push_beat(1'b1, make_record(snd_segment[s], 2'(u), group, payload[u]));
  endtask

  function automatic bit has_element(input logic [383:0] word, input logic [11:0] value);
    for (int e = 0; e < 32; e++)
      if (word[12*e +: 12] == value)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic run_dr13();
    int s;
    logic [207:0] records;
    watchdog_cycles = 40000;
    initialize_basis();
    write_register(ADDR_IRQ_ENABLE, 32'h0000_000F);

    // two users, no loading: columns with -2048 elements
    configure(2'd0, 4'h3, 3, 16'h0000);
    arm(EXPECT_OKAY);
    s = current_sounding;
    push_fixed(s, 0, 52'h159435ff87f90, 52'hb81b2a2870e7d, 52'h0, 52'h0);
    push_fixed(s, 1, 52'h50bfefb0d6881, 52'h32baf14a9bbe0, 52'h0, 52'h0);
    push_fixed(s, 2, 52'h76f354eb47a76, 52'h4bba2ca963d6a, 52'h0, 52'h0);
    push_tone_group(s, 3, 1'b0, 1'b0, 0);
    wait_done(s, 3000, "-2048 elements");
    if (!has_element(basis[0], 12'h800) || !has_element(basis[2], 12'h800))
      fail("bench: fixed case lost its -2048 element");

    // full weight and loading over those seeds: saturated covariance diagonal and saturated Y
    configure(2'd0, 4'hF, 3, 16'h8000);
    arm(EXPECT_OKAY);
    s = current_sounding;
    push_fixed(s, 0, 52'hf8338c20567b6, 52'hf5314768bdf80, 52'hf757643f71fff, 52'hf68ca3281401e);
    push_fixed(s, 1, 52'hfea70948997d8, 52'hf40f4cf78a4cc, 52'hf35af961d76dc, 52'hff7b98e8a7b51);
    push_fixed(s, 2, 52'hf8338c20567b6, 52'hf8338c20567b6, 52'hf8338c20567b6, 52'hf8338c20567b6);
    push_fixed(s, 3, 52'hfea70948997d8, 52'hf40f4cf78a4cc, 52'hf35af961d76dc, 52'hff7b98e8a7b51);
    records = {52'hf68ca3281401e, 52'hf757643f71fff, 52'hf5314768bdf80, 52'hf8338c20567b6};
    if (!model_y_saturates(records, 4'hF, 16'h8000, basis[0]))
      fail("bench: fixed case lost its saturated Y element");
    wait_done(s, 3000, "saturation");

    // maximum loading with every user along one direction
    configure(2'd0, 4'hF, 3, 16'hFFFF);
    arm(EXPECT_OKAY);
    s = current_sounding;
    for (int g = 0; g <= 3; g++)
      push_fixed(s, g, 52'hf000000000000 | 52'(g * 52'h1234567), 52'hf000000000000 | 52'(g * 52'h1234567),
                 52'hf000000000000 | 52'(g * 52'h1234567), 52'hf000000000000 | 52'(g * 52'h1234567));
    wait_done(s, 3000, "maximum loading");

    // one user and no loading: later columns project to rounding residue
    configure(2'd0, 4'h1, 7, 16'h0000);
    arm(EXPECT_OKAY);
    s = current_sounding;
    push_tone_groups(s, 0, 7, 1'b0, 1'b0, 0);
    wait_done(s, 3000, "rank-one covariance");

    // no user, loadings that put the column norm in every leading pair up to 2^30
    for (int step = -1; step < 14; step++) begin
      configure(2'd0, 4'h0, 0, (step < 0) ? 16'h0001 : 16'(3 << step));
      arm(EXPECT_OKAY);
      s = current_sounding;
      wait_done(s, 3000, $sformatf("loading %h alone", snd_loading[s]));
    end

    // no user and a loading of one: R is the identity
    configure(2'd0, 4'h0, 3, 16'h1000);
    arm(EXPECT_OKAY);
    s = current_sounding;
    wait_done(s, 3000, "identity covariance");

    // no user and no loading: every column is zero and becomes e_j
    configure(2'd0, 4'h0, 3, 16'h0000);
    arm(EXPECT_OKAY);
    s = current_sounding;
    wait_done(s, 3000, "zero covariance");
    for (int g = 0; g <= 3; g++)
      if (basis[g] !== identity_basis())
        fail($sformatf("bench: zero covariance left tone group %0d at %h", g, basis[g]));
    check_counters("after the fixed cases");
  endtask

  // Aborts while the MAC array is idle

  // Reset the core alone with nothing in flight, and start the next case from the identity basis
  task automatic reset_core_idle(input string what);
    assert_core_reset();
    wait_core(8);
    release_core_reset();
    wait_core(RESET_SETTLES + 4);
    check_status(0, 0, -1, what);
    check_counters(what);
    check_events(what);
    initialize_basis();
  endtask

  // Send tone groups 0 to 7 over the stored bases and check every beat, the counters and DONE
  task automatic checked_sounding(input logic [15:0] loading, input string what);
    int s;
    clear_events(4'b0011);
    configure(2'd0, 4'hF, 7, loading);
    arm(EXPECT_OKAY);
    s = current_sounding;
    push_tone_groups(s, 0, 7, 1'b0, 1'b0, 0);
    wait_done(s, 3000, what);
    check_events(what);
    check_counters(what);
    check_status(0, 0, -1, what);
  endtask

  // The array's clock is stopped when it holds no work, and an abort must still return every lane to its first
  // entry. A lane that kept its place from the last tone group would take the wrong entries or none at all.
  task automatic abort_idle_after(input int groups, input logic [15:0] loading);
    logic [1:0] response;
    int s;
    string what;
    if (groups == 1)
      what = "abort after 1 tone group";
    else
      what = $sformatf("abort after %0d tone groups", groups);
    note(what);

    // run the tone groups to the end
    configure(2'd0, 4'hF, groups - 1, 16'h0400);
    arm(EXPECT_OKAY);
    s = current_sounding;
    push_tone_groups(s, 0, groups - 1, 1'b0, 1'b0, 0);
    wait_done(s, 3000, what);
    check_events(what);

    // abort with nothing in flight
    command(CMD_ABORT, EXPECT_OKAY, response);
    wait_ctrl(4);
    check_events($sformatf("%s, nothing in flight", what));
    check_counters($sformatf("%s, nothing in flight", what));
    check_status(0, 0, -1, $sformatf("%s, nothing in flight", what));

    checked_sounding(loading, $sformatf("sounding after the %s", what));
  endtask

  task automatic run_abort_idle();
    logic [1:0] response;
    int s;
    int dropped;
    int skipped;
    watchdog_cycles = 30000;
    initialize_basis();
    write_register(ADDR_IRQ_ENABLE, 32'h0000_000F);

    // one, two and five tone groups since the core reset
    abort_idle_after(1, 16'h0400);
    reset_core_idle("core reset before two tone groups");
    abort_idle_after(2, 16'h0300);
    reset_core_idle("core reset before five tone groups");
    abort_idle_after(5, 16'h0600);

    // drop tone group 4 in the orthonormalizer once the array has finished it
    reset_core_idle("core reset before the late abort");
    note("late abort");
    configure(2'd0, 4'hF, 7, 16'h0400);
    arm(EXPECT_OKAY);
    s = current_sounding;
    push_tone_groups(s, 0, 4, 1'b0, 1'b0, 0);
    wait_sent(s, 4, 3000, "before the late abort");
    dropped = dropped_count;
    skipped = skipped_count;
    command(CMD_ABORT, EXPECT_OKAY, response);
    wait_for_event(EV_ENDED, 200, "late abort");
    wait_quiet(300, 2000);
    settle_closed("late abort");
    if (snd_sent[s] != 4 || dropped_count - dropped != 1 || skipped_count - skipped != 3)
      fail($sformatf("late abort: %0d sent, %0d dropped, %0d skipped, expected 4, 1 and 3", snd_sent[s],
                     dropped_count - dropped, skipped_count - skipped));
    check_events("late abort");
    check_status(0, 0, -1, "late abort");
    checked_sounding(16'h0500, "sounding after the late abort");

    // read every basis back as a seed
    checked_sounding(16'h0200, "sounding over the last write-backs");
  endtask

  // Aborts while the MAC array computes

  // The block takes one tone group every 64 core cycles at LANES = 3 when the stream allows, and fewer at more
  // lanes, so aborts at 64 consecutive core cycles of a stream that keeps it busy fall at least once on each
  // cycle of that period in every unit, the MAC array's last product of a tone group among them. An abort lands on a control edge, two core cycles apart,
  // so the even cycles come from a stream that starts on an even core cycle and the odd ones from one that
  // starts on an odd cycle. Each sounding after an abort checks what the abort left behind.
  localparam int ABORT_BUSY_GROUPS = 12;
  localparam longint ABORT_BUSY_FIRST = 400;

  task automatic abort_busy_at(input int parity, input longint offset);
    logic [1:0] response;
    longint start;
    int s;
    string what;
    what = $sformatf("abort %0d core cycles after the first record", ABORT_BUSY_FIRST + offset);
    configure(2'd0, 4'hF, ABORT_BUSY_GROUPS - 1, 16'h0400);
    arm(EXPECT_OKAY);
    s = current_sounding;
    align_stream(parity);
    push_tone_groups(s, 0, ABORT_BUSY_GROUPS - 1, 1'b0, 1'b0, 0);
    start = core_cycle + 1;
    while (core_cycle + 1 < start + ABORT_BUSY_FIRST + offset)
      @(posedge clk_core);
    command(CMD_ABORT, EXPECT_OKAY, response);
    wait_for_event(EV_ENDED, 200, what);
    wait_quiet(200, 2000);
    settle_closed(what);
    check_status(0, 0, -1, what);
  endtask

  task automatic run_abort_busy();
    watchdog_cycles = 200000;
    initialize_basis();
    write_register(ADDR_IRQ_ENABLE, 32'h0000_000F);
    for (int parity = 0; parity < 2; parity++)
      for (longint offset = 0; offset < 64; offset += 2)
        abort_busy_at(parity, offset + longint'(parity));
    check_counters("after the aborts");
    checked_sounding(16'h0300, "sounding after the aborts");
  endtask

  // A sounding over basis memories that were never initialized. The memories are taken to power up with every
  // byte equal to +basis_preload, which their simulation model must then do too. No sign-off run does this.
  task automatic run_uninitialized();
    logic [7:0] preload;
    int s;
    watchdog_cycles = 20000;
    if (!$value$plusargs("basis_preload=%h", preload)) begin
      fail("bench: this test needs +basis_preload");
      return;
    end
    for (int g = 0; g < 256; g++)
      basis[g] = {48{preload}};
    configure(2'd0, 4'hF, 3, 16'h8000);
    arm(EXPECT_OKAY);
    s = current_sounding;
    push_tone_groups(s, 0, 3, 1'b0, 1'b0, 0);
    wait_done(s, 3000, "sounding over uninitialized memories");
  endtask

  // Registers, commands, records outside the window, events and interrupt

  task automatic expect_slverr_write(input logic [11:0] address, input string what);
    logic [1:0] response;
    csr_write(address, 32'hFFFF_FFFF, 4'hF, response);
    if (response != SLVERR)
      fail($sformatf("write to %s answered %b, expected SLVERR", what, response));
  endtask

  task automatic expect_slverr_read(input logic [11:0] address, input string what);
    logic [1:0] response;
    logic [31:0] data;
    csr_read(address, data, response);
    if (response != SLVERR || data !== 32'b0)
      fail($sformatf("read of %s answered %b with %h, expected SLVERR and 0", what, response, data));
  endtask

  // A write whose address and data arrive in different control cycles, the other half after a gap
  task automatic split_write(input logic [11:0] address, input logic [31:0] data, input bit address_first,
                             input int gap, output logic [1:0] response);
    longint taken;
    int waited;
    if (address_first) begin
      csr_awaddr <= address;
      csr_awvalid <= 1'b1;
    end
    else begin
      csr_wdata <= data;
      csr_wstrb <= 4'hF;
      csr_wvalid <= 1'b1;
    end
    @(posedge ctrl_sample);
    while (!(address_first ? csr_awready === 1'b1 : csr_wready === 1'b1))
      @(posedge ctrl_sample);
    next_ctrl_cycle();
    csr_awvalid <= 1'b0;
    csr_wvalid <= 1'b0;
    repeat (gap) begin
      @(posedge ctrl_sample);
      if ((address_first ? csr_wready : csr_awready) !== 1'b1 || csr_bvalid !== 1'b0)
        fail($sformatf("write to %h with one half held: readies %b%b, bvalid %b", address, csr_awready,
                       csr_wready, csr_bvalid));
      next_ctrl_cycle();
    end
    if (address_first) begin
      csr_wdata <= data;
      csr_wstrb <= 4'hF;
      csr_wvalid <= 1'b1;
    end
    else begin
      csr_awaddr <= address;
      csr_awvalid <= 1'b1;
    end
    @(posedge ctrl_sample);
    while (!(address_first ? csr_wready === 1'b1 : csr_awready === 1'b1))
      @(posedge ctrl_sample);
    taken = ctrl_cycle;
    write_taken_cycle = core_cycle;
    next_ctrl_cycle();
    csr_awvalid <= 1'b0;
    csr_wvalid <= 1'b0;
    waited = 0;
    @(posedge ctrl_sample);
    while (csr_bvalid !== 1'b1 && waited < 64) begin
      @(posedge ctrl_sample);
      waited++;
    end
    if (waited >= 64)
      fail($sformatf("no write response from %h after a split write", address));
    else if (ctrl_cycle - taken != ((address == ADDR_COMMAND || address == ADDR_EVENT) ? 2 : 1))
      fail($sformatf("write response from %h after %0d control cycles from the second half", address,
                     ctrl_cycle - taken));
    response = csr_bresp;
    next_ctrl_cycle();
  endtask

  task automatic run_regs();
    logic [1:0] response;
    logic [31:0] data;
    logic [31:0] other;
    logic [1:0] other_response;
    int lanes;
    int contexts;
    int s;
    watchdog_cycles = 40000;

    // reset values
    read_register(ADDR_CAP, data);
    lanes = int'(data[3:0]);
    contexts = orthonormalizer_contexts(lanes);
    if (data[31:16] !== 16'h5043 || lanes < 3 || lanes > 6 || int'(data[7:4]) != contexts || data[15:8] !== 8'h00)
      fail($sformatf("CAP reads %h", data));
    expect_register(ADDR_CONFIG, 32'hFFFF_FFFF, CONFIG_RESET, "CONFIG reset value");
    expect_register(ADDR_LOADING, 32'hFFFF_FFFF, {16'b0, LOADING_RESET}, "LOADING reset value");
    expect_register(ADDR_COMMAND, 32'hFFFF_FFFF, 32'h0, "COMMAND reads");
    expect_register(ADDR_STATUS, 32'h0000_001F, 32'h0, "STATUS reset value");
    expect_register(ADDR_EVENT, 32'hFFFF_FFFF, 32'h0, "EVENT reset value");
    expect_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE reset value");
    check_counters("reset values");

    initialize_basis();

    // access types
    expect_slverr_write(ADDR_CAP, "CAP");
    expect_slverr_write(ADDR_STATUS, "STATUS");
    expect_slverr_write(ADDR_SENT, "SENT");
    expect_slverr_write(ADDR_SKIPPED, "SKIPPED");
    expect_slverr_write(ADDR_DROPPED, "DROPPED");
    expect_slverr_write(ADDR_STRAY, "STRAY");
    expect_slverr_write(ADDR_STORED, "STORED");
    expect_slverr_write(12'h01C, "an unmapped address");
    expect_slverr_write(12'h034, "an unmapped address");
    expect_slverr_read(12'h01C, "an unmapped address");
    expect_slverr_read(12'h034, "an unmapped address");
    expect_slverr_read(12'h800, "an unmapped address");
    expect_slverr_read(12'hFFC, "an unmapped address");
    read_register(ADDR_CAP, data);
    if (data[31:16] !== 16'h5043)
      fail("CAP changed by a write");
    check_counters("after writes to read-only registers");

    // read-write registers and byte strobes
    write_register(ADDR_CONFIG, 32'hFFFF_FFFF);
    expect_register(ADDR_CONFIG, 32'hFFFF_FFFF, 32'h0000_FFF3, "CONFIG all ones");
    csr_write(ADDR_CONFIG, 32'h1234_5A00, 4'b0010, response);
    update_register(ADDR_CONFIG, 32'h1234_5A00, 4'b0010);
    expect_register(ADDR_CONFIG, 32'hFFFF_FFFF, 32'h0000_5AF3, "CONFIG byte 1 alone");
    csr_write(ADDR_CONFIG, 32'h0000_0012, 4'b0001, response);
    update_register(ADDR_CONFIG, 32'h0000_0012, 4'b0001);
    expect_register(ADDR_CONFIG, 32'hFFFF_FFFF, 32'h0000_5A12, "CONFIG byte 0 alone");
    write_register(ADDR_LOADING, 32'hFFFF_FFFF);
    expect_register(ADDR_LOADING, 32'hFFFF_FFFF, 32'h0000_FFFF, "LOADING all ones");
    csr_write(ADDR_LOADING, 32'h0000_00A5, 4'b0001, response);
    update_register(ADDR_LOADING, 32'h0000_00A5, 4'b0001);
    expect_register(ADDR_LOADING, 32'hFFFF_FFFF, 32'h0000_FFA5, "LOADING byte 0 alone");
    csr_write(ADDR_LOADING, 32'h0000_3C5A, 4'b1110, response);
    if (response != OKAY)
      fail($sformatf("LOADING write without byte 0 answered %b", response));
    update_register(ADDR_LOADING, 32'h0000_3C5A, 4'b1110);
    expect_register(ADDR_LOADING, 32'hFFFF_FFFF, 32'h0000_3CA5, "LOADING byte 1 alone");
    write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFF0);
    expect_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE reserved bits");
    write_register(ADDR_IRQ_ENABLE, 32'h0000_000A);
    expect_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0000_000A, "IRQ_ENABLE");
    csr_write(ADDR_IRQ_ENABLE, 32'h0505_0505, 4'b1110, response);
    if (response != OKAY)
      fail($sformatf("IRQ_ENABLE write without byte 0 answered %b", response));
    update_register(ADDR_IRQ_ENABLE, 32'h0505_0505, 4'b1110);
    expect_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0000_000A, "IRQ_ENABLE with byte 0 not strobed");

    // response held while bready and rready are low
    csr_bready <= 1'b0;
    csr_awaddr <= ADDR_LOADING;
    csr_wdata <= 32'h0000_1357;
    csr_wstrb <= 4'hF;
    csr_awvalid <= 1'b1;
    csr_wvalid <= 1'b1;
    @(posedge ctrl_sample);
    while (!(csr_awready === 1'b1 && csr_wready === 1'b1))
      @(posedge ctrl_sample);
    next_ctrl_cycle();
    csr_awvalid <= 1'b0;
    csr_wvalid <= 1'b0;
    wait_ctrl(4);
    @(posedge ctrl_sample);
    if (csr_bvalid !== 1'b1)
      fail("write response not held while bready is low");
    next_ctrl_cycle();
    csr_bready <= 1'b1;
    @(posedge ctrl_sample);
    next_ctrl_cycle();
    update_register(ADDR_LOADING, 32'h0000_1357, 4'hF);
    csr_rready <= 1'b0;
    csr_araddr <= ADDR_LOADING;
    csr_arvalid <= 1'b1;
    @(posedge ctrl_sample);
    while (csr_arready !== 1'b1)
      @(posedge ctrl_sample);
    next_ctrl_cycle();
    csr_araddr <= ADDR_CONFIG;
    wait_ctrl(4);
    @(posedge ctrl_sample);
    if (csr_rvalid !== 1'b1 || csr_rdata !== 32'h0000_1357)
      fail("read response not held while rready is low");
    next_ctrl_cycle();
    csr_rready <= 1'b1;
    @(posedge ctrl_sample);
    while (csr_arready !== 1'b1)
      @(posedge ctrl_sample);
    next_ctrl_cycle();
    csr_arvalid <= 1'b0;
    @(posedge ctrl_sample);
    while (csr_rvalid !== 1'b1)
      @(posedge ctrl_sample);
    if (csr_rdata !== reg_config)
      fail($sformatf("read behind a held response returned %h", csr_rdata));
    next_ctrl_cycle();

    // read and write at once
    fork
      csr_read(ADDR_LOADING, data, response);
      csr_write(ADDR_LOADING, 32'h0000_2468, 4'hF, other_response);
    join
    if (response != OKAY || other_response != OKAY || (data !== 32'h0000_1357 && data !== 32'h0000_2468))
      fail($sformatf("read %h with a write at once", data));
    update_register(ADDR_LOADING, 32'h0000_2468, 4'hF);
    expect_register(ADDR_LOADING, 32'hFFFF_FFFF, 32'h0000_2468, "LOADING after read and write at once");

    // address and data in different cycles, each way round, and a refused command
    split_write(ADDR_LOADING, 32'h0000_0A5A, 1'b1, 3, response);
    if (response != OKAY)
      fail($sformatf("LOADING write with the address first answered %b", response));
    update_register(ADDR_LOADING, 32'h0000_0A5A, 4'hF);
    expect_register(ADDR_LOADING, 32'hFFFF_FFFF, 32'h0000_0A5A, "LOADING written with the address first");
    split_write(ADDR_CONFIG, 32'h0000_3C71, 1'b0, 2, response);
    if (response != OKAY)
      fail($sformatf("CONFIG write with the data first answered %b", response));
    update_register(ADDR_CONFIG, 32'h0000_3C71, 4'hF);
    expect_register(ADDR_CONFIG, 32'hFFFF_FFFF, reg_config, "CONFIG written with the data first");
    split_write(ADDR_COMMAND, 32'h0000_0007, 1'b0, 1, response);
    if (response != SLVERR)
      fail($sformatf("command 7 with the data first answered %b", response));
    split_write(12'h01C, 32'h0000_0001, 1'b1, 1, response);
    if (response != SLVERR)
      fail($sformatf("write to an unmapped address with the address first answered %b", response));

    // command codes and refusals
    for (int code = 0; code < 8; code++) begin
      if (code >= 1 && code <= 4)
        continue;
      command(3'(code), EXPECT_SLVERR, response);
    end
    command(CMD_INIT, EXPECT_OKAY, response);
    command(CMD_INIT, EXPECT_SLVERR, response);
    command(CMD_ARM, EXPECT_SLVERR, response);
    wait_for_event(EV_INIT_DONE, 3000, "initialization");
    check_status(0, 0, -1, "after initialization");
    command(CMD_CLOSE, EXPECT_OKAY, response);
    command(CMD_ABORT, EXPECT_OKAY, response);
    wait_ctrl(8);
    check_events("close and abort with nothing alive");
    check_counters("close and abort with nothing alive");

    // records with no sounding armed: segment 0 is the armed segment after reset
    push_beat(1'b1, make_record(2'd0, 2'd1, 3, random_payload()));
    push_beat(1'b1, make_record(2'd1, 2'd1, 3, random_payload()));
    push_beat(1'b1, make_record(2'd0, 2'd2, 200, random_payload()));
    push_beat(1'b1, make_record(2'd3, 2'd0, 0, random_payload()));
    wait_feedback_sent();
    wait_ctrl(8);
    check_counters("records with no sounding armed");
    check_events("records with no sounding armed");

    // two users out of four, records outside the window
    configure(2'd1, 4'b0101, 31, 16'h0010);
    arm(EXPECT_OKAY);
    s = current_sounding;
    check_status(1, 1, 0, "armed");
    arm(EXPECT_SLVERR);
    command(CMD_INIT, EXPECT_SLVERR, response);
    push_tone_groups(s, 0, 31, 1'b1, 1'b1, 20);
    for (int g = 32; g < 40; g++)
      push_record(s, 0, g);
    wait_done(s, 4000, "two users");
    push_record(s, 0, 5);
    push_record(s, 2, 31);
    push_record(s, 1, 0);
    wait_feedback_sent();
    wait_ctrl(8);
    check_counters("records outside the window");
    check_events("records outside the window");

    // each enable alone
    for (int b = 0; b < 4; b++) begin
      write_register(ADDR_IRQ_ENABLE, 32'(1 << b));
      wait_ctrl(IRQ_SETTLE + 2);
      expect_irq(event_known[b] & event_value[b], $sformatf("only enable %0d set", b));
    end
    write_register(ADDR_IRQ_ENABLE, 32'h0000_000F);

    // clear one event at a time
    clear_events(4'b0000);
    check_events("write of zero to EVENT");
    for (int b = 0; b < 4; b++) begin
      clear_events(4'(1 << b));
      wait_ctrl(IRQ_SETTLE + 2);
      check_events($sformatf("after clearing bit %0d", b));
    end
    expect_irq(1'b0, "every event cleared");

    // ENDED from a close while starting, INIT_DONE from a new initialization
    configure(2'd1, 4'hF, 15, 16'h0100);
    arm(EXPECT_OKAY);
    s = current_sounding;
    push_tone_groups(s, 0, 3, 1'b0, 1'b1, 0);
    wait_sent(s, 4, 2000, "before the close");
    wait_core(200);
    command(CMD_CLOSE, EXPECT_OKAY, response);
    settle_closed("close while starting");
    check_events("after the close");
    command(CMD_INIT, EXPECT_OKAY, response);
    wait_for_event(EV_INIT_DONE, 3000, "initialization after the close");
    wait_ctrl(IRQ_SETTLE + 2);
    expect_irq(1'b1, "events set and enabled");
    check_counters("end of the register test");
  endtask

  // Run selection
  initial begin
    errors = 0;
    core_cycle = 0;
    ctrl_cycle = 0;
    watchdog_cycles = 200000;
    checks_on = 1'b0;
    rng = 64'h5043_2545_F491_4F6D;
    write_taken_cycle = 0;
    core_assert_cycle = -100;
    core_release_cycle = -100;
    ctrl_assert_cycle = -100;
    ctrl_release_cycle = -100;
    reg_config = CONFIG_RESET;
    reg_loading = LOADING_RESET;
    reg_irq_enable = 4'h0;
    event_known = 4'hF;
    event_value = 4'h0;
    event_change_ctrl = 0;
    for (int b = 0; b < 4; b++)
      event_change_core[b] = 0;
    sent_count = 0;
    stored_count = 0;
    stray_count = 0;
    skipped_count = 0;
    dropped_count = 0;
    sounding_count = 0;
    current_sounding = -1;
    armed_segment = 2'd0;
    command_in_flight = 1'b0;
    for (int g = 0; g < 256; g++) begin
      basis[g] = '0;
      basis_alternative[g] = '0;
      basis_ambiguous[g] = 1'b0;
      basis_bounded[g] = 1'b0;
    end
    partial_bounded = 1'b0;
    partial_seen = '0;
    bounded_count = 0;
    worst_orthonormality = 0;
    largest_norm = 0;
    init_taken_cycle = -1000000;
    lanes = 0;
    timed_active = 1'b0;
    timed_sounding = 0;
    timed_group = 0;
    timed_ready_cycle = 0;
    timed_count = 0;
    partial_active = 1'b0;
    partial_sounding = 0;
    partial_tone_group = 0;
    partial_beat = 0;
    partial_data = '0;
    partial_alternative = '0;
    partial_has_alternative = 1'b0;
    beats_accepted = 0;
    last_beat_cycle = 0;
    filler_on = 1'b0;
    filler_segments = 4'b0;
    filler_percent = 0;
    fb_previous_valid = 1'b0;
    fb_previous_data = '0;
    ready_percent = 100;
    res_previous_valid = 1'b0;
    res_previous_ready = 1'b0;
    res_previous_data = '0;
    res_previous_user = '0;
    res_previous_last = 1'b0;
    writes_outstanding = 0;
    reads_outstanding = 0;
    address_pending = 1'b0;
    data_pending = 1'b0;
    csr_previous_bvalid = 1'b0;
    csr_previous_bready = 1'b0;
    csr_previous_bresp = 2'b0;
    csr_previous_rvalid = 1'b0;
    csr_previous_rready = 1'b0;
    csr_previous_rdata = '0;
    csr_previous_rresp = 2'b0;

    rst_core_n = 1'b0;
    rst_ctrl_n = 1'b0;
    fb_in_valid = 1'b0;
    fb_in_data = '0;
    res_tready = 1'b1;
    csr_awvalid = 1'b0;
    csr_awaddr = '0;
    csr_wvalid = 1'b0;
    csr_wdata = '0;
    csr_wstrb = '0;
    csr_bready = 1'b1;
    csr_arvalid = 1'b0;
    csr_araddr = '0;
    csr_rready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    write_requests = 0;
    writes_done = 0;
    read_requests = 0;
    reads_done = 0;
    write_address = '0;
    write_value = '0;
    write_strobes = '0;
    write_answer = '0;
    read_address = '0;
    read_value = '0;
    read_answer = '0;
    fork
      write_server();
      read_server();
    join_none

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      rng = rng ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    start_run();
    case (test)
      "workload": run_workload(0);
      "workload_odd": run_workload(1);
      "reset_core": run_reset_core();
      "reset_ctrl": run_reset_ctrl();
      "dr1": run_dr1();
      "dr2": run_dr2();
      "dr3": run_dr3();
      "dr7": run_dr7();
      "dr13": run_dr13();
      "abort_idle": run_abort_idle();
      "abort_busy": run_abort_busy();
      "regs": run_regs();
      "uninitialized": run_uninitialized();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
