// Subarray partition: weighting to the modulator, returned samples through
// the delay line, interpolator and rotator to the DFE lane, and the
// partition registers.
module hbf_subarray #(
  parameter int TAPS = 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        re_valid,
  input  logic        re_first,
  input  logic [63:0] re_data,
  input  logic [47:0] re_weight,
  output logic        re_stall,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [3:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,
  input  logic        sym_release,
  input  logic        sym_commit,
  input  logic        scan_en,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out,
  input  logic        dfe_clk,
  input  logic        dfe_rst_n,
  output logic [43:0] mod_re_data,
  output logic        mod_re_first,
  output logic        mod_re_valid,
  input  logic        mod_re_ready,
  input  logic [31:0] mod_smp_data,
  input  logic        mod_smp_first,
  input  logic        mod_smp_valid,
  output logic        mod_smp_ready,
  output logic [33:0] lane_data,
  output logic        lane_valid
);

  // Resets
  // Each reset port is synchronized into both clocks, so that each side of
  // the lane FIFO sees the other side's reset without a crossing of its own.
  logic rst;
  logic dfe_rst_at_core;
  logic dfe_rst;
  logic core_rst_at_dfe;

  reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n_async(core_rst_n),
    .rst        (rst)
  );

  reset_sync u_dfe_reset_at_core (
    .clk        (core_clk),
    .rst_n_async(dfe_rst_n),
    .rst        (dfe_rst_at_core)
  );

  reset_sync u_dfe_reset (
    .clk        (dfe_clk),
    .rst_n_async(dfe_rst_n),
    .rst        (dfe_rst)
  );

  reset_sync u_core_reset_at_dfe (
    .clk        (dfe_clk),
    .rst_n_async(core_rst_n),
    .rst        (core_rst_at_dfe)
  );

  // Weighting and modulator output
  logic        result_valid;
  logic        result_first;
  logic [43:0] result_data;
  logic [2:0]  pending;
  logic        head_valid;

  hbf_weighting u_weighting (
    .clk         (core_clk),
    .rst         (rst),
    .re_valid    (re_valid),
    .re_first    (re_first),
    .re_data     (re_data),
    .re_weight   (re_weight),
    .result_valid(result_valid),
    .result_first(result_first),
    .result_data (result_data),
    .pending     (pending)
  );

  hbf_re_buffer u_re_buffer (
    .clk      (core_clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .in_valid (result_valid),
    .in_first (result_first),
    .in_data  (result_data),
    .pending  (pending),
    .out_valid(head_valid),
    .out_first(mod_re_first),
    .out_data (mod_re_data),
    .out_ready(mod_re_ready),
    .stall    (re_stall)
  );

  // Handshakes close from the edge that raises the reset, one edge before
  // the registers behind them clear.
  assign mod_re_valid = head_valid & ~rst;

  // Registers
  logic        start;
  logic [24:0] delay;
  logic [16:0] delay_step;
  logic [23:0] phase;
  logic [23:0] phase_step;
  logic        dly_sat_event;
  logic        no_start_event;

  hbf_registers u_registers (
    .clk           (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rdata     (cfg_rdata),
    .sym_release   (sym_release),
    .sym_commit    (sym_commit),
    .dly_sat_event (dly_sat_event),
    .no_start_event(no_start_event),
    .start         (start),
    .delay         (delay),
    .delay_step    (delay_step),
    .phase         (phase),
    .phase_step    (phase_step)
  );

  // Sample path
  logic        smp_ready;
  logic        out_valid;
  logic        out_first;
  logic [33:0] out_data;
  logic [4:0]  out_space;
  logic        lane_discarding;

  hbf_sample_path #(
    .TAPS(TAPS)
  ) u_sample_path (
    .clk           (core_clk),
    .rst           (rst),
    .smp_data      (mod_smp_data),
    .smp_first     (mod_smp_first),
    .smp_valid     (mod_smp_valid),
    .smp_ready     (smp_ready),
    .start         (start),
    .delay         (delay),
    .delay_step    (delay_step),
    .phase         (phase),
    .phase_step    (phase_step),
    .out_valid     (out_valid),
    .out_first     (out_first),
    .out_data      (out_data),
    .out_space     (out_space),
    .lane_discarding(lane_discarding),
    .dly_sat_event (dly_sat_event),
    .no_start_event(no_start_event)
  );

  assign mod_smp_ready = smp_ready & ~rst;

  // Lane
  hbf_lane_fifo u_lane_fifo (
    .core_clk       (core_clk),
    .core_rst       (rst),
    .dfe_rst_at_core(dfe_rst_at_core),
    .scan_en        (scan_en),
    .in_valid       (out_valid),
    .in_first       (out_first),
    .in_data        (out_data),
    .space          (out_space),
    .discarding     (lane_discarding),
    .dfe_clk        (dfe_clk),
    .dfe_rst        (dfe_rst),
    .core_rst_at_dfe(core_rst_at_dfe),
    .lane_data      (lane_data),
    .lane_valid     (lane_valid)
  );

  // Scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
