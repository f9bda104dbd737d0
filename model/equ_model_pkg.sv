// Forsterite-EQU reference model
package equ_model_pkg;

  // Rounding and saturation

  function automatic longint sign_extend(logic [63:0] value, int unsigned width);
    longint shifted;
    shifted = longint'(value << (64 - width));
    return shifted >>> (64 - width);
  endfunction

  // round(value / 2^shift), round half up
  function automatic longint round_shift(longint value, int unsigned shift);
    if (shift == 0)
      return value;
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  // round(value / 2^shift), or value << -shift for a negative shift
  function automatic longint scale(longint value, int shift);
    if (shift < 0)
      return value <<< (-shift);
    return round_shift(value, shift);
  endfunction

  function automatic longint saturate(longint value, int unsigned width);
    longint high;
    longint low;
    high = (longint'(1) <<< (width - 1)) - 1;
    low = -(longint'(1) <<< (width - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic longint magnitude(longint value);
    return (value < 0) ? -value : value;
  endfunction

  // Field access

  // Parts count from the high end of tap, bin and summary words and from the low end of a
  // correlation word. Parts 2e and 2e + 1 of a tap, correlation or summary are re and im of
  // Jones element e (xx, xy, yx, yy).

  function automatic longint tap_part(logic [127:0] tap, int unsigned index);
    return sign_extend(64'(tap[127 - 16 * index -: 16]), 16);
  endfunction

  function automatic void set_tap_part(ref logic [127:0] tap, input int unsigned index,
                                       input longint value);
    tap[127 - 16 * index -: 16] = 16'(value);
  endfunction

  function automatic longint bin_part(logic [39:0] bin, int unsigned index);
    return sign_extend(64'(bin[39 - 10 * index -: 10]), 10);
  endfunction

  function automatic longint corr_part(logic [191:0] corr, int unsigned index);
    return sign_extend(64'(corr[24 * index +: 24]), 24);
  endfunction

  // Value 0 to 7 of a mean (or centre) and of a slope in a summary or model
  function automatic longint mean_part(logic [255:0] summary, int unsigned value);
    return sign_extend(64'(summary[64 * (value / 4) + 63 - 16 * (value % 4) -: 16]), 16);
  endfunction

  function automatic longint slope_part(logic [255:0] summary, int unsigned value);
    return sign_extend(64'(summary[64 * (2 + value / 4) + 63 - 16 * (value % 4) -: 16]), 16);
  endfunction

  function automatic void set_mean_part(ref logic [255:0] summary, input int unsigned value,
                                        input longint part);
    summary[64 * (value / 4) + 63 - 16 * (value % 4) -: 16] = 16'(part);
  endfunction

  function automatic void set_slope_part(ref logic [255:0] summary, input int unsigned value,
                                         input longint part);
    summary[64 * (2 + value / 4) + 63 - 16 * (value % 4) -: 16] = 16'(part);
  endfunction

  // Register values as the lane uses them

  function automatic int unsigned pilot_blocks(int unsigned p);
    int unsigned even;
    even = p & 32'hFE;
    return (even == 0) ? 2 : even;
  endfunction

  // Tap initialization

  function automatic logic [127:0] init_tap(logic [15:0] gain);
    logic [127:0] tap;
    longint diagonal;
    tap = '0;
    diagonal = saturate(16 * longint'(gain), 16);
    set_tap_part(tap, 0, diagonal);
    set_tap_part(tap, 6, diagonal);
    return tap;
  endfunction

  // Gradient update

  function automatic logic [127:0] lms_tap(logic [127:0] w, logic [39:0] x, logic [39:0] e,
                                           int unsigned mu_shift);
    logic [127:0] w_lms;
    longint e_re;
    longint e_im;
    longint x_re;
    longint x_im;
    longint p_re;
    longint p_im;
    int unsigned element;
    w_lms = '0;
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 2; j++) begin
        element = 2 * i + j;
        e_re = bin_part(e, 2 * i);
        e_im = bin_part(e, 2 * i + 1);
        x_re = bin_part(x, 2 * j);
        x_im = bin_part(x, 2 * j + 1);

        // p = e_i conj(x_j)
        p_re = e_re * x_re + e_im * x_im;
        p_im = e_im * x_re - e_re * x_im;

        set_tap_part(w_lms, 2 * element,
                     saturate(tap_part(w, 2 * element) - round_shift(p_re, mu_shift), 16));
        set_tap_part(w_lms, 2 * element + 1,
                     saturate(tap_part(w, 2 * element + 1) - round_shift(p_im, mu_shift), 16));
      end
    end
    return w_lms;
  endfunction

  function automatic logic [127:0] blend_tap(logic [127:0] w_lms, logic [127:0] w_seed,
                                             int unsigned beta_shift);
    logic [127:0] w_new;
    longint difference;
    w_new = '0;
    for (int index = 0; index < 8; index++) begin
      difference = tap_part(w_seed, index) - tap_part(w_lms, index);
      set_tap_part(w_new, index,
                   saturate(tap_part(w_lms, index) + round_shift(difference, beta_shift), 16));
    end
    return w_new;
  endfunction

  // Error monitor

  function automatic int unsigned error_term(logic [39:0] e);
    longint sum;
    sum = 0;
    for (int index = 0; index < 4; index++)
      sum += magnitude(bin_part(e, index));
    return int'(sum);
  endfunction

  // Judge one complete block. It is steady when neither it nor the previous
  // block had a blended, restored or swept bin. A steady block that passes
  // makes the next block a copy, and one that fails while last-good is valid
  // makes it a restore. A copy block validates last-good at its end, before
  // its own judgement.
  function automatic void judge_block(input bit pass, input bit disturbed, input bit previous_disturbed,
                                      input bit copy_block, inout bit good_valid, output bit next_copy,
                                      output bit next_restore);
    bit steady;
    steady = !disturbed && !previous_disturbed;
    if (copy_block)
      good_valid = 1;
    next_copy = pass && steady;
    next_restore = !pass && steady && good_valid;
  endfunction

  // Pilot correlation

  function automatic logic [15:0] lfsr_step(logic [15:0] s);
    return {s[14:0], s[15] ^ s[13] ^ s[12] ^ s[10]};
  endfunction

  function automatic logic [191:0] corr_update(logic [191:0] c_old, bit first_block,
                                               logic [39:0] x, logic [15:0] lfsr_a,
                                               logic [15:0] lfsr_b, bit odd_block);
    logic [191:0] c_new;
    longint term [8];
    longint a_re;
    longint a_im;
    longint b_re;
    longint b_im;
    longint sigma;
    longint xx_re;
    longint xx_im;
    longint xy_re;
    longint xy_im;
    longint sum;

    // pick the pilots from bits [1:0]
    a_re = lfsr_a[0] ? -1 : 1;
    a_im = lfsr_a[1] ? -1 : 1;
    b_re = lfsr_b[0] ? -1 : 1;
    b_im = lfsr_b[1] ? -1 : 1;
    sigma = odd_block ? -1 : 1;
    xx_re = bin_part(x, 0);
    xx_im = bin_part(x, 1);
    xy_re = bin_part(x, 2);
    xy_im = bin_part(x, 3);

    // form x conj(pilot) for C_xa, C_xb, C_ya, C_yb
    term[0] = xx_re * a_re + xx_im * a_im;
    term[1] = xx_im * a_re - xx_re * a_im;
    term[2] = sigma * (xx_re * b_re + xx_im * b_im);
    term[3] = sigma * (xx_im * b_re - xx_re * b_im);
    term[4] = xy_re * a_re + xy_im * a_im;
    term[5] = xy_im * a_re - xy_re * a_im;
    term[6] = sigma * (xy_re * b_re + xy_im * b_im);
    term[7] = sigma * (xy_im * b_re - xy_re * b_im);

    // Accumulate with 24-bit wrap. The old value is read before the test of first_block
    // because Verilator 5.046 crashes folding a conditional call of corr_part in this loop.
    for (int index = 0; index < 8; index++) begin
      sum = corr_part(c_old, index);
      if (first_block)
        sum = 0;
      c_new[24 * index +: 24] = 24'(sum + term[index]);
    end
    return c_new;
  endfunction

  // Received bin of a pilot block through channel h, packed like a tap with integer
  // components (input units per pilot unit), saturated to the 10-bit input
  function automatic logic [39:0] channel_bin(logic [127:0] h, logic [15:0] lfsr_a,
                                              logic [15:0] lfsr_b, bit odd_block);
    logic [39:0] x;
    longint a_re;
    longint a_im;
    longint b_re;
    longint b_im;
    longint h_re;
    longint h_im;
    longint x_re;
    longint x_im;
    a_re = lfsr_a[0] ? -1 : 1;
    a_im = lfsr_a[1] ? -1 : 1;
    b_re = lfsr_b[0] ? -1 : 1;
    b_im = lfsr_b[1] ? -1 : 1;

    // send -b in the odd block of a pair
    if (odd_block) begin
      b_re = -b_re;
      b_im = -b_im;
    end

    // x_i = h_ix a + h_iy b
    for (int i = 0; i < 2; i++) begin
      h_re = tap_part(h, 4 * i);
      h_im = tap_part(h, 4 * i + 1);
      x_re = h_re * a_re - h_im * a_im;
      x_im = h_re * a_im + h_im * a_re;
      h_re = tap_part(h, 4 * i + 2);
      h_im = tap_part(h, 4 * i + 3);
      x_re += h_re * b_re - h_im * b_im;
      x_im += h_re * b_im + h_im * b_re;
      x[39 - 20 * i -: 10] = 10'(saturate(x_re, 10));
      x[29 - 20 * i -: 10] = 10'(saturate(x_im, 10));
    end
    return x;
  endfunction

  // Summary

  function automatic logic [255:0] summarize(logic [191:0] c [64], int unsigned p);
    logic [255:0] summary;
    int unsigned blocks;
    longint rm;
    longint rs;
    longint s0;
    longint s1;
    longint value;
    summary = '0;
    blocks = pilot_blocks(p);
    rm = (longint'(1) <<< 20) / longint'(blocks);
    rs = (longint'(1) <<< 32) / (1365 * longint'(blocks));

    for (int v = 0; v < 8; v++) begin
      // fold S0 and S1 over the bins
      s0 = 0;
      s1 = 0;
      for (int k = 0; k < 64; k++) begin
        value = corr_part(c[k], v);
        s0 += value;
        s1 += (2 * k - 63) * value;
      end

      // scale to mean and slope
      set_mean_part(summary, v, saturate(round_shift(s0 * rm, 22), 16));
      set_slope_part(summary, v, saturate(round_shift(s1 * rs, 28), 16));
    end
    return summary;
  endfunction

  // Whole estimate period of one lane, x[64 b + k] being bin k of pilot block b
  function automatic logic [255:0] period_summary(logic [39:0] x [], int unsigned p,
                                                  logic [15:0] seed_a, logic [15:0] seed_b);
    logic [191:0] corr [64];
    logic [15:0] lfsr_a;
    logic [15:0] lfsr_b;
    int unsigned blocks;
    blocks = pilot_blocks(p);
    if (x.size() < 64 * blocks)
      $error("period_summary: %0d bins given for %0d pilot blocks", x.size(), blocks);

    // load the seeds at the pstart block
    lfsr_a = seed_a;
    lfsr_b = seed_b;
    foreach (corr[k])
      corr[k] = '0;

    for (int b = 0; b < blocks; b++) begin
      for (int k = 0; k < 64; k++)
        corr[k] = corr_update(corr[k], b == 0, x[64 * b + k], lfsr_a, lfsr_b, b % 2 == 1);

      // step both registers twice after each pair
      if (b % 2 == 1) begin
        lfsr_a = lfsr_step(lfsr_step(lfsr_a));
        lfsr_b = lfsr_step(lfsr_step(lfsr_b));
      end
    end
    return summarize(corr, blocks);
  endfunction

  // Pool and smoother

  // POOL_TIMEOUT in cycles: 0 and values above 80 are taken as 80
  function automatic int unsigned pool_timeout(int unsigned value);
    return (value == 0 || value > 80) ? 80 : value;
  endfunction

  class equ_pool_model;
    bit loaded;
    int unsigned held_alpha;
    longint centre_state [8];
    longint slope_state [8];

    function new();
      reset();
    endfunction

    function void reset();
      loaded = 0;
      foreach (centre_state[v]) begin
        centre_state[v] = 0;
        slope_state[v] = 0;
      end
    endfunction

    function bit sweep(logic [255:0] summary [8], logic [7:0] reported, int unsigned alpha_shift,
                       output logic [255:0] model [8]);
      longint n;
      longint lane_sum;
      longint inverse;
      longint q;
      longint mean_sum;
      longint slope_sum;
      longint cm;
      longint sm;
      longint pc;
      longint mc;
      longint ms;
      foreach (model[l])
        model[l] = '0;

      // count the reporting set
      n = 0;
      lane_sum = 0;
      for (int l = 0; l < 8; l++) begin
        if (reported[l]) begin
          n++;
          lane_sum += longint'(l);
        end
      end
      if (n == 0)
        return 0;
      inverse = ((longint'(1) <<< 17) + n) / (2 * n);
      q = 7 * n - 2 * lane_sum;

      for (int v = 0; v < 8; v++) begin
        // fit the band and move the centre to index 3.5
        mean_sum = 0;
        slope_sum = 0;
        for (int l = 0; l < 8; l++) begin
          if (reported[l]) begin
            mean_sum += mean_part(summary[l], v);
            slope_sum += slope_part(summary[l], v);
          end
        end

        cm = round_shift(mean_sum * inverse, 16);
        sm = round_shift(slope_sum * inverse, 16);
        pc = saturate(cm + round_shift(sm * q * inverse, 16), 16);

        // Saturate Sm after Pc is formed. inv(6) is slightly above 1/6, so six full-scale
        // slopes give 32768, while the smoother and the slope beat hold 16 bits.
        sm = saturate(sm, 16);

        // smooth over periods; a new ALPHA_SHIFT loads, since the held values carry the old fraction bits
        if (!loaded || alpha_shift != held_alpha) begin
          centre_state[v] = pc <<< alpha_shift;
          slope_state[v] = sm <<< alpha_shift;
        end else begin
          centre_state[v] += round_shift((pc <<< alpha_shift) - centre_state[v], alpha_shift);
          slope_state[v] += round_shift((sm <<< alpha_shift) - slope_state[v], alpha_shift);
        end
        mc = round_shift(centre_state[v], alpha_shift);
        ms = round_shift(slope_state[v], alpha_shift);

        // place the model at every lane
        for (int l = 0; l < 8; l++) begin
          set_mean_part(model[l], v, saturate(mc + ms * (2 * l - 7), 16));
          set_slope_part(model[l], v, ms);
        end
      end
      loaded = 1;
      held_alpha = alpha_shift;
      return 1;
    endfunction
  endclass

  // Re-seed

  function automatic bit reseed(logic [255:0] model, logic [15:0] gain, logic [15:0] det_floor,
                                output logic [127:0] c_tap, output logic [127:0] d_tap);
    longint m_re [2][2];
    longint m_im [2][2];
    longint s_re [2][2];
    longint s_im [2][2];
    longint a_re [2][2];
    longint a_im [2][2];
    longint t_re [2][2];
    longint t_im [2][2];
    longint g_re [2][2];
    longint g_im [2][2];
    longint c_re [2][2];
    longint c_im [2][2];
    longint sum_re;
    longint sum_im;
    longint det_re;
    longint det_im;
    longint dn_re;
    longint dn_im;
    longint floor_value;
    longint largest;
    longint q;
    longint r;
    longint gr;
    int sh;
    int element;
    c_tap = '0;
    d_tap = '0;

    // unpack centres and slopes
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 2; j++) begin
        element = 2 * i + j;
        m_re[i][j] = mean_part(model, 2 * element);
        m_im[i][j] = mean_part(model, 2 * element + 1);
        s_re[i][j] = slope_part(model, 2 * element);
        s_im[i][j] = slope_part(model, 2 * element + 1);
      end
    end

    // take the exact determinant
    det_re = m_re[0][0] * m_re[1][1] - m_im[0][0] * m_im[1][1]
           - (m_re[0][1] * m_re[1][0] - m_im[0][1] * m_im[1][0]);
    det_im = m_re[0][0] * m_im[1][1] + m_im[0][0] * m_re[1][1]
           - (m_re[0][1] * m_im[1][0] + m_im[0][1] * m_re[1][0]);

    // skip below the floor
    floor_value = (det_floor == 0) ? 1 : longint'(det_floor);
    largest = magnitude(det_re) > magnitude(det_im) ? magnitude(det_re) : magnitude(det_im);
    if (largest < floor_value)
      return 1;

    // Take the smallest sh that meets the range. A larger component that is negative and
    // within one step of a power of two meets it with two values of sh.
    sh = -15;
    do begin
      sh++;
      dn_re = (sh < 0) ? det_re <<< (-sh) : det_re >>> sh;
      dn_im = (sh < 0) ? det_im <<< (-sh) : det_im >>> sh;
      largest = magnitude(dn_re) > magnitude(dn_im) ? magnitude(dn_re) : magnitude(dn_im);
    end while (!(largest >= (1 << 14) && largest < (1 << 15)));

    // invert |dn|^2 and apply the gain
    q = dn_re * dn_re + dn_im * dn_im;
    r = ((longint'(1) <<< 46) - 1) / q;
    gr = round_shift(longint'(gain) * r, 17);

    // adjugate
    a_re[0][0] = m_re[1][1];
    a_im[0][0] = m_im[1][1];
    a_re[0][1] = saturate(-m_re[0][1], 16);
    a_im[0][1] = saturate(-m_im[0][1], 16);
    a_re[1][0] = saturate(-m_re[1][0], 16);
    a_im[1][0] = saturate(-m_im[1][0], 16);
    a_re[1][1] = m_re[0][0];
    a_im[1][1] = m_im[0][0];

    // centre tap c = g M^-1
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 2; j++) begin
        t_re[i][j] = saturate(round_shift(a_re[i][j] * dn_re + a_im[i][j] * dn_im, 15), 18);
        t_im[i][j] = saturate(round_shift(a_im[i][j] * dn_re - a_re[i][j] * dn_im, 15), 18);
        c_re[i][j] = saturate(scale(t_re[i][j] * gr, 5 + sh), 16);
        c_im[i][j] = saturate(scale(t_im[i][j] * gr, 5 + sh), 16);
        set_tap_part(c_tap, 2 * (2 * i + j), c_re[i][j]);
        set_tap_part(c_tap, 2 * (2 * i + j) + 1, c_im[i][j]);
      end
    end

    // G = S T
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 2; j++) begin
        sum_re = 0;
        sum_im = 0;
        for (int k = 0; k < 2; k++) begin
          sum_re += s_re[i][k] * t_re[k][j] - s_im[i][k] * t_im[k][j];
          sum_im += s_re[i][k] * t_im[k][j] + s_im[i][k] * t_re[k][j];
        end
        g_re[i][j] = saturate(round_shift(sum_re, 10), 18);
        g_im[i][j] = saturate(round_shift(sum_im, 10), 18);
      end
    end

    // F = c G, then slope tap d = -F r
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 2; j++) begin
        sum_re = 0;
        sum_im = 0;
        for (int k = 0; k < 2; k++) begin
          sum_re += c_re[i][k] * g_re[k][j] - c_im[i][k] * g_im[k][j];
          sum_im += c_re[i][k] * g_im[k][j] + c_im[i][k] * g_re[k][j];
        end
        sum_re = saturate(round_shift(sum_re, 13), 18);
        sum_im = saturate(round_shift(sum_im, 13), 18);
        set_tap_part(d_tap, 2 * (2 * i + j), saturate(-scale(sum_re * r, 9 + sh), 16));
        set_tap_part(d_tap, 2 * (2 * i + j) + 1, saturate(-scale(sum_im * r, 9 + sh), 16));
      end
    end
    return 0;
  endfunction

  function automatic logic [127:0] seed_tap(logic [127:0] c_tap, logic [127:0] d_tap,
                                            int unsigned k);
    logic [127:0] w_seed;
    longint offset;
    w_seed = '0;
    offset = 2 * longint'(k) - 63;
    for (int index = 0; index < 8; index++)
      set_tap_part(w_seed, index,
                   saturate(tap_part(c_tap, index) + round_shift(tap_part(d_tap, index) * offset, 5), 16));
    return w_seed;
  endfunction

endpackage
