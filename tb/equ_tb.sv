// Forsterite-EQU top testbench
`timescale 1ns / 1ps

module equ_tb;

  import equ_pkg::*;
  import equ_model_pkg::*;

  // Run options

  string       test_name = "workload";
  int unsigned run_seed = 1;
  real         period_ns = 1.0;

  // Clocks, resets and ports

  logic clk_dsp = 1'b0;
  logic clk_pm = 1'b0;
  logic rst_dsp_n = 1'b0;
  logic rst_pm_n = 1'b0;

  logic [7:0]    bin_valid = '0;
  logic [7:0]    bin_first = '0;
  logic [7:0]    bin_pilot = '0;
  logic [7:0]    bin_pstart = '0;
  logic [319:0]  bin_x = '0;
  logic [319:0]  bin_e = '0;
  logic [7:0]    bin_ready;
  logic [7:0]    tap_valid;
  logic [7:0]    tap_first;
  logic [1023:0] tap_data;
  logic          ctl_valid = 1'b0;
  logic          ctl_sop = 1'b0;
  logic          ctl_eop = 1'b0;
  logic [31:0]   ctl_data = '0;
  logic          pm_iso_req = 1'b0;
  logic          pm_iso_ack;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [36:0]   scan_in = '0;
  logic [36:0]   scan_out;

  equ_top dut (
    .clk_dsp    (clk_dsp),
    .clk_pm     (clk_pm),
    .rst_dsp_n  (rst_dsp_n),
    .rst_pm_n   (rst_pm_n),
    .bin_valid  (bin_valid),
    .bin_first  (bin_first),
    .bin_pilot  (bin_pilot),
    .bin_pstart (bin_pstart),
    .bin_x      (bin_x),
    .bin_e      (bin_e),
    .bin_ready  (bin_ready),
    .tap_valid  (tap_valid),
    .tap_first  (tap_first),
    .tap_data   (tap_data),
    .ctl_valid  (ctl_valid),
    .ctl_sop    (ctl_sop),
    .ctl_eop    (ctl_eop),
    .ctl_data   (ctl_data),
    .pm_iso_req (pm_iso_req),
    .pm_iso_ack (pm_iso_ack),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Types

  typedef struct packed {
    logic [3:0]  mu;
    logic [3:0]  beta;
    logic [7:0]  pilot_blocks;
    logic [15:0] seed_a;
    logic [15:0] seed_b;
    logic [15:0] gain;
    logic [15:0] det_floor;
    logic [17:0] err_limit;
  } cfg_t;

  localparam cfg_t CFG_RESET = '{
    mu: RST_MU_SHIFT, beta: RST_BETA_SHIFT, pilot_blocks: RST_PILOT_BLOCKS,
    seed_a: RST_SEED_A, seed_b: RST_SEED_B, gain: RST_GAIN,
    det_floor: RST_DET_FLOOR, err_limit: RST_ERR_LIMIT};

  typedef struct packed {
    bit          first;
    bit          pilot;
    bit          pstart;
    logic [39:0] x;
    logic [39:0] e;
    int          gap;
  } stim_t;

  typedef struct packed {
    bit          drop;
    bit          held;
    int          block;
    int          bin;
    logic [39:0] x;
    logic [39:0] e;
    longint      accepted;
    cfg_t        cfg;
  } expect_t;

  typedef struct packed {
    bit          valid;
    bit          sop;
    bit          eop;
    logic [31:0] data;
  } word_t;

  typedef struct packed {
    int          lane;
    longint      due;
    longint      done;
    logic [3:0]  tags;
    logic [255:0] summary;
  } report_t;

  typedef struct packed {
    int lane;
    int kind;
    int data_blocks;
    int first_gap;
    bit with_pilots;
    int edit;
    int edit_block;
    int edit_bin;
    int edit_value;
  } request_t;

  localparam int REQ_PERIOD = 0;
  localparam int REQ_DATA_BLOCK = 1;
  localparam int REQ_PILOT_BLOCK = 2;

  localparam int EDIT_NONE = 0;
  localparam int EDIT_CUT = 1;
  localparam int EDIT_STRAY = 2;
  localparam int EDIT_MISSING = 3;
  localparam int EDIT_GAP = 4;
  localparam int EDIT_NO_PILOT = 5;
  localparam int EDIT_LONE_PSTART = 6;

  localparam int MODE_ISOLATED = 0;
  localparam int MODE_JOINING = 1;
  localparam int MODE_ACTIVE = 2;

  localparam int BLEND_NONE = 0;
  localparam int BLEND_WAIT = 1;
  localparam int BLEND_RUN = 2;

  // A tap leaves 8 cycles after its bin with four gradient multipliers and 9
  // with two. The bench numbers an accepted bin by the cycle that follows the
  // taking edge, one later than the interface's count, so it expects one less.
  localparam int TAP_CYCLES = ((LANE_GRAD_MULTS == 2) ? 9 : 8) - 1;

  // Bench limits that the checks rely on
  localparam int SUMMARY_NOMINAL = 20;
  localparam int REPORT_MARGIN = 45;
  localparam int BLEND_WINDOW = 400;
  localparam int APPLY_MARGIN = 100;
  localparam int HELD_TAP_SLACK = DRAIN_CYCLES + 2;

  // POOL_TIMEOUT after reset
  localparam int POOL_TIMEOUT_RESET = 80;

  // From a period's last pilot bin at the earliest active lane to the first
  // re-seeded tap of every active lane
  localparam int LOOP_LIMIT = 256;

  // Lanes 4 to 7 stand idle this long after an isolation request before
  // their bin_ready shows nothing but the north clamps.
  localparam int CLAMP_SETTLE = DRAIN_CYCLES + 4;

  // The fastest bring-up, counted from the clk_pm edge at which the handshake
  // code reaches up (the third edge after the request falls, since the code
  // steps through neither). Two synchronizer stages and the state register
  // start UP_RESET, which is followed by 16 reset, 64 sweep and 10 replay
  // cycles and one in UP_CHECK. The north clamps open in the third cycle of
  // ACTIVE.
  localparam int BRINGUP_CYCLES = 2 + 1 + 16 + 64 + 10 + 1 + 2;

  // Kept a variable so that Verilator does not unroll the per-bin loops
  int block_bins = 64;

  // Errors and progress

  int     errors = 0;
  int     max_errors = 40;
  longint cyc = 0;
  event   tick;

  function automatic void fail(string msg);
    errors++;
    if (errors <= max_errors)
      $display("ERROR cycle %0d: %s", cyc, msg);
  endfunction

  function automatic void check(bit ok, string name, string detail);
    if (ok) begin
      $display("CHECK %s PASS %s", name, detail);
    end else begin
      errors++;
      $display("CHECK %s FAIL %s", name, detail);
    end
  endfunction

  task automatic finish_run();
    $display("run %s seed %0d ended at cycle %0d with %0d errors", test_name, run_seed, cyc, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // Random numbers

  longint unsigned rng_state = 64'h9E3779B97F4A7C15;

  function automatic int rnd(int lo, int hi);
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return lo + int'(rng_state % longint'(hi - lo + 1));
  endfunction

  // Clocks

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_dsp = ~clk_dsp;
  end

  // start clk_pm at an odd phase so its edges drift against clk_dsp
  initial begin
    #(3.3);
    forever #(5.0) clk_pm = ~clk_pm;
  end

  // Configuration state

  cfg_t   top_shadow = CFG_RESET;
  cfg_t   cfg_active [8];
  bit     armed [8];
  longint armed_at [8];
  int     alpha_reg = RST_ALPHA_SHIFT;
  int     timeout_reg = POOL_TIMEOUT_RESET;
  longint ctl_open_at = 0;
  int     commits = 0;

  // Stimulus queues

  stim_t  stim_q [8][$];
  bit     head_armed [8];
  int     gap_left [8];
  word_t  ctl_q [$];
  request_t request_q [$];

  // Ingress reference

  expect_t expect_q [8][$];
  int      in_count [8];
  bit      blk_pilot [8];
  longint  drain_from [8];
  longint  drain_to [8];
  longint  accepted_bins [8];
  int      blocks_begun [8];
  int      bins_after_request [8];
  longint  discarded_bins [8];
  longint  last_accept [8];

  // Pilot periods
  bit          per_open [8];
  int          per_blocks [8];
  int          per_block [8];
  logic [15:0] per_seed_a [8];
  logic [15:0] per_seed_b [8];
  logic [3:0]  per_tags [8];
  logic [39:0] per_x [8][16384];
  int          per_count [8];
  longint      per_last_pilot [8];
  int          periods_done [8];
  int          periods_dropped [8];

  // Tap reference
  logic [127:0] work [8][64];
  logic [127:0] good [8][64];
  logic [127:0] snap [8][64];
  logic [127:0] prior_work [8][64];
  logic [127:0] stray_c [8];
  logic [127:0] stray_d [8];
  bit           stray_ok [8];
  int           stray_record [8];
  bit           stray_match [8];
  bit           prior_match [8];
  logic [127:0] before_seed [8][64];
  bit           before_seed_ok [8];
  int           blk_energy [8];
  bit           blk_dirty [8];
  bit           prev_dirty [8];
  bit           next_copy [8];
  bit           next_restore [8];
  bit           blk_copy [8];
  bit           blk_restore [8];
  bit           good_valid [8];
  int           restore_blocks [8];
  int           restore_checked [8];
  int           cut_copies [8];
  int           cut_restores [8];
  int           blended_restores [8];
  bit           blk_blended [8];
  bit           restore_vs_seed [8];
  int           lane_errors [8];
  int           lms_errors [8];

  // Blend inference
  int           bl_state [8];
  int           bl_count [8];
  int           bl_amb [8];
  int           bl_ncand [8];
  bit           bl_skip [8][4];
  logic [127:0] bl_c [8][4];
  logic [127:0] bl_d [8][4];
  int           bl_opt [8][4];
  int           bl_recs [8][2];
  int           bl_nrecs [8];
  int           bl_pick [8];
  logic [3:0]   bl_alive [8];
  longint       bl_deadline [8];
  int           bl_record [8];
  longint       bl_first_tap [8];
  int           blends_seen [8];
  logic [127:0] last_centre [8];

  // Pool reference
  int          tag_now = 0;
  int          lane_mode [8];
  longint      leave_at [8];
  logic [3:0]  tag_next [8];
  longint      last_pstart [8];
  report_t     report_q [$];
  bit          pool_open = 0;
  longint      first_report = 0;
  longint      earliest_pilot = 0;
  longint      latest_pilot = 0;
  logic [7:0]  rep_sure = '0;
  logic [7:0]  rep_maybe = '0;
  logic [255:0] rep_sum [8];
  logic [255:0] last_summary [8];
  longint      last_sweep = -1000;
  int          sweeps = 0;

  // Pool history, replayed to branch on an uncertain report
  logic [255:0] hist_sum [64][8];
  logic [7:0]   hist_sure [64];
  logic [7:0]   hist_maybe [64];
  int           hist_alpha [64];
  int           hist_choice [64];
  int           hist_count = 0;
  longint       hist_start [64];
  logic [7:0]   hist_lanes [64];
  logic [7:0]   hist_started [64];
  longint       hist_last_tap [64];

  equ_pool_model pool_model = new();

  // Loop figures
  longint loop_max = 0;
  int     loop_samples = 0;
  longint loop_last = 0;

  // Resets and power
  longint dsp_assert_at = -1000;
  bit     ack_hold_check = 0;
  logic   ack_hold = 1'b0;
  longint dsp_release_at = -1000;
  bit     checks_on = 0;
  bit     pm_checks_on = 0;
  bit     iso_seen = 0;
  int     pm_low_count = 0;
  bit     ack_prev = 0;
  longint ack_rises = 0;
  bit     wake_armed = 0;
  int     wake_edges = 0;
  longint wake_from = -1;

  // Closed loop: the equalizer's error follows the last tap of each bin
  bit           loop_on = 0;
  int           loop_seed_block = 0;
  int           loop_forced_block = -1;
  logic [127:0] loop_swept;
  logic [127:0] loop_seed;
  int           seed_taps [8][32];

  // Tap ports of lanes 4 to 7 through an isolation
  bit     hold_check_on = 0;
  int     hold_faults = 0;
  bit     iso_watch [8];
  bit     iso_clamped [8];
  bit     iso_data_flagged [8];
  longint late_at [8];
  string  late_text [8];
  int     iso_windows = 0;
  longint iso_clamped_cycles = 0;

  // Channel
  real ch_h0 [8];
  real ch_tilt [8];
  real ch_ramp [8];
  int  ch_noise = 0;

  // Lane reset

  function automatic void lane_reset(int l);
    logic [127:0] identity;
    identity = init_tap(RST_GAIN);
    for (int k = 0; k < block_bins; k++) begin
      prior_work[l][k] = work[l][k];
      work[l][k] = identity;
      good[l][k] = identity;
      snap[l][k] = identity;
    end
    cfg_active[l] = CFG_RESET;
    armed[l] = 0;
    in_count[l] = 0;
    blocks_begun[l] = 0;
    blk_pilot[l] = 0;
    drain_from[l] = -1000;
    drain_to[l] = -1000;
    per_open[l] = 0;
    per_count[l] = 0;
    blk_energy[l] = 0;
    blk_dirty[l] = 0;
    prev_dirty[l] = 1;
    next_copy[l] = 0;
    next_restore[l] = 0;
    blk_copy[l] = 0;
    blk_restore[l] = 0;
    good_valid[l] = 0;
    before_seed_ok[l] = 0;
    bl_state[l] = BLEND_NONE;
    bl_ncand[l] = 0;
    bl_amb[l] = 0;
    tag_next[l] = 4'b0001;
    expect_q[l].delete();
  endfunction

  // Pool reset, as rst_dsp_n does

  function automatic void pool_reset();
    tag_now = 0;
    report_q.delete();
    pool_open = 0;
    rep_sure = '0;
    rep_maybe = '0;
    hist_count = 0;
    last_sweep = -1000;
    alpha_reg = RST_ALPHA_SHIFT;
    timeout_reg = POOL_TIMEOUT_RESET;
    top_shadow = CFG_RESET;
  endfunction

  // Register writes

  function automatic void write_register(logic [7:0] address, logic [23:0] value);
    case (address)
      8'h00: top_shadow.mu = value[3:0];
      8'h01: top_shadow.beta = value[3:0];
      8'h02: top_shadow.pilot_blocks = value[7:0];
      8'h03: top_shadow.seed_a = value[15:0];
      8'h04: top_shadow.seed_b = value[15:0];
      8'h05: top_shadow.gain = value[15:0];
      8'h06: top_shadow.det_floor = value[15:0];
      8'h07: top_shadow.err_limit = value[17:0];
      8'h80: alpha_reg = int'(value[2:0]);
      8'h81: timeout_reg = int'(value[7:0]);
      default: ;
    endcase
  endfunction

  // Control decoder reference

  bit          dec_in_packet = 0;
  logic [7:0]  dec_type;
  int          dec_writes;
  int          dec_index;
  logic [31:0] dec_check;
  logic [31:0] dec_words [10];

  function automatic void decode_word(word_t w, longint at);
    if (!w.valid)
      return;

    // drop words in reset and just after it
    if (at < ctl_open_at) begin
      dec_in_packet = 0;
      return;
    end

    // header starts a packet and drops any open one
    if (w.sop) begin
      dec_in_packet = !w.eop;
      dec_type = w.data[31:24];
      dec_writes = int'(w.data[23:16]);
      dec_index = 0;
      dec_check = w.data;
      dec_words[0] = w.data;
      return;
    end
    if (!dec_in_packet)
      return;

    dec_index++;
    if (w.eop) begin
      dec_in_packet = 0;
      if (dec_type == PKT_CONFIG && dec_writes >= 1 && dec_writes <= PKT_MAX_WRITES &&
          dec_index == dec_writes + 1 && w.data == dec_check) begin
        for (int i = 1; i <= dec_writes; i++)
          write_register(dec_words[i][31:24], dec_words[i][23:0]);
        commits++;
        for (int l = 0; l < 8; l++) begin
          if (lane_mode[l] != MODE_ISOLATED) begin
            armed[l] = 1;
            armed_at[l] = at;
          end
        end
        $display("cycle %0d: packet committed (%0d writes)", at, dec_writes);
      end
      return;
    end
    if (dec_index <= 9)
      dec_words[dec_index] = w.data;
    dec_check ^= w.data;
  endfunction

  // Pilot periods

  function automatic void start_block(int l, stim_t s, longint at);
    blk_pilot[l] = s.pilot;

    // apply the armed registers at a pilot start
    if (s.pilot && s.pstart) begin
      if (armed[l]) begin
        if (at - armed_at[l] < APPLY_MARGIN)
          fail($sformatf("stimulus: lane %0d bin_pstart %0d cycles after a commit", l, at - armed_at[l]));
        cfg_active[l] = top_shadow;
        armed[l] = 0;
      end
      if (per_open[l])
        periods_dropped[l]++;
      per_open[l] = 1;
      per_blocks[l] = int'(pilot_blocks(cfg_active[l].pilot_blocks));
      per_block[l] = 0;
      per_count[l] = 0;
      per_seed_a[l] = cfg_active[l].seed_a;
      per_seed_b[l] = cfg_active[l].seed_b;
      per_tags[l] = tag_next[l];
      last_pstart[l] = at;
      if (at - last_sweep < 40)
        per_tags[l] |= 4'(1 << ((tag_now + 3) % 4));
    end else if (per_open[l]) begin
      if (s.pilot) begin
        per_block[l]++;
      end else begin
        per_open[l] = 0;
        periods_dropped[l]++;
      end
    end
  endfunction

  function automatic void end_block(int l, bit partial, longint at);
    logic [39:0] x [];
    report_t r;
    if (!per_open[l])
      return;
    if (partial) begin
      per_open[l] = 0;
      periods_dropped[l]++;
      return;
    end
    if (!blk_pilot[l] || per_block[l] != per_blocks[l] - 1)
      return;

    // period complete: form the summary the lane will send
    x = new[per_count[l]];
    for (int i = 0; i < per_count[l]; i++)
      x[i] = per_x[l][i];
    r.lane = l;
    r.done = at;
    r.due = at + SUMMARY_NOMINAL;
    r.tags = per_tags[l];
    r.summary = period_summary(x, per_blocks[l], per_seed_a[l], per_seed_b[l]);
    report_q.push_back(r);
    per_open[l] = 0;
    periods_done[l]++;
    per_last_pilot[l] = at;
  endfunction

  // Ingress reference

  function automatic void accept(int l, stim_t s, longint at);
    expect_t t;
    accepted_bins[l]++;
    if (s.first)
      blocks_begun[l]++;
    if (l >= 4 && pm_iso_req && at > leave_at[l])
      bins_after_request[l]++;
    if (accepted_bins[l] == rate_mark[l] + 1)
      rate_first[l] = at;
    last_accept[l] = at;
    t = '0;
    t.x = s.x;
    t.e = s.e;
    t.accepted = at;
    t.block = blocks_begun[l];

    if (s.first) begin
      // early bin_first ends the block as partial and holds the bin
      if (in_count[l] != 0) begin
        t.drop = 1;
        expect_q[l].push_back(t);
        t.drop = 0;
        end_block(l, 1, at);
        t.held = 1;
        drain_from[l] = at + 2;
        drain_to[l] = at + DRAIN_CYCLES;
      end
      start_block(l, s, at);
      t.bin = 0;
      t.cfg = cfg_active[l];
      expect_q[l].push_back(t);
      if (per_open[l] && blk_pilot[l])
        per_x[l][per_count[l]++] = s.x;
      in_count[l] = 1;
    end else if (in_count[l] == 0) begin
      discarded_bins[l]++;
    end else begin
      t.bin = in_count[l];
      t.cfg = cfg_active[l];
      expect_q[l].push_back(t);
      if (per_open[l] && blk_pilot[l])
        per_x[l][per_count[l]++] = s.x;
      in_count[l]++;
      if (in_count[l] == 64) begin
        in_count[l] = 0;
        end_block(l, 0, at);
      end
    end
  endfunction

  // Tap reference

  function automatic string tap_text(logic [127:0] w);
    return $sformatf("%h_%h_%h_%h", w[127:96], w[95:64], w[63:32], w[31:0]);
  endfunction

  function automatic void tap_mismatch(int l, int k, logic [127:0] expected, logic [127:0] got, string what);
    lane_errors[l]++;
    fail($sformatf("lane %0d bin %0d %s: expected %s got %s", l, k, what, tap_text(expected), tap_text(got)));
  endfunction

  function automatic void begin_block(int l);
    blk_copy[l] = next_copy[l];
    blk_restore[l] = next_restore[l];
    blk_energy[l] = 0;
    blk_dirty[l] = 0;
    blk_blended[l] = 0;
    if (blk_restore[l])
      restore_blocks[l]++;
  endfunction

  // one restored bin of a restore block
  function automatic void restored_bin(int l, int k, logic [127:0] tap);
    blk_dirty[l] = 1;
    if (restore_vs_seed[l] && before_seed_ok[l]) begin
      if (tap !== before_seed[l][k])
        tap_mismatch(l, k, before_seed[l][k], tap, "restore against the taps before the re-seed");
      restore_checked[l]++;
    end
  endfunction

  function automatic void drop_block(int l);
    if (blk_copy[l]) begin
      good_valid[l] = 0;
      cut_copies[l]++;
    end
    if (blk_restore[l])
      cut_restores[l]++;
    prev_dirty[l] = blk_dirty[l];
    next_copy[l] = 0;
    next_restore[l] = 0;
    blk_copy[l] = 0;
    blk_restore[l] = 0;
  endfunction

  function automatic void finish_block(int l, cfg_t cfg);
    bit pass;
    pass = blk_energy[l] <= int'(cfg.err_limit);
    if (blk_restore[l] && blk_blended[l])
      blended_restores[l]++;
    judge_block(pass, blk_dirty[l], prev_dirty[l], blk_copy[l], good_valid[l], next_copy[l], next_restore[l]);
    prev_dirty[l] = blk_dirty[l];
    for (int k = 0; k < block_bins; k++)
      snap[l][k] = work[l][k];
  endfunction

  function automatic void resolve_choice(int record, int option);
    if (record < 0 || record >= hist_count)
      return;
    if (hist_choice[record] < 0) begin
      hist_choice[record] = option;
      $display("cycle %0d: pool sweep %0d resolved to option %0d (reported %b)",
               cyc, record, option, hist_sure[record] | (option == 1 ? hist_maybe[record] : 8'h00));
    end else if (hist_choice[record] != option) begin
      fail($sformatf("lanes disagree on the reports pooled in sweep %0d", record));
    end
  endfunction

  function automatic void note_blend_start(int l, int pick);
    int record;
    record = bl_record[l];
    bl_pick[l] = pick;
    bl_first_tap[l] = cyc;
    blends_seen[l]++;
    last_centre[l] = bl_c[l][pick];
    for (int k = 0; k < block_bins; k++)
      before_seed[l][k] = snap[l][k];
    before_seed_ok[l] = 1;
    if (record >= 0 && record < hist_count) begin
      hist_started[record][l] = 1'b1;
      if (cyc > hist_last_tap[record])
        hist_last_tap[record] = cyc;
      if (hist_started[record] == hist_lanes[record]) begin
        loop_last = hist_last_tap[record] - hist_start[record];
        loop_samples++;
        if (loop_last > loop_max)
          loop_max = loop_last;
        $display("cycle %0d: sweep %0d blended in every lane %0d cycles after the last pilot bin",
                 cyc, record, loop_last);
      end
    end
  endfunction

  function automatic bit choice_allows(int l, int j);
    int record;
    for (int i = 0; i < bl_nrecs[l]; i++) begin
      record = bl_recs[l][i];
      if (hist_choice[record] >= 0 && hist_choice[record] != ((bl_opt[l][j] >> i) & 1))
        return 0;
    end
    return 1;
  endfunction

  // settle a pool branch once every candidate left agrees on it
  function automatic void narrow_blend(int l);
    int ones;
    int zeros;
    for (int j = bl_ncand[l] - 1; j >= 0; j--)
      if (bl_alive[l][j])
        bl_pick[l] = j;
    for (int i = 0; i < bl_nrecs[l]; i++) begin
      ones = 0;
      zeros = 0;
      for (int j = 0; j < bl_ncand[l]; j++)
        if (bl_alive[l][j]) begin
          if ((bl_opt[l][j] >> i) & 1)
            ones++;
          else
            zeros++;
        end
      if (ones + zeros > 0 && (ones == 0 || zeros == 0))
        resolve_choice(bl_recs[l][i], ones > 0 ? 1 : 0);
    end
  endfunction

  function automatic void observe_tap(int l, logic [127:0] tap, bit first);
    expect_t t;
    logic [127:0] w;
    logic [127:0] w_lms;
    logic [127:0] base;
    logic [127:0] expected;
    logic [127:0] blended [4];
    bit fits [4];
    bit any_match;
    int k;
    string what;

    // partial blocks end before the next tap
    while (expect_q[l].size() > 0 && expect_q[l][0].drop) begin
      drop_block(l);
      void'(expect_q[l].pop_front());
    end
    if (expect_q[l].size() == 0) begin
      lane_errors[l]++;
      fail($sformatf("lane %0d: tap without an accepted bin", l));
      return;
    end
    t = expect_q[l].pop_front();
    k = t.bin;

    // timing and framing
    if ((!t.held && cyc != t.accepted + TAP_CYCLES) || first != (k == 0))
      lane_errors[l]++;
    if (!t.held && cyc != t.accepted + TAP_CYCLES)
      fail($sformatf("lane %0d bin %0d: tap %0d cycles after its bin, expected %0d",
                     l, k, cyc - t.accepted, TAP_CYCLES));
    if (t.held && (cyc < t.accepted + TAP_CYCLES || cyc > t.accepted + TAP_CYCLES + HELD_TAP_SLACK))
      fail($sformatf("lane %0d: held bin 0 tap %0d cycles after its bin", l, cyc - t.accepted));
    if (first != (k == 0))
      fail($sformatf("lane %0d bin %0d: tap_first is %0b", l, k, first));
    if ($isunknown(tap))
      fail($sformatf("lane %0d bin %0d: tap has unknown bits %s", l, k, tap_text(tap)));

    if (k == 0)
      begin_block(l);
    w = work[l][k];
    w_lms = lms_tap(w, t.x, t.e, int'(t.cfg.mu));

    // last-good copy reads the tap mark its update
    if (blk_copy[l])
      good[l][k] = w;

    // A bin that the blend covers keeps its blend in a restore block, and the
    // block's other bins are restored, so base is the tap of a bin outside
    // the blend.
    base = blk_restore[l] ? good[l][k] : w_lms;
    if (bl_state[l] == BLEND_RUN) begin
      // candidates stay alive while their blends fit
      any_match = 0;
      for (int j = 0; j < bl_ncand[l]; j++) begin
        fits[j] = 0;
        if (bl_alive[l][j] && choice_allows(l, j)) begin
          blended[j] = blend_tap(w_lms, seed_tap(bl_c[l][j], bl_d[l][j], k), int'(t.cfg.beta));
          fits[j] = tap === blended[j];
          any_match |= fits[j];
        end
      end
      expected = blend_tap(w_lms, seed_tap(bl_c[l][bl_pick[l]], bl_d[l][bl_pick[l]], k), int'(t.cfg.beta));
      if (any_match) begin
        blk_dirty[l] = 1;
        blk_blended[l] = 1;
        bl_count[l]++;
        for (int j = 0; j < bl_ncand[l]; j++)
          bl_alive[l][j] = fits[j];
        narrow_blend(l);
      end else if (tap === base && bl_count[l] >= 64 - bl_amb[l]) begin
        // the blend began in bins whose blend equals their update
        bl_count[l] = 64;
        if (blk_restore[l])
          restored_bin(l, k, tap);
      end else begin
        tap_mismatch(l, k, expected, tap, $sformatf("blend bin %0d", bl_count[l]));
        bl_count[l]++;
      end
      if (bl_count[l] >= 64)
        bl_state[l] = BLEND_NONE;
    end else if (bl_state[l] == BLEND_WAIT) begin
      any_match = 0;
      for (int j = 0; j < bl_ncand[l]; j++) begin
        fits[j] = 0;
        if (!bl_skip[l][j] && choice_allows(l, j)) begin
          blended[j] = blend_tap(w_lms, seed_tap(bl_c[l][j], bl_d[l][j], k), int'(t.cfg.beta));
          fits[j] = tap === blended[j];
          any_match |= fits[j];
        end
      end
      if (any_match && tap !== base) begin
        // first blended bin: keep only the candidates that fit
        for (int j = 0; j < bl_ncand[l]; j++)
          bl_alive[l][j] = fits[j];
        narrow_blend(l);
        note_blend_start(l, bl_pick[l]);
        bl_state[l] = BLEND_RUN;
        bl_count[l] = 1;
        blk_dirty[l] = 1;
        blk_blended[l] = 1;
        if (cyc > bl_deadline[l])
          fail($sformatf("lane %0d: blend started %0d cycles after the last pilot bin, window %0d",
                         l, cyc - (bl_deadline[l] - BLEND_WINDOW), BLEND_WINDOW));
      end else if (tap === base) begin
        if (blk_restore[l])
          restored_bin(l, k, tap);
        if (any_match)
          bl_amb[l]++;
        else
          bl_amb[l] = 0;
        if (cyc > bl_deadline[l]) begin
          // no visible blend: fine only if a candidate skips or the blend hid in identical taps
          bit skip_ok;
          skip_ok = 0;
          for (int j = 0; j < bl_ncand[l]; j++) begin
            bl_alive[l][j] = bl_skip[l][j] && choice_allows(l, j);
            skip_ok |= bl_alive[l][j];
          end
          if (skip_ok)
            narrow_blend(l);
          if (!skip_ok && bl_amb[l] == 0)
            fail($sformatf("lane %0d: no blended tap within %0d cycles of the last pilot bin", l, BLEND_WINDOW));
          bl_state[l] = BLEND_NONE;
        end
      end else begin
        what = blk_restore[l] ? "restore (blend pending)" : "LMS update (blend pending)";
        for (int j = 0; j < bl_ncand[l]; j++)
          if (!bl_skip[l][j])
            what = $sformatf("%s, or blend %s", what, tap_text(blended[j]));
        tap_mismatch(l, k, base, tap, what);
        if (blk_restore[l])
          blk_dirty[l] = 1;
      end
    end else if (blk_restore[l]) begin
      if (tap !== base)
        tap_mismatch(l, k, base, tap, "restore");
      restored_bin(l, k, tap);
    end else begin
      if (tap !== w_lms) begin
        // name the likely cause: taps kept across the lane reset
        if (stray_ok[l] && !stray_match[l] &&
            tap === blend_tap(w_lms, seed_tap(stray_c[l], stray_d[l], k), int'(t.cfg.beta))) begin
          stray_match[l] = 1;
          fail($sformatf("lane %0d bin %0d: tap is a blend with the model of sweep %0d, sent to a lane outside the active set",
                         l, k, stray_record[l]));
        end
        if (tap === lms_tap(prior_work[l][k], t.x, t.e, int'(t.cfg.mu)) && !prior_match[l]) begin
          prior_match[l] = 1;
          fail($sformatf("lane %0d bin %0d: tap is the LMS update of the taps from before the lane reset", l, k));
        end
        lms_errors[l]++;
        tap_mismatch(l, k, w_lms, tap, "LMS update");
      end
    end

    if (loop_on && tap === loop_seed && t.block < 32)
      seed_taps[l][t.block]++;
    work[l][k] = $isunknown(tap) ? w_lms : tap;
    blk_energy[l] += int'(error_term(t.e));
    if (k == 63)
      finish_block(l, t.cfg);
  endfunction

  // Lanes 4 to 7 through an isolation. The clamps close at a cycle that the
  // ports do not show, but before pm_iso_ack rises, so tap_data is held to 0
  // from the first sample of pm_iso_ack at 1. A stray tap_valid or tap_first
  // is judged only when the clamps open, because an owed tap after it would
  // make it fall before the last tap.
  function automatic void watch_isolation(int l, bit ready);
    logic [127:0] data;
    data = tap_data[128 * l +: 128];
    if (!rst_dsp_n) begin
      iso_watch[l] = 0;
      return;
    end

    // open the window at the request
    if (!iso_watch[l]) begin
      if (!pm_iso_req)
        return;
      iso_watch[l] = 1;
      iso_clamped[l] = 0;
      iso_data_flagged[l] = 0;
      late_at[l] = -1;
    end

    // close it when the bring-up opens the clamps
    if (!pm_iso_req && ready) begin
      iso_watch[l] = 0;
      iso_windows++;
      if (late_at[l] >= 0) begin
        hold_faults++;
        fail($sformatf("lane %0d: %s at cycle %0d, after its last tap", l, late_text[l], late_at[l]));
      end
      return;
    end

    // note the first stray since the last owed tap
    if (tap_valid[l] && taps_due(l)) begin
      late_at[l] = -1;
    end else if ((tap_valid[l] || tap_first[l]) && late_at[l] < 0) begin
      late_at[l] = cyc;
      late_text[l] = $sformatf("tap_valid %0b tap_first %0b", tap_valid[l], tap_first[l]);
    end

    // hold tap_data to 0 once the clamps are known closed
    if (pm_iso_req && pm_iso_ack === 1'b1)
      iso_clamped[l] = 1;
    if (iso_clamped[l])
      iso_clamped_cycles++;
    if (iso_clamped[l] && data != 0 && !iso_data_flagged[l]) begin
      iso_data_flagged[l] = 1;
      hold_faults++;
      fail($sformatf("lane %0d: tap_data %s with the clamps closed", l, tap_text(data)));
    end
  endfunction

  // a lane still owes the tap of a bin it took
  function automatic bit taps_due(int l);
    foreach (expect_q[l][i])
      if (!expect_q[l][i].drop)
        return 1;
    return 0;
  endfunction

  // Error of one bin in the closed loop: +-1 per component while the bin's
  // last tap lies within 300 LSB of the tap that the channel needs, +-200
  // otherwise and in the forced block
  function automatic logic [39:0] loop_error(int l, int k, int block);
    logic [127:0] need;
    logic [39:0] e;
    longint distance;
    int amplitude;
    need = block >= loop_seed_block ? loop_seed : loop_swept;
    amplitude = block == loop_forced_block ? 200 : 1;
    for (int v = 0; v < 8; v++) begin
      distance = magnitude(tap_part(work[l][k], v) - tap_part(need, v));
      if (distance > 300)
        amplitude = 200;
    end
    for (int i = 0; i < 4; i++)
      e[39 - 10 * i -: 10] = 10'(rnd(0, 1) ? amplitude : -amplitude);
    return e;
  endfunction

  // Pool reference

  function automatic int timeout_cycles();
    return int'(pool_timeout(timeout_reg));
  endfunction

  function automatic logic [7:0] active_lanes();
    logic [7:0] lanes;
    lanes = '0;
    for (int l = 0; l < 8; l++)
      lanes[l] = lane_mode[l] == MODE_ACTIVE;
    return lanes;
  endfunction

  function automatic bit leaving(int l, longint at);
    return l >= 4 && at >= leave_at[l] - 10 && at <= leave_at[l] + 60;
  endfunction

  function automatic void take_report(report_t r);
    int l;
    bit sure;
    l = r.lane;
    sure = 1;

    // lanes on their way out may or may not count
    if (lane_mode[l] == MODE_ISOLATED) begin
      if (!leaving(l, r.due))
        return;
      sure = 0;
    end else if (leaving(l, r.due)) begin
      sure = 0;
    end
    if (lane_mode[l] == MODE_JOINING) begin
      lane_mode[l] = MODE_ACTIVE;
      $display("cycle %0d: lane %0d joins the active set", cyc, l);
    end

    // only summaries with the current tag count
    if (!r.tags[tag_now]) begin
      $display("cycle %0d: lane %0d summary with a stale tag is dropped", cyc, l);
      return;
    end
    if (r.tags != 4'(1 << tag_now))
      sure = 0;

    // a report near the timeout may fall on either side of the sweep
    if (pool_open && r.due > first_report + timeout_cycles() - REPORT_MARGIN)
      sure = 0;

    if (sure)
      rep_sure[l] = 1'b1;
    else
      rep_maybe[l] = 1'b1;
    rep_sum[l] = r.summary;
    last_summary[l] = r.summary;
    if (!pool_open) begin
      pool_open = 1;
      first_report = r.due;
      earliest_pilot = r.done;
      latest_pilot = r.done;
    end
    if (r.done < earliest_pilot)
      earliest_pilot = r.done;
    if (sure && r.done > latest_pilot)
      latest_pilot = r.done;
  endfunction

  function automatic void replay_pool(equ_pool_model model);
    int choices [64];
    for (int i = 0; i < 64; i++)
      choices[i] = i < hist_count ? hist_choice[i] : 0;
    replay_with(model, choices, hist_count);
  endfunction

  function automatic void replay_with(equ_pool_model model, int choices [64], int count);
    logic [255:0] sums [8];
    logic [255:0] beats [8];
    model.reset();
    for (int i = 0; i < count; i++) begin
      for (int l = 0; l < 8; l++)
        sums[l] = hist_sum[i][l];
      void'(model.sweep(sums, hist_sure[i] | (choices[i] == 1 ? hist_maybe[i] : 8'h00), hist_alpha[i], beats));
    end
  endfunction

  function automatic void sweep_pool();
    logic [255:0] sums [8];
    logic [255:0] beats [4][8];
    logic [255:0] lane_beats [8];
    logic [255:0] dummy [8];
    bit loaded [4];
    int options;
    int record;
    int open [$];
    int choices [64];
    logic [7:0] lanes;
    logic [7:0] receivers;

    record = hist_count;
    if (record >= 64) begin
      fail("pool history full");
      return;
    end
    hist_count++;
    for (int l = 0; l < 8; l++) begin
      sums[l] = rep_sum[l];
      hist_sum[record][l] = sums[l];
    end
    hist_sure[record] = rep_sure;
    hist_maybe[record] = rep_maybe;
    hist_alpha[record] = alpha_reg;
    hist_choice[record] = rep_maybe != 0 ? -1 : 0;
    hist_start[record] = earliest_pilot;
    hist_started[record] = '0;
    hist_last_tap[record] = 0;
    $display("cycle %0d: pool sweep %0d, tag %0d, reported %b, maybe %b", cyc, record, tag_now, rep_sure, rep_maybe);

    // branch on every sweep whose reports are still uncertain, two at most
    for (int i = 0; i < hist_count; i++)
      if (hist_choice[i] < 0)
        open.push_back(i);
    while (open.size() > 2) begin
      $display("cycle %0d: pool sweep %0d taken without its uncertain reports", cyc, open[0]);
      hist_choice[open[0]] = 0;
      void'(open.pop_front());
    end
    options = 1 << open.size();
    for (int option = 0; option < options; option++) begin
      for (int i = 0; i < 64; i++)
        choices[i] = i < hist_count ? hist_choice[i] : 0;
      foreach (open[i])
        choices[open[i]] = (option >> i) & 1;
      replay_with(pool_model, choices, record);
      loaded[option] = pool_model.sweep(sums, rep_sure | (choices[record] == 1 ? rep_maybe : 8'h00),
                                        alpha_reg, lane_beats);
      for (int l = 0; l < 8; l++)
        beats[option][l] = lane_beats[l];
    end

    // tag moves on and every active lane gets its model
    tag_now = (tag_now + 1) % 4;
    lanes = active_lanes();
    receivers = '0;
    for (int l = 0; l < 8; l++) begin
      // Every lane that is up takes the new tag, joining lanes included. A
      // joining lane that has not reached its replay yet gets it from the replay.
      if (lane_mode[l] != MODE_ISOLATED && !leaving(l, cyc)) begin
        tag_next[l] = 4'(1 << tag_now);
        if (cyc - last_pstart[l] < 40)
          per_tags[l] |= 4'(1 << tag_now);
      end

      // keep the model a lane outside the active set would get, to name that fault
      if (!lanes[l] || leaving(l, cyc)) begin
        logic [15:0] stray_floor;
        stray_floor = cfg_active[l].det_floor == 0 ? 16'd1 : cfg_active[l].det_floor;
        stray_ok[l] = loaded[0] && !reseed(beats[0][l], cfg_active[l].gain, stray_floor, stray_c[l], stray_d[l]);
        stray_record[l] = record;
        stray_match[l] = 0;
        continue;
      end
      bl_ncand[l] = options;
      bl_nrecs[l] = open.size();
      foreach (open[i])
        bl_recs[l][i] = open[i];
      for (int option = 0; option < options; option++) begin
        logic [15:0] floor;
        floor = cfg_active[l].det_floor == 0 ? 16'd1 : cfg_active[l].det_floor;
        if (loaded[option])
          bl_skip[l][option] = reseed(beats[option][l], cfg_active[l].gain, floor, bl_c[l][option], bl_d[l][option]);
        else
          bl_skip[l][option] = 1;
        bl_opt[l][option] = option;
      end
      if (bl_state[l] == BLEND_RUN)
        fail($sformatf("lane %0d: model arrives during a blend, not covered by the bench", l));
      bl_state[l] = BLEND_NONE;
      for (int option = 0; option < options; option++)
        if (!bl_skip[l][option])
          bl_state[l] = BLEND_WAIT;
      if (bl_state[l] == BLEND_WAIT) begin
        bl_amb[l] = 0;
        bl_deadline[l] = earliest_pilot + BLEND_WINDOW;
        bl_record[l] = record;
        receivers[l] = 1'b1;
      end else begin
        $display("cycle %0d: lane %0d re-seed skipped (determinant below the floor)", cyc, l);
      end
    end
    hist_lanes[record] = receivers;
    last_sweep = cyc;
    sweeps++;
    pool_open = 0;
    rep_sure = '0;
    rep_maybe = '0;
  endfunction

  function automatic void pool_step();
    logic [7:0] reported;
    logic [7:0] lanes;

    // lanes that asked to leave are gone after the window
    for (int l = 4; l < 8; l++)
      if (lane_mode[l] != MODE_ISOLATED && cyc == leave_at[l] + 60)
        lane_mode[l] = MODE_ISOLATED;

    while (report_q.size() > 0 && report_q[0].due <= cyc)
      take_report(report_q.pop_front());

    if (!pool_open)
      return;
    reported = rep_sure | rep_maybe;
    lanes = active_lanes();
    for (int l = 4; l < 8; l++)
      if (leaving(l, cyc) && lane_mode[l] == MODE_ACTIVE)
        lanes[l] = !reported[l] ? 1'b1 : lanes[l];
    if ((lanes & ~reported) == 0 || cyc >= first_report + timeout_cycles() + REPORT_MARGIN)
      sweep_pool();
  endfunction

  // Per-cycle work on the falling edge

  function automatic void cycle_step();
    logic [7:0] ready;
    stim_t s;
    word_t w;
    cyc++;
    ready = bin_ready;

    if (checks_on) begin
      // reset holds the ports quiet
      if (!rst_dsp_n && cyc >= dsp_assert_at + 3) begin
        if (tap_valid != 0)
          fail($sformatf("tap_valid %b during rst_dsp_n", tap_valid));
        if (bin_ready != 0)
          fail($sformatf("bin_ready %b during rst_dsp_n", bin_ready));
        for (int l = 0; l < 8; l++)
          expect_q[l].delete();
      end
      if (!rst_dsp_n && rst_pm_n && ack_hold_check && pm_iso_ack !== ack_hold)
        fail($sformatf("pm_iso_ack changed to %b during rst_dsp_n", pm_iso_ack));
      if (rst_dsp_n && cyc < dsp_release_at + 64 && bin_ready[3:0] != 0)
        fail($sformatf("bin_ready %b within 64 cycles of the reset release", bin_ready));

      // idle lanes 4 to 7 show their north clamps, which open and close together
      if (rst_dsp_n && pm_iso_req && cyc > leave_at[4] + CLAMP_SETTLE &&
          bin_ready[7:4] != 4'h0 && bin_ready[7:4] != 4'hF)
        fail($sformatf("lanes 4 to 7 clamped apart during isolation: bin_ready %b", bin_ready[7:4]));

      // no bring-up opens the clamps sooner than its steps allow
      if (wake_armed && bin_ready[7:4] != 0) begin
        wake_armed = 0;
        if (wake_from < 0 || cyc - wake_from < BRINGUP_CYCLES)
          fail($sformatf("lanes 4 to 7 open %0d cycles into the bring-up, at least %0d expected",
                         wake_from < 0 ? -1 : cyc - wake_from, BRINGUP_CYCLES));
        else
          $display("cycle %0d: lanes 4 to 7 open %0d cycles into the bring-up", cyc, cyc - wake_from);
      end

      // clamped lanes show nothing
      if (iso_seen && (bin_ready[7:4] != 0 || tap_valid[7:4] != 0 || tap_first[7:4] != 0 ||
                       tap_data[1023:512] != 0))
        fail($sformatf("lanes 4 to 7 not clamped: ready %b valid %b", bin_ready[7:4], tap_valid[7:4]));

      if (hold_check_on)
        for (int l = 4; l < 8; l++)
          watch_isolation(l, ready[l]);

      for (int l = 0; l < 8; l++) begin
        if (rst_dsp_n && cyc + 1 >= drain_from[l] && cyc + 1 <= drain_to[l] && ready[l])
          fail($sformatf("lane %0d: bin_ready during the drain", l));
        if (tap_valid[l] && (rst_dsp_n || cyc < dsp_assert_at + 3))
          observe_tap(l, tap_data[128 * l +: 128], tap_first[l]);
        // every bin taken gives its tap, through an isolation request too
        while (rst_dsp_n && expect_q[l].size() > 0 && !expect_q[l][0].drop &&
               cyc > expect_q[l][0].accepted + TAP_CYCLES + (expect_q[l][0].held ? HELD_TAP_SLACK : 0)) begin
          lane_errors[l]++;
          fail($sformatf("lane %0d bin %0d: no tap", l, expect_q[l][0].bin));
          void'(expect_q[l].pop_front());
        end
        while (expect_q[l].size() > 0 && expect_q[l][0].drop && tap_valid[l] == 0 &&
               expect_q[l].size() == 1) begin
          drop_block(l);
          void'(expect_q[l].pop_front());
        end
      end
    end

    pool_step();
    while (request_q.size() > 0)
      serve_request(request_q.pop_front());

    // offer the next bin of every lane
    for (int l = 0; l < 8; l++) begin
      bin_valid[l] <= 1'b0;
      if (stim_q[l].size() == 0)
        continue;
      if (!head_armed[l]) begin
        gap_left[l] = stim_q[l][0].gap;
        head_armed[l] = 1;
      end
      if (gap_left[l] > 0) begin
        gap_left[l]--;
        continue;
      end
      s = stim_q[l][0];
      if (loop_on)
        s.e = loop_error(l, s.first ? 0 : in_count[l], s.first ? blocks_begun[l] + 1 : blocks_begun[l]);
      bin_valid[l] <= 1'b1;
      bin_first[l] <= s.first;
      bin_pilot[l] <= s.pilot;
      bin_pstart[l] <= s.pstart;
      bin_x[40 * l +: 40] <= s.x;
      bin_e[40 * l +: 40] <= s.e;
      if (ready[l] === 1'b1 && rst_dsp_n && checks_on) begin
        accept(l, s, cyc + 1);
        void'(stim_q[l].pop_front());
        head_armed[l] = 0;
      end
    end

    // send the next control word
    ctl_valid <= 1'b0;
    ctl_sop <= 1'b0;
    ctl_eop <= 1'b0;
    if (ctl_q.size() > 0) begin
      w = ctl_q.pop_front();
      ctl_valid <= w.valid;
      ctl_sop <= w.sop;
      ctl_eop <= w.eop;
      ctl_data <= w.data;
      decode_word(w, rst_dsp_n ? cyc + 1 : -1);
    end
  endfunction

  always @(negedge clk_dsp) begin
    cycle_step();
    ->tick;
  end

  // Power handshake checks on clk_pm

  int pm_reset_cycles = 0;

  // count clk_pm edges from a lowered request until the code reaches up
  always @(posedge clk_pm) begin
    if (wake_armed && wake_from < 0) begin
      wake_edges++;
      if (wake_edges == 3)
        wake_from = cyc;
    end
  end

  always @(negedge clk_pm) begin
    if (!rst_pm_n) begin
      pm_reset_cycles++;
      if (pm_reset_cycles >= 2) begin
        pm_checks_on = 1;
        if (pm_iso_ack !== 1'b0)
          fail("pm_iso_ack is not 0 during rst_pm_n");
      end
    end else begin
      pm_reset_cycles = 0;
    end
    if (pm_checks_on) begin
      pm_low_count = pm_iso_req ? 0 : pm_low_count + 1;
      if ($isunknown(pm_iso_ack))
        fail("pm_iso_ack unknown");
      if (pm_iso_ack === 1'b1 && !ack_prev) begin
        ack_rises++;
        if (pm_low_count >= 3)
          fail("pm_iso_ack rises without a request");
      end
      if (pm_iso_ack === 1'b1 && pm_iso_req)
        iso_seen = 1;
      if (!pm_iso_req)
        iso_seen = 0;
      ack_prev = pm_iso_ack === 1'b1;
    end
  end

  // Waiting

  task automatic wait_cycles(int n);
    repeat (n) @(tick);
  endtask

  task automatic wait_pm(int n);
    repeat (n) @(posedge clk_pm);
    @(tick);
  endtask

  function automatic bit lanes_idle(logic [7:0] lanes);
    if (request_q.size() > 0)
      return 0;
    for (int l = 0; l < 8; l++)
      if (lanes[l] && (stim_q[l].size() > 0 || expect_q[l].size() > 0))
        return 0;
    return 1;
  endfunction

  task automatic wait_idle(logic [7:0] lanes, int limit);
    int waited;
    waited = 0;
    while (!lanes_idle(lanes)) begin
      @(tick);
      waited++;
      if (waited > limit) begin
        fail($sformatf("lanes %b still busy after %0d cycles", lanes, limit));
        for (int l = 0; l < 8; l++)
          if (lanes[l])
            stim_q[l].delete();
        return;
      end
    end
  endtask

  task automatic wait_ready(logic [7:0] lanes, int limit, string what);
    int waited;
    waited = 0;
    while ((bin_ready & lanes) != lanes) begin
      @(tick);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: bin_ready %b not up within %0d cycles", what, bin_ready, limit));
        return;
      end
    end
    $display("cycle %0d: %s, lanes %b ready after %0d cycles", cyc, what, lanes, waited);
  endtask

  // the handshake bound: 400 clk_dsp cycles plus 8 clk_pm cycles and one for sampling
  function automatic int ack_limit();
    return 400 + int'(90.0 / period_ns);
  endfunction

  task automatic wait_ack(bit level, string what);
    int waited;
    waited = 0;
    while (pm_iso_ack !== level) begin
      @(tick);
      waited++;
      if (waited > ack_limit()) begin
        fail($sformatf("%s: pm_iso_ack not %0b within %0d cycles", what, level, ack_limit()));
        return;
      end
    end
    $display("cycle %0d: %s, pm_iso_ack %0b after %0d cycles", cyc, what, level, waited);
  endtask

  // Control packets

  function automatic void push_word(logic [31:0] data, bit sop, bit eop);
    word_t w;
    w.valid = 1;
    w.sop = sop;
    w.eop = eop;
    w.data = data;
    ctl_q.push_back(w);
  endfunction

  function automatic void push_idle(int n);
    word_t w;
    w = '0;
    w.data = 32'hDEAD_BEEF;
    repeat (n) ctl_q.push_back(w);
  endfunction

  // a configuration packet, with optional damage: bad check, stray count or early end
  function automatic void push_packet(logic [7:0] kind, logic [31:0] writes [$], int count,
                                      bit bad_check, int cut, bit gaps);
    logic [31:0] header;
    logic [31:0] parity;
    int words;
    header = {kind, 8'(count), 16'h5A5A};
    parity = header;
    push_word(header, 1, 0);
    words = 0;
    foreach (writes[i]) begin
      if (cut >= 0 && words == cut)
        return;
      if (gaps && rnd(0, 2) == 0)
        push_idle(rnd(1, 3));
      push_word(writes[i], 0, 0);
      parity ^= writes[i];
      words++;
    end
    if (cut >= 0 && words == cut)
      return;
    push_word(bad_check ? parity ^ 32'h0000_0100 : parity, 0, 1);
  endfunction

  function automatic void configure(logic [31:0] writes [$]);
    push_packet(PKT_CONFIG, writes, writes.size(), 0, -1, 0);
  endfunction

  function automatic logic [31:0] reg_word(logic [7:0] address, logic [23:0] value);
    return {address, value};
  endfunction

  task automatic wait_ctl();
    while (ctl_q.size() > 0)
      @(tick);
  endtask

  // Stimulus

  function automatic logic [127:0] channel_tap(int l, int k);
    logic [127:0] h;
    real position;
    real value;
    h = '0;
    position = (64.0 * l + k - 255.5) / 256.0;
    for (int v = 0; v < 8; v++) begin
      value = ch_h0[v] + ch_tilt[v] * position + ch_ramp[v] * (k - 31.5);
      set_tap_part(h, v, longint'($rtoi(value + (value >= 0 ? 0.5 : -0.5))));
    end
    return h;
  endfunction

  function automatic logic [39:0] random_bin(int amplitude);
    logic [39:0] b;
    for (int i = 0; i < 4; i++)
      b[39 - 10 * i -: 10] = 10'(rnd(-amplitude, amplitude));
    return b;
  endfunction

  function automatic logic [39:0] add_noise(logic [39:0] x, int noise);
    logic [39:0] b;
    int v;
    for (int i = 0; i < 4; i++) begin
      v = int'($signed(x[39 - 10 * i -: 10])) + rnd(-noise, noise);
      v = v > 511 ? 511 : (v < -512 ? -512 : v);
      b[39 - 10 * i -: 10] = 10'(v);
    end
    return b;
  endfunction

  int stall_percent = 0;
  int e_amplitude = 6;
  // mark bin 0 of every block without bin_pilot with bin_pstart
  bit lone_pstart = 0;
  // data blocks with a large error, counted from the first, -1 being the last pilot block
  int high_error_blocks [$];

  // one block: pilot blocks follow the channel, data blocks are random
  function automatic void gen_block(int l, bit pilot, bit pstart, int block, logic [15:0] lfsr_a,
                                    logic [15:0] lfsr_b, int first_gap, int e_max);
    stim_t s;
    for (int k = 0; k < block_bins; k++) begin
      s = '0;
      s.first = k == 0;
      s.pilot = k == 0 ? pilot : 1'(rnd(0, 1));
      s.pstart = k == 0 ? pstart : 1'(rnd(0, 1));
      if (pilot)
        s.x = add_noise(channel_bin(channel_tap(l, k), lfsr_a, lfsr_b, block % 2 == 1), ch_noise);
      else
        s.x = random_bin(300);
      s.e = e_max > 0 ? random_bin(e_max) : '0;
      s.gap = k == 0 ? first_gap : 0;
      if (stall_percent > 0 && rnd(1, 100) <= stall_percent)
        s.gap += rnd(1, 3);
      stim_q[l].push_back(s);
    end
  endfunction

  function automatic cfg_t next_cfg(int l);
    return armed[l] ? top_shadow : cfg_active[l];
  endfunction

  // pilot blocks with the lane's next seeds, then data blocks
  function automatic void gen_blocks(int l, int pilot_count, int data_count, int first_gap,
                                     bit pilots_flagged, bit pstart_flagged);
    cfg_t c;
    logic [15:0] lfsr_a;
    logic [15:0] lfsr_b;
    int e_max;
    bit pilot;
    c = next_cfg(l);
    lfsr_a = c.seed_a;
    lfsr_b = c.seed_b;
    for (int b = 0; b < pilot_count + data_count; b++) begin
      pilot = b < pilot_count;
      e_max = e_amplitude;
      foreach (high_error_blocks[i])
        if (high_error_blocks[i] == b - pilot_count)
          e_max = 200;
      gen_block(l, pilot && pilots_flagged,
                pilot && pilots_flagged ? pstart_flagged && b == 0 : lone_pstart, b,
                lfsr_a, lfsr_b, b == 0 ? first_gap : 0, e_max);
      if (pilot && b % 2 == 1) begin
        lfsr_a = lfsr_step(lfsr_step(lfsr_a));
        lfsr_b = lfsr_step(lfsr_step(lfsr_b));
      end
    end
  endfunction

  // replace bins from at_bin of a block with a new block started by an early bin_first,
  // whose errors reach e_max when it is not 0
  function automatic void cut_block(int l, int index, int at_bin, int e_max);
    stim_t s;
    for (int k = at_bin; k < block_bins; k++)
      stim_q[l].delete(index);
    for (int k = 63; k >= 0; k--) begin
      s = '0;
      s.first = k == 0;
      s.x = random_bin(300);
      s.e = random_bin(e_max > 0 ? e_max : e_amplitude);
      s.gap = k == 1 ? 1 : 0;
      stim_q[l].insert(index, s);
    end
  endfunction

  // put stray bins without bin_first in front of a block, or take its bin_first away
  function automatic void stray_bins(int l, int index, int count, bit drop_first);
    stim_t s;
    if (drop_first) begin
      s = stim_q[l][index];
      s.first = 0;
      stim_q[l][index] = s;
    end
    for (int i = 0; i < count; i++) begin
      s = '0;
      s.x = random_bin(300);
      s.e = random_bin(e_amplitude);
      stim_q[l].insert(index, s);
    end
  endfunction

  // generate queued requests in one place
  function automatic void serve_request(request_t r);
    int base;
    int index;
    int p;
    stim_t s;
    base = stim_q[r.lane].size();
    p = int'(pilot_blocks(next_cfg(r.lane).pilot_blocks));
    case (r.kind)
      REQ_PERIOD: gen_blocks(r.lane, p, r.data_blocks, r.first_gap, r.with_pilots, 1);
      REQ_PILOT_BLOCK: gen_blocks(r.lane, r.data_blocks, 0, r.first_gap, 1, 0);
      default: gen_blocks(r.lane, 0, r.data_blocks, r.first_gap, 0, 0);
    endcase
    index = base + 64 * r.edit_block + r.edit_bin;
    case (r.edit)
      EDIT_CUT: cut_block(r.lane, index, r.edit_bin, r.edit_value);
      EDIT_STRAY: stray_bins(r.lane, index, r.edit_value, 0);
      EDIT_MISSING: stray_bins(r.lane, index, 0, 1);
      EDIT_GAP: begin
        s = stim_q[r.lane][index];
        s.gap = r.edit_value;
        stim_q[r.lane][index] = s;
      end
      EDIT_NO_PILOT: begin
        s = stim_q[r.lane][index];
        s.pilot = 0;
        s.pstart = 0;
        stim_q[r.lane][index] = s;
      end
      EDIT_LONE_PSTART: begin
        s = stim_q[r.lane][index];
        s.pilot = 0;
        s.pstart = 1;
        stim_q[r.lane][index] = s;
      end
      default: ;
    endcase
  endfunction

  function automatic void push_request(int l, int kind, int blocks, int first_gap, bit with_pilots);
    request_t r;
    r = '0;
    r.lane = l;
    r.kind = kind;
    r.data_blocks = blocks;
    r.first_gap = first_gap;
    r.with_pilots = with_pilots;
    request_q.push_back(r);
  endfunction

  function automatic void push_period(int l, int data_blocks, int first_gap, bit with_pilots);
    push_request(l, REQ_PERIOD, data_blocks, first_gap, with_pilots);
  endfunction

  // change the last request of a lane: cut, stray bins, missing start or a gap
  function automatic void edit_last(int l, int edit, int block, int bin, int value);
    for (int i = request_q.size() - 1; i >= 0; i--)
      if (request_q[i].lane == l) begin
        request_q[i].edit = edit;
        request_q[i].edit_block = block;
        request_q[i].edit_bin = bin;
        request_q[i].edit_value = value;
        return;
      end
    fail("bench: no request to edit");
  endfunction

  // all lanes in the mask run one period, higher lanes a few cycles ahead
  task automatic run_period(logic [7:0] lanes, int data_blocks);
    for (int l = 0; l < 8; l++)
      if (lanes[l])
        push_period(l, data_blocks, 4 * (7 - l), 1);
    wait_idle(lanes, 40000);
  endtask

  // Resets

  task automatic dsp_reset(bit with_pm);
    int dsp_edges;
    int pm_edges;
    $display("cycle %0d: rst_dsp_n%s asserted", cyc, with_pm ? " and rst_pm_n" : "");
    ack_hold = pm_iso_ack;
    ack_hold_check = !with_pm;
    rst_dsp_n = 1'b0;
    if (with_pm)
      rst_pm_n = 1'b0;
    dsp_assert_at = cyc;
    for (int l = 0; l < 8; l++)
      stim_q[l].delete();
    ctl_q.delete();

    // The clamps close at once: lanes 4 to 7 show neither bin_ready nor
    // tap_valid a quarter cycle later, before any clock edge.
    #(period_ns / 4.0);
    if ((bin_ready[7:4] | tap_valid[7:4]) !== 4'h0)
      fail($sformatf("rst_dsp_n: lanes 4 to 7 not clamped at once (bin_ready %b, tap_valid %b)",
                     bin_ready[7:4], tap_valid[7:4]));

    // hold for the minimum: 16 clk_dsp and 4 clk_pm cycles, 16 clk_pm with rst_pm_n
    dsp_edges = 0;
    pm_edges = 0;
    fork
      begin
        while (dsp_edges < 16 || pm_edges < (with_pm ? 16 : 4)) begin
          @(tick);
          dsp_edges++;
        end
      end
      begin
        while (dsp_edges < 16 || pm_edges < (with_pm ? 16 : 4)) begin
          @(posedge clk_pm);
          pm_edges++;
        end
      end
    join_any
    disable fork;
    while (dsp_edges < 16 || pm_edges < (with_pm ? 16 : 4))
      @(tick);
    release_dsp_reset(with_pm);
  endtask

  function automatic void release_dsp_reset(bit with_pm);
    rst_dsp_n = 1'b1;
    if (with_pm)
      rst_pm_n = 1'b1;
    dsp_release_at = cyc;
    ctl_open_at = cyc + 7;
    dec_in_packet = 0;
    pool_reset();
    for (int l = 0; l < 8; l++) begin
      lane_reset(l);
      if (l < 4)
        lane_mode[l] = MODE_ACTIVE;
      else
        lane_mode[l] = pm_iso_req ? MODE_ISOLATED : MODE_JOINING;
      // the replay is done before the clamps open
      if (l >= 4 && !pm_iso_req) begin
        armed[l] = 1;
        armed_at[l] = cyc - APPLY_MARGIN;
      end
      leave_at[l] = -1000;
    end
    replay_pool(pool_model);
    $display("cycle %0d: reset released", cyc);
  endfunction

  task automatic pm_reset();
    $display("cycle %0d: rst_pm_n asserted", cyc);
    @(negedge clk_pm);
    rst_pm_n = 1'b0;
    repeat (16) @(posedge clk_pm);
    @(negedge clk_pm);
    rst_pm_n = 1'b1;
    @(tick);
    $display("cycle %0d: rst_pm_n released", cyc);
  endtask

  // Power

  // lanes 4 to 7 stop their traffic at the request
  task automatic power_down(bit keep_bins = 0);
    $display("cycle %0d: pm_iso_req raised%s", cyc, keep_bins ? " with lanes 4 to 7 streaming" : "");
    pm_iso_req = 1'b1;
    wake_armed = 0;
    for (int l = 4; l < 8; l++) begin
      leave_at[l] = cyc;
      if (!keep_bins) begin
        stim_q[l].delete();
        head_armed[l] = 0;
      end
    end
  endtask

  // offer one block to each clamped lane, to be taken once the clamps open
  function automatic void hold_at_clamp();
    for (int l = 4; l < 8; l++)
      push_request(l, REQ_DATA_BLOCK, 1, 0, 0);
  endfunction

  task automatic power_up();
    $display("cycle %0d: pm_iso_req lowered", cyc);

    // time the bring-up when the code stands at down with the lanes isolated
    wake_armed = pm_iso_ack === 1'b1;
    wake_edges = 0;
    wake_from = -1;
    pm_iso_req = 1'b0;
    for (int l = 4; l < 8; l++) begin
      lane_reset(l);
      lane_mode[l] = MODE_JOINING;
      armed[l] = 1;
      armed_at[l] = cyc - APPLY_MARGIN;
      tag_next[l] = 4'b0001 | 4'(1 << tag_now);
    end
  endtask

  // Channel checks

  function automatic void set_channel(bit tilted, int noise);
    // non-unitary: unequal rows and columns, complex coupling
    real base [8];
    base = '{114.0, 18.0, 27.0, -15.0, -21.0, 12.0, 72.0, -9.0};
    for (int v = 0; v < 8; v++) begin
      ch_h0[v] = base[v];
      ch_tilt[v] = tilted ? base[v] * (v % 2 == 0 ? 0.25 : -0.2) : 0.0;
      ch_ramp[v] = 0.0;
    end
    ch_noise = noise;
  endfunction

  // flat channel with exact integer entries and no noise
  function automatic void set_flat_channel(real entries [8]);
    for (int v = 0; v < 8; v++) begin
      ch_h0[v] = entries[v];
      ch_tilt[v] = 0.0;
      ch_ramp[v] = 0.0;
    end
    ch_noise = 0;
  endfunction

  // largest |W H - g I| over the four entries, relative to g
  function automatic real inverse_error(int l, int k, logic [127:0] w, real g);
    real position;
    real w_re [2][2];
    real w_im [2][2];
    real h_re [2][2];
    real h_im [2][2];
    real p_re;
    real p_im;
    real worst;
    position = (64.0 * l + k - 255.5) / 256.0;
    for (int i = 0; i < 2; i++)
      for (int j = 0; j < 2; j++) begin
        w_re[i][j] = real'(tap_part(w, 4 * i + 2 * j)) / 4096.0;
        w_im[i][j] = real'(tap_part(w, 4 * i + 2 * j + 1)) / 4096.0;
        h_re[i][j] = ch_h0[4 * i + 2 * j] + ch_tilt[4 * i + 2 * j] * position;
        h_im[i][j] = ch_h0[4 * i + 2 * j + 1] + ch_tilt[4 * i + 2 * j + 1] * position;
      end
    worst = 0.0;
    for (int i = 0; i < 2; i++)
      for (int j = 0; j < 2; j++) begin
        p_re = 0.0;
        p_im = 0.0;
        for (int m = 0; m < 2; m++) begin
          p_re += w_re[i][m] * h_re[m][j] - w_im[i][m] * h_im[m][j];
          p_im += w_re[i][m] * h_im[m][j] + w_im[i][m] * h_re[m][j];
        end
        if (i == j)
          p_re -= g;
        if (p_re < 0.0)
          p_re = -p_re;
        if (p_im < 0.0)
          p_im = -p_im;
        if (p_re / g > worst)
          worst = p_re / g;
        if (p_im / g > worst)
          worst = p_im / g;
      end
    return worst;
  endfunction

  function automatic real lane_inverse_error(int l, real g);
    real worst;
    real e;
    worst = 0.0;
    for (int k = 0; k < block_bins; k++) begin
      e = inverse_error(l, k, work[l][k], g);
      if (e > worst)
        worst = e;
    end
    return worst;
  endfunction

  // Blend and restore counts

  int blend_mark [8];
  int restore_mark [8];

  function automatic void mark_lanes();
    for (int l = 0; l < 8; l++) begin
      blend_mark[l] = blends_seen[l];
      restore_mark[l] = restore_blocks[l];
    end
  endfunction

  function automatic logic [7:0] lanes_blended();
    logic [7:0] lanes;
    for (int l = 0; l < 8; l++)
      lanes[l] = blends_seen[l] > blend_mark[l];
    return lanes;
  endfunction

  function automatic int fewest_restores();
    int fewest;
    fewest = 1000;
    for (int l = 0; l < 8; l++)
      if (restore_blocks[l] - restore_mark[l] < fewest)
        fewest = restore_blocks[l] - restore_mark[l];
    return fewest;
  endfunction

  // Figures

  longint rate_mark [8];
  longint rate_first [8];

  function automatic void mark_rate(int l);
    rate_mark[l] = accepted_bins[l];
    rate_first[l] = -1;
  endfunction

  // cycles per 64 bins since the mark
  function automatic longint block_rate(int l);
    longint bin_total;
    bin_total = accepted_bins[l] - rate_mark[l];
    if (bin_total <= 0 || rate_first[l] < 0)
      return 0;
    return ((last_accept[l] - rate_first[l] + 1) * 64 + bin_total / 2) / bin_total;
  endfunction

  // Start of every run

  task automatic power_on(bit start_isolated);
    pm_iso_req = start_isolated;
    rst_dsp_n = 1'b0;
    rst_pm_n = 1'b0;
    for (int l = 0; l < 8; l++)
      lane_mode[l] = MODE_ISOLATED;
    repeat (20) @(posedge clk_pm);
    checks_on = 1;
    dsp_assert_at = cyc;
    release_dsp_reset(1);
    wait_ready(8'h0F, 200, "lanes 0 to 3 after reset");
    if (!start_isolated)
      wait_ready(8'hFF, ack_limit(), "lanes 4 to 7 after reset");
    else
      wait_ack(1, "start in 400G");
  endtask

  // Runs

  task automatic test_workload();
    set_channel(1, 2);
    power_on(0);
    configure('{reg_word(8'h00, 7), reg_word(8'h02, 4), reg_word(8'h07, 18'h3FFFF)});
    wait_ctl();
    wait_cycles(APPLY_MARGIN + 20);

    for (int period = 0; period < 6; period++) begin
      mark_rate(0);
      run_period(8'hFF, 6);
      $display("cycle %0d: workload period %0d done, %0d sweeps", cyc, period, sweeps);
    end
    wait_cycles(40);

    // sustained rate of lane 0 over its last period
    $display("FIGURE block_cycles %0d", block_rate(0));
    $display("FIGURE loop_cycles %0d", loop_max);
    for (int l = 0; l < 8; l++)
      check(blends_seen[l] >= 4, $sformatf("workload_blends_lane%0d", l), $sformatf("%0d blends", blends_seen[l]));
  endtask


  // 400G: lanes 4 to 7 powered down, then up with the same configuration
  task automatic test_power_400g();
    logic [127:0] centre_800 [4];
    real worst;
    real d;
    set_channel(1, 2);
    power_on(0);
    configure('{reg_word(8'h00, 6), reg_word(8'h01, 1), reg_word(8'h05, 16'h0140),
                reg_word(8'h06, 32), reg_word(8'h03, 16'h1234), reg_word(8'h04, 16'h4321)});
    wait_ctl();
    wait_cycles(APPLY_MARGIN + 20);
    for (int period = 0; period < 3; period++)
      run_period(8'hFF, 6);
    for (int l = 0; l < 4; l++)
      centre_800[l] = last_centre[l];

    // power down between periods
    power_down();
    wait_ack(1, "power down");
    hold_at_clamp();
    configure('{reg_word(8'h01, 3)});
    wait_ctl();
    wait_cycles(APPLY_MARGIN + 20);

    loop_max = 0;
    for (int period = 0; period < 3; period++) begin
      mark_rate(0);
      run_period(8'h0F, 6);
    end
    $display("FIGURE block_cycles_400g %0d", block_rate(0));
    $display("FIGURE loop_cycles_400g %0d", loop_max);

    // the pooled model of lanes 0 to 3 keeps each lane's centre
    worst = 0.0;
    for (int l = 0; l < 4; l++)
      for (int v = 0; v < 8; v++) begin
        d = real'(tap_part(last_centre[l], v) - tap_part(centre_800[l], v));
        d = d < 0.0 ? -d : d;
        d = d / 60.0;
        if (d > worst)
          worst = d;
      end
    check(worst < 0.06, "centres_400g", $sformatf("largest centre tap change %0.3f of 60 LSB", worst));

    // power up: the held block goes in once, then periods with the old configuration
    for (int l = 4; l < 8; l++)
      lane_errors[l] = 0;
    power_up();
    wait_ack(0, "power up");
    wait_ready(8'hF0, ack_limit(), "lanes 4 to 7 after power-up");
    for (int period = 0; period < 3; period++)
      run_period(8'hFF, 6);
    check(lane_errors[4] + lane_errors[5] + lane_errors[6] + lane_errors[7] == 0 &&
          accepted_bins[4] > 0, "clamp_valid_once", "held bins taken once, taps in order");
    check(cfg_active[4].mu == 6 && cfg_active[7].gain == 16'h0140 && cfg_active[5].beta == 3 &&
          blends_seen[4] > 0 && lane_errors[4] + lane_errors[5] + lane_errors[6] + lane_errors[7] == 0,
          "cfg_survives_power", "lanes 4 to 7 match the model with MU_SHIFT 6, BETA_SHIFT 3, GAIN 0x140");
  endtask

  // Resets alone and together, in traffic, from a random start
  task automatic test_resets();
    int mark;
    set_channel(1, 2);
    power_on(0);
    run_period(8'hFF, 5);

    // rst_dsp_n alone, a packet and a bin in the first cycle after it
    for (int l = 0; l < 8; l++)
      push_period(l, 5, 0, 1);
    wait_cycles(300);
    dsp_reset(0);
    configure('{reg_word(8'h00, 3)});
    for (int l = 0; l < 8; l++)
      push_period(l, 5, 0, 1);
    wait_ready(8'h0F, 120, "lanes 0 to 3 after rst_dsp_n");
    wait_ready(8'hF0, ack_limit(), "lanes 4 to 7 after rst_dsp_n");
    check((bin_ready & 8'hF0) == 8'hF0, "dsp_reset_800g", "lanes 4 to 7 back after rst_dsp_n in 800G");
    wait_idle(8'hFF, 8000);
    run_period(8'hFF, 5);
    check(cfg_active[0].mu == RST_MU_SHIFT && lms_errors[0] + lms_errors[1] + lms_errors[2] + lms_errors[3] == 0,
          "reset_first_cycle_packet",
          "packet in the first cycle after rst_dsp_n dropped");

    // rst_pm_n alone in 800G traffic
    for (int l = 0; l < 8; l++)
      push_period(l, 5, 0, 1);
    wait_cycles(200);
    pm_reset();
    wait_idle(8'hFF, 8000);
    check(pm_iso_ack === 1'b0, "pm_reset_800g", "pm_iso_ack stays 0");

    // rst_pm_n alone and rst_dsp_n alone in 400G
    power_down();
    wait_ack(1, "power down");
    for (int l = 0; l < 4; l++)
      push_period(l, 5, 0, 1);
    wait_cycles(200);
    pm_reset();
    wait_pm(10);
    check(pm_iso_ack === 1'b1, "pm_reset_400g", "pm_iso_ack back within 8 clk_pm cycles");
    wait_idle(8'h0F, 8000);
    for (int l = 0; l < 4; l++)
      push_period(l, 5, 0, 1);
    wait_cycles(150);
    dsp_reset(0);
    for (int l = 0; l < 4; l++)
      push_period(l, 5, 0, 1);
    wait_ready(8'h0F, 120, "lanes 0 to 3 after rst_dsp_n in 400G");
    wait_idle(8'h0F, 8000);
    check(pm_iso_ack === 1'b1, "dsp_reset_400g", "lanes 4 to 7 stay isolated");
    power_up();
    wait_ack(0, "power up");
    wait_ready(8'hF0, ack_limit(), "lanes 4 to 7 after power-up");
    wait_idle(8'hFF, 8000);

    // both resets together
    for (int l = 0; l < 8; l++)
      push_period(l, 5, 0, 1);
    wait_cycles(250);
    dsp_reset(1);
    configure('{reg_word(8'h00, 4)});
    for (int l = 0; l < 8; l++)
      push_period(l, 5, 0, 1);
    // each group comes up on its own; lanes 0 to 3 may be busy with their
    // blocks when lanes 4 to 7 open
    wait_ready(8'h0F, ack_limit() + 200, "lanes 0 to 3 after both resets");
    wait_ready(8'hF0, ack_limit() + 200, "lanes 4 to 7 after both resets");
    wait_idle(8'hFF, 8000);
    mark = errors;
    run_period(8'hFF, 5);
    check(errors == mark, "both_resets", "traffic after both resets");
  endtask

  // rst_pm_n in each clk_pm cycle of a handshake transfer
  task automatic test_pm_handshake();
    int mark;
    set_channel(1, 2);
    power_on(0);
    run_period(8'hFF, 5);
    mark = errors;
    for (int step = 0; step < 12; step++) begin
      $display("cycle %0d: handshake step %0d", cyc, step);
      for (int l = 0; l < 4; l++)
        push_request(l, REQ_DATA_BLOCK, 1, 0, 0);
      power_down();
      wait_pm(step);
      pm_reset();
      wait_ack(1, "isolated after rst_pm_n");
      hold_at_clamp();
      wait_cycles(30);
      power_up();
      wait_pm(step);
      pm_reset();
      wait_ack(0, "brought up after rst_pm_n");
      wait_ready(8'hF0, ack_limit(), "lanes 4 to 7 after rst_pm_n");
      wait_idle(8'hFF, 4000);
    end
    check(errors == mark && ack_rises >= 12, "pm_reset_handshake",
          $sformatf("12 steps each way, %0d ack rises, clamps held while requested", ack_rises));
    run_period(8'hFF, 5);
  endtask

  // Power transitions at awkward moments
  task automatic test_power_awkward();
    longint baseline;
    longint loop_rejoin;
    int mark;
    set_channel(1, 2);
    power_on(0);
    configure('{reg_word(8'h81, 0)});
    wait_ctl();
    wait_cycles(APPLY_MARGIN + 20);
    for (int period = 0; period < 2; period++)
      run_period(8'hFF, 6);
    baseline = loop_last;

    // request while the summaries of lanes 4 to 7 are on their way
    mark = periods_done[7];
    for (int l = 0; l < 8; l++)
      push_period(l, 6, 4 * (7 - l), 1);
    while (periods_done[7] == mark)
      @(tick);
    wait_cycles(6);
    power_down();
    wait_ack(1, "power down mid-summary");
    hold_at_clamp();
    wait_idle(8'h0F, 8000);

    // request toggled during the bring-up, early and in the replay
    power_up();
    wait_ack(0, "bring-up");
    wait_cycles(20);
    power_down();
    wait_ack(1, "request back during bring-up");
    hold_at_clamp();
    run_period(8'h0F, 6);
    power_up();
    wait_ack(0, "bring-up");
    wait_cycles(70);
    power_down();
    wait_ack(1, "request back during the replay");
    hold_at_clamp();
    run_period(8'h0F, 6);

    // lanes come up in the middle of a period of lanes 0 to 3
    for (int l = 0; l < 4; l++)
      push_period(l, 6, 4 * (7 - l), 1);
    for (int l = 4; l < 8; l++)
      stim_q[l].delete();
    wait_cycles(100);
    power_up();
    for (int l = 4; l < 8; l++)
      push_request(l, REQ_PILOT_BLOCK, 3, 0, 1);
    mark = sweeps;
    wait_idle(8'hFF, 8000);
    loop_rejoin = loop_last;
    check(sweeps == mark + 1 && loop_rejoin <= baseline + 48 && lane_mode[4] == MODE_JOINING,
          "rejoin_after_period", $sformatf("loop %0d cycles against %0d in 800G, lanes 4 to 7 not waited for",
                                           loop_rejoin, baseline));
    for (int period = 0; period < 3; period++)
      run_period(8'hFF, 6);
    check(lane_mode[4] == MODE_ACTIVE && lane_errors[4] == 0, "rejoin_active",
          "lanes 4 to 7 active after their first complete period");
  endtask

  // Control packets, good and damaged
  task automatic test_ctl_packets();
    logic [31:0] writes [$];
    int mark;
    set_channel(1, 2);
    power_on(0);
    run_period(8'hFF, 5);
    mark = errors;

    // a good packet, then damaged ones that would overwrite it
    configure('{reg_word(8'h00, 7), reg_word(8'h08, 5), reg_word(8'h82, 1)});
    push_idle(3);
    push_packet(PKT_CONFIG, '{reg_word(8'h00, 3)}, 1, 1, -1, 0);
    push_packet(PKT_CONFIG, '{reg_word(8'h00, 4), reg_word(8'h01, 0)}, 1, 0, -1, 0);
    push_packet(PKT_CONFIG, '{reg_word(8'h00, 5)}, 2, 0, -1, 0);
    push_packet(PKT_CONFIG, '{reg_word(8'h00, 2), reg_word(8'h05, 16'h0200)}, 2, 0, 1, 0);
    push_packet(PKT_CONFIG, '{reg_word(8'h01, 1), reg_word(8'h05, 16'h0120)}, 2, 0, -1, 1);
    push_packet(8'h3A, '{reg_word(8'h00, 2)}, 1, 0, -1, 0);
    push_packet(PKT_CONFIG, '{}, 0, 0, -1, 0);
    writes = '{};
    for (int i = 0; i < 9; i++)
      writes.push_back(reg_word(8'h00, 9));
    push_packet(PKT_CONFIG, writes, 9, 0, -1, 0);
    push_word(reg_word(8'h00, 1), 0, 1);
    push_word({PKT_CONFIG, 8'd1, 16'h0}, 1, 1);
    wait_ctl();
    check(top_shadow.mu == 7 && top_shadow.beta == 1 && top_shadow.gain == 16'h0120 && commits == 2,
          "ctl_reference", "bench decoder takes exactly the two good packets");
    wait_cycles(APPLY_MARGIN + 20);
    run_period(8'hFF, 6);
    run_period(8'hFF, 6);
    check(errors == mark && cfg_active[0].mu == 7, "ctl_malformed",
          "bad check, wrong length, sop inside, truncated, other type, N of 0 and 9 dropped");

    // a change in the middle of a period waits for the next bin_pstart
    for (int l = 0; l < 8; l++)
      push_period(l, 6, 4 * (7 - l), 1);
    wait_cycles(200);
    configure('{reg_word(8'h00, 5), reg_word(8'h07, 18'h2FFFF), reg_word(8'h02, 6),
                reg_word(8'h03, 16'h5A3C), reg_word(8'h04, 16'h0F0F)});
    wait_idle(8'hFF, 8000);
    check(cfg_active[0].mu == 7 && cfg_active[0].pilot_blocks == 4 && armed[0], "ctl_mid_period_pending",
          "MU_SHIFT 7 and P 4 kept to the period end, its summaries scaled for P 4");
    run_period(8'hFF, 6);
    check(errors == mark && cfg_active[0].mu == 5 && cfg_active[7].pilot_blocks == 6 &&
          cfg_active[3].seed_a == 16'h5A3C, "ctl_mid_period",
          "new MU_SHIFT, P and seeds from the next bin_pstart on");
  endtask

  // Stream errors and the pool timeout
  task automatic test_stream_errors();
    int mark;
    int record;
    int stale_before;
    set_channel(1, 2);
    power_on(0);
    run_period(8'hFF, 5);
    mark = errors;

    // stalls on every lane
    stall_percent = 15;
    run_period(8'hFF, 5);
    stall_percent = 0;
    check(errors == mark, "stream_stalls", "bin_valid gaps");

    // early bin_first in a data block, a late and a missing start
    for (int l = 0; l < 8; l++)
      push_period(l, 5, 4 * (7 - l), 1);
    edit_last(1, EDIT_CUT, 5, 20, 0);
    edit_last(6, EDIT_CUT, 7, 63, 0);
    edit_last(3, EDIT_STRAY, 6, 0, 2);
    edit_last(4, EDIT_MISSING, 5, 0, 0);
    wait_idle(8'hFF, 8000);
    check(errors == mark && discarded_bins[3] == 2 && discarded_bins[4] == 64, "stream_first_errors",
          "early bin_first drains and restarts, late and missing starts discarded");

    // one lane drops its period, the pool sweeps on the timeout
    for (int l = 0; l < 8; l++)
      push_period(l, 5, 4 * (7 - l), 1);
    edit_last(2, EDIT_CUT, 1, 30, 0);
    mark = sweeps;
    wait_idle(8'hFF, 8000);
    check(errors == 0 && sweeps == mark + 1 && blends_seen[2] > 0, "pool_timeout",
          "sweep without lane 2, lane 2 still re-seeded");

    // every lane stalls in the middle of a period
    for (int l = 0; l < 8; l++) begin
      push_period(l, 5, 4 * (7 - l), 1);
      edit_last(l, EDIT_GAP, 2, 0, 600);
    end
    mark = sweeps;
    wait_idle(8'hFF, 8000);
    check(errors == 0 && sweeps == mark + 1, "pool_all_stalled", "600-cycle stall in pilot block 2");

    // a late lane: its summary comes after the timeout sweep
    for (int l = 0; l < 8; l++)
      push_period(l, 5, 4 * (7 - l), 1);
    edit_last(5, EDIT_GAP, 3, 0, 300);
    wait_idle(8'hFF, 8000);
    stale_before = blends_seen[0];
    for (int l = 0; l < 8; l++)
      push_period(l, 5, 4 * (7 - l), l != 5);
    wait_idle(8'hFF, 8000);
    run_period(8'hFF, 5);
    check(errors == 0 && blends_seen[0] >= stale_before + 2, "stale_summary",
          "late summary of lane 5 not pooled into the next period");

    // Keep lane 6 on pilot blocks without bin_pstart past its period, for more
    // blocks than the largest P, while three sweeps bring the tag round again.
    mark = periods_done[6];
    push_period(6, 0, 0, 1);
    push_request(6, REQ_PILOT_BLOCK, 256, 0, 1);
    for (int period = 0; period < 4; period++)
      run_period(8'hBF, 5);
    wait_idle(8'h40, 40000);
    run_period(8'hFF, 5);
    check(errors == 0 && periods_done[6] == mark + 2, "stray_pilot_blocks",
          "256 pilot blocks after a complete period give no summary");

    // shorten POOL_TIMEOUT so that the sweep takes lane 0 alone
    configure('{reg_word(8'h81, 10)});
    wait_ctl();
    wait_cycles(APPLY_MARGIN + 20);
    record = hist_count;
    mark_lanes();
    push_period(0, 5, 0, 1);
    for (int l = 1; l < 8; l++)
      push_period(l, 5, 90, 1);
    wait_idle(8'hFF, 8000);
    check(errors == 0 && hist_count > record && hist_sure[record] == 8'h01 && hist_maybe[record] == 8'h00 &&
          lanes_blended() == 8'hFF, "pool_timeout_write",
          "POOL_TIMEOUT 10 sweeps with lane 0 alone, and every lane blends its model");

    // Lanes 1 to 7 report while the timeout sweep of lane 0's report runs.
    // Their summaries still carry the sweep's tag, and the pool must hold
    // them out of the sweep that is under way (the reporting set is frozen
    // from the start cycle), so the sweep takes lane 0 alone.
    record = hist_count;
    mark_lanes();
    push_period(0, 5, 0, 1);
    for (int l = 1; l < 8; l++)
      push_period(l, 5, 12 + 2 * l, 1);
    wait_idle(8'hFF, 8000);
    check(errors == 0 && hist_count > record && hist_sure[record] == 8'h01 && hist_choice[record] != 1,
          "pool_sweep_hold", "summaries that arrive during a sweep stay out of it");

    // POOL_TIMEOUT 0 is taken as 80
    configure('{reg_word(8'h81, 0)});
    wait_ctl();
    wait_cycles(APPLY_MARGIN + 20);
    mark = sweeps;
    for (int l = 0; l < 8; l++)
      push_period(l, 5, 4 * (7 - l), 1);
    edit_last(3, EDIT_CUT, 1, 30, 0);
    wait_idle(8'hFF, 8000);
    check(errors == 0 && sweeps == mark + 1, "pool_timeout_zero", "sweep without lane 3 on the timeout");
  endtask

  // Power-on from random register contents
  task automatic test_random_start();
    set_channel(1, 2);
    power_on(0);
    for (int period = 0; period < 2; period++)
      run_period(8'hFF, 5);
    check(errors == 0, "random_start", "reset clears a random start, traffic matches the model");
  endtask

  // Channel estimate, inverse and tilt
  task automatic test_channel();
    logic [255:0] summary;
    bit exact;
    real worst;
    real crossed;
    real e;
    power_on(0);
    e_amplitude = 0;
    configure('{reg_word(8'h01, 0), reg_word(8'h80, 0), reg_word(8'h05, 16'h0800)});
    wait_ctl();
    wait_cycles(APPLY_MARGIN + 20);

    // integer non-unitary channel, no tilt, no noise
    set_channel(0, 0);
    for (int period = 0; period < 2; period++)
      run_period(8'hFF, 6);
    exact = 1;
    for (int l = 0; l < 8; l++)
      for (int v = 0; v < 8; v++) begin
        if (mean_part(last_summary[l], v) != 32 * longint'($rtoi(ch_h0[v])))
          exact = 0;
        if (slope_part(last_summary[l], v) != 0)
          exact = 0;
      end
    check(exact && errors == 0, "ls_exact",
          "every lane's mean is 32 H exactly, slope 0, and the taps match the seeds");
    worst = 0.0;
    for (int l = 0; l < 8; l++) begin
      e = lane_inverse_error(l, 8.0);
      if (e > worst)
        worst = e;
    end
    check(worst < 0.02 && errors == 0, "reseed_inverts", $sformatf("largest |W H - g I| is %0.4f g", worst));

    // tilted channel
    set_channel(1, 0);
    for (int period = 0; period < 2; period++)
      run_period(8'hFF, 6);
    worst = 0.0;
    for (int l = 0; l < 8; l++) begin
      e = lane_inverse_error(l, 8.0);
      if (e > worst)
        worst = e;
    end
    crossed = 0.0;
    for (int k = 0; k < block_bins; k++) begin
      e = inverse_error(7, k, work[0][k], 8.0);
      if (e > crossed)
        crossed = e;
    end
    check(worst < 0.03 && crossed > 0.1 && errors == 0, "tilt_per_lane",
          $sformatf("own-lane error %0.4f g, lane 0 taps on lane 7 channel %0.3f g", worst, crossed));
  endtask

  // Error monitor, last-good taps and restore
  task automatic test_restore();
    int mark;
    int cut_marks [8][2];
    int blended_marks [8];
    set_channel(1, 2);
    power_on(0);
    configure('{reg_word(8'h07, 3000)});
    wait_ctl();
    wait_cycles(APPLY_MARGIN + 20);

    // every block fails from the start: last-good never valid, no restore
    e_amplitude = 200;
    run_period(8'hFF, 5);
    mark = 0;
    for (int l = 0; l < 8; l++)
      mark += restore_blocks[l];
    check(mark == 0 && errors == 0, "high_error_start", "failing blocks after reset restore nothing, taps defined");

    // clean blocks fill last-good, then a bad block after the re-seed
    e_amplitude = 6;
    run_period(8'hFF, 6);
    for (int l = 0; l < 8; l++) begin
      restore_vs_seed[l] = 1;
      restore_checked[l] = 0;
    end
    high_error_blocks = '{4};
    run_period(8'hFF, 6);
    high_error_blocks = '{};
    for (int l = 0; l < 8; l++)
      restore_vs_seed[l] = 0;
    mark = 0;
    for (int l = 0; l < 8; l++)
      if (restore_checked[l] < 64)
        mark++;
    check(mark == 0 && errors == 0, "restore_bad_reseed",
          "the restore block reloads the taps from before the re-seed in every lane");
    run_period(8'hFF, 6);

    // fail the last pilot block and delay the restore block into the re-seed
    mark_lanes();
    for (int l = 0; l < 8; l++)
      blended_marks[l] = blended_restores[l];
    high_error_blocks = '{-1};
    for (int l = 0; l < 8; l++) begin
      push_period(l, 6, 4 * (7 - l), 1);
      edit_last(l, EDIT_GAP, int'(pilot_blocks(cfg_active[l].pilot_blocks)), 0, 60);
    end
    wait_idle(8'hFF, 8000);
    high_error_blocks = '{};
    mark = 0;
    for (int l = 0; l < 8; l++)
      if (blended_restores[l] == blended_marks[l])
        mark++;
    check(errors == 0 && lanes_blended() == 8'hFF && fewest_restores() >= 1 && mark == 0, "restore_meets_reseed",
          "the bins of a restore block that the blend covers are blended, its other bins restored");

    // fail, restore, one passing block, fail again
    mark_lanes();
    high_error_blocks = '{5, 8};
    run_period(8'hFF, 10);
    high_error_blocks = '{};
    check(errors == 0 && fewest_restores() >= 2, "restore_twice",
          "the block after a restore block is not clean and starts no copy");
    run_period(8'hFF, 6);

    // Data block 4 fails long after the blend, so data block 5 restores. An
    // early bin_first cuts that restore block, and the block that it starts
    // is neither restored nor clean.
    for (int l = 0; l < 8; l++) begin
      cut_marks[l] = '{cut_restores[l], cut_copies[l]};
      lane_errors[l] = 0;
    end
    mark_lanes();
    high_error_blocks = '{4};
    for (int l = 0; l < 8; l++) begin
      push_period(l, 6, 4 * (7 - l), 1);
      edit_last(l, EDIT_CUT, int'(pilot_blocks(cfg_active[l].pilot_blocks)) + 5, 10, 0);
    end
    wait_cycles(1);

    // Data block 7 copies and is cut short, and the block that the early
    // bin_first starts fails. Last-good is not valid, so nothing restores.
    high_error_blocks = '{};
    for (int l = 0; l < 8; l++) begin
      push_request(l, REQ_DATA_BLOCK, 3, 0, 0);
      edit_last(l, EDIT_CUT, 1, 20, 200);
    end
    wait_cycles(1);

    // Data block 9 copies and is cut short, the block that the early
    // bin_first starts passes and is clean, and the block after it copies
    // and fails, so data block 11 restores.
    high_error_blocks = '{1};
    for (int l = 0; l < 8; l++) begin
      push_request(l, REQ_DATA_BLOCK, 3, 0, 0);
      edit_last(l, EDIT_CUT, 0, 20, 0);
    end
    wait_cycles(1);
    high_error_blocks = '{};
    wait_idle(8'hFF, 12000);
    mark = 0;
    for (int l = 0; l < 8; l++)
      if (cut_restores[l] - cut_marks[l][0] < 1 || cut_copies[l] - cut_marks[l][1] < 2 || lane_errors[l] != 0)
        mark++;
    check(errors == 0 && mark == 0 && lanes_blended() == 8'hFF && fewest_restores() >= 2, "restore_cut_short",
          "a cut restore block calls nothing, a cut copy leaves last-good not valid");
    run_period(8'hFF, 6);

    // stalls between bins, then data block 5 copies and fails
    mark_lanes();
    stall_percent = 20;
    high_error_blocks = '{5};
    run_period(8'hFF, 7);
    high_error_blocks = '{};
    stall_percent = 0;
    check(errors == 0 && fewest_restores() >= 1, "restore_with_stalls",
          "stalls between bins change no judgement of a block");
    run_period(8'hFF, 6);

    // Data block 5 fails and restore block 6 fails too, with idle cycles in
    // front of blocks 6 and 7. Block 6 restores, and block 7 is neither
    // restored nor clean, since block 6 was not steady.
    mark_lanes();
    high_error_blocks = '{5};
    for (int l = 0; l < 8; l++)
      push_period(l, 6, 4 * (7 - l), 1);
    wait_cycles(1);
    high_error_blocks = '{0};
    for (int l = 0; l < 8; l++)
      push_request(l, REQ_DATA_BLOCK, 1, 2 + l, 0);
    wait_cycles(1);
    high_error_blocks = '{};
    for (int l = 0; l < 8; l++)
      push_request(l, REQ_DATA_BLOCK, 3, 2 + l, 0);
    wait_idle(8'hFF, 12000);
    check(errors == 0 && fewest_restores() == 1, "restore_after_gap",
          "idle cycles after a failing block or a restore block change no judgement");
    run_period(8'hFF, 6);
  endtask

  // Re-seed of small and singular models, and the determinant floor
  task automatic test_reseed_edges();
    int steep;
    power_on(0);
    configure('{reg_word(8'h80, 0)});
    wait_ctl();
    wait_cycles(APPLY_MARGIN + 20);

    // small centres with an imaginary determinant of 11264j, one left shift
    set_flat_channel('{3.0, 3.0, 1.0, 0.0, 0.0, 1.0, 2.0, 2.0});
    mark_lanes();
    run_period(8'hFF, 5);
    run_period(8'hFF, 5);
    check(errors == 0 && lanes_blended() == 8'hFF, "reseed_small_one_shift", "determinant 11264j, sh = -1");

    // determinants 8192j and 8192, where one left shift lands on 2^14 exactly
    set_flat_channel('{2.0, 2.0, 0.0, 0.0, 0.0, 0.0, 2.0, 2.0});
    mark_lanes();
    run_period(8'hFF, 5);
    check(errors == 0 && lanes_blended() == 8'hFF, "reseed_range_edge_im", "determinant 8192j, sh = -1, dn = 16384j");
    set_flat_channel('{2.0, 0.0, 0.0, 0.0, 0.0, 0.0, 4.0, 0.0});
    mark_lanes();
    run_period(8'hFF, 5);
    check(errors == 0 && lanes_blended() == 8'hFF, "reseed_range_edge_re", "determinant 8192, sh = -1, dn = 16384");

    // determinant 4096j, two left shifts
    set_flat_channel('{2.0, 2.0, 0.0, 0.0, 0.0, 0.0, 1.0, 1.0});
    mark_lanes();
    run_period(8'hFF, 5);
    run_period(8'hFF, 5);
    check(errors == 0 && lanes_blended() == 8'hFF, "reseed_small_two_shifts", "determinant 4096j, sh = -2");

    // DET_FLOOR at the determinant, then one above it
    configure('{reg_word(8'h06, 4096)});
    wait_ctl();
    wait_cycles(APPLY_MARGIN + 20);
    mark_lanes();
    run_period(8'hFF, 5);
    check(errors == 0 && lanes_blended() == 8'hFF, "det_floor_equal", "DET_FLOOR 4096 keeps the re-seed");
    configure('{reg_word(8'h06, 4097)});
    wait_ctl();
    wait_cycles(APPLY_MARGIN + 20);
    mark_lanes();
    run_period(8'hFF, 5);
    check(errors == 0 && lanes_blended() == 8'h00, "det_floor_above", "DET_FLOOR 4097 skips the re-seed");
    configure('{reg_word(8'h06, 4098)});
    wait_ctl();
    wait_cycles(APPLY_MARGIN + 20);
    mark_lanes();
    run_period(8'hFF, 5);
    check(errors == 0 && lanes_blended() == 8'h00, "det_floor_above_two", "DET_FLOOR 4098 skips the re-seed");

    // equal rows give a determinant of exactly 0, and DET_FLOOR 0 is taken as 1
    configure('{reg_word(8'h06, 0)});
    wait_ctl();
    wait_cycles(APPLY_MARGIN + 20);
    set_flat_channel('{40.0, 10.0, 20.0, -5.0, 40.0, 10.0, 20.0, -5.0});
    mark_lanes();
    run_period(8'hFF, 5);
    run_period(8'hFF, 5);
    check(errors == 0 && lanes_blended() == 8'h00, "singular_skipped", "no blend after a singular model");

    // a regular channel re-seeds again, with a P that is not a power of two
    configure('{reg_word(8'h06, 16), reg_word(8'h02, 6)});
    wait_ctl();
    wait_cycles(APPLY_MARGIN + 20);
    set_channel(1, 2);
    mark_lanes();
    run_period(8'hFF, 5);
    run_period(8'hFF, 5);
    check(errors == 0 && lanes_blended() == 8'hFF, "reseed_after_skip", "blends resume with a regular channel and P 6");

    // H_xy climbs 5 per bin in every lane, so lane 0 gets M_xy.re = -32768 and
    // an adjugate entry -M_xy.re that must saturate to 32767
    set_flat_channel('{15.0, 0.0, 0.0, 0.0, 0.0, 0.0, 15.0, 0.0});
    ch_ramp[2] = 5.0;
    mark_lanes();
    run_period(8'hFF, 5);
    steep = 0;
    for (int l = 0; l < 8; l++)
      if (slope_part(last_summary[l], 2) * 7 > 32768 && mean_part(last_summary[l], 2) == 0)
        steep++;
    check(errors == 0 && steep == 8 && lanes_blended() == 8'hFF, "reseed_saturated_centre",
          "slope of H_xy 5 per bin, lane 0 takes M_xy.re = -32768");
  endtask

  // Bring-up of lanes 4 to 7 under packets, and isolation during their summaries
  task automatic test_bringup_config();
    int packets;
    int waited;
    int offset;
    int mark;
    int lane_total;
    set_channel(1, 2);
    power_on(0);

    // move every lane register away from its reset value
    configure('{reg_word(8'h00, 6), reg_word(8'h01, 3), reg_word(8'h02, 6), reg_word(8'h03, 16'h2468),
                reg_word(8'h04, 16'h1357), reg_word(8'h05, 16'h0140), reg_word(8'h06, 24),
                reg_word(8'h07, 3000)});
    wait_ctl();
    wait_cycles(APPLY_MARGIN + 20);
    run_period(8'hFF, 5);
    run_period(8'hFF, 5);

    // send packets back to back from the request until lanes 4 to 7 are ready
    power_down();
    wait_ack(1, "power down");
    run_period(8'h0F, 5);
    power_up();
    packets = 0;
    waited = 0;
    while (bin_ready[7:4] != 4'hF && waited < ack_limit()) begin
      if (ctl_q.size() == 0) begin
        configure('{reg_word(8'h06, 24'(24 + packets % 2))});
        packets++;
      end
      @(tick);
      waited++;
    end
    wait_ctl();
    $display("cycle %0d: %0d packets sent during the bring-up", cyc, packets);
    wait_cycles(APPLY_MARGIN + 20);

    // check every register in lanes 4 to 7 through taps, summaries and a restore
    for (int l = 4; l < 8; l++)
      lane_errors[l] = 0;
    mark_lanes();
    run_period(8'hFF, 5);
    run_period(8'hFF, 5);
    high_error_blocks = '{4};
    run_period(8'hFF, 6);
    high_error_blocks = '{};
    lane_total = lane_errors[4] + lane_errors[5] + lane_errors[6] + lane_errors[7];
    check(packets >= 20 && lane_total == 0 && lanes_blended() == 8'hFF && fewest_restores() >= 1 &&
          cfg_active[5].pilot_blocks == 6 && cfg_active[6].mu == 6,
          "replay_under_packets",
          $sformatf("%0d packets in the bring-up, lanes 4 to 7 run MU_SHIFT 6, BETA_SHIFT 3, P 6, SEED_A 0x2468, SEED_B 0x1357, GAIN 0x140, ERR_LIMIT 3000",
                    packets));

    // Raise the request at steps across the summaries of lanes 4 to 7. Their
    // periods start long before the sweep of lanes 0 to 3, so the summaries
    // carry a stale tag and no lane can be half pooled.
    for (int attempt = 0; attempt < 8; attempt++) begin
      offset = 4 * attempt;
      mark = periods_done[7];
      for (int l = 0; l < 8; l++)
        push_period(l, 4, l < 4 ? 4 * (7 - l) : 200 + 6 * (7 - l), 1);
      waited = 0;
      while (periods_done[7] == mark && waited < 4000) begin
        @(tick);
        waited++;
      end
      wait_cycles(offset);
      $display("cycle %0d: isolation requested %0d cycles after the last pilot bin of lane 7", cyc, offset);
      power_down();
      wait_ack(1, "power down during the summaries");
      wait_idle(8'h0F, 8000);
      power_up();
      wait_ack(0, "bring-up");
      wait_ready(8'hF0, ack_limit(), "lanes 4 to 7 after power-up");

      // the replay has sent TAG with the current tag
      for (int l = 4; l < 8; l++)
        tag_next[l] = 4'(1 << tag_now);
    end
    mark_lanes();
    run_period(8'hFF, 5);
    run_period(8'hFF, 5);
    check(errors == 0 && lanes_blended() == 8'hFF && lane_mode[7] == MODE_ACTIVE, "isolate_during_summary",
          "lanes 4 to 7 rejoin and report after isolation across their summaries");
  endtask

  // Loop latency when the pool sweeps on its timeout
  task automatic test_loop_timeout();
    int timeouts [4] = '{-1, 80, 81, 255};
    longint figures [4];
    longint worst;
    int mark;
    bit ok;
    set_channel(1, 2);
    power_on(0);
    configure('{reg_word(8'h01, 0)});
    wait_ctl();
    wait_cycles(APPLY_MARGIN + 20);

    // Every lane but lane 3 reports in the same cycle. Lane 3 drops its
    // period at its second block, so the pool waits for it until the timeout.
    worst = 0;
    ok = 1;
    foreach (timeouts[i]) begin
      if (timeouts[i] >= 0) begin
        configure('{reg_word(8'h81, 24'(timeouts[i]))});
        wait_ctl();
        wait_cycles(APPLY_MARGIN + 20);
      end
      loop_max = 0;
      loop_samples = 0;
      mark = sweeps;
      mark_lanes();
      for (int l = 0; l < 8; l++)
        push_period(l, 3, 0, 1);
      edit_last(3, EDIT_NO_PILOT, 1, 0, 0);
      wait_idle(8'hFF, 8000);
      figures[i] = loop_samples == 1 ? loop_max : -1;
      if (figures[i] < 0 || figures[i] > worst)
        worst = figures[i] < 0 ? LOOP_LIMIT + 1 : figures[i];
      $display("cycle %0d: POOL_TIMEOUT %s, loop on the timeout path %0d cycles, %0d sweeps",
               cyc, timeouts[i] < 0 ? "at reset" : $sformatf("written %0d", timeouts[i]), figures[i], sweeps - mark);
      ok &= sweeps == mark + 1 && hist_sure[hist_count - 1] == 8'hF7 && lanes_blended() == 8'hFF;
    end
    $display("FIGURE loop_cycles_timeout %0d", worst);
    check(errors == 0 && ok && worst <= LOOP_LIMIT, "loop_timeout",
          $sformatf("sweep without lane 3, every lane re-seeded %0d cycles after the last pilot bin at worst, limit %0d",
                    worst, LOOP_LIMIT));
    check(figures[0] == figures[1] && figures[2] >= figures[1] - 1 && figures[2] <= figures[1] + 1 &&
          figures[3] >= figures[1] - 1 && figures[3] <= figures[1] + 1, "loop_timeout_largest",
          $sformatf("POOL_TIMEOUT at reset %0d cycles, written 80 %0d, 81 %0d, 255 %0d", figures[0], figures[1],
                    figures[2], figures[3]));
  endtask

  // A lane of 4 to 7 whose first summary comes while the sweep computes
  task automatic test_late_join();
    int lag;
    int record;
    int mark;
    set_channel(1, 2);
    power_on(0);

    // lanes 0 to 6 start their first period together, lane 7 some bins later
    lag = rnd(6, 12);
    record = hist_count;
    mark_lanes();
    for (int l = 0; l < 8; l++)
      push_period(l, 4, l == 7 ? 2 * lag : 0, 1);
    wait_idle(8'hFF, 8000);
    $display("cycle %0d: lane 7 started %0d bins after the others, its last pilot bin %0d cycles after theirs",
             cyc, lag, per_last_pilot[7] - per_last_pilot[6]);
    check(errors == 0 && hist_count == record + 1 && hist_sure[record] == 8'h7F && lanes_blended() == 8'h7F &&
          lane_mode[7] == MODE_ACTIVE, "late_join_no_model",
          "the sweep pools lanes 0 to 6, lane 7 joins during it and receives no model");

    // the next period pools lane 7 as well
    mark = blends_seen[7];
    record = hist_count;
    run_period(8'hFF, 4);
    check(errors == 0 && hist_count == record + 1 && hist_sure[record] == 8'hFF && blends_seen[7] > mark,
          "late_join_pooled", "lane 7 reports with the current tag and is re-seeded in its second period");
  endtask

  // Isolation while every lane streams
  task automatic test_isolate_streaming(bit check_hold);
    int after_request;
    int mark;
    set_channel(1, 2);
    power_on(0);
    run_period(8'hFF, 2);
    mark = errors;
    after_request = 0;
    hold_check_on = check_hold;
    hold_faults = 0;
    iso_windows = 0;
    iso_clamped_cycles = 0;
    for (int l = 4; l < 8; l++)
      iso_watch[l] = 0;
    for (int attempt = 0; attempt < (check_hold ? 2 : 6); attempt++) begin
      for (int l = 0; l < 8; l++) begin
        bins_after_request[l] = 0;
        push_request(l, REQ_DATA_BLOCK, 5, 0, 0);
      end

      // early bin_first in lanes 4 to 7 near the request, so that a held bin may be the last
      if (attempt % 2 == 1)
        for (int l = 4; l < 8; l++)
          edit_last(l, EDIT_CUT, 2, 24 + 5 * attempt, 0);
      wait_cycles(300 + 7 * attempt);
      power_down(1);
      wait_ack(1, "isolated while streaming");
      $display("cycle %0d: lanes 4 to 7 took %0d, %0d, %0d and %0d bins after the request", cyc,
               bins_after_request[4], bins_after_request[5], bins_after_request[6], bins_after_request[7]);
      for (int l = 4; l < 8; l++) begin
        after_request += bins_after_request[l];
        stim_q[l].delete();
        head_armed[l] = 0;
      end
      wait_idle(8'h0F, 8000);
      power_up();
      wait_ack(0, "bring-up");
      wait_ready(8'hF0, ack_limit(), "lanes 4 to 7 after power-up");
    end

    // the clamps keep their values while test_mode is 1, so traffic in 800G goes on
    if (!check_hold) begin
      test_mode = 1'b1;
      mark_lanes();
      run_period(8'hFF, 4);
      test_mode = 1'b0;
      check(errors == mark && lanes_blended() == 8'hFF, "test_mode_keeps_clamps",
            "a period of every lane with test_mode at 1 and the clamps open");
    end
    run_period(8'hFF, 4);
    if (check_hold)
      check(hold_faults == 0 && iso_windows == 8 && iso_clamped_cycles > 0, "isolate_tap_hold",
            $sformatf("no tap_valid or tap_first after the last tap, tap_data 0 in %0d clamped lane cycles, %0d of 8 windows, %0d faults",
                      iso_clamped_cycles, iso_windows, hold_faults));
    else
      check(errors == mark && after_request > 0, "isolate_streaming_taps",
            $sformatf("every bin taken by lanes 4 to 7 gave its tap, %0d of them after the request", after_request));
    hold_check_on = 0;
  endtask

  // Re-seed of a lane that restores again and again
  task automatic test_restore_lockout();
    logic [255:0] model;
    logic [127:0] slope;
    int restores_before [8];
    int mark;
    power_on(0);
    configure('{reg_word(8'h00, 15), reg_word(8'h01, 0), reg_word(8'h05, 16'h8000), reg_word(8'h07, 4000)});
    wait_ctl();
    wait_cycles(APPLY_MARGIN + 20);

    // Blocks 1 to 8 need the swept taps, later blocks the seed of the model
    // with M_xy = M_yx = 4096 (H_xy = H_yx = 128), which is what the pilots of
    // blocks 9 to 12 carry.
    set_flat_channel('{0.0, 0.0, 128.0, 0.0, 128.0, 0.0, 0.0, 0.0});
    model = '0;
    set_mean_part(model, 2, 4096);
    set_mean_part(model, 4, 4096);
    void'(reseed(model, 16'h8000, RST_DET_FLOOR, loop_seed, slope));
    loop_swept = init_tap(RST_GAIN);
    loop_seed_block = 9;
    loop_forced_block = 21;
    for (int l = 0; l < 8; l++)
      for (int b = 0; b < 32; b++)
        seed_taps[l][b] = 0;
    loop_on = 1;
    $display("cycle %0d: closed loop, seed %s, swept taps %s", cyc, tap_text(loop_seed), tap_text(loop_swept));

    // block 1 applies the registers and drops its period at block 2
    for (int l = 0; l < 8; l++) begin
      push_period(l, 4, 4 * (7 - l), 1);
      edit_last(l, EDIT_NO_PILOT, 1, 0, 0);
      push_period(l, 13, 0, 1);
    end
    for (int l = 0; l < 8; l++)
      restores_before[l] = -1;
    while (!lanes_idle(8'hFF)) begin
      @(tick);
      for (int l = 0; l < 8; l++)
        if (blocks_begun[l] == 14 && restores_before[l] < 0)
          restores_before[l] = restore_blocks[l];
    end
    loop_on = 0;

    // the seed fills block 20, block 21 fails on purpose and block 22 restores
    mark = 0;
    for (int l = 0; l < 8; l++) begin
      $display("lane %0d: %0d restore blocks up to block 13, then %0d; seed taps in blocks 13 to 22: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
               l, restores_before[l], restore_blocks[l] - restores_before[l], seed_taps[l][13], seed_taps[l][14],
               seed_taps[l][15], seed_taps[l][16], seed_taps[l][17], seed_taps[l][18], seed_taps[l][19],
               seed_taps[l][20], seed_taps[l][21], seed_taps[l][22]);
      if (restores_before[l] < 2 || seed_taps[l][20] != 64)
        mark++;
    end
    check(errors == 0 && mark == 0 && lanes_blended() == 8'hFF, "reseed_after_restores",
          "after repeated restores the seed reaches the taps of every bin");
    mark = 0;
    for (int l = 0; l < 8; l++)
      if (seed_taps[l][21] == 64 || seed_taps[l][22] != 64 || restore_blocks[l] != restores_before[l] + 1)
        mark++;
    check(errors == 0 && mark == 0, "restore_leaves_lockout",
          "the seeded taps pass and are copied, and one restore after a failing block reloads them");
    loop_forced_block = -1;
  endtask

  // bin_pstart on blocks without bin_pilot, which start nothing
  task automatic test_lone_pstart();
    int dropped [8];
    int record;
    int mark;
    bit ok;
    set_channel(1, 2);
    power_on(0);
    run_period(8'hFF, 4);
    mark = errors;

    // hold the armed registers over data blocks marked bin_pstart
    configure('{reg_word(8'h00, 5), reg_word(8'h02, 6), reg_word(8'h03, 16'h5A3C), reg_word(8'h07, 18'h2FFFF)});
    wait_ctl();
    wait_cycles(APPLY_MARGIN + 20);
    lone_pstart = 1;
    for (int l = 0; l < 8; l++)
      push_request(l, REQ_DATA_BLOCK, 4, 4 * (7 - l), 0);
    wait_idle(8'hFF, 4000);
    ok = 1;
    for (int l = 0; l < 8; l++)
      ok &= armed[l] && cfg_active[l].mu == RST_MU_SHIFT && cfg_active[l].pilot_blocks == RST_PILOT_BLOCKS;
    check(errors == mark && ok, "lone_pstart_armed",
          "four data blocks with bin_pstart leave MU_SHIFT 8 and P 4 in force and the registers armed");

    // apply at the pilot start, then send the summary and the new tag across marked data blocks
    mark = errors;
    record = hist_count;
    run_period(8'hFF, 4);
    ok = hist_count == record + 1 && hist_sure[record] == 8'hFF;
    for (int l = 0; l < 8; l++)
      ok &= !armed[l] && cfg_active[l].mu == 5 && cfg_active[l].pilot_blocks == 6;
    run_period(8'hFF, 4);
    ok &= hist_count == record + 2 && hist_sure[record + 1] == 8'hFF;
    check(errors == mark && ok, "lone_pstart_tag",
          "registers applied at the pilot start, every lane reports two periods with the current tag");

    // Arm in the middle of a period, which block 3 (bin_pstart without
    // bin_pilot) then drops. Pilot blocks 4 and 5 fall outside any period.
    mark = errors;
    record = hist_count;
    for (int l = 0; l < 8; l++) begin
      dropped[l] = periods_dropped[l];
      push_period(l, 4, 4 * (7 - l), 1);
      edit_last(l, EDIT_LONE_PSTART, 3, 0, 0);
    end
    wait_cycles(150);
    configure('{reg_word(8'h00, 6), reg_word(8'h02, 4)});
    wait_idle(8'hFF, 8000);
    wait_cycles(timeout_cycles() + REPORT_MARGIN);
    ok = hist_count == record;
    for (int l = 0; l < 8; l++)
      ok &= periods_dropped[l] == dropped[l] + 1 && armed[l] && cfg_active[l].mu == 5;
    check(errors == mark && ok, "lone_pstart_in_period",
          "the period is dropped without a summary and the registers stay armed");

    // apply the registers at the next pilot start
    mark = errors;
    lone_pstart = 0;
    run_period(8'hFF, 4);
    ok = hist_count == record + 1 && hist_sure[record] == 8'hFF;
    for (int l = 0; l < 8; l++)
      ok &= !armed[l] && cfg_active[l].mu == 6 && cfg_active[l].pilot_blocks == 4;
    check(errors == mark && ok, "lone_pstart_applied", "MU_SHIFT 6 and P 4 from the next pilot start");
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "power_400g": test_power_400g();
      "resets": test_resets();
      "pm_handshake": test_pm_handshake();
      "power_awkward": test_power_awkward();
      "ctl_packets": test_ctl_packets();
      "stream_errors": test_stream_errors();
      "channel": test_channel();
      "restore": test_restore();
      "random_start": test_random_start();
      "reseed_edges": test_reseed_edges();
      "bringup_config": test_bringup_config();
      "loop_timeout": test_loop_timeout();
      "late_join": test_late_join();
      "isolate_streaming": test_isolate_streaming(0);
      "isolate_tap_hold": test_isolate_streaming(1);
      "restore_lockout": test_restore_lockout();
      "lone_pstart": test_lone_pstart();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  function automatic void split_names(string list, ref string names [$]);
    int start;
    start = 0;
    names.delete();
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  // Clear the stimulus and the test settings before the next test's power-on
  task automatic next_test();
    finish_checks();
    wait_cycles(20);
    checks_on = 0;
    for (int l = 0; l < 8; l++) begin
      stim_q[l].delete();
      head_armed[l] = 0;
      restore_vs_seed[l] = 0;
      stray_ok[l] = 0;
    end
    request_q.delete();
    ctl_q.delete();
    stall_percent = 0;
    e_amplitude = 6;
    high_error_blocks = '{};
    lone_pstart = 0;
    loop_on = 0;
    loop_forced_block = -1;
    hold_check_on = 0;
    loop_max = 0;
    loop_samples = 0;
    wait_cycles(2);
  endtask

  task automatic finish_checks();
    for (int l = 0; l < 8; l++)
      $display("lane %0d: %0d bins, %0d discarded, %0d periods, %0d dropped, %0d blends, %0d restore blocks, %0d tap errors",
               l, accepted_bins[l], discarded_bins[l], periods_done[l], periods_dropped[l], blends_seen[l],
               restore_blocks[l], lane_errors[l]);
    for (int l = 0; l < 8; l++)
      if (expect_q[l].size() > 1 || (expect_q[l].size() == 1 && !expect_q[l][0].drop))
        fail($sformatf("lane %0d: %0d taps never arrived", l, expect_q[l].size()));
  endtask

  // Main

  longint test_started = 0;

  initial begin
    string names [$];
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", run_seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    rng_state ^= 64'(run_seed) * 64'hD1B5_4A32_D192_ED03;
    void'(rnd(0, 1));
    for (int l = 0; l < 8; l++) begin
      lane_reset(l);
      lane_mode[l] = MODE_ISOLATED;
      leave_at[l] = -1000;
      restore_checked[l] = 0;
      restore_vs_seed[l] = 0;
      rate_mark[l] = 0;
    end
    $display("run %s seed %0d, clk_dsp period %0.3f ns", test_name, run_seed, period_ns);

    // a run may name several tests, separated by commas, each from power-on
    split_names(test_name, names);
    foreach (names[i]) begin
      if (i > 0)
        next_test();
      $display("cycle %0d: test %s", cyc, names[i]);
      test_started = cyc;
      run_test(names[i]);
    end
    finish_checks();
    finish_run();
  end

  // Watchdog at 100000 clk_dsp cycles for each test, several times the longest

  initial begin
    forever begin
      @(tick);
      if (cyc - test_started > 100000) begin
        fail("watchdog: run did not finish");
        finish_run();
      end
    end
  end

endmodule
