// Elastic buffer of eight entries at the modulator port and the RE stall.
// The output register is the head, so a result reaches the port at the edge
// it arrives when the buffer is empty. Seven more entries stand behind the
// head in a circular store, each written through its own clock gate.
module hbf_re_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [43:0] in_data,
  input  logic [2:0]  pending,
  output logic        out_valid,
  output logic        out_first,
  output logic [43:0] out_data,
  input  logic        out_ready,
  output logic        stall
);

  localparam int STORE_DEPTH = 7;
  localparam int ENTRY_BITS = 45;

  // The stall computed from the state after edge t gates the top's load at
  // edge t+2. A pair loaded then and one loaded at edge t, still on the
  // broadcast wires, are not counted yet, and the pipeline holds at most
  // three more. Stalling once the filled entries plus the pipeline reach 7
  // leaves room for those two, so no pair is lost even if the modulator
  // takes nothing more.
  localparam int STALL_LEVEL = 7;

  logic [2:0] stored;
  logic [2:0] read_index;
  logic [2:0] write_index;

  logic pop;
  logic head_free;
  logic take_stored;
  logic bypass;
  logic push;

  assign pop = out_valid & out_ready;
  assign head_free = ~out_valid | pop;
  assign take_stored = head_free & (stored != 3'd0);
  assign bypass = head_free & (stored == 3'd0) & in_valid;
  assign push = in_valid & ~bypass;

  // Store
  logic [STORE_DEPTH-1:0][ENTRY_BITS-1:0] entry;

  for (genvar i = 0; i < STORE_DEPTH; i++) begin : g_entry
    logic [ENTRY_BITS-1:0] value;
    logic entry_write;
    logic entry_clk;

    assign entry_write = push & (write_index == 3'(i));

    clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_write),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {in_first, in_data};
    end

    assign entry[i] = value;
  end

  function automatic logic [2:0] next_index(input logic [2:0] index);
    if (index == 3'(STORE_DEPTH - 1)) begin
      return 3'd0;
    end
    return index + 3'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      stored <= 3'd0;
      read_index <= 3'd0;
      write_index <= 3'd0;
    end else begin
      stored <= stored + 3'(push) - 3'(take_stored);
      if (take_stored) begin
        read_index <= next_index(read_index);
      end
      if (push) begin
        write_index <= next_index(write_index);
      end
    end
  end

  // Head
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_data <= '0;
    end else begin
      if (head_free) begin
        out_valid <= take_stored | bypass;
      end
      if (take_stored) begin
        {out_first, out_data} <= entry[read_index];
      end else if (bypass) begin
        out_first <= in_first;
        out_data <= in_data;
      end
    end
  end

  // Stall
  logic [3:0] occupancy;
  logic [3:0] committed;

  assign occupancy = 4'(out_valid) + 4'(stored);
  assign committed = occupancy + 4'(pending);

  always_ff @(posedge clk) begin
    if (rst) begin
      stall <= 1'b1;
    end else begin
      stall <= committed >= 4'(STALL_LEVEL);
    end
  end

  // No overflow
  always @(posedge clk) begin
    if (!rst) begin
      a_store_overflow: assert (!(push && !take_stored && stored == 3'(STORE_DEPTH)));
    end
  end

endmodule
