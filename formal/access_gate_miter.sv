// Miter of the core side of the register port, hbf_register_bus with the top
// registers it serves, against the mutant whose access clock gate has an
// inverted test enable. The partitions' register slaves are modelled by their
// response timing, and both copies share their read data.
module access_gate_miter (
  input logic         clk,
  input logic         rst,
  input logic         scan_en,
  input logic         request,
  input logic         write,
  input logic [15:0]  address,
  input logic [31:0]  write_data,
  input logic         sym_len_error,
  input logic         wt_len_error,
  input logic         swap_miss,
  input logic [2:0]   weight_state,
  input logic         commit_clear,
  input logic [127:0] cfg_rdata
);

  logic        gold_ack;
  logic [31:0] gold_read_data;
  logic        gold_top_access;
  logic        gold_top_write;
  logic [7:0]  gold_top_address;
  logic [31:0] gold_top_wdata;
  logic [31:0] gold_top_rdata;
  logic [3:0]  gold_cfg_valid;
  logic        gold_cfg_write;
  logic [3:0]  gold_cfg_addr;
  logic [31:0] gold_cfg_wdata;
  logic        gold_commit;
  logic [15:0] gold_latency;

  logic        gate_ack;
  logic [31:0] gate_read_data;
  logic        gate_top_access;
  logic        gate_top_write;
  logic [7:0]  gate_top_address;
  logic [31:0] gate_top_wdata;
  logic [31:0] gate_top_rdata;
  logic [3:0]  gate_cfg_valid;
  logic        gate_cfg_write;
  logic [3:0]  gate_cfg_addr;
  logic [31:0] gate_cfg_wdata;
  logic        gate_commit;
  logic [15:0] gate_latency;

  // Partition responses
  // Bohol-HBF specification, Partition ports: cfg_rvalid comes from a flop
  // exactly two cycles after cfg_valid. A core reset clears both stages, as
  // in hbf_registers.
  logic [3:0] response_stage;
  logic [3:0] cfg_rvalid;

  always_ff @(posedge clk) begin
    if (rst) begin
      response_stage <= 4'd0;
      cfg_rvalid <= 4'd0;
    end else begin
      response_stage <= gold_cfg_valid;
      cfg_rvalid <= response_stage;
    end
  end

  hbf_register_bus gold (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .request    (request),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .ack        (gold_ack),
    .read_data  (gold_read_data),
    .top_access (gold_top_access),
    .top_write  (gold_top_write),
    .top_address(gold_top_address),
    .top_wdata  (gold_top_wdata),
    .top_rdata  (gold_top_rdata),
    .cfg_valid  (gold_cfg_valid),
    .cfg_write  (gold_cfg_write),
    .cfg_addr   (gold_cfg_addr),
    .cfg_wdata  (gold_cfg_wdata),
    .cfg_rvalid (cfg_rvalid),
    .cfg_rdata  (cfg_rdata)
  );

  hbf_top_registers gold_registers (
    .clk            (clk),
    .rst            (rst),
    .access         (gold_top_access),
    .write          (gold_top_write),
    .address        (gold_top_address),
    .write_data     (gold_top_wdata),
    .read_data      (gold_top_rdata),
    .sym_len_error  (sym_len_error),
    .wt_len_error   (wt_len_error),
    .swap_miss      (swap_miss),
    .weight_state   (weight_state),
    .commit_clear   (commit_clear),
    .commit         (gold_commit),
    .release_latency(gold_latency)
  );

  hbf_register_bus_mutant gate (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .request    (request),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .ack        (gate_ack),
    .read_data  (gate_read_data),
    .top_access (gate_top_access),
    .top_write  (gate_top_write),
    .top_address(gate_top_address),
    .top_wdata  (gate_top_wdata),
    .top_rdata  (gate_top_rdata),
    .cfg_valid  (gate_cfg_valid),
    .cfg_write  (gate_cfg_write),
    .cfg_addr   (gate_cfg_addr),
    .cfg_wdata  (gate_cfg_wdata),
    .cfg_rvalid (cfg_rvalid),
    .cfg_rdata  (cfg_rdata)
  );

  hbf_top_registers gate_registers (
    .clk            (clk),
    .rst            (rst),
    .access         (gate_top_access),
    .write          (gate_top_write),
    .address        (gate_top_address),
    .write_data     (gate_top_wdata),
    .read_data      (gate_top_rdata),
    .sym_len_error  (sym_len_error),
    .wt_len_error   (wt_len_error),
    .swap_miss      (swap_miss),
    .weight_state   (weight_state),
    .commit_clear   (commit_clear),
    .commit         (gate_commit),
    .release_latency(gate_latency)
  );

  // Start-up
  // Both copies start from one arbitrary state, and the first cycle is a
  // reset (Bohol-HBF interface, Resets). The request history starts as the
  // synchronizer's power-up values.
  logic        started = 1'b0;
  logic [18:0] request_history;
  logic [15:0] previous_address;
  logic        previous_write;
  logic [31:0] previous_data;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    request_history <= {request_history[17:0], request};
    previous_address <= address;
    previous_write <= write;
    previous_data <= write_data;
  end

  logic same_state;

  assign same_state =
      gold.state == gate.state &&
      gold.ack == gate.ack &&
      gold.cfg_valid == gate.cfg_valid &&
      gold.read_data == gate.read_data &&
      gold.acknowledged == gate.acknowledged &&
      gold.u_request_sync.meta == gate.u_request_sync.meta &&
      gold.u_request_sync.q == gate.u_request_sync.q &&
      gold_registers.commit == gate_registers.commit &&
      gold_registers.status == gate_registers.status &&
      gold_registers.release_latency == gate_registers.release_latency;

  logic same_access;

  assign same_access =
      gold.access_write == gate.access_write &&
      gold.access_address == gate.access_address &&
      gold.access_wdata == gate.access_wdata;

  always @(*) begin
    if (!started) begin
      assume (rst);
      assume (same_state);
      assume (same_access);
      assume (gold.u_request_sync.meta == request_history[0]);
      assume (gold.u_request_sync.q == request_history[1]);
    end
  end

  // Legal inputs
  // Bohol-HBF specification, Clocks, resets and modes: scan_en is high only
  // in shift mode, so it is low in functional operation.
  // Bohol-HBF interface, Register port, with the port's own registers: the
  // port loads write, address and write data only at a reg_clk edge with its
  // request low, so they change at most at the edge that raises the request
  // and at least one reg_clk period (19 whole core cycles) after it fell.
  always @(*) begin
    assume (!scan_en);
    if (started && (address != previous_address || write != previous_write || write_data != previous_data))
      assume (request_history == 19'd0);
  end

  // Equal outputs in every cycle
  // The partitions take cfg_write, cfg_addr and cfg_wdata only with
  // cfg_valid, so those count only in such cycles.
  always @(*) begin
    assert (gold_ack == gate_ack);
    assert (gold_read_data == gate_read_data);
    assert (gold_top_access == gate_top_access);
    assert (gold_cfg_valid == gate_cfg_valid);
    assert (gold_commit == gate_commit);
    assert (gold_latency == gate_latency);
    if (gold_cfg_valid != 4'd0) begin
      assert (gold_cfg_write == gate_cfg_write);
      assert (gold_cfg_addr == gate_cfg_addr);
      assert (gold_cfg_wdata == gate_cfg_wdata);
    end
  end

  // Helper invariants
  // The mutant's access registers load in every cycle. While an access is
  // decoded or waits for its partition, the port still holds what they took
  // at its start.
  always @(*) begin
    if (started) begin
      assert (same_state);
      assert (gold.u_request_sync.meta == request_history[0]);
      assert (gold.u_request_sync.q == request_history[1]);
      assert (gate.access_write == previous_write);
      assert (gate.access_address == previous_address);
      assert (gate.access_wdata == previous_data);
      if (gold.state == 2'd1 || gold.state == 2'd2)
        assert (same_access);
      if (gold.state == 2'd1)
        assert (request_history[2] && gold.cfg_valid == 4'd0 && response_stage == 4'd0 && cfg_rvalid == 4'd0);
      if (gold.state == 2'd2) begin
        assert (gold.partition != 4'd0);
        assert ((gold.cfg_valid | response_stage | cfg_rvalid) == gold.partition);
      end
      if (gold.cfg_valid != 4'd0)
        assert (gold.state == 2'd2 && request_history[3] && response_stage == 4'd0 && cfg_rvalid == 4'd0);
      if (response_stage != 4'd0)
        assert (gold.state == 2'd2 && request_history[4] && cfg_rvalid == 4'd0);
      if (cfg_rvalid != 4'd0)
        assert (gold.state == 2'd2 && request_history[5]);
    end
  end

endmodule
