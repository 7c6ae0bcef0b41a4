// Fronthaul ingress, symbol framing and RE broadcast
//
// A pair is taken into the ingress register on the accepting edge. On the
// next edge the framing counters give it its group, and it moves to the
// address stage while the weight SRAMs capture the group's address, so the
// broadcast register can drive it to the partitions on the edge after. A
// pair held up by a partition stall waits in the address or ingress stage,
// and fh_ready stays low until the ingress register is sure to be free.
module hbf_ingress (
  input  logic        clk,
  input  logic        rst,

  input  logic [63:0] fh_data,
  input  logic        fh_first,
  input  logic        fh_slot,
  input  logic        fh_valid,
  output logic        fh_ready,

  output logic        slot_start,
  output logic        weight_read,
  output logic [7:0]  weight_group,

  input  logic [3:0]  re_stall,
  output logic        re_valid,
  output logic        re_first,
  output logic [63:0] re_data,

  output logic        sym_len_error
);

  localparam logic [7:0] SYMBOL_GROUPS = 8'd132;
  localparam logic [4:0] LAST_PAIR_OF_GROUP = 5'd23;

  // Ingress register
  logic        ready_q;
  logic        accept;
  logic        ingress_valid;
  logic        ingress_fresh;
  logic        ingress_first;
  logic        ingress_slot;
  logic [63:0] ingress_data;
  logic        ingress_leave;

  assign fh_ready = ready_q & ~rst;
  assign accept = fh_valid & fh_ready;

  // The data register loads whenever the port is ready, valid or not, to
  // keep fh_valid out of the 66-bit enable. The ingress register is empty or
  // emptying in every such cycle.
  always_ff @(posedge clk) begin
    if (ready_q) begin
      ingress_data <= fh_data;
      ingress_first <= fh_first;
      ingress_slot <= fh_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ingress_valid <= 1'b0;
      ingress_fresh <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      ingress_valid <= accept | (ingress_valid & ~ingress_leave);
      ingress_fresh <= accept;
      ready_q <= ~accept & (~ingress_valid | ingress_leave);
    end
  end

  // Framing
  logic       aligned;
  logic       overrun;
  logic [7:0] group_count;
  logic [4:0] pair_count;
  logic       symbol_full;
  logic       fresh_keep;
  logic       fresh_read;
  logic [7:0] fresh_group;

  assign symbol_full = group_count == SYMBOL_GROUPS;
  assign fresh_keep = ingress_first | (aligned & ~symbol_full);
  assign fresh_read = ingress_first | (fresh_keep & (pair_count == 5'd0));
  assign fresh_group = ingress_first ? 8'd0 : group_count;

  assign sym_len_error = ingress_fresh & ingress_first & aligned & (~symbol_full | overrun);
  assign slot_start = ingress_fresh & ingress_first & ingress_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      aligned <= 1'b0;
      overrun <= 1'b0;
      group_count <= 8'd0;
      pair_count <= 5'd0;
    end else if (ingress_fresh) begin
      if (ingress_first) begin
        aligned <= 1'b1;
        overrun <= 1'b0;
        group_count <= 8'd0;
        pair_count <= 5'd1;
      end else if (fresh_keep) begin
        if (pair_count == LAST_PAIR_OF_GROUP) begin
          pair_count <= 5'd0;
          group_count <= group_count + 8'd1;
        end else begin
          pair_count <= pair_count + 5'd1;
        end
      end else if (aligned) begin
        overrun <= 1'b1;
      end
    end
  end

  // A pair that has to wait keeps its group, since the counters move on
  // right after its first cycle.
  logic       held_read;
  logic [7:0] held_group;
  logic       ingress_keep;
  logic       ingress_read;

  always_ff @(posedge clk) begin
    if (ingress_fresh) begin
      held_read <= fresh_read;
      held_group <= fresh_group;
    end
  end

  assign ingress_keep = ~ingress_fresh | fresh_keep;
  assign ingress_read = ingress_fresh ? fresh_read : held_read;
  assign weight_group = ingress_fresh ? fresh_group : held_group;

  // Address stage
  logic        address_valid;
  logic        address_first;
  logic [63:0] address_data;
  logic        address_move;
  logic        address_free;
  logic        ingress_move;
  logic        stall;

  // A pair that reads new weights enters only an empty address stage. The
  // weight register then never changes in the cycle after an issue, which
  // the partitions' folded multipliers rely on, since they take the pair
  // and its weights a second time in that cycle.
  assign stall = |re_stall;
  assign address_move = address_valid & ~re_valid & ~stall;
  assign address_free = ingress_read ? ~address_valid : (~address_valid | address_move);
  assign ingress_move = ingress_valid & ingress_keep & address_free;
  assign ingress_leave = ingress_valid & (~ingress_keep | address_free);
  assign weight_read = ingress_move & ingress_read;

  always_ff @(posedge clk) begin
    if (ingress_move) begin
      address_data <= ingress_data;
      address_first <= ingress_first;
    end
  end

  // Broadcast register
  always_ff @(posedge clk) begin
    if (address_move) begin
      re_data <= address_data;
      re_first <= address_first;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      address_valid <= 1'b0;
      re_valid <= 1'b0;
    end else begin
      address_valid <= ingress_move | (address_valid & ~address_move);
      re_valid <= address_move;
    end
  end

  // Issue spacing, stall, no overwrite of a waiting pair, weights held
  always @(posedge clk) begin
    if (!rst) begin
      a_issue_spacing: assert (!(address_move && re_valid));
      a_issue_stalled: assert (!(address_move && stall));
      a_ingress_overwrite: assert (!(accept && ingress_valid && !ingress_leave));
      a_weight_held: assert (!(weight_read && address_move));
    end
  end

endmodule
