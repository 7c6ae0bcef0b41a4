`timescale 1ns/1ps

// Self-checking testbench of the hbf_subarray partition at its own ports
module hbf_subarray_tb;

  localparam real DFE_PERIOD = 2.0345;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
  localparam longint WATCHDOG_CYCLES = 200000;
  localparam int SYMBOL = 160;
  localparam int EPOCHS = 32;
  localparam int NO_START_RELEASES = 12;
  localparam int STATUS_SETTLE = 32;
  localparam int LANE_START_CYCLES = 400;
  localparam int PLAN_SIZE = 64;

  localparam logic [3:0] OFFSET_DELAY = 4'h0;
  localparam logic [3:0] OFFSET_DELAY_STEP = 4'h1;
  localparam logic [3:0] OFFSET_PHASE = 4'h2;
  localparam logic [3:0] OFFSET_PHASE_STEP = 4'h3;
  localparam logic [3:0] OFFSET_STATUS = 4'h4;
  localparam logic [31:0] NO_START = 32'h0000_0002;
  localparam logic [31:0] DELAY_LIMIT = 32'h01e0_0000;

  string test_name;
  int unsigned seed;
  int errors;
  bit checks_on;

  // Clocks

  real core_period;
  logic core_clk;
  logic dfe_clk;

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

  // Half periods alternate 1.017/1.018 ns so that two cycles take 4.069 ns at 1 ps resolution
  initial begin
    dfe_clk = 0;
    #0.373;
    forever begin
      dfe_clk = 1;
      #1.017;
      dfe_clk = 0;
      #1.017;
      dfe_clk = 1;
      #1.017;
      dfe_clk = 0;
      #1.018;
    end
  end

  // Design ports

  logic        core_rst_n;
  logic        dfe_rst_n;
  logic        re_valid;
  logic        re_first;
  logic [63:0] re_data;
  logic [47:0] re_weight;
  logic        re_stall;
  logic        cfg_valid;
  logic        cfg_write;
  logic [3:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_rvalid;
  logic [31:0] cfg_rdata;
  logic        sym_release;
  logic        sym_commit;
  logic        scan_en;
  logic [4:0]  scan_in;
  logic [4:0]  scan_out;
  logic [43:0] mod_re_data;
  logic        mod_re_first;
  logic        mod_re_valid;
  logic        mod_re_ready;
  logic [31:0] mod_smp_data;
  logic        mod_smp_first;
  logic        mod_smp_valid;
  logic        mod_smp_ready;
  logic [33:0] lane_data;
  logic        lane_valid;

  hbf_subarray dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .re_valid     (re_valid),
    .re_first     (re_first),
    .re_data      (re_data),
    .re_weight    (re_weight),
    .re_stall     (re_stall),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (cfg_rvalid),
    .cfg_rdata    (cfg_rdata),
    .sym_release  (sym_release),
    .sym_commit   (sym_commit),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .dfe_clk      (dfe_clk),
    .dfe_rst_n    (dfe_rst_n),
    .mod_re_data  (mod_re_data),
    .mod_re_first (mod_re_first),
    .mod_re_valid (mod_re_valid),
    .mod_re_ready (mod_re_ready),
    .mod_smp_data (mod_smp_data),
    .mod_smp_first(mod_smp_first),
    .mod_smp_valid(mod_smp_valid),
    .mod_smp_ready(mod_smp_ready),
    .lane_data    (lane_data),
    .lane_valid   (lane_valid)
  );

  // Reporting

  longint core_edge;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.3f ns: %s", $realtime, message);
    if (errors == 40)
      $display("ERROR further errors not printed");
  endfunction

  // Reset windows
  // Cycle k is the core_clk cycle that begins at rising edge k. The core logic is in reset in
  // cycles core_enter to core_leave - 1: from the second edge after core_rst_n falls up to the
  // fourth edge after it rises.

  longint core_enter;
  longint core_leave;
  longint dfe_edge;
  real core_fall_time;
  bit core_fall_pending;
  int core_fall_dfe_edges;
  bit lane_hold;
  longint lane_hold_from;
  int core_resets;
  int dfe_resets;

  function automatic bit core_in_reset(longint cycle);
    return cycle >= core_enter && cycle < core_leave;
  endfunction

  // lane_valid stays low from the given dfe_clk edge until a release that finds a symbol start
  function automatic void lane_hold_start(longint from);
    if (!lane_hold || from < lane_hold_from)
      lane_hold_from = from;
    lane_hold = 1;
  endfunction

  // Register model

  logic [31:0] shadow [4];
  logic [31:0] status_value;
  bit status_pending;
  longint status_from;
  longint status_until;
  bit no_start_seen;

  function automatic logic [31:0] field_mask(logic [3:0] offset);
    case (offset)
      OFFSET_DELAY: return 32'h01ff_ffff;
      OFFSET_DELAY_STEP: return 32'h0001_ffff;
      OFFSET_PHASE: return 32'h00ff_ffff;
      OFFSET_PHASE_STEP: return 32'h00ff_ffff;
      OFFSET_STATUS: return 32'h0000_0003;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic void registers_reset();
    for (int index = 0; index < 4; index++)
      shadow[index] = '0;
    status_value = '0;
    status_pending = 0;
    no_start_seen = 0;
  endfunction

  function automatic logic [31:0] random_data(logic [3:0] offset);
    case ($urandom_range(0, 5))
      0: return 32'hffff_ffff;
      1: return field_mask(offset) + 32'd1;
      2: return ~field_mask(offset);
      3: return field_mask(offset);
      default: return $urandom;
    endcase
  endfunction

  function automatic logic [3:0] random_offset();
    if ($urandom_range(0, 9) < 7)
      return 4'($urandom_range(0, 4));
    return 4'($urandom_range(5, 15));
  endfunction

  // Requests in flight, indexed by the cycle in which cfg_valid was high

  bit          ring_valid [4];
  bit          ring_write [4];
  logic [3:0]  ring_offset [4];
  logic [31:0] ring_expect [4];
  logic [31:0] ring_maybe [4];

  // Planned requests, served before random ones

  bit          plan_write [PLAN_SIZE];
  logic [3:0]  plan_offset [PLAN_SIZE];
  logic [31:0] plan_data [PLAN_SIZE];
  int plan_head;
  int plan_tail;
  int plan_gap;
  bit plan_spread;

  function automatic void plan(bit write, logic [3:0] offset, logic [31:0] data);
    plan_write[plan_tail] = write;
    plan_offset[plan_tail] = offset;
    plan_data[plan_tail] = data;
    plan_tail = (plan_tail + 1) % PLAN_SIZE;
    if (plan_tail == plan_head)
      fail("plan queue overflow");
  endfunction

  // Bus traffic knobs and counts

  bit bus_random;
  int bus_force_rate;
  int burst_left;
  int burst_rate;
  longint release_at;
  bit release_commit;
  bit release_no_start;
  int reads;
  int writes;
  int responses;
  int open_responses;
  int open_answered;
  int exit_requests;
  int releases;
  int commits;
  int no_start_reads;

  // STATUS and DELAY writes keep clear of a release, because the specification fixes no cycle
  // for the setting of NO_START or for the copy of DELAY into the working register.
  function automatic bit write_allowed(logic [3:0] offset, longint cycle);
    if (offset != OFFSET_STATUS && offset != OFFSET_DELAY)
      return 1;
    return !(release_at >= 0 && cycle + 8 >= release_at
             && cycle <= release_at + STATUS_SETTLE + 2);
  endfunction

  function automatic void present(bit write, logic [3:0] offset, logic [31:0] data,
                                  longint cycle);
    int slot;
    slot = int'(cycle & 3);
    if (write && !write_allowed(offset, cycle))
      write = 0;
    cfg_valid = 1;
    cfg_write = write;
    cfg_addr = offset;
    cfg_wdata = data;
    ring_valid[slot] = 1;
    ring_write[slot] = write;
    ring_offset[slot] = offset;
    ring_expect[slot] = '0;
    ring_maybe[slot] = '0;
    if (cycle == core_leave)
      exit_requests++;
    if (write) begin
      writes++;
      if (offset < 4)
        shadow[offset] = data & field_mask(offset);
      else if (offset == OFFSET_STATUS)
        status_value = status_value & ~(data & field_mask(offset));
    end else begin
      reads++;
      if (offset < 4) begin
        ring_expect[slot] = shadow[offset];
      end else if (offset == OFFSET_STATUS) begin
        ring_expect[slot] = status_value;
        if (status_pending && cycle >= status_from)
          ring_maybe[slot] = NO_START & ~status_value;
      end
    end
  endfunction

  function automatic bit random_hit();
    if (bus_force_rate >= 0)
      return $urandom_range(0, 99) < bus_force_rate;
    if (burst_left == 0) begin
      burst_left = $urandom_range(4, 40);
      case ($urandom_range(0, 4))
        0, 1: burst_rate = 100;
        2: burst_rate = 50;
        3: burst_rate = 20;
        default: burst_rate = 3;
      endcase
    end
    burst_left--;
    return $urandom_range(0, 99) < burst_rate;
  endfunction

  function automatic void drive_bus(longint cycle, bit allowed);
    logic [3:0] offset;
    bit presented;
    ring_valid[int'(cycle & 3)] = 0;
    presented = 0;
    if (allowed && plan_head != plan_tail) begin
      if (plan_gap > 0) begin
        plan_gap--;
      end else begin
        present(plan_write[plan_head], plan_offset[plan_head], plan_data[plan_head], cycle);
        plan_head = (plan_head + 1) % PLAN_SIZE;
        plan_gap = plan_spread ? $urandom_range(0, 2) : 0;
        presented = 1;
      end
    end else if (allowed && bus_random && random_hit()) begin
      offset = random_offset();
      present($urandom_range(0, 1), offset, random_data(offset), cycle);
      presented = 1;
    end
    if (!presented) begin
      cfg_valid = 0;
      cfg_write = $urandom_range(0, 1);
      cfg_addr = 4'($urandom_range(0, 15));
      cfg_wdata = $urandom;
    end
  endfunction

  // Response checks, in the posedge that ends the response cycle

  function automatic void check_data(int slot, longint cycle);
    logic [31:0] known;
    responses++;
    if (ring_write[slot]) begin
      if (cfg_rdata !== 32'h0)
        fail($sformatf("cycle %0d: write to offset 0x%0h answered with cfg_rdata 0x%08h, expected 0",
                       cycle, ring_offset[slot], cfg_rdata));
      return;
    end
    known = ~ring_maybe[slot];
    if ((cfg_rdata & known) !== (ring_expect[slot] & known))
      fail($sformatf("cycle %0d: read of offset 0x%0h returned 0x%08h, expected 0x%08h",
                     cycle, ring_offset[slot], cfg_rdata, ring_expect[slot]));
    if (ring_maybe[slot] & NO_START) begin
      if (cfg_rdata[1] === 1'b1)
        no_start_seen = 1;
      else if (no_start_seen)
        fail($sformatf("cycle %0d: STATUS.NO_START read 0 after an earlier read returned 1",
                       cycle));
    end
    if (ring_offset[slot] == OFFSET_STATUS && cfg_rdata[1] === 1'b1)
      no_start_reads++;
  endfunction

  function automatic void check_response(longint cycle);
    int slot;
    string note;
    slot = int'((cycle - 2) & 3);
    note = "";
    if (core_in_reset(cycle))
      note = " (core logic in reset)";
    if (!ring_valid[slot]) begin
      if (cfg_rvalid !== 1'b0)
        fail($sformatf("cycle %0d: cfg_rvalid %b with no request two cycles earlier%s", cycle,
                       cfg_rvalid, note));
      return;
    end

    // A response due in the first two cycles of a reset may be given or dropped
    if (cycle >= core_enter && cycle - 2 < core_enter) begin
      open_responses++;
      if (cfg_rvalid === 1'b1) begin
        open_answered++;
        check_data(slot, cycle);
      end
      else if (cfg_rvalid !== 1'b0)
        fail($sformatf("cycle %0d: cfg_rvalid %b", cycle, cfg_rvalid));
      return;
    end
    if (cfg_rvalid !== 1'b1) begin
      fail($sformatf("cycle %0d: cfg_rvalid %b, expected the response to the %s of offset 0x%0h in cycle %0d",
                     cycle, cfg_rvalid, ring_write[slot] ? "write" : "read", ring_offset[slot],
                     cycle - 2));
      return;
    end
    check_data(slot, cycle);
  endfunction

  // Datapath sources and their state

  bit re_on;
  bit re_need_first;
  bit re_sent;
  longint re_last;
  longint re_sent_cycle;
  bit re_waiting;
  logic [43:0] re_waiting_data;
  logic re_waiting_first;
  int pairs_sent;
  int pairs_out;
  int resets_with_re_valid;

  bit smp_on;
  bit smp_accepted;
  int smp_position;
  bit first_taken;
  longint first_taken_edge;
  int samples_taken;

  bit lane_expect_on;
  bit lane_expect;
  longint lane_deadline;
  int lane_starts;
  longint lane_cycles;
  int core_resets_with_lane;
  int dfe_resets_with_lane;

  // Core clock: checks on the rising edge, drive on the falling edge

  always @(posedge core_clk) begin
    longint cycle;
    cycle = core_edge;
    if (checks_on) begin
      check_response(cycle);
      if (scan_out !== 5'b0)
        fail($sformatf("cycle %0d: scan_out %b, tied low in the RTL", cycle, scan_out));

      if (core_in_reset(cycle)) begin
        if (mod_re_valid !== 1'b0)
          fail($sformatf("cycle %0d: mod_re_valid %b while the core logic is in reset (cycles %0d to %0d)",
                         cycle, mod_re_valid, core_enter, core_leave - 1));
        if (mod_smp_ready !== 1'b0)
          fail($sformatf("cycle %0d: mod_smp_ready %b while the core logic is in reset (cycles %0d to %0d)",
                         cycle, mod_smp_ready, core_enter, core_leave - 1));
      end else begin
        if (!(re_sent && cycle > re_sent_cycle) && mod_re_valid !== 1'b0)
          fail($sformatf("cycle %0d: mod_re_valid %b with no RE pair since the core reset", cycle,
                         mod_re_valid));
        if (re_waiting && (mod_re_valid !== 1'b1 || mod_re_data !== re_waiting_data
                           || mod_re_first !== re_waiting_first))
          fail($sformatf("cycle %0d: mod_re_valid %b, data or first changed while mod_re_ready was low",
                         cycle, mod_re_valid));
        // Samples are discarded with mod_smp_ready high from the second cycle out of reset. The
        // first one is left open, as the register that holds ready leaves reset with the logic.
        if (cycle > core_leave && !first_taken && mod_smp_ready !== 1'b1)
          fail($sformatf("cycle %0d: mod_smp_ready %b before the first mod_smp_first since the core reset",
                         cycle, mod_smp_ready));
      end
    end

    re_waiting = mod_re_valid === 1'b1 && mod_re_ready === 1'b0;
    re_waiting_data = mod_re_data;
    re_waiting_first = mod_re_first;
    if (mod_re_valid === 1'b1 && mod_re_ready === 1'b1)
      pairs_out++;

    smp_accepted = mod_smp_valid === 1'b1 && mod_smp_ready === 1'b1;
    if (smp_accepted && cycle >= core_leave) begin
      samples_taken++;
      if (mod_smp_first && !first_taken) begin
        first_taken = 1;
        first_taken_edge = cycle + 1;
      end
    end
    core_edge++;
  end

  always @(negedge core_clk) begin
    longint cycle;
    bit allowed;
    cycle = core_edge;
    allowed = !core_in_reset(cycle);

    // Reset entry
    if (cycle == core_enter) begin
      registers_reset();
      re_need_first = 1;
      re_sent = 0;
      first_taken = 0;
    end
    // A read may see NO_START either way for STATUS_SETTLE cycles after a release
    if (status_pending && cycle > status_until) begin
      status_value = status_value | NO_START;
      status_pending = 0;
    end

    // Symbol release
    if (allowed && cycle == release_at) begin
      sym_release = 1;
      sym_commit = release_commit && shadow[OFFSET_DELAY] <= DELAY_LIMIT;
      releases++;
      if (sym_commit)
        commits++;
      if (release_no_start) begin
        status_pending = 1;
        status_from = cycle;
        status_until = cycle + STATUS_SETTLE;
        no_start_seen = 0;
      end else begin
        lane_hold = 0;
      end
      if (lane_expect_on) begin
        lane_expect = 1;
        lane_deadline = cycle + LANE_START_CYCLES;
      end
    end else begin
      sym_release = 0;
      sym_commit = 0;
    end
    if (lane_expect && cycle > lane_deadline) begin
      fail($sformatf("cycle %0d: lane_valid did not rise within %0d cycles of the release",
                     cycle, LANE_START_CYCLES));
      lane_expect = 0;
    end

    drive_bus(cycle, allowed);

    // RE pairs, as the top broadcasts them
    if (re_on && allowed && re_stall === 1'b0 && cycle - re_last >= 2
        && $urandom_range(0, 3) != 0) begin
      re_valid = 1;
      re_first = re_need_first || $urandom_range(0, 39) == 0;
      re_data = {$urandom, $urandom};
      re_weight = 48'({$urandom, $urandom});
      re_need_first = 0;
      if (!re_sent) begin
        re_sent = 1;
        re_sent_cycle = cycle;
      end
      re_last = cycle;
      pairs_sent++;
    end else begin
      re_valid = 0;
    end
    mod_re_ready = re_on ? $urandom_range(0, 3) != 0 : 1'b1;

    // Returned samples
    if (!(mod_smp_valid && !smp_accepted)) begin
      if (smp_accepted)
        smp_position = (smp_position + 1) % SYMBOL;
      if (smp_on && $urandom_range(0, 7) != 0) begin
        mod_smp_valid = 1;
        mod_smp_data = $urandom;
        mod_smp_first = smp_position == 0;
      end else begin
        mod_smp_valid = 0;
        mod_smp_first = 0;
      end
    end
  end

  // Lane clock

  always @(posedge dfe_clk) begin
    dfe_edge++;
    if (core_fall_pending && $realtime > core_fall_time) begin
      core_fall_dfe_edges++;
      if (core_fall_dfe_edges == 2) begin
        lane_hold_start(dfe_edge);
        core_fall_pending = 0;
      end
    end
  end

  always @(negedge dfe_clk) begin
    if (checks_on) begin
      if (lane_hold && dfe_edge >= lane_hold_from && lane_valid !== 1'b0)
        fail($sformatf("dfe cycle %0d: lane_valid %b after a reset (low from dfe cycle %0d until a release)",
                       dfe_edge, lane_valid, lane_hold_from));
      if (lane_valid === 1'b1) begin
        lane_cycles++;
        if (lane_expect) begin
          lane_expect = 0;
          lane_starts++;
        end
      end
    end
  end

  // Reset pulses
  // Both edges of a core pulse fall at least 0.15 cycles from a core_clk edge.

  task automatic core_pulse(real offset, real length);
    real rise;
    rise = offset + length;
    if (rise - $floor(rise) < 0.15 || rise - $floor(rise) > 0.85)
      length = length + 0.3;
    @(posedge core_clk);
    #(offset * core_period);
    core_rst_n = 0;
    core_enter = core_edge + 2;
    core_leave = NEVER;
    core_fall_time = $realtime;
    core_fall_dfe_edges = 0;
    core_fall_pending = 1;
    #(length * core_period);
    core_rst_n = 1;
    core_leave = core_edge + 4;
    core_resets++;
  endtask

  task automatic dfe_pulse(real length);
    @(negedge dfe_clk);
    dfe_rst_n = 0;
    lane_hold_start(dfe_edge + 2);
    #(length * DFE_PERIOD);
    dfe_rst_n = 1;
    dfe_resets++;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_plan_done();
    while (plan_head != plan_tail)
      @(negedge core_clk);
    wait_cycles(3);
  endtask

  task automatic power_up();
    wait_cycles(10);
    #(0.2 * core_period);
    core_rst_n = 1;
    core_leave = core_edge + 4;
    @(negedge dfe_clk);
    dfe_rst_n = 1;
    while (core_edge < core_leave)
      @(negedge core_clk);
    wait_cycles(2);
    checks_on = 1;
  endtask

  // Register sweeps

  task automatic read_all();
    for (int offset = 0; offset < 16; offset++)
      plan(0, 4'(offset), $urandom);
    wait_plan_done();
  endtask

  task automatic reset_sweep();
    logic [3:0] unmapped;
    bus_random = 0;
    plan_spread = $urandom_range(0, 1);
    plan_gap = $urandom_range(0, 1) ? 0 : $urandom_range(1, 3);
    unmapped = 4'($urandom_range(5, 15));
    for (int offset = 0; offset <= 4; offset++)
      plan(0, 4'(offset), $urandom);
    plan(0, unmapped, $urandom);
    for (int offset = 0; offset <= 4; offset++)
      plan(1, 4'(offset), random_data(4'(offset)));
    plan(1, unmapped, 32'hffff_ffff);
    for (int offset = 0; offset <= 4; offset++)
      plan(0, 4'(offset), $urandom);
    plan(0, unmapped, $urandom);
    wait_plan_done();
    plan_spread = 0;
  endtask

  // Runs

  task automatic test_registers();
    read_all();
    bus_random = 1;
    wait_cycles(3000);

    // Releases with no stored symbol start set NO_START
    release_no_start = 1;
    for (int index = 0; index < NO_START_RELEASES; index++) begin
      release_commit = index % 2 == 0;
      if (release_commit) begin
        plan(1, OFFSET_DELAY, $urandom_range(0, DELAY_LIMIT));
        wait_plan_done();
      end
      release_at = core_edge + 9;
      while (core_edge <= release_at + STATUS_SETTLE + 4)
        @(negedge core_clk);
      plan(0, OFFSET_STATUS, $urandom);
      if (index % 3 != 2) begin
        plan(1, OFFSET_STATUS, index % 2 ? NO_START : 32'hffff_ffff);
        plan(0, OFFSET_STATUS, $urandom);
      end
      wait_plan_done();
      wait_cycles($urandom_range(20, 200));
    end
    bus_random = 0;
    wait_cycles(10);
    read_all();
    if (no_start_reads == 0)
      fail("no read returned STATUS.NO_START");
  endtask

  task automatic test_reset();
    real offsets [3];
    real lengths [10];
    real lane_lengths [6];
    int kind;
    int timeout;
    offsets = '{0.2, 0.5, 0.7};
    lengths = '{0.25, 1.0, 0.6, 2.0, 3.0, 4.0, 6.0, 11.0, 1.5, 25.0};
    lane_lengths = '{0.3, 1.0, 2.0, 3.0, 5.0, 9.0};
    lane_expect_on = 1;
    release_no_start = 0;
    release_commit = 0;

    reset_sweep();
    for (int epoch = 0; epoch < EPOCHS; epoch++) begin
      kind = epoch % 4;
      bus_random = 1;
      bus_force_rate = -1;
      re_on = kind != 0;
      smp_on = kind != 0;

      if (kind == 0) begin
        wait_cycles($urandom_range(20, 200));
        dfe_pulse(lane_lengths[epoch % 6]);
        wait_cycles($urandom_range(20, 200));
      end else begin
        // Release once a symbol start is stored, then let the lane run
        timeout = 0;
        while (!(first_taken && core_edge >= first_taken_edge + 30) && timeout < 2000) begin
          @(negedge core_clk);
          timeout++;
        end
        if (timeout >= 2000)
          fail($sformatf("epoch %0d: no sample with mod_smp_first taken since the core reset", epoch));
        release_at = core_edge + 1;
        wait_cycles(2);
        while (lane_expect)
          @(negedge core_clk);
        if (kind == 2) begin
          wait_cycles($urandom_range(0, 100));
          if (lane_valid === 1'b1)
            dfe_resets_with_lane++;
          dfe_pulse(lane_lengths[epoch % 6]);
          wait_cycles($urandom_range(100, 300));
        end else begin
          wait_cycles($urandom_range(0, 150));
        end
      end

      if (kind == 3)
        bus_force_rate = 100;
      wait_cycles(2);
      if (lane_valid === 1'b1)
        core_resets_with_lane++;
      if (mod_re_valid === 1'b1)
        resets_with_re_valid++;

      // The sweep is queued while the logic is still in reset, so that its first request can
      // fall in the first cycle out of reset.
      core_pulse(offsets[epoch % 3], lengths[epoch % 10]);
      bus_force_rate = -1;
      reset_sweep();
    end
    re_on = 0;
    smp_on = 0;
    bus_random = 0;
    wait_cycles(20);
    if (lane_starts == 0)
      fail("the lane never started");
  endtask

  // Initial values

  initial begin
    // RTL assertions stop the simulation without a verdict line, so the checks here decide
    $assertoff;
    errors = 0;
    checks_on = 0;
    core_edge = 0;
    core_enter = 2;
    core_leave = NEVER;
    dfe_edge = 0;
    core_fall_time = 0.0;
    core_fall_pending = 0;
    core_fall_dfe_edges = 0;
    lane_hold = 1;
    lane_hold_from = 0;
    core_resets = 0;
    dfe_resets = 0;
    registers_reset();
    status_from = 0;
    status_until = 0;
    for (int slot = 0; slot < 4; slot++) begin
      ring_valid[slot] = 0;
      ring_write[slot] = 0;
      ring_offset[slot] = '0;
      ring_expect[slot] = '0;
      ring_maybe[slot] = '0;
    end
    for (int index = 0; index < PLAN_SIZE; index++) begin
      plan_write[index] = 0;
      plan_offset[index] = '0;
      plan_data[index] = '0;
    end
    plan_head = 0;
    plan_tail = 0;
    plan_gap = 0;
    plan_spread = 0;
    bus_random = 0;
    bus_force_rate = -1;
    burst_left = 0;
    burst_rate = 0;
    release_at = -1;
    release_commit = 0;
    release_no_start = 1;
    reads = 0;
    writes = 0;
    responses = 0;
    open_responses = 0;
    open_answered = 0;
    exit_requests = 0;
    releases = 0;
    commits = 0;
    no_start_reads = 0;
    re_on = 0;
    re_need_first = 1;
    re_sent = 0;
    re_last = -10;
    re_sent_cycle = 0;
    re_waiting = 0;
    re_waiting_data = '0;
    re_waiting_first = 0;
    pairs_sent = 0;
    pairs_out = 0;
    resets_with_re_valid = 0;
    smp_on = 0;
    smp_accepted = 0;
    smp_position = 0;
    first_taken = 0;
    first_taken_edge = 0;
    samples_taken = 0;
    lane_expect_on = 0;
    lane_expect = 0;
    lane_deadline = 0;
    lane_starts = 0;
    lane_cycles = 0;
    core_resets_with_lane = 0;
    dfe_resets_with_lane = 0;

    core_rst_n = 0;
    dfe_rst_n = 0;
    re_valid = 0;
    re_first = 0;
    re_data = '0;
    re_weight = '0;
    cfg_valid = 0;
    cfg_write = 0;
    cfg_addr = '0;
    cfg_wdata = '0;
    sym_release = 0;
    sym_commit = 0;
    scan_en = 0;
    scan_in = '0;
    mod_re_ready = 1;
    mod_smp_data = '0;
    mod_smp_first = 0;
    mod_smp_valid = 0;
  end

  // Top sequence and watchdog

  initial begin
    #0.01;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "registers";
    $display("hbf_subarray_tb: test %s, seed %0d, core period %0.3f ns", test_name, seed,
             core_period);
    void'($urandom(seed));
    power_up();
    if (test_name == "registers")
      test_registers();
    else if (test_name == "reset")
      test_reset();
    else
      fail($sformatf("unknown test %s", test_name));
    finish();
  end

  initial begin
    #0.02;
    #(WATCHDOG_CYCLES * core_period);
    fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name,
                   WATCHDOG_CYCLES));
    $display("BENCH FAIL");
    $finish;
  end

  task automatic finish();
    $display("requests %0d reads, %0d writes; %0d responses checked; %0d open at reset entry, %0d of them answered",
             reads, writes, responses, open_responses, open_answered);
    $display("requests in the first cycle out of reset %0d; releases %0d (%0d committed), reads with NO_START %0d",
             exit_requests, releases, commits, no_start_reads);
    $display("core resets %0d, lane resets %0d; RE pairs %0d in, %0d out; samples taken %0d",
             core_resets, dfe_resets, pairs_sent, pairs_out, samples_taken);
    $display("lane starts %0d, lane_valid cycles %0d; with lane_valid high: %0d core and %0d lane resets; with mod_re_valid high: %0d core resets",
             lane_starts, lane_cycles, core_resets_with_lane, dfe_resets_with_lane,
             resets_with_re_valid);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
