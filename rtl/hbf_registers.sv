// Partition registers: shadow and working beam registers, STATUS and the
// register bus slave. A request is registered at the partition edge and
// served one cycle later, so its response leaves two cycles after it came.
// A committed release copies every shadow register into its working register
// and starts the sample path in the next cycle.
module hbf_registers (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [3:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,
  input  logic        sym_release,
  input  logic        sym_commit,
  input  logic        dly_sat_event,
  input  logic        no_start_event,
  output logic        start,
  output logic [24:0] delay,
  output logic [16:0] delay_step,
  output logic [23:0] phase,
  output logic [23:0] phase_step
);

  localparam logic [3:0] DELAY_OFFSET = 4'h0;
  localparam logic [3:0] DELAY_STEP_OFFSET = 4'h1;
  localparam logic [3:0] PHASE_OFFSET = 4'h2;
  localparam logic [3:0] PHASE_STEP_OFFSET = 4'h3;
  localparam logic [3:0] STATUS_OFFSET = 4'h4;

  // Request register
  logic        request_valid;
  logic        request_write;
  logic [3:0]  request_addr;
  logic [24:0] request_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      request_write <= cfg_write;
      request_addr <= cfg_addr;
      request_wdata <= cfg_wdata[24:0];
    end
  end

  logic write_request;
  logic read_request;

  assign write_request = request_valid & request_write;
  assign read_request = request_valid & ~request_write;

  // Shadow registers
  // Each register has its own clock gate, which also opens during reset so
  // that the synchronous reset reaches it.
  logic [24:0] shadow_delay;
  logic [16:0] shadow_delay_step;
  logic [23:0] shadow_phase;
  logic [23:0] shadow_phase_step;
  logic [3:0]  shadow_enable;
  logic [3:0]  shadow_clk;

  assign shadow_enable[0] = rst | (write_request & (request_addr == DELAY_OFFSET));
  assign shadow_enable[1] = rst | (write_request & (request_addr == DELAY_STEP_OFFSET));
  assign shadow_enable[2] = rst | (write_request & (request_addr == PHASE_OFFSET));
  assign shadow_enable[3] = rst | (write_request & (request_addr == PHASE_STEP_OFFSET));

  for (genvar i = 0; i < 4; i++) begin : g_shadow_gate
    clock_gate u_gate (
      .clk        (clk),
      .enable     (shadow_enable[i]),
      .test_enable(scan_en),
      .gated_clk  (shadow_clk[i])
    );
  end

  always_ff @(posedge shadow_clk[0]) begin
    if (rst) begin
      shadow_delay <= '0;
    end else begin
      shadow_delay <= request_wdata[24:0];
    end
  end

  always_ff @(posedge shadow_clk[1]) begin
    if (rst) begin
      shadow_delay_step <= '0;
    end else begin
      shadow_delay_step <= request_wdata[16:0];
    end
  end

  always_ff @(posedge shadow_clk[2]) begin
    if (rst) begin
      shadow_phase <= '0;
    end else begin
      shadow_phase <= request_wdata[23:0];
    end
  end

  always_ff @(posedge shadow_clk[3]) begin
    if (rst) begin
      shadow_phase_step <= '0;
    end else begin
      shadow_phase_step <= request_wdata[23:0];
    end
  end

  // Working registers
  // A shadow write at the edge of a committed release is not copied, since
  // the working registers take the shadow registers' old outputs.
  logic commit;
  logic working_enable;
  logic working_clk;

  assign commit = sym_release & sym_commit;
  assign working_enable = rst | commit;

  clock_gate u_working_gate (
    .clk        (clk),
    .enable     (working_enable),
    .test_enable(scan_en),
    .gated_clk  (working_clk)
  );

  always_ff @(posedge working_clk) begin
    if (rst) begin
      delay <= '0;
      delay_step <= '0;
      phase <= '0;
      phase_step <= '0;
    end else begin
      delay <= shadow_delay;
      delay_step <= shadow_delay_step;
      phase <= shadow_phase;
      phase_step <= shadow_phase_step;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start <= 1'b0;
    end else begin
      start <= sym_release;
    end
  end

  // Status
  // An event in the cycle of a clearing write wins, so it is never lost.
  logic [1:0] status;
  logic [1:0] status_clear;
  logic [1:0] status_set;

  assign status_clear = (write_request & (request_addr == STATUS_OFFSET)) ? request_wdata[1:0] : 2'b00;
  assign status_set = {no_start_event, dly_sat_event};

  always_ff @(posedge clk) begin
    if (rst) begin
      status <= 2'b00;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // Read data
  logic [31:0] read_data;

  always_comb begin
    case (request_addr)
      DELAY_OFFSET:      read_data = 32'(shadow_delay);
      DELAY_STEP_OFFSET: read_data = 32'(shadow_delay_step);
      PHASE_OFFSET:      read_data = 32'(shadow_phase);
      PHASE_STEP_OFFSET: read_data = 32'(shadow_phase_step);
      STATUS_OFFSET:     read_data = 32'(status);
      default:           read_data = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_rvalid <= request_valid;
      cfg_rdata <= read_request ? read_data : 32'd0;
    end
  end

endmodule
