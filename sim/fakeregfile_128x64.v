// Simulation model of the kit's fakeregfile_128x64 register file.
// The kit's own model has the ports of a single-port RAM. Reads are
// synchronous with read-before-write on a shared address, and the output
// holds while ren_in is low.
module fakeregfile_128x64 (
  input             rclk,
  input             wclk,
  input             wen_in,
  input             ren_in,
  input      [6:0]  raddr_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  output reg [63:0] rdata_out
);

  reg [63:0] mem [0:127];

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

endmodule
