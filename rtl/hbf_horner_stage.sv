// One Horner step of the Farrow interpolator, h' = c + round(h * mu / 2^12)
module hbf_horner_stage #(
  parameter int H_BITS = 26,
  parameter int C_BITS = 24,
  parameter int SIDE_BITS = 12
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        in_valid,
  input  logic                        in_odd,
  input  logic signed [H_BITS-1:0]    in_h,
  input  logic signed [C_BITS-1:0]    in_c,
  input  logic [SIDE_BITS-1:0]        in_side,
  output logic                        out_valid,
  output logic                        out_odd,
  output logic signed [H_BITS-1:0]    out_h,
  output logic [SIDE_BITS-1:0]        out_side
);

  localparam int PRODUCT_BITS = H_BITS + 7;
  localparam int SUM_BITS = H_BITS + 14;

  // Split multiply, mu in two 6-bit halves
  // The side value carries mu in its low twelve bits.
  logic                           mid_valid;
  logic                           mid_odd;
  logic signed [PRODUCT_BITS-1:0] product_high;
  logic signed [PRODUCT_BITS-1:0] product_low;
  logic signed [C_BITS-1:0]       mid_c;

  always_ff @(posedge clk) begin
    product_high <= in_h * $signed({1'b0, in_side[11:6]});
    product_low <= in_h * $signed({1'b0, in_side[5:0]});
    mid_c <= in_c;
  end

  // Rounding and coefficient add in one sum
  // Adding c at weight 2^12 before the shift gives the same result as adding
  // it after, because the shift only drops the low twelve bits.
  logic signed [SUM_BITS-1:0] total;

  assign total = (SUM_BITS'(product_high) <<< 6) + SUM_BITS'(product_low) + (SUM_BITS'(mid_c) <<< 12) + SUM_BITS'(2048);

  always_ff @(posedge clk) begin
    out_h <= total[H_BITS+11:12];
  end

  // Stream control
  // The side value belongs to a sample, so it moves on once, while the
  // in-phase half passes the adder, and stays for both halves.
  always_ff @(posedge clk) begin
    if (mid_valid & ~mid_odd) begin
      out_side <= in_side;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mid_valid <= 1'b0;
      mid_odd <= 1'b0;
      out_valid <= 1'b0;
      out_odd <= 1'b0;
    end else begin
      mid_valid <= in_valid;
      mid_odd <= in_odd;
      out_valid <= mid_valid;
      out_odd <= mid_odd;
    end
  end

endmodule
