// Correlator, reducer and control unit bench
module equ_corr_tb;

  import equ_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam realtime PERIOD = 1000ps;

  // count the summary deadline from the acc_valid of the last pilot bin, two cycles after acceptance
  localparam int SUMMARY_LIMIT = 40 - 2;

  // choose an x pattern
  localparam int X_RANDOM  = 0;
  localparam int X_EXTREME = 1;
  localparam int X_ALIGNED = 2;
  localparam int X_RAMP    = 3;

  logic clk = 1'b0;
  logic rst_n;

  always #(PERIOD / 2) clk = !clk;

  // drive the lane signals of stage t+2
  logic        cmd_valid = 1'b0;
  logic [2:0]  cmd_op = 3'd0;
  logic [3:0]  cmd_addr = 4'd0;
  logic [63:0] cmd_data = 64'd0;
  logic        acc_valid = 1'b0;
  logic [5:0]  acc_bin = 6'd0;
  logic [39:0] acc_x = 40'd0;
  logic [39:0] acc_e = 40'd0;
  logic        acc_pilot = 1'b0;
  logic        acc_pstart = 1'b0;
  logic        blk_drop = 1'b0;
  logic        init_busy = 1'b0;
  logic        seed_valid = 1'b0;

  logic [3:0]   cfg_mu_shift;
  logic [3:0]   cfg_beta_shift;
  logic [7:0]   cfg_pilot_blocks;
  logic [15:0]  cfg_seed_a;
  logic [15:0]  cfg_seed_b;
  logic [15:0]  cfg_gain;
  logic [15:0]  cfg_det_floor;
  logic [1:0]   tag_next;
  logic         model_valid;
  logic [1:0]   model_beat;
  logic [63:0]  model_data;
  logic         bin_restore;
  logic         bin_copy;

  logic         corr_ren;
  logic [5:0]   corr_raddr;
  logic [191:0] corr_rdata;
  logic         corr_wen;
  logic [5:0]   corr_waddr;
  logic [191:0] corr_wdata;

  logic         fold_valid;
  logic [5:0]   fold_bin;
  logic [191:0] fold_c;
  logic         fold_last;
  logic         fold_abort;
  logic [1:0]   fold_tag;

  logic         sum_valid;
  logic [1:0]   sum_beat;
  logic [1:0]   sum_tag;
  logic [63:0]  sum_data;

  equ_lane_ctrl u_ctrl (
    .clk              (clk),
    .rst_n            (rst_n),
    .cmd_valid        (cmd_valid),
    .cmd_op           (cmd_op),
    .cmd_addr         (cmd_addr),
    .cmd_data         (cmd_data),
    .acc_valid        (acc_valid),
    .acc_bin          (acc_bin),
    .acc_e            (acc_e),
    .acc_pstart       (acc_pstart),
    .blk_drop         (blk_drop),
    .init_busy        (init_busy),
    .seed_valid       (seed_valid),
    .cfg_mu_shift     (cfg_mu_shift),
    .cfg_beta_shift   (cfg_beta_shift),
    .cfg_pilot_blocks (cfg_pilot_blocks),
    .cfg_seed_a       (cfg_seed_a),
    .cfg_seed_b       (cfg_seed_b),
    .cfg_gain         (cfg_gain),
    .cfg_det_floor    (cfg_det_floor),
    .tag_next         (tag_next),
    .model_valid      (model_valid),
    .model_beat       (model_beat),
    .model_data       (model_data),
    .bin_restore      (bin_restore),
    .bin_copy         (bin_copy)
  );

  equ_pilot_corr u_corr (
    .clk              (clk),
    .rst_n            (rst_n),
    .acc_valid        (acc_valid),
    .acc_bin          (acc_bin),
    .acc_x            (acc_x),
    .acc_pilot        (acc_pilot),
    .acc_pstart       (acc_pstart),
    .blk_drop         (blk_drop),
    .cfg_pilot_blocks (cfg_pilot_blocks),
    .cfg_seed_a       (cfg_seed_a),
    .cfg_seed_b       (cfg_seed_b),
    .tag_next         (tag_next),
    .corr_rdata       (corr_rdata),
    .corr_ren         (corr_ren),
    .corr_raddr       (corr_raddr),
    .corr_wen         (corr_wen),
    .corr_waddr       (corr_waddr),
    .corr_wdata       (corr_wdata),
    .fold_valid       (fold_valid),
    .fold_bin         (fold_bin),
    .fold_c           (fold_c),
    .fold_last        (fold_last),
    .fold_abort       (fold_abort),
    .fold_tag         (fold_tag)
  );

  for (genvar i = 0; i < 3; i++) begin : g_mem
    equ_sram_64x64 u_mem (
      .clk   (clk),
      .ren   (corr_ren),
      .raddr (corr_raddr),
      .rdata (corr_rdata[64*i +: 64]),
      .wen   (corr_wen),
      .waddr (corr_waddr),
      .wdata (corr_wdata[64*i +: 64])
    );
  end

  equ_reducer u_reducer (
    .clk              (clk),
    .rst_n            (rst_n),
    .fold_valid       (fold_valid),
    .fold_bin         (fold_bin),
    .fold_c           (fold_c),
    .fold_last        (fold_last),
    .fold_abort       (fold_abort),
    .fold_tag         (fold_tag),
    .cfg_pilot_blocks (cfg_pilot_blocks),
    .sum_valid        (sum_valid),
    .sum_beat         (sum_beat),
    .sum_tag          (sum_tag),
    .sum_data         (sum_data)
  );

  // drive a second reducer directly with full 24-bit sums
  logic         direct_valid = 1'b0;
  logic [5:0]   direct_bin = 6'd0;
  logic [191:0] direct_c = 192'd0;
  logic         direct_last = 1'b0;
  logic [1:0]   direct_tag = 2'd0;
  logic [7:0]   direct_pilot_blocks = 8'd4;
  logic         direct_sum_valid;
  logic [1:0]   direct_sum_beat;
  logic [1:0]   direct_sum_tag;
  logic [63:0]  direct_sum_data;

  equ_reducer u_reducer_direct (
    .clk              (clk),
    .rst_n            (rst_n),
    .fold_valid       (direct_valid),
    .fold_bin         (direct_bin),
    .fold_c           (direct_c),
    .fold_last        (direct_last),
    .fold_abort       (1'b0),
    .fold_tag         (direct_tag),
    .cfg_pilot_blocks (direct_pilot_blocks),
    .sum_valid        (direct_sum_valid),
    .sum_beat         (direct_sum_beat),
    .sum_tag          (direct_sum_tag),
    .sum_data         (direct_sum_data)
  );

  int          errors = 0;
  int          summaries_checked = 0;
  int          aborts_seen = 0;
  longint      cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("[%0d] ERROR %s", cycle, message);
  endtask

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // compute the reference values
  function automatic longint round_shift(input longint value, input int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic logic [15:0] sat16(input longint value);
    if (value > 32767) begin
      return 16'h7FFF;
    end
    if (value < -32768) begin
      return 16'h8000;
    end
    return 16'(value);
  endfunction

  function automatic longint wrap24(input longint value);
    return longint'($signed(24'(value)));
  endfunction

  function automatic logic [15:0] lfsr_step(input logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  typedef struct {
    logic [63:0] beat [4];
    logic [1:0]  tag;
  } summary_t;

  summary_t expected [$];
  summary_t direct_expected [$];

  // build the four beats from the final sums of a period
  function automatic summary_t make_summary(input longint sums [64][8], input int pilot_blocks,
                                            input logic [1:0] tag);
    summary_t    summary;
    longint      mean_scale;
    longint      slope_scale;
    logic [15:0] mean [8];
    logic [15:0] slope [8];
    mean_scale  = (longint'(1) <<< 20) / pilot_blocks;
    slope_scale = (longint'(1) <<< 32) / (1365 * pilot_blocks);
    for (int v = 0; v < 8; v++) begin
      longint s0 = 0;
      longint s1 = 0;
      for (int k = 0; k < 64; k++) begin
        s0 += sums[k][v];
        s1 += longint'(2 * k - 63) * sums[k][v];
      end
      mean[v]  = sat16(round_shift(s0 * mean_scale, 22));
      slope[v] = sat16(round_shift(s1 * slope_scale, 28));
    end
    summary.beat[0] = {mean[0], mean[1], mean[2], mean[3]};
    summary.beat[1] = {mean[4], mean[5], mean[6], mean[7]};
    summary.beat[2] = {slope[0], slope[1], slope[2], slope[3]};
    summary.beat[3] = {slope[4], slope[5], slope[6], slope[7]};
    summary.tag = tag;
    return summary;
  endfunction

  // check the beats of one reducer against its queue
  task automatic check_beats(input string name, ref summary_t queue [$], input logic valid,
                             input logic [1:0] beat, input logic [1:0] tag, input logic [63:0] data,
                             ref int beat_count, ref longint last_beat_cycle, input bit check_latency);
    if (!valid) begin
      if (beat_count != 0) begin
        fail($sformatf("%s summary stopped after %0d beats", name, beat_count));
        beat_count = 0;
      end
      return;
    end
    if (queue.size() == 0) begin
      fail($sformatf("%s unexpected beat %0d, data %h", name, beat, data));
      return;
    end
    if (beat != 2'(beat_count)) begin
      fail($sformatf("%s beat number %0d, expected %0d", name, beat, beat_count));
    end
    if (beat_count == 0 && check_latency) begin
      if (cycle - last_bin_cycle > SUMMARY_LIMIT) begin
        fail($sformatf("%s first beat %0d cycles after the last pilot bin", name, cycle - last_bin_cycle + 2));
      end
      if (cycle - last_bin_cycle + 2 > worst_latency) begin
        worst_latency = cycle - last_bin_cycle + 2;
      end
    end
    if (tag != queue[0].tag) begin
      fail($sformatf("%s tag %0d, expected %0d", name, tag, queue[0].tag));
    end
    if (data != queue[0].beat[beat_count]) begin
      fail($sformatf("%s beat %0d data %h, expected %h", name, beat_count, data,
                     queue[0].beat[beat_count]));
    end
    beat_count++;
    if (beat_count == 4) begin
      beat_count = 0;
      void'(queue.pop_front());
      summaries_checked++;
    end
  endtask

  longint last_bin_cycle = 0;
  longint worst_latency = 0;
  int     lane_beats = 0;
  int     direct_beats = 0;
  longint lane_beat_cycle = 0;
  longint direct_beat_cycle = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      check_beats("lane", expected, sum_valid, sum_beat, sum_tag, sum_data, lane_beats,
                  lane_beat_cycle, 1'b1);
      check_beats("direct", direct_expected, direct_sum_valid, direct_sum_beat, direct_sum_tag,
                  direct_sum_data, direct_beats, direct_beat_cycle, 1'b0);
      if (fold_abort) begin
        aborts_seen++;
      end
      if (acc_valid) begin
        last_bin_cycle <= cycle;
      end
    end
  end

  // send commands
  task automatic command(input logic [2:0] op, input logic [3:0] addr, input logic [63:0] data);
    cmd_valid <= 1'b1;
    cmd_op    <= op;
    cmd_addr  <= addr;
    cmd_data  <= data;
    @(posedge clk);
    cmd_valid <= 1'b0;
    cmd_op    <= 3'd0;
  endtask

  task automatic configure(input logic [7:0] pilot_raw, input logic [15:0] seed_a,
                           input logic [15:0] seed_b);
    command(CMD_CFG, REG_PILOT_BLOCKS, 64'(pilot_raw));
    command(CMD_CFG, REG_SEED_A, 64'(seed_a));
    command(CMD_CFG, REG_SEED_B, 64'(seed_b));
    command(CMD_APPLY, 4'd0, 64'd0);
    cycles(2);
  endtask


  // model the lane registers and APPLY
  logic [63:0] model_shadow [8];
  logic [63:0] model_active [8];
  bit          model_armed = 1'b0;
  logic        model_cmd_valid = 1'b0;
  logic [2:0]  model_cmd_op;
  logic [3:0]  model_cmd_addr;
  logic [63:0] model_cmd_data;
  logic [1:0]  model_tag = 2'd0;
  int          applies_seen = 0;

  function automatic logic [63:0] register_reset(input int address);
    case (address)
      0: return 64'(RST_MU_SHIFT);
      1: return 64'(RST_BETA_SHIFT);
      2: return 64'(RST_PILOT_BLOCKS);
      3: return 64'(RST_SEED_A);
      4: return 64'(RST_SEED_B);
      5: return 64'(RST_GAIN);
      6: return 64'(RST_DET_FLOOR);
      default: return 64'(RST_ERR_LIMIT);
    endcase
  endfunction

  function automatic logic [63:0] register_value(input int address, input logic [63:0] data);
    case (address)
      0, 1: return 64'(data[3:0]);
      2: return (data[7:1] == 7'd0) ? 64'd2 : 64'({data[7:1], 1'b0});
      6: return (data[15:0] == 16'd0) ? 64'd1 : 64'(data[15:0]);
      7: return 64'(data[17:0]);
      default: return 64'(data[15:0]);
    endcase
  endfunction

  initial begin
    for (int i = 0; i < 8; i++) begin
      model_shadow[i] = register_reset(i);
      model_active[i] = register_reset(i);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      model_cmd_valid <= 1'b0;
    end else begin
      // compare the active registers of the last cycle
      if (64'(cfg_mu_shift) != model_active[0] || 64'(cfg_beta_shift) != model_active[1]
          || 64'(cfg_pilot_blocks) != model_active[2] || 64'(cfg_seed_a) != model_active[3]
          || 64'(cfg_seed_b) != model_active[4] || 64'(cfg_gain) != model_active[5]
          || 64'(cfg_det_floor) != model_active[6]) begin
        fail($sformatf("cfg_* %h %h %h %h %h %h %h differ from the model", cfg_mu_shift, cfg_beta_shift,
                       cfg_pilot_blocks, cfg_seed_a, cfg_seed_b, cfg_gain, cfg_det_floor));
      end
      if (tag_next != model_tag) begin
        fail($sformatf("tag_next %0d, expected %0d", tag_next, model_tag));
      end
      if (model_valid != (model_cmd_valid && model_cmd_op == CMD_MODEL)
          || (model_valid && (model_beat != model_cmd_addr[1:0] || model_data != model_cmd_data))) begin
        fail("MODEL beat not passed on");
      end

      // act on the command registered in the lane
      if (acc_valid && acc_bin == 6'd0 && acc_pstart && model_armed) begin
        model_active = model_shadow;
        model_armed  = 1'b0;
        applies_seen++;
      end else if (model_cmd_valid && model_cmd_op == CMD_APPLY) begin
        model_armed = 1'b1;
      end
      if (model_cmd_valid && model_cmd_op == CMD_CFG && model_cmd_addr < 4'd8) begin
        model_shadow[model_cmd_addr] = register_value(int'(model_cmd_addr), model_cmd_data);
      end
      if (model_cmd_valid && model_cmd_op == CMD_TAG) begin
        model_tag = model_cmd_addr[1:0];
      end
      model_cmd_valid <= cmd_valid;
      model_cmd_op    <= cmd_op;
      model_cmd_addr  <= cmd_addr;
      model_cmd_data  <= cmd_data;
    end
  end

  // model the error monitor, copy and restore
  int  error_amplitude = 512;
  int  block_energy = 0;
  bit  block_disturbed = 1'b0;
  bit  previous_disturbed = 1'b1;
  bit  good_valid = 1'b0;
  bit  role_copy = 1'b0;
  bit  role_restore = 1'b0;
  bit  next_copy = 1'b0;
  bit  next_restore = 1'b0;
  int  blend_from = 64;
  int  blend_to = 64;
  int  copies_checked = 0;
  int  restores_checked = 0;
  int  blended_restores = 0;
  int  cuts_seen = 0;

  // carry the expected decisions with the bin and compare them at t+5
  logic expect_restore = 1'b0;
  logic expect_copy = 1'b0;
  logic expect_seed = 1'b0;

  typedef struct packed {
    logic valid;
    logic restore;
    logic copy;
    logic first;
    logic seed;
  } expected_bin_t;

  expected_bin_t expected_line [3];

  function automatic bit blend_active(input int k);
    return k >= blend_from && k < blend_to;
  endfunction

  function automatic void start_block();
    role_copy       = next_copy;
    role_restore    = next_restore;
    block_disturbed = role_restore;
    block_energy    = 0;
  endfunction

  // only a steady block copies when it passes and restores when it fails
  function automatic void end_block(input bit complete);
    bit pass;
    bit steady;
    bit clean;
    bit valid_after;
    if (complete) begin
      pass         = block_energy <= int'(model_active[7]);
      steady       = !block_disturbed && !previous_disturbed;
      clean        = pass && steady;
      valid_after  = good_valid || role_copy;
      next_copy    = clean;
      next_restore = !pass && steady && valid_after;
      good_valid   = valid_after && !clean;
    end else begin
      next_copy    = 1'b0;
      next_restore = 1'b0;
      cuts_seen++;
    end
    previous_disturbed = block_disturbed;
  endfunction

  always @(posedge clk) begin
    expected_bin_t entry;
    entry = expected_line[2];
    if (!rst_n) begin
      expected_line <= '{default: '0};
      seed_valid    <= 1'b0;
    end else begin
      if (!init_busy) begin
        // a blended bin of a restore block keeps its blend
        if (bin_restore != (entry.valid && entry.restore && !entry.seed) || bin_copy != (entry.valid && entry.copy)) begin
          fail($sformatf("restore %b copy %b, expected %b %b", bin_restore, bin_copy,
                         entry.valid && entry.restore && !entry.seed, entry.valid && entry.copy));
        end
        copies_checked   += int'(entry.valid && entry.copy);
        restores_checked += int'(entry.valid && entry.restore && !entry.seed);
        blended_restores += int'(entry.valid && entry.restore && entry.seed);
      end
      expected_line[0] <= {acc_valid, expect_restore, expect_copy, acc_bin == 6'd0, expect_seed};
      expected_line[1] <= expected_line[0];
      expected_line[2] <= expected_line[1];
      seed_valid       <= expected_line[1].valid && expected_line[1].seed;
    end
  end

  // generate the bins
  function automatic logic [9:0] extreme(input bit negative);
    return negative ? 10'h200 : 10'h1FF;
  endfunction

  function automatic logic [39:0] make_x(input int pattern, input int k, input logic [1:0] pilot_a,
                                         input logic [1:0] pilot_b);
    bit flip;
    case (pattern)
      X_EXTREME: begin
        return {extreme($urandom_range(1)), extreme($urandom_range(1)),
                extreme($urandom_range(1)), extreme($urandom_range(1))};
      end
      X_ALIGNED, X_RAMP: begin
        flip = (pattern == X_RAMP) && (k < 32);
        return {extreme(pilot_a[0] ^ flip), extreme(pilot_a[1] ^ flip),
                extreme(pilot_b[0] ^ flip), extreme(pilot_b[1] ^ flip)};
      end
      default: begin
        return 40'({$urandom, $urandom});
      end
    endcase
  endfunction

  // hold the reference state of the period in flight
  longint      reference_sums [64][8];
  logic [15:0] reference_a;
  logic [15:0] reference_b;

  // set the chance of an idle cycle before a bin, in percent
  int     gap_chance = 30;

  task automatic drive_bin(input int k, input logic [39:0] x, input bit pilot, input bit pstart,
                           input bit drop = 1'b0);
    logic [39:0] e;
    while ($urandom_range(99) < gap_chance) begin
      acc_valid <= 1'b0;
      @(posedge clk);
    end
    for (int i = 0; i < 4; i++) begin
      e[10 * i +: 10] = 10'($signed($urandom_range(0, 2 * error_amplitude - 1)) - error_amplitude);
      block_energy += (e[10 * i + 9] ? -int'($signed(e[10 * i +: 10])) : int'(e[10 * i +: 10]));
    end
    blk_drop   <= drop;
    acc_valid  <= 1'b1;
    acc_bin    <= 6'(k);
    acc_x      <= x;
    acc_e      <= e;
    acc_pilot  <= pilot;
    acc_pstart <= pstart;
    expect_restore <= role_restore;
    expect_copy    <= role_copy;
    expect_seed    <= blend_active(k);
    block_disturbed |= blend_active(k);
    @(posedge clk);
    acc_valid  <= 1'b0;
    blk_drop   <= 1'b0;
  endtask

  // cut a block after its last bin, then drain as the ingress does
  task automatic cut_block(input bit drop_sent);
    if (!drop_sent) begin
      cycles($urandom_range(2));
      blk_drop <= 1'b1;
      @(posedge clk);
      blk_drop <= 1'b0;
    end
    cycles(DRAIN_CYCLES);
  endtask

  // send one block, add it to the reference unless b < 0, and cut it after cut_after bins
  task automatic send_block(input int b, input int pattern, input bit pilot, input bit pstart,
                            input int cut_after = 64, input bit drop_with_bin = 1'b0);
    logic [1:0] pilot_a;
    logic [1:0] pilot_b;
    pilot_a = reference_a[1:0];
    pilot_b = reference_b[1:0] ^ {2{b[0]}};
    start_block();
    for (int k = 0; k < 64; k++) begin
      logic [39:0] x;
      if (k == cut_after) begin
        break;
      end
      x = make_x(pattern, k, pilot_a, pilot_b);
      drive_bin(k, x, pilot, pstart, drop_with_bin && (k == cut_after - 1));
      if (b >= 0) begin
        add_terms(b, k, x, pilot_a, pilot_b);
      end
    end
    end_block(cut_after >= 64);
    if (cut_after < 64) begin
      cut_block(drop_with_bin);
    end else begin
      cycles($urandom_range(2));
    end
    if (b >= 0 && b % 2 == 1) begin
      reference_a = lfsr_step(lfsr_step(reference_a));
      reference_b = lfsr_step(lfsr_step(reference_b));
    end
  endtask

  // add x conj(p) of one bin to the reference sums
  task automatic add_terms(input int b, input int k, input logic [39:0] x, input logic [1:0] pilot_a,
                           input logic [1:0] pilot_b);
    longint component [4];
    longint a_re;
    longint a_im;
    longint b_re;
    longint b_im;
    longint term [8];
    component[0] = longint'($signed(x[39:30]));
    component[1] = longint'($signed(x[29:20]));
    component[2] = longint'($signed(x[19:10]));
    component[3] = longint'($signed(x[9:0]));
    a_re = pilot_a[0] ? -1 : 1;
    a_im = pilot_a[1] ? -1 : 1;
    b_re = pilot_b[0] ? -1 : 1;
    b_im = pilot_b[1] ? -1 : 1;
    for (int pol = 0; pol < 2; pol++) begin
      longint re = component[2 * pol];
      longint im = component[2 * pol + 1];
      term[4 * pol]     = re * a_re + im * a_im;
      term[4 * pol + 1] = im * a_re - re * a_im;
      term[4 * pol + 2] = re * b_re + im * b_im;
      term[4 * pol + 3] = im * b_re - re * b_im;
    end
    for (int v = 0; v < 8; v++) begin
      reference_sums[k][v] = wrap24((b == 0) ? term[v] : reference_sums[k][v] + term[v]);
    end
  endtask

  function automatic int effective_blocks(input logic [7:0] raw);
    return (raw[7:1] == 7'd0) ? 2 : int'({raw[7:1], 1'b0});
  endfunction

  // send one estimate period, which a cut block ends without a summary
  task automatic run_period(input string name, input logic [7:0] pilot_raw, input logic [15:0] seed_a,
                            input logic [15:0] seed_b, input int pattern, input int cut_block_index = -1,
                            input int cut_after = 0, input bit drop_with_bin = 1'b0);
    logic [1:0] tag;
    int         blocks;
    tag = 2'($urandom);
    command(CMD_TAG, 4'(tag), 64'd0);
    configure(pilot_raw, seed_a, seed_b);
    blocks = effective_blocks(pilot_raw);
    reference_a = seed_a;
    reference_b = seed_b;
    $display("[%0d] period %s: P = %0d, seeds %h %h, tag %0d%s", cycle, name, blocks, seed_a, seed_b,
             tag, (cut_block_index >= 0) ? $sformatf(", block %0d cut after %0d bins",
                                                       cut_block_index, cut_after) : "");
    for (int b = 0; b < blocks; b++) begin
      if (b == cut_block_index) begin
        send_block(b, pattern, 1'b1, b == 0, cut_after, drop_with_bin);
        // the rest of the period must not complete it
        for (int rest = b; rest < blocks; rest++) begin
          send_block(-1, pattern, 1'b1, 1'b0);
        end
        cycles(100);
        return;
      end
      send_block(b, pattern, 1'b1, b == 0);
    end
    begin
      summary_t summary;
      summary = make_summary(reference_sums, blocks, tag);
      expected.push_back(summary);
    end
    // keep the next period start 256 cycles away, as the pool requires
    cycles(260);
  endtask

  // wait until every expected summary has left
  task automatic settle(input string name);
    int waited = 0;
    while ((expected.size() != 0 || direct_expected.size() != 0) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    cycles(10);
    $display("[%0d] %s done: %0d summaries checked, %0d errors", cycle, name, summaries_checked, errors);
  endtask

  // feed the second reducer random or extreme 24-bit sums
  task automatic direct_period(input int pilot_blocks, input int style);
    longint sums [64][8];
    summary_t summary;
    direct_pilot_blocks = 8'(pilot_blocks);
    cycles(60);
    for (int k = 0; k < 64; k++) begin
      for (int v = 0; v < 8; v++) begin
        case (style)
          0: sums[k][v] = wrap24(longint'($urandom));
          1: sums[k][v] = (k < 32) ? -(longint'(1) <<< 23) : (longint'(1) <<< 23) - 1;
          2: sums[k][v] = ($urandom_range(1) != 0) ? -(longint'(1) <<< 23) : (longint'(1) <<< 23) - 1;
          default: sums[k][v] = wrap24(longint'($urandom) >>> 14);
        endcase
      end
    end
    summary = make_summary(sums, pilot_blocks, 2'(style));
    direct_expected.push_back(summary);
    for (int k = 0; k < 64; k++) begin
      direct_valid <= 1'b1;
      direct_bin   <= 6'(k);
      direct_last  <= k == 63;
      direct_tag   <= 2'(style);
      for (int v = 0; v < 8; v++) begin
        direct_c[24 * v +: 24] <= 24'(sums[k][v]);
      end
      @(posedge clk);
    end
    direct_valid <= 1'b0;
    direct_last  <= 1'b0;
    cycles(40);
  endtask

  initial begin
    int aborts_expected = 0;

    rst_n = 1'b0;
    cycles(16);
    rst_n <= 1'b1;
    init_busy <= 1'b1;
    cycles(64);
    init_busy <= 1'b0;
    cycles(60);
    $display("[%0d] reset and sweep done", cycle);

    // reset settings, then P = 2, 4 and 254
    run_period("reset values", RST_PILOT_BLOCKS, RST_SEED_A, RST_SEED_B, X_RANDOM);
    run_period("P 2", 8'd2, 16'($urandom), 16'($urandom), X_RANDOM);
    run_period("P 4", 8'd4, 16'($urandom), 16'($urandom), X_RANDOM);
    settle("random input periods");

    gap_chance = 0;
    run_period("P 254 extreme", 8'd254, 16'($urandom), 16'($urandom), X_EXTREME);
    run_period("P 254 aligned", 8'd254, 16'($urandom), 16'($urandom), X_ALIGNED);
    run_period("P 254 ramp", 8'd255, 16'($urandom), 16'($urandom), X_RAMP);
    run_period("P 2 ramp", 8'd3, 16'($urandom), 16'($urandom), X_RAMP);
    gap_chance = 30;
    settle("full-scale periods");

    // odd and zero writes of PILOT_BLOCKS, a zero seed
    run_period("P written 0", 8'd0, 16'd0, 16'($urandom), X_RANDOM);
    run_period("P written 1", 8'd1, 16'($urandom), 16'd0, X_RANDOM);
    run_period("P written 7", 8'd7, 16'($urandom), 16'($urandom), X_RANDOM);
    settle("register normalization");

    // dropped periods
    run_period("cut in block 1", 8'd4, 16'($urandom), 16'($urandom), X_RANDOM, 1, 17);
    run_period("after the cut", 8'd4, 16'($urandom), 16'($urandom), X_RANDOM);
    aborts_expected++;
    run_period("cut in the last block", 8'd4, 16'($urandom), 16'($urandom), X_RANDOM, 3, 40);
    aborts_expected++;
    run_period("last block cut after bin 0", 8'd2, 16'($urandom), 16'($urandom), X_RANDOM, 1, 1);
    aborts_expected++;
    run_period("last block cut with bin 5", 8'd2, 16'($urandom), 16'($urandom), X_RANDOM, 1, 6, 1'b1);
    run_period("last block cut with bin 0", 8'd2, 16'($urandom), 16'($urandom), X_RANDOM, 1, 1, 1'b1);
    run_period("start block cut", 8'd2, 16'($urandom), 16'($urandom), X_RANDOM, 0, 5);
    run_period("start block cut with bin 0", 8'd4, 16'($urandom), 16'($urandom), X_RANDOM, 0, 1, 1'b1);
    run_period("after the cuts", 8'd6, 16'($urandom), 16'($urandom), X_RANDOM);
    settle("cut blocks");

    $display("[%0d] period ended by a block without bin_pilot", cycle);
    configure(8'd4, 16'($urandom), 16'($urandom));
    send_block(-1, X_RANDOM, 1'b1, 1'b1);
    send_block(-1, X_RANDOM, 1'b1, 1'b0);
    send_block(-1, X_RANDOM, 1'b0, 1'b0);
    send_block(-1, X_RANDOM, 1'b1, 1'b0);
    send_block(-1, X_RANDOM, 1'b1, 1'b0);
    send_block(-1, X_RANDOM, 1'b1, 1'b0);
    cycles(100);

    $display("[%0d] period ended by a new bin_pstart", cycle);
    send_block(-1, X_RANDOM, 1'b1, 1'b1);
    send_block(-1, X_RANDOM, 1'b1, 1'b0);
    send_block(-1, X_RANDOM, 1'b1, 1'b0);
    run_period("restarted period", 8'd4, 16'($urandom), 16'($urandom), X_RANDOM);

    $display("[%0d] pilot blocks outside a period", cycle);
    send_block(-1, X_RANDOM, 1'b1, 1'b0);
    send_block(-1, X_RANDOM, 1'b1, 1'b0);
    send_block(-1, X_RANDOM, 1'b1, 1'b0);
    send_block(-1, X_RANDOM, 1'b1, 1'b0);
    cycles(100);
    settle("foreign blocks");

    if (aborts_seen != aborts_expected) begin
      fail($sformatf("%0d fold_abort pulses, expected %0d", aborts_seen, aborts_expected));
    end

    // random P and seeds, back to back bins
    for (int i = 0; i < 12; i++) begin
      gap_chance = (i % 2 == 0) ? 0 : 50;
      run_period($sformatf("random %0d", i), 8'($urandom_range(2, 40)), 16'($urandom),
                 16'($urandom), X_RANDOM);
    end
    settle("random periods");

    // error monitor, copy and restore, with blends and cut blocks
    $display("[%0d] control decisions: ERR_LIMIT 40000, mixed error levels", cycle);
    command(CMD_CFG, REG_ERR_LIMIT, 64'd40000);
    command(CMD_APPLY, 4'd0, 64'd0);
    cycles(2);
    send_block(-1, X_RANDOM, 1'b1, 1'b1);
    for (int i = 0; i < 300; i++) begin
      error_amplitude = ($urandom_range(3) == 0) ? 512 : 100;
      gap_chance = ($urandom_range(1) == 0) ? 0 : 20;
      if ($urandom_range(4) == 0) begin
        blend_from = $urandom_range(63);
        blend_to   = blend_from + $urandom_range(1, 64);
      end
      if ($urandom_range(9) == 0) begin
        send_block(-1, X_RANDOM, 1'b0, 1'b0, $urandom_range(1, 63), 1'($urandom_range(1)));
      end else begin
        send_block(-1, X_RANDOM, 1'b0, 1'b0);
      end
      blend_from = 64;
      if (i % 50 == 49) begin
        $display("[%0d] %0d blocks: %0d copy bins, %0d restore bins, %0d blended bins of restore blocks, %0d cut blocks, %0d errors",
                 cycle, i + 1, copies_checked, restores_checked, blended_restores, cuts_seen, errors);
      end
    end
    error_amplitude = 512;
    gap_chance = 30;
    cycles(20);

    // full-range sums into the second reducer
    direct_period(2, 0);
    direct_period(2, 1);
    direct_period(2, 2);
    direct_period(254, 1);
    direct_period(128, 0);
    direct_period(6, 3);
    settle("direct reducer");

    $display("[%0d] %0d applies, %0d copy bins, %0d restore bins checked, first beat at most %0d cycles after acceptance",
             cycle, applies_seen, copies_checked, restores_checked, worst_latency);
    if (summaries_checked == 0 || copies_checked == 0 || restores_checked == 0 || blended_restores == 0) begin
      fail("a check never ran");
    end
    if (errors == 0) begin
      $display("[%0d] equ_corr_tb PASS (%0d summaries)", cycle, summaries_checked);
    end else begin
      $display("[%0d] equ_corr_tb FAIL with %0d errors", cycle, errors);
    end
    $finish;
  end

endmodule
