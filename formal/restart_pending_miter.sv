// Miter of the delay line's read side against the mutants of its restart_arrived input
// (hbf_sample_path). The gate copy takes the queue's out_first alone, or a constant 1 with
// STUCK set, in place of out_valid & out_first. One write side serves both copies, since
// every read-side output that it reads is asserted equal. The tap window, interpolator,
// rotator and output queue are replaced by a channel that passes each issued sample, with
// its first flag, to the queue output in issue order at any pace, and retires it two
// cycles later.
module restart_pending_miter #(
  parameter bit STUCK = 1'b0
) (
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
  input logic         discarding,
  input logic         leave
);

  localparam int TAPS = 4;
  localparam int QUEUE_DEPTH = 8;
  localparam int READ_BITS = 68;

  // Write side
  logic        smp_ready;
  logic        wen0;
  logic        wen1;
  logic [6:0]  waddr;
  logic [63:0] wdata;
  logic [8:0]  accepted;
  logic [8:0]  stored;
  logic        wrapped;
  logic        mark_valid;
  logic [8:0]  mark_index;

  logic [READ_BITS-1:0] gold_read;
  logic [READ_BITS-1:0] gate_read;

  hbf_sample_write writer (
    .clk       (clk),
    .rst       (rst),
    .smp_data  (smp_data),
    .smp_first (smp_first),
    .smp_valid (smp_valid),
    .smp_ready (smp_ready),
    .read_index(gold_read[9:1]),
    .mark_take (gold_read[0]),
    .wen0      (wen0),
    .wen1      (wen1),
    .waddr     (waddr),
    .wdata     (wdata),
    .accepted  (accepted),
    .stored    (stored),
    .wrapped   (wrapped),
    .mark_valid(mark_valid),
    .mark_index(mark_index)
  );

  // Queue output of the channel
  logic out_valid;
  logic out_first;
  logic retire;
  logic gate_arrived;

  assign gate_arrived = STUCK ? 1'b1 : out_first;

  // Read sides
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
    .restart_arrived (out_valid & out_first),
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
    .sample_first    (gold_read[32]),
    .sample_base     (gold_read[43:33]),
    .sample_mu       (gold_read[55:44]),
    .sample_angle    (gold_read[65:56]),
    .dly_sat_event   (gold_read[66]),
    .no_start_event  (gold_read[67])
  );

  hbf_sample_read #(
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
    .restart_arrived (gate_arrived),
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
    .sample_first    (gate_read[32]),
    .sample_base     (gate_read[43:33]),
    .sample_mu       (gate_read[55:44]),
    .sample_angle    (gate_read[65:56]),
    .dly_sat_event   (gate_read[66]),
    .no_start_event  (gate_read[67])
  );

  // Sample channel
  // A sample enters with read_first_pair, the cycle after its issue. The
  // queue's out_first is not reset and holds the last sample sent, so after a
  // reset it is a free value.
  logic       entering;
  logic [5:0] in_flight;
  logic       flag_present;
  logic [5:0] flag_ahead;
  logic       leaving;
  logic [1:0] history;

  assign entering = gold_read[25];
  assign leaving = leave && in_flight != 6'd0;
  assign retire = history[1];

  always_ff @(posedge clk) begin
    if (leaving)
      out_first <= flag_present && flag_ahead == 6'd0;

    if (rst) begin
      in_flight <= 6'd0;
      flag_present <= 1'b0;
      flag_ahead <= 6'd0;
      out_valid <= 1'b0;
      history <= 2'd0;
    end else begin
      in_flight <= in_flight + 6'(entering) - 6'(leaving);
      out_valid <= leaving;
      history <= {history[0], out_valid};
      if (entering && gold_read[32]) begin
        flag_present <= 1'b1;
        flag_ahead <= in_flight - 6'(leaving);
      end else if (leaving && flag_present) begin
        flag_present <= flag_ahead != 6'd0;
        flag_ahead <= flag_ahead - 6'd1;
      end
    end
  end

  // Symbol length
  // A sample with smp_first is taken at least 64 samples after the previous
  // one (Bohol-HBF interface, Returned samples and the delay line).
  logic       take;
  logic       seen_first;
  logic [6:0] since_first;

  assign take = writer.take;

  always_ff @(posedge clk) begin
    if (rst) begin
      seen_first <= 1'b0;
      since_first <= 7'd0;
    end else if (take) begin
      seen_first <= seen_first | smp_first;
      since_first <= smp_first ? 7'd1 : (since_first == 7'd127 ? 7'd127 : since_first + 7'd1);
    end
  end

  // Mark of the last restart
  logic [8:0] restart_mark;

  always_ff @(posedge clk) begin
    if (gold.restart_begin)
      restart_mark <= mark_index;
  end

  // Start-up and resets
  logic started;
  logic settled;

  reset_rule resets (
    .clk    (clk),
    .rst    (rst),
    .started(started),
    .settled(settled)
  );

  logic same_read;

  assign same_read =
      gold.busy == gate.busy &&
      gold.held == gate.held &&
      gold.reload_pending == gate.reload_pending &&
      gold.first_pending == gate.first_pending &&
      gold.saturation_pending == gate.saturation_pending &&
      gold.read_index == gate.read_index &&
      gold.bank1_base == gate.bank1_base &&
      gold.bank0_base == gate.bank0_base &&
      gold.delay_accumulator == gate.delay_accumulator &&
      gold.delay_increment == gate.delay_increment &&
      gold.phase_accumulator == gate.phase_accumulator &&
      gold.phase_increment == gate.phase_increment &&
      gold.issue == gate.issue &&
      gold.extra_cycle == gate.extra_cycle &&
      gold.last_cycle == gate.last_cycle &&
      gold.after_extra == gate.after_extra &&
      gold.outstanding == gate.outstanding &&
      gold_read == gate_read;

  // Input rules
  // out_space counts free entries of the 16-entry lane FIFO (Bohol-HBF
  // interface, DFE lanes).
  always @(*) begin
    if (!started) begin
      assume (same_read);
      assume (gold.restart_pending == gate.restart_pending);
    end
    assume (out_space <= 5'd16);
    if (take && smp_first && seen_first)
      assume (since_first >= 7'd64);
  end

  // Equal outputs in every cycle
  always @(*) begin
    assert (gold_read == gate_read);
  end

  // Helper invariants
  // A restart is pending from the release that begins it until its first
  // sample leaves the queue. Until then at most 24 samples have been issued
  // after it, because every one holds a credit, and the write side is at most
  // 24 samples ahead of the read index, so the next mark cannot have been
  // taken and the pending flag is never read.
  logic [8:0] lead;
  logic [8:0] since_restart;
  logic [8:0] latest_first;
  logic [5:0] behind;

  assign lead = writer.write_index - gold.read_index;
  assign since_restart = gold.read_index - restart_mark;
  assign latest_first = writer.in_first ? writer.in_index : mark_index;
  assign behind = in_flight - flag_ahead;

  always @(*) begin
    if (settled && !rst) begin
      assert (same_read);
      if (gate.restart_pending)
        assert (gold.restart_pending);

      assert (writer.write_index == writer.in_index + 9'(writer.in_take));
      assert (accepted == writer.in_index);
      assert (lead <= 9'd24);
      assert (accepted - gold.read_index <= lead);
      if (gold.issue)
        assert (accepted != gold.read_index);
      if (writer.smp_ready)
        assert (lead < 9'd24);
      if (seen_first && since_first != 7'd127)
        assert (writer.write_index - latest_first == 9'(since_first));
      if (mark_valid || writer.in_first)
        assert (seen_first);
      if (writer.in_first)
        assert (since_first == 7'd1);
      if (mark_valid)
        assert (since_first <= 7'd24);
      if (mark_valid)
        assert (mark_index - gold.read_index < accepted - gold.read_index && !writer.in_first);

      assert (7'(gold.outstanding) == 7'(in_flight) + 7'(entering) + 7'(out_valid) + 7'(history[0]) + 7'(history[1]));
      assert (gold.outstanding <= 6'd24);
      if (gold.issue)
        assert (gold.outstanding <= 6'd23);
      if (flag_present)
        assert (flag_ahead < in_flight);

      if (gold.first_pending || (entering && gold_read[32]) || flag_present || (out_valid && out_first))
        assert (gold.restart_pending);
      if (gold.restart_pending) begin
        assert (gold.busy);
        assert (!mark_valid && !writer.in_first);
        assert (seen_first && restart_mark == mark_index);
        assert (writer.write_index - restart_mark == 9'(since_first));
        assert (9'(gold.first_pending) + 9'(entering && gold_read[32]) + 9'(flag_present)
                + 9'(out_valid && out_first) == 9'd1);
        if (gold.first_pending)
          assert (since_restart == 9'd0);
        if (entering && gold_read[32])
          assert (since_restart == 9'd1);
        if (flag_present)
          assert (since_restart == 9'(behind) + 9'(entering));
        if (out_valid && out_first)
          assert (since_restart == 9'd1 + 9'(in_flight) + 9'(entering));
      end
    end
  end

endmodule
