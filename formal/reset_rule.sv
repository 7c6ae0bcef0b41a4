// Core resets of a miter. Both copies start from one arbitrary state and are reset in the
// first two cycles, and every later reset also lasts at least two cycles, the shortest
// that the core reset synchronizer gives (Bohol-HBF interface, Resets).
module reset_rule (
  input  logic clk,
  input  logic rst,
  output logic started,
  output logic settled
);

  logic       first_done = 1'b0;
  logic [1:0] age = 2'd0;
  logic [1:0] reset_history = 2'b11;

  always_ff @(posedge clk) begin
    first_done <= 1'b1;
    if (age != 2'd3)
      age <= age + 2'd1;
    reset_history <= {reset_history[0], rst};
  end

  assign started = first_done;
  assign settled = age == 2'd3;

  always @(*) begin
    if (age < 2'd2)
      assume (rst);
    if (reset_history == 2'b01)
      assume (rst);
  end

endmodule
