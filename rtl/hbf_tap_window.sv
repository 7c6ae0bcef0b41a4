// Tap window: bank select of the read data and tap alignment
module hbf_tap_window #(
  parameter int TAPS = 6
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [63:0]          rdata0,
  input  logic [63:0]          rdata1,
  input  logic                 pin_first_pair,
  input  logic                 pin_extra_pair,
  input  logic                 pin_last_pair,
  input  logic                 pin_swap,
  input  logic                 slot_odd,
  input  logic                 slot_same,
  input  logic                 slot_reload,
  input  logic                 slot_first,
  input  logic [11:0]          slot_mu,
  input  logic [9:0]           slot_angle,
  output logic                 win_valid,
  output logic [TAPS*32-1:0]   win_taps,
  output logic [11:0]          win_mu,
  output logic [9:0]           win_angle,
  output logic                 win_first
);

  localparam bit EXTRA = (TAPS == 8);
  localparam int BASE = EXTRA ? 2 : 0;

  // Read data stage
  logic        data_first_pair;
  logic        data_extra_pair;
  logic        data_last_pair;
  logic        data_swap;
  logic        data_odd;
  logic        data_same;
  logic        data_reload;
  logic        data_first;
  logic [11:0] data_mu;
  logic [9:0]  data_angle;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_first_pair <= 1'b0;
      data_extra_pair <= 1'b0;
      data_last_pair <= 1'b0;
    end else begin
      data_first_pair <= pin_first_pair;
      data_extra_pair <= pin_extra_pair;
      data_last_pair <= pin_last_pair;
    end
  end

  always_ff @(posedge clk) begin
    data_swap <= pin_swap;
    if (pin_last_pair) begin
      data_odd <= slot_odd;
      data_same <= slot_same;
      data_reload <= slot_reload;
      data_first <= slot_first;
      data_mu <= slot_mu;
      data_angle <= slot_angle;
    end
  end

  // Bank select
  // Bank 1 holds the lower word of the pair when the pair starts at an odd word.
  logic [63:0] lower_word;
  logic [63:0] upper_word;
  logic [63:0] first_lower;
  logic [63:0] first_upper;

  assign lower_word = data_swap ? rdata1 : rdata0;
  assign upper_word = data_swap ? rdata0 : rdata1;

  always_ff @(posedge clk) begin
    if (data_first_pair) begin
      first_lower <= lower_word;
      first_upper <= upper_word;
    end
  end

  // Samples in line order
  logic [31:0] line [0:BASE+7];
  logic [31:0] extra_sample;

  always_comb begin
    line[BASE + 0] = first_lower[31:0];
    line[BASE + 1] = first_lower[63:32];
    line[BASE + 2] = first_upper[31:0];
    line[BASE + 3] = first_upper[63:32];
    line[BASE + 4] = lower_word[31:0];
    line[BASE + 5] = lower_word[63:32];
    line[BASE + 6] = upper_word[31:0];
    line[BASE + 7] = upper_word[63:32];
    if (EXTRA) begin
      line[0] = '0;
      line[1] = extra_sample;
    end
  end

  // Fifth word at eight taps
  // A window at an odd position needs the word below its first pair. It was
  // the previous window's first word, or that window's own fifth word when
  // the position did not move. The first window of a symbol read it itself.
  if (EXTRA) begin : g_extra
    logic [31:0] extra_read;
    logic [31:0] last_extra;
    logic [31:0] last_first_high;

    always_ff @(posedge clk) begin
      if (data_extra_pair) begin
        extra_read <= upper_word[63:32];
      end
    end

    assign extra_sample = data_reload ? extra_read : (data_same ? last_extra : last_first_high);

    always_ff @(posedge clk) begin
      if (data_last_pair) begin
        last_extra <= extra_sample;
        last_first_high <= first_lower[63:32];
      end
    end
  end else begin : g_no_extra
    assign extra_sample = '0;
  end

  // Tap alignment
  always_ff @(posedge clk) begin
    if (data_last_pair) begin
      for (int k = 0; k < TAPS; k++) begin
        win_taps[32*k +: 32] <= data_odd ? line[k + 1] : line[k + BASE];
      end
      win_mu <= data_mu;
      win_angle <= data_angle;
      win_first <= data_first;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= data_last_pair;
    end
  end

endmodule
