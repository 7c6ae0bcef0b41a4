// Reset synchronizer with clocked assertion and release
module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic meta_n;
  logic sync_n;
  logic hold;
  logic hold_q;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      meta_n <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      sync_n <= meta_n;
    end
  end

  // The synchronizer output falls asynchronously. Two plain flops after it
  // make assertion clocked as well, so no synchronous-reset flop sees an
  // untimed edge on its data input.
  always_ff @(posedge clk) begin
    hold <= ~sync_n;
    hold_q <= hold;
  end

  assign rst = hold_q;

endmodule
