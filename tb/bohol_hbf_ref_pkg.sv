`timescale 1ns/1ps

// Reference arithmetic of the Bohol-HBF datapath for the testbench
package bohol_hbf_ref_pkg;

  localparam longint COEF_SCALE = 16384;
  localparam longint DELAY_MAX = 480 * 65536;

  // Low bits of a word as a signed number
  function automatic longint signed_field(longint value, int bits);
    longint sign_bit;
    longint field;
    sign_bit = longint'(1) << (bits - 1);
    field = value & ((longint'(1) << bits) - 1);
    return (field ^ sign_bit) - sign_bit;
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint top;
    longint bottom;
    top = (longint'(1) << (bits - 1)) - 1;
    bottom = -(longint'(1) << (bits - 1));
    if (value > top)
      return top;
    if (value < bottom)
      return bottom;
    return value;
  endfunction

  function automatic longint round_half_away(longint numerator, longint denominator);
    longint magnitude;
    longint divisor;
    longint quotient;
    magnitude = numerator < 0 ? -numerator : numerator;
    divisor = denominator < 0 ? -denominator : denominator;
    quotient = (2 * magnitude + divisor) / (2 * divisor);
    return ((numerator < 0) != (denominator < 0)) ? -quotient : quotient;
  endfunction

  // Weighting

  function automatic logic [43:0] weighted_sum(logic [63:0] pair, logic [47:0] weights);
    longint x0i;
    longint x0q;
    longint x1i;
    longint x1q;
    longint w0i;
    longint w0q;
    longint w1i;
    longint w1q;
    longint sum_i;
    longint sum_q;
    longint out_i;
    longint out_q;
    x0i = signed_field(longint'(pair[15:0]), 16);
    x0q = signed_field(longint'(pair[31:16]), 16);
    x1i = signed_field(longint'(pair[47:32]), 16);
    x1q = signed_field(longint'(pair[63:48]), 16);
    w0i = signed_field(longint'(weights[11:0]), 12);
    w0q = signed_field(longint'(weights[23:12]), 12);
    w1i = signed_field(longint'(weights[35:24]), 12);
    w1q = signed_field(longint'(weights[47:36]), 12);

    sum_i = w0i * x0i - w0q * x0q + w1i * x1i - w1q * x1q;
    sum_q = w0i * x0q + w0q * x0i + w1i * x1q + w1q * x1i;

    out_i = saturate((sum_i + 64) >>> 7, 22);
    out_q = saturate((sum_q + 64) >>> 7, 22);
    return {out_q[21:0], out_i[21:0]};
  endfunction

  // Farrow coefficients from the Lagrange basis, exact in integers

  longint coef_table [4:8][0:7][0:7];
  bit coef_ready [4:8];

  function automatic int tap_offset(int taps, int k);
    return k - (taps - 1) / 2;
  endfunction

  function automatic void build_coefficients(int taps);
    longint numerator [0:8];
    longint denominator;
    int node;
    int other;
    for (int k = 0; k < taps; k++) begin
      node = tap_offset(taps, k);
      for (int m = 0; m <= 8; m++)
        numerator[m] = 0;
      numerator[0] = 1;
      denominator = 1;

      // multiply by (mu - other) for every other node
      for (int j = 0; j < taps; j++) begin
        if (j != k) begin
          other = tap_offset(taps, j);
          for (int m = 8; m >= 1; m--)
            numerator[m] = numerator[m - 1] - other * numerator[m];
          numerator[0] = -other * numerator[0];
          denominator = denominator * (node - other);
        end
      end

      for (int m = 0; m < taps; m++)
        coef_table[taps][m][k] = round_half_away(numerator[m] * COEF_SCALE, denominator);
    end
    coef_ready[taps] = 1;
  endfunction

  function automatic longint farrow_coef(int taps, int m, int k);
    if (!coef_ready[taps])
      build_coefficients(taps);
    return coef_table[taps][m][k];
  endfunction

  // Rotator table

  longint cos_table [0:1023];
  longint sin_table [0:1023];
  bit angle_ready;

  function automatic longint round_real(real value);
    if (value >= 0.0)
      return longint'($floor(value + 0.5));
    return -longint'($floor(-value + 0.5));
  endfunction

  function automatic void build_angles();
    real angle;
    for (int a = 0; a < 1024; a++) begin
      angle = 2.0 * 3.14159265358979323846 * a / 1024.0;
      cos_table[a] = round_real(16384.0 * $cos(angle));
      sin_table[a] = round_real(16384.0 * $sin(angle));
    end
    angle_ready = 1;
  endfunction

  // One component through the Farrow interpolator
  function automatic longint farrow(int taps, longint x [0:7], longint mu);
    longint c [0:7];
    longint sum;
    longint h;
    for (int m = 0; m < taps; m++) begin
      sum = 0;
      for (int k = 0; k < taps; k++)
        sum += farrow_coef(taps, m, k) * x[k];
      c[m] = (sum + 128) >>> 8;
    end

    h = c[taps - 1];
    for (int m = taps - 2; m >= 0; m--)
      h = c[m] + ((h * mu + 2048) >>> 12);

    return saturate((h + 32) >>> 6, 18);
  endfunction

  // Lane word from the window of stored samples, mu and the phase
  function automatic logic [33:0] lane_word(int taps, logic [31:0] window [0:7], logic [11:0] mu,
                                            logic [23:0] phase);
    longint x_i [0:7];
    longint x_q [0:7];
    longint f_i;
    longint f_q;
    longint cos_value;
    longint sin_value;
    longint lane_i;
    longint lane_q;
    int angle;
    if (!angle_ready)
      build_angles();

    for (int k = 0; k < 8; k++) begin
      x_i[k] = signed_field(longint'(window[k][15:0]), 16);
      x_q[k] = signed_field(longint'(window[k][31:16]), 16);
    end
    f_i = farrow(taps, x_i, longint'(mu));
    f_q = farrow(taps, x_q, longint'(mu));

    angle = int'(phase[23:14]);
    cos_value = cos_table[angle];
    sin_value = sin_table[angle];
    lane_i = saturate((f_i * cos_value - f_q * sin_value + 8192) >>> 14, 17);
    lane_q = saturate((f_i * sin_value + f_q * cos_value + 8192) >>> 14, 17);
    return {lane_q[16:0], lane_i[16:0]};
  endfunction

  // Next delay of the accumulator, with the flag of a clamp
  function automatic longint delay_step(longint delay, longint step, output bit clamped);
    longint next;
    next = delay + step;
    clamped = 0;
    if (next > DELAY_MAX) begin
      next = DELAY_MAX;
      clamped = 1;
    end
    if (next < 0) begin
      next = 0;
      clamped = 1;
    end
    return next;
  endfunction

endpackage
