// Miter of the delay line's read side and tap window against the sample_first mutant.
// sample_first has no reader but the tap window, so the pair stands for hbf_sample_path:
// every other output of the read side is compared as well, and both copies share the
// bank read data, which follows from ren and the read addresses.
module sample_first_miter (
  input logic         clk,
  input logic         rst,
  input logic         start,
  input logic [24:0]  delay,
  input logic [16:0]  delay_step,
  input logic [23:0]  phase,
  input logic [23:0]  phase_step,
  input logic [8:0]   accepted,
  input logic [8:0]   stored,
  input logic         wrapped,
  input logic         mark_valid,
  input logic [8:0]   mark_index,
  input logic [4:0]   out_space,
  input logic         retire,
  input logic         discarding,
  input logic         restart_arrived,
  input logic [63:0]  rdata0,
  input logic [63:0]  rdata1
);

  localparam int TAPS = 4;
  localparam int QUEUE_DEPTH = 8;
  localparam int READ_BITS = 1 + 9 + 1 + 7 + 7 + 1 + 1 + 1 + 1 + 1 + 1 + 1 + 12 + 10 + 1 + 1;
  localparam int WINDOW_BITS = 1 + TAPS * 32 + 12 + 10 + 1;

  logic [READ_BITS-1:0]   gold_read;
  logic [READ_BITS-1:0]   gate_read;
  logic                   gold_sample_first;
  logic                   gate_sample_first;
  logic signed [10:0]     gold_sample_base;
  logic signed [10:0]     gate_sample_base;
  logic [WINDOW_BITS-1:0] gold_window;
  logic [WINDOW_BITS-1:0] gate_window;

  hbf_sample_read #(
    .TAPS       (TAPS),
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) gold (
    .clk             (clk),
    .rst             (rst),
    .start           (start),
    .delay           (delay),
    .delay_step      (delay_step),
    .phase           (phase),
    .phase_step      (phase_step),
    .accepted        (accepted),
    .stored          (stored),
    .wrapped         (wrapped),
    .mark_valid      (mark_valid),
    .mark_index      (mark_index),
    .mark_take       (gold_read[0]),
    .read_index      (gold_read[9:1]),
    .out_space       (out_space),
    .retire          (retire),
    .discarding      (discarding),
    .restart_arrived (restart_arrived),
    .ren             (gold_read[10]),
    .raddr0          (gold_read[17:11]),
    .raddr1          (gold_read[24:18]),
    .read_first_pair (gold_read[25]),
    .read_extra_pair (gold_read[26]),
    .read_last_pair  (gold_read[27]),
    .read_swap       (gold_read[28]),
    .sample_odd      (gold_read[29]),
    .sample_same_word(gold_read[30]),
    .sample_reload   (gold_read[31]),
    .sample_first    (gold_sample_first),
    .sample_base     (gold_sample_base),
    .sample_mu       (gold_read[43:32]),
    .sample_angle    (gold_read[53:44]),
    .dly_sat_event   (gold_read[54]),
    .no_start_event  (gold_read[55])
  );

  hbf_sample_read_mutant #(
    .TAPS       (TAPS),
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) gate (
    .clk             (clk),
    .rst             (rst),
    .start           (start),
    .delay           (delay),
    .delay_step      (delay_step),
    .phase           (phase),
    .phase_step      (phase_step),
    .accepted        (accepted),
    .stored          (stored),
    .wrapped         (wrapped),
    .mark_valid      (mark_valid),
    .mark_index      (mark_index),
    .mark_take       (gate_read[0]),
    .read_index      (gate_read[9:1]),
    .out_space       (out_space),
    .retire          (retire),
    .discarding      (discarding),
    .restart_arrived (restart_arrived),
    .ren             (gate_read[10]),
    .raddr0          (gate_read[17:11]),
    .raddr1          (gate_read[24:18]),
    .read_first_pair (gate_read[25]),
    .read_extra_pair (gate_read[26]),
    .read_last_pair  (gate_read[27]),
    .read_swap       (gate_read[28]),
    .sample_odd      (gate_read[29]),
    .sample_same_word(gate_read[30]),
    .sample_reload   (gate_read[31]),
    .sample_first    (gate_sample_first),
    .sample_base     (gate_sample_base),
    .sample_mu       (gate_read[43:32]),
    .sample_angle    (gate_read[53:44]),
    .dly_sat_event   (gate_read[54]),
    .no_start_event  (gate_read[55])
  );

  hbf_tap_window #(
    .TAPS(TAPS)
  ) gold_taps (
    .clk             (clk),
    .rst             (rst),
    .rdata0          (rdata0),
    .rdata1          (rdata1),
    .read_first_pair (gold_read[25]),
    .read_extra_pair (gold_read[26]),
    .read_last_pair  (gold_read[27]),
    .read_swap       (gold_read[28]),
    .sample_odd      (gold_read[29]),
    .sample_same_word(gold_read[30]),
    .sample_reload   (gold_read[31]),
    .sample_first    (gold_sample_first),
    .sample_base     (gold_sample_base),
    .sample_mu       (gold_read[43:32]),
    .sample_angle    (gold_read[53:44]),
    .window_valid    (gold_window[0]),
    .window_taps     (gold_window[TAPS*32:1]),
    .window_mu       (gold_window[TAPS*32+12:TAPS*32+1]),
    .window_angle    (gold_window[TAPS*32+22:TAPS*32+13]),
    .window_first    (gold_window[TAPS*32+23])
  );

  hbf_tap_window #(
    .TAPS(TAPS)
  ) gate_taps (
    .clk             (clk),
    .rst             (rst),
    .rdata0          (rdata0),
    .rdata1          (rdata1),
    .read_first_pair (gate_read[25]),
    .read_extra_pair (gate_read[26]),
    .read_last_pair  (gate_read[27]),
    .read_swap       (gate_read[28]),
    .sample_odd      (gate_read[29]),
    .sample_same_word(gate_read[30]),
    .sample_reload   (gate_read[31]),
    .sample_first    (gate_sample_first),
    .sample_base     (gate_sample_base),
    .sample_mu       (gate_read[43:32]),
    .sample_angle    (gate_read[53:44]),
    .window_valid    (gate_window[0]),
    .window_taps     (gate_window[TAPS*32:1]),
    .window_mu       (gate_window[TAPS*32+12:TAPS*32+1]),
    .window_angle    (gate_window[TAPS*32+22:TAPS*32+13]),
    .window_first    (gate_window[TAPS*32+23])
  );

  // Every register but the mutated one
  logic same_state;

  assign same_state =
      gold.busy == gate.busy &&
      gold.held == gate.held &&
      gold.reload_pending == gate.reload_pending &&
      gold.first_pending == gate.first_pending &&
      gold.restart_pending == gate.restart_pending &&
      gold.saturation_pending == gate.saturation_pending &&
      gold.read_index == gate.read_index &&
      gold.bank1_base == gate.bank1_base &&
      gold.bank0_base == gate.bank0_base &&
      gold.delay_accumulator == gate.delay_accumulator &&
      gold.delay_increment == gate.delay_increment &&
      gold.phase_accumulator == gate.phase_accumulator &&
      gold.phase_increment == gate.phase_increment &&
      gold.outstanding == gate.outstanding &&
      gold.issue == gate.issue &&
      gold.dly_sat_event == gate.dly_sat_event &&
      gold.no_start_event == gate.no_start_event &&
      gold.extra_cycle == gate.extra_cycle &&
      gold.last_cycle == gate.last_cycle &&
      gold.after_extra == gate.after_extra &&
      gold.ren == gate.ren &&
      gold.read_first_pair == gate.read_first_pair &&
      gold.read_extra_pair == gate.read_extra_pair &&
      gold.read_last_pair == gate.read_last_pair &&
      gold.raddr1 == gate.raddr1 &&
      gold.raddr0 == gate.raddr0 &&
      gold.read_swap == gate.read_swap &&
      gold.sample_odd == gate.sample_odd &&
      gold.sample_base == gate.sample_base &&
      gold.sample_mu == gate.sample_mu &&
      gold.sample_angle == gate.sample_angle &&
      gold_taps.data_first_pair == gate_taps.data_first_pair &&
      gold_taps.data_last_pair == gate_taps.data_last_pair &&
      gold_taps.data_swap == gate_taps.data_swap &&
      gold_taps.data_odd == gate_taps.data_odd &&
      gold_taps.data_first == gate_taps.data_first &&
      gold_taps.data_zero == gate_taps.data_zero &&
      gold_taps.data_mu == gate_taps.data_mu &&
      gold_taps.data_angle == gate_taps.data_angle &&
      gold_taps.first_lower == gate_taps.first_lower &&
      gold_taps.first_upper == gate_taps.first_upper &&
      gold_taps.window_taps == gate_taps.window_taps &&
      gold_taps.window_mu == gate_taps.window_mu &&
      gold_taps.window_angle == gate_taps.window_angle &&
      gold_taps.window_first == gate_taps.window_first &&
      gold_taps.window_valid == gate_taps.window_valid;

  // Start-up
  // Both copies start from one arbitrary state, and the first cycle is a
  // reset (Bohol-HBF interface, Resets). The mutant starts out showing the
  // same sample_first as the original.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) begin
      assume (rst);
      assume (same_state);
      assume (gate_sample_first == gold_sample_first);
    end
  end

  // Equal outputs in every cycle
  always @(*) begin
    assert (gold_read == gate_read);
    assert (gold_sample_base == gate_sample_base);
    assert (gold_window == gate_window);
  end

  // Helper invariants
  // The mutant's flop toggles on every cycle without an issue and shows its
  // inverse. Issues are never on adjacent cycles, so the value is right again
  // in the cycle in which the window takes it, two cycles after the issue.
  always @(*) begin
    if (started) begin
      assert (!gold.extra_cycle);
      if (gold.last_cycle)
        assert (gate.sample_first_stored == gold.sample_first && !gold.issue);
      if (gold.read_last_pair)
        assert (gate_sample_first == gold_sample_first);
      assert (same_state);
    end
  end

endmodule
