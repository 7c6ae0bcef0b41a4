// Phase rotator, folded so that two multipliers serve both output halves
module hbf_rotator (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic signed [17:0] in_i,
  input  logic signed [17:0] in_q,
  input  logic               in_first,
  input  logic signed [15:0] sin_value,
  input  logic signed [15:0] cos_value,
  output logic               out_valid,
  output logic [33:0]        out_data,
  output logic               out_first
);

  // Operands
  // The sine or cosine is chosen a cycle ahead of the multiply, so that the
  // select does not sit in front of the 18 x 16 multipliers.
  logic               quadrature_cycle;
  logic               operand_valid;
  logic               operand_quadrature;
  logic               operand_first;
  logic signed [17:0] operand_i;
  logic signed [17:0] operand_q;
  logic signed [15:0] factor_i;
  logic signed [15:0] factor_q;

  always_ff @(posedge clk) begin
    operand_i <= in_i;
    operand_q <= in_q;
    factor_i <= quadrature_cycle ? sin_value : cos_value;
    factor_q <= quadrature_cycle ? cos_value : sin_value;
    operand_first <= in_first;
  end

  // Products, in-phase pair then quadrature pair
  logic               product_valid;
  logic               product_quadrature;
  logic               product_first;
  logic signed [33:0] product_i;
  logic signed [33:0] product_q;

  always_ff @(posedge clk) begin
    product_i <= operand_i * factor_i;
    product_q <= operand_q * factor_q;
    product_first <= operand_first;
  end

  // Sum and rounding
  logic               sum_valid;
  logic               sum_quadrature;
  logic               sum_first;
  logic signed [34:0] total;
  logic signed [20:0] scaled;

  assign total = product_quadrature ? (35'(product_i) + 35'(product_q) + 35'sd8192) : (35'(product_i) - 35'(product_q) + 35'sd8192);

  always_ff @(posedge clk) begin
    scaled <= total[34:14];
    sum_first <= product_first;
  end

  // Saturation to the lane width
  logic signed [16:0] limited;
  logic [16:0]        lane_i;

  assign limited = (scaled > 65535) ? 17'sd65535 : ((scaled < -65536) ? -17'sd65536 : scaled[16:0]);

  always_ff @(posedge clk) begin
    if (sum_valid & ~sum_quadrature) begin
      lane_i <= limited;
    end
    if (sum_valid & sum_quadrature) begin
      out_data <= {limited, lane_i};
      out_first <= sum_first;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      quadrature_cycle <= 1'b0;
      operand_valid <= 1'b0;
      operand_quadrature <= 1'b0;
      product_valid <= 1'b0;
      product_quadrature <= 1'b0;
      sum_valid <= 1'b0;
      sum_quadrature <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      quadrature_cycle <= in_valid;
      operand_valid <= in_valid | quadrature_cycle;
      operand_quadrature <= quadrature_cycle;
      product_valid <= operand_valid;
      product_quadrature <= operand_quadrature;
      sum_valid <= product_valid;
      sum_quadrature <= product_quadrature;
      out_valid <= sum_valid & sum_quadrature;
    end
  end

endmodule
