// 400G trace check against the reference model

module x400g_check;

  import equ_pkg::*;
  import equ_model_pkg::*;

  localparam int LANES = 8;
  localparam int ALWAYS_ON = 4;
  localparam int BLOCK_BINS = 64;
  localparam int SHOWN_ERRORS = 30;

  // The first blended bin is taken RESEED_LATENCY cycles after MODEL beat 3
  // reaches the lane's port, give or take the link and the bin pacing.
  localparam int BLEND_EARLIEST = RESEED_LATENCY - 3;
  localparam int BLEND_LATEST = RESEED_LATENCY + 3;

  typedef struct {
    int          bin;
    logic [39:0] x;
    logic [39:0] e;
    longint      taken;
  } processed_t;

  int errors = 0;

  function automatic void fail(longint at, string message);
    errors++;
    if (errors <= SHOWN_ERRORS)
      $display("ERROR cycle %0d: %s", at, message);
  endfunction

  // Lane state

  processed_t   expect_q [LANES][$];
  logic [127:0] work [LANES][BLOCK_BINS];
  int           bin_count [LANES];
  logic [23:0]  shadow [LANES][8];
  logic [23:0]  active [LANES][8];
  bit           armed [LANES];
  logic [1:0]   tag_next [LANES];
  bit           block_pilot [LANES];

  // periods
  bit           period_open [LANES];
  int           period_blocks [LANES];
  int           period_block [LANES];
  logic [15:0]  period_seed_a [LANES];
  logic [15:0]  period_seed_b [LANES];
  logic [1:0]   period_tag [LANES];
  logic [39:0]  period_x [LANES][$];
  logic [255:0] predicted [LANES][$];
  logic [1:0]   predicted_tag [LANES][$];
  logic [63:0]  beats [LANES][4];
  int           next_beat [LANES];
  logic [255:0] reported [LANES][64];
  int           summaries [LANES];

  // pool and re-seeds
  equ_pool_model pool = new();
  logic [255:0] swept [64][LANES];
  int           sweeps = 0;
  logic [63:0]  model_beats [LANES][4];
  int           models [LANES];
  bit           pending [LANES];
  logic [127:0] pending_c [LANES];
  logic [127:0] pending_d [LANES];
  longint       pending_at [LANES];
  bit           blending [LANES];
  int           blend_left [LANES];
  logic [127:0] blend_c [LANES];
  logic [127:0] blend_d [LANES];

  // figures
  bit           vdds = 1'b1;
  longint       taps_checked [LANES];
  longint       taps_blended [LANES];
  int           blends [LANES];
  int           blends_off [LANES];
  int           reseeds [LANES];
  int           skipped [LANES];
  int           discarded [LANES];
  int           cut [LANES];
  int           blocks [LANES];
  int           periods [LANES];
  int           offset_low = 1000;
  int           offset_high = -1000;

  function automatic void lane_reset(int l, longint at);
    logic [127:0] identity;
    identity = init_tap(RST_GAIN);
    if (expect_q[l].size() > 0) begin
      if (l < ALWAYS_ON)
        fail(at, $sformatf("lane %0d reset with %0d taps outstanding", l, expect_q[l].size()));
      cut[l] += expect_q[l].size();
      expect_q[l].delete();
    end
    for (int k = 0; k < BLOCK_BINS; k++)
      work[l][k] = identity;
    bin_count[l] = 0;
    shadow[l] = '{24'(RST_MU_SHIFT), 24'(RST_BETA_SHIFT), 24'(RST_PILOT_BLOCKS), 24'(RST_SEED_A),
                  24'(RST_SEED_B), 24'(RST_GAIN), 24'(RST_DET_FLOOR), 24'(RST_ERR_LIMIT)};
    active[l] = shadow[l];
    armed[l] = 0;
    tag_next[l] = 0;
    block_pilot[l] = 0;
    period_open[l] = 0;
    next_beat[l] = 0;
    pending[l] = 0;
    blending[l] = 0;
  endfunction

  // Bins and taps

  function automatic void take_bin(longint at, int l, bit first, bit pilot, bit pstart,
                                   logic [39:0] x, logic [39:0] e);
    processed_t bin;
    logic [39:0] pilots [];
    if (bin_count[l] == 0) begin
      // a late or missing start is discarded
      if (!first) begin
        discarded[l]++;
        return;
      end

      // apply the shadows and open a period at a pstart block
      block_pilot[l] = pilot;
      if (pilot && pstart) begin
        if (armed[l]) begin
          active[l] = shadow[l];
          armed[l] = 0;
        end
        if (period_open[l])
          fail(at, $sformatf("lane %0d: period dropped by a new pstart", l));
        period_open[l] = 1;
        period_blocks[l] = pilot_blocks(int'(active[l][2]));
        period_block[l] = 0;
        period_seed_a[l] = active[l][3][15:0];
        period_seed_b[l] = active[l][4][15:0];
        period_tag[l] = tag_next[l];
        period_x[l].delete();
      end else if (period_open[l] && !pilot) begin
        fail(at, $sformatf("lane %0d: period dropped by a data block", l));
        period_open[l] = 0;
      end
    end else if (first) begin
      fail(at, $sformatf("lane %0d: early bin_first at bin %0d", l, bin_count[l]));
    end

    bin.bin = bin_count[l];
    bin.x = x;
    bin.e = e;
    bin.taken = at;
    expect_q[l].push_back(bin);
    if (period_open[l] && block_pilot[l])
      period_x[l].push_back(x);

    // close the block, and the period after its last pilot block
    bin_count[l]++;
    if (bin_count[l] == BLOCK_BINS) begin
      bin_count[l] = 0;
      blocks[l]++;
      if (period_open[l] && block_pilot[l]) begin
        period_block[l]++;
        if (period_block[l] == period_blocks[l]) begin
          pilots = new[period_x[l].size()];
          foreach (pilots[i])
            pilots[i] = period_x[l][i];
          predicted[l].push_back(period_summary(pilots, period_blocks[l], period_seed_a[l],
                                                period_seed_b[l]));
          predicted_tag[l].push_back(period_tag[l]);
          period_open[l] = 0;
          periods[l]++;
        end
      end
    end
  endfunction

  function automatic void take_tap(longint at, int l, bit first, logic [127:0] data);
    processed_t   bin;
    logic [127:0] lms;
    logic [127:0] candidate;
    logic [127:0] expected;
    int           offset;
    string        kind;
    if (expect_q[l].size() == 0) begin
      fail(at, $sformatf("lane %0d: tap without a processed bin", l));
      return;
    end
    bin = expect_q[l].pop_front();
    lms = lms_tap(work[l][bin.bin], bin.x, bin.e, int'(active[l][0][3:0]));

    // start a blend inside the window, from the first bin that matches it
    if (pending[l]) begin
      offset = int'(bin.taken - pending_at[l]);
      if (offset >= BLEND_EARLIEST && offset <= BLEND_LATEST) begin
        candidate = blend_tap(lms, seed_tap(pending_c[l], pending_d[l], bin.bin),
                              int'(active[l][1][3:0]));
        if (data === candidate) begin
          pending[l] = 0;
          blending[l] = 1;
          blend_left[l] = BLOCK_BINS;
          blend_c[l] = pending_c[l];
          blend_d[l] = pending_d[l];
          blends[l]++;
          if (!vdds)
            blends_off[l]++;
          if (offset < offset_low)
            offset_low = offset;
          if (offset > offset_high)
            offset_high = offset;
        end
      end else if (offset > BLEND_LATEST) begin
        fail(at, $sformatf("lane %0d: no blend within %0d cycles of the model", l, BLEND_LATEST));
        pending[l] = 0;
      end
    end

    expected = lms;
    kind = "";
    if (blending[l]) begin
      kind = " (blended)";
      expected = blend_tap(lms, seed_tap(blend_c[l], blend_d[l], bin.bin), int'(active[l][1][3:0]));
      taps_blended[l]++;
      blend_left[l]--;
      if (blend_left[l] == 0)
        blending[l] = 0;
    end

    if (data !== expected)
      fail(at, $sformatf("lane %0d bin %0d: tap %h, model %h%s", l, bin.bin, data, expected, kind));
    if (first !== (bin.bin == 0))
      fail(at, $sformatf("lane %0d bin %0d: tap_first %b", l, bin.bin, first));
    work[l][bin.bin] = expected;
    taps_checked[l]++;
  endfunction

  // Summaries, pool and commands

  function automatic void take_summary(longint at, int l, int beat, logic [1:0] tag,
                                       logic [63:0] data);
    logic [255:0] summary;
    if (beat != next_beat[l]) begin
      fail(at, $sformatf("lane %0d: summary beat %0d out of order", l, beat));
      next_beat[l] = 0;
      return;
    end
    beats[l][beat] = data;
    next_beat[l] = (beat + 1) % 4;
    if (beat != 3)
      return;

    summary = {beats[l][3], beats[l][2], beats[l][1], beats[l][0]};
    if (predicted[l].size() == 0) begin
      fail(at, $sformatf("lane %0d: summary without a period", l));
      return;
    end
    if (summary !== predicted[l][0])
      fail(at, $sformatf("lane %0d: summary %h, model %h", l, summary, predicted[l][0]));
    if (tag !== predicted_tag[l][0])
      fail(at, $sformatf("lane %0d: summary tag %0d, latched %0d", l, tag, predicted_tag[l][0]));
    if (summaries[l] < 64)
      reported[l][summaries[l]] = predicted[l][0];
    void'(predicted[l].pop_front());
    void'(predicted_tag[l].pop_front());
    summaries[l]++;
  endfunction

  // pool period n over lanes 0 to 3, the only ones that send summaries
  function automatic void sweep_to(longint at, int n);
    logic [255:0] summary [8];
    logic [255:0] model [8];
    logic [7:0]   lanes;
    while (sweeps <= n && sweeps < 64) begin
      lanes = '0;
      foreach (summary[l]) begin
        summary[l] = '0;
        if (summaries[l] > sweeps) begin
          summary[l] = reported[l][sweeps];
          lanes[l] = 1'b1;
        end
      end
      if (lanes != 8'h0F)
        fail(at, $sformatf("sweep %0d: summaries of lanes %b", sweeps, lanes));
      void'(pool.sweep(summary, lanes, 32'(RST_ALPHA_SHIFT), model));
      foreach (model[l])
        swept[sweeps][l] = model[l];
      sweeps++;
    end
  endfunction

  function automatic void take_command(longint at, int l, int op, int addr, logic [63:0] data);
    logic [255:0] model;
    logic [127:0] c_tap;
    logic [127:0] d_tap;
    case (op)
      int'(CMD_CFG):
        shadow[l][addr[2:0]] = data[23:0];
      int'(CMD_APPLY):
        armed[l] = 1;
      int'(CMD_TAG):
        tag_next[l] = addr[1:0];
      int'(CMD_MODEL): begin
        model_beats[l][addr[1:0]] = data;
        if (addr == 3) begin
          if (l >= ALWAYS_ON) begin
            fail(at, $sformatf("lane %0d took a model without joining", l));
            return;
          end
          sweep_to(at, models[l]);
          model = {model_beats[l][3], model_beats[l][2], model_beats[l][1], model_beats[l][0]};
          if (model !== swept[models[l]][l])
            fail(at, $sformatf("lane %0d: model %h, pool model %h", l, model, swept[models[l]][l]));
          models[l]++;

          // take the re-seed from the model's own pool
          if (reseed(swept[models[l] - 1][l], active[l][5][15:0], active[l][6][15:0], c_tap, d_tap)) begin
            skipped[l]++;
          end else begin
            reseeds[l]++;
            pending[l] = 1;
            pending_c[l] = c_tap;
            pending_d[l] = d_tap;
            pending_at[l] = at;
          end
        end
      end
      default:
        fail(at, $sformatf("lane %0d: command %0d", l, op));
    endcase
  endfunction

  // Read the trace

  initial begin
    string  path;
    string  kind;
    int     fd;
    int     fields;
    longint at;
    int     l;
    int     first;
    int     pilot;
    int     pstart;
    int     beat;
    int     tag;
    int     op;
    int     addr;
    int     level;
    logic [39:0]  x;
    logic [39:0]  e;
    logic [127:0] tap;
    logic [63:0]  word;
    bit     ended;
    longint lines;

    if (!$value$plusargs("trace=%s", path)) begin
      $display("FAIL x400g_check: no +trace=FILE");
      $finish;
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("FAIL x400g_check: cannot read %s", path);
      $finish;
    end
    foreach (expect_q[i])
      lane_reset(i, 0);
    ended = 0;
    lines = 0;

    while (!ended) begin
      fields = $fscanf(fd, "%s %d", kind, at);
      if (fields != 2)
        break;
      lines++;
      case (kind)
        "bin": begin
          fields = $fscanf(fd, "%d %d %d %d %h %h", l, first, pilot, pstart, x, e);
          if (fields == 6) take_bin(at, l, first[0], pilot[0], pstart[0], x, e);
        end
        "tap": begin
          fields = $fscanf(fd, "%d %d %h", l, first, tap);
          if (fields == 3) take_tap(at, l, first[0], tap);
        end
        "sum": begin
          fields = $fscanf(fd, "%d %d %d %h", l, beat, tag, word);
          if (fields == 4) take_summary(at, l, beat, 2'(tag), word);
        end
        "cmd": begin
          fields = $fscanf(fd, "%d %d %d %h", l, op, addr, word);
          if (fields == 4) take_command(at, l, op, addr, word);
        end
        "rst": begin
          fields = $fscanf(fd, "%d", l);
          if (fields == 1) lane_reset(l, at);
        end
        "vdds", "req": begin
          fields = $fscanf(fd, "%d", level);
          if (kind == "vdds" && fields == 1) vdds = level[0];
        end
        "end": begin
          ended = 1;
          fields = 1;
        end
        default: fields = 0;
      endcase
      if (fields == 0) begin
        fail(at, $sformatf("unparsed trace line of kind %s", kind));
        break;
      end
    end
    if (!ended)
      fail(at, "trace ends without its end line");

    // every bin of lanes 0 to 3 has its tap, every period its summary and re-seed
    for (int i = ALWAYS_ON; i < LANES; i++)
      cut[i] += expect_q[i].size();
    for (int i = 0; i < ALWAYS_ON; i++) begin
      if (expect_q[i].size() > 0)
        fail(at, $sformatf("lane %0d: %0d bins without a tap", i, expect_q[i].size()));
      if (predicted[i].size() > 0)
        fail(at, $sformatf("lane %0d: %0d periods without a summary", i, predicted[i].size()));
      if (pending[i] || blending[i])
        fail(at, $sformatf("lane %0d: blend not finished", i));
      if (blends_off[i] < 2)
        fail(at, $sformatf("lane %0d: %0d re-seeds blended with VDDS off, 2 needed", i, blends_off[i]));
    end

    $display("x400g_check: %0d trace lines, %0d sweeps, first blended bin %0d to %0d cycles after beat 3",
             lines, sweeps, offset_low, offset_high);
    for (int i = 0; i < LANES; i++)
      $display("x400g_check: lane %0d: %0d blocks, %0d periods, %0d summaries, %0d models, %0d re-seeds (%0d skipped), %0d blends (%0d with VDDS off), %0d taps checked (%0d blended), %0d bins discarded, %0d taps cut by isolation",
               i, blocks[i], periods[i], summaries[i], models[i], reseeds[i], skipped[i], blends[i],
               blends_off[i], taps_checked[i], taps_blended[i], discarded[i], cut[i]);
    if (errors == 0)
      $display("PASS x400g_check: every tap, summary and model equals the reference model");
    else
      $display("FAIL x400g_check: %0d errors", errors);
    $finish;
  end

endmodule
