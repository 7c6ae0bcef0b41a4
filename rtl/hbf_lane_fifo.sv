// Asynchronous FIFO of 16 lane samples from core_clk to dfe_clk, with the
// lane output. Pointers cross as Gray code through two-flop synchronizers.
// While either side is in reset both pointers are held at zero, and the core
// side takes and discards every sample. It stores again from the next sample
// with the first flag, which the read side sets only on a symbol begun at a
// release while the FIFO discards, and the lane side starts once 12 samples
// are stored.
module hbf_lane_fifo (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        dfe_rst_at_core,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [33:0] in_data,
  output logic [4:0]  space,
  output logic        discarding,
  input  logic        dfe_clk,
  input  logic        dfe_rst,
  input  logic        core_rst_at_dfe,
  output logic [33:0] lane_data,
  output logic        lane_valid
);

  localparam int DEPTH = 16;
  localparam int START_LEVEL = 12;

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] value);
    logic [4:0] result;
    result[4] = value[4];
    for (int i = 3; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  logic [4:0] write_gray;
  logic [4:0] read_gray;
  logic [4:0] read_gray_at_core;
  logic [4:0] write_gray_at_dfe;

  // Reset ordering
  // Either reset clears both pointers, and a jump to zero is not a Gray
  // step, so the other side must be in reset before the jump leaves its
  // synchronizer. The lane side's reset rises at the second dfe_clk edge
  // after a port falls, or the third if the fall meets the first edge. The
  // core side clears its write pointer no earlier than the third core_clk
  // edge, over 2 ns after the fall, and the lane side's synchronizer shows
  // the cleared pointer no earlier than the second dfe_clk edge after that,
  // which is never before the lane side's reset. The lane side clears its
  // read pointer at least three dfe_clk edges after the fall, long after the
  // core side flushes. A short pulse can let the core side leave reset while
  // the cleared read pointer is still on its way, so the core side stores
  // again only once its synchronized copy reads zero.

  // Core side
  logic       flush;
  logic       storing;
  logic [4:0] write_pointer;
  logic [4:0] read_pointer_at_core;
  logic       read_side_clear;
  logic       store_start;
  logic       write;
  logic       storing_next;
  logic [4:0] write_pointer_next;
  logic [4:0] used_next;

  sync_2ff #(
    .WIDTH(5)
  ) u_read_pointer_sync (
    .clk(core_clk),
    .d  (read_gray),
    .q  (read_gray_at_core)
  );

  assign flush = core_rst | dfe_rst_at_core;
  assign discarding = ~storing;
  assign read_pointer_at_core = from_gray(read_gray_at_core);
  assign read_side_clear = read_gray_at_core == 5'd0;
  assign store_start = ~storing & in_valid & in_first & read_side_clear;
  assign write = in_valid & (storing | store_start);
  assign storing_next = storing | store_start;
  assign write_pointer_next = write_pointer + 5'(write);
  assign used_next = write_pointer_next - read_pointer_at_core;

  always_ff @(posedge core_clk) begin
    if (flush) begin
      storing <= 1'b0;
      write_pointer <= 5'd0;
      write_gray <= 5'd0;
      space <= 5'(DEPTH);
    end else begin
      storing <= storing_next;
      write_pointer <= write_pointer_next;
      write_gray <= to_gray(write_pointer_next);
      space <= storing_next ? 5'(DEPTH) - used_next : 5'(DEPTH);
    end
  end

  // Storage
  logic [DEPTH-1:0][33:0] entry;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [33:0] value;
    logic entry_write;
    logic entry_clk;

    assign entry_write = write & (write_pointer[3:0] == 4'(i));

    clock_gate u_gate (
      .clk        (core_clk),
      .enable     (entry_write),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= in_data;
    end

    assign entry[i] = value;
  end

  // Lane side
  logic       read_rst;
  logic       started;
  logic [4:0] read_pointer;
  logic [4:0] write_pointer_at_dfe;
  logic [4:0] filled;
  logic       read;
  logic [4:0] read_pointer_next;
  logic       lane_valid_reg;

  sync_2ff #(
    .WIDTH(5)
  ) u_write_pointer_sync (
    .clk(dfe_clk),
    .d  (write_gray),
    .q  (write_gray_at_dfe)
  );

  assign read_rst = dfe_rst | core_rst_at_dfe;
  assign write_pointer_at_dfe = from_gray(write_gray_at_dfe);
  assign filled = write_pointer_at_dfe - read_pointer;
  assign read = started & (filled != 5'd0);
  assign read_pointer_next = read_pointer + 5'(read);

  always_ff @(posedge dfe_clk) begin
    if (read_rst) begin
      started <= 1'b0;
      read_pointer <= 5'd0;
      read_gray <= 5'd0;
      lane_valid_reg <= 1'b0;
      lane_data <= 34'd0;
    end else begin
      if (filled >= 5'(START_LEVEL)) begin
        started <= 1'b1;
      end
      read_pointer <= read_pointer_next;
      read_gray <= to_gray(read_pointer_next);
      lane_valid_reg <= read;
      if (read) begin
        lane_data <= entry[read_pointer[3:0]];
      end
    end
  end

  // The reset gates the valid so that the lane is quiet from the edge that
  // raises the lane side's reset, one edge before its registers clear.
  assign lane_valid = lane_valid_reg & ~read_rst;

  // Pointer invariants
  always @(posedge core_clk) begin
    if (!flush) begin
      a_write_full: assert (!(write && (write_pointer - read_pointer_at_core) >= 5'(DEPTH)));
    end
    a_space_range: assert (space <= 5'(DEPTH));
  end

  always @(posedge dfe_clk) begin
    if (!read_rst) begin
      a_fill_range: assert (filled <= 5'(DEPTH));
    end
  end

endmodule
