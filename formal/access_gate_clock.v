// Clock and inputs of the access gate miter. Every step of the global clock is
// half a core_clk cycle, and the inputs change only at the rising edge, as the
// outputs of flops do.
module access_gate_clock;

  reg clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  (* anyseq *) wire [58:0] fresh;
  (* anyseq *) wire [127:0] fresh_rdata;
  reg [58:0] inputs;
  reg [127:0] cfg_rdata;

  always @(posedge clk) begin
    inputs <= fresh;
    cfg_rdata <= fresh_rdata;
  end

  access_gate_miter miter (
    .clk          (clk),
    .rst          (inputs[0]),
    .scan_en      (inputs[1]),
    .request      (inputs[2]),
    .write        (inputs[3]),
    .address      (inputs[19:4]),
    .write_data   (inputs[51:20]),
    .sym_len_error(inputs[52]),
    .wt_len_error (inputs[53]),
    .swap_miss    (inputs[54]),
    .weight_state (inputs[57:55]),
    .commit_clear (inputs[58]),
    .cfg_rdata    (cfg_rdata)
  );

endmodule
