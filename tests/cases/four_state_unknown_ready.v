// The ports of bohol_hbf around one fault, fh_ready from a flop that no reset reaches, on which scripts/four_state_reset.py must fail
module bohol_hbf (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        dfe_clk0,
  input  logic        dfe_clk1,
  input  logic        dfe_clk2,
  input  logic        dfe_clk3,
  input  logic        dfe_rst_n0,
  input  logic        dfe_rst_n1,
  input  logic        dfe_rst_n2,
  input  logic        dfe_rst_n3,
  input  logic [63:0] fh_data,
  input  logic        fh_first,
  input  logic        fh_slot,
  input  logic        fh_valid,
  output logic        fh_ready,
  input  logic [63:0] wt_data,
  input  logic        wt_first,
  input  logic        wt_valid,
  output logic        wt_ready,
  input  logic        sym_strobe,
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  input  logic        scan_en,
  input  logic [22:0] scan_in,
  output logic [22:0] scan_out,
  input  logic        mod0_re_ready,
  input  logic        mod1_re_ready,
  input  logic        mod2_re_ready,
  input  logic        mod3_re_ready,
  output logic [43:0] mod0_re_data,
  output logic [43:0] mod1_re_data,
  output logic [43:0] mod2_re_data,
  output logic [43:0] mod3_re_data,
  output logic        mod0_re_first,
  output logic        mod1_re_first,
  output logic        mod2_re_first,
  output logic        mod3_re_first,
  output logic        mod0_re_valid,
  output logic        mod1_re_valid,
  output logic        mod2_re_valid,
  output logic        mod3_re_valid,
  input  logic [31:0] mod0_smp_data,
  input  logic [31:0] mod1_smp_data,
  input  logic [31:0] mod2_smp_data,
  input  logic [31:0] mod3_smp_data,
  input  logic        mod0_smp_first,
  input  logic        mod1_smp_first,
  input  logic        mod2_smp_first,
  input  logic        mod3_smp_first,
  input  logic        mod0_smp_valid,
  input  logic        mod1_smp_valid,
  input  logic        mod2_smp_valid,
  input  logic        mod3_smp_valid,
  output logic        mod0_smp_ready,
  output logic        mod1_smp_ready,
  output logic        mod2_smp_ready,
  output logic        mod3_smp_ready,
  output logic [33:0] lane0_data,
  output logic [33:0] lane1_data,
  output logic [33:0] lane2_data,
  output logic [33:0] lane3_data,
  output logic        lane0_valid,
  output logic        lane1_valid,
  output logic        lane2_valid,
  output logic        lane3_valid
);

  logic ready;

  always_ff @(posedge core_clk) begin
    ready <= ready;
  end

  assign fh_ready = ready;
  assign wt_ready = 1'b0;
  assign csr_ack = 1'b0;
  assign csr_rdata = '0;
  assign scan_out = '0;
  assign {mod0_re_data, mod1_re_data, mod2_re_data, mod3_re_data} = '0;
  assign {mod0_re_first, mod1_re_first, mod2_re_first, mod3_re_first} = '0;
  assign {mod0_re_valid, mod1_re_valid, mod2_re_valid, mod3_re_valid} = '0;
  assign {mod0_smp_ready, mod1_smp_ready, mod2_smp_ready, mod3_smp_ready} = '0;
  assign {lane0_data, lane1_data, lane2_data, lane3_data} = '0;
  assign {lane0_valid, lane1_valid, lane2_valid, lane3_valid} = '0;

endmodule
