// Horner step of the mutated interpolator copy: the mutated step in the last place only
module hbf_horner_stage_pick #(
  parameter bit LAST = 1'b0,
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

  if (LAST) begin : g_mutant
    hbf_horner_stage_mutant #(
      .H_BITS   (H_BITS),
      .C_BITS   (C_BITS),
      .SIDE_BITS(SIDE_BITS)
    ) u_stage (.*);
  end else begin : g_original
    hbf_horner_stage #(
      .H_BITS   (H_BITS),
      .C_BITS   (C_BITS),
      .SIDE_BITS(SIDE_BITS)
    ) u_stage (.*);
  end

endmodule
