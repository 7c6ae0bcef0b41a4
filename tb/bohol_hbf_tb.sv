`timescale 1ns/1ps

// Self-checking top-level testbench of bohol_hbf.
// Sources on every port run as processes on their own clocks, and each accepted RE pair,
// weight beat and returned sample goes into a model of the weight buffers, the RE framing
// and the delay lines. Every modulator output and lane sample is then compared with values
// computed from the specification formulas in bohol_hbf_ref_pkg. The +test plusarg picks the
// run. The three reset runs hold a second scenario each, which starts from a reset of every
// domain. The last line says BENCH PASS or BENCH FAIL.
module bohol_hbf_tb;

  import bohol_hbf_ref_pkg::*;

  // Must equal the TAPS of the four hbf_subarray instances
  parameter int TAPS = 4;

  localparam int LANES = 4;
  localparam int PAIRS = 3168;
  localparam int GROUPS = 132;
  localparam int BEATS = 396;
  localparam int SYMBOL = 4384;
  localparam real DFE_PERIOD = 2.0345;
  localparam real REG_PERIOD = 20.0;
  localparam logic [31:0] ID_VALUE = 32'h48424601;
  localparam int HISTORY = 65536;
  localparam int SYMBOLS = 4096;
  localparam int JOBS = 1024;
  localparam real WATCHDOG_NS = 300000.0;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_LATENCY = 16'h0003;
  localparam logic [15:0] ADDR_WEIGHT_STATE = 16'h0004;
  localparam logic [7:0] OFFSET_DELAY = 8'h00;
  localparam logic [7:0] OFFSET_DELAY_STEP = 8'h01;
  localparam logic [7:0] OFFSET_PHASE = 8'h02;
  localparam logic [7:0] OFFSET_PHASE_STEP = 8'h03;
  localparam logic [7:0] OFFSET_STATUS = 8'h04;

  string test_name;
  int unsigned seed;
  int errors;
  int checks_on;

  // Clocks

  real core_period;
  logic core_clk;
  logic reg_clk;
  logic dfe_clk [LANES];

  initial begin
    core_period = 1.0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    core_clk = 0;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    reg_clk = 0;
    forever begin
      #(REG_PERIOD / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  function automatic real dfe_offset(int lane);
    case (lane)
      0: return 0.137;
      1: return 0.71;
      2: return 1.29;
      default: return 1.83;
    endcase
  endfunction

  // Half periods alternate 1.017/1.018 ns so that two cycles take exactly 4.069 ns at 1 ps resolution
  for (genvar lane = 0; lane < LANES; lane++) begin : dfe_clocks
    initial begin
      dfe_clk[lane] = 0;
      #(dfe_offset(lane));
      forever begin
        dfe_clk[lane] = 1;
        #1.017;
        dfe_clk[lane] = 0;
        #1.017;
        dfe_clk[lane] = 1;
        #1.017;
        dfe_clk[lane] = 0;
        #1.018;
      end
    end
  end

  // Design ports

  logic core_rst_n;
  logic reg_rst_n;
  logic dfe_rst_n [LANES];

  logic [63:0] fh_data;
  logic fh_first;
  logic fh_slot;
  logic fh_valid;
  logic fh_ready;
  logic [63:0] wt_data;
  logic wt_first;
  logic wt_valid;
  logic wt_ready;
  logic sym_strobe;

  logic [43:0] re_data [LANES];
  logic re_first [LANES];
  logic re_valid [LANES];
  logic re_ready [LANES];
  logic [31:0] smp_data [LANES];
  logic smp_first [LANES];
  logic smp_valid [LANES];
  logic smp_ready [LANES];
  logic [33:0] lane_data [LANES];
  logic lane_valid [LANES];

  logic csr_req;
  logic csr_write;
  logic [15:0] csr_addr;
  logic [31:0] csr_wdata;
  logic csr_ack;
  logic [31:0] csr_rdata;

  logic scan_en;
  logic [22:0] scan_in;
  logic [22:0] scan_out;

  bohol_hbf dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .dfe_clk0       (dfe_clk[0]),
    .dfe_clk1       (dfe_clk[1]),
    .dfe_clk2       (dfe_clk[2]),
    .dfe_clk3       (dfe_clk[3]),
    .dfe_rst_n0     (dfe_rst_n[0]),
    .dfe_rst_n1     (dfe_rst_n[1]),
    .dfe_rst_n2     (dfe_rst_n[2]),
    .dfe_rst_n3     (dfe_rst_n[3]),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .fh_data        (fh_data),
    .fh_first       (fh_first),
    .fh_slot        (fh_slot),
    .fh_valid       (fh_valid),
    .fh_ready       (fh_ready),
    .wt_data        (wt_data),
    .wt_first       (wt_first),
    .wt_valid       (wt_valid),
    .wt_ready       (wt_ready),
    .sym_strobe     (sym_strobe),
    .mod0_re_data   (re_data[0]),
    .mod0_re_first  (re_first[0]),
    .mod0_re_valid  (re_valid[0]),
    .mod0_re_ready  (re_ready[0]),
    .mod0_smp_data  (smp_data[0]),
    .mod0_smp_first (smp_first[0]),
    .mod0_smp_valid (smp_valid[0]),
    .mod0_smp_ready (smp_ready[0]),
    .mod1_re_data   (re_data[1]),
    .mod1_re_first  (re_first[1]),
    .mod1_re_valid  (re_valid[1]),
    .mod1_re_ready  (re_ready[1]),
    .mod1_smp_data  (smp_data[1]),
    .mod1_smp_first (smp_first[1]),
    .mod1_smp_valid (smp_valid[1]),
    .mod1_smp_ready (smp_ready[1]),
    .mod2_re_data   (re_data[2]),
    .mod2_re_first  (re_first[2]),
    .mod2_re_valid  (re_valid[2]),
    .mod2_re_ready  (re_ready[2]),
    .mod2_smp_data  (smp_data[2]),
    .mod2_smp_first (smp_first[2]),
    .mod2_smp_valid (smp_valid[2]),
    .mod2_smp_ready (smp_ready[2]),
    .mod3_re_data   (re_data[3]),
    .mod3_re_first  (re_first[3]),
    .mod3_re_valid  (re_valid[3]),
    .mod3_re_ready  (re_ready[3]),
    .mod3_smp_data  (smp_data[3]),
    .mod3_smp_first (smp_first[3]),
    .mod3_smp_valid (smp_valid[3]),
    .mod3_smp_ready (smp_ready[3]),
    .lane0_data     (lane_data[0]),
    .lane0_valid    (lane_valid[0]),
    .lane1_data     (lane_data[1]),
    .lane1_valid    (lane_valid[1]),
    .lane2_data     (lane_data[2]),
    .lane2_valid    (lane_valid[2]),
    .lane3_data     (lane_data[3]),
    .lane3_valid    (lane_valid[3]),
    .csr_req        (csr_req),
    .csr_write      (csr_write),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (csr_ack),
    .csr_rdata      (csr_rdata),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.3f ns: %s", $realtime, message);
    if (errors == 40)
      $display("ERROR further errors not printed");
  endfunction

  function automatic string hex44(logic [43:0] value);
    return $sformatf("I %0d Q %0d", signed_field(longint'(value[21:0]), 22),
                     signed_field(longint'(value[43:22]), 22));
  endfunction

  function automatic string hex34(logic [33:0] value);
    return $sformatf("I %0d Q %0d", signed_field(longint'(value[16:0]), 17),
                     signed_field(longint'(value[33:17]), 17));
  endfunction

  // Reset edge counts, per domain, in rising edges since the port last changed. The core
  // counts run from the port's own edges as well, because a pulse shorter than a cycle is
  // never low at a clock edge and still resets the domain.

  int core_fall_edges;
  bit core_reset_acted;
  int core_high_edges;
  int reg_low_edges;
  int reg_high_edges;
  int dfe_low_edges [LANES];
  bit dfe_reset_acted [LANES];
  bit reg_reset_acted;
  int dfe_high_edges [LANES];
  longint cycle;

  // A domain counts as in reset from the 4th edge after its port falls up to the 4th edge
  // after it rises. Entry is at the 2nd edge, and the two spare edges allow for the
  // clock-to-output of the port flops.
  function automatic bit core_held();
    return core_fall_edges >= 4 && (!core_rst_n || core_high_edges <= 4);
  endfunction

  function automatic bit core_live();
    return core_rst_n && core_high_edges > 4;
  endfunction

  // Weight buffer model

  logic [191:0] weight_buffer [2][GROUPS];
  bit buffer_complete [2];
  int active_buffer;
  bit active_valid;
  bit filling;
  int fill_count;
  logic [2:0] expect_top_status;
  logic [1:0] expect_lane_status [LANES];
  int swap_count;
  int swap_miss_count;
  int slot_pairs;
  int coincident_swaps;

  function automatic logic [2:0] weight_state();
    return {buffer_complete[1 - active_buffer], active_valid, active_buffer[0]};
  endfunction

  function automatic void weights_reset();
    buffer_complete[0] = 0;
    buffer_complete[1] = 0;
    active_buffer = 0;
    active_valid = 0;
    filling = 0;
    fill_count = 0;
  endfunction

  function automatic void swap_check();
    slot_pairs++;
    if (buffer_complete[1 - active_buffer]) begin
      active_buffer = 1 - active_buffer;
      active_valid = 1;
      buffer_complete[1 - active_buffer] = 0;
      filling = 0;
      swap_count++;
    end else begin
      expect_top_status[2] = 1;
      swap_miss_count++;
    end
  endfunction

  function automatic void weight_beat(logic [63:0] data, logic first);
    int target;
    target = 1 - active_buffer;
    if (first) begin
      if (filling && fill_count < BEATS)
        expect_top_status[1] = 1;
      filling = 1;
      fill_count = 0;
      buffer_complete[target] = 0;
    end else if (!filling) begin
      return;
    end else if (fill_count == BEATS) begin
      expect_top_status[1] = 1;
      buffer_complete[target] = 0;
      filling = 0;
      return;
    end
    weight_buffer[target][fill_count / 3][64 * (fill_count % 3) +: 64] = data;
    fill_count++;
    if (fill_count == BEATS)
      buffer_complete[target] = 1;
  endfunction

  // RE stream model

  typedef struct {
    logic [43:0] data;
    logic first;
    longint accepted;
  } re_expect_t;

  re_expect_t re_expect [LANES][$];
  bit re_discard;
  bit re_seen_first;
  int re_count;
  longint re_outputs [LANES];
  longint re_saturated;
  int latency_max;
  int latency_exact;

  function automatic logic [47:0] lane_weights(int group, int lane);
    if (!active_valid)
      return '0;
    return weight_buffer[active_buffer][group][48 * lane +: 48];
  endfunction

  function automatic void re_accept(logic [63:0] data, logic first, logic slot, longint accepted);
    re_expect_t entry;
    int group;
    if (first) begin
      if (re_seen_first && re_count != PAIRS)
        expect_top_status[0] = 1;
      re_seen_first = 1;
      re_discard = 0;
      re_count = 0;
      if (slot)
        swap_check();
    end
    if (re_discard)
      return;
    if (re_count >= PAIRS) begin
      re_count++;
      return;
    end

    group = re_count / 24;
    for (int lane = 0; lane < LANES; lane++) begin
      entry.data = weighted_sum(data, lane_weights(group, lane));
      entry.first = first;
      entry.accepted = accepted;
      if (entry.data[21:0] == 22'h1fffff || entry.data[21:0] == 22'h200000)
        re_saturated++;
      if (entry.data[43:22] == 22'h1fffff || entry.data[43:22] == 22'h200000)
        re_saturated++;
      re_expect[lane].push_back(entry);
    end
    re_count++;
  endfunction

  // Fronthaul source

  typedef struct {
    int pairs;
    bit first;
    bit slot;
  } re_symbol_t;

  re_symbol_t re_plan [$];
  int re_mode;
  bit fh_enable;
  bit fh_busy;
  int fh_position;
  re_symbol_t fh_symbol;
  logic [63:0] fh_next_data;
  longint fh_accepted;
  bit fh_accept_last;
  bit re_window;
  longint re_window_first;
  longint re_window_last;
  longint re_window_count;

  function automatic logic [15:0] full_scale();
    return ($urandom % 2) ? 16'h7fff : 16'h8000;
  endfunction

  function automatic logic [63:0] make_pair();
    case (re_mode)
      1: return {full_scale(), full_scale(), full_scale(), full_scale()};
      2: return {4{16'h8000}};
      default: return {$urandom, $urandom};
    endcase
  endfunction

  function automatic void fh_advance();
    if (fh_busy && fh_position + 1 < fh_symbol.pairs) begin
      fh_position++;
    end else if (re_plan.size() > 0) begin
      fh_symbol = re_plan.pop_front();
      fh_position = 0;
      fh_busy = 1;
    end else begin
      fh_busy = 0;
    end
    fh_next_data = make_pair();
  endfunction

  function automatic bit fh_idle();
    return !fh_busy && re_plan.size() == 0;
  endfunction

  // Weight source

  typedef struct {
    logic [63:0] data;
    logic first;
  } beat_t;

  beat_t wt_queue [$];
  bit wt_enable;
  bit wt_enable_after_reset;
  longint beats_taken;
  int weight_mode;

  function automatic logic [11:0] weight_component();
    if (weight_mode == 1)
      return 12'h800;
    return 12'($urandom);
  endfunction

  // Pushes one set; beats gives its length and with_first its wt_first mark
  function automatic void push_weight_set(int beats, bit with_first);
    beat_t beat;
    logic [191:0] word;
    for (int index = 0; index < beats; index++) begin
      if (index % 3 == 0) begin
        for (int part = 0; part < 16; part++)
          word[12 * part +: 12] = weight_component();
      end
      beat.data = word[64 * (index % 3) +: 64];
      beat.first = with_first && index == 0;
      wt_queue.push_back(beat);
    end
  endfunction

  // Sample sources, one per modulator

  int sample_plan [LANES][$];
  int sample_length [LANES];
  int sample_mode;
  bit smp_enable [LANES];
  // A modulator stops after the first sample of this symbol
  int pause_symbol [LANES] = '{-1, -1, -1, -1};
  bit smp_gaps;
  bit smp_waiting [LANES];
  int smp_symbol [LANES];
  int smp_position [LANES];
  int smp_length [LANES];
  logic [31:0] smp_next_data [LANES];
  bit smp_keep [LANES];
  int first_kept_symbol [LANES];
  logic [31:0] history [LANES][HISTORY];
  int history_count [LANES];
  int kept_base [LANES];
  int symbol_start [LANES][SYMBOLS];
  int symbol_length [LANES][SYMBOLS];
  bit symbol_stored [LANES][SYMBOLS];

  function automatic logic [15:0] random_component();
    return 16'($signed(16'($urandom)) >>> 1);
  endfunction

  function automatic logic [15:0] nonzero_component();
    logic [15:0] value;
    value = random_component();
    return value == '0 ? 16'd1 : value;
  endfunction

  function automatic logic [31:0] make_sample();
    logic [15:0] value;
    case (sample_mode)
      1: begin
        value = full_scale();
        return {value, value};
      end
      2: return {nonzero_component(), nonzero_component()};
      3: return '0;
      default: return {random_component(), random_component()};
    endcase
  endfunction

  function automatic void smp_advance(int lane);
    smp_position[lane]++;
    if (smp_position[lane] >= smp_length[lane]) begin
      smp_symbol[lane]++;
      smp_position[lane] = 0;
      if (sample_plan[lane].size() > 0)
        smp_length[lane] = sample_plan[lane].pop_front();
      else
        smp_length[lane] = sample_length[lane];
      if (smp_symbol[lane] < SYMBOLS)
        symbol_length[lane][smp_symbol[lane]] = smp_length[lane];
    end
    smp_next_data[lane] = make_sample();
  endfunction

  function automatic void smp_accept(int lane);
    logic first;
    first = smp_position[lane] == 0;
    if (first && smp_symbol[lane] == pause_symbol[lane])
      smp_enable[lane] = 0;
    if (first && !smp_keep[lane] && core_live()) begin
      smp_keep[lane] = 1;
      first_kept_symbol[lane] = smp_symbol[lane];
      kept_base[lane] = history_count[lane];
    end
    if (smp_keep[lane]) begin
      if (history_count[lane] >= HISTORY) begin
        fail("sample history full, test too long");
      end else begin
        if (first && smp_symbol[lane] < SYMBOLS) begin
          symbol_start[lane][smp_symbol[lane]] = history_count[lane];
          symbol_stored[lane][smp_symbol[lane]] = 1;
        end
        history[lane][history_count[lane]] = smp_next_data[lane];
        history_count[lane]++;
      end
    end
    smp_advance(lane);
  endfunction

  // Paced sample return: sample k of the run is due pace_origin + k lane periods, and a source
  // that is held off keeps that schedule, so the samples due and not taken measure the hold-off
  bit smp_paced;
  real pace_origin;
  longint pace_limit;
  longint pace_taken [LANES];
  bit backlog_on [LANES];
  longint backlog_max [LANES];

  function automatic longint pace_due(real at_time);
    longint due;
    if (at_time < pace_origin)
      return 0;
    due = longint'($floor((at_time - pace_origin) / DFE_PERIOD)) + 1;
    return due > pace_limit ? pace_limit : due;
  endfunction

  // Time of the core_clk edge that counts cycle at_cycle
  function automatic real edge_time(longint at_cycle);
    return (real'(at_cycle) - 0.5) * core_period;
  endfunction

  function automatic void pace_start(real origin, longint limit);
    pace_origin = origin;
    pace_limit = limit;
    for (int lane = 0; lane < LANES; lane++)
      pace_taken[lane] = 0;
  endfunction

  // Registers and release model

  typedef struct {
    longint delay;
    longint delay_step;
    longint phase;
    longint phase_step;
  } beam_t;

  beam_t shadow [LANES];
  beam_t working [LANES];
  bit expect_commit;
  int release_latency;
  int commits_applied;

  typedef struct {
    int symbol;
    beam_t beam;
    longint released;
    int release_number;
  } job_t;

  job_t jobs [LANES][JOBS];
  int job_count [LANES];
  int last_job_symbol [LANES];
  int releases;
  int no_start_count;
  bit count_running;
  longint count_end;
  longint release_pipe [$];
  longint strobe_queue [$];
  real release_time [JOBS];

  function automatic void registers_reset();
    for (int lane = 0; lane < LANES; lane++) begin
      shadow[lane] = '{0, 0, 0, 0};
      working[lane] = '{0, 0, 0, 0};
      expect_lane_status[lane] = '0;
    end
    expect_commit = 0;
    release_latency = 64;
    expect_top_status = '0;
  endfunction

  // The accumulator clamps that a symbol of length L will make
  function automatic bit symbol_clamps(beam_t beam, int length);
    longint delay;
    bit clamped;
    if (beam.delay > DELAY_MAX)
      return 1;
    delay = beam.delay;
    for (int n = 1; n < length; n++) begin
      delay = delay_step(delay, beam.delay_step, clamped);
      if (clamped)
        return 1;
    end
    return 0;
  endfunction

  function automatic int planned_length(int lane, int symbol);
    int ahead;
    if (symbol <= smp_symbol[lane])
      return symbol_length[lane][symbol];
    ahead = symbol - smp_symbol[lane] - 1;
    if (ahead < sample_plan[lane].size())
      return sample_plan[lane][ahead];
    return sample_length[lane];
  endfunction

  function automatic void release_symbol();
    int candidate;
    releases++;
    if (releases < JOBS)
      release_time[releases] = $realtime;
    if (expect_commit) begin
      for (int lane = 0; lane < LANES; lane++)
        working[lane] = shadow[lane];
      expect_commit = 0;
      commits_applied++;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (job_count[lane] > 0)
        candidate = last_job_symbol[lane] + 1;
      else if (smp_keep[lane])
        candidate = first_kept_symbol[lane];
      else
        candidate = -1;
      // A release that finds the previous symbol still being read is held, and by the time it
      // acts the modulator has returned the next start, so only the first release can miss.
      if (candidate < 0 || candidate >= SYMBOLS || (job_count[lane] == 0 && !symbol_stored[lane][candidate])) begin
        expect_lane_status[lane][1] = 1;
        no_start_count++;
      end else if (job_count[lane] >= JOBS) begin
        fail("job list full, test too long");
      end else begin
        jobs[lane][job_count[lane]] = '{candidate, working[lane], cycle, releases};
        job_count[lane]++;
        last_job_symbol[lane] = candidate;
        if (symbol_clamps(working[lane], planned_length(lane, candidate)))
          expect_lane_status[lane][0] = 1;
      end
    end
    $display("release %0d at cycle %0d: lane 0 symbol %0d, %0d symbols released so far", releases, cycle,
             job_count[0] > 0 ? last_job_symbol[0] : -1, job_count[0]);
  endfunction

  // Lane checkers

  int lane_job [LANES];
  int lane_position [LANES];
  longint lane_delay [LANES];
  longint lane_phase [LANES];
  bit lane_wait_start [LANES];
  real lane_ignore_until [LANES];
  longint lane_checked [LANES];
  longint lane_zero_taps [LANES];
  longint lane_total [LANES];
  int lane_magnitude;
  bit lane_window [LANES];
  real lane_window_first [LANES];
  real lane_window_last [LANES];
  longint lane_window_count [LANES];

  // Expected word of output n of a symbol. A tap before the first sample stored since the last
  // core reset reads as zero, and early flags it. Returns 0 when a tap is not yet returned.
  function automatic bit expected_word(int lane, job_t job, int position, longint delay, longint phase,
                                       output logic [33:0] word, output bit early);
    longint offset;
    longint whole;
    logic [11:0] mu;
    int index;
    logic [31:0] window [0:7];
    early = 0;
    offset = longint'(position) * 65536 - delay;
    whole = offset >>> 16;
    mu = 12'(offset >> 4);
    for (int k = 0; k < 8; k++)
      window[k] = '0;
    for (int k = 0; k < TAPS; k++) begin
      index = symbol_start[lane][job.symbol] + int'(whole) + tap_offset(TAPS, k);
      if (index < kept_base[lane])
        early = 1;
      else if (index >= history_count[lane])
        return 0;
      else
        window[k] = history[lane][index];
    end
    word = lane_word(TAPS, window, mu, 24'(phase));
    return 1;
  endfunction

  // Expected word of output n of the lane's current symbol; returns 0 when it needs a sample
  // not yet returned
  function automatic bit lane_expected(int lane, output logic [33:0] word);
    job_t job;
    bit early;
    job = jobs[lane][lane_job[lane]];
    if (!expected_word(lane, job, lane_position[lane], lane_delay[lane], lane_phase[lane], word, early)) begin
      fail($sformatf("lane %0d output %0d of symbol %0d needs a sample not yet returned", lane,
                     lane_position[lane], job.symbol));
      return 0;
    end
    if (early)
      lane_zero_taps[lane]++;
    return 1;
  endfunction

  // Symbol starts on each lane, by release: the delay from the release, whether the lane had
  // been reset before, and whether it was the lane's first symbol after a reset
  real start_delay [LANES][JOBS];
  bit start_fresh [LANES][JOBS];
  bit start_restart [LANES][JOBS];
  int lane_resets [LANES];
  int lane_restart_first [LANES];

  function automatic longint clamped_delay(longint delay);
    return delay > DELAY_MAX ? DELAY_MAX : delay;
  endfunction

  // A lane reset flushes the FIFO, which stores again from the next symbol that the read side
  // begins. That is either the last one released, if the read side had not begun it yet, or a
  // later one, and the lane's first sample tells which.
  function automatic void restart_symbol(int lane, logic [33:0] data);
    job_t job;
    logic [33:0] word;
    bit early;
    for (int index = lane_restart_first[lane]; index < job_count[lane]; index++) begin
      job = jobs[lane][index];
      if (symbol_stored[lane][job.symbol]
          && expected_word(lane, job, 0, clamped_delay(job.beam.delay), job.beam.phase, word, early)
          && word === data) begin
        lane_job[lane] = index;
        $display("lane %0d restarts at %0.3f ns with the symbol of release %0d", lane, $realtime,
                 job.release_number);
        return;
      end
    end
  endfunction

  function automatic void lane_sample(int lane, logic [33:0] data);
    logic [33:0] expected;
    job_t job;
    bit clamped;
    bit restarting;
    longint magnitude;
    lane_total[lane]++;
    if (lane_window[lane]) begin
      if (lane_window_count[lane] == 0)
        lane_window_first[lane] = $realtime;
      lane_window_last[lane] = $realtime;
      lane_window_count[lane]++;
    end
    if (!checks_on || $realtime < lane_ignore_until[lane])
      return;
    restarting = lane_wait_start[lane];
    if (restarting) begin
      lane_wait_start[lane] = 0;
      backlog_on[lane] = 1;
      restart_symbol(lane, data);
    end
    if (lane_job[lane] >= job_count[lane]) begin
      fail($sformatf("lane %0d sample %s with no released symbol", lane, hex34(data)));
      return;
    end

    job = jobs[lane][lane_job[lane]];
    if (!symbol_stored[lane][job.symbol]) begin
      fail($sformatf("lane %0d output of symbol %0d before its first sample was returned", lane, job.symbol));
      return;
    end
    if (lane_position[lane] == 0) begin
      lane_delay[lane] = clamped_delay(job.beam.delay);
      lane_phase[lane] = job.beam.phase;
      if (job.release_number < JOBS) begin
        start_delay[lane][job.release_number] = $realtime - release_time[job.release_number];
        start_fresh[lane][job.release_number] = lane_resets[lane] == 0;
        start_restart[lane][job.release_number] = restarting;
      end
    end

    if (lane_expected(lane, expected)) begin
      lane_checked[lane]++;
      if (data !== expected)
        fail($sformatf("lane %0d symbol %0d output %0d: got %s, expected %s", lane, job.symbol,
                       lane_position[lane], hex34(data), hex34(expected)));
    end
    magnitude = signed_field(longint'(data[16:0]), 17);
    if (magnitude < 0)
      magnitude = -magnitude;
    if (magnitude > lane_magnitude)
      lane_magnitude = int'(magnitude);

    lane_delay[lane] = delay_step(lane_delay[lane], job.beam.delay_step, clamped);
    lane_phase[lane] = (lane_phase[lane] + job.beam.phase_step) & 24'hffffff;
    lane_position[lane]++;
    if (lane_position[lane] >= symbol_length[lane][job.symbol]) begin
      lane_position[lane] = 0;
      lane_job[lane]++;
    end
  endfunction

  // Restarts a lane checker at the next symbol that the lane starts, which restart_symbol picks
  function automatic void lane_restart(int lane, real ignore_ns);
    lane_job[lane] = job_count[lane];
    lane_restart_first[lane] = job_count[lane] > 0 ? job_count[lane] - 1 : 0;
    lane_position[lane] = 0;
    lane_wait_start[lane] = 1;
    lane_ignore_until[lane] = $realtime + ignore_ns;
  endfunction

  // Modulator RE sinks

  int ready_mode;
  longint stall_from [LANES];
  longint stall_to [LANES];
  longint last_ready_low;
  longint last_ready_stall;
  bit ready_low_before [LANES];
  bit re_head_seen [LANES];
  bit re_hold [LANES];
  logic [44:0] re_hold_value [LANES];

  function automatic bit ready_for_cycle(int lane, longint next_cycle);
    if (next_cycle >= stall_from[lane] && next_cycle < stall_to[lane])
      return 0;
    if (ready_mode == 1 && next_cycle % 8 == lane)
      return 0;
    if (ready_mode == 2 && $urandom % 4 == 0)
      return 0;
    return 1;
  endfunction

  function automatic void re_sink(int lane);
    re_expect_t head;
    int latency;
    if (re_hold[lane] && !(re_valid[lane] && {re_first[lane], re_data[lane]} == re_hold_value[lane]))
      fail($sformatf("mod%0d RE output changed while ready was low", lane));
    re_hold[lane] = 0;
    if (!re_valid[lane])
      return;
    if (re_expect[lane].size() == 0) begin
      fail($sformatf("mod%0d RE output %s with no accepted pair", lane, hex44(re_data[lane])));
      return;
    end

    head = re_expect[lane][0];
    if (!re_head_seen[lane]) begin
      re_head_seen[lane] = 1;
      latency = int'(cycle - 1 - head.accepted);
      if (latency > latency_max)
        latency_max = latency;
      if (latency < 8)
        fail($sformatf("mod%0d pair accepted at cycle %0d valid after %0d cycles, below 8",
                       lane, head.accepted, latency));
      if (last_ready_low < head.accepted - 24 && latency != 8)
        fail($sformatf("mod%0d pair accepted at cycle %0d valid after %0d cycles without contention, expected 8",
                       lane, head.accepted, latency));
      if (last_ready_stall < head.accepted - 24 && latency > 10)
        fail($sformatf("mod%0d pair accepted at cycle %0d valid after %0d cycles, above 10",
                       lane, head.accepted, latency));
      if (last_ready_low < head.accepted - 24)
        latency_exact++;
    end

    if (re_ready[lane]) begin
      if (re_data[lane] !== head.data || re_first[lane] !== head.first)
        fail($sformatf("mod%0d pair accepted at cycle %0d: got %s first %0d, expected %s first %0d",
                       lane, head.accepted, hex44(re_data[lane]), re_first[lane], hex44(head.data),
                       head.first));
      void'(re_expect[lane].pop_front());
      re_head_seen[lane] = 0;
      re_outputs[lane]++;
    end else begin
      re_hold[lane] = 1;
      re_hold_value[lane] = {re_first[lane], re_data[lane]};
    end
  endfunction

  // Core clock: models and checks on the rising edge, drive on the falling edge

  always @(posedge core_clk) begin
    bit fh_take;
    bit wt_take;
    bit any_low;
    bit any_stall;
    cycle++;
    if (core_rst_n) begin
      if (core_high_edges < 1000000)
        core_high_edges++;
    end else begin
      core_high_edges = 0;
    end
    if (core_fall_edges < 1000000)
      core_fall_edges++;

    // everything in flight is lost once the logic is in reset
    if (core_fall_edges == 3)
      core_reset_model();
    if (core_fall_edges == 4)
      core_reset_acted = 1;

    if (core_reset_acted && core_held()) begin
      if (fh_ready || wt_ready)
        fail($sformatf("fh_ready %0d wt_ready %0d during core reset", fh_ready, wt_ready));
      for (int lane = 0; lane < LANES; lane++) begin
        if (re_valid[lane] || smp_ready[lane])
          fail($sformatf("mod%0d_re_valid %0d mod%0d_smp_ready %0d during core reset", lane,
                         re_valid[lane], lane, smp_ready[lane]));
      end
    end

    fh_take = fh_valid && fh_ready;
    wt_take = wt_valid && wt_ready;
    if (checks_on && fh_accept_last && fh_ready)
      fail("fh_ready high in the cycle after an accepted pair");
    fh_accept_last = fh_take;

    // a swap comes before a beat of the same cycle
    if (fh_take) begin
      fh_accepted++;
      if (fh_first && fh_slot && wt_take && wt_first)
        coincident_swaps++;
      if (re_window) begin
        if (re_window_count == 0)
          re_window_first = cycle;
        re_window_last = cycle;
        re_window_count++;
      end
      re_accept(fh_data, fh_first, fh_slot, cycle);
      fh_advance();
    end
    if (wt_take) begin
      beats_taken++;
      weight_beat(wt_data, wt_first);
      void'(wt_queue.pop_front());
    end

    any_low = 0;
    any_stall = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!re_ready[lane]) begin
        any_low = 1;
        if (ready_low_before[lane])
          any_stall = 1;
      end
      ready_low_before[lane] = !re_ready[lane];
    end
    if (any_low)
      last_ready_low = cycle;
    if (any_stall)
      last_ready_stall = cycle;
    if (checks_on) begin
      for (int lane = 0; lane < LANES; lane++)
        re_sink(lane);
    end

    for (int lane = 0; lane < LANES; lane++) begin
      smp_waiting[lane] = smp_valid[lane] && !smp_ready[lane];
      if (smp_paced && backlog_on[lane] && core_live()
          && pace_due($realtime) - pace_taken[lane] > backlog_max[lane])
        backlog_max[lane] = pace_due($realtime) - pace_taken[lane];
      if (smp_valid[lane] && smp_ready[lane]) begin
        pace_taken[lane]++;
        smp_accept(lane);
      end
    end

    // release timing: count, then four cycles to the partitions
    if (core_live()) begin
      if (count_running && cycle == count_end) begin
        release_pipe.push_back(cycle + 4);
        count_running = 0;
      end
      if (sym_strobe) begin
        count_running = 1;
        count_end = cycle + release_latency;
      end
      if (release_pipe.size() > 0 && release_pipe[0] == cycle) begin
        void'(release_pipe.pop_front());
        release_symbol();
      end
    end
  end

  always @(negedge core_clk) begin
    if (wt_enable_after_reset && core_rst_n && core_high_edges == 4) begin
      wt_enable = 1;
      wt_enable_after_reset = 0;
    end
    if (!fh_busy && re_plan.size() > 0)
      fh_advance();
    fh_valid <= fh_enable && fh_busy;
    fh_data <= fh_next_data;
    fh_first <= fh_busy && fh_position == 0 && fh_symbol.first;
    fh_slot <= fh_busy && fh_position == 0 && fh_symbol.slot;

    wt_valid <= wt_enable && wt_queue.size() > 0;
    wt_data <= wt_queue.size() > 0 ? wt_queue[0].data : '0;
    wt_first <= wt_queue.size() > 0 ? wt_queue[0].first : 1'b0;

    // a slow modulator offers a sample in about one cycle of three, and never withdraws one
    // that waits for ready
    for (int lane = 0; lane < LANES; lane++) begin
      re_ready[lane] <= ready_for_cycle(lane, cycle + 1);
      if (smp_paced)
        smp_valid[lane] <= smp_enable[lane] && core_reset_acted
                           && pace_taken[lane] < pace_due($realtime + core_period / 2.0);
      else if (smp_gaps && !smp_waiting[lane])
        smp_valid[lane] <= smp_enable[lane] && core_reset_acted && $urandom % 3 == 0;
      else
        smp_valid[lane] <= smp_enable[lane] && core_reset_acted;
      smp_data[lane] <= smp_next_data[lane];
      smp_first[lane] <= smp_position[lane] == 0;
    end

    while (strobe_queue.size() > 0 && strobe_queue[0] < cycle + 1)
      void'(strobe_queue.pop_front());
    if (strobe_queue.size() > 0 && strobe_queue[0] == cycle + 1) begin
      sym_strobe <= 1;
      void'(strobe_queue.pop_front());
    end else begin
      sym_strobe <= 0;
    end
  end

  always @(negedge core_rst_n)
    core_fall_edges = 0;

  always @(posedge core_rst_n)
    core_high_edges = 0;

  function automatic void core_reset_model();
    weights_reset();
    registers_reset();
    re_discard = 1;
    re_seen_first = 0;
    re_count = 0;
    count_running = 0;
    release_pipe.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      re_expect[lane].delete();
      re_head_seen[lane] = 0;
      re_hold[lane] = 0;
      smp_keep[lane] = 0;
      job_count[lane] = 0;
      lane_restart(lane, 40.0);
    end
  endfunction

  // Lane clocks

  bit stale_watch;
  longint stale_total [LANES];
  longint stale_nonzero [LANES];
  string stale_first [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_monitors
    always @(posedge dfe_clk[lane]) begin
      if (dfe_rst_n[lane]) begin
        dfe_low_edges[lane] = 0;
        if (dfe_high_edges[lane] < 1000000)
          dfe_high_edges[lane]++;
      end else begin
        dfe_high_edges[lane] = 0;
        dfe_low_edges[lane]++;
      end
      if (dfe_low_edges[lane] == 4)
        dfe_reset_acted[lane] = 1;
      if (dfe_reset_acted[lane] && lane_valid[lane] && ((!dfe_rst_n[lane] && dfe_low_edges[lane] >= 4)
          || (dfe_rst_n[lane] && dfe_high_edges[lane] <= 4)))
        fail($sformatf("lane%0d_valid high during its reset", lane));
      if (stale_watch && lane_valid[lane]) begin
        stale_total[lane]++;
        if (lane_data[lane] !== '0) begin
          if (stale_nonzero[lane] == 0)
            stale_first[lane] = $sformatf("sample %0d after the reset, at %0.3f ns, %s", stale_total[lane] - 1,
                                          $realtime, hex34(lane_data[lane]));
          stale_nonzero[lane]++;
        end
      end
      // Outputs are judged only once the lane's reset has acted: before
      // that, the lane registers hold their power-up values.
      if (dfe_reset_acted[lane] && lane_valid[lane])
        lane_sample(lane, lane_data[lane]);
    end
  end

  // Register port

  int access_cycles_max;
  int access_cycles;

  always @(posedge reg_clk) begin
    if (reg_rst_n) begin
      reg_low_edges = 0;
      if (reg_high_edges < 1000000)
        reg_high_edges++;
    end else begin
      reg_high_edges = 0;
      reg_low_edges++;
    end
    if (reg_low_edges == 4)
      reg_reset_acted = 1;
    if (reg_reset_acted && csr_ack && ((!reg_rst_n && reg_low_edges >= 4) || (reg_rst_n && reg_high_edges <= 4)))
      fail("csr_ack high during register port reset");
  end

  task automatic csr_access(input bit write, input logic [15:0] address, input logic [31:0] value,
                            output logic [31:0] data, input bit aligned = 0);
    int waited;
    if (!aligned)
      @(negedge reg_clk);
    if (csr_ack)
      fail($sformatf("csr_ack high before request to 0x%04h", address));
    csr_write = write;
    csr_addr = address;
    csr_wdata = value;
    csr_req = 1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!csr_ack && waited < 200);
    if (!csr_ack)
      fail($sformatf("no csr_ack for access to 0x%04h", address));
    data = csr_rdata;
    access_cycles = waited;
    if (waited > access_cycles_max)
      access_cycles_max = waited;
    @(negedge reg_clk);
    csr_req = 0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (csr_ack && waited < 200);
    if (csr_ack)
      fail($sformatf("csr_ack stuck high after access to 0x%04h", address));
    if (write)
      register_written(address, value);
  endtask

  // Bench view of a completed write
  function automatic void register_written(logic [15:0] address, logic [31:0] value);
    int lane;
    if (address[15:8] == 8'h00) begin
      case (address[7:0])
        8'h01: if (value[0]) expect_commit = 1;
        8'h02: expect_top_status = expect_top_status & ~value[2:0];
        8'h03: release_latency = int'(value[15:0]);
        default: ;
      endcase
    end else if (address[15:8] >= 8'h01 && address[15:8] <= 8'h04) begin
      lane = int'(address[15:8]) - 1;
      case (address[7:0])
        OFFSET_DELAY: shadow[lane].delay = longint'(value[24:0]);
        OFFSET_DELAY_STEP: shadow[lane].delay_step = signed_field(longint'(value[16:0]), 17);
        OFFSET_PHASE: shadow[lane].phase = longint'(value[23:0]);
        OFFSET_PHASE_STEP: shadow[lane].phase_step = longint'(value[23:0]);
        OFFSET_STATUS: expect_lane_status[lane] = expect_lane_status[lane] & ~value[1:0];
        default: ;
      endcase
    end
  endfunction

  task automatic reg_write(logic [15:0] address, logic [31:0] value);
    logic [31:0] unused;
    csr_access(1, address, value, unused);
  endtask

  task automatic reg_check(logic [15:0] address, logic [31:0] expected, string name, bit aligned = 0);
    logic [31:0] data;
    csr_access(0, address, '0, data, aligned);
    if (data !== expected)
      fail($sformatf("%s (0x%04h) read 0x%08h, expected 0x%08h", name, address, data, expected));
  endtask

  function automatic logic [15:0] lane_address(int lane, logic [7:0] offset);
    return {8'(lane + 1), offset};
  endfunction

  task automatic write_beam(int lane, real delay, real delay_step, real phase_turns, longint phase_step);
    longint delay_value;
    longint step_value;
    longint phase_value;
    delay_value = longint'(delay * 65536.0);
    step_value = longint'(delay_step * 65536.0);
    phase_value = longint'(phase_turns * 16777216.0) & 24'hffffff;
    reg_write(lane_address(lane, OFFSET_DELAY), 32'(delay_value));
    reg_write(lane_address(lane, OFFSET_DELAY_STEP), 32'(step_value) & 32'h1ffff);
    reg_write(lane_address(lane, OFFSET_PHASE), 32'(phase_value));
    reg_write(lane_address(lane, OFFSET_PHASE_STEP), 32'(phase_step) & 32'hffffff);
  endtask

  task automatic check_top_status();
    reg_check(ADDR_STATUS, {29'b0, expect_top_status}, "STATUS");
  endtask

  task automatic check_lane_status(int lane);
    reg_check(lane_address(lane, OFFSET_STATUS), {30'b0, expect_lane_status[lane]},
              $sformatf("partition %0d STATUS", lane));
  endtask

  // Stimulus helpers

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target)
      @(posedge core_clk);
  endtask

  function automatic void push_re_symbol(int pairs, bit first, bit slot);
    re_plan.push_back('{pairs, first, slot});
  endfunction

  task automatic wait_fronthaul_idle();
    longint limit;
    limit = cycle + 40000;
    while (!fh_idle() && cycle < limit)
      @(posedge core_clk);
    if (!fh_idle())
      fail($sformatf("fronthaul stuck: %0d pairs accepted, fh_ready %0d", fh_accepted, fh_ready));
    @(posedge core_clk);
  endtask

  task automatic wait_weights_taken();
    longint limit;
    limit = cycle + 20000;
    while (wt_queue.size() > 0 && cycle < limit)
      @(posedge core_clk);
    if (wt_queue.size() > 0)
      fail($sformatf("weight stream stuck: %0d beats left, wt_valid %0d wt_ready %0d", wt_queue.size(),
                     wt_valid, wt_ready));
    @(posedge core_clk);
  endtask

  // Strobes for symbols of the given lengths, spaced at the lane rate, from cycle start
  function automatic longint schedule_strobes(longint start, int lengths [$]);
    real time_cycles;
    time_cycles = real'(start);
    foreach (lengths[index]) begin
      strobe_queue.push_back(longint'(time_cycles + 0.5));
      time_cycles += lengths[index] * DFE_PERIOD / core_period;
    end
    return longint'(time_cycles + 0.5);
  endfunction

  function automatic longint lane_cycles(int samples);
    return longint'(samples * DFE_PERIOD / core_period + 0.5);
  endfunction

  // The first length applies to the symbol on offer when none of it has been taken yet
  function automatic void set_sample_plan(int lengths [$], int tail);
    for (int lane = 0; lane < LANES; lane++) begin
      sample_plan[lane] = lengths;
      sample_length[lane] = tail;
      if (smp_position[lane] == 0 && sample_plan[lane].size() > 0) begin
        smp_length[lane] = sample_plan[lane].pop_front();
        symbol_length[lane][smp_symbol[lane]] = smp_length[lane];
      end
    end
  endfunction

  task automatic bring_up();
    core_rst_n = 0;
    reg_rst_n = 0;
    for (int lane = 0; lane < LANES; lane++)
      dfe_rst_n[lane] = 0;
    #200.3;
    // The design's own assertions count from here, once every domain's
    // reset has reached its registers. Before that, a start from random
    // register values is no fault.
    $asserton;
    core_rst_n = 1;
    #0.6;
    for (int lane = 0; lane < LANES; lane++) begin
      dfe_rst_n[lane] = 1;
      #0.9;
    end
    #1.1;
    reg_rst_n = 1;
    wait_cycles(8);
    checks_on = 1;
    repeat (5) @(posedge reg_clk);
  endtask

  // A run's second scenario starts from a reset of every domain. Each modulator drops the symbol
  // it was returning while the core is held, so that the scenario's first strobe finds every
  // source at the start of a symbol. The scenario's own bring_up then ends the reset.
  task automatic reset_for_scenario(string name);
    $display("%s: every domain reset at %0.3f ns", name, $realtime);
    core_rst_n = 0;
    reg_rst_n = 0;
    for (int lane = 0; lane < LANES; lane++)
      dfe_rst_n[lane] = 0;
    while (!core_held())
      @(posedge core_clk);
    @(negedge core_clk);
    for (int lane = 0; lane < LANES; lane++) begin
      if (smp_position[lane] > 0) begin
        smp_position[lane] = smp_length[lane] - 1;
        smp_advance(lane);
      end
    end
  endtask

  // Waits until every lane has produced every released symbol
  task automatic wait_lanes_done(real timeout_ns);
    real limit;
    bit done;
    limit = $realtime + timeout_ns;
    do begin
      #100;
      done = 1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_job[lane] < job_count[lane])
          done = 0;
      end
    end while (!done && $realtime < limit);
    if (!done) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_job[lane] < job_count[lane])
          fail($sformatf("lane %0d stopped at symbol job %0d of %0d, output %0d", lane,
                         lane_job[lane], job_count[lane], lane_position[lane]));
      end
    end
  endtask

  task automatic wait_outputs_done();
    int waited;
    bit done;
    wait_fronthaul_idle();
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
      done = 1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (re_expect[lane].size() > 0)
          done = 0;
      end
    end while (!done && waited < 2000);
    if (!done) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (re_expect[lane].size() > 0)
          fail($sformatf("mod%0d: %0d accepted pairs never delivered", lane, re_expect[lane].size()));
      end
    end
  endtask

  function automatic real re_interval();
    if (re_window_count < 2)
      return 0.0;
    return real'(re_window_last - re_window_first) / real'(re_window_count - 1);
  endfunction

  function automatic real lane_rate(int lane);
    if (lane_window_count[lane] < 2 || lane_window_last[lane] <= lane_window_first[lane])
      return 0.0;
    return real'(lane_window_count[lane] - 1) * 1000.0 / (lane_window_last[lane] - lane_window_first[lane]);
  endfunction

  function automatic void open_windows();
    re_window = 1;
    re_window_count = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_window[lane] = 1;
      lane_window_count[lane] = 0;
    end
  endfunction

  function automatic void close_windows();
    re_window = 0;
    for (int lane = 0; lane < LANES; lane++)
      lane_window[lane] = 0;
  endfunction

  // A rate check over the open window of each lane that ran through it
  function automatic void check_rates(string phase, bit lanes_too, int skip_lane);
    real interval;
    interval = re_interval();
    $display("%s: fronthaul %0d pairs, one every %0.4f cycles", phase, re_window_count, interval);
    if (re_window_count < 100)
      fail($sformatf("%s: fronthaul window holds %0d pairs", phase, re_window_count));
    else if (interval > 2.0001)
      fail($sformatf("%s: fronthaul took one pair every %0.4f cycles, expected 2", phase, interval));
    if (!lanes_too)
      return;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane != skip_lane) begin
        $display("%s: lane %0d %0d samples at %0.3f MS/s", phase, lane, lane_window_count[lane],
                 lane_rate(lane));
        if (lane_window_count[lane] < 100)
          fail($sformatf("%s: lane %0d window holds %0d samples", phase, lane, lane_window_count[lane]));
        else if (lane_rate(lane) < 491.5)
          fail($sformatf("%s: lane %0d at %0.3f MS/s", phase, lane, lane_rate(lane)));
      end
    end
  endfunction

  // Tests

  // Writes beam values A, B, C of the commit test: a different set per lane and per step
  task automatic write_beam_set(int set);
    for (int lane = 0; lane < LANES; lane++)
      write_beam(lane, 1.5 + 3.25 * lane + 0.125 * set, (set - 1) * (lane + 1) / 4096.0,
                 0.07 * (lane + 1) + 0.2 * set, 24'h00a3d7 * (set + 1) + 24'h011111 * lane);
  endtask

  task automatic commit();
    reg_write(ADDR_CTRL, 32'h1);
  endtask

  task automatic wait_releases(int count);
    while (releases < count)
      @(posedge core_clk);
    @(posedge core_clk);
  endtask

  // Fails when a register sequence that must fit between two releases did not
  function automatic void check_release_count(int count, string step);
    if (releases != count)
      fail($sformatf("%s finished after release %0d, planned before release %0d", step, releases,
                     count + 1));
  endfunction

  // A weight state that the test itself expects, then the register against it
  task automatic check_weight_state(logic [2:0] expected);
    if (weight_state() !== expected)
      fail($sformatf("bench weight model gives state %03b, test expects %03b", weight_state(), expected));
    reg_check(ADDR_WEIGHT_STATE, {29'b0, expected}, "WEIGHT_STATE");
  endtask

  task automatic check_lanes_ran(int symbols);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_job[lane] < symbols)
        fail($sformatf("lane %0d produced %0d symbols, expected %0d", lane, lane_job[lane], symbols));
      if (lane_checked[lane] == 0)
        fail($sformatf("lane %0d: no sample checked", lane));
    end
  endtask

  task automatic test_workload();
    int lengths [$];
    longint first_strobe;
    real lowest;
    real interval;
    lengths = '{SYMBOL, SYMBOL, SYMBOL, SYMBOL};
    set_sample_plan(lengths, SYMBOL);
    bring_up();
    push_weight_set(BEATS, 1);
    for (int lane = 0; lane < LANES; lane++)
      write_beam(lane, 2.25 + 3.5 * lane, (lane - 1.5) / 4096.0, 0.1 * lane, 24'h001234 * (lane + 1));
    commit();
    reg_check(ADDR_CTRL, 32'h1, "CTRL");
    wait_weights_taken();

    // five RE symbols, a slot every other one, each set sent after the previous swap
    push_re_symbol(PAIRS, 1, 1);
    push_re_symbol(PAIRS, 1, 0);
    push_re_symbol(PAIRS, 1, 1);
    push_re_symbol(PAIRS, 1, 0);
    push_re_symbol(PAIRS, 1, 1);
    fork
      begin
        while (slot_pairs < 1)
          @(posedge core_clk);
        push_weight_set(BEATS, 1);
        while (slot_pairs < 2)
          @(posedge core_clk);
        push_weight_set(BEATS, 1);
      end
    join_none

    first_strobe = cycle + 200;
    void'(schedule_strobes(first_strobe, lengths));
    wait_until(first_strobe + 2000);
    open_windows();
    wait_until(first_strobe + lane_cycles(4 * SYMBOL) - 1000);
    close_windows();
    reg_check(ADDR_CTRL, 32'h0, "CTRL");

    wait_outputs_done();
    wait_lanes_done(20000.0);
    check_top_status();
    reg_check(ADDR_WEIGHT_STATE, {29'b0, weight_state()}, "WEIGHT_STATE");
    for (int lane = 0; lane < LANES; lane++)
      check_lane_status(lane);
    check_lanes_ran(4);
    if (swap_count != 3)
      fail($sformatf("%0d swaps, expected 3", swap_count));
    for (int lane = 0; lane < LANES; lane++) begin
      if (re_outputs[lane] != 5 * PAIRS)
        fail($sformatf("mod%0d delivered %0d pairs, expected %0d", lane, re_outputs[lane], 5 * PAIRS));
    end

    check_rates("workload", 1, -1);
    interval = re_interval();
    lowest = lane_rate(0);
    for (int lane = 1; lane < LANES; lane++) begin
      if (lane_rate(lane) < lowest)
        lowest = lane_rate(lane);
    end
    $display("FIGURE re_interval_cycles %0.3f", interval);
    $display("FIGURE lane_msps %0.2f", lowest);
  endtask

  task automatic test_modulator_gaps();
    int lengths [$];
    longint first_strobe;
    longint stall_start;
    longint accepted_before;
    lengths = '{1024, 1024, 1024};
    set_sample_plan(lengths, 1024);
    bring_up();
    push_weight_set(BEATS, 1);

    // the delay climbs by 1/64 a sample, from below one sample to about 16 at the end of a symbol
    for (int lane = 0; lane < LANES; lane++)
      write_beam(lane, 0.25 * lane, 1.0 / 64.0, 0.1 * lane, 24'h0011aa * (lane + 1));
    commit();
    wait_weights_taken();
    first_strobe = cycle + 100;
    void'(schedule_strobes(first_strobe, lengths));

    // Slow sample return through the first symbol and into the second. The read side
    // then keeps waiting for the write side, at small delays for samples not yet stored
    // and at large ones for the next symbol's mark, and it must never read ahead of either.
    fork
      begin
        wait_until(first_strobe);
        smp_gaps = 1;
        wait_until(first_strobe + 3600);
        smp_gaps = 0;
      end
    join_none

    // modulator N low in cycles N mod 8, then a long stall on modulator 2
    ready_mode = 1;
    push_re_symbol(PAIRS, 1, 1);
    push_re_symbol(PAIRS + 2, 1, 0);
    push_re_symbol(PAIRS, 1, 0);
    while (fh_accepted < 200)
      @(posedge core_clk);
    open_windows();
    while (fh_accepted < 3000)
      @(posedge core_clk);
    close_windows();
    check_rates("one in eight ready gaps", 0, -1);
    $display("one in eight ready gaps: RE latency up to %0d cycles", latency_max);

    while (fh_accepted < 4000)
      @(posedge core_clk);
    stall_start = cycle + 10;
    stall_from[2] = stall_start;
    stall_to[2] = stall_start + 300;
    wait_until(stall_start + 40);
    accepted_before = fh_accepted;
    wait_until(stall_start + 300);
    if (fh_accepted != accepted_before)
      fail($sformatf("fronthaul took %0d pairs while modulator 2 was stalled", fh_accepted - accepted_before));

    // A short stall leaves a few pairs in each buffer, which moves the entry where the next
    // fill starts. A longer stall, a cycle later each round, then fills the buffer, so that
    // over the rounds the oldest pair of a full buffer sits in each of its entries.
    for (int round = 0; round < 14; round++) begin
      stall_start = cycle + 100;
      for (int lane = 0; lane < LANES; lane++) begin
        stall_from[lane] = stall_start;
        stall_to[lane] = stall_start + 6;
      end
      wait_until(stall_start + 100);
      for (int lane = 0; lane < LANES; lane++) begin
        stall_from[lane] = stall_start + 100 + round;
        stall_to[lane] = stall_start + 140 + round;
      end
      wait_until(stall_start + 140 + round);
    end

    wait_outputs_done();
    wait_lanes_done(10000.0);
    check_lanes_ran(3);
    if (expect_top_status != 3'b001)
      fail($sformatf("bench status model %03b, expected SYM_LEN_ERR alone", expect_top_status));
    check_top_status();
    reg_write(ADDR_STATUS, 32'h1);
    check_top_status();
    for (int lane = 0; lane < LANES; lane++) begin
      if (re_outputs[lane] != 3 * PAIRS)
        fail($sformatf("mod%0d delivered %0d pairs, expected %0d", lane, re_outputs[lane], 3 * PAIRS));
    end
  endtask

  task automatic send_re_symbol(int pairs, bit slot);
    $display("cycle %0d: RE symbol of %0d pairs, fh_slot %0d, weight state %03b", cycle, pairs, slot, weight_state());
    push_re_symbol(pairs, 1, slot);
    wait_outputs_done();
  endtask

  task automatic test_weights();
    int slots;
    bring_up();
    check_weight_state(3'b000);

    // no set yet: zero weights and a missed swap
    send_re_symbol(240, 1);
    if (expect_top_status != 3'b100)
      fail("bench status model should hold SWAP_MISS alone");
    check_top_status();
    reg_write(ADDR_STATUS, 32'h7);
    check_top_status();

    // a normal set
    push_weight_set(BEATS, 1);
    wait_weights_taken();
    check_weight_state(3'b100);
    send_re_symbol(PAIRS, 1);
    check_weight_state(3'b011);
    check_top_status();

    // short set, then a normal one that finds it unfinished
    push_weight_set(BEATS - 1, 1);
    wait_weights_taken();
    check_weight_state(3'b011);
    check_top_status();
    push_weight_set(BEATS, 1);
    wait_weights_taken();
    check_weight_state(3'b111);
    if (expect_top_status[1] != 1)
      fail("bench status model should hold WT_LEN_ERR");
    check_top_status();
    send_re_symbol(240, 1);
    check_weight_state(3'b010);

    // long set, dropped at its 397th beat
    push_weight_set(BEATS + 1, 1);
    wait_weights_taken();
    check_weight_state(3'b010);
    reg_write(ADDR_STATUS, 32'h7);
    push_weight_set(BEATS + 1, 1);
    wait_weights_taken();
    if (expect_top_status[1] != 1)
      fail("bench status model should hold WT_LEN_ERR after a long set");
    check_top_status();
    send_re_symbol(240, 1);
    check_weight_state(3'b010);

    // beats without wt_first are discarded
    push_weight_set(BEATS, 0);
    wait_weights_taken();
    check_weight_state(3'b010);
    send_re_symbol(240, 1);
    check_weight_state(3'b010);
    check_top_status();
    reg_write(ADDR_STATUS, 32'h7);
    check_top_status();

    // late set: its 396th beat comes after the slot pair
    push_weight_set(BEATS, 1);
    while (wt_queue.size() > 196)
      @(posedge core_clk);
    wt_enable = 0;
    slots = slot_pairs;
    push_re_symbol(240, 1, 1);
    while (slot_pairs == slots && !fh_idle())
      @(posedge core_clk);
    wt_enable = 1;
    wait_outputs_done();
    wait_weights_taken();
    check_weight_state(3'b110);
    if (expect_top_status[2] != 1)
      fail("bench status model should hold SWAP_MISS after a late set");
    check_top_status();

    // a symbol without fh_slot swaps nothing, and the newest set wins
    send_re_symbol(240, 0);
    check_weight_state(3'b110);
    push_weight_set(BEATS, 1);
    wait_weights_taken();
    check_weight_state(3'b110);
    send_re_symbol(240, 1);
    check_weight_state(3'b011);

    // a set whose first beat comes in the cycle of the swap fills the newly inactive buffer
    push_weight_set(BEATS, 1);
    wait_weights_taken();
    check_weight_state(3'b111);
    fh_enable = 0;
    wt_enable = 0;
    push_re_symbol(240, 1, 1);
    push_weight_set(BEATS, 1);
    wait_cycles(4);
    fh_enable = 1;
    wt_enable = 1;
    wait_outputs_done();
    wait_weights_taken();
    if (coincident_swaps != 1)
      fail($sformatf("%0d swaps coincided with a first beat, expected 1", coincident_swaps));
    check_weight_state(3'b110);
    send_re_symbol(240, 1);
    check_weight_state(3'b011);
    check_top_status();
    if (swap_count != 5)
      fail($sformatf("%0d swaps, expected 5", swap_count));
  endtask

  task automatic test_delay_range();
    int lengths [$];
    lengths = '{2048, 2048, 1024, 1024};
    set_sample_plan(lengths, 1024);
    bring_up();
    void'(schedule_strobes(cycle + 100, lengths));
    wait_releases(1);

    // reload above 480, step up to 480, step down to 0, and a lane that stays in range
    write_beam(0, 500.0, 0.0, 0.0, 0);
    write_beam(1, 470.0, 0.5, 0.25, 24'h000100);
    write_beam(2, 10.0, -0.25, 0.5, 24'hfff000);
    write_beam(3, 100.25, 3.0 / 65536.0, 0.75, 24'h123456);
    commit();
    reg_check(ADDR_CTRL, 32'h1, "CTRL");
    check_release_count(1, "range settings");
    wait_releases(2);
    for (int lane = 0; lane < LANES; lane++)
      write_beam(lane, 0.0, 0.0, 0.0, 0);
    commit();
    check_release_count(2, "in-range settings");
    wait_releases(3);
    wait_cycles(200);

    for (int lane = 0; lane < LANES; lane++) begin
      if (expect_lane_status[lane][0] != (lane < 3))
        fail($sformatf("bench model gives DLY_SAT %0d for partition %0d", expect_lane_status[lane][0], lane));
      check_lane_status(lane);
      check_lane_status(lane);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      reg_write(lane_address(lane, OFFSET_STATUS), 32'h1);
      check_lane_status(lane);
    end
    wait_lanes_done(10000.0);
    check_lanes_ran(4);
    for (int lane = 0; lane < LANES; lane++)
      check_lane_status(lane);
  endtask

  task automatic test_commit();
    int lengths [$];
    lengths = '{2048, 2048, 2048, 2048, 2048};
    set_sample_plan(lengths, 2048);
    bring_up();
    reg_check(ADDR_ID, ID_VALUE, "ID");
    reg_check(16'h0005, 32'h0, "unmapped top address");
    reg_check(16'h0105, 32'h0, "unmapped partition address");
    reg_check(16'h0500, 32'h0, "unmapped block");
    reg_check(16'hff03, 32'h0, "unmapped block");
    reg_write(16'h0005, 32'hffffffff);
    reg_write(16'h0500, 32'hffffffff);
    reg_check(16'h0005, 32'h0, "unmapped top address");
    reg_check(ADDR_ID, ID_VALUE, "ID");
    reg_write(ADDR_ID, 32'h0);
    reg_check(ADDR_ID, ID_VALUE, "ID");
    reg_check(ADDR_LATENCY, 32'd64, "RELEASE_LATENCY");
    reg_write(ADDR_LATENCY, 32'hffff0000 | 32'd100);
    reg_check(ADDR_LATENCY, 32'd100, "RELEASE_LATENCY");

    // field widths of the shadow registers
    for (int lane = 0; lane < LANES; lane++) begin
      reg_write(lane_address(lane, OFFSET_DELAY), 32'hffffffff);
      reg_write(lane_address(lane, OFFSET_DELAY_STEP), 32'hffffffff);
      reg_write(lane_address(lane, OFFSET_PHASE), 32'hffffffff);
      reg_write(lane_address(lane, OFFSET_PHASE_STEP), 32'hffffffff);
      reg_check(lane_address(lane, OFFSET_DELAY), 32'h01ffffff, "DELAY");
      reg_check(lane_address(lane, OFFSET_DELAY_STEP), 32'h0001ffff, "DELAY_STEP");
      reg_check(lane_address(lane, OFFSET_PHASE), 32'h00ffffff, "PHASE");
      reg_check(lane_address(lane, OFFSET_PHASE_STEP), 32'h00ffffff, "PHASE_STEP");
      reg_check(lane_address(lane, OFFSET_STATUS), 32'h0, "partition STATUS");
    end

    // set A applies at release 1 in every lane
    write_beam_set(0);
    commit();
    reg_check(ADDR_CTRL, 32'h1, "CTRL");
    void'(schedule_strobes(cycle + 100, lengths));
    wait_releases(1);
    reg_check(ADDR_CTRL, 32'h0, "CTRL");

    // set B without COMMIT stays in the shadow registers
    write_beam_set(1);
    reg_check(lane_address(3, OFFSET_DELAY), 32'(shadow[3].delay), "DELAY");
    reg_check(lane_address(2, OFFSET_PHASE_STEP), 32'(shadow[2].phase_step), "PHASE_STEP");
    check_release_count(1, "set B");
    wait_releases(2);

    // COMMIT applies B at release 3
    commit();
    reg_check(ADDR_CTRL, 32'h1, "CTRL");
    check_release_count(2, "commit of set B");
    wait_releases(3);
    reg_check(ADDR_CTRL, 32'h0, "CTRL");

    // writing 0 leaves COMMIT set
    write_beam_set(2);
    commit();
    reg_write(ADDR_CTRL, 32'h0);
    reg_check(ADDR_CTRL, 32'h1, "CTRL");
    check_release_count(3, "set C");
    wait_releases(4);
    reg_check(ADDR_CTRL, 32'h0, "CTRL");

    wait_lanes_done(10000.0);
    check_lanes_ran(5);
    if (commits_applied != 3)
      fail($sformatf("%0d commits applied, expected 3", commits_applied));
  endtask

  task automatic test_full_scale();
    int lengths [$];
    lengths = '{1024, 1024};
    set_sample_plan(lengths, 1024);
    sample_mode = 1;
    bring_up();
    weight_mode = 1;
    push_weight_set(BEATS, 1);
    wait_weights_taken();
    re_mode = 1;
    send_re_symbol(240, 1);
    send_re_symbol(240, 1);
    re_mode = 2;
    send_re_symbol(48, 0);
    $display("full scale: %0d saturated RE components", re_saturated);
    if (re_saturated == 0)
      fail("no RE output reached 22-bit saturation");

    // samples at full scale, I equal to Q, mu = 0.5 and a phase of -45 degrees
    for (int lane = 0; lane < LANES; lane++)
      write_beam(lane, 2.5 + lane, 0.0, 0.875, 0);
    commit();
    wait_cycles(600);
    void'(schedule_strobes(cycle + 10, lengths));
    wait_releases(2);
    wait_lanes_done(10000.0);
    check_lanes_ran(2);
    $display("full scale: largest lane I magnitude %0d", lane_magnitude);
  endtask

  task automatic test_core_reset();
    int lengths [$];
    longint base;
    longint reset_cycle;
    int released;
    int post_lengths [$];
    longint checked_before [LANES];
    lengths = '{1024, 1024, 1024, 1024, 1024, 1024, 1024, 1024};
    set_sample_plan(lengths, 1024);
    bring_up();
    push_weight_set(BEATS, 1);
    for (int lane = 0; lane < LANES; lane++)
      write_beam(lane, 4.5 + lane, 1.0 / 8192.0, 0.3, 24'h002000);
    commit();
    wait_weights_taken();
    push_re_symbol(240, 1, 1);
    push_re_symbol(PAIRS, 1, 0);
    push_re_symbol(PAIRS, 1, 0);
    base = cycle + 100;
    lengths = '{1024, 1024, 1024};
    void'(schedule_strobes(base, lengths));

    // reset in mid-symbol on both sides, with a weight set half taken
    reset_cycle = base + lane_cycles(2 * 1024) + 1000;
    wait_until(reset_cycle - 300);
    push_weight_set(BEATS, 1);
    wait_until(reset_cycle);
    if (fh_idle() || fh_position == 0 || wt_queue.size() == 0)
      fail("core reset test: traffic not in mid-symbol at the reset");
    @(negedge core_clk);
    #0.2;
    core_rst_n = 0;
    wt_enable = 0;
    wait_cycles(3);
    wt_queue.delete();
    push_weight_set(BEATS, 1);
    wt_enable_after_reset = 1;
    if (fh_symbol.pairs > fh_position + 200)
      fh_symbol.pairs = fh_position + 200;
    re_plan.delete();
    push_re_symbol(240, 1, 0);
    push_re_symbol(240, 1, 1);
    push_re_symbol(240, 1, 0);
    wait_cycles(57);
    #0.3;
    core_rst_n = 1;

    // an access in the first register cycle after the reset ends
    while (!(core_rst_n && core_high_edges >= 4))
      @(negedge core_clk);
    reg_check(ADDR_ID, ID_VALUE, "ID");
    check_top_status();
    reg_check(ADDR_CTRL, 32'h0, "CTRL");
    reg_check(ADDR_LATENCY, 32'd64, "RELEASE_LATENCY");
    for (int lane = 0; lane < LANES; lane++) begin
      reg_check(lane_address(lane, OFFSET_DELAY), 32'h0, "DELAY");
      reg_check(lane_address(lane, OFFSET_DELAY_STEP), 32'h0, "DELAY_STEP");
      reg_check(lane_address(lane, OFFSET_PHASE), 32'h0, "PHASE");
      reg_check(lane_address(lane, OFFSET_PHASE_STEP), 32'h0, "PHASE_STEP");
      check_lane_status(lane);
    end
    wait_weights_taken();
    reg_check(ADDR_WEIGHT_STATE, {29'b0, weight_state()}, "WEIGHT_STATE");
    if (beats_taken == 0 || !buffer_complete[1])
      fail("core reset test: the set offered after the reset was not complete in buffer B");

    // lanes restart with working registers at zero, then with a committed beam
    post_lengths = '{1024, 1024, 1024};
    released = releases;
    void'(schedule_strobes(cycle + 500, post_lengths));
    wait_releases(released + 1);
    write_beam(1, 7.0, 0.0, 0.1, 24'h000400);
    commit();
    check_release_count(released + 1, "beam after the core reset");
    wait_outputs_done();
    wait_lanes_done(10000.0);
    check_lanes_ran(3);
    if (swap_count != 2)
      fail($sformatf("%0d swaps, expected 2 (one before and one after the reset)", swap_count));
    check_top_status();

    // Reset pulses of a fifth of a cycle, between two rising edges and in the middle of a
    // symbol. A pulse must clear the registers like a long reset, and every lane must
    // produce the next symbol released.
    reg_write(ADDR_LATENCY, 32'd80);
    post_lengths = '{1024};
    for (int pulse = 0; pulse <= 4; pulse++) begin
      for (int lane = 0; lane < LANES; lane++)
        checked_before[lane] = lane_checked[lane];
      released = releases;
      void'(schedule_strobes(cycle + 1200, post_lengths));
      wait_releases(released + 1);
      wait_cycles(1000 + 37 * pulse);
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_checked[lane] < checked_before[lane] + 300)
          fail($sformatf("lane %0d produced %0d samples of the symbol released after %0d reset pulses", lane,
                         lane_checked[lane] - checked_before[lane], pulse));
      end
      if (pulse == 4)
        break;

      @(negedge core_clk);
      #(0.1 * core_period);
      core_rst_n = 0;
      #(0.2 * core_period);
      core_rst_n = 1;
      while (!core_live())
        @(negedge core_clk);
      if (pulse == 0)
        reg_check(ADDR_LATENCY, 32'd64, "RELEASE_LATENCY after a reset pulse");
    end
    wait_lanes_done(10000.0);
    check_top_status();
    for (int lane = 0; lane < LANES; lane++)
      check_lane_status(lane);
  endtask

  task automatic test_dfe_reset();
    int lengths [$];
    longint base;
    longint checked_before [LANES];
    real fall_time;
    lengths = '{1024, 1024, 1024, 1024, 1024, 1024, 1024, 1024, 1024, 1024};
    set_sample_plan(lengths, 1024);
    bring_up();
    push_weight_set(BEATS, 1);
    for (int lane = 0; lane < LANES; lane++)
      write_beam(lane, 1.75 + lane, -1.0 / 16384.0, 0.05 * lane, 24'h000777);
    commit();
    wait_weights_taken();
    push_re_symbol(PAIRS, 1, 1);
    push_re_symbol(PAIRS, 1, 0);
    push_re_symbol(PAIRS, 1, 0);
    push_re_symbol(PAIRS, 1, 0);
    base = cycle + 100;
    void'(schedule_strobes(base, lengths));

    for (int reset_lane = 0; reset_lane < LANES; reset_lane++) begin
      wait_until(base + lane_cycles((1 + 2 * reset_lane) * 1024) + 300);
      open_windows();
      wait_until(base + lane_cycles((1 + 2 * reset_lane) * 1024) + 800);
      checked_before[reset_lane] = lane_checked[reset_lane];
      #0.37;
      dfe_rst_n[reset_lane] = 0;
      fall_time = $realtime;
      lane_restart(reset_lane, 3.0 * DFE_PERIOD);
      #(60 * DFE_PERIOD + 0.41);
      dfe_rst_n[reset_lane] = 1;
      while (!(dfe_rst_n[reset_lane] && dfe_high_edges[reset_lane] >= 4))
        #0.25;
      check_lane_status(reset_lane);
      wait_until(base + lane_cycles((2 + 2 * reset_lane) * 1024) + 1000);
      close_windows();
      check_rates($sformatf("lane %0d reset", reset_lane), 1, reset_lane);
    end

    wait_outputs_done();
    wait_lanes_done(10000.0);
    check_lanes_ran(10);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_checked[lane] < checked_before[lane] + 1024)
        fail($sformatf("lane %0d checked only %0d samples after its reset", lane,
                       lane_checked[lane] - checked_before[lane]));
    end
    check_top_status();
  endtask

  // A release that restarts a lane can meet an issue that the read side has
  // just decided for the symbol it leaves. Lane 1 leaves its reset during a
  // long symbol, its modulator stops after the first sample of the next one,
  // and the release comes while the line holds only that sample, so the
  // restarted symbol's first window is not yet stored.
  task automatic test_restart_after_issue();
    int lengths [$];
    int base;
    int first_symbol;
    longint checked_before;
    lengths = '{1024, 64, 64, 64, 64, 64};
    set_sample_plan(lengths, 64);
    smp_paced = 0;
    bring_up();
    base = releases;
    first_symbol = smp_symbol[1];
    checked_before = lane_checked[1];
    reg_write(ADDR_LATENCY, 32'd1);
    dfe_rst_n[1] = 0;
    lane_resets[1]++;
    lane_restart(1, 3.0 * DFE_PERIOD);
    strobe_queue.push_back(cycle + 20);
    wait_releases(base + 1);
    reg_write(lane_address(1, OFFSET_DELAY), 32'h00008000);
    commit();
    dfe_rst_n[1] = 1;
    pause_symbol[1] = first_symbol + 1;
    while (smp_symbol[1] < first_symbol + 1)
      @(posedge core_clk);
    strobe_queue.push_back(cycle + 4);
    wait_releases(base + 2);
    wait_cycles(60);
    pause_symbol[1] = -1;
    smp_enable[1] = 1;
    strobe_queue.push_back(cycle + 2500);
    wait_releases(base + 3);
    wait_cycles(800);
    @(negedge core_clk);
    $display("restart after an issue: lane 1 checked %0d samples", lane_checked[1] - checked_before);
    if (lane_checked[1] == checked_before)
      fail("restart after an issue: lane 1 sent no checked sample");
  endtask

  task automatic test_reg_reset();
    int lengths [$];
    logic [31:0] data;
    longint old_phase;
    longint new_phase;
    lengths = '{1024, 1024, 1024, 1024, 1024};
    set_sample_plan(lengths, 1024);
    bring_up();
    push_weight_set(BEATS, 1);
    wait_weights_taken();
    push_re_symbol(PAIRS, 1, 1);
    push_re_symbol(PAIRS, 1, 0);
    void'(schedule_strobes(cycle + 100, lengths));
    wait_until(1500);
    open_windows();

    old_phase = 24'h13579b;
    new_phase = 24'h2468ac;
    reg_write(lane_address(0, OFFSET_PHASE), 32'(old_phase));
    reg_check(lane_address(0, OFFSET_PHASE), 32'(old_phase), "PHASE");

    // reset while a write waits for its acknowledge
    @(negedge reg_clk);
    csr_write = 1;
    csr_addr = lane_address(0, OFFSET_PHASE);
    csr_wdata = 32'(new_phase);
    csr_req = 1;
    @(negedge reg_clk);
    #3.1;
    reg_rst_n = 0;
    csr_req = 0;
    repeat (8) @(negedge reg_clk);
    #2.3;
    reg_rst_n = 1;
    while (!(reg_rst_n && reg_high_edges >= 4))
      @(negedge reg_clk);
    reg_check(ADDR_ID, ID_VALUE, "ID after register port reset", 1);
    csr_access(0, lane_address(0, OFFSET_PHASE), '0, data);
    if (data == 32'(old_phase) || data == 32'(new_phase)) begin
      if (data == 32'(new_phase))
        $display("register port reset: the interrupted write completed");
      else
        $display("register port reset: the interrupted write was discarded");
      shadow[0].phase = longint'(data[23:0]);
    end else begin
      fail($sformatf("PHASE read 0x%08h after an interrupted write, expected 0x%06h or 0x%06h", data, old_phase,
                     new_phase));
    end

    // reset while csr_ack is high
    @(negedge reg_clk);
    csr_write = 0;
    csr_addr = ADDR_ID;
    csr_req = 1;
    do
      @(posedge reg_clk);
    while (!csr_ack);
    #3.7;
    reg_rst_n = 0;
    csr_req = 0;
    repeat (6) @(negedge reg_clk);
    #1.9;
    reg_rst_n = 1;
    while (!(reg_rst_n && reg_high_edges >= 4))
      @(negedge reg_clk);
    csr_access(1, ADDR_LATENCY, 32'd65, data, 1);
    reg_check(ADDR_LATENCY, 32'd65, "RELEASE_LATENCY");
    reg_check(lane_address(0, OFFSET_PHASE), 32'(shadow[0].phase), "PHASE");

    close_windows();
    check_rates("register port reset", 1, -1);
    wait_outputs_done();
    wait_lanes_done(10000.0);
    check_lanes_ran(5);
    check_top_status();
  endtask

  task automatic test_symbol_length();
    int lengths [$];
    longint start;
    real spacing;
    for (int lane = 0; lane < LANES; lane++)
      smp_enable[lane] = 0;
    lengths = '{SYMBOL, SYMBOL + 64, 257, 300, 64, 1111, 96};
    set_sample_plan(lengths, 512);
    bring_up();

    // a release before any symbol start is ignored
    strobe_queue.push_back(cycle + 10);
    wait_releases(1);
    wait_cycles(20);
    for (int lane = 0; lane < LANES; lane++) begin
      if (expect_lane_status[lane] != 2'b10)
        fail("bench model should hold NO_START alone");
      check_lane_status(lane);
      reg_write(lane_address(lane, OFFSET_STATUS), 32'h2);
      check_lane_status(lane);
    end
    if (lane_total[0] + lane_total[1] + lane_total[2] + lane_total[3] != 0)
      fail("lane output after a release with no symbol");

    for (int lane = 0; lane < LANES; lane++)
      write_beam(lane, 5.75 + 2 * lane, 1.0 / 2048.0, 0.9, 24'h010203);
    commit();
    for (int lane = 0; lane < LANES; lane++)
      smp_enable[lane] = 1;
    wait_cycles(200);

    // strobes at the lane rate, except the one of the 64-sample symbol, which comes
    // while the 300-sample symbol is still being read
    start = cycle + 20;
    spacing = 0.0;
    foreach (lengths[index]) begin
      if (index == 4)
        strobe_queue.push_back(start + longint'(spacing) - lane_cycles(300) + 200);
      else
        strobe_queue.push_back(start + longint'(spacing));
      spacing += lengths[index] * DFE_PERIOD / core_period;
    end
    wait_releases(8);
    wait_lanes_done(10000.0);
    check_lanes_ran(7);
    for (int lane = 0; lane < LANES; lane++) begin
      if (job_count[lane] != 7)
        fail($sformatf("lane %0d got %0d symbols released, expected 7", lane, job_count[lane]));
      check_lane_status(lane);
    end
  endtask

  // Random ready gaps, RE symbol lengths, sample symbol lengths and beam changes
  task automatic test_random();
    int lengths [$];
    int released;
    for (int index = 0; index < 12; index++)
      lengths.push_back(64 + $urandom % 700);
    set_sample_plan(lengths, 512);
    bring_up();
    push_weight_set(BEATS, 1);
    wait_weights_taken();
    ready_mode = 2;
    for (int symbol = 0; symbol < 6; symbol++)
      push_re_symbol(symbol % 3 == 0 ? PAIRS : 100 + $urandom % 900, 1, symbol % 2 == 0);
    fork
      begin
        for (int slot = 1; slot <= 2; slot++) begin
          while (slot_pairs < slot)
            @(posedge core_clk);
          push_weight_set(BEATS, 1);
        end
      end
    join_none
    void'(schedule_strobes(cycle + 100, lengths));

    // a new beam for one lane after each release that leaves time before the next
    for (released = 1; released <= 12; released++) begin
      wait_releases(released);
      if (lengths[released - 1] >= 500) begin
        write_beam($urandom % LANES, real'($urandom % 2560) / 64.0, (real'($urandom % 512) - 256.0) / 262144.0,
                   real'($urandom % 1024) / 1024.0, longint'($urandom % 16777216));
        commit();
        check_release_count(released, "random beam change");
      end
    end

    wait_outputs_done();
    wait_lanes_done(10000.0);
    check_lanes_ran(12);
    check_top_status();
    for (int lane = 0; lane < LANES; lane++)
      check_lane_status(lane);
  endtask

  // Lane resets alone and the symbol timing

  function automatic real phase_gap(int lane, int other);
    real gap;
    gap = dfe_offset(lane) - dfe_offset(other);
    return gap < 0.0 ? -gap : gap;
  endfunction

  task automatic wait_after_release(int count, real delay_ns);
    wait_releases(count);
    if (release_time[count] + delay_ns > $realtime)
      #(release_time[count] + delay_ns - $realtime);
  endtask

  task automatic pulse_lane_reset(int lane, real length_ns);
    $display("lane %0d reset for %0.2f ns at %0.3f ns, %0.3f ns after release %0d", lane, length_ns, $realtime,
             $realtime - release_time[releases], releases);
    if (lane_resets[lane] == 0)
      backlog_max[lane] = 0;
    lane_resets[lane]++;
    backlog_on[lane] = 0;
    dfe_rst_n[lane] = 0;
    lane_restart(lane, 3.0 * DFE_PERIOD);
    #(length_ns);
    dfe_rst_n[lane] = 1;
  endtask

  // A lane that was reset must start each symbol after its restart symbol at the delay from the
  // release of the lanes never reset, within two lane periods and the lane clocks' phase difference
  function automatic void check_alignment(int first_release);
    string line;
    string note;
    real limit;
    real apart;
    int compared [LANES];
    for (int lane = 0; lane < LANES; lane++)
      compared[lane] = 0;
    for (int number = first_release; number <= releases && number < JOBS; number++) begin
      line = $sformatf("release %0d, first lane sample after it:", number);
      for (int lane = 0; lane < LANES; lane++) begin
        note = start_restart[lane][number] ? " restart" : (start_fresh[lane][number] ? "" : " after reset");
        if (start_delay[lane][number] < 0.0)
          line = {line, $sformatf(" lane %0d none;", lane)};
        else
          line = {line, $sformatf(" lane %0d %0.3f ns%s;", lane, start_delay[lane][number], note)};
      end
      $display("%s", line);

      for (int lane = 0; lane < LANES; lane++) begin
        if (start_delay[lane][number] < 0.0 || start_fresh[lane][number] || start_restart[lane][number])
          continue;
        for (int other = 0; other < LANES; other++) begin
          if (start_delay[other][number] < 0.0 || !start_fresh[other][number])
            continue;
          compared[lane]++;
          limit = 2.0 * DFE_PERIOD + phase_gap(lane, other);
          apart = start_delay[lane][number] - start_delay[other][number];
          if (apart > limit || apart < -limit)
            fail($sformatf("lane %0d starts the symbol of release %0d %0.3f ns after it, lane %0d (never reset) %0.3f ns: %0.3f ns apart, limit %0.3f ns",
                           lane, number, start_delay[lane][number], other, start_delay[other][number], apart, limit));
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_resets[lane] > 0 && compared[lane] == 0)
        fail($sformatf("lane %0d: no symbol after its restart to compare with a lane never reset", lane));
    end
  endfunction

  // A reset lane's modulator must be held off no longer than those of the lanes never reset
  function automatic void check_backlog();
    longint fresh_max;
    int fresh_lanes;
    fresh_max = 0;
    fresh_lanes = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_resets[lane] > 0)
        $display("mod%0d: up to %0d samples due and not taken after the lane's first restart", lane,
                 backlog_max[lane]);
      else
        $display("mod%0d: up to %0d samples due and not taken", lane, backlog_max[lane]);
      if (lane_resets[lane] == 0) begin
        fresh_lanes++;
        if (backlog_max[lane] > fresh_max)
          fresh_max = backlog_max[lane];
      end
    end
    if (fresh_lanes == 0)
      fail("no lane left without a reset to compare with");
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_resets[lane] > 0 && backlog_max[lane] > fresh_max + 2)
        fail($sformatf("mod%0d held off with up to %0d samples due after its lane's reset, against %0d for the lanes never reset",
                       lane, backlog_max[lane], fresh_max));
    end
  endfunction

  task automatic test_lane_reset_align();
    int lengths [$];
    int symbols;
    int base;
    longint first_strobe;
    symbols = 15;
    for (int index = 0; index < symbols; index++)
      lengths.push_back(400);
    set_sample_plan(lengths, 400);
    smp_paced = 1;
    bring_up();
    base = releases;
    reg_write(ADDR_LATENCY, 32'd85);
    first_strobe = cycle + 100;
    pace_start(edge_time(first_strobe) + 60.0, longint'(symbols) * 400 + 16);
    void'(schedule_strobes(first_strobe, lengths));

    wait_releases(base + 3);
    for (int lane = 0; lane < LANES; lane++) begin
      backlog_on[lane] = 1;
      backlog_max[lane] = 0;
    end

    // Late in a symbol, and shortly after a release that the read side may still hold, on
    // lanes 0 to 2 with lane 3 as the reference
    wait_after_release(base + 4, 0.9 * 400 * DFE_PERIOD);
    pulse_lane_reset(0, 12.0);
    wait_after_release(base + 6, 2.0);
    pulse_lane_reset(1, 12.0);
    wait_after_release(base + 8, 0.75 * 400 * DFE_PERIOD);
    pulse_lane_reset(2, 20.0);
    wait_after_release(base + 10, 0.95 * 400 * DFE_PERIOD);
    pulse_lane_reset(0, 8.2);
    wait_after_release(base + 11, 1.5);
    pulse_lane_reset(2, 12.0);

    wait_releases(base + symbols);
    wait_lanes_done(5000.0);
    check_lanes_ran(symbols);
    check_alignment(base + 1);
    check_backlog();
    check_top_status();
    for (int lane = 0; lane < LANES; lane++)
      check_lane_status(lane);
  endtask

  // Delay-line words written before a core reset

  task automatic test_stale_line();
    int lengths [$];
    longint first_strobe;
    longint limit;
    int released;
    bit filled;
    lengths = '{400, 400, 400};
    set_sample_plan(lengths, 400);
    sample_mode = 2;
    smp_paced = 1;
    bring_up();
    released = releases;
    reg_write(ADDR_LATENCY, 32'd85);
    first_strobe = cycle + 100;
    pace_start(edge_time(first_strobe) + 60.0, 3 * 400);
    void'(schedule_strobes(first_strobe, lengths));
    wait_releases(released + 3);
    limit = cycle + 3000;
    do begin
      @(posedge core_clk);
      filled = 1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (pace_taken[lane] < 3 * 400)
          filled = 0;
      end
    end while (!filled && cycle < limit);
    if (!filled)
      fail("stale line: the partitions did not take the three symbols of nonzero samples");
    wait_cycles(20);

    // every word of every line now holds nonzero samples
    sample_mode = 3;
    for (int lane = 0; lane < LANES; lane++)
      smp_next_data[lane] = make_sample();
    @(negedge core_clk);
    core_rst_n = 0;
    #12.0;
    core_rst_n = 1;
    while (!core_live())
      @(negedge core_clk);

    reg_write(ADDR_LATENCY, 32'd85);
    reg_write(lane_address(0, OFFSET_DELAY), 32'h00f56000);
    commit();
    released = releases;
    lengths = '{400, 400, 400, 400};
    first_strobe = cycle + 100;
    pace_start(edge_time(first_strobe) + 60.0, 4 * 400 + 16);
    stale_watch = 1;
    void'(schedule_strobes(first_strobe, lengths));
    wait_releases(released + 4);
    wait_lanes_done(5000.0);
    stale_watch = 0;

    for (int lane = 0; lane < LANES; lane++) begin
      $display("stale line: lane %0d sent %0d samples after the core reset, %0d of them nonzero", lane,
               stale_total[lane], stale_nonzero[lane]);
      if (stale_nonzero[lane] > 0)
        $display("stale line: lane %0d first nonzero sample: %s", lane, stale_first[lane]);
      if (stale_total[lane] < 4 * 400)
        fail($sformatf("stale line: lane %0d sent %0d samples after the core reset, expected %0d", lane,
                       stale_total[lane], 4 * 400));
      if (stale_nonzero[lane] > 0)
        fail($sformatf("stale line: lane %0d sent %0d nonzero samples from a line of zero samples, the first %s",
                       lane, stale_nonzero[lane], stale_first[lane]));
      if (lane_job[lane] < 4)
        fail($sformatf("lane %0d produced %0d symbols after the core reset, expected 4", lane, lane_job[lane]));
    end
    check_top_status();
    for (int lane = 0; lane < LANES; lane++)
      check_lane_status(lane);
  endtask

  // Core reset while the register port takes read data

  real reset_length;
  bit pulse_done;

  task automatic test_read_reset();
    logic [31:0] data;
    int waited;
    int before_count;
    int reset_count;
    int normal_cycles;
    for (int lane = 0; lane < LANES; lane++)
      smp_enable[lane] = 0;
    bring_up();
    before_count = 0;
    reset_count = 0;

    // undisturbed read
    reg_write(ADDR_LATENCY, 32'h0000a5a5);
    reg_check(ADDR_LATENCY, 32'h0000a5a5, "RELEASE_LATENCY");
    normal_cycles = access_cycles;

    for (int step = 0; step <= 60; step++) begin
      reset_length = 30.0 + 0.25 * step;
      reg_write(ADDR_LATENCY, 32'h0000a5a5);
      pulse_done = 0;
      // The port raises its request on the second reg_clk edge after csr_req, and the core
      // acknowledges on the fourth core_clk edge after that. The reset is timed from there,
      // and a csr_ack on the undisturbed read's edge shows that the port caught the acknowledge.
      // The extra 0.1 ns keeps both reset edges off the core_clk edges, where the bench's
      // count of reset edges and the design's synchronizer could see them in either order.
      fork
        begin
          @(posedge csr_req);
          repeat (2) @(posedge reg_clk);
          repeat (4) @(posedge core_clk);
          #14.1;
          core_rst_n = 0;
          #(reset_length);
          core_rst_n = 1;
          pulse_done = 1;
        end
      join_none
      csr_access(0, ADDR_LATENCY, '0, data);
      waited = 0;
      while (!pulse_done && waited < 20) begin
        @(posedge reg_clk);
        waited++;
      end
      if (!pulse_done) begin
        fail($sformatf("read reset: no core reset during the read, step %0d", step));
        break;
      end

      $display("read reset: core low %0.2f ns from 14.1 ns after the acknowledge: csr_rdata 0x%08h, csr_ack after %0d reg_clk cycles",
               reset_length, data, access_cycles);
      if (access_cycles != normal_cycles)
        fail($sformatf("read reset: core low %0.2f ns: csr_ack after %0d reg_clk cycles, %0d without the reset, so the reset came before the port caught the acknowledge",
                       reset_length, access_cycles, normal_cycles));
      if (data === 32'h0000a5a5)
        before_count++;
      else if (data === 32'h00000040)
        reset_count++;
      else
        fail($sformatf("read reset: core low %0.2f ns: RELEASE_LATENCY read 0x%08h, expected 0x0000a5a5 or the reset value 0x00000040",
                       reset_length, data));
      while (!core_live())
        @(negedge core_clk);
      reg_check(ADDR_LATENCY, 32'd64, "RELEASE_LATENCY after the core reset");
    end
    $display("read reset: %0d reads returned the value before the reset, %0d the reset value", before_count,
             reset_count);
  endtask

  logic [159:0] weight_vectors [0:4095];
  logic [331:0] lane_vectors [0:4095];

  task automatic test_vectors();
    int weight_count;
    int lane_count;
    int mismatches;
    logic [43:0] sum;
    logic [33:0] word;
    logic [31:0] window [0:7];
    string lane_file;
    int lengths [$];
    for (int index = 0; index < 4096; index++) begin
      weight_vectors[index] = '1;
      lane_vectors[index] = '1;
    end
    lane_file = $sformatf("tests/cases/lane_vectors_taps%0d.hex", TAPS);
    $readmemh("tests/cases/weight_vectors.hex", weight_vectors);
    $readmemh(lane_file, lane_vectors);

    weight_count = 0;
    mismatches = 0;
    for (int index = 0; index < 4096; index++) begin
      if (weight_vectors[index][159:156] == 4'h0) begin
        weight_count++;
        sum = weighted_sum(weight_vectors[index][63:0], weight_vectors[index][111:64]);
        if (sum !== weight_vectors[index][155:112]) begin
          mismatches++;
          fail($sformatf("weight vector %0d: bench gives %s, model %s", index, hex44(sum),
                         hex44(weight_vectors[index][155:112])));
        end
      end
    end
    $display("weight vectors: %0d read, %0d differ", weight_count, mismatches);
    if (weight_count == 0)
      fail("no vectors in tests/cases/weight_vectors.hex");

    lane_count = 0;
    mismatches = 0;
    for (int index = 0; index < 4096; index++) begin
      if (lane_vectors[index][331:326] == 6'h0) begin
        lane_count++;
        for (int k = 0; k < 8; k++)
          window[k] = k < TAPS ? lane_vectors[index][32 * k +: 32] : 32'h0;
        word = lane_word(TAPS, window, lane_vectors[index][267:256], lane_vectors[index][291:268]);
        if (word !== lane_vectors[index][325:292]) begin
          mismatches++;
          fail($sformatf("lane vector %0d: bench gives %s, model %s", index, hex34(word),
                         hex34(lane_vectors[index][325:292])));
        end
      end
    end
    $display("lane vectors: %0d read, %0d differ", lane_count, mismatches);
    if (lane_count == 0)
      fail($sformatf("no vectors in %s", lane_file));

    // a short run of traffic
    lengths = '{512, 512};
    set_sample_plan(lengths, 512);
    bring_up();
    push_weight_set(BEATS, 1);
    wait_weights_taken();
    for (int lane = 0; lane < LANES; lane++)
      write_beam(lane, 3.125 * lane, 1.0 / 1024.0, 0.6, 24'h0abcde);
    commit();
    send_re_symbol(240, 1);
    void'(schedule_strobes(cycle + 10, lengths));
    wait_releases(2);
    wait_lanes_done(5000.0);
    check_lanes_ran(2);
  endtask

  // Top sequence and watchdog

  // Every bench variable gets a value here, in its own process: gate-level runs start them
  // random, and Verilator folds a constant written in the test process into later reads there.
  initial begin
    $assertoff;
    errors = 0;
    checks_on = 0;
    cycle = 0;
    core_fall_edges = 0;
    core_high_edges = 0;
    core_reset_acted = 0;
    reg_reset_acted = 0;
    reg_low_edges = 0;
    reg_high_edges = 0;
    releases = 0;
    no_start_count = 0;
    commits_applied = 0;
    swap_count = 0;
    swap_miss_count = 0;
    slot_pairs = 0;
    coincident_swaps = 0;
    re_saturated = 0;
    fh_busy = 0;
    fh_position = 0;
    fh_symbol = '{0, 0, 0};
    fh_next_data = '0;
    fh_accepted = 0;
    fh_accept_last = 0;
    re_window_first = 0;
    re_window_last = 0;
    re_window_count = 0;
    beats_taken = 0;
    access_cycles_max = 0;
    access_cycles = 0;
    count_end = 0;
    scan_en = 0;
    scan_in = '0;
    csr_req = 0;
    csr_write = 0;
    csr_addr = '0;
    csr_wdata = '0;
    fh_valid = 0;
    fh_data = '0;
    fh_first = 0;
    fh_slot = 0;
    wt_valid = 0;
    wt_data = '0;
    wt_first = 0;
    sym_strobe = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      re_ready[lane] = 1;
      smp_valid[lane] = 0;
      smp_data[lane] = '0;
      smp_first[lane] = 0;
      smp_enable[lane] = 1;
      smp_waiting[lane] = 0;
      smp_symbol[lane] = 0;
      smp_position[lane] = 0;
      smp_length[lane] = SYMBOL;
      sample_length[lane] = SYMBOL;
      symbol_length[lane][0] = SYMBOL;
      smp_next_data[lane] = '0;
      history_count[lane] = 0;
      kept_base[lane] = 0;
      first_kept_symbol[lane] = 0;
      stall_from[lane] = 0;
      stall_to[lane] = 0;
      lane_window[lane] = 0;
      lane_checked[lane] = 0;
      lane_zero_taps[lane] = 0;
      pace_taken[lane] = 0;
      backlog_on[lane] = 0;
      backlog_max[lane] = 0;
      lane_resets[lane] = 0;
      lane_restart_first[lane] = 0;
      stale_total[lane] = 0;
      stale_nonzero[lane] = 0;
      for (int index = 0; index < JOBS; index++) begin
        start_delay[lane][index] = -1.0;
        start_fresh[lane][index] = 0;
        start_restart[lane][index] = 0;
      end
      lane_total[lane] = 0;
      re_outputs[lane] = 0;
      last_job_symbol[lane] = -1;
      dfe_low_edges[lane] = 0;
      dfe_high_edges[lane] = 0;
      dfe_reset_acted[lane] = 0;
      lane_window_first[lane] = 0.0;
      lane_window_last[lane] = 0.0;
      lane_window_count[lane] = 0;
      lane_delay[lane] = 0;
      lane_phase[lane] = 0;
      ready_low_before[lane] = 0;
      re_hold_value[lane] = '0;
      for (int symbol = 0; symbol < SYMBOLS; symbol++)
        symbol_stored[lane][symbol] = 0;
    end
    last_ready_low = -1000;
    last_ready_stall = -1000;
    smp_paced = 0;
    pace_origin = 1.0e12;
    pace_limit = 0;
    stale_watch = 0;
    reset_length = 0.0;
    pulse_done = 0;
    for (int index = 0; index < JOBS; index++)
      release_time[index] = 0.0;
    ready_mode = 0;
    smp_gaps = 0;
    re_mode = 0;
    sample_mode = 0;
    weight_mode = 0;
    fh_enable = 1;
    wt_enable = 1;
    wt_enable_after_reset = 0;
    re_window = 0;
    latency_max = 0;
    latency_exact = 0;
    lane_magnitude = 0;
    core_reset_model();
  end

  initial begin
    #0.01;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    for (int lane = 0; lane < LANES; lane++)
      smp_next_data[lane] = make_sample();

    $display("bohol_hbf_tb: test %s, seed %0d, core period %0.3f ns, TAPS %0d", test_name, seed,
             core_period, TAPS);
    case (test_name)
      "workload": test_workload();
      "modulator_gaps": test_modulator_gaps();
      "weights": test_weights();
      "delay_range": test_delay_range();
      "commit": test_commit();
      "full_scale": test_full_scale();
      "core_reset": begin
        test_core_reset();
        reset_for_scenario("stale line");
        test_stale_line();
      end
      "dfe_reset": begin
        test_restart_after_issue();
        reset_for_scenario("lane reset");
        test_dfe_reset();
        reset_for_scenario("lane reset align");
        test_lane_reset_align();
      end
      "reg_reset": begin
        test_reg_reset();
        reset_for_scenario("read reset");
        test_read_reset();
      end
      "symbol_length": test_symbol_length();
      "vectors": test_vectors();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish();
  end

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, WATCHDOG_NS));
    $display("BENCH FAIL");
    $finish;
  end

  task automatic finish();
    longint checked;
    checked = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      checked += lane_checked[lane];
      $display("lane %0d: %0d samples, %0d checked, %0d with taps before the first stored sample, %0d symbols",
               lane, lane_total[lane], lane_checked[lane], lane_zero_taps[lane], lane_job[lane]);
      $display("mod%0d: %0d RE pairs checked", lane, re_outputs[lane]);
    end
    $display("pairs accepted %0d, beats taken %0d, swaps %0d, swap misses %0d, releases %0d",
             fh_accepted, beats_taken, swap_count, swap_miss_count, releases);
    $display("RE latency: %0d uncontended pairs, largest %0d cycles; register access up to %0d reg_clk cycles",
             latency_exact, latency_max, access_cycles_max);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
