// Weight ping-pong buffers and the broadcast weight register
//
// Buffer A is SRAMs 0 to 2 and buffer B is SRAMs 3 to 5. Beat b of a set is
// written to SRAM b mod 3 of the inactive buffer at word b / 3, one cycle
// after it is taken. A group's first pair reads the three SRAMs of the
// active buffer, and the next edge loads the 192-bit word into the weight
// register for the rest of the group. A slot start swaps the buffers before
// the beat taken on the same edge is written.
module hbf_weight_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [63:0]  wt_data,
  input  logic         wt_first,
  input  logic         wt_valid,
  output logic         wt_ready,

  input  logic         slot_start,
  input  logic         weight_read,
  input  logic [7:0]   weight_group,
  output logic [191:0] weight,

  output logic         wt_len_error,
  output logic         swap_miss,
  output logic [2:0]   weight_state
);

  localparam logic [7:0] LAST_WORD = 8'd131;

  // Beat register
  logic        beat_take;
  logic        beat_clk;
  logic        beat_valid;
  logic        beat_first;
  logic [63:0] beat_data;

  assign wt_ready = ~rst;
  assign beat_take = wt_valid & wt_ready;

  clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (beat_take),
    .test_enable(scan_en),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= wt_data;
    beat_first <= wt_first;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_take;
    end
  end

  // Buffer state and swap
  logic       active;
  logic       active_valid;
  logic       filling;
  logic       complete;
  logic       swap;
  logic       active_next;
  logic       valid_next;
  logic       fill_open;

  assign swap = slot_start & complete;
  assign swap_miss = slot_start & ~complete;
  assign active_next = active ^ swap;
  assign valid_next = active_valid | swap;
  assign fill_open = filling & ~swap;

  // Fill of the inactive buffer
  logic [1:0] fill_slice;
  logic [7:0] fill_word;
  logic [1:0] write_slice;
  logic [7:0] write_word;
  logic       write_enable;
  logic       write_last;
  logic       beat_extra;

  assign write_slice = beat_first ? 2'd0 : fill_slice;
  assign write_word = beat_first ? 8'd0 : fill_word;
  assign write_enable = beat_valid & (beat_first | (fill_open & ~complete));
  assign write_last = (write_slice == 2'd2) & (write_word == LAST_WORD);
  assign beat_extra = beat_valid & ~beat_first & fill_open & complete;
  assign wt_len_error = beat_extra | (beat_valid & beat_first & fill_open & ~complete);

  always_ff @(posedge clk) begin
    if (write_enable) begin
      if (write_slice == 2'd2) begin
        fill_slice <= 2'd0;
        fill_word <= write_word + 8'd1;
      end else begin
        fill_slice <= write_slice + 2'd1;
        fill_word <= write_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      active_valid <= 1'b0;
      filling <= 1'b0;
      complete <= 1'b0;
    end else begin
      active <= active_next;
      active_valid <= valid_next;
      if (write_enable) begin
        filling <= 1'b1;
        complete <= write_last;
      end else if (swap | beat_extra) begin
        filling <= 1'b0;
        complete <= 1'b0;
      end
    end
  end

  assign weight_state = {complete, active_valid, active};

  // SRAM ports
  // Each buffer is either read or written in a cycle, never both, because
  // reads go to the active buffer after any swap and writes to the other.
  logic [5:0]   sram_enable;
  logic [5:0]   sram_write;
  logic [7:0]   sram_address [6];
  logic [63:0]  sram_rdata [6];
  logic [1:0]   read_side;
  logic         read_go;

  assign read_side = {active_next, ~active_next};
  assign read_go = weight_read & valid_next;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      if (read_side[i / 3]) begin
        sram_enable[i] = read_go;
        sram_write[i] = 1'b0;
        sram_address[i] = weight_group;
      end else begin
        sram_enable[i] = write_enable & (write_slice == 2'(i % 3));
        sram_write[i] = 1'b1;
        sram_address[i] = write_word;
      end
    end
  end

  weight_sram u_sram0 (
    .clk   (clk),
    .enable(sram_enable[0]),
    .write (sram_write[0]),
    .addr  (sram_address[0]),
    .wdata (beat_data),
    .rdata (sram_rdata[0])
  );

  weight_sram u_sram1 (
    .clk   (clk),
    .enable(sram_enable[1]),
    .write (sram_write[1]),
    .addr  (sram_address[1]),
    .wdata (beat_data),
    .rdata (sram_rdata[1])
  );

  weight_sram u_sram2 (
    .clk   (clk),
    .enable(sram_enable[2]),
    .write (sram_write[2]),
    .addr  (sram_address[2]),
    .wdata (beat_data),
    .rdata (sram_rdata[2])
  );

  weight_sram u_sram3 (
    .clk   (clk),
    .enable(sram_enable[3]),
    .write (sram_write[3]),
    .addr  (sram_address[3]),
    .wdata (beat_data),
    .rdata (sram_rdata[3])
  );

  weight_sram u_sram4 (
    .clk   (clk),
    .enable(sram_enable[4]),
    .write (sram_write[4]),
    .addr  (sram_address[4]),
    .wdata (beat_data),
    .rdata (sram_rdata[4])
  );

  weight_sram u_sram5 (
    .clk   (clk),
    .enable(sram_enable[5]),
    .write (sram_write[5]),
    .addr  (sram_address[5]),
    .wdata (beat_data),
    .rdata (sram_rdata[5])
  );

  // Weight register
  // The SRAM output is only defined in the cycle after a read, so the
  // register loads on that edge alone. It also loads zeros in reset, which
  // read_zero forces from the first reset edge on.
  logic         read_pending;
  logic         read_buffer;
  logic         read_zero;
  logic         weight_clk;
  logic [191:0] read_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      read_zero <= 1'b1;
    end else begin
      read_pending <= weight_read;
      read_zero <= ~valid_next;
    end
  end

  always_ff @(posedge clk) begin
    read_buffer <= active_next;
  end

  assign read_word = read_buffer ? {sram_rdata[5], sram_rdata[4], sram_rdata[3]}
                                 : {sram_rdata[2], sram_rdata[1], sram_rdata[0]};

  clock_gate u_weight_gate (
    .clk        (clk),
    .enable     (read_pending | rst),
    .test_enable(scan_en),
    .gated_clk  (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    weight <= read_zero ? 192'd0 : read_word;
  end

endmodule
