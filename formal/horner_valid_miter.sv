// Miter of the Farrow interpolator against the mutant whose last Horner step keeps
// mid_valid out of the reset. Both copies take the same windows. tail_side is compared
// only in cycles with tail_strobe, because the sine table loads it only then.
module horner_valid_miter #(
  parameter int TAPS = 4
) (
  input logic                clk,
  input logic                rst,
  input logic                window_valid,
  input logic [TAPS*32-1:0]  window_taps,
  input logic [22:0]         window_side
);

  localparam int SIDE_BITS = 23;
  localparam int STAGES = TAPS - 1;

  logic                  gold_strobe;
  logic [SIDE_BITS-1:0]  gold_tail;
  logic                  gold_valid;
  logic signed [17:0]    gold_i;
  logic signed [17:0]    gold_q;
  logic [SIDE_BITS-1:0]  gold_side;

  logic                  gate_strobe;
  logic [SIDE_BITS-1:0]  gate_tail;
  logic                  gate_valid;
  logic signed [17:0]    gate_i;
  logic signed [17:0]    gate_q;
  logic [SIDE_BITS-1:0]  gate_side;

  hbf_farrow #(
    .TAPS     (TAPS),
    .SIDE_BITS(SIDE_BITS)
  ) gold (
    .clk         (clk),
    .rst         (rst),
    .window_valid(window_valid),
    .window_taps (window_taps),
    .window_side (window_side),
    .tail_strobe (gold_strobe),
    .tail_side   (gold_tail),
    .out_valid   (gold_valid),
    .out_i       (gold_i),
    .out_q       (gold_q),
    .out_side    (gold_side)
  );

  hbf_farrow_mutant #(
    .TAPS     (TAPS),
    .SIDE_BITS(SIDE_BITS)
  ) gate (
    .clk         (clk),
    .rst         (rst),
    .window_valid(window_valid),
    .window_taps (window_taps),
    .window_side (window_side),
    .tail_strobe (gate_strobe),
    .tail_side   (gate_tail),
    .out_valid   (gate_valid),
    .out_i       (gate_i),
    .out_q       (gate_q),
    .out_side    (gate_side)
  );

  // Start-up and resets
  logic started;
  logic settled;

  reset_rule resets (
    .clk    (clk),
    .rst    (rst),
    .started(started),
    .settled(settled)
  );

  logic same_state;

  assign same_state =
      gold.second_half == gate.second_half &&
      gold.sum_valid == gate.sum_valid &&
      gold.sum_odd == gate.sum_odd &&
      gold.coefficient_valid == gate.coefficient_valid &&
      gold.coefficient_odd == gate.coefficient_odd &&
      gold.coefficient_side == gate.coefficient_side &&
      gold.g_step[1].u_stage.mid_valid == gate.g_step[1].u_stage.g_original.u_stage.mid_valid &&
      gold.g_step[1].u_stage.mid_odd == gate.g_step[1].u_stage.g_original.u_stage.mid_odd &&
      gold.g_step[1].u_stage.out_valid == gate.g_step[1].u_stage.g_original.u_stage.out_valid &&
      gold.g_step[1].u_stage.out_odd == gate.g_step[1].u_stage.g_original.u_stage.out_odd &&
      gold.g_step[1].u_stage.out_side == gate.g_step[1].u_stage.g_original.u_stage.out_side &&
      gold.g_step[2].u_stage.mid_valid == gate.g_step[2].u_stage.g_original.u_stage.mid_valid &&
      gold.g_step[2].u_stage.mid_odd == gate.g_step[2].u_stage.g_original.u_stage.mid_odd &&
      gold.g_step[2].u_stage.out_valid == gate.g_step[2].u_stage.g_original.u_stage.out_valid &&
      gold.g_step[2].u_stage.out_odd == gate.g_step[2].u_stage.g_original.u_stage.out_odd &&
      gold.g_step[2].u_stage.out_side == gate.g_step[2].u_stage.g_original.u_stage.out_side &&
      gold.g_step[3].u_stage.mid_odd == gate.g_step[3].u_stage.g_mutant.u_stage.mid_odd &&
      gold.g_step[3].u_stage.out_valid == gate.g_step[3].u_stage.g_mutant.u_stage.out_valid &&
      gold.g_step[3].u_stage.out_odd == gate.g_step[3].u_stage.g_mutant.u_stage.out_odd &&
      gold.pending_i == gate.pending_i &&
      gold.out_i == gate.out_i &&
      gold.out_q == gate.out_q &&
      gold.out_side == gate.out_side &&
      gold.out_valid == gate.out_valid;

  always @(*) begin
    if (!started) begin
      assume (same_state);
      assume (gold.g_step[3].u_stage.mid_valid == gate.g_step[3].u_stage.g_mutant.u_stage.mid_valid);
      assume (gold.g_step[3].u_stage.out_side == gate.g_step[3].u_stage.g_mutant.u_stage.out_side);
    end
  end

  // Equal outputs in every cycle
  always @(*) begin
    assert (gold_strobe == gate_strobe);
    if (gold_strobe)
      assert (gold_tail == gate_tail);
    assert (gold_valid == gate_valid);
    assert (gold_i == gate_i);
    assert (gold_q == gate_q);
    assert (gold_side == gate_side);
  end

  // Helper invariants
  // Out of reset the mutated mid_valid equals the original. Its extra load
  // of out_side during a reset is overwritten by the next in-phase half,
  // which always passes before a valid leaves the step.
  logic mid_same;
  logic side_same;

  assign mid_same = gold.g_step[3].u_stage.mid_valid == gate.g_step[3].u_stage.g_mutant.u_stage.mid_valid;
  assign side_same = gold.g_step[3].u_stage.out_side == gate.g_step[3].u_stage.g_mutant.u_stage.out_side;

  always @(*) begin
    if (settled) begin
      assert (same_state);
      if (!rst)
        assert (mid_same);
      if (!side_same)
        assert (!gold.g_step[3].u_stage.out_valid);
      if (!side_same && gold.g_step[3].u_stage.mid_valid)
        assert (!gold.g_step[3].u_stage.mid_odd);
    end
  end

endmodule
