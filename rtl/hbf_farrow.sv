// Farrow interpolator of order TAPS - 1 with Lagrange coefficients.
// The in-phase and quadrature halves of a window pass one cycle apart, so the
// coefficient sums and every Horner multiplier serve both. The sums c_m are
// formed at once and delayed to the Horner step that adds them.
module hbf_farrow #(
  parameter int TAPS = 6,
  parameter int SIDE_BITS = 12
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   window_valid,
  input  logic [TAPS*32-1:0]     window_taps,
  input  logic [SIDE_BITS-1:0]   window_side,
  output logic                   tail_strobe,
  output logic [SIDE_BITS-1:0]   tail_side,
  output logic                   out_valid,
  output logic signed [17:0]     out_i,
  output logic signed [17:0]     out_q,
  output logic [SIDE_BITS-1:0]   out_side
);

  localparam int HALF = TAPS / 2;
  localparam int C_BITS = 24;
  localparam int H_BITS = 26;
  localparam int STAGES = TAPS - 1;

  // Component select
  logic                     second_half;
  logic signed [15:0]       x [TAPS];

  always_ff @(posedge clk) begin
    if (rst) begin
      second_half <= 1'b0;
    end else begin
      second_half <= window_valid;
    end
  end

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      x[k] = second_half ? window_taps[32*k+16 +: 16] : window_taps[32*k +: 16];
    end
  end

  // Coefficient products
  logic signed [31:0] product [TAPS][TAPS];

  for (genvar m = 0; m < TAPS; m++) begin : g_row
    for (genvar k = 0; k < TAPS; k++) begin : g_column
      localparam int C_MK = hbf_tables_pkg::farrow_coef(TAPS, m, k);
      assign product[m][k] = 32'(x[k]) * C_MK;
    end
  end

  // Coefficient sums in two steps
  logic                     sum_valid;
  logic                     sum_odd;
  logic signed [31:0]       sum_low [TAPS];
  logic signed [31:0]       sum_high [TAPS];
  logic signed [31:0]       partial_low [TAPS];
  logic signed [31:0]       partial_high [TAPS];

  always_comb begin
    for (int m = 0; m < TAPS; m++) begin
      partial_low[m] = '0;
      partial_high[m] = '0;
      for (int k = 0; k < HALF; k++) begin
        partial_low[m] = partial_low[m] + product[m][k];
      end
      for (int k = HALF; k < TAPS; k++) begin
        partial_high[m] = partial_high[m] + product[m][k];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < TAPS; m++) begin
      sum_low[m] <= partial_low[m];
      sum_high[m] <= partial_high[m];
    end
  end

  logic                     coefficient_valid;
  logic                     coefficient_odd;
  logic signed [C_BITS-1:0] coefficient [TAPS];
  logic [SIDE_BITS-1:0]     coefficient_side;
  logic signed [31:0]       coefficient_total [TAPS];

  always_comb begin
    for (int m = 0; m < TAPS; m++) begin
      coefficient_total[m] = sum_low[m] + sum_high[m] + 32'sd128;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < TAPS; m++) begin
      coefficient[m] <= coefficient_total[m][C_BITS+7:8];
    end
    if (sum_valid & ~sum_odd) begin
      coefficient_side <= window_side;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      sum_odd <= 1'b0;
      coefficient_valid <= 1'b0;
      coefficient_odd <= 1'b0;
    end else begin
      sum_valid <= window_valid | second_half;
      sum_odd <= second_half;
      coefficient_valid <= sum_valid;
      coefficient_odd <= sum_odd;
    end
  end

  // Horner steps
  logic                     step_valid [STAGES+1];
  logic                     step_odd [STAGES+1];
  logic signed [H_BITS-1:0] step_h [STAGES+1];
  logic [SIDE_BITS-1:0]     step_side [STAGES+1];

  assign step_valid[0] = coefficient_valid;
  assign step_odd[0] = coefficient_odd;
  assign step_h[0] = H_BITS'(coefficient[TAPS-1]);
  assign step_side[0] = coefficient_side;

  for (genvar j = 1; j <= STAGES; j++) begin : g_step
    localparam int M = TAPS - 1 - j;
    localparam int DEPTH = 2 * (j - 1);

    logic signed [C_BITS-1:0] coefficient_delayed;

    if (DEPTH == 0) begin : g_direct
      assign coefficient_delayed = coefficient[M];
    end else begin : g_delay
      logic signed [C_BITS-1:0] coefficient_shift [DEPTH];

      always_ff @(posedge clk) begin
        coefficient_shift[0] <= coefficient[M];
        for (int d = 1; d < DEPTH; d++) begin
          coefficient_shift[d] <= coefficient_shift[d-1];
        end
      end

      assign coefficient_delayed = coefficient_shift[DEPTH-1];
    end

    hbf_horner_stage #(
      .H_BITS   (H_BITS),
      .C_BITS   (C_BITS),
      .SIDE_BITS(SIDE_BITS)
    ) u_stage (
      .clk      (clk),
      .rst      (rst),
      .in_valid (step_valid[j-1]),
      .in_odd   (step_odd[j-1]),
      .in_h     (step_h[j-1]),
      .in_c     (coefficient_delayed),
      .in_side  (step_side[j-1]),
      .out_valid(step_valid[j]),
      .out_odd  (step_odd[j]),
      .out_h    (step_h[j]),
      .out_side (step_side[j])
    );
  end

  // Output rounding to 18 bits
  logic signed [H_BITS:0] rounded;
  logic signed [H_BITS-6:0] scaled;
  logic signed [17:0]     limited;
  logic signed [17:0]     pending_i;

  assign rounded = (H_BITS+1)'(step_h[STAGES]) + (H_BITS+1)'(32);
  assign scaled = rounded[H_BITS:6];
  assign limited = (scaled > 131071) ? 18'sd131071 : ((scaled < -131072) ? -18'sd131072 : scaled[17:0]);

  assign tail_strobe = step_valid[STAGES] & ~step_odd[STAGES];
  assign tail_side = step_side[STAGES];

  always_ff @(posedge clk) begin
    if (tail_strobe) begin
      pending_i <= limited;
    end
    if (step_valid[STAGES] & step_odd[STAGES]) begin
      out_i <= pending_i;
      out_q <= limited;
      out_side <= step_side[STAGES];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= step_valid[STAGES] & step_odd[STAGES];
    end
  end

endmodule
