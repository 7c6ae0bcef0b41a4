// Tap window of the interpolator. A window is read as two word pairs, each
// sorted into lower and upper word by bank. The first pair is held until the
// second arrives, and the samples are shifted so that tap 0 is the first sample
// of the window. At eight taps a window at an odd position also needs the sample
// below its first pair. Taps that fall before the first sample stored since the
// reset are sent as zero.
module hbf_tap_window #(
  parameter int TAPS = 6
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [63:0]          rdata0,
  input  logic [63:0]          rdata1,
  input  logic                 read_first_pair,
  input  logic                 read_extra_pair,
  input  logic                 read_last_pair,
  input  logic                 read_swap,
  input  logic                 sample_odd,
  input  logic                 sample_same_word,
  input  logic                 sample_reload,
  input  logic                 sample_first,
  input  logic signed [10:0]   sample_base,
  input  logic [11:0]          sample_mu,
  input  logic [9:0]           sample_angle,
  output logic                 window_valid,
  output logic [TAPS*32-1:0]   window_taps,
  output logic [11:0]          window_mu,
  output logic [9:0]           window_angle,
  output logic                 window_first
);

  localparam bit EXTRA = (TAPS == 8);
  localparam int BASE = EXTRA ? 2 : 0;

  // Read data stage
  logic        data_first_pair;
  logic        data_last_pair;
  logic        data_swap;
  logic        data_odd;
  logic        data_first;
  logic [TAPS-1:0] data_zero;
  logic [11:0] data_mu;
  logic [9:0]  data_angle;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_first_pair <= 1'b0;
      data_last_pair <= 1'b0;
    end else begin
      data_first_pair <= read_first_pair;
      data_last_pair <= read_last_pair;
    end
  end

  always_ff @(posedge clk) begin
    data_swap <= read_swap;
    if (read_last_pair) begin
      data_odd <= sample_odd;
      data_first <= sample_first;
      for (int k = 0; k < TAPS; k++) begin
        data_zero[k] <= $signed(sample_base + 11'(k)) < 11'sd0;
      end
      data_mu <= sample_mu;
      data_angle <= sample_angle;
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
    logic        data_extra_pair;
    logic        data_same_word;
    logic        data_reload;
    logic [31:0] extra_read;
    logic [31:0] last_extra;
    logic [31:0] last_first_high;

    always_ff @(posedge clk) begin
      if (rst) begin
        data_extra_pair <= 1'b0;
      end else begin
        data_extra_pair <= read_extra_pair;
      end
    end

    always_ff @(posedge clk) begin
      if (read_last_pair) begin
        data_same_word <= sample_same_word;
        data_reload <= sample_reload;
      end
    end

    always_ff @(posedge clk) begin
      if (data_extra_pair) begin
        extra_read <= upper_word[63:32];
      end
    end

    assign extra_sample = data_reload ? extra_read : (data_same_word ? last_extra : last_first_high);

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
        if (data_zero[k]) begin
          window_taps[32*k +: 32] <= '0;
        end else begin
          window_taps[32*k +: 32] <= data_odd ? line[k + 1] : line[k + BASE];
        end
      end
      window_mu <= data_mu;
      window_angle <= data_angle;
      window_first <= data_first;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= data_last_pair;
    end
  end

endmodule
