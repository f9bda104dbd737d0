// Reference model self-test
module equ_model_selftest;
  import equ_model_pkg::*;

  int passed = 0;
  int failed = 0;

  // Periods of the least-squares test (the last one with zero seeds)
  int unsigned period_lengths [3] = '{4, 6, 4};

  // Reporting sets {0..7}, {0..3}, {1, 4, 6} and {7}
  logic [7:0] reporting_sets [4] = '{8'hFF, 8'h0F, 8'h52, 8'h80};

  // Checks

  task automatic check(string name, longint got, longint expected);
    if (got == expected) begin
      passed++;
    end else begin
      failed++;
      $display("  FAIL %s: got %0d, expected %0d", name, got, expected);
    end
  endtask

  task automatic check_near(string name, real got, real expected, real tolerance);
    real error;
    error = (got > expected) ? got - expected : expected - got;
    if (error <= tolerance) begin
      passed++;
    end else begin
      failed++;
      $display("  FAIL %s: got %0.2f, expected %0.2f, tolerance %0.2f", name, got, expected,
               tolerance);
    end
  endtask

  task automatic check_tap(string name, logic [127:0] got, logic [127:0] expected);
    for (int index = 0; index < 8; index++)
      check($sformatf("%s part %0d", name, index), tap_part(got, index), tap_part(expected, index));
  endtask

  // Word builders

  function automatic logic [127:0] make_tap(longint xx_re, longint xx_im, longint xy_re,
                                            longint xy_im, longint yx_re, longint yx_im,
                                            longint yy_re, longint yy_im);
    return {16'(xx_re), 16'(xx_im), 16'(xy_re), 16'(xy_im),
            16'(yx_re), 16'(yx_im), 16'(yy_re), 16'(yy_im)};
  endfunction

  function automatic logic [39:0] make_bin(longint x_re, longint x_im, longint y_re, longint y_im);
    return {10'(x_re), 10'(x_im), 10'(y_re), 10'(y_im)};
  endfunction

  function automatic logic [255:0] make_summary(longint mean [8], longint slope [8]);
    logic [255:0] summary;
    summary = '0;
    for (int v = 0; v < 8; v++) begin
      set_mean_part(summary, v, mean[v]);
      set_slope_part(summary, v, slope[v]);
    end
    return summary;
  endfunction

  // Bins of one period through a channel that tilts by delta per bin
  function automatic void make_period(logic [127:0] h0, logic [127:0] delta, int unsigned p,
                                      logic [15:0] seed_a, logic [15:0] seed_b,
                                      ref logic [39:0] x []);
    logic [15:0] lfsr_a;
    logic [15:0] lfsr_b;
    logic [127:0] h;
    x = new[64 * p];
    lfsr_a = seed_a;
    lfsr_b = seed_b;
    for (int b = 0; b < int'(p); b++) begin
      for (int k = 0; k < 64; k++) begin
        for (int index = 0; index < 8; index++)
          h[127 - 16 * index -: 16] = 16'(tap_part(h0, index) + k * tap_part(delta, index));
        x[64 * b + k] = channel_bin(h, lfsr_a, lfsr_b, b % 2 == 1);
      end
      if (b % 2 == 1) begin
        lfsr_a = lfsr_step(lfsr_step(lfsr_a));
        lfsr_b = lfsr_step(lfsr_step(lfsr_b));
      end
    end
  endfunction

  // Complex arithmetic for the floating-point inverse

  function automatic real product_re(real a_re, real a_im, real b_re, real b_im);
    return a_re * b_re - a_im * b_im;
  endfunction

  function automatic real product_im(real a_re, real a_im, real b_re, real b_im);
    return a_re * b_im + a_im * b_re;
  endfunction

  // Compare c and d against g M^-1 and -g M^-1 S M^-1 in floating point
  task automatic check_inverse(string name, longint m [8], longint s [8], logic [15:0] gain,
                               real c_tolerance, real d_tolerance, output logic [127:0] d_tap);
    logic [255:0] model;
    logic [127:0] c_tap;
    real mr [2][2];
    real mi [2][2];
    real sr [2][2];
    real si [2][2];
    real ir [2][2];
    real ii [2][2];
    real pr [2][2];
    real pi [2][2];
    real dr [2][2];
    real di [2][2];
    real det_re;
    real det_im;
    real det_norm;
    real g;
    bit skipped;
    model = make_summary(m, s);
    skipped = reseed(model, gain, 16'd16, c_tap, d_tap);
    check({name, " taken"}, longint'(skipped), 0);

    // convert to real units (M with 5 and S with 10 fraction bits)
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 2; j++) begin
        mr[i][j] = $itor(m[2 * (2 * i + j)]) / 32.0;
        mi[i][j] = $itor(m[2 * (2 * i + j) + 1]) / 32.0;
        sr[i][j] = $itor(s[2 * (2 * i + j)]) / 1024.0;
        si[i][j] = $itor(s[2 * (2 * i + j) + 1]) / 1024.0;
      end
    end
    g = $itor(gain) / 256.0;

    // invert by the adjugate
    det_re = product_re(mr[0][0], mi[0][0], mr[1][1], mi[1][1])
           - product_re(mr[0][1], mi[0][1], mr[1][0], mi[1][0]);
    det_im = product_im(mr[0][0], mi[0][0], mr[1][1], mi[1][1])
           - product_im(mr[0][1], mi[0][1], mr[1][0], mi[1][0]);
    det_norm = det_re * det_re + det_im * det_im;
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 2; j++) begin
        real a_re;
        real a_im;
        a_re = (i == j) ? mr[1 - i][1 - j] : -mr[i][j];
        a_im = (i == j) ? mi[1 - i][1 - j] : -mi[i][j];
        ir[i][j] = product_re(a_re, a_im, det_re, -det_im) / det_norm;
        ii[i][j] = product_im(a_re, a_im, det_re, -det_im) / det_norm;
      end
    end

    // slope of the inverse, -M^-1 S M^-1
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 2; j++) begin
        pr[i][j] = 0.0;
        pi[i][j] = 0.0;
        for (int k = 0; k < 2; k++) begin
          pr[i][j] += product_re(sr[i][k], si[i][k], ir[k][j], ii[k][j]);
          pi[i][j] += product_im(sr[i][k], si[i][k], ir[k][j], ii[k][j]);
        end
      end
    end
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 2; j++) begin
        dr[i][j] = 0.0;
        di[i][j] = 0.0;
        for (int k = 0; k < 2; k++) begin
          dr[i][j] -= product_re(ir[i][k], ii[i][k], pr[k][j], pi[k][j]);
          di[i][j] -= product_im(ir[i][k], ii[i][k], pr[k][j], pi[k][j]);
        end
      end
    end

    // compare in tap LSBs
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 2; j++) begin
        int element;
        element = 2 * i + j;
        check_near($sformatf("%s c%0d%0d.re", name, i, j), $itor(tap_part(c_tap, 2 * element)),
                   g * ir[i][j] * 4096.0, c_tolerance);
        check_near($sformatf("%s c%0d%0d.im", name, i, j), $itor(tap_part(c_tap, 2 * element + 1)),
                   g * ii[i][j] * 4096.0, c_tolerance);
        if (d_tolerance > 0.0) begin
          check_near($sformatf("%s d%0d%0d.re", name, i, j), $itor(tap_part(d_tap, 2 * element)),
                     g * dr[i][j] * 65536.0, d_tolerance);
          check_near($sformatf("%s d%0d%0d.im", name, i, j),
                     $itor(tap_part(d_tap, 2 * element + 1)), g * di[i][j] * 65536.0, d_tolerance);
        end else begin
          $display("  %s d%0d%0d = %0d, %0dj, floating point %0.1f, %0.1fj", name, i, j,
                   tap_part(d_tap, 2 * element), tap_part(d_tap, 2 * element + 1),
                   g * dr[i][j] * 65536.0, g * di[i][j] * 65536.0);
        end
      end
    end
  endtask

  // Tilted band: lane l reports mean base + 2 slope l, so the band centre is base + 7 slope
  longint band_base [8] = '{1000, -500, 300, -2000, 0, 700, -1200, 2500};
  longint band_slope [8] = '{100, -60, 0, 250, -125, 37, 80, -175};

  function automatic void make_band(longint offset, longint slope_offset,
                                    ref logic [255:0] summary [8]);
    longint mean [8];
    longint slope [8];
    for (int l = 0; l < 8; l++) begin
      for (int v = 0; v < 8; v++) begin
        slope[v] = band_slope[v] + slope_offset;
        mean[v] = band_base[v] + offset + 2 * slope[v] * l;
      end
      summary[l] = make_summary(mean, slope);
    end
  endfunction

  task automatic check_band(string name, logic [255:0] model [8], longint offset,
                            longint slope_offset);
    longint slope;
    for (int l = 0; l < 8; l++) begin
      for (int v = 0; v < 8; v++) begin
        slope = band_slope[v] + slope_offset;
        check($sformatf("%s lane %0d centre %0d", name, l, v), mean_part(model[l], v),
              band_base[v] + offset + 2 * slope * l);
        check($sformatf("%s lane %0d slope %0d", name, l, v), slope_part(model[l], v), slope);
      end
    end
  endtask

  initial begin
    logic [127:0] tap;
    logic [127:0] c_tap;
    logic [127:0] d_tap;
    logic [191:0] corr;
    logic [39:0] x [];
    logic [255:0] summary;
    logic [255:0] lanes [8];
    logic [255:0] model [8];
    longint mean [8];
    longint slope [8];
    longint zero [8];
    equ_pool_model pool;
    bit result;

    foreach (zero[v])
      zero[v] = 0;

    $display("equ_model_selftest: rounding and saturation");

    // round half up, also for negative values
    check("round(3/2)", round_shift(3, 1), 2);
    check("round(-3/2)", round_shift(-3, 1), -1);
    check("round(-5/4)", round_shift(-5, 2), -1);
    check("sat_16(40000)", saturate(40000, 16), 32767);
    check("sat_18(-200000)", saturate(-200000, 18), -131072);

    // PILOT_BLOCKS ignores bit 0 and takes 0 as 2
    check("P of 0", longint'(pilot_blocks(0)), 2);
    check("P of 1", longint'(pilot_blocks(1)), 2);
    check("P of 5", longint'(pilot_blocks(5)), 4);
    check("P of 255", longint'(pilot_blocks(255)), 254);

    $display("equ_model_selftest: tap initialization");

    // 16 * 0x0100 = 4096 on the diagonal
    check_tap("init g=1", init_tap(16'h0100), make_tap(4096, 0, 0, 0, 0, 0, 4096, 0));

    // 16 * 0x0900 = 36864 saturates to 32767
    check_tap("init g=9", init_tap(16'h0900), make_tap(32767, 0, 0, 0, 0, 0, 32767, 0));

    $display("equ_model_selftest: gradient update");

    // x = (100 - 50j, 20 + 30j), e = (3 - 2j, -1 + 4j), MU_SHIFT 4
    //   p_xx = 3*100 + (-2)(-50) = 400,  (-2)100 - 3(-50) = -50  -> u = 25, -3
    //   p_xy = 3*20 + (-2)30 = 0,        (-2)20 - 3*30 = -130    -> u = 0, -8
    //   p_yx = (-1)100 + 4(-50) = -300,  4*100 - (-1)(-50) = 350 -> u = -19, 22
    //   p_yy = (-1)20 + 4*30 = 100,      4*20 - (-1)30 = 110     -> u = 6, 7
    tap = lms_tap(init_tap(16'h0100), make_bin(100, -50, 20, 30), make_bin(3, -2, -1, 4), 4);
    check_tap("lms", tap, make_tap(4071, 3, 0, 8, 19, -22, 4090, -7));

    // x = (-512 - 512j, 0), e = (511, 0): p_xx = -261632 + 261632j
    //   MU_SHIFT 0 saturates both parts of wxx
    //   MU_SHIFT 15: u = round(-7.98) = -8 and round(7.98) = 8
    tap = lms_tap(make_tap(32767, -32768, 0, 0, 0, 0, 0, 0), make_bin(-512, -512, 0, 0),
                  make_bin(511, 0, 0, 0), 0);
    check_tap("lms saturated", tap, make_tap(32767, -32768, 0, 0, 0, 0, 0, 0));
    tap = lms_tap('0, make_bin(-512, -512, 0, 0), make_bin(511, 0, 0, 0), 15);
    check_tap("lms mu 15", tap, make_tap(8, -8, 0, 0, 0, 0, 0, 0));

    $display("equ_model_selftest: blend");

    // BETA_SHIFT 2: 4071 + round(929/4) = 4303, 3 + round(-13/4) = 0,
    //   -32768 + round(65535/4) = -16384 (the difference needs all 17 bits)
    tap = blend_tap(make_tap(4071, 3, 0, 0, 0, 0, -32768, 0),
                    make_tap(5000, -10, 0, 0, 0, 0, 32767, 0), 2);
    check_tap("blend beta 2", tap, make_tap(4303, 0, 0, 0, 0, 0, -16384, 0));

    // BETA_SHIFT 0 gives the seed
    tap = blend_tap(make_tap(4071, 3, 0, 0, 0, 0, -32768, 0),
                    make_tap(5000, -10, 0, 0, 0, 0, 32767, 0), 0);
    check_tap("blend beta 0", tap, make_tap(5000, -10, 0, 0, 0, 0, 32767, 0));

    $display("equ_model_selftest: error monitor");

    // 3 + 2 + 1 + 4 and 512 + 511 + 512 + 511
    check("error term", longint'(error_term(make_bin(3, -2, -1, 4))), 10);
    check("error term full scale", longint'(error_term(make_bin(-512, 511, -512, 511))), 2046);

    $display("equ_model_selftest: pilot LFSR and correlation");

    // 0xACE1: s15 ^ s13 ^ s12 ^ s10 = 1 ^ 1 ^ 0 ^ 1 = 1 -> 0x59C3
    // 0x59C3: 0 ^ 0 ^ 1 ^ 0 = 1 -> 0xB387
    check("lfsr 0xACE1", longint'(lfsr_step(16'hACE1)), 'h59C3);
    check("lfsr 0x59C3", longint'(lfsr_step(16'h59C3)), 'hB387);
    check("lfsr zero", longint'(lfsr_step(16'h0000)), 0);

    // a from 0xACE1 bits 01 is -1 + j, b from 0x1D87 bits 11 is -1 - j,
    // x_x = 100 - 50j, x_y = 20 + 30j
    //   C_xa = 100(-1) + (-50)1 = -150,   (-50)(-1) - 100*1 = -50
    //   C_xb = 100(-1) + (-50)(-1) = -50, (-50)(-1) - 100(-1) = 150
    //   C_ya = 20(-1) + 30*1 = 10,        30(-1) - 20*1 = -50
    //   C_yb = 20(-1) + 30(-1) = -50,     30(-1) - 20(-1) = -10
    corr = corr_update({192{1'b1}}, 1, make_bin(100, -50, 20, 30), 16'hACE1, 16'h1D87, 0);
    check("corr C_xa.re", corr_part(corr, 0), -150);
    check("corr C_xa.im", corr_part(corr, 1), -50);
    check("corr C_xb.re", corr_part(corr, 2), -50);
    check("corr C_xb.im", corr_part(corr, 3), 150);
    check("corr C_ya.re", corr_part(corr, 4), 10);
    check("corr C_ya.im", corr_part(corr, 5), -50);
    check("corr C_yb.re", corr_part(corr, 6), -50);
    check("corr C_yb.im", corr_part(corr, 7), -10);

    // the same x in the odd block doubles the a terms and cancels the b terms
    corr = corr_update(corr, 0, make_bin(100, -50, 20, 30), 16'hACE1, 16'h1D87, 1);
    check("corr odd C_xa.re", corr_part(corr, 0), -300);
    check("corr odd C_xa.im", corr_part(corr, 1), -100);
    check("corr odd C_xb.re", corr_part(corr, 2), 0);
    check("corr odd C_xb.im", corr_part(corr, 3), 0);
    check("corr odd C_ya.re", corr_part(corr, 4), 20);
    check("corr odd C_ya.im", corr_part(corr, 5), -100);
    check("corr odd C_yb.re", corr_part(corr, 6), 0);
    check("corr odd C_yb.im", corr_part(corr, 7), 0);

    // 2^23 - 1 plus 1 wraps (zero seed, a = 1 + j, x_x = 1)
    corr = '0;
    corr[23:0] = 24'h7FFFFF;
    corr = corr_update(corr, 0, make_bin(1, 0, 0, 0), 16'h0000, 16'h0000, 0);
    check("corr wrap", corr_part(corr, 0), -8388608);

    $display("equ_model_selftest: least-squares estimate of a tilted channel");

    // H(k) = H0 + k delta with
    //   H_xx = (40 + k) + 12j, H_xy = -20 + (8 - k)j, H_yx = 10 - 30j, H_yy = (50 - k) + kj
    // Every bin gives C(k) = 2P H(k) exactly, so
    //   m = 32 (H0 + 31.5 delta) = 32 H0 + 1008 delta
    //   s = 1024 delta (S1 = 87360 P delta, for P = 4 rs = floor(2^32 / 5460) = 786624
    //       and 349440 * 786624 / 2^28 = 1024.0006)
    // giving m = 2288, 384, -640, -752, 320, -960, 592, 1008
    //        s = 1024, 0, 0, -1024, 0, 0, -1024, 1024
    mean = '{2288, 384, -640, -752, 320, -960, 592, 1008};
    slope = '{1024, 0, 0, -1024, 0, 0, -1024, 1024};
    foreach (period_lengths[i]) begin
      int unsigned p;
      logic [15:0] seed_a;
      logic [15:0] seed_b;
      p = period_lengths[i];
      seed_a = (i == 2) ? 16'h0000 : 16'hACE1;
      seed_b = (i == 2) ? 16'h0000 : 16'h1D87;
      make_period(make_tap(40, 12, -20, 8, 10, -30, 50, 0), make_tap(1, 0, 0, -1, 0, 0, -1, 1),
                  p, seed_a, seed_b, x);
      summary = period_summary(x, p, seed_a, seed_b);
      for (int v = 0; v < 8; v++) begin
        check($sformatf("P=%0d seeds %h mean %0d", p, seed_a, v), mean_part(summary, v), mean[v]);
        check($sformatf("P=%0d seeds %h slope %0d", p, seed_a, v), slope_part(summary, v),
              slope[v]);
      end

      // bin 5 holds 2P H(5): C_xa = 2P (45 + 12j)
      corr = '0;
      begin
        logic [15:0] lfsr_a;
        logic [15:0] lfsr_b;
        lfsr_a = seed_a;
        lfsr_b = seed_b;
        for (int b = 0; b < int'(p); b++) begin
          corr = corr_update(corr, b == 0, x[64 * b + 5], lfsr_a, lfsr_b, b % 2 == 1);
          if (b % 2 == 1) begin
            lfsr_a = lfsr_step(lfsr_step(lfsr_a));
            lfsr_b = lfsr_step(lfsr_step(lfsr_b));
          end
        end
      end
      check($sformatf("P=%0d bin 5 C_xa.re", p), corr_part(corr, 0), 2 * p * 45);
      check($sformatf("P=%0d bin 5 C_xa.im", p), corr_part(corr, 1), 2 * p * 12);
      check($sformatf("P=%0d bin 5 C_yb.im", p), corr_part(corr, 7), 2 * p * 5);
    end

    $display("equ_model_selftest: pool of a tilted band");

    // every reporting set below has its centroid moved exactly to index 3.5:
    //   {0..7}: n = 8, q = 0
    //   {0..3}: n = 4, inv = 16384, q = 28 - 12 = 16, lane 0 value 0: Cm = 5200/4 = 1300,
    //           Pc = 1300 + 100 * 16 / 4 = 1700
    //   {1,4,6}: n = 3, inv = 21845, q = 21 - 22 = -1, value 0: Cm = round(5200 * 21845 / 2^16)
    //           = 1733, Sm = round(300 * 21845 / 2^16) = 100, Pc = 1733 + round(-33.33) = 1700
    //   {7}: n = 1, inv = 65536, q = 7 - 14 = -7
    make_band(0, 0, lanes);
    pool = new();
    foreach (reporting_sets[i]) begin
      pool.reset();
      result = pool.sweep(lanes, reporting_sets[i], 2, model);
      check($sformatf("sweep of set %b", reporting_sets[i]), longint'(result), 1);
      check_band($sformatf("set %b", reporting_sets[i]), model, 0, 0);
    end

    $display("equ_model_selftest: smoother");

    // load band A at ALPHA_SHIFT 2: Mx = 4 * 1700 = 6800 for value 0
    pool.reset();
    result = pool.sweep(lanes, 8'hFF, 2, model);
    check_band("smoother load", model, 0, 0);

    // band B (+100 on every mean) at ALPHA_SHIFT 2, value 0: Pc = 1800,
    //   Mx = 6800 + round((7200 - 6800) / 4) = 6900, Mc = round(6900 / 4) = 1725,
    //   lane 0: 1725 - 7 * 100 = 1025, lane 7: 1725 + 7 * 100 = 2425
    make_band(100, 0, lanes);
    result = pool.sweep(lanes, 8'hFF, 2, model);
    check("smoother B lane 0 centre 0", mean_part(model[0], 0), 1025);
    check("smoother B lane 7 centre 0", mean_part(model[7], 0), 2425);
    check("smoother B lane 3 slope 0", slope_part(model[3], 0), 100);

    // no report: nothing changes
    result = pool.sweep(lanes, 8'h00, 2, model);
    check("sweep with n = 0", longint'(result), 0);

    // band B again: Mx = 6900 + round((7200 - 6900) / 4) = 6975, Mc = round(1743.75) = 1744
    result = pool.sweep(lanes, 8'hFF, 2, model);
    check("smoother B again lane 0 centre 0", mean_part(model[0], 0), 1744 - 700);

    // ALPHA_SHIFT 0 takes band C (-300 on every mean, +20 on every slope) as it is
    make_band(-300, 20, lanes);
    result = pool.sweep(lanes, 8'h0F, 0, model);
    check_band("alpha 0", model, -300, 20);

    // Set {0, 1, 3, 4, 5, 6} with every slope 32767 and every mean 0: n = 6, inv = 10923,
    //   q = 42 - 38 = 4, Sm = round(6 * 32767 * 10923 / 2^16) = 32768,
    //   Pc = round(32768 * 4 * 10923 / 2^16) = 21846 (32767 would give 21845),
    //   the smoother takes sat_16(Sm) = 32767, lane 3: 21846 - 32767 = -10921,
    //   lane 4: 21846 + 32767 saturates to 32767
    foreach (slope[v]) begin
      slope[v] = 32767;
      mean[v] = 0;
    end
    foreach (lanes[l])
      lanes[l] = make_summary(mean, slope);
    pool.reset();
    result = pool.sweep(lanes, 8'h7B, 1, model);
    check("full-scale slopes lane 3 centre", mean_part(model[3], 0), -10921);
    check("full-scale slopes lane 4 centre", mean_part(model[4], 5), 32767);
    check("full-scale slopes lane 0 centre", mean_part(model[0], 7), -32768);
    check("full-scale slopes slope", slope_part(model[6], 2), 32767);

    $display("equ_model_selftest: re-seed of the identity channel");

    // H = I through the whole chain, P = 4: C_xa(k) = 2P = 8, S0 = 64 * 8 = 512,
    //   m_xx = round(512 * 2^18 / 2^22) = 32, and the same for every lane and the pool
    make_period(make_tap(1, 0, 0, 0, 0, 0, 1, 0), '0, 4, 16'hACE1, 16'h1D87, x);
    summary = period_summary(x, 4, 16'hACE1, 16'h1D87);
    mean = '{32, 0, 0, 0, 0, 0, 32, 0};
    for (int v = 0; v < 8; v++) begin
      check($sformatf("identity mean %0d", v), mean_part(summary, v), mean[v]);
      check($sformatf("identity slope %0d", v), slope_part(summary, v), 0);
    end
    foreach (lanes[l])
      lanes[l] = summary;
    pool.reset();
    result = pool.sweep(lanes, 8'hFF, 2, model);

    // det = 32 * 32 = 1024, sh = -4, dn = 16384, q = 2^28, r = floor((2^46 - 1) / 2^28) = 262143
    //   g = 0x100: gr = round(256 * 262143 / 2^17) = 512, t_xx = round(32 * 16384 / 2^15) = 16,
    //              c_xx = round(16 * 512 / 2^1) = 4096
    //   g = 0x180: gr = round(384 * 262143 / 2^17) = 768, c_xx = 16 * 768 / 2 = 6144
    for (int l = 0; l < 8; l++) begin
      result = reseed(model[l], 16'h0100, 16'd16, c_tap, d_tap);
      check($sformatf("identity lane %0d taken", l), longint'(result), 0);
      check_tap($sformatf("identity lane %0d c", l), c_tap, init_tap(16'h0100));
      check_tap($sformatf("identity lane %0d d", l), d_tap, '0);
    end
    result = reseed(model[0], 16'h0180, 16'd16, c_tap, d_tap);
    check_tap("identity g=1.5 c", c_tap, make_tap(6144, 0, 0, 0, 0, 0, 6144, 0));
    for (int k = 0; k < 64; k += 21)
      check_tap($sformatf("identity seed bin %0d", k), seed_tap(c_tap, d_tap, k),
                make_tap(6144, 0, 0, 0, 0, 0, 6144, 0));

    // H = 4 I: det = 128 * 128 = 16384, sh = 0, t_xx = round(128 * 16384 / 2^15) = 64,
    //   c_xx = round(64 * 512 / 2^5) = 1024
    mean = '{128, 0, 0, 0, 0, 0, 128, 0};
    result = reseed(make_summary(mean, zero), 16'h0100, 16'd16, c_tap, d_tap);
    check_tap("4 I c", c_tap, make_tap(1024, 0, 0, 0, 0, 0, 1024, 0));

    $display("equ_model_selftest: re-seed of known channels against floating point");

    // H about 4 (M about 128). One step of t is gr / 2^(5 + sh) = 142 / 16 = 8.9 LSB of c, so
    // half a step (4.4), the rounding of gr (0.5 / 142 of 1107, so 3.9) and the output
    // rounding (0.5) bound the error of c at 8.8 LSB. Every entry of G is at most 5 here, so F
    // is 0 or 1 and one step of F is r / 2^(9 + sh) = 2^18 / 2^9 = 512 LSB of d: a model this
    // small is below the sizing of the re-seed, and d is only held to one step.
    mean = '{130, 20, -25, 40, 35, -15, 110, -30};
    slope = '{40, -10, -15, 25, 20, 5, -30, -20};
    check_inverse("H=4", mean, slope, 16'h0100, 8.8, 512.0, d_tap);

    // H about 90 with a steep slope (M about 3000, S about 16000): one step of F is
    // r / 2^(9 + sh) = 66333 / 131072 = 0.5 LSB of d. With the output rounding, the 0.1 % error
    // of c and the rounding of G (up to 1 LSB of d on the entries that are differences of
    // large products) the error of d stays below 2.0 LSB. The error of c is below
    // 0.5 + 0.004 * 48 = 0.7 LSB.
    mean = '{3000, 500, -400, 800, 600, -300, 2500, -1000};
    slope = '{20000, -6000, -9000, 15000, 12000, 4000, -16000, -10000};
    check_inverse("H=90", mean, slope, 16'h0100, 1.0, 2.0, d_tap);

    $display("equ_model_selftest: re-seed corner cases");

    // det = 1 is below DET_FLOOR 16 but not below 1, which DET_FLOOR 0 stands for
    mean = '{1, 0, 0, 0, 0, 0, 1, 0};
    result = reseed(make_summary(mean, zero), 16'h0100, 16'd16, c_tap, d_tap);
    check("det 1 floor 16 skipped", longint'(result), 1);
    result = reseed(make_summary(mean, zero), 16'h0100, 16'd0, c_tap, d_tap);
    check("det 1 floor 0 taken", longint'(result), 0);

    // det = -255 * 257 = -65535. sh = 1 gives dn = -32768, out of range, so sh = 2 and
    //   dn = -16384, q = 2^28, gr = 512, t_xx = round(257 * -16384 / 2^15) = round(-128.5) = -128,
    //   c_xx = -128 * 512 / 2^7 = -512; t_yy = round(127.5) = 128, c_yy = 512
    mean = '{-255, 0, 0, 0, 0, 0, 257, 0};
    result = reseed(make_summary(mean, zero), 16'h0100, 16'd16, c_tap, d_tap);
    check_tap("det -65535 c", c_tap, make_tap(-512, 0, 0, 0, 0, 0, 512, 0));

    // seed of bin 0 and 63: round(100 * -63 / 32) = -197, round(-37 * -63 / 32) = 73
    tap = make_tap(100, 0, 0, 0, 0, 0, 0, -37);
    check_tap("seed bin 0", seed_tap(init_tap(16'h0100), tap, 0),
              make_tap(3899, 0, 0, 0, 0, 0, 4096, 73));
    check_tap("seed bin 63", seed_tap(init_tap(16'h0100), tap, 63),
              make_tap(4293, 0, 0, 0, 0, 0, 4096, -73));
    check_tap("seed saturated", seed_tap(make_tap(32767, 0, 0, 0, 0, 0, 0, 0),
                                         make_tap(32767, 0, 0, 0, 0, 0, 0, 0), 63),
              make_tap(32767, 0, 0, 0, 0, 0, 0, 0));

    // POOL_TIMEOUT: 0 and values above 80 are taken as 80
    check("timeout 0", pool_timeout(0), 80);
    check("timeout 1", pool_timeout(1), 1);
    check("timeout 80", pool_timeout(80), 80);
    check("timeout 81", pool_timeout(81), 80);
    check("timeout 255", pool_timeout(255), 80);

    // block judgement: only a steady block copies or restores
    begin
      bit good_valid;
      bit next_copy;
      bit next_restore;
      good_valid = 0;
      judge_block(1, 0, 0, 0, good_valid, next_copy, next_restore);
      check("steady pass copies", {next_copy, next_restore, good_valid}, 3'b100);
      judge_block(1, 0, 0, 1, good_valid, next_copy, next_restore);
      check("copy block validates", {next_copy, next_restore, good_valid}, 3'b101);
      judge_block(0, 0, 0, 0, good_valid, next_copy, next_restore);
      check("steady fail restores", {next_copy, next_restore, good_valid}, 3'b011);
      judge_block(0, 1, 0, 0, good_valid, next_copy, next_restore);
      check("restore block fails, no restore", {next_copy, next_restore, good_valid}, 3'b001);
      judge_block(0, 0, 1, 0, good_valid, next_copy, next_restore);
      check("block after a restore fails, no restore", {next_copy, next_restore, good_valid}, 3'b001);
      judge_block(1, 0, 1, 0, good_valid, next_copy, next_restore);
      check("block after a blend passes, no copy", {next_copy, next_restore, good_valid}, 3'b001);
      good_valid = 0;
      judge_block(0, 0, 0, 1, good_valid, next_copy, next_restore);
      check("failing copy block restores its copy", {next_copy, next_restore, good_valid}, 3'b011);
      good_valid = 0;
      judge_block(0, 0, 0, 0, good_valid, next_copy, next_restore);
      check("fail without last-good", {next_copy, next_restore, good_valid}, 3'b000);
    end

    $display("equ_model_selftest: %0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL");
      $fatal(1, "equ_model_selftest failed");
    end
  end

endmodule
