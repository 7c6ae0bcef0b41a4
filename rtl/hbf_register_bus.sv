// Register access, core_clk side
//
// The synchronized request starts an access, which first registers the
// address, write flag and write data held by the register port. The top
// registers answer in one cycle, and a partition answers its one-cycle
// cfg_valid with cfg_rvalid two cycles later. The read data is then held
// and the acknowledge stays high until the request falls. A request that a
// core reset interrupts is served again, unless it was already acknowledged.
module hbf_register_bus (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         request,
  input  logic         write,
  input  logic [15:0]  address,
  input  logic [31:0]  write_data,
  output logic         ack,
  output logic [31:0]  read_data,

  output logic         top_access,
  output logic         top_write,
  output logic [7:0]   top_address,
  output logic [31:0]  top_wdata,
  input  logic [31:0]  top_rdata,

  output logic [3:0]   cfg_valid,
  output logic         cfg_write,
  output logic [3:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_rvalid,
  input  logic [127:0] cfg_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    WAIT,
    DONE
  } state_t;

  state_t state;
  logic   request_sync;

  sync_2ff u_request_sync (
    .clk(clk),
    .d  (request),
    .q  (request_sync)
  );

  // Access registers
  // They load once per access from the port's registers, which the
  // handshake holds still from before the request until after the
  // acknowledge.
  logic        start;
  logic        access_clk;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_wdata;

  // Acknowledged request
  // It has no reset, so that it outlives a core reset. The register port may
  // have caught the acknowledge before the reset cleared it, and take the
  // read data on any edge until the request falls. The core then raises the
  // acknowledge again for the same data instead of reloading them.
  logic acknowledged;

  always_ff @(posedge clk) begin
    acknowledged <= request_sync & (acknowledged | ack);
  end

  assign start = (state == IDLE) & request_sync & ~acknowledged;

  clock_gate u_access_gate (
    .clk        (clk),
    .enable     (start),
    .test_enable(scan_en),
    .gated_clk  (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= write;
    access_address <= address;
    access_wdata <= write_data;
  end

  // Decode
  logic [7:0] block;
  logic [3:0] partition;
  logic       partition_hit;
  logic       respond;
  logic       response_hit;

  assign block = access_address[15:8];

  // Partition registers sit at offsets 0x00 to 0x0f of each block
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      partition[n] = (block == 8'(n + 1)) & (access_address[7:4] == 4'd0);
    end
  end

  assign partition_hit = |partition;
  assign top_access = (state == DECODE) & (block == 8'd0);
  assign top_write = access_write;
  assign top_address = access_address[7:0];
  assign top_wdata = access_wdata;
  assign cfg_write = access_write;
  assign cfg_addr = access_address[3:0];
  assign cfg_wdata = access_wdata;
  assign response_hit = |(cfg_rvalid & partition);
  assign respond = ((state == DECODE) & ~partition_hit) | ((state == WAIT) & response_hit);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      cfg_valid <= 4'd0;
      ack <= 1'b0;
    end else begin
      cfg_valid <= (state == DECODE) ? partition : 4'd0;
      case (state)
        IDLE: begin
          if (request_sync && acknowledged) begin
            state <= DONE;
            ack <= 1'b1;
          end else if (request_sync) begin
            state <= DECODE;
          end
        end
        DECODE, WAIT: begin
          if (respond && request_sync) begin
            state <= DONE;
            ack <= 1'b1;
          end else if (respond) begin
            state <= IDLE;
          end else begin
            state <= WAIT;
          end
        end
        DONE: begin
          if (!request_sync) begin
            state <= IDLE;
            ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // Read data
  logic [31:0] selected_rdata;
  logic        read_clk;

  always_comb begin
    selected_rdata = (block == 8'd0) ? top_rdata : 32'd0;
    for (int n = 0; n < 4; n++) begin
      if (partition[n]) begin
        selected_rdata = cfg_rdata[32 * n +: 32];
      end
    end
  end

  clock_gate u_read_gate (
    .clk        (clk),
    .enable     (respond),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= selected_rdata;
  end

endmodule
