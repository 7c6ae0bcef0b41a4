// Phase rotator, folded so that two multipliers serve both output halves
module hbf_rotator (
  input  logic               clk,
  input  logic               rst,
  input  logic               f_valid,
  input  logic signed [17:0] f_i,
  input  logic signed [17:0] f_q,
  input  logic               f_first,
  input  logic signed [15:0] sin_value,
  input  logic signed [15:0] cos_value,
  output logic               res_valid,
  output logic [33:0]        res_data,
  output logic               res_first
);

  // Products, in-phase pair then quadrature pair
  logic               quad_cycle;
  logic               mul_valid;
  logic               mul_quad;
  logic               mul_first;
  logic signed [33:0] product_i;
  logic signed [33:0] product_q;

  always_ff @(posedge clk) begin
    product_i <= f_i * (quad_cycle ? sin_value : cos_value);
    product_q <= f_q * (quad_cycle ? cos_value : sin_value);
    mul_first <= f_first;
  end

  // Sum and rounding
  logic               add_valid;
  logic               add_quad;
  logic               add_first;
  logic signed [34:0] total;
  logic signed [20:0] scaled;

  assign total = mul_quad ? (35'(product_i) + 35'(product_q) + 35'sd8192) : (35'(product_i) - 35'(product_q) + 35'sd8192);

  always_ff @(posedge clk) begin
    scaled <= total[34:14];
    add_first <= mul_first;
  end

  // Saturation to the lane width
  logic signed [16:0] limited;
  logic [16:0]        lane_i;

  assign limited = (scaled > 65535) ? 17'sd65535 : ((scaled < -65536) ? -17'sd65536 : scaled[16:0]);

  always_ff @(posedge clk) begin
    if (add_valid & ~add_quad) begin
      lane_i <= limited;
    end
    if (add_valid & add_quad) begin
      res_data <= {limited, lane_i};
      res_first <= add_first;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      quad_cycle <= 1'b0;
      mul_valid <= 1'b0;
      mul_quad <= 1'b0;
      add_valid <= 1'b0;
      add_quad <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      quad_cycle <= f_valid;
      mul_valid <= f_valid | quad_cycle;
      mul_quad <= quad_cycle;
      add_valid <= mul_valid;
      add_quad <= mul_quad;
      res_valid <= add_valid & add_quad;
    end
  end

endmodule
