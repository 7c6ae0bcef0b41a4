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
  input  logic                   win_valid,
  input  logic [TAPS*32-1:0]     win_taps,
  input  logic [SIDE_BITS-1:0]   win_side,
  output logic                   tail_strobe,
  output logic [SIDE_BITS-1:0]   tail_side,
  output logic                   f_valid,
  output logic signed [17:0]     f_i,
  output logic signed [17:0]     f_q,
  output logic [SIDE_BITS-1:0]   f_side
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
      second_half <= win_valid;
    end
  end

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      x[k] = second_half ? win_taps[32*k+16 +: 16] : win_taps[32*k +: 16];
    end
  end

  // Coefficient products
  logic signed [31:0] product [TAPS][TAPS];

  for (genvar m = 0; m < TAPS; m++) begin : g_row
    for (genvar k = 0; k < TAPS; k++) begin : g_col
      localparam int COEF = hbf_tables_pkg::farrow_coef(TAPS, m, k);
      assign product[m][k] = 32'(x[k]) * COEF;
    end
  end

  // Coefficient sums in two steps
  logic                     sum_valid;
  logic                     sum_odd;
  logic signed [31:0]       sum_low [TAPS];
  logic signed [31:0]       sum_high [TAPS];
  logic signed [31:0]       part_low [TAPS];
  logic signed [31:0]       part_high [TAPS];

  always_comb begin
    for (int m = 0; m < TAPS; m++) begin
      part_low[m] = '0;
      part_high[m] = '0;
      for (int k = 0; k < HALF; k++) begin
        part_low[m] = part_low[m] + product[m][k];
      end
      for (int k = HALF; k < TAPS; k++) begin
        part_high[m] = part_high[m] + product[m][k];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < TAPS; m++) begin
      sum_low[m] <= part_low[m];
      sum_high[m] <= part_high[m];
    end
  end

  logic                     coef_valid;
  logic                     coef_odd;
  logic signed [C_BITS-1:0] coef [TAPS];
  logic [SIDE_BITS-1:0]     coef_side;
  logic signed [31:0]       coef_total [TAPS];

  always_comb begin
    for (int m = 0; m < TAPS; m++) begin
      coef_total[m] = sum_low[m] + sum_high[m] + 32'sd128;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < TAPS; m++) begin
      coef[m] <= coef_total[m][C_BITS+7:8];
    end
    if (sum_valid & ~sum_odd) begin
      coef_side <= win_side;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      sum_odd <= 1'b0;
      coef_valid <= 1'b0;
      coef_odd <= 1'b0;
    end else begin
      sum_valid <= win_valid | second_half;
      sum_odd <= second_half;
      coef_valid <= sum_valid;
      coef_odd <= sum_odd;
    end
  end

  // Horner steps
  logic                     step_valid [STAGES+1];
  logic                     step_odd [STAGES+1];
  logic signed [H_BITS-1:0] step_h [STAGES+1];
  logic [SIDE_BITS-1:0]     step_side [STAGES+1];

  assign step_valid[0] = coef_valid;
  assign step_odd[0] = coef_odd;
  assign step_h[0] = H_BITS'(coef[TAPS-1]);
  assign step_side[0] = coef_side;

  for (genvar j = 1; j <= STAGES; j++) begin : g_step
    localparam int M = TAPS - 1 - j;
    localparam int DEPTH = 2 * (j - 1);

    logic signed [C_BITS-1:0] c_delayed;

    if (DEPTH == 0) begin : g_direct
      assign c_delayed = coef[M];
    end else begin : g_delay
      logic signed [C_BITS-1:0] c_line [DEPTH];

      always_ff @(posedge clk) begin
        c_line[0] <= coef[M];
        for (int d = 1; d < DEPTH; d++) begin
          c_line[d] <= c_line[d-1];
        end
      end

      assign c_delayed = c_line[DEPTH-1];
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
      .in_c     (c_delayed),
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
      f_i <= pending_i;
      f_q <= limited;
      f_side <= step_side[STAGES];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      f_valid <= 1'b0;
    end else begin
      f_valid <= step_valid[STAGES] & step_odd[STAGES];
    end
  end

endmodule
