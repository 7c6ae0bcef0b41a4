// Symbol release timing
//
// The strobe register samples sym_strobe, and the edge that sees it high
// starts a count of RELEASE_LATENCY cycles, so count_end is high on the
// cycle after edge strobe + RELEASE_LATENCY. The release then passes three
// pipeline registers on the spine and one register at each partition, and
// the last edge samples and clears CTRL.COMMIT. A strobe during a count
// restarts it.
module hbf_symbol_timing (
  input  logic        clk,
  input  logic        rst,
  input  logic        sym_strobe,
  input  logic [15:0] release_latency,
  input  logic        commit,
  output logic        commit_clear,
  output logic [3:0]  sym_release,
  output logic [3:0]  sym_commit
);

  logic        strobe;
  logic        counting;
  logic [15:0] remaining;
  logic        count_end;
  logic        latency_short;
  logic [2:0]  release_pipe;

  // Latencies of 0 and 1 both end the count on the first edge.
  assign latency_short = release_latency[15:1] == 15'd0;

  always_ff @(posedge clk) begin
    if (strobe) begin
      remaining <= release_latency - 16'd1;
    end else if (counting) begin
      remaining <= remaining - 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      strobe <= 1'b0;
      counting <= 1'b0;
      count_end <= 1'b0;
      release_pipe <= 3'd0;
    end else begin
      strobe <= sym_strobe;
      if (strobe) begin
        counting <= ~latency_short;
        count_end <= latency_short;
      end else begin
        counting <= counting & (remaining != 16'd1);
        count_end <= counting & (remaining == 16'd1);
      end
      release_pipe <= {release_pipe[1:0], count_end};
    end
  end

  // One release register per partition, placed at that partition. The keep
  // attribute stops synthesis from merging the four equal copies.
  for (genvar n = 0; n < 4; n++) begin : g_partition
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        sym_release[n] <= 1'b0;
        sym_commit[n] <= 1'b0;
      end else begin
        sym_release[n] <= release_pipe[2];
        sym_commit[n] <= release_pipe[2] & commit;
      end
    end
  end

  assign commit_clear = release_pipe[2];

endmodule
