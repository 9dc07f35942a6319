// Reference model of the engine arithmetic, bit for bit
package fte_model_pkg;

  localparam int SAMPLES = 512;
  localparam int POINTS = 256;

  // result word fields
  localparam int NOT_CONVERGED_BIT = 56;
  localparam int ZERO_DIVISOR_BIT = 57;
  localparam int SHORT_BIT = 58;
  localparam int LONG_BIT = 59;
  localparam int TABLE_ORDER_BIT = 60;
  localparam int FLAT_PEAK_BIT = 61;

  // recipe of one column
  typedef struct packed {
    logic [7:0]  bin_lo;
    logic [7:0]  bin_hi;
    logic [15:0] scale;
    logic [15:0] tolerance;
    logic [4:0]  max_iter;
  } recipe_t;

  // integer helpers
  function automatic longint saturate(input longint value, input int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  function automatic longint clamp(input longint value, input longint low, input longint high);
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  function automatic longint wrap_signed(input longint value, input int bits);
    longint modulus;
    longint folded;
    modulus = longint'(1) <<< bits;
    folded = value & (modulus - 1);
    if (folded >= (modulus >>> 1)) begin
      folded = folded - modulus;
    end
    return folded;
  endfunction

  function automatic longint field_signed(input logic [15:0] bits);
    return longint'(signed'(bits));
  endfunction

  // Gauss-Newton fit of one column
  function automatic logic [63:0] fit(
    input logic signed [15:0] spectrum [512],
    input logic [63:0]        model [512],
    input logic [31:0]        trig [256],
    input logic [23:0]        start,
    input logic [15:0]        tolerance,
    input logic [4:0]         max_iter,
    input int                 width
  );
    int     shift;
    int     limit;
    int     iterations;
    longint estimate;
    longint next_estimate;
    longint step;
    longint sum_jr;
    longint sum_jj;
    longint sum_rr;
    logic   not_converged;
    logic   zero_divisor;
    logic [63:0] result;

    shift = (2 * width - 31 > 0) ? 2 * width - 31 : 0;
    limit = (max_iter == 0) ? 1 : int'(max_iter);
    iterations = 0;
    estimate = longint'(start);
    not_converged = 1'b0;
    zero_divisor = 1'b0;

    forever begin
      sum_jr = 0;
      sum_jj = 0;
      sum_rr = 0;

      for (int i = 0; i < SAMPLES; i++) begin
        longint slope;
        longint offset;
        longint amplitude;
        longint theta;
        longint cosine;
        longint scaled_sine;
        longint model_value;
        longint residual;
        longint sine_term;
        longint jacobian;
        int     entry;

        slope = field_signed(model[i][15:0]);
        offset = longint'(model[i][31:16]);
        amplitude = field_signed(model[i][47:32]);

        theta = (wrap_signed(slope * estimate, 41) >>> 8) + offset;
        theta = theta & 64'hFFFF;
        entry = int'(theta >>> 8);
        cosine = field_signed(trig[entry][15:0]);
        scaled_sine = field_signed(trig[entry][31:16]);

        model_value = saturate((amplitude * cosine) >>> 15, 16);
        residual = saturate(longint'(spectrum[i]) - model_value, width);
        sine_term = saturate((amplitude * scaled_sine) >>> 15, 16);
        jacobian = saturate((sine_term * slope) >>> 13, width);

        sum_jr = wrap_signed(sum_jr + ((jacobian * residual) >>> shift), 40);
        sum_jj = wrap_signed(sum_jj + ((jacobian * jacobian) >>> shift), 40);
        sum_rr = wrap_signed(sum_rr + ((residual * residual) >>> shift), 40);
      end

      if (sum_jj == 0) begin
        zero_divisor = 1'b1;
        break;
      end

      step = clamp((sum_jr * 256) / sum_jj, -32767, 32767);
      next_estimate = clamp(estimate + step, 0, (longint'(1) <<< 24) - 1);
      iterations++;
      estimate = next_estimate;

      if (((step < 0) ? -step : step) <= longint'(tolerance)) begin
        break;
      end
      if (iterations == limit) begin
        not_converged = 1'b1;
        break;
      end
    end

    result = '0;
    result[23:0] = estimate[23:0];
    result[47:24] = sum_rr[39:16];
    result[52:48] = iterations[4:0];
    result[NOT_CONVERGED_BIT] = not_converged;
    result[ZERO_DIVISOR_BIT] = zero_divisor;
    return result;
  endfunction

  // linear interpolation onto the resampler grid
  function automatic void resample(
    input  logic signed [15:0] samples [512],
    input  logic [31:0]        table_in [512],
    output logic signed [15:0] resampled [512],
    output logic               table_order
  );
    int index;
    int previous;

    previous = 0;
    table_order = 1'b0;
    for (int k = 0; k < SAMPLES; k++) begin
      longint low;
      longint high;
      longint fraction;

      index = int'(table_in[k][24:16]);
      if (index < previous) begin
        table_order = 1'b1;
        index = previous;
      end
      previous = index;

      low = longint'(samples[index]);
      high = (index == SAMPLES - 1) ? low : longint'(samples[index + 1]);
      fraction = longint'(table_in[k][15:0]);
      resampled[k] = 16'(low + ((fraction * (high - low)) >>> 16));
    end
  endfunction

  // twiddle of angle 2 pi numerator / denominator, as (C, S)
  function automatic longint twiddle_cos(input int numerator, input int denominator);
    real angle;
    angle = 2.0 * 3.14159265358979323846 * real'(numerator) / real'(denominator);
    return longint'($floor(16384.0 * $cos(angle) + 0.5));
  endfunction

  function automatic longint twiddle_sin(input int numerator, input int denominator);
    real angle;
    angle = 2.0 * 3.14159265358979323846 * real'(numerator) / real'(denominator);
    return longint'($floor(-16384.0 * $sin(angle) + 0.5));
  endfunction

  function automatic void rotate(
    input  longint a_re,
    input  longint a_im,
    input  longint c,
    input  longint s,
    output longint re,
    output longint im
  );
    re = saturate((a_re * c - a_im * s + 8192) >>> 14, 16);
    im = saturate((a_re * s + a_im * c + 8192) >>> 14, 16);
  endfunction

  function automatic int digit_reverse(input int k);
    return ((k & 3) << 6) | (((k >> 2) & 3) << 4) | (((k >> 4) & 3) << 2) | ((k >> 6) & 3);
  endfunction

  // four radix-4 passes in place, result at digit-reversed positions
  function automatic void transform(
    input  logic signed [15:0] x [512],
    output longint             z_re [256],
    output longint             z_im [256]
  );
    longint next_re [256];
    longint next_im [256];
    int     quarter;

    for (int n = 0; n < POINTS; n++) begin
      z_re[n] = longint'(x[2 * n]);
      z_im[n] = longint'(x[2 * n + 1]);
    end

    quarter = 64;
    for (int pass = 0; pass < 4; pass++) begin
      for (int base = 0; base < POINTS; base += 4 * quarter) begin
        for (int j = 0; j < quarter; j++) begin
          longint a_re [4];
          longint a_im [4];
          longint t0_re, t0_im, t1_re, t1_im, t2_re, t2_im, t3_re, t3_im;
          longint y0_re, y0_im, y1_re, y1_im, y2_re, y2_im, y3_re, y3_im;
          int     e;

          for (int m = 0; m < 4; m++) begin
            a_re[m] = z_re[base + j + m * quarter];
            a_im[m] = z_im[base + j + m * quarter];
          end

          // first rank
          t0_re = (a_re[0] + a_re[2]) >>> 1;
          t0_im = (a_im[0] + a_im[2]) >>> 1;
          t2_re = (a_re[0] - a_re[2]) >>> 1;
          t2_im = (a_im[0] - a_im[2]) >>> 1;
          t1_re = (a_re[1] + a_re[3]) >>> 1;
          t1_im = (a_im[1] + a_im[3]) >>> 1;
          t3_re = (a_re[1] - a_re[3]) >>> 1;
          t3_im = (a_im[1] - a_im[3]) >>> 1;

          // second rank
          y0_re = (t0_re + t1_re) >>> 1;
          y0_im = (t0_im + t1_im) >>> 1;
          y2_re = (t0_re - t1_re) >>> 1;
          y2_im = (t0_im - t1_im) >>> 1;
          y1_re = (t2_re + t3_im) >>> 1;
          y1_im = (t2_im - t3_re) >>> 1;
          y3_re = (t2_re - t3_im) >>> 1;
          y3_im = (t2_im + t3_re) >>> 1;

          // twiddles
          e = j * 64 / quarter;
          next_re[base + j] = y0_re;
          next_im[base + j] = y0_im;
          rotate(y1_re, y1_im, twiddle_cos(e, POINTS), twiddle_sin(e, POINTS),
                 next_re[base + j + quarter], next_im[base + j + quarter]);
          rotate(y2_re, y2_im, twiddle_cos(2 * e, POINTS), twiddle_sin(2 * e, POINTS),
                 next_re[base + j + 2 * quarter], next_im[base + j + 2 * quarter]);
          rotate(y3_re, y3_im, twiddle_cos(3 * e, POINTS), twiddle_sin(3 * e, POINTS),
                 next_re[base + j + 3 * quarter], next_im[base + j + 3 * quarter]);
        end
      end
      z_re = next_re;
      z_im = next_im;
      quarter = quarter / 4;
    end
  endfunction

  // real split and power of every bin
  function automatic void power_spectrum(
    input  logic signed [15:0] x [512],
    output longint             power [256]
  );
    longint z_re [256];
    longint z_im [256];

    transform(x, z_re, z_im);

    for (int k = 0; k < POINTS; k++) begin
      longint a_re, a_im, b_re, b_im;
      longint e_re, e_im, d_re, d_im, u_re, u_im;
      longint x_re, x_im;
      int     mirror;

      mirror = (POINTS - k) % POINTS;
      a_re = z_re[digit_reverse(k)];
      a_im = z_im[digit_reverse(k)];
      b_re = z_re[digit_reverse(mirror)];
      b_im = -z_im[digit_reverse(mirror)];

      e_re = (a_re + b_re) >>> 1;
      e_im = (a_im + b_im) >>> 1;
      d_re = (a_re - b_re) >>> 1;
      d_im = (a_im - b_im) >>> 1;
      rotate(d_im, -d_re, twiddle_cos(k, 2 * POINTS), twiddle_sin(k, 2 * POINTS), u_re, u_im);

      x_re = e_re + u_re;
      x_im = e_im + u_im;
      power[k] = x_re * x_re + x_im * x_im;
    end
  endfunction

  // peak search, three-point refinement and start thickness
  function automatic void start_value(
    input  logic signed [15:0] resampled [512],
    input  logic [7:0]         bin_lo,
    input  logic [7:0]         bin_hi,
    input  logic [15:0]        scale,
    output logic [23:0]        start,
    output logic               flat_peak
  );
    longint power [256];
    longint numerator;
    longint denominator;
    longint delta;
    longint frequency;
    int     low;
    int     high;
    int     peak;

    power_spectrum(resampled, power);

    low = int'(clamp(longint'(bin_lo), 1, 254));
    high = int'(clamp(longint'(bin_hi), longint'(low), 254));
    peak = low;
    for (int k = low + 1; k <= high; k++) begin
      if (power[k] > power[peak]) begin
        peak = k;
      end
    end

    numerator = power[peak + 1] - power[peak - 1];
    denominator = 2 * (2 * power[peak] - power[peak - 1] - power[peak + 1]);
    if (denominator <= 0) begin
      delta = 0;
      flat_peak = 1'b1;
    end else begin
      delta = clamp((numerator * 256) / denominator, -128, 128);
      flat_peak = 1'b0;
    end

    frequency = 256 * longint'(peak) + delta;
    start = 24'((frequency * longint'(scale)) >> 8);
  endfunction

  // whole column: resampling, start value and fit, with the top flags
  function automatic logic [63:0] column(
    input logic signed [15:0] samples [512],
    input logic               short_column,
    input logic               long_column,
    input logic [31:0]        resampler [512],
    input logic [63:0]        model [512],
    input logic [31:0]        trig [256],
    input recipe_t            recipe,
    input int                 width
  );
    logic signed [15:0] resampled [512];
    logic               table_order;
    logic [23:0]        start;
    logic               flat_peak;
    logic [63:0]        result;

    resample(samples, resampler, resampled, table_order);
    start_value(resampled, recipe.bin_lo, recipe.bin_hi, recipe.scale, start, flat_peak);
    result = fit(resampled, model, trig, start, recipe.tolerance, recipe.max_iter, width);
    result[SHORT_BIT] = short_column;
    result[LONG_BIT] = long_column;
    result[TABLE_ORDER_BIT] = table_order;
    result[FLAT_PEAK_BIT] = flat_peak;
    return result;
  endfunction

endpackage
