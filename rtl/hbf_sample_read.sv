// Delay-line read side: symbol control, delay and phase accumulators, bank addresses.
// A release starts the stored symbol at the read index, reloading the delay and
// phase from the working registers. Every output sample takes one issue cycle,
// which derives both bank addresses from the delay accumulator, and a second
// read cycle for the next word pair (a third for the first window of a symbol
// at eight taps). The symbol ends when the read index reaches the next mark.
module hbf_sample_read #(
  parameter int TAPS = 6,
  parameter int QUEUE_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [24:0] delay,
  input  logic [16:0] delay_step,
  input  logic [23:0] phase,
  input  logic [23:0] phase_step,
  input  logic [8:0]  accepted,
  input  logic [8:0]  stored,
  input  logic        mark_valid,
  input  logic [8:0]  mark_index,
  output logic        mark_take,
  output logic [8:0]  read_index,
  input  logic [4:0]  out_space,
  input  logic        retire,
  output logic        ren,
  output logic [6:0]  raddr0,
  output logic [6:0]  raddr1,
  output logic        pin_first_pair,
  output logic        pin_extra_pair,
  output logic        pin_last_pair,
  output logic        pin_swap,
  output logic        slot_odd,
  output logic        slot_same,
  output logic        slot_reload,
  output logic        slot_first,
  output logic [11:0] slot_mu,
  output logic [9:0]  slot_angle,
  output logic        dly_sat_event,
  output logic        no_start_event
);

  localparam int OFFSET_FIRST = -((TAPS - 1) / 2);
  localparam int OFFSET_LAST = TAPS - 1 + OFFSET_FIRST;
  localparam bit EXTRA = (TAPS == 8);
  localparam logic [8:0] BANK1_BIAS = 9'(OFFSET_FIRST + int'(EXTRA));
  localparam logic [8:0] BANK0_BIAS = 9'(OFFSET_FIRST + int'(EXTRA) + 2);
  localparam logic [24:0] DELAY_MAX = 25'(480 * 65536);
  localparam logic [5:0] CREDIT_BASE = 6'(QUEUE_DEPTH);

  logic        busy;
  logic        held;
  logic        reload_pending;
  logic        first_pending;
  logic        sat_pending;
  logic [8:0]  bank1_base;
  logic [8:0]  bank0_base;
  logic [24:0] delay_acc;
  logic [16:0] delay_inc;
  logic [23:0] phase_acc;
  logic [23:0] phase_inc;
  logic        prev_swap;
  logic [5:0]  outstanding;

  logic        issue;
  logic        extra_cycle;
  logic        last_cycle;
  logic        after_extra;

  // Symbol start
  logic begin_symbol;

  assign begin_symbol = ~busy & (start | held) & mark_valid;
  assign mark_take = begin_symbol;

  // Issue conditions, evaluated in the cycle before the issue cycle
  logic        evaluate;
  logic        at_mark;
  logic        have_sample;
  logic [8:0]  stored_lead;
  logic [10:0] stored_reach;
  logic        stored_ok;
  logic        credit_ok;
  logic [8:0]  delay_whole;
  logic        delay_part;

  assign delay_whole = delay_acc[24:16];
  assign delay_part = |delay_acc[15:0];
  assign evaluate = busy & ~issue & ~extra_cycle;
  assign at_mark = mark_valid & (mark_index == read_index);
  assign have_sample = accepted != read_index;
  assign stored_lead = stored - read_index;
  assign stored_reach = {{2{stored_lead[8]}}, stored_lead} + {2'b00, delay_whole} + {10'd0, delay_part};
  assign stored_ok = $signed(stored_reach) > 11'(OFFSET_LAST);
  assign credit_ok = outstanding < {1'b0, out_space} + CREDIT_BASE;

  // Delay step with clamp at 0 and 480.0
  logic [25:0] delay_sum;
  logic        delay_under;
  logic        delay_over;
  logic [24:0] delay_next;

  assign delay_sum = {1'b0, delay_acc} + {{9{delay_inc[16]}}, delay_inc};
  assign delay_under = delay_sum[25];
  assign delay_over = ~delay_sum[25] & (delay_sum[24:0] > DELAY_MAX);
  assign delay_next = delay_under ? '0 : (delay_over ? DELAY_MAX : delay_sum[24:0]);

  logic reload_over;

  assign reload_over = delay > DELAY_MAX;

  // Bank addresses of the first word pair
  logic [8:0]  bank1_sum;
  logic [8:0]  bank0_sum;
  logic [15:0] fraction_neg;

  assign bank1_sum = bank1_base + ~delay_whole + {8'd0, ~delay_part};
  assign bank0_sum = bank0_base + ~delay_whole + {8'd0, ~delay_part};
  assign fraction_neg = ~delay_acc[15:0] + 16'd1;

  // Symbol state and accumulators
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      held <= 1'b0;
      reload_pending <= 1'b0;
      first_pending <= 1'b0;
      sat_pending <= 1'b0;
      read_index <= '0;
      bank1_base <= '0;
      bank0_base <= '0;
      delay_acc <= '0;
      delay_inc <= '0;
      phase_acc <= '0;
      phase_inc <= '0;
      issue <= 1'b0;
      dly_sat_event <= 1'b0;
      no_start_event <= 1'b0;
    end else begin
      issue <= evaluate & ~at_mark & have_sample & stored_ok & credit_ok;
      dly_sat_event <= issue & sat_pending;
      no_start_event <= ~busy & start & ~mark_valid;

      if (begin_symbol) begin
        held <= 1'b0;
      end else if (start & busy) begin
        held <= 1'b1;
      end else if (~busy) begin
        held <= 1'b0;
      end

      if (begin_symbol) begin
        busy <= 1'b1;
        reload_pending <= 1'b1;
        first_pending <= 1'b1;
        sat_pending <= reload_over;
        read_index <= mark_index;
        bank1_base <= mark_index + BANK1_BIAS;
        bank0_base <= mark_index + BANK0_BIAS;
        delay_acc <= reload_over ? DELAY_MAX : delay;
        delay_inc <= delay_step;
        phase_acc <= phase;
        phase_inc <= phase_step;
      end else if (evaluate & at_mark) begin
        busy <= 1'b0;
      end else if (issue) begin
        reload_pending <= 1'b0;
        first_pending <= 1'b0;
        sat_pending <= delay_under | delay_over;
        read_index <= read_index + 9'd1;
        bank1_base <= bank1_base + 9'd1;
        bank0_base <= bank0_base + 9'd1;
        delay_acc <= delay_next;
        phase_acc <= phase_acc + phase_inc;
      end
    end
  end

  // Read cycles
  // Only eight taps can need a fifth word. Later windows take it from the
  // window before, so only the first window of a symbol reads it, from the
  // pair below the first one, in an extra cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      extra_cycle <= 1'b0;
      last_cycle <= 1'b0;
      after_extra <= 1'b0;
      ren <= 1'b0;
      pin_first_pair <= 1'b0;
      pin_extra_pair <= 1'b0;
      pin_last_pair <= 1'b0;
    end else begin
      extra_cycle <= issue & EXTRA & reload_pending;
      last_cycle <= (issue & ~(EXTRA & reload_pending)) | extra_cycle;
      after_extra <= extra_cycle;
      ren <= issue | extra_cycle | last_cycle;
      pin_first_pair <= issue;
      pin_extra_pair <= extra_cycle;
      pin_last_pair <= last_cycle;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      raddr1 <= bank1_sum[8:2];
      raddr0 <= bank0_sum[8:2];
      pin_swap <= bank1_sum[1];
    end else if (extra_cycle) begin
      raddr1 <= raddr1 - 7'd1;
      raddr0 <= raddr0 - 7'd1;
    end else if (last_cycle) begin
      raddr1 <= raddr1 + (after_extra ? 7'd2 : 7'd1);
      raddr0 <= raddr0 + (after_extra ? 7'd2 : 7'd1);
    end
  end

  // Per-sample values for the window and the interpolator
  always_ff @(posedge clk) begin
    if (issue) begin
      prev_swap <= bank1_sum[1];
      slot_odd <= bank1_sum[0] ^ EXTRA;
      slot_same <= bank1_sum[1] == prev_swap;
      slot_reload <= reload_pending;
      slot_first <= first_pending;
      slot_mu <= fraction_neg[15:4];
      slot_angle <= phase_acc[23:14];
    end
  end

  // Output credit
  // Every issued sample holds a credit until its lane FIFO write shows in
  // out_space. The queue behind the rotator adds its own depth.
  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + {5'd0, issue} - {5'd0, retire};
    end
  end

  // Invariants
  always @(posedge clk) begin
    if (!rst) begin
      assert (delay_acc <= DELAY_MAX);
      assert (accepted - read_index <= 9'd24);
      assert (!(issue && extra_cycle));
      assert (outstanding <= 6'd16 + CREDIT_BASE);
    end
  end

endmodule
