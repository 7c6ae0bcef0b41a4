// Weighting of one RE pair: s = w0 * x0 + w1 * x1, rounded and saturated to
// 22 bits a component. The four 16x12 multipliers are folded by two. In the
// cycle after the input register loads they form the four products of the
// real part, and in the next cycle those of the imaginary part, which is
// safe because pairs arrive at least two cycles apart. One adder then forms
// the real sum and, a cycle later, the imaginary sum.
module hbf_weighting (
  input  logic        clk,
  input  logic        rst,
  input  logic        re_valid,
  input  logic        re_first,
  input  logic [63:0] re_data,
  input  logic [47:0] re_weight,
  output logic        result_valid,
  output logic        result_first,
  output logic [43:0] result_data,
  output logic [2:0]  pending
);

  localparam int PRODUCT_BITS = 28;
  localparam int SUM_BITS = 30;
  localparam int OUT_BITS = 22;
  localparam logic signed [SUM_BITS-8:0] OUT_MAX = (1 <<< (OUT_BITS - 1)) - 1;
  localparam logic signed [SUM_BITS-8:0] OUT_MIN = -(1 <<< (OUT_BITS - 1));

  // Input register
  logic        input_valid;
  logic        input_first;
  logic [63:0] input_data;
  logic [47:0] input_weight;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= re_valid;
    end
  end

  // The data registers load in every cycle to keep logic off the boundary
  // paths. The top's broadcast register holds a pair until its next load, so
  // they still hold the pair in the second cycle of the fold.
  always_ff @(posedge clk) begin
    input_first <= re_first;
    input_data <= re_data;
    input_weight <= re_weight;
  end

  logic signed [15:0] x0_i;
  logic signed [15:0] x0_q;
  logic signed [15:0] x1_i;
  logic signed [15:0] x1_q;
  logic signed [11:0] w0_i;
  logic signed [11:0] w0_q;
  logic signed [11:0] w1_i;
  logic signed [11:0] w1_q;

  assign x0_i = input_data[15:0];
  assign x0_q = input_data[31:16];
  assign x1_i = input_data[47:32];
  assign x1_q = input_data[63:48];
  assign w0_i = input_weight[11:0];
  assign w0_q = input_weight[23:12];
  assign w1_i = input_weight[35:24];
  assign w1_q = input_weight[47:36];

  // Folded multipliers
  // Each multiplier keeps its sample operand and swaps the weight's I and Q
  // between the two cycles: real part x0i*w0i - x0q*w0q + x1i*w1i - x1q*w1q,
  // imaginary part x0i*w0q + x0q*w0i + x1i*w1q + x1q*w1i.
  logic               real_phase;
  logic signed [11:0] factor0;
  logic signed [11:0] factor1;
  logic signed [11:0] factor2;
  logic signed [11:0] factor3;

  assign real_phase = input_valid;
  assign factor0 = real_phase ? w0_i : w0_q;
  assign factor1 = real_phase ? w0_q : w0_i;
  assign factor2 = real_phase ? w1_i : w1_q;
  assign factor3 = real_phase ? w1_q : w1_i;

  logic                           real_products_valid;
  logic                           imag_products_valid;
  logic                           products_first;
  logic signed [PRODUCT_BITS-1:0] product0;
  logic signed [PRODUCT_BITS-1:0] product1;
  logic signed [PRODUCT_BITS-1:0] product2;
  logic signed [PRODUCT_BITS-1:0] product3;

  always_ff @(posedge clk) begin
    if (rst) begin
      real_products_valid <= 1'b0;
      imag_products_valid <= 1'b0;
    end else begin
      real_products_valid <= input_valid;
      imag_products_valid <= real_products_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid || real_products_valid) begin
      product0 <= x0_i * factor0;
      product1 <= x0_q * factor1;
      product2 <= x1_i * factor2;
      product3 <= x1_q * factor3;
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid) begin
      products_first <= input_first;
    end
  end

  // Layer sum
  // The real part subtracts products 1 and 3, done as inverted terms with
  // the two carries added at the end.
  logic                       subtract;
  logic signed [SUM_BITS-1:0] term0;
  logic signed [SUM_BITS-1:0] term1;
  logic signed [SUM_BITS-1:0] term2;
  logic signed [SUM_BITS-1:0] term3;
  logic signed [SUM_BITS-1:0] carries;
  logic signed [SUM_BITS-1:0] layer_sum;

  assign subtract = real_products_valid;
  assign term0 = SUM_BITS'(product0);
  assign term2 = SUM_BITS'(product2);
  assign term1 = subtract ? ~SUM_BITS'(product1) : SUM_BITS'(product1);
  assign term3 = subtract ? ~SUM_BITS'(product3) : SUM_BITS'(product3);
  assign carries = subtract ? SUM_BITS'(2) : SUM_BITS'(0);
  assign layer_sum = term0 + term1 + term2 + term3 + carries;

  logic                       sum_valid;
  logic                       sum_first;
  logic signed [SUM_BITS-1:0] real_sum;
  logic signed [SUM_BITS-1:0] imag_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= imag_products_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (real_products_valid) begin
      real_sum <= layer_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (imag_products_valid) begin
      imag_sum <= layer_sum;
      sum_first <= products_first;
    end
  end

  // Rounding and saturation
  logic signed [SUM_BITS-1:0] real_rounded;
  logic signed [SUM_BITS-1:0] imag_rounded;
  logic signed [SUM_BITS-8:0] real_scaled;
  logic signed [SUM_BITS-8:0] imag_scaled;
  logic signed [OUT_BITS-1:0] real_out;
  logic signed [OUT_BITS-1:0] imag_out;

  assign real_rounded = real_sum + SUM_BITS'(64);
  assign imag_rounded = imag_sum + SUM_BITS'(64);
  assign real_scaled = real_rounded[SUM_BITS-1:7];
  assign imag_scaled = imag_rounded[SUM_BITS-1:7];

  always_comb begin
    if (real_scaled > OUT_MAX) begin
      real_out = OUT_MAX[OUT_BITS-1:0];
    end else if (real_scaled < OUT_MIN) begin
      real_out = OUT_MIN[OUT_BITS-1:0];
    end else begin
      real_out = real_scaled[OUT_BITS-1:0];
    end
  end

  always_comb begin
    if (imag_scaled > OUT_MAX) begin
      imag_out = OUT_MAX[OUT_BITS-1:0];
    end else if (imag_scaled < OUT_MIN) begin
      imag_out = OUT_MIN[OUT_BITS-1:0];
    end else begin
      imag_out = imag_scaled[OUT_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      result_first <= sum_first;
      result_data <= {imag_out, real_out};
    end
  end

  // Pairs inside the pipeline, for the stall
  assign pending = 3'(input_valid) + 3'(real_products_valid) + 3'(imag_products_valid) + 3'(sum_valid) + 3'(result_valid);

  // Folding needs a free cycle after every pair, with the pair held
  always @(posedge clk) begin
    if (!rst) begin
      a_pair_spacing: assert (!(input_valid && re_valid));
      a_pair_held: assert (!input_valid || (re_data == input_data && re_weight == input_weight));
    end
  end

endmodule
