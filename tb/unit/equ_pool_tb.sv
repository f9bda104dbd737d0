// Pool and smoother testbench
module equ_pool_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [7:0]   link_sum_valid;
  logic [15:0]  link_sum_beat;
  logic [15:0]  link_sum_tag;
  logic [511:0] link_sum_data;
  logic [7:0]   lane_open = 8'h0f;
  logic [2:0]   cfg_alpha_shift = 3'd2;
  logic [7:0]   cfg_pool_timeout = 8'd80;
  logic [1:0]   beat_next = 2'd1;
  logic [7:0]   sweep_lanes;
  logic [1:0]   period_tag;
  logic         sweep_done;
  logic         sweep_skip;
  logic [511:0] model_beats;
  logic [7:0]   sum_busy;

  always #5 clk = ~clk;

  // The bench drives the next value of the POOL_TIMEOUT register, as the
  // decoder does.
  equ_pool dut (
    .cfg_pool_timeout_next (cfg_pool_timeout),
    .*
  );

  // Check each lane's copy of the store hold against the sweep decision, and
  // the idle timer's count against the count whenever the timer stands at 0
  for (genvar l = 0; l < 8; l++) begin : g_hold_check
    always @(posedge clk) begin
      if (rst_n && dut.g_lane[l].lane_hold != (dut.sweeping || dut.sweep_start)) begin
        fail($sformatf("lane %0d: store hold differs from the sweep decision", l));
      end
      if (rst_n && dut.timer == 8'd0 && dut.counted_idle[l] != dut.counted[l]) begin
        fail($sformatf("lane %0d: idle count differs from the count", l));
      end
    end
  end

  // drive the lane links
  logic        drive_valid [8];
  logic [1:0]  drive_beat  [8];
  logic [1:0]  drive_tag   [8];
  logic [63:0] drive_data  [8];

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      link_sum_valid[l]        = drive_valid[l];
      link_sum_beat[2*l +: 2]  = drive_beat[l];
      link_sum_tag[2*l +: 2]   = drive_tag[l];
      link_sum_data[64*l +: 64] = drive_data[l];
    end
  end

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // hold the summaries to send, per lane
  longint send_mean  [8][8];
  longint send_slope [8][8];
  int     send_tag   [8];

  // track the expected pool state
  int     seed = 1;
  int     errors = 0;
  int     checks = 0;
  int     ref_tag = 0;
  bit     ref_joined   [8];
  bit     ref_reported [8];
  bit     sweep_set    [8];
  logic [7:0] sweep_active;
  longint ref_mean     [8][8];
  longint ref_slope    [8][8];
  longint ref_smooth   [16];
  bit     ref_loaded = 1'b0;
  int     ref_alpha = 0;
  longint ref_beat [8][4][4];
  bit     model_known = 1'b0;
  int     model_settle = 0;
  bit     period_open = 1'b0;
  bit     snapped = 1'b0;
  int     first_cycle = 0;
  int     start_cycle = -1;
  int     shown_beat = 0;
  int     sweeps = 0;
  int     skips = 0;
  string  sweep_label = "";

  function automatic longint round_div(longint value, int shift);
    if (shift == 0) begin
      return value;
    end
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat16(longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return value;
  endfunction

  function automatic int timeout_cycles();
    if (cfg_pool_timeout == 0 || cfg_pool_timeout > 80) begin
      return 80;
    end
    return int'(cfg_pool_timeout);
  endfunction

  function automatic bit ref_active(int lane);
    return lane_open[lane] && (lane < 4 || ref_joined[lane]);
  endfunction

  function automatic bit all_reported();
    for (int l = 0; l < 8; l++) begin
      if (ref_active(l) && !ref_reported[l]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic logic [7:0] ref_active_mask();
    logic [7:0] mask;
    for (int l = 0; l < 8; l++) begin
      mask[l] = ref_active(l);
    end
    return mask;
  endfunction

  // predict the start cycle of the coming sweep
  function automatic int expected_start();
    int start;
    start = first_cycle + timeout_cycles();
    if (start_cycle >= 0 && start_cycle < start) begin
      start = start_cycle;
    end
    return start;
  endfunction

  // drop beats from the start cycle to the end of the sweep
  function automatic bit in_sweep(int at_cycle);
    return period_open && at_cycle >= expected_start();
  endfunction

  function automatic int sweep_size();
    int n = 0;
    for (int l = 0; l < 8; l++) begin
      n += int'(sweep_set[l]);
    end
    return n;
  endfunction

  task automatic fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("[%0d] ERROR %s", cycle, what);
    end
  endtask

  task automatic check_active(string label);
    checks++;
    if (dut.active !== ref_active_mask()) begin
      fail($sformatf("%s: active %02h, expected %02h", label, dut.active, ref_active_mask()));
    end
  endtask

  // compute the band fit and smoother of one sweep
  task automatic compute_reference();
    int     n = 0;
    int     index_sum = 0;
    int     alpha;
    bit     load;
    longint reciprocal;
    longint offset;
    longint centre [8];
    longint slope  [8];

    for (int l = 0; l < 8; l++) begin
      if (sweep_set[l]) begin
        n++;
        index_sum += l;
      end
    end
    reciprocal = (longint'(131072) + longint'(n)) / (longint'(2) * longint'(n));
    offset     = 7 * n - 2 * index_sum;
    alpha      = int'(cfg_alpha_shift);
    load       = !ref_loaded || alpha != ref_alpha;
    ref_loaded = 1'b1;
    ref_alpha  = alpha;

    for (int k = 0; k < 8; k++) begin
      longint mean_sum = 0;
      longint slope_sum = 0;
      longint cm;
      longint sm;
      longint target [2];
      for (int l = 0; l < 8; l++) begin
        if (sweep_set[l]) begin
          mean_sum  += ref_mean[l][k];
          slope_sum += ref_slope[l][k];
        end
      end
      cm = round_div(mean_sum * reciprocal, 16);
      sm = round_div(slope_sum * reciprocal, 16);
      target[0] = sat16(cm + round_div(sm * offset * reciprocal, 16));
      target[1] = sat16(sm);
      for (int j = 0; j < 2; j++) begin
        longint scaled = target[j] * (longint'(1) <<< alpha);
        if (load) begin
          ref_smooth[8*j + k] = scaled;
        end else begin
          ref_smooth[8*j + k] += round_div(scaled - ref_smooth[8*j + k], alpha);
        end
      end
      centre[k] = round_div(ref_smooth[k], alpha);
      slope[k]  = round_div(ref_smooth[8 + k], alpha);
    end

    for (int l = 0; l < 8; l++) begin
      for (int f = 0; f < 4; f++) begin
        ref_beat[l][0][f] = sat16(centre[f] + slope[f] * (2*l - 7));
        ref_beat[l][1][f] = sat16(centre[4 + f] + slope[4 + f] * (2*l - 7));
        ref_beat[l][2][f] = slope[f];
        ref_beat[l][3][f] = slope[4 + f];
      end
    end
    model_known = 1'b1;
    model_settle = 1;
    $display("[%0d]   n %0d, q %0d, inv %0d, alpha %0d, load %0d", cycle, n, offset, reciprocal, alpha, load);
  endtask

  // check a sweep_done pulse against the open period
  task automatic finish_sweep();
    int n;
    int expect_done;
    if (!period_open) begin
      fail("sweep_done without an open period");
      return;
    end
    n = sweep_size();
    expect_done = expected_start() + (n > 0 ? 24 : 1);
    checks += 3;
    if (cycle != expect_done) begin
      fail($sformatf("%s: sweep_done in cycle %0d, expected %0d", sweep_label, cycle, expect_done));
    end
    if (sweep_skip != (n == 0)) begin
      fail($sformatf("%s: sweep_skip %0d with n %0d", sweep_label, sweep_skip, n));
    end

    // the model goes to the lanes that were active when R was captured
    if (n > 0 && sweep_lanes !== sweep_active) begin
      fail($sformatf("%s: sweep_lanes %02h, expected %02h", sweep_label, sweep_lanes, sweep_active));
    end
    ref_tag = (ref_tag + 1) % 4;
    if (period_tag != 2'(ref_tag)) begin
      fail($sformatf("%s: period_tag %0d, expected %0d", sweep_label, period_tag, ref_tag));
    end
    if (sweep_skip) begin
      $display("[%0d] %s: sweep_done with skip, period_tag %0d", cycle, sweep_label, period_tag);
      skips++;
    end else begin
      $display("[%0d] %s: sweep_done, period_tag %0d", cycle, sweep_label, period_tag);
      sweeps++;
    end
    if (n > 0) begin
      compute_reference();
    end
    for (int l = 0; l < 8; l++) begin
      ref_reported[l] = 1'b0;
    end
    period_open = 1'b0;
    snapped     = 1'b0;
    start_cycle = -1;
  endtask

  // Advance one cycle. The reporting set is taken once the stimulus of the
  // start cycle is in, every sweep_done is checked, and model_beats must hold
  // the beat named two cycles before. beat_next walks through all beats.
  task automatic tick();
    if (period_open && !snapped && cycle >= expected_start()) begin
      for (int l = 0; l < 8; l++) begin
        sweep_set[l] = ref_reported[l];
      end
      sweep_active = ref_active_mask();
      snapped = 1'b1;
    end
    @(negedge clk);
    // A new model bank reaches model_beats in the second cycle after
    // sweep_done, since the beat is served in two stages. The sequencer
    // reads its first beat in the third.
    if (model_known && model_settle > 0) begin
      model_settle--;
    end else if (model_known) begin
      for (int l = 0; l < 8; l++) begin
        for (int f = 0; f < 4; f++) begin
          longint got;
          got = longint'($signed(model_beats[64*l + 63 - 16*f -: 16]));
          checks++;
          if (got != ref_beat[l][shown_beat][f]) begin
            fail($sformatf("lane %0d beat %0d field %0d: model %0d, reference %0d",
                           l, shown_beat, f, got, ref_beat[l][shown_beat][f]));
          end
        end
      end
    end
    if (sweep_done) begin
      finish_sweep();
    end
    shown_beat = (shown_beat + 1) % 4;
    beat_next = 2'((shown_beat + 1) % 4);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) tick();
  endtask

  task automatic idle_until(int at_cycle);
    while (cycle < at_cycle) begin
      tick();
    end
  endtask

  task automatic wait_sweep(string label);
    int handled;
    int limit;
    sweep_label = label;
    handled = sweeps + skips;
    limit = cycle + 400;
    while (sweeps + skips == handled && cycle < limit) begin
      tick();
    end
    if (sweeps + skips == handled) begin
      fail($sformatf("%s: no sweep_done", label));
    end
    tick();
    checks++;
    if (sweep_done) begin
      fail($sformatf("%s: sweep_done longer than one cycle", label));
    end
    idle(4);
  endtask

  function automatic logic [63:0] pack_beat(int lane, int beat);
    logic [63:0] word;
    for (int f = 0; f < 4; f++) begin
      longint value;
      value = beat < 2 ? send_mean[lane][4*beat + f] : send_slope[lane][4*(beat - 2) + f];
      word[63 - 16*f -: 16] = 16'(value);
    end
    return word;
  endfunction

  // Send beats 0 to beats-1 of a summary from every lane in lanes, in step.
  // Lanes in open_late open together with beat 3.
  task automatic send(logic [7:0] lanes, int beats = 4, logic [7:0] open_late = 8'h00);
    bit all_taken [8];
    for (int b = 0; b < beats; b++) begin
      tick();
      if (b == 3 && open_late != 8'h00) begin
        lane_open = lane_open | open_late;
        $display("[%0d] lane_open = %02h with beat 3", cycle, lane_open);
      end
      for (int l = 0; l < 8; l++) begin
        if (lanes[l]) begin
          bit taken;
          if (b > 0) begin
            checks++;
            if (!sum_busy[l]) begin
              fail($sformatf("lane %0d: sum_busy low after beat %0d", l, b - 1));
            end
          end
          drive_valid[l] = 1'b1;
          drive_beat[l]  = 2'(b);
          drive_tag[l]   = 2'(send_tag[l]);
          drive_data[l]  = pack_beat(l, b);
          taken = send_tag[l] == ref_tag && !in_sweep(cycle);
          all_taken[l] = b == 0 ? taken : all_taken[l] && taken;
          if (b < 3 && taken && ref_reported[l]) begin
            ref_reported[l] = 1'b0;
            $display("[%0d]   lane %0d report voided by a new summary", cycle, l);
          end
          if (b == 3) begin
            note_summary(l, taken, all_taken[l]);
          end
        end
      end
      if (b == 3 && period_open && start_cycle < 0 && all_reported() && !in_sweep(cycle + 1)) begin
        start_cycle = cycle + 1;
      end
    end
    tick();
    for (int l = 0; l < 8; l++) begin
      drive_valid[l] = 1'b0;
      if (lanes[l] && beats == 4) begin
        checks++;
        if (sum_busy[l]) begin
          fail($sformatf("lane %0d: sum_busy high after beat 3", l));
        end
      end
    end
    check_active("after summary");
  endtask

  // apply the pool rules at beat 3 of a complete summary
  task automatic note_summary(int lane, bit taken, bit all_taken);
    if (!lane_open[lane]) begin
      $display("[%0d]   lane %0d closed, summary ignored", cycle, lane);
      return;
    end
    if (lane >= 4 && !ref_joined[lane]) begin
      ref_joined[lane] = 1'b1;
      $display("[%0d]   lane %0d joins", cycle, lane);
    end
    if (send_tag[lane] != ref_tag) begin
      $display("[%0d]   lane %0d tag %0d is stale (period %0d), dropped", cycle, lane, send_tag[lane], ref_tag);
      return;
    end
    if (!all_taken) begin
      if (taken) begin
        ref_reported[lane] = 1'b0;
      end
      $display("[%0d]   lane %0d summary overlaps a sweep, dropped", cycle, lane);
      return;
    end
    ref_reported[lane] = 1'b1;
    for (int k = 0; k < 8; k++) begin
      ref_mean[lane][k]  = send_mean[lane][k];
      ref_slope[lane][k] = send_slope[lane][k];
    end
    if (!period_open) begin
      period_open = 1'b1;
      first_cycle = cycle;
    end
  endtask

  task automatic set_open(logic [7:0] mask);
    tick();
    lane_open = mask;
    for (int l = 0; l < 8; l++) begin
      if (!mask[l]) begin
        ref_joined[l]   = 1'b0;
        ref_reported[l] = 1'b0;
      end
    end
    if (period_open && start_cycle < 0 && all_reported() && !in_sweep(cycle)) begin
      start_cycle = cycle;
    end
    $display("[%0d] lane_open = %02h", cycle, mask);
    #1;
    check_active("after lane_open");
  endtask

  function automatic longint random_value(int range);
    return longint'($urandom_range(2 * range)) - longint'(range);
  endfunction

  function automatic longint extreme_value();
    case ($urandom_range(3))
      0:       return 32767;
      1:       return -32768;
      default: return random_value(32767);
    endcase
  endfunction

  task automatic fill_random(logic [7:0] lanes, int range);
    for (int l = 0; l < 8; l++) begin
      if (lanes[l]) begin
        send_tag[l] = ref_tag;
        for (int k = 0; k < 8; k++) begin
          send_mean[l][k]  = random_value(range);
          send_slope[l][k] = random_value(range);
        end
      end
    end
  endtask

  task automatic period(logic [7:0] lanes, string label, int range = 20000);
    fill_random(lanes, range);
    send(lanes);
    wait_sweep(label);
  endtask

  // give lane l the mean base + slope (2l - 7)
  longint tilt_base  [8];
  longint tilt_slope [8];

  task automatic fill_tilt(logic [7:0] lanes);
    for (int l = 0; l < 8; l++) begin
      if (lanes[l]) begin
        send_tag[l] = ref_tag;
        for (int k = 0; k < 8; k++) begin
          send_mean[l][k]  = tilt_base[k] + tilt_slope[k] * (2*l - 7);
          send_slope[l][k] = tilt_slope[k];
        end
      end
    end
  endtask

  task automatic check_tilt(string label, longint tolerance);
    for (int l = 0; l < 8; l++) begin
      for (int k = 0; k < 8; k++) begin
        longint ideal;
        longint got;
        ideal = tilt_base[k] + tilt_slope[k] * (2*l - 7);
        got   = ref_beat[l][k / 4][k % 4];
        checks++;
        if (got - ideal > tolerance || ideal - got > tolerance) begin
          fail($sformatf("%s: lane %0d value %0d centre %0d, band %0d", label, l, k, got, ideal));
        end
        got = ref_beat[l][2 + k / 4][k % 4];
        checks++;
        if (got - tilt_slope[k] > tolerance || tilt_slope[k] - got > tolerance) begin
          fail($sformatf("%s: lane %0d value %0d slope %0d, band %0d", label, l, k, got, tilt_slope[k]));
        end
      end
    end
    $display("[%0d]   band centres within %0d of the tilt", cycle, tolerance);
  endtask

  initial begin
    for (int l = 0; l < 8; l++) begin
      drive_valid[l] = 1'b0;
      drive_beat[l]  = 2'd0;
      drive_tag[l]   = 2'd0;
      drive_data[l]  = 64'd0;
    end
    void'($urandom(seed));

    // release the reset
    idle(20);
    rst_n = 1'b1;
    idle(4);
    $display("[%0d] reset released", cycle);
    check_active("reset");

    // report from lanes 0 to 3
    $display("[%0d] lanes 0 to 3", cycle);
    period(8'h0f, "lanes 0-3 first");
    period(8'h0f, "lanes 0-3");
    period(8'h0f, "lanes 0-3");

    // report from all eight lanes
    $display("[%0d] all eight lanes", cycle);
    set_open(8'hff);
    period(8'hff, "eight lanes, 4-7 join");
    period(8'hff, "eight lanes");
    period(8'hff, "eight lanes");

    // spread the reports over several cycles
    $display("[%0d] skewed reports", cycle);
    fill_random(8'hff, 20000);
    send(8'h03);
    idle(5);
    send(8'h3c);
    idle(11);
    send(8'hc0);
    wait_sweep("skewed");

    // leave lane 7 out until the timeout
    $display("[%0d] lane 7 missing", cycle);
    cfg_pool_timeout = 8'd40;
    fill_random(8'h7f, 20000);
    send(8'h7f);
    wait_sweep("lane 7 missing");
    send_tag[7] = (ref_tag + 3) % 4;
    send(8'h80);
    idle(10);
    period(8'hff, "after the late lane");

    // send stale tags and a second report
    $display("[%0d] stale tags and replacement", cycle);
    fill_random(8'hff, 20000);
    send_tag[2] = (ref_tag + 1) % 4;
    send_tag[5] = (ref_tag + 3) % 4;
    send(8'hff);
    idle(3);
    fill_random(8'h02, 20000);
    send(8'h02);
    idle(3);
    fill_random(8'h08, 20000);
    send_tag[3] = (ref_tag + 2) % 4;
    send(8'h08);
    idle(3);
    fill_random(8'h24, 20000);
    send(8'h24);
    wait_sweep("stale tags");

    // break summaries off
    $display("[%0d] broken summaries", cycle);
    fill_random(8'hff, 20000);
    send(8'hbf);
    idle(2);
    send_tag[1] = (ref_tag + 1) % 4;
    send(8'h02, 2);
    idle(2);
    fill_random(8'h02, 20000);
    send(8'h02, 2);
    idle(2);
    send(8'h40, 3);
    idle(5);
    fill_random(8'h42, 20000);
    send(8'h42);
    wait_sweep("broken summaries");

    // void a report with a broken summary
    fill_random(8'h7f, 20000);
    send(8'h7f);
    idle(3);
    fill_random(8'h04, 20000);
    send(8'h04, 2);
    wait_sweep("broken summary, then timeout");

    // send beats at the start of a sweep
    $display("[%0d] summaries at the sweep", cycle);
    fill_random(8'h7f, 20000);
    send(8'h7f);
    fill_random(8'h01, 20000);
    idle_until(expected_start() - 1);
    send(8'h01);
    wait_sweep("beat 0 in the start cycle");
    fill_random(8'h7f, 20000);
    send(8'h7f);
    fill_random(8'h80, 20000);
    idle_until(expected_start() - 4);
    send(8'h80);
    wait_sweep("beat 3 in the start cycle");
    fill_random(8'h7f, 20000);
    send(8'h7f);
    idle_until(expected_start() - 1);
    set_open(8'hbf);
    wait_sweep("lane 6 closes in the start cycle");
    set_open(8'hff);
    period(8'hff, "lane 6 back");

    // end a summary with the next tag at sweep_done
    fill_random(8'hff, 20000);
    send(8'hff);
    begin
      int done_cycle;
      int handled;
      done_cycle = expected_start() + 24;
      handled = sweeps;
      sweep_label = "next tag before sweep_done";
      fill_random(8'h01, 20000);
      send_tag[0] = (ref_tag + 1) % 4;
      idle_until(done_cycle - 4);
      send(8'h01);
      checks++;
      if (sweeps != handled + 1) begin
        fail("next tag before sweep_done: sweep not seen");
      end
    end
    fill_random(8'hfe, 20000);
    send(8'hfe);
    wait_sweep("lane 0 not counted");

    // take POOL_TIMEOUT 0 and values above 80 as 80
    $display("[%0d] POOL_TIMEOUT 0", cycle);
    cfg_pool_timeout = 8'd0;
    fill_random(8'h7f, 20000);
    send(8'h7f);
    wait_sweep("timeout 0");
    cfg_pool_timeout = 8'd81;
    fill_random(8'h3f, 20000);
    send(8'h3f);
    wait_sweep("timeout 81");
    cfg_pool_timeout = 8'd200;
    fill_random(8'h3f, 20000);
    send(8'h3f);
    wait_sweep("timeout 200");
    cfg_pool_timeout = 8'd30;

    // let lanes leave and join
    $display("[%0d] lanes leave and join", cycle);
    set_open(8'h0f);
    period(8'h0f, "400G");
    fill_random(8'h4f, 20000);
    send(8'h40);
    idle(6);
    send(8'h07);
    wait_sweep("closed lane 6 ignored");
    set_open(8'h2f);
    fill_random(8'h2f, 20000);
    send_tag[5] = (ref_tag + 3) % 4;
    send(8'h20);
    idle(4);
    send(8'h0f);
    idle(10);
    fill_random(8'h20, 20000);
    send(8'h20);
    wait_sweep("lane 5 joined");
    set_open(8'h6f);
    period(8'h6f, "lane 6 joins with a report");
    fill_random(8'h6f, 20000);
    send(8'h4f);
    idle(3);
    set_open(8'h2f);
    wait_sweep("lane 6 leaves after its report");
    fill_random(8'haf, 20000);
    send(8'haf, 4, 8'h80);
    wait_sweep("lane 7 opens with beat 3");

    // a lane whose first summary comes while the sweep computes joins, but gets no model from it
    set_open(8'h0f);
    set_open(8'h1f);
    fill_random(8'h1f, 20000);
    send(8'h0f);
    idle(6);
    send(8'h10);
    wait_sweep("lane 4 joins during the sweep");
    period(8'h1f, "lane 4 pooled");

    // sweep with no reporting lane
    $display("[%0d] empty sweep", cycle);
    set_open(8'hff);
    period(8'hff, "rejoin");
    fill_random(8'h10, 20000);
    send(8'h10);
    idle(5);
    set_open(8'hef);
    wait_sweep("n = 0");
    period(8'h0f, "after the skip");

    // change the smoothing step
    $display("[%0d] ALPHA_SHIFT 7", cycle);
    set_open(8'h2f);
    cfg_alpha_shift = 3'd7;
    period(8'h2f, "alpha 7 load");
    period(8'h2f, "alpha 7");
    period(8'h2f, "alpha 7");
    period(8'h2f, "alpha 7", 32767);
    $display("[%0d] ALPHA_SHIFT 0", cycle);
    cfg_alpha_shift = 3'd0;
    period(8'h2f, "alpha 0");
    period(8'h2f, "alpha 0");

    // tilt the model across the band
    $display("[%0d] tilt", cycle);
    cfg_alpha_shift = 3'd3;
    for (int k = 0; k < 8; k++) begin
      tilt_slope[k] = random_value(2000);
      tilt_base[k]  = random_value(15000);
    end
    set_open(8'hff);
    fill_tilt(8'hff);
    send(8'hff);
    wait_sweep("tilt, eight lanes");
    check_tilt("tilt, eight lanes", 0);
    set_open(8'h0f);
    fill_tilt(8'h0f);
    send(8'h0f);
    wait_sweep("tilt, lanes 0-3");
    check_tilt("tilt, lanes 0-3", 0);
    set_open(8'hff);
    fill_tilt(8'hff);
    send(8'hf0);
    wait_sweep("tilt, lanes 4-7");
    check_tilt("tilt, lanes 4-7", 0);
    fill_tilt(8'hff);
    send(8'h40);
    wait_sweep("tilt, lane 6");
    check_tilt("tilt, lane 6", 0);
    fill_tilt(8'hff);
    send(8'h25);
    wait_sweep("tilt, lanes 0 2 5");
    check_tilt("tilt, lanes 0 2 5", 1);

    // saturate the band fit
    $display("[%0d] saturation", cycle);
    cfg_alpha_shift = 3'd7;
    for (int l = 0; l < 8; l++) begin
      send_tag[l] = ref_tag;
      for (int k = 0; k < 8; k++) begin
        send_mean[l][k]  = k % 2 == 1 ? -32768 : 32767;
        send_slope[l][k] = k % 4 < 2 ? 32767 : -32768;
      end
    end
    send(8'h3f);
    wait_sweep("saturation, six lanes");
    for (int l = 0; l < 8; l++) begin
      send_tag[l] = ref_tag;
    end
    send(8'h81);
    wait_sweep("saturation, lanes 0 and 7");

    // run random periods
    $display("[%0d] random periods", cycle);
    cfg_pool_timeout = 8'd24;
    for (int r = 0; r < 40; r++) begin
      logic [7:0] lanes;
      if ($urandom_range(3) == 0) begin
        cfg_alpha_shift = 3'($urandom_range(7));
      end
      if ($urandom_range(4) == 0) begin
        set_open({4'($urandom), 4'hf});
      end
      lanes = 8'($urandom) & lane_open;
      for (int l = 0; l < 8; l++) begin
        send_tag[l] = ref_tag;
        for (int k = 0; k < 8; k++) begin
          send_mean[l][k]  = r % 3 == 0 ? extreme_value() : random_value(25000);
          send_slope[l][k] = r % 3 == 0 ? extreme_value() : random_value(25000);
        end
      end
      if (lanes == 8'd0) begin
        lanes = 8'h01;
      end
      send(lanes & 8'h55);
      idle($urandom_range(6));
      send(lanes & 8'haa);
      wait_sweep($sformatf("random %0d", r));
    end

    $display("%0d sweeps, %0d skips, %0d checks", sweeps, skips, checks);
    if (errors == 0) begin
      $display("PASS equ_pool_tb");
    end else begin
      $display("FAIL equ_pool_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
