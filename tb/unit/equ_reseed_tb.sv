// Re-seed unit testbench
module equ_reseed_tb;

  localparam int LATENCY = 96;

  logic         clk;
  logic         rst_n;
  logic         model_valid;
  logic [1:0]   model_beat;
  logic [63:0]  model_data;
  logic [15:0]  cfg_gain;
  logic [15:0]  cfg_det_floor;
  logic         acc_valid;
  logic [5:0]   acc_bin;
  logic         seed_valid;
  logic [127:0] seed_tap;

  equ_reseed u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .model_valid   (model_valid),
    .model_beat    (model_beat),
    .model_data    (model_data),
    .cfg_gain      (cfg_gain),
    .cfg_det_floor (cfg_det_floor),
    .acc_valid     (acc_valid),
    .acc_bin       (acc_bin),
    .seed_valid    (seed_valid),
    .seed_tap      (seed_tap)
  );

  // check a divider with the reducer's widths
  localparam int DIV_NUM = 21;
  localparam int DIV_DEN = 7;
  localparam int DIV_QUO = 21;

  logic               div_start;
  logic [DIV_NUM-1:0] div_numerator;
  logic [DIV_DEN-1:0] div_denominator;
  logic               div_busy;
  logic               div_done;
  logic [DIV_QUO-1:0] div_quotient;

  equ_divider #(
    .NUM_WIDTH (DIV_NUM),
    .DEN_WIDTH (DIV_DEN),
    .QUO_WIDTH (DIV_QUO)
  ) u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (div_start),
    .numerator   (div_numerator),
    .denominator (div_denominator),
    .busy        (div_busy),
    .done        (div_done),
    .quotient    (div_quotient)
  );

  initial clk = 1'b0;
  always #500ps clk = ~clk;

  longint cycle;
  int     errors;
  int     checks;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("  mismatch at cycle %0d: %s", cycle, message);
  endtask

  // reference arithmetic

  function automatic longint sat(longint value, int bits);
    longint top;
    top = (longint'(1) <<< (bits - 1)) - 1;
    if (value > top)
      return top;
    if (value < -top - 1)
      return -top - 1;
    return value;
  endfunction

  // round(v / 2^s), a plain left shift when s is negative
  function automatic longint rnd(longint value, int s);
    if (s > 0)
      return (value + (longint'(1) <<< (s - 1))) >>> s;
    return value <<< (-s);
  endfunction

  function automatic longint mag(longint value);
    return value < 0 ? -value : value;
  endfunction

  function automatic longint field(logic [63:0] word, int index);
    return longint'($signed(word[63 - 16 * index -: 16]));
  endfunction

  typedef struct {
    bit     skip;
    int     sh;
    longint c [8];
    longint d [8];
  } seed_t;

  // Compute c and d in plain integer arithmetic. Element e is 2i + j, and
  // its real and imaginary parts are parts 2e and 2e + 1.
  function automatic seed_t reference(logic [63:0] beat [4], longint gain, longint det_floor);
    seed_t  result;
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
    longint f_re;
    longint f_im;
    longint acc_re;
    longint acc_im;
    longint det_re;
    longint det_im;
    longint dn_re;
    longint dn_im;
    longint largest;
    longint q;
    longint r;
    longint gr;

    for (int e = 0; e < 4; e++) begin
      m_re[e / 2][e % 2] = field(beat[e / 2], 2 * (e % 2));
      m_im[e / 2][e % 2] = field(beat[e / 2], 2 * (e % 2) + 1);
      s_re[e / 2][e % 2] = field(beat[2 + e / 2], 2 * (e % 2));
      s_im[e / 2][e % 2] = field(beat[2 + e / 2], 2 * (e % 2) + 1);
    end

    det_re = m_re[0][0] * m_re[1][1] - m_im[0][0] * m_im[1][1]
           - m_re[0][1] * m_re[1][0] + m_im[0][1] * m_im[1][0];
    det_im = m_re[0][0] * m_im[1][1] + m_im[0][0] * m_re[1][1]
           - m_re[0][1] * m_im[1][0] - m_im[0][1] * m_re[1][0];

    result.skip = mag(det_re) < det_floor && mag(det_im) < det_floor;
    result.sh   = 0;
    if (result.skip)
      return result;

    // take the smallest sh that meets the range
    for (int sh = -20; sh <= 40; sh++) begin
      dn_re   = sh < 0 ? det_re <<< (-sh) : det_re >>> sh;
      dn_im   = sh < 0 ? det_im <<< (-sh) : det_im >>> sh;
      largest = mag(dn_re) > mag(dn_im) ? mag(dn_re) : mag(dn_im);
      if (largest >= (1 << 14) && largest < (1 << 15)) begin
        result.sh = sh;
        break;
      end
    end
    dn_re = result.sh < 0 ? det_re <<< (-result.sh) : det_re >>> result.sh;
    dn_im = result.sh < 0 ? det_im <<< (-result.sh) : det_im >>> result.sh;

    q  = dn_re * dn_re + dn_im * dn_im;
    r  = ((longint'(1) <<< 46) - 1) / q;
    gr = rnd(gain * r, 17);

    a_re[0][0] = m_re[1][1];
    a_im[0][0] = m_im[1][1];
    a_re[0][1] = sat(-m_re[0][1], 16);
    a_im[0][1] = sat(-m_im[0][1], 16);
    a_re[1][0] = sat(-m_re[1][0], 16);
    a_im[1][0] = sat(-m_im[1][0], 16);
    a_re[1][1] = m_re[0][0];
    a_im[1][1] = m_im[0][0];

    // t = A conj(dn), c = t gr
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 2; j++) begin
        t_re[i][j] = sat(rnd(a_re[i][j] * dn_re + a_im[i][j] * dn_im, 15), 18);
        t_im[i][j] = sat(rnd(a_im[i][j] * dn_re - a_re[i][j] * dn_im, 15), 18);
        c_re[i][j] = sat(rnd(t_re[i][j] * gr, 5 + result.sh), 16);
        c_im[i][j] = sat(rnd(t_im[i][j] * gr, 5 + result.sh), 16);
      end
    end

    // G = S T
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 2; j++) begin
        acc_re = 0;
        acc_im = 0;
        for (int k = 0; k < 2; k++) begin
          acc_re += s_re[i][k] * t_re[k][j] - s_im[i][k] * t_im[k][j];
          acc_im += s_re[i][k] * t_im[k][j] + s_im[i][k] * t_re[k][j];
        end
        g_re[i][j] = sat(rnd(acc_re, 10), 18);
        g_im[i][j] = sat(rnd(acc_im, 10), 18);
      end
    end

    // F = c G, d = -F r
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 2; j++) begin
        acc_re = 0;
        acc_im = 0;
        for (int k = 0; k < 2; k++) begin
          acc_re += c_re[i][k] * g_re[k][j] - c_im[i][k] * g_im[k][j];
          acc_im += c_re[i][k] * g_im[k][j] + c_im[i][k] * g_re[k][j];
        end
        f_re = sat(rnd(acc_re, 13), 18);
        f_im = sat(rnd(acc_im, 13), 18);
        result.c[2 * (2 * i + j)]     = c_re[i][j];
        result.c[2 * (2 * i + j) + 1] = c_im[i][j];
        result.d[2 * (2 * i + j)]     = sat(-rnd(f_re * r, 9 + result.sh), 16);
        result.d[2 * (2 * i + j) + 1] = sat(-rnd(f_im * r, 9 + result.sh), 16);
      end
    end
    return result;
  endfunction

  function automatic logic [127:0] seed_of(seed_t seed, int k);
    logic [127:0] tap;
    for (int part = 0; part < 8; part++)
      tap[127 - 16 * part -: 16] = 16'(sat(seed.c[part] + rnd(seed.d[part] * (2 * k - 63), 5), 16));
    return tap;
  endfunction

  function automatic logic [127:0] pack16(longint values [8]);
    logic [127:0] word;
    for (int part = 0; part < 8; part++)
      word[127 - 16 * part -: 16] = 16'(values[part]);
    return word;
  endfunction

  // Predict every bin. The blend of a beat 3 starts with the bin of cycle
  // beat 3 + LATENCY unless another beat 3 comes first, and a skipped model
  // also abandons the computation in progress.

  logic [63:0]  shadow [4];
  bit           pending;
  longint       pending_due;
  seed_t        pending_seed;
  seed_t        active_seed;
  int           left;
  longint       load_check;
  bit           expect_valid [3];
  logic [127:0] expect_tap [3];
  int           blended;
  longint       first_blend;
  longint       beat3_cycle;
  longint       beat3_gap;
  int           skipped;
  int           computed;

  always @(posedge clk) begin
    bit           last;
    bit           start;
    bit           take;
    logic [127:0] tap;

    if (!rst_n) begin
      pending     = 0;
      left        = 0;
      load_check  = -1;
      beat3_cycle = 0;
      for (int n = 0; n < 3; n++)
        expect_valid[n] = 0;
    end else begin
      last  = model_valid && model_beat == 2'd3;
      start = pending && cycle == pending_due && !last;
      if (pending && cycle == pending_due)
        pending = 0;

      if (start) begin
        active_seed = pending_seed;
        left        = 64;
        load_check  = cycle + 2;
        first_blend = -1;
      end
      take = acc_valid && left > 0;
      if (take) begin
        left--;
        blended++;
        if (first_blend < 0)
          first_blend = cycle;
      end
      tap = seed_of(active_seed, int'(acc_bin));

      // compare the outputs with the bin of three cycles ago
      checks++;
      if (seed_valid !== expect_valid[2])
        fail($sformatf("seed_valid %0b, expected %0b", seed_valid, expect_valid[2]));
      else if (seed_valid && seed_tap !== expect_tap[2])
        fail($sformatf("seed_tap %h, expected %h", seed_tap, expect_tap[2]));
      expect_valid[2] = expect_valid[1];
      expect_tap[2]   = expect_tap[1];
      expect_valid[1] = expect_valid[0];
      expect_tap[1]   = expect_tap[0];
      expect_valid[0] = take;
      expect_tap[0]   = tap;

      // compare c and d as loaded for the seed builder
      if (cycle == load_check) begin
        checks++;
        if (u_dut.seed_centre !== pack16(active_seed.c))
          fail($sformatf("c %h, expected %h", u_dut.seed_centre, pack16(active_seed.c)));
        if (u_dut.seed_slope !== pack16(active_seed.d))
          fail($sformatf("d %h, expected %h", u_dut.seed_slope, pack16(active_seed.d)));
      end

      if (model_valid && model_beat != 2'd3)
        shadow[model_beat] = model_data;
      if (last) begin
        shadow[3]    = model_data;
        pending_seed = reference(shadow, longint'(cfg_gain), longint'(cfg_det_floor));
        pending      = !pending_seed.skip;
        pending_due  = cycle + LATENCY;
        beat3_gap    = cycle - beat3_cycle;
        beat3_cycle  = cycle;
        if (pending_seed.skip)
          skipped++;
        else
          computed++;
      end
    end
  end

  int density;

  // drive bins at the given density
  always @(posedge clk) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
      acc_bin   <= '0;
    end else begin
      acc_valid <= ($urandom_range(99) < density);
      if (acc_valid)
        acc_bin <= acc_bin + 6'd1;
    end
  end

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Drive on the falling edge so that the bench and the unit see one value.
  task automatic send_model(logic [63:0] beat [4]);
    for (int n = 0; n < 4; n++) begin
      @(negedge clk);
      model_valid = 1'b1;
      model_beat  = 2'(n);
      model_data  = beat[n];
    end
    @(negedge clk);
    model_valid = 1'b0;
  endtask

  task automatic send_last(logic [63:0] data);
    @(negedge clk);
    model_valid = 1'b1;
    model_beat  = 2'd3;
    model_data  = data;
    @(negedge clk);
    model_valid = 1'b0;
  endtask

  task automatic set_config(int gain, int det_floor);
    @(negedge clk);
    cfg_gain      = 16'(gain);
    cfg_det_floor = 16'(det_floor);
  endtask

  // pack centres and slopes given as {re, im} pairs of xx, xy, yx and yy
  function automatic void make_model(int m [8], int s [8], output logic [63:0] beat [4]);
    for (int n = 0; n < 4; n++) begin
      beat[0][63 - 16 * n -: 16] = 16'(m[n]);
      beat[1][63 - 16 * n -: 16] = 16'(m[4 + n]);
      beat[2][63 - 16 * n -: 16] = 16'(s[n]);
      beat[3][63 - 16 * n -: 16] = 16'(s[4 + n]);
    end
  endfunction

  // take one value in eight from the ends of the range
  function automatic int random16(int max_shift);
    int ends [6] = '{-32768, -32767, 32767, -1, 0, 1};
    if ($urandom_range(7) == 0)
      return ends[$urandom_range(5)];
    return int'($signed(16'($urandom))) >>> $urandom_range(max_shift);
  endfunction

  // run one model alone with dense bins and expect 64 bins from beat 3 + LATENCY
  task automatic corner(string name, int m [8], int s [8], int gain, int det_floor, bit skip);
    logic [63:0] beat [4];
    int          blended_before;
    make_model(m, s, beat);
    set_config(gain, det_floor);
    density = 100;
    idle(4);
    blended_before = blended;
    send_model(beat);
    idle(LATENCY + 90);
    if (skip != pending_seed.skip)
      fail($sformatf("%s: skip %0b, expected %0b", name, pending_seed.skip, skip));
    if (!skip && (blended - blended_before != 64 || first_blend != beat3_cycle + LATENCY))
      fail($sformatf("%s: %0d bins from cycle %0d, expected 64 from %0d",
                     name, blended - blended_before, first_blend, beat3_cycle + LATENCY));
    if (skip && blended != blended_before)
      fail($sformatf("%s: %0d bins blended after a skip", name, blended - blended_before));
    $display("  %-24s sh %3d  c_xx %6d %6d  d_xx %6d %6d  %s", name, pending_seed.sh,
             pending_seed.c[0], pending_seed.c[1], pending_seed.d[0], pending_seed.d[1],
             skip ? "skipped" : "blended");
  endtask

  task automatic divider_run(longint numerator, longint denominator, int extra, bit restart);
    longint expected;
    longint started;
    @(negedge clk);
    div_start       = 1'b1;
    div_numerator   = DIV_NUM'(numerator);
    div_denominator = DIV_DEN'(denominator);
    if (restart) begin
      @(negedge clk);
      div_start       = 1'b0;
      div_numerator   = '1;
      div_denominator = DIV_DEN'(1);
      repeat ($urandom_range(DIV_QUO - 2)) @(negedge clk);
      div_start       = 1'b1;
      div_numerator   = DIV_NUM'(numerator);
      div_denominator = DIV_DEN'(denominator);
    end
    started = cycle;
    @(negedge clk);
    div_start       = 1'b0;
    div_numerator   = 'x;
    div_denominator = 'x;
    expected        = numerator / denominator;
    while (!div_done && cycle - started <= 2 * DIV_QUO) begin
      checks++;
      if (!div_busy)
        fail("divider not busy");
      @(negedge clk);
    end
    checks++;
    if (cycle - started != DIV_QUO + 1)
      fail($sformatf("divider done %0d cycles after start", cycle - started));
    if (div_busy)
      fail("divider busy with done");
    repeat (extra) begin
      checks++;
      if (div_quotient !== DIV_QUO'(expected))
        fail($sformatf("quotient %0d, expected %0d for %0d / %0d",
                       div_quotient, expected, numerator, denominator));
      @(negedge clk);
      if (div_done)
        fail("done longer than one cycle");
    end
  endtask

  initial begin
    int          m [8];
    int          s [8];
    logic [63:0] beat [4];
    logic [63:0] beat_b [4];
    longint      numerator;
    longint      denominator;
    int          gap;

    rst_n           = 1'b0;
    model_valid     = 1'b0;
    model_beat      = '0;
    model_data      = '0;
    cfg_gain        = 16'h0100;
    cfg_det_floor   = 16'd16;
    div_start       = 1'b0;
    div_numerator   = '0;
    div_denominator = '1;
    density         = 100;
    cycle           = 0;
    errors          = 0;
    checks          = 0;
    blended         = 0;
    skipped         = 0;
    computed        = 0;
    for (int n = 0; n < 4; n++)
      shadow[n] = '0;
    idle(20);
    @(negedge clk);
    rst_n = 1'b1;
    idle(4);

    $display("divider %0d / %0d bits", DIV_NUM, DIV_DEN);
    for (int n = 0; n < 2000; n++) begin
      denominator = n < 4 ? longint'(n + 1) : longint'($urandom_range((1 << DIV_DEN) - 1, 1));
      numerator   = longint'($urandom_range((1 << DIV_QUO) - 1)) * denominator + longint'($urandom_range(int'(denominator) - 1));
      if (n == 4)
        numerator = longint'((1 << DIV_QUO) - 1) * denominator + denominator - 1;
      if (numerator >= (longint'(1) <<< DIV_NUM))
        numerator = numerator % (longint'(1) <<< DIV_NUM);
      divider_run(numerator, denominator, $urandom_range(4, 1), n % 5 == 4);
    end
    $display("  %0d divisions, errors so far %0d", 2000, errors);

    $display("corner models");
    m = '{32, 0, 0, 0, 0, 0, 32, 0};
    s = '{0, 0, 0, 0, 0, 0, 0, 0};
    corner("identity", m, s, 256, 16, 0);
    s = '{40, -12, 3, 7, -9, 2, -40, 12};
    corner("identity with slope", m, s, 256, 16, 0);
    m = '{28, 0, -16, 0, 16, 0, 28, 0};
    s = '{-3, 5, 11, -2, 0, 9, -7, -1};
    corner("rotation", m, s, 256, 16, 0);
    m = '{22, 21, -13, 9, 11, 15, 20, -23};
    corner("rotation with phase", m, s, 300, 16, 0);
    m = '{60, 4, 2, -1, -3, 1, 6, 1};
    s = '{100, -50, 20, 10, -8, 4, 300, -200};
    corner("strong PDL", m, s, 256, 16, 0);
    m = '{9, 0, 0, 0, 0, 0, 11, 0};
    corner("det just below floor", m, s, 256, 100, 1);
    m = '{10, 0, 0, 0, 0, 0, 10, 0};
    corner("det at floor", m, s, 256, 100, 0);
    m = '{0, 10, 0, 0, 0, 0, 0, -10};
    corner("det at floor, imaginary", m, s, 256, 100, 0);
    m = '{0, 10, 0, 0, 0, 0, 0, -10};
    corner("det below floor, imaginary", m, s, 256, 101, 1);
    m = '{3, 0, 1, 0, 2, 0, 1, 0};
    corner("det 1", m, s, 256, 1, 0);
    m = '{1, 0, 0, 0, 0, 0, -1, 0};
    corner("det -1, sh -14", m, s, 256, 1, 0);
    m = '{0, 0, 0, 0, 0, 0, 0, 0};
    corner("zero model", m, s, 256, 1, 1);
    m = '{-2, 0, 0, 0, 0, 0, 32767, 0};
    s = '{32767, -32768, -32768, 32767, 1, -1, 32767, 32767};
    corner("det -65534, smallest sh", m, s, 256, 16, 0);
    m = '{-255, 0, 0, 0, 0, 0, 257, 0};
    corner("det -65535, sh 2", m, s, 256, 16, 0);
    m = '{0, -255, 0, 0, 0, 0, 257, 0};
    corner("imaginary det -65535", m, s, 256, 16, 0);
    m = '{0, 1, 0, 0, 0, 0, -32768, 0};
    corner("imaginary det -2^15", m, s, 256, 16, 0);
    m = '{1, 0, -32768, -32768, 1, 0, -1, 0};
    corner("adjugate saturates xy", m, s, 256, 16, 0);
    m = '{1, 0, 1, 0, -32768, -32768, -1, 0};
    corner("adjugate saturates yx", m, s, 256, 16, 0);
    m = '{30000, 0, 0, 0, 0, 0, 30000, 0};
    corner("large, sh positive", m, s, 256, 16, 0);
    m = '{-32768, -32768, -32768, -32768, -32768, 32767, 32767, -32768};
    corner("largest det, sh 18", m, s, 65535, 16, 0);
    m = '{32767, -32768, -32768, 32767, 32767, 32767, -32768, -32768};
    corner("large mixed", m, s, 65535, 16, 0);
    m = '{-32768, 0, -32768, 0, -32768, 0, -32767, 0};
    corner("near singular, large", m, s, 256, 16, 0);
    m = '{-20, -3, 5, 8, -7, 2, -31, -6};
    s = '{-32768, -32768, -32768, -32768, -32768, -32768, -32768, -32768};
    corner("negative", m, s, 256, 16, 0);
    corner("gain 0", m, s, 0, 16, 0);
    corner("gain max", m, s, 65535, 16, 0);
    m = '{2, 1, 0, 0, 0, 0, 2, -1};
    s = '{1, 1, 1, 1, 1, 1, 1, 1};
    corner("small, sh negative", m, s, 256, 1, 0);
    $display("  errors so far %0d", errors);

    $display("restart");
    m = '{32, 0, 3, 0, -2, 0, 30, 0};
    s = '{10, 0, 0, 0, 0, 0, -10, 0};
    make_model(m, s, beat);
    m = '{-25, 4, 6, 1, 2, 9, 27, -3};
    make_model(m, s, beat_b);
    density = 100;
    send_model(beat);
    idle(LATENCY + 20);
    send_model(beat_b);
    idle(LATENCY + 80);
    $display("  new model %0d cycles after the last, errors so far %0d", beat3_gap, errors);
    send_model(beat);
    idle(40);
    send_model(beat_b);
    idle(LATENCY + 80);
    $display("  new model %0d cycles after the last, errors so far %0d", beat3_gap, errors);
    send_model(beat);
    idle(LATENCY - 4);
    send_model(beat_b);
    idle(LATENCY + 80);
    $display("  new model %0d cycles after the last, errors so far %0d", beat3_gap, errors);
    send_model(beat);
    idle(LATENCY - 3);
    send_model(beat_b);
    idle(LATENCY + 80);
    $display("  new model %0d cycles after the last, errors so far %0d", beat3_gap, errors);
    send_model(beat);
    idle(LATENCY + 10);
    m = '{1, 0, 0, 0, 0, 0, 1, 0};
    make_model(m, s, beat_b);
    set_config(256, 2);
    send_model(beat_b);
    idle(LATENCY + 80);
    set_config(256, 16);
    $display("  skipped model during a blend, errors so far %0d", errors);

    // a blend runs its 64 bins at a low bin rate
    density = 30;
    send_model(beat);
    idle(LATENCY + 300);
    density = 100;
    $display("  blend at 30%% bin density, errors so far %0d", errors);
    send_last(beat_b[3]);
    idle(LATENCY + 80);
    $display("  beat 3 alone, errors so far %0d", errors);

    $display("random models");
    for (int n = 0; n < 1500; n++) begin
      for (int e = 0; e < 8; e++) begin
        m[e] = random16(n % 3 == 0 ? 15 : 4);
        s[e] = random16(15);
      end
      make_model(m, s, beat);
      set_config(n % 4 == 0 ? int'($urandom_range(65535)) : int'($urandom_range(512, 64)),
                 n % 8 == 0 ? int'($urandom_range(65535, 1)) : int'($urandom_range(64, 1)));
      density = n % 5 == 0 ? $urandom_range(100, 20) : 100;
      send_model(beat);
      gap = n % 6 == 0 ? $urandom_range(150) : LATENCY + $urandom_range(100);
      idle(gap);
      if (n % 250 == 249)
        $display("  %0d models, %0d computed, %0d skipped, %0d bins blended, errors so far %0d",
                 n + 1, computed, skipped, blended, errors);
    end
    idle(LATENCY + 200);

    $display("%0d checks, %0d models computed, %0d skipped, %0d bins blended", checks, computed,
             skipped, blended);
    if (errors == 0)
      $display("equ_reseed_tb PASS");
    else
      $display("equ_reseed_tb FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
