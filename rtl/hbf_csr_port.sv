// Register port, reg_clk side
//
// Every csr_* input is registered at the port. The port then runs its own
// four-phase handshake with the core domain: request rises only once the
// core's acknowledge has fallen from the previous access, and falls on the
// edge that takes the acknowledge and the read data. csr_ack then stays high
// until csr_req falls, so a core reset in mid-access repeats the access
// instead of dropping csr_ack early.
module hbf_csr_port (
  input  logic        clk,
  input  logic        rst,

  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  output logic        request,
  output logic        write,
  output logic [15:0] address,
  output logic [31:0] write_data,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  // Port registers
  // Address and data load only between accesses and have no reset, so the
  // core never samples them while a port reset clears them.
  logic req_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_q <= 1'b0;
    end else begin
      req_q <= csr_req;
    end
  end

  always_ff @(posedge clk) begin
    if (!request) begin
      write <= csr_write;
      address <= csr_addr;
      write_data <= csr_wdata;
    end
  end

  // Handshake with the core
  logic ack_sync;
  logic response;
  logic issue;

  sync_2ff u_ack_sync (
    .clk(clk),
    .d  (core_ack),
    .q  (ack_sync)
  );

  logic ack_held;

  assign response = request & ack_sync;
  assign issue = req_q & ~request & ~ack_held & ~ack_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
      ack_held <= 1'b0;
      csr_rdata <= 32'd0;
    end else begin
      request <= issue | (request & ~ack_sync);
      ack_held <= response | (ack_held & req_q);
      if (response) begin
        csr_rdata <= core_rdata;
      end
    end
  end

  assign csr_ack = ack_held & ~rst;

  // Read data stability
  // The core must hold its read data from before the edge on which the
  // acknowledge's synchronizer caught it until the port takes them, since
  // the crossing is timed without hold.
  logic [31:0] rdata_at_last_edge;

  always @(posedge clk) begin
    if (!rst && response) begin
      a_rdata_stable: assert (core_rdata == rdata_at_last_edge);
    end
    rdata_at_last_edge <= core_rdata;
  end

endmodule
