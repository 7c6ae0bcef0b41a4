// Miter of the delay line against the mutant that also writes bank 1 with bank 0's words.
// The banks are abstracted: read data is free, and the mutant's bank 1 equals the
// original's except in the one entry that a mutant-only write has touched and no
// later write has restored. Both copies' tap windows take the read data, so a
// differing word that reaches a tap shows at the window outputs.
module bank1_write_miter (
  input logic         clk,
  input logic         rst,
  input logic [31:0]  smp_data,
  input logic         smp_first,
  input logic         smp_valid,
  input logic         start,
  input logic [24:0]  delay,
  input logic [16:0]  delay_step,
  input logic [23:0]  phase,
  input logic [23:0]  phase_step,
  input logic [4:0]   out_space,
  input logic         retire,
  input logic [63:0]  bank0_word,
  input logic [63:0]  bank1_word,
  input logic [63:0]  differing_word
);

  localparam int TAPS = 4;
  localparam logic [24:0] DELAY_MAX = 25'(480 * 65536);

  // Write sides
  logic        gold_ready;
  logic        gold_wen0;
  logic        gold_wen1;
  logic [6:0]  gold_waddr;
  logic [63:0] gold_wdata;
  logic [8:0]  gold_accepted;
  logic [8:0]  gold_stored;
  logic        gold_mark_valid;
  logic [8:0]  gold_mark_index;

  logic        gate_ready;
  logic        gate_wen0;
  logic        gate_wen1;
  logic [6:0]  gate_waddr;
  logic [63:0] gate_wdata;
  logic [8:0]  gate_accepted;
  logic [8:0]  gate_stored;
  logic        gate_mark_valid;
  logic [8:0]  gate_mark_index;

  logic        mark_take;
  logic [8:0]  read_index;

  hbf_sample_write gold (
    .clk       (clk),
    .rst       (rst),
    .smp_data  (smp_data),
    .smp_first (smp_first),
    .smp_valid (smp_valid),
    .smp_ready (gold_ready),
    .read_index(read_index),
    .mark_take (mark_take),
    .wen0      (gold_wen0),
    .wen1      (gold_wen1),
    .waddr     (gold_waddr),
    .wdata     (gold_wdata),
    .accepted  (gold_accepted),
    .stored    (gold_stored),
    .mark_valid(gold_mark_valid),
    .mark_index(gold_mark_index)
  );

  hbf_sample_write_mutant gate (
    .clk       (clk),
    .rst       (rst),
    .smp_data  (smp_data),
    .smp_first (smp_first),
    .smp_valid (smp_valid),
    .smp_ready (gate_ready),
    .read_index(read_index),
    .mark_take (mark_take),
    .wen0      (gate_wen0),
    .wen1      (gate_wen1),
    .waddr     (gate_waddr),
    .wdata     (gate_wdata),
    .accepted  (gate_accepted),
    .stored    (gate_stored),
    .mark_valid(gate_mark_valid),
    .mark_index(gate_mark_index)
  );

  // Read side
  // One copy serves both, because every write-side output that it reads is
  // asserted equal below.
  logic        ren;
  logic [6:0]  raddr0;
  logic [6:0]  raddr1;
  logic        read_first_pair;
  logic        read_extra_pair;
  logic        read_last_pair;
  logic        read_swap;
  logic        sample_odd;
  logic        sample_same_word;
  logic        sample_reload;
  logic        sample_first;
  logic [11:0] sample_mu;
  logic [9:0]  sample_angle;
  logic        dly_sat_event;
  logic        no_start_event;

  hbf_sample_read #(
    .TAPS       (TAPS),
    .QUEUE_DEPTH(8)
  ) reader (
    .clk             (clk),
    .rst             (rst),
    .start           (start),
    .delay           (delay),
    .delay_step      (delay_step),
    .phase           (phase),
    .phase_step      (phase_step),
    .accepted        (gold_accepted),
    .stored          (gold_stored),
    .mark_valid      (gold_mark_valid),
    .mark_index      (gold_mark_index),
    .mark_take       (mark_take),
    .read_index      (read_index),
    .out_space       (out_space),
    .retire          (retire),
    .ren             (ren),
    .raddr0          (raddr0),
    .raddr1          (raddr1),
    .read_first_pair (read_first_pair),
    .read_extra_pair (read_extra_pair),
    .read_last_pair  (read_last_pair),
    .read_swap       (read_swap),
    .sample_odd      (sample_odd),
    .sample_same_word(sample_same_word),
    .sample_reload   (sample_reload),
    .sample_first    (sample_first),
    .sample_mu       (sample_mu),
    .sample_angle    (sample_angle),
    .dly_sat_event   (dly_sat_event),
    .no_start_event  (no_start_event)
  );

  // Bank 1 difference
  // A write that only the mutant makes leaves one entry differing until the
  // original writes that entry too.
  logic       differing = 1'b0;
  logic [6:0] differing_entry;

  always_ff @(posedge clk) begin
    if (gate_wen1 && !gold_wen1) begin
      differing <= 1'b1;
      differing_entry <= gold_waddr;
    end else if (gold_wen1 && gold_waddr == differing_entry) begin
      differing <= 1'b0;
    end
  end

  // Bank outputs, read before write and held while ren is low
  logic [63:0] rdata0;
  logic [63:0] gold_rdata1;
  logic [63:0] gate_rdata1;
  logic        read_differs;

  assign read_differs = differing && raddr1 == differing_entry;

  always_ff @(posedge clk) begin
    if (ren) begin
      rdata0 <= bank0_word;
      gold_rdata1 <= bank1_word;
      gate_rdata1 <= read_differs ? differing_word : bank1_word;
    end
  end

  // Tap windows
  localparam int WINDOW_BITS = 1 + TAPS * 32 + 12 + 10 + 1;

  logic [WINDOW_BITS-1:0] gold_window;
  logic [WINDOW_BITS-1:0] gate_window;

  hbf_tap_window #(
    .TAPS(TAPS)
  ) gold_taps (
    .clk             (clk),
    .rst             (rst),
    .rdata0          (rdata0),
    .rdata1          (gold_rdata1),
    .read_first_pair (read_first_pair),
    .read_extra_pair (read_extra_pair),
    .read_last_pair  (read_last_pair),
    .read_swap       (read_swap),
    .sample_odd      (sample_odd),
    .sample_same_word(sample_same_word),
    .sample_reload   (sample_reload),
    .sample_first    (sample_first),
    .sample_mu       (sample_mu),
    .sample_angle    (sample_angle),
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
    .rdata1          (gate_rdata1),
    .read_first_pair (read_first_pair),
    .read_extra_pair (read_extra_pair),
    .read_last_pair  (read_last_pair),
    .read_swap       (read_swap),
    .sample_odd      (sample_odd),
    .sample_same_word(sample_same_word),
    .sample_reload   (sample_reload),
    .sample_first    (sample_first),
    .sample_mu       (sample_mu),
    .sample_angle    (sample_angle),
    .window_valid    (gate_window[0]),
    .window_taps     (gate_window[TAPS*32:1]),
    .window_mu       (gate_window[TAPS*32+12:TAPS*32+1]),
    .window_angle    (gate_window[TAPS*32+22:TAPS*32+13]),
    .window_first    (gate_window[TAPS*32+23])
  );

  // Start-up
  // Both copies start from one arbitrary state with equal banks, and the
  // first two cycles are a reset, the shortest that the core reset
  // synchronizer gives (Bohol-HBF interface, Resets). Later core resets are
  // left out: the line keeps its contents through a reset, and the outputs
  // that read samples from before it are not specified.
  logic       started = 1'b0;
  logic [1:0] age = 2'd0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (age != 2'd3)
      age <= age + 2'd1;
  end

  logic same_window;

  assign same_window =
      gold_taps.data_first_pair == gate_taps.data_first_pair &&
      gold_taps.data_last_pair == gate_taps.data_last_pair &&
      gold_taps.data_swap == gate_taps.data_swap &&
      gold_taps.data_odd == gate_taps.data_odd &&
      gold_taps.data_first == gate_taps.data_first &&
      gold_taps.data_mu == gate_taps.data_mu &&
      gold_taps.data_angle == gate_taps.data_angle &&
      gold_taps.first_lower == gate_taps.first_lower &&
      gold_taps.first_upper == gate_taps.first_upper &&
      gold_taps.window_taps == gate_taps.window_taps &&
      gold_taps.window_mu == gate_taps.window_mu &&
      gold_taps.window_angle == gate_taps.window_angle &&
      gold_taps.window_first == gate_taps.window_first &&
      gold_taps.window_valid == gate_taps.window_valid;

  logic same_write;

  assign same_write =
      gold.smp_ready == gate.smp_ready &&
      gold.storing == gate.storing &&
      gold.write_index == gate.write_index &&
      gold.in_take == gate.in_take &&
      gold.in_first == gate.in_first &&
      gold.in_index == gate.in_index &&
      gold.in_data == gate.in_data &&
      gold.low_half == gate.low_half &&
      gold.waddr == gate.waddr &&
      gold.wdata == gate.wdata &&
      gold.wen0 == gate.wen0 &&
      gold.accepted == gate.accepted &&
      gold.stored == gate.stored &&
      gold.mark_valid == gate.mark_valid &&
      gold.mark_index == gate.mark_index;

  always @(*) begin
    if (age < 2'd2)
      assume (rst);
    else
      assume (!rst);
    if (!started) begin
      assume (same_write);
      assume (gold.wen1 == gate.wen1);
      assume (same_window);
      assume (gold_rdata1 == gate_rdata1);
      assume (!differing);
    end
  end

  // Equal outputs in every cycle
  always @(*) begin
    assert (gold_ready == gate_ready);
    assert (gold_wen0 == gate_wen0);
    assert (gold_waddr == gate_waddr);
    assert (gold_wdata == gate_wdata);
    assert (gold_accepted == gate_accepted);
    assert (gold_stored == gate_stored);
    assert (gold_mark_valid == gate_mark_valid);
    assert (gold_mark_index == gate_mark_index);
    assert (gold_window == gate_window);
  end

  // Helper invariants
  // The write side keeps fewer than 24 samples ahead of the read index and
  // the delay stays within 480.0, so the window reaches at most 482 samples
  // back. The differing entry holds the two samples after the newest word,
  // which are either not stored yet or 510 behind it.
  logic [8:0] lead;
  logic [8:0] mark_lead;

  assign lead = gold.accepted - read_index;
  assign mark_lead = gold.mark_index - read_index;

  always @(*) begin
    if (age == 2'd3) begin
      assert (same_write);
      assert (same_window);
      assert (gate.wen1 == (gold.wen0 | gold.wen1));
      assert (gold.write_index == gold.in_index + 9'(gold.in_take));
      assert (gold.accepted == gold.in_index);
      assert (gold.stored == {gold.accepted[8:1], 1'b0} - {7'd0, gold.wen0 | gold.wen1, 1'b0});
      if (gold.wen0 || gold.wen1)
        assert (gold.waddr == gold.stored[8:2] && gold.wen1 == gold.stored[1]);
      assert (lead <= 9'd24);
      if (gold.mark_valid)
        assert (mark_lead < lead);
      if (reader.busy)
        assert (reader.bank1_base == read_index - 9'd1 && reader.bank0_base == read_index + 9'd1);
      assert (reader.delay_accumulator <= DELAY_MAX);
      assert (!reader.extra_cycle);
      if (differing)
        assert (differing_entry == gold.stored[8:2] && gold.stored[1]);
      if (gate_wen1 && !gold_wen1)
        assert (!differing || differing_entry == gold_waddr);
    end
  end

endmodule
