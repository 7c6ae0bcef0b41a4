// Output queue in front of the lane FIFO
module hbf_output_queue #(
  parameter int DEPTH = 8,
  parameter int LAG = 3
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [33:0] in_data,
  input  logic        in_first,
  input  logic [4:0]  out_space,
  output logic        out_valid,
  output logic [33:0] out_data,
  output logic        out_first,
  output logic        retire
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [34:0]             entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic [LAG-1:0]          history;
  logic [2:0]              recent;
  logic                    send;

  // Writes not yet seen in out_space
  // out_space may show a write up to LAG cycles late, so every write of the
  // last LAG cycles, this one included, is taken as still occupying a place.
  always_comb begin
    recent = {2'd0, out_valid};
    for (int i = 0; i < LAG - 1; i++) begin
      recent = recent + {2'd0, history[i]};
    end
  end

  assign send = (count != 0) & ~out_valid & ({2'd0, recent} < out_space);
  assign retire = history[LAG-2];

  always_ff @(posedge clk) begin
    if (in_valid) begin
      entry[write_pointer] <= {in_first, in_data};
    end
    if (send) begin
      out_data <= entry[read_pointer][33:0];
      out_first <= entry[read_pointer][34];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      history <= '0;
      out_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(in_valid);
      read_pointer <= read_pointer + POINTER_BITS'(send);
      count <= count + (POINTER_BITS+1)'(in_valid) - (POINTER_BITS+1)'(send);
      history <= {history[LAG-2:0], out_valid};
      out_valid <= send;
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      assert (!(in_valid && !send && count == (POINTER_BITS+1)'(DEPTH)));
      assert (!(out_valid && history[0]));
    end
  end

endmodule
