// Write side of the delay line, with sample packing, write guard and symbol-start mark
module hbf_sample_write (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] smp_data,
  input  logic        smp_first,
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [8:0]  read_index,
  input  logic        mark_take,
  output logic        wen0,
  output logic        wen1,
  output logic [6:0]  waddr,
  output logic [63:0] wdata,
  output logic [8:0]  accepted,
  output logic [8:0]  stored,
  output logic        wrapped,
  output logic        mark_valid,
  output logic [8:0]  mark_index
);

  logic        storing;
  logic        take;
  logic [8:0]  write_index;
  logic [8:0]  lead;
  logic        room_now;
  logic        room_after;

  logic        in_take;
  logic        in_first;
  logic [8:0]  in_index;
  logic [31:0] in_data;
  logic [31:0] low_half;

  // Port side
  // The ready flop must already count the sample taken on this edge, so
  // both outcomes are compared from flops and the port only selects.
  assign take = smp_valid & smp_ready & (storing | smp_first);
  assign lead = write_index - read_index;
  assign room_now = lead < 9'd24;
  assign room_after = lead < 9'd23;

  always_ff @(posedge clk) begin
    if (rst) begin
      smp_ready <= 1'b0;
      storing <= 1'b0;
      write_index <= '0;
      in_take <= 1'b0;
      in_first <= 1'b0;
      wrapped <= 1'b0;
    end else begin
      wrapped <= wrapped | (take & (write_index == 9'd511));
      smp_ready <= take ? room_after : room_now;
      storing <= storing | take;
      write_index <= write_index + {8'd0, take};
      in_take <= take;
      in_first <= take & smp_first;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= smp_data;
    in_index <= write_index;
  end

  // Packing, two samples a word
  always_ff @(posedge clk) begin
    if (in_take & ~in_index[0]) begin
      low_half <= in_data;
    end
    if (in_take & in_index[0]) begin
      waddr <= in_index[8:2];
      wdata <= {in_data, low_half};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wen0 <= 1'b0;
      wen1 <= 1'b0;
      accepted <= '0;
      stored <= '0;
      mark_valid <= 1'b0;
      mark_index <= '0;
    end else begin
      wen0 <= in_take & in_index[0] & ~in_index[1];
      wen1 <= in_take & in_index[0] & in_index[1];
      if (in_take) begin
        accepted <= in_index + 9'd1;
      end
      if (wen0 | wen1) begin
        stored <= stored + 9'd2;
      end
      if (in_first) begin
        mark_valid <= 1'b1;
        mark_index <= in_index;
      end else if (mark_take) begin
        mark_valid <= 1'b0;
      end
    end
  end

  // Write guard
  // The newest word may sit at most 26 samples ahead of the read index, or
  // a few behind it, or the line overwrites a word that the window reaches.
  logic [8:0] write_lead;

  assign write_lead = {waddr, wen1, 1'b1} - read_index;

  always @(posedge clk) begin
    if (!rst && (wen0 || wen1)) begin
      assert (write_lead <= 9'd26 || write_lead >= 9'd500);
    end
  end

endmodule
