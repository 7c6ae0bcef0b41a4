// Miter of hbf_farrow against the mutant whose c_0 rounding constant reads 160
module farrow_rounding_miter (
  input logic         clk,
  input logic         rst,
  input logic         window_valid,
  input logic [127:0] window_taps,
  input logic [22:0]  window_side
);

  localparam int TAPS = 4;
  localparam int SIDE_BITS = 23;
  localparam int OUT_BITS = 1 + SIDE_BITS + 1 + 18 + 18 + SIDE_BITS;

  logic [OUT_BITS-1:0] gold_out;
  logic [OUT_BITS-1:0] gate_out;

  hbf_farrow #(
    .TAPS     (TAPS),
    .SIDE_BITS(SIDE_BITS)
  ) gold (
    .clk         (clk),
    .rst         (rst),
    .window_valid(window_valid),
    .window_taps (window_taps),
    .window_side (window_side),
    .tail_strobe (gold_out[0]),
    .tail_side   (gold_out[23:1]),
    .out_valid   (gold_out[24]),
    .out_i       (gold_out[42:25]),
    .out_q       (gold_out[60:43]),
    .out_side    (gold_out[83:61])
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
    .tail_strobe (gate_out[0]),
    .tail_side   (gate_out[23:1]),
    .out_valid   (gate_out[24]),
    .out_i       (gate_out[42:25]),
    .out_q       (gate_out[60:43]),
    .out_side    (gate_out[83:61])
  );

  // Registers on the path of c_0
  logic same_tail;

  assign same_tail =
      gold.pending_i == gate.pending_i &&
      gold.out_i == gate.out_i &&
      gold.out_q == gate.out_q &&
      gold.out_side == gate.out_side &&
      gold.out_valid == gate.out_valid;

  // Start-up
  // Both copies start from one arbitrary state, and the first cycle is a
  // reset (Bohol-HBF interface, Resets). The sums hold power-up values for
  // one cycle, so c_0 and the registers behind it may differ until that
  // value has passed, with no valid sample beside it.
  logic       started = 1'b0;
  logic [3:0] age;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!started)
      age <= 4'd0;
    else if (age != 4'd15)
      age <= age + 4'd1;
  end

  always @(*) begin
    if (!started) begin
      assume (rst);
      assume (gold.coefficient[0] == gate.coefficient[0]);
      assume (gold.g_step[3].g_delay.coefficient_shift[0] == gate.g_step[3].g_delay.coefficient_shift[0]);
      assume (gold.g_step[3].g_delay.coefficient_shift[1] == gate.g_step[3].g_delay.coefficient_shift[1]);
      assume (gold.g_step[3].g_delay.coefficient_shift[2] == gate.g_step[3].g_delay.coefficient_shift[2]);
      assume (gold.g_step[3].g_delay.coefficient_shift[3] == gate.g_step[3].g_delay.coefficient_shift[3]);
      assume (gold.g_step[3].u_stage.mid_c == gate.g_step[3].u_stage.mid_c);
      assume (gold.g_step[3].u_stage.out_h == gate.g_step[3].u_stage.out_h);
      assume (same_tail);
    end
  end

  // Equal outputs in every cycle
  always @(*) begin
    assert (gold_out == gate_out);
  end

  // Helper invariants
  // Row 0 of the 4-tap table is 16384 at tap 1 and 0 elsewhere, so the sum of
  // c_0 is a multiple of 256 and either constant gives the same c_0.
  always @(*) begin
    if (started) begin
      assert (same_tail);
      assert (((gold.sum_low[0] + gold.sum_high[0]) & 32'hff) == 0 || age == 4'd0);
      assert (gold.coefficient[0] == gate.coefficient[0] || age < 4'd2);
      assert (gold.g_step[3].g_delay.coefficient_shift[0] == gate.g_step[3].g_delay.coefficient_shift[0] || age < 4'd3);
      assert (gold.g_step[3].g_delay.coefficient_shift[1] == gate.g_step[3].g_delay.coefficient_shift[1] || age < 4'd4);
      assert (gold.g_step[3].g_delay.coefficient_shift[2] == gate.g_step[3].g_delay.coefficient_shift[2] || age < 4'd5);
      assert (gold.g_step[3].g_delay.coefficient_shift[3] == gate.g_step[3].g_delay.coefficient_shift[3] || age < 4'd6);
      assert (gold.g_step[3].u_stage.mid_c == gate.g_step[3].u_stage.mid_c || age < 4'd7);
      assert (gold.g_step[3].u_stage.out_h == gate.g_step[3].u_stage.out_h || age < 4'd8);
      assert (!(gold.coefficient_valid && age < 4'd2));
      assert (!(gold.g_step[1].u_stage.mid_valid && age < 4'd3));
      assert (!(gold.g_step[1].u_stage.out_valid && age < 4'd4));
      assert (!(gold.g_step[2].u_stage.mid_valid && age < 4'd5));
      assert (!(gold.g_step[2].u_stage.out_valid && age < 4'd6));
      assert (!(gold.g_step[3].u_stage.mid_valid && age < 4'd7));
      assert (!(gold.g_step[3].u_stage.out_valid && age < 4'd8));
    end
  end

endmodule
