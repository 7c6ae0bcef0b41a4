// Top register bank
module hbf_top_registers (
  input  logic        clk,
  input  logic        rst,

  input  logic        access,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,

  input  logic        sym_len_error,
  input  logic        wt_len_error,
  input  logic        swap_miss,
  input  logic [2:0]  weight_state,
  input  logic        commit_clear,
  output logic        commit,
  output logic [15:0] release_latency
);

  localparam logic [31:0] BLOCK_ID = 32'h4842_4601;
  localparam logic [7:0] ID_ADDRESS = 8'h00;
  localparam logic [7:0] CTRL_ADDRESS = 8'h01;
  localparam logic [7:0] STATUS_ADDRESS = 8'h02;
  localparam logic [7:0] LATENCY_ADDRESS = 8'h03;
  localparam logic [7:0] WEIGHT_STATE_ADDRESS = 8'h04;
  localparam logic [15:0] LATENCY_RESET = 16'd64;

  logic       write_ctrl;
  logic       write_status;
  logic       write_latency;
  logic [2:0] status;
  logic [2:0] status_set;
  logic [2:0] status_clear;

  assign write_ctrl = access & write & (address == CTRL_ADDRESS);
  assign write_status = access & write & (address == STATUS_ADDRESS);
  assign write_latency = access & write & (address == LATENCY_ADDRESS);

  // A set and a clear in one cycle leave a sticky bit set, and a write of
  // COMMIT wins over the release that clears it.
  assign status_set = {swap_miss, wt_len_error, sym_len_error};
  assign status_clear = write_status ? write_data[2:0] : 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit <= 1'b0;
      status <= 3'd0;
      release_latency <= LATENCY_RESET;
    end else begin
      commit <= (commit & ~commit_clear) | (write_ctrl & write_data[0]);
      status <= (status & ~status_clear) | status_set;
      if (write_latency) begin
        release_latency <= write_data[15:0];
      end
    end
  end

  always_comb begin
    case (address)
      ID_ADDRESS: read_data = BLOCK_ID;
      CTRL_ADDRESS: read_data = {31'd0, commit};
      STATUS_ADDRESS: read_data = {29'd0, status};
      LATENCY_ADDRESS: read_data = {16'd0, release_latency};
      WEIGHT_STATE_ADDRESS: read_data = {29'd0, weight_state};
      default: read_data = 32'd0;
    endcase
  end

endmodule
