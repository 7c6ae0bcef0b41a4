// Bohol-HBF hybrid beamforming expander, top level
//
// The top takes RE pairs and weight sets from the fronthaul, holds the
// weights in two SRAM buffers, and broadcasts each pair with its group's
// weights to the four subarray partitions along the south edge. It also
// times the symbol release and serves the register port, whose partition
// registers it reaches over a register bus on core_clk.
module bohol_hbf (
  // clocks and resets
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        dfe_clk0,
  input  logic        dfe_clk1,
  input  logic        dfe_clk2,
  input  logic        dfe_clk3,
  input  logic        dfe_rst_n0,
  input  logic        dfe_rst_n1,
  input  logic        dfe_rst_n2,
  input  logic        dfe_rst_n3,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // fronthaul RE stream
  input  logic [63:0] fh_data,
  input  logic        fh_first,
  input  logic        fh_slot,
  input  logic        fh_valid,
  output logic        fh_ready,

  // weight stream
  input  logic [63:0] wt_data,
  input  logic        wt_first,
  input  logic        wt_valid,
  output logic        wt_ready,

  // symbol timing
  input  logic        sym_strobe,
  // modulator 0
  output logic [43:0] mod0_re_data,
  output logic        mod0_re_first,
  output logic        mod0_re_valid,
  input  logic        mod0_re_ready,
  input  logic [31:0] mod0_smp_data,
  input  logic        mod0_smp_first,
  input  logic        mod0_smp_valid,
  output logic        mod0_smp_ready,
  // modulator 1
  output logic [43:0] mod1_re_data,
  output logic        mod1_re_first,
  output logic        mod1_re_valid,
  input  logic        mod1_re_ready,
  input  logic [31:0] mod1_smp_data,
  input  logic        mod1_smp_first,
  input  logic        mod1_smp_valid,
  output logic        mod1_smp_ready,
  // modulator 2
  output logic [43:0] mod2_re_data,
  output logic        mod2_re_first,
  output logic        mod2_re_valid,
  input  logic        mod2_re_ready,
  input  logic [31:0] mod2_smp_data,
  input  logic        mod2_smp_first,
  input  logic        mod2_smp_valid,
  output logic        mod2_smp_ready,
  // modulator 3
  output logic [43:0] mod3_re_data,
  output logic        mod3_re_first,
  output logic        mod3_re_valid,
  input  logic        mod3_re_ready,
  input  logic [31:0] mod3_smp_data,
  input  logic        mod3_smp_first,
  input  logic        mod3_smp_valid,
  output logic        mod3_smp_ready,
  // DFE lane 0
  output logic [33:0] lane0_data,
  output logic        lane0_valid,
  // DFE lane 1
  output logic [33:0] lane1_data,
  output logic        lane1_valid,
  // DFE lane 2
  output logic [33:0] lane2_data,
  output logic        lane2_valid,
  // DFE lane 3
  output logic [33:0] lane3_data,
  output logic        lane3_valid,
  // register port
  input  logic        csr_req,
  output logic        csr_ack,
  input  logic        csr_write,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic [31:0] csr_rdata,

  // scan
  input  logic        scan_en,
  input  logic [22:0] scan_in,
  output logic [22:0] scan_out
);

  // Resets
  logic rst;
  logic reg_rst;

  reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n_async(core_rst_n),
    .rst        (rst)
  );

  reset_sync u_reg_reset (
    .clk        (reg_clk),
    .rst_n_async(reg_rst_n),
    .rst        (reg_rst)
  );

  // Ingress and broadcast
  logic         slot_start;
  logic         weight_read;
  logic [7:0]   weight_group;
  logic [3:0]   re_stall;
  logic         re_valid;
  logic         re_first;
  logic [63:0]  re_data;
  logic [191:0] weight;
  logic         sym_len_error;

  hbf_ingress u_ingress (
    .clk          (core_clk),
    .rst          (rst),
    .fh_data      (fh_data),
    .fh_first     (fh_first),
    .fh_slot      (fh_slot),
    .fh_valid     (fh_valid),
    .fh_ready     (fh_ready),
    .slot_start   (slot_start),
    .weight_read  (weight_read),
    .weight_group (weight_group),
    .re_stall     (re_stall),
    .re_valid     (re_valid),
    .re_first     (re_first),
    .re_data      (re_data),
    .sym_len_error(sym_len_error)
  );

  // Weight buffers
  logic       wt_len_error;
  logic       swap_miss;
  logic [2:0] weight_state;

  hbf_weight_store u_weight_store (
    .clk         (core_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .wt_data     (wt_data),
    .wt_first    (wt_first),
    .wt_valid    (wt_valid),
    .wt_ready    (wt_ready),
    .slot_start  (slot_start),
    .weight_read (weight_read),
    .weight_group(weight_group),
    .weight      (weight),
    .wt_len_error(wt_len_error),
    .swap_miss   (swap_miss),
    .weight_state(weight_state)
  );

  // Symbol release
  logic        commit;
  logic        commit_clear;
  logic [15:0] release_latency;
  logic [3:0]  sym_release;
  logic [3:0]  sym_commit;

  hbf_symbol_timing u_symbol_timing (
    .clk            (core_clk),
    .rst            (rst),
    .sym_strobe     (sym_strobe),
    .release_latency(release_latency),
    .commit         (commit),
    .commit_clear   (commit_clear),
    .sym_release    (sym_release),
    .sym_commit     (sym_commit)
  );

  always @(posedge core_clk) begin
    if (!rst) begin
      a_release_aligned: assert (sym_release == {4{sym_release[0]}});
    end
  end

  // Register port
  logic        port_request;
  logic        port_write;
  logic [15:0] port_address;
  logic [31:0] port_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;

  hbf_csr_port u_csr_port (
    .clk       (reg_clk),
    .rst       (reg_rst),
    .csr_req   (csr_req),
    .csr_write (csr_write),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_ack   (csr_ack),
    .csr_rdata (csr_rdata),
    .request   (port_request),
    .write     (port_write),
    .address   (port_address),
    .write_data(port_wdata),
    .core_ack  (core_ack),
    .core_rdata(core_rdata)
  );

  logic         top_access;
  logic         top_write;
  logic [7:0]   top_address;
  logic [31:0]  top_wdata;
  logic [31:0]  top_rdata;
  logic [3:0]   cfg_valid;
  logic         cfg_write;
  logic [3:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_rvalid;
  logic [127:0] cfg_rdata;

  hbf_register_bus u_register_bus (
    .clk        (core_clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .request    (port_request),
    .write      (port_write),
    .address    (port_address),
    .write_data (port_wdata),
    .ack        (core_ack),
    .read_data  (core_rdata),
    .top_access (top_access),
    .top_write  (top_write),
    .top_address(top_address),
    .top_wdata  (top_wdata),
    .top_rdata  (top_rdata),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (cfg_rvalid),
    .cfg_rdata  (cfg_rdata)
  );

  hbf_top_registers u_top_registers (
    .clk            (core_clk),
    .rst            (rst),
    .access         (top_access),
    .write          (top_write),
    .address        (top_address),
    .write_data     (top_wdata),
    .read_data      (top_rdata),
    .sym_len_error  (sym_len_error),
    .wt_len_error   (wt_len_error),
    .swap_miss      (swap_miss),
    .weight_state   (weight_state),
    .commit_clear   (commit_clear),
    .commit         (commit),
    .release_latency(release_latency)
  );

  // Subarray partitions, west to east
  hbf_subarray u_subarray0 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .re_valid     (re_valid),
    .re_first     (re_first),
    .re_data      (re_data),
    .re_weight    (weight[47:0]),
    .re_stall     (re_stall[0]),
    .cfg_valid    (cfg_valid[0]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (cfg_rvalid[0]),
    .cfg_rdata    (cfg_rdata[31:0]),
    .sym_release  (sym_release[0]),
    .sym_commit   (sym_commit[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[4:0]),
    .scan_out     (scan_out[4:0]),
    .dfe_clk      (dfe_clk0),
    .dfe_rst_n    (dfe_rst_n0),
    .mod_re_data  (mod0_re_data),
    .mod_re_first (mod0_re_first),
    .mod_re_valid (mod0_re_valid),
    .mod_re_ready (mod0_re_ready),
    .mod_smp_data (mod0_smp_data),
    .mod_smp_first(mod0_smp_first),
    .mod_smp_valid(mod0_smp_valid),
    .mod_smp_ready(mod0_smp_ready),
    .lane_data    (lane0_data),
    .lane_valid   (lane0_valid)
  );
  hbf_subarray u_subarray1 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .re_valid     (re_valid),
    .re_first     (re_first),
    .re_data      (re_data),
    .re_weight    (weight[95:48]),
    .re_stall     (re_stall[1]),
    .cfg_valid    (cfg_valid[1]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (cfg_rvalid[1]),
    .cfg_rdata    (cfg_rdata[63:32]),
    .sym_release  (sym_release[1]),
    .sym_commit   (sym_commit[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[9:5]),
    .scan_out     (scan_out[9:5]),
    .dfe_clk      (dfe_clk1),
    .dfe_rst_n    (dfe_rst_n1),
    .mod_re_data  (mod1_re_data),
    .mod_re_first (mod1_re_first),
    .mod_re_valid (mod1_re_valid),
    .mod_re_ready (mod1_re_ready),
    .mod_smp_data (mod1_smp_data),
    .mod_smp_first(mod1_smp_first),
    .mod_smp_valid(mod1_smp_valid),
    .mod_smp_ready(mod1_smp_ready),
    .lane_data    (lane1_data),
    .lane_valid   (lane1_valid)
  );
  hbf_subarray u_subarray2 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .re_valid     (re_valid),
    .re_first     (re_first),
    .re_data      (re_data),
    .re_weight    (weight[143:96]),
    .re_stall     (re_stall[2]),
    .cfg_valid    (cfg_valid[2]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (cfg_rvalid[2]),
    .cfg_rdata    (cfg_rdata[95:64]),
    .sym_release  (sym_release[2]),
    .sym_commit   (sym_commit[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[14:10]),
    .scan_out     (scan_out[14:10]),
    .dfe_clk      (dfe_clk2),
    .dfe_rst_n    (dfe_rst_n2),
    .mod_re_data  (mod2_re_data),
    .mod_re_first (mod2_re_first),
    .mod_re_valid (mod2_re_valid),
    .mod_re_ready (mod2_re_ready),
    .mod_smp_data (mod2_smp_data),
    .mod_smp_first(mod2_smp_first),
    .mod_smp_valid(mod2_smp_valid),
    .mod_smp_ready(mod2_smp_ready),
    .lane_data    (lane2_data),
    .lane_valid   (lane2_valid)
  );
  hbf_subarray u_subarray3 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .re_valid     (re_valid),
    .re_first     (re_first),
    .re_data      (re_data),
    .re_weight    (weight[191:144]),
    .re_stall     (re_stall[3]),
    .cfg_valid    (cfg_valid[3]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (cfg_rvalid[3]),
    .cfg_rdata    (cfg_rdata[127:96]),
    .sym_release  (sym_release[3]),
    .sym_commit   (sym_commit[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:15]),
    .scan_out     (scan_out[19:15]),
    .dfe_clk      (dfe_clk3),
    .dfe_rst_n    (dfe_rst_n3),
    .mod_re_data  (mod3_re_data),
    .mod_re_first (mod3_re_first),
    .mod_re_valid (mod3_re_valid),
    .mod_re_ready (mod3_re_ready),
    .mod_smp_data (mod3_smp_data),
    .mod_smp_first(mod3_smp_first),
    .mod_smp_valid(mod3_smp_valid),
    .mod_smp_ready(mod3_smp_ready),
    .lane_data    (lane3_data),
    .lane_valid   (lane3_valid)
  );
  // Top chains: 20 and 21 on core_clk, 22 on reg_clk, stitched by the flow
  assign scan_out[22:20] = 3'd0;

endmodule
