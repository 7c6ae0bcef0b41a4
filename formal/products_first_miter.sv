// Miter of hbf_weighting against its products_first mutant
module products_first_miter (
  input logic        clk,
  input logic        rst,
  input logic        re_valid,
  input logic        re_first,
  input logic [63:0] re_data,
  input logic [47:0] re_weight
);

  logic        gold_valid;
  logic        gold_first;
  logic [43:0] gold_data;
  logic [2:0]  gold_pending;
  logic        gate_valid;
  logic        gate_first;
  logic [43:0] gate_data;
  logic [2:0]  gate_pending;

  hbf_weighting gold (
    .clk         (clk),
    .rst         (rst),
    .re_valid    (re_valid),
    .re_first    (re_first),
    .re_data     (re_data),
    .re_weight   (re_weight),
    .result_valid(gold_valid),
    .result_first(gold_first),
    .result_data (gold_data),
    .pending     (gold_pending)
  );

  hbf_weighting_mutant gate (
    .clk         (clk),
    .rst         (rst),
    .re_valid    (re_valid),
    .re_first    (re_first),
    .re_data     (re_data),
    .re_weight   (re_weight),
    .result_valid(gate_valid),
    .result_first(gate_first),
    .result_data (gate_data),
    .pending     (gate_pending)
  );

  // Start-up
  // Both copies start from one arbitrary state, and the first cycle is a
  // reset (Bohol-HBF interface, Resets).
  logic started = 1'b0;
  logic previous_valid;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    previous_valid <= re_valid;
  end

  logic same_state;

  assign same_state =
      gold.input_valid == gate.input_valid &&
      gold.input_first == gate.input_first &&
      gold.input_data == gate.input_data &&
      gold.input_weight == gate.input_weight &&
      gold.real_products_valid == gate.real_products_valid &&
      gold.imag_products_valid == gate.imag_products_valid &&
      gold.product0 == gate.product0 &&
      gold.product1 == gate.product1 &&
      gold.product2 == gate.product2 &&
      gold.product3 == gate.product3 &&
      gold.sum_valid == gate.sum_valid &&
      gold.sum_first == gate.sum_first &&
      gold.real_sum == gate.real_sum &&
      gold.imag_sum == gate.imag_sum &&
      gold.result_valid == gate.result_valid &&
      gold.result_first == gate.result_first &&
      gold.result_data == gate.result_data;

  always @(*) begin
    if (!started) begin
      assume (rst);
      assume (same_state);
      assume (gold.products_first == gate.products_first);
    end
  end

  // Legal inputs
  // Bohol-HBF specification, Partition ports: re_valid pulses are at least
  // two cycles apart. The hold of re_first, re_data and re_weight between
  // pulses is not needed here.
  always @(*) begin
    assume (!(re_valid && previous_valid));
  end

  // Equal outputs in every cycle
  always @(*) begin
    assert (gold_valid == gate_valid);
    assert (gold_first == gate_first);
    assert (gold_data == gate_data);
    assert (gold_pending == gate_pending);
  end

  // Helper invariants
  // The mutant's products_first toggles on every cycle without a load. It is
  // inverted in the cycle after the load and right again in the next one,
  // when sum_first takes it.
  always @(*) begin
    if (started) begin
      assert (same_state);
      assert (!(gold.input_valid && gold.real_products_valid));
      if (gold.real_products_valid)
        assert (gate.products_first != gold.products_first);
      if (gold.imag_products_valid)
        assert (gate.products_first == gold.products_first);
    end
  end

endmodule
