// Read side of the delay line. A release starts the stored symbol at its mark and
// loads the delay and phase accumulators from the working registers. Every output
// sample takes one issue cycle, which derives both bank addresses from the delay,
// and a second read cycle for the next word pair (a third for the first window of
// a symbol at eight taps). The symbol ends when the read index reaches the next mark.
// While the lane FIFO discards, a release begins the next symbol at once, so that a
// lane restarts at the same distance from the release as at power-up.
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
  input  logic        wrapped,
  input  logic        mark_valid,
  input  logic [8:0]  mark_index,
  output logic        mark_take,
  output logic [8:0]  read_index,
  input  logic [4:0]  out_space,
  input  logic        retire,
  input  logic        discarding,
  input  logic        restart_arrived,
  output logic        ren,
  output logic [6:0]  raddr0,
  output logic [6:0]  raddr1,
  output logic        read_first_pair,
  output logic        read_extra_pair,
  output logic        read_last_pair,
  output logic        read_swap,
  output logic        sample_odd,
  output logic        sample_same_word,
  output logic        sample_reload,
  output logic        sample_first,
  output logic signed [10:0] sample_base,
  output logic [11:0] sample_mu,
  output logic [9:0]  sample_angle,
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
  logic        restart_pending;
  logic        saturation_pending;
  logic [8:0]  bank1_base;
  logic [8:0]  bank0_base;
  logic [24:0] delay_accumulator;
  logic [16:0] delay_increment;
  logic [23:0] phase_accumulator;
  logic [23:0] phase_increment;
  logic [5:0]  outstanding;

  logic        issue;
  logic        extra_cycle;
  logic        last_cycle;
  logic        after_extra;

  // Symbol start
  // A symbol that begins at a release while the lane FIFO discards carries
  // the first flag on its first sample, and only there does the FIFO store
  // again. A symbol begun late, after a held release, is left to the FIFO's
  // discard, so a lane reset can never restart a lane behind the others.
  logic release_begin;
  logic restart_begin;
  logic begin_symbol;

  assign release_begin = start & mark_valid & (~busy | (discarding & ~restart_pending));
  assign restart_begin = release_begin & discarding;
  assign begin_symbol = release_begin | (~busy & held & mark_valid);
  assign mark_take = begin_symbol;

  // Issue conditions, one cycle ahead
  // A restart begins while the read side is busy, so it can meet an issue
  // decided for the symbol it leaves. That issue is dropped, since it would
  // go out with the new symbol's index and delay unchecked against stored.
  logic        evaluate;
  logic        at_mark;
  logic        have_sample;
  logic [8:0]  stored_lead;
  logic [10:0] stored_reach;
  logic        stored_ok;
  logic        credit_ok;
  logic [8:0]  delay_integer;
  logic        delay_has_fraction;

  assign delay_integer = delay_accumulator[24:16];
  assign delay_has_fraction = |delay_accumulator[15:0];
  assign evaluate = busy & ~issue & ~extra_cycle;
  assign at_mark = mark_valid & (mark_index == read_index);
  assign have_sample = accepted != read_index;
  assign stored_lead = stored - read_index;
  assign stored_reach = {{2{stored_lead[8]}}, stored_lead} + {2'b00, delay_integer} + {10'd0, delay_has_fraction};
  assign stored_ok = $signed(stored_reach) > 11'(OFFSET_LAST);
  assign credit_ok = outstanding < {1'b0, out_space} + CREDIT_BASE;

  // Delay step, clamped to 0 and 480.0
  logic [25:0] delay_sum;
  logic        delay_under;
  logic        delay_over;
  logic [24:0] delay_next;

  assign delay_sum = {1'b0, delay_accumulator} + {{9{delay_increment[16]}}, delay_increment};
  assign delay_under = delay_sum[25];
  assign delay_over = ~delay_sum[25] & (delay_sum[24:0] > DELAY_MAX);
  assign delay_next = delay_under ? '0 : (delay_over ? DELAY_MAX : delay_sum[24:0]);

  logic reload_over;

  assign reload_over = delay > DELAY_MAX;

  // Oldest tap of the window in arrival order since the reset. Taps below
  // sample 0 read as zero, which holds only until the line has wrapped.
  logic signed [10:0] window_base;

  assign window_base = wrapped ? 11'sd0 :
    $signed({2'b00, read_index}) + 11'(OFFSET_FIRST) - $signed({2'b00, delay_integer})
      - $signed({10'd0, delay_has_fraction});

  // Bank addresses of the first word pair
  logic [8:0]  bank1_sum;
  logic [8:0]  bank0_sum;
  logic [15:0] fraction_negated;

  assign bank1_sum = bank1_base + ~delay_integer + {8'd0, ~delay_has_fraction};
  assign bank0_sum = bank0_base + ~delay_integer + {8'd0, ~delay_has_fraction};
  assign fraction_negated = ~delay_accumulator[15:0] + 16'd1;

  // Symbol state and accumulators
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      held <= 1'b0;
      reload_pending <= 1'b0;
      first_pending <= 1'b0;
      restart_pending <= 1'b0;
      saturation_pending <= 1'b0;
      read_index <= '0;
      bank1_base <= '0;
      bank0_base <= '0;
      delay_accumulator <= '0;
      delay_increment <= '0;
      phase_accumulator <= '0;
      phase_increment <= '0;
      issue <= 1'b0;
      dly_sat_event <= 1'b0;
      no_start_event <= 1'b0;
    end else begin
      issue <= evaluate & ~begin_symbol & ~at_mark & have_sample & stored_ok & credit_ok;
      dly_sat_event <= issue & saturation_pending;
      no_start_event <= ~busy & start & ~mark_valid;

      if (begin_symbol) begin
        held <= 1'b0;
      end else if (start & busy) begin
        held <= 1'b1;
      end else if (~busy) begin
        held <= 1'b0;
      end

      if (restart_begin) begin
        restart_pending <= 1'b1;
      end else if (restart_arrived) begin
        restart_pending <= 1'b0;
      end

      if (begin_symbol) begin
        busy <= 1'b1;
        reload_pending <= 1'b1;
        first_pending <= restart_begin;
        saturation_pending <= reload_over;
        read_index <= mark_index;
        bank1_base <= mark_index + BANK1_BIAS;
        bank0_base <= mark_index + BANK0_BIAS;
        delay_accumulator <= reload_over ? DELAY_MAX : delay;
        delay_increment <= delay_step;
        phase_accumulator <= phase;
        phase_increment <= phase_step;
      end else if (evaluate & at_mark) begin
        busy <= 1'b0;
      end else if (issue) begin
        reload_pending <= 1'b0;
        first_pending <= 1'b0;
        saturation_pending <= delay_under | delay_over;
        read_index <= read_index + 9'd1;
        bank1_base <= bank1_base + 9'd1;
        bank0_base <= bank0_base + 9'd1;
        delay_accumulator <= delay_next;
        phase_accumulator <= phase_accumulator + phase_increment;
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
      read_first_pair <= 1'b0;
      read_extra_pair <= 1'b0;
      read_last_pair <= 1'b0;
    end else begin
      extra_cycle <= issue & EXTRA & reload_pending;
      last_cycle <= (issue & ~(EXTRA & reload_pending)) | extra_cycle;
      after_extra <= extra_cycle;
      ren <= issue | extra_cycle | last_cycle;
      read_first_pair <= issue;
      read_extra_pair <= extra_cycle;
      read_last_pair <= last_cycle;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      raddr1 <= bank1_sum[8:2];
      raddr0 <= bank0_sum[8:2];
      read_swap <= bank1_sum[1];
    end else if (extra_cycle) begin
      raddr1 <= raddr1 - 7'd1;
      raddr0 <= raddr0 - 7'd1;
    end else if (last_cycle) begin
      raddr1 <= raddr1 + (after_extra ? 7'd2 : 7'd1);
      raddr0 <= raddr0 + (after_extra ? 7'd2 : 7'd1);
    end
  end

  // Per-sample values
  always_ff @(posedge clk) begin
    if (issue) begin
      sample_odd <= bank1_sum[0] ^ EXTRA;
      sample_first <= first_pending;
      sample_base <= window_base;
      sample_mu <= fraction_negated[15:4];
      sample_angle <= phase_accumulator[23:14];
    end
  end

  // Fifth word source
  if (EXTRA) begin : g_extra
    logic previous_swap;

    always_ff @(posedge clk) begin
      if (issue) begin
        previous_swap <= bank1_sum[1];
        sample_same_word <= bank1_sum[1] == previous_swap;
        sample_reload <= reload_pending;
      end
    end
  end else begin : g_no_extra
    assign sample_same_word = 1'b0;
    assign sample_reload = 1'b0;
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
      assert (delay_accumulator <= DELAY_MAX);
      assert (accepted - read_index <= 9'd24);
      assert (!(issue && extra_cycle));
      assert (outstanding <= 6'd16 + CREDIT_BASE);
    end
  end

endmodule
