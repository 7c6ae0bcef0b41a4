// Sample path of a partition, with the delay line, Farrow interpolator and rotator.
// Returned samples are packed two to a word into two delay-line banks. The read
// side interpolates each output sample from a window of TAPS samples at a
// fractional delay, rotates it by the accumulated phase and queues it for the
// lane FIFO, issuing a sample only when the FIFO and queue have room for it.
module hbf_sample_path #(
  parameter int TAPS = 6
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] smp_data,
  input  logic        smp_first,
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic        start,
  input  logic [24:0] delay,
  input  logic [16:0] delay_step,
  input  logic [23:0] phase,
  input  logic [23:0] phase_step,
  output logic        out_valid,
  output logic        out_first,
  output logic [33:0] out_data,
  input  logic [4:0]  out_space,
  input  logic        lane_discarding,
  output logic        dly_sat_event,
  output logic        no_start_event
);

  localparam int QUEUE_DEPTH = 8;
  localparam int SIDE_BITS = 23;

  // Write side
  logic        wen0;
  logic        wen1;
  logic [6:0]  waddr;
  logic [63:0] wdata;
  logic [8:0]  accepted;
  logic [8:0]  stored;
  logic        wrapped;
  logic        mark_valid;
  logic [8:0]  mark_index;
  logic        mark_take;
  logic [8:0]  read_index;

  hbf_sample_write u_write (
    .clk       (clk),
    .rst       (rst),
    .smp_data  (smp_data),
    .smp_first (smp_first),
    .smp_valid (smp_valid),
    .smp_ready (smp_ready),
    .read_index(read_index),
    .mark_take (mark_take),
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

  // Delay-line banks, even words in bank 0
  logic        ren;
  logic [6:0]  raddr0;
  logic [6:0]  raddr1;
  logic [63:0] rdata0;
  logic [63:0] rdata1;

  delay_sram u_bank0 (
    .wclk (clk),
    .rclk (clk),
    .wen  (wen0),
    .waddr(waddr),
    .wdata(wdata),
    .ren  (ren),
    .raddr(raddr0),
    .rdata(rdata0)
  );

  delay_sram u_bank1 (
    .wclk (clk),
    .rclk (clk),
    .wen  (wen1),
    .waddr(waddr),
    .wdata(wdata),
    .ren  (ren),
    .raddr(raddr1),
    .rdata(rdata1)
  );

  // Read side
  logic        retire;
  logic        read_first_pair;
  logic        read_extra_pair;
  logic        read_last_pair;
  logic        read_swap;
  logic        sample_odd;
  logic        sample_same_word;
  logic        sample_reload;
  logic        sample_first;
  logic signed [10:0] sample_base;
  logic [11:0] sample_mu;
  logic [9:0]  sample_angle;

  hbf_sample_read #(
    .TAPS       (TAPS),
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_read (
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
    .mark_take       (mark_take),
    .read_index      (read_index),
    .out_space       (out_space),
    .retire          (retire),
    .discarding      (lane_discarding),
    .restart_arrived (out_valid & out_first),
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
    .sample_base     (sample_base),
    .sample_mu       (sample_mu),
    .sample_angle    (sample_angle),
    .dly_sat_event   (dly_sat_event),
    .no_start_event  (no_start_event)
  );

  logic                window_valid;
  logic [TAPS*32-1:0]  window_taps;
  logic [11:0]         window_mu;
  logic [9:0]          window_angle;
  logic                window_first;

  hbf_tap_window #(
    .TAPS(TAPS)
  ) u_window (
    .clk             (clk),
    .rst             (rst),
    .rdata0          (rdata0),
    .rdata1          (rdata1),
    .read_first_pair (read_first_pair),
    .read_extra_pair (read_extra_pair),
    .read_last_pair  (read_last_pair),
    .read_swap       (read_swap),
    .sample_odd      (sample_odd),
    .sample_same_word(sample_same_word),
    .sample_reload   (sample_reload),
    .sample_first    (sample_first),
    .sample_base     (sample_base),
    .sample_mu       (sample_mu),
    .sample_angle    (sample_angle),
    .window_valid    (window_valid),
    .window_taps     (window_taps),
    .window_mu       (window_mu),
    .window_angle    (window_angle),
    .window_first    (window_first)
  );

  // Interpolator
  // The angle and first flag ride with mu through the Horner steps.
  logic                  tail_strobe;
  logic [SIDE_BITS-1:0]  tail_side;
  logic                  farrow_valid;
  logic signed [17:0]    farrow_i;
  logic signed [17:0]    farrow_q;
  logic [SIDE_BITS-1:0]  farrow_side;

  hbf_farrow #(
    .TAPS     (TAPS),
    .SIDE_BITS(SIDE_BITS)
  ) u_farrow (
    .clk         (clk),
    .rst         (rst),
    .window_valid(window_valid),
    .window_taps (window_taps),
    .window_side ({window_first, window_angle, window_mu}),
    .tail_strobe (tail_strobe),
    .tail_side   (tail_side),
    .out_valid   (farrow_valid),
    .out_i       (farrow_i),
    .out_q       (farrow_q),
    .out_side    (farrow_side)
  );

  // Rotation
  logic signed [15:0] sin_value;
  logic signed [15:0] cos_value;

  hbf_sine_table u_sine (
    .clk      (clk),
    .rst      (rst),
    .load     (tail_strobe),
    .angle    (tail_side[21:12]),
    .sin_value(sin_value),
    .cos_value(cos_value)
  );

  logic        result_valid;
  logic [33:0] result_data;
  logic        result_first;

  hbf_rotator u_rotator (
    .clk      (clk),
    .rst      (rst),
    .in_valid (farrow_valid),
    .in_i     (farrow_i),
    .in_q     (farrow_q),
    .in_first (farrow_side[22]),
    .sin_value(sin_value),
    .cos_value(cos_value),
    .out_valid(result_valid),
    .out_data (result_data),
    .out_first(result_first)
  );

  hbf_output_queue #(
    .DEPTH(QUEUE_DEPTH)
  ) u_queue (
    .clk      (clk),
    .rst      (rst),
    .in_valid (result_valid),
    .in_data  (result_data),
    .in_first (result_first),
    .out_space(out_space),
    .out_valid(out_valid),
    .out_data (out_data),
    .out_first(out_first),
    .retire   (retire)
  );

endmodule
