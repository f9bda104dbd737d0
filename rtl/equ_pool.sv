// Pool and smoother
module equ_pool (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   link_sum_valid,
  input  logic [15:0]  link_sum_beat,
  input  logic [15:0]  link_sum_tag,
  input  logic [511:0] link_sum_data,
  input  logic [7:0]   lane_open,
  input  logic [2:0]   cfg_alpha_shift,
  input  logic [7:0]   cfg_pool_timeout_next,
  input  logic [1:0]   beat_next,
  output logic [7:0]   sweep_lanes,
  output logic [1:0]   period_tag,
  output logic         sweep_done,
  output logic         sweep_skip,
  output logic [511:0] model_beats,
  output logic [7:0]   sum_busy
);

  import equ_pkg::*;

  // Sweep steps. Value i of the sweep leaves the report store on step i,
  // reaches the smoother bank on step i + 5 and the staging line on step i + 7.
  localparam logic [4:0] OFFSET_STEP  = 5'd2;
  localparam logic [4:0] SMOOTH_FIRST = 5'd5;
  localparam logic [4:0] SMOOTH_LAST  = 5'd21;
  localparam logic [4:0] LAST_STEP    = 5'd22;

  // Store position i holds field slot_field(i) of beat slot_beat(i). The order
  // puts each slope two steps ahead of the mean of the same Jones value.
  function automatic int slot_beat(int i);
    return 2 * (1 - (i / 2) % 2) + i / 8;
  endfunction

  function automatic int slot_field(int i);
    return 2 * ((i / 4) % 2) + i % 2;
  endfunction

  function automatic logic signed [15:0] saturate(logic signed [19:0] value);
    if (value[19:15] != {5{value[19]}}) begin
      return value[19] ? -16'sd32768 : 16'sd32767;
    end
    return value[15:0];
  endfunction

  // Shift right by amount and keep one fraction bit. Bit 0 is then the carry
  // into round(value / 2^amount), half up.
  function automatic logic signed [24:0] halve(logic signed [23:0] value, logic [2:0] amount);
    return $signed({value, 1'b0}) >>> amount;
  endfunction

  logic [1:0]  tag;
  logic [7:0]  active;
  logic [7:0]  reported;
  logic [7:4]  joined;
  logic [7:0]  timer;
  logic [7:0]  timeout_next;
  logic        expired;
  logic        sweeping;
  logic [4:0]  step;
  logic        sweep_start;
  logic        sweep_empty;
  logic        sweep_finish;
  logic        timer_running;
  logic [7:0]  waiting;
  logic [7:0]  counted_idle;
  logic [7:0]  written;
  logic [7:0]  completed;
  logic [7:0]  counted;

  logic signed [15:0] lane_head [8];

  assign active     = {lane_open[7:4] & joined, lane_open[3:0]};
  assign period_tag = tag;

  // decide when to sweep
  //
  // expired is timer >= timeout, registered from both values' next ones, so
  // that the start decision, which stops every report store, comes straight
  // from registers.
  assign timeout_next = (cfg_pool_timeout_next == 8'd0 || cfg_pool_timeout_next > MAX_POOL_TIMEOUT) ? MAX_POOL_TIMEOUT : cfg_pool_timeout_next;
  assign sweep_start  = !sweeping && timer_running && (waiting == 8'd0 || expired);
  assign sweep_empty  = sweep_start && reported == 8'd0;
  assign sweep_finish = sweeping && step == LAST_STEP;

  // The reporting set is frozen from the start cycle to the end of the sweep.
  // Each lane's store takes this hold (sweeping || sweep_start) from a copy
  // of the decision beside it (equ_pool_hold).
  assign timer_running = timer != 8'd0;
  assign waiting       = active & ~reported;

  for (genvar l = 0; l < 8; l++) begin : g_lane
    logic        valid;
    logic [1:0]  beat;
    logic [1:0]  lane_tag;
    logic [63:0] data;
    logic [1:0]  beat_count;
    logic        current;
    logic        has_report;
    logic        lane_hold;

    // Packed, as are the smoother bank and the staging line below: these
    // shift registers stay plain registers in synthesis, never a memory.
    logic [15:0][15:0] slot;

    assign valid    = link_sum_valid[l];
    assign beat     = link_sum_beat[2*l +: 2];
    assign lane_tag = link_sum_tag[2*l +: 2];
    assign data     = link_sum_data[64*l +: 64];

    equ_pool_hold u_hold (
      .sweeping      (sweeping),
      .timer_running (timer_running),
      .expired       (expired),
      .waiting       (waiting),
      .hold          (lane_hold)
    );

    assign written[l]   = valid && lane_tag == tag && !lane_hold;
    assign completed[l] = valid && beat == 2'd3 && beat_count == 2'd3;
    assign counted[l]   = completed[l] && written[l] && current && lane_open[l];

    // The count as the idle timer sees it. The timer starts only while it
    // stands at 0, when no sweep can start, so the hold is sweeping alone.
    assign counted_idle[l] = completed[l] && valid && lane_tag == tag && !sweeping && current && lane_open[l];
    assign sum_busy[l]  = beat_count != 2'd0;

    // A lane that closes in the start cycle is left out of the count here and
    // loses has_report at the same edge. During the sweep has_report is frozen
    // and masks the sums.
    assign reported[l]  = has_report && lane_open[l];
    assign lane_head[l] = has_report ? $signed(slot[0]) : 16'sd0;

    // collect beats 0 to 3 in consecutive cycles
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        beat_count <= 2'd0;
        current    <= 1'b0;
      end else if (valid && beat == 2'd0) begin
        beat_count <= 2'd1;
        current    <= written[l];
      end else if (valid && beat_count != 2'd0 && beat == beat_count) begin
        beat_count <= beat_count + 2'd1;
        current    <= current && written[l];
      end else begin
        beat_count <= 2'd0;
      end
    end

    // Write each beat straight into the store to avoid a second copy of the
    // report. A summary with the current tag therefore voids the lane's earlier
    // report from its beat 0 on, and only its beat 3 makes it a report again.
    always_ff @(posedge clk) begin
      if (sweeping) begin
        for (int i = 0; i < 15; i++) begin
          slot[i] <= slot[i + 1];
        end
      end else if (written[l]) begin
        for (int i = 0; i < 16; i++) begin
          if (beat == 2'(slot_beat(i))) begin
            slot[i] <= data[63 - 16 * slot_field(i) -: 16];
          end
        end
      end
    end

    // keep the report of this period
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        has_report <= 1'b0;
      end else if (sweep_finish || (!sweeping && !lane_open[l])) begin
        has_report <= 1'b0;
      end else if (counted[l]) begin
        has_report <= 1'b1;
      end else if (written[l]) begin
        has_report <= 1'b0;
      end
    end

    // join a switched lane with its first summary
    if (l >= 4) begin : g_join
      logic member;

      always_ff @(posedge clk) begin
        if (!rst_n || !lane_open[l]) begin
          member <= 1'b0;
        end else if (completed[l]) begin
          member <= 1'b1;
        end
      end

      assign joined[l] = member;
    end
  end

  // step through the sweep and advance the tag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag        <= 2'd0;
      sweeping   <= 1'b0;
      step       <= 5'd0;
      sweep_done <= 1'b0;
      sweep_skip <= 1'b0;
    end else begin
      sweep_done <= sweep_finish || sweep_empty;
      sweep_skip <= sweep_empty;
      if (sweep_finish || sweep_empty) begin
        tag <= tag + 2'd1;
      end
      if (sweep_start && !sweep_empty) begin
        sweeping <= 1'b1;
      end else if (sweep_finish) begin
        sweeping <= 1'b0;
      end
      if (sweep_start) begin
        step <= 5'd0;
      end else if (sweeping) begin
        step <= step + 5'd1;
      end
    end
  end

  // the lanes that receive the model: the active set of the cycle that
  // captures R
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_lanes <= 8'd0;
    end else if (sweep_start) begin
      sweep_lanes <= active;
    end
  end

  // count from the first report
  logic [7:0] timer_next;

  always_comb begin
    if (!rst_n || sweep_start) begin
      timer_next = 8'd0;
    end else if (timer != 8'd0) begin
      timer_next = timer + 8'd1;
    end else if (counted_idle != 8'd0) begin
      timer_next = 8'd1;
    end else begin
      timer_next = 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    timer   <= timer_next;
    expired <= timer_next >= timeout_next;
  end

  // count the reporting set and look up inv(n)
  logic [3:0]         lane_count;
  logic [4:0]         index_sum;
  logic signed [5:0]  offset;
  logic [16:0]        reciprocal;

  always_comb begin
    lane_count = 4'd0;
    index_sum  = 5'd0;
    for (int l = 0; l < 8; l++) begin
      lane_count = lane_count + 4'(reported[l]);
      index_sum  = index_sum + (reported[l] ? 5'(l) : 5'd0);
    end
  end

  assign offset = 6'(7 * lane_count) - 6'(2 * index_sum);

  always_comb begin
    case (lane_count)
      4'd1:    reciprocal = 17'd65536;
      4'd2:    reciprocal = 17'd32768;
      4'd3:    reciprocal = 17'd21845;
      4'd4:    reciprocal = 17'd16384;
      4'd5:    reciprocal = 17'd13107;
      4'd6:    reciprocal = 17'd10923;
      4'd7:    reciprocal = 17'd9362;
      default: reciprocal = 17'd8192;
    endcase
  end

  // capture the smoothing step
  logic [2:0] alpha;
  logic       load;
  logic       loaded;

  // A changed ALPHA_SHIFT reloads the smoother, because the bank holds its
  // values with the old number of fraction bits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alpha  <= 3'd0;
      load   <= 1'b0;
      loaded <= 1'b0;
    end else if (sweep_start && !sweep_empty) begin
      alpha  <= cfg_alpha_shift;
      load   <= !loaded || cfg_alpha_shift != alpha;
      loaded <= 1'b1;
    end
  end

  // add up each value over the reporting set
  logic signed [16:0] pair_sum [4];
  logic signed [18:0] value_sum;
  logic [16:0]        lane_reciprocal;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      pair_sum[p] <= 17'(lane_head[2*p]) + 17'(lane_head[2*p + 1]);
    end
  end

  // The start cycle puts the band offset q through the scale multiplier to
  // get q inv(n) before the first sum arrives.
  always_ff @(posedge clk) begin
    if (sweep_start) begin
      value_sum <= 19'(offset);
    end else begin
      value_sum <= 19'(pair_sum[0]) + 19'(pair_sum[1]) + 19'(pair_sum[2]) + 19'(pair_sum[3]);
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_start) begin
      lane_reciprocal <= reciprocal;
    end
  end

  // scale the sums to Cm and Sm
  logic signed [32:0] scale_product;
  logic signed [16:0] scaled;
  logic signed [19:0] offset_scale;

  equ_pool_mult #(
    .A_WIDTH       (19),
    .B_WIDTH       (18),
    .LOW_WIDTH     (9),
    .PRODUCT_WIDTH (33)
  ) u_scale (
    .clk      (clk),
    .a        (value_sum),
    .b        ({1'b0, lane_reciprocal}),
    .round_en (step != 5'd0),
    .product  (scale_product)
  );

  assign scaled = scale_product[32:16];

  always_ff @(posedge clk) begin
    if (sweeping && step == OFFSET_STEP) begin
      offset_scale <= scale_product[19:0];
    end
  end

  // move the centre to index 3.5
  logic signed [34:0] offset_product;
  logic signed [18:0] centre_move;

  equ_pool_mult #(
    .A_WIDTH       (17),
    .B_WIDTH       (20),
    .LOW_WIDTH     (10),
    .PRODUCT_WIDTH (35)
  ) u_offset (
    .clk      (clk),
    .a        (scaled),
    .b        (offset_scale),
    .round_en (1'b1),
    .product  (offset_product)
  );

  assign centre_move = offset_product[34:16];

  // form Pc for a mean and Sm for a slope
  logic signed [15:0] target;
  logic               mean_step;

  assign mean_step = step[1];

  always_ff @(posedge clk) begin
    target <= saturate(20'(scaled) + (mean_step ? 20'(centre_move) : 20'sd0));
  end

  // take the difference to the smoothed value
  logic [15:0][22:0] smooth;
  logic signed [22:0] target_scaled;
  logic signed [22:0] smooth_head;
  logic signed [23:0] difference;
  logic signed [22:0] previous;
  logic signed [22:0] smooth_next;

  assign target_scaled = 23'(target) <<< alpha;
  assign smooth_head   = load ? 23'sd0 : $signed(smooth[0]);

  always_ff @(posedge clk) begin
    difference <= 24'(target_scaled) - 24'(smooth_head);
    previous   <= smooth_head;
  end

  // A load takes the difference whole, which gives Pc << ALPHA_SHIFT.
  logic signed [24:0] difference_half;

  assign difference_half = halve(difference, load ? 3'd0 : alpha);
  assign smooth_next     = previous + difference_half[23:1] + 23'(difference_half[0]);

  // The bank shifts once more than it has entries, so the value in flight
  // between the head and the tail ends in its own place.
  always_ff @(posedge clk) begin
    if (sweeping && step >= SMOOTH_FIRST && step <= SMOOTH_LAST) begin
      for (int i = 0; i < 15; i++) begin
        smooth[i] <= smooth[i + 1];
      end
      smooth[15] <= smooth_next;
    end
  end

  // round the smoothed values to Mc and Ms
  logic signed [15:0] rounded;
  logic [14:0][15:0] staging;
  logic signed [15:0] model [16];

  logic signed [24:0] smooth_half;

  assign smooth_half = halve(24'($signed(smooth[15])), alpha);
  assign rounded     = smooth_half[16:1] + 16'(smooth_half[0]);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 14; i++) begin
      staging[i] <= staging[i + 1];
    end
    staging[14] <= rounded;
  end

  // load the model bank in beat order
  always_ff @(posedge clk) begin
    if (sweep_finish) begin
      for (int i = 0; i < 15; i++) begin
        model[4 * slot_beat(i) + slot_field(i)] <= staging[i];
      end
      model[4 * slot_beat(15) + slot_field(15)] <= rounded;
    end
  end

  // build the model beats of every lane
  //
  // The beat is served in two stages. The first takes the beat to serve in
  // the next cycle, selects its centre or slope and forms the slope's odd
  // multiples; the second adds them for each lane and saturates. model_beats
  // therefore holds, in each cycle, the beat that beat_next named two cycles
  // before.
  logic signed [15:0] base     [4];
  logic signed [18:0] multiple [4][4];
  logic [511:0]       model_next;

  // Beats 2 and 3 carry the slope to every lane, so the multiples are zeroed
  // and the slope takes the place of the centre.
  for (genvar f = 0; f < 4; f++) begin : g_field
    logic signed [15:0] centre;
    logic signed [15:0] slope;
    logic signed [18:0] lane_slope;

    assign centre     = beat_next[0] ? model[4 + f] : model[f];
    assign slope      = beat_next[0] ? model[12 + f] : model[8 + f];
    assign lane_slope = beat_next[1] ? 19'sd0 : 19'(slope);

    // multiply the slope by 1, 3, 5 and 7
    always_ff @(posedge clk) begin
      base[f]        <= beat_next[1] ? slope : centre;
      multiple[f][0] <= lane_slope;
      multiple[f][1] <= (lane_slope <<< 1) + lane_slope;
      multiple[f][2] <= (lane_slope <<< 2) + lane_slope;
      multiple[f][3] <= (lane_slope <<< 3) - lane_slope;
    end
  end

  for (genvar l = 0; l < 8; l++) begin : g_serve
    for (genvar f = 0; f < 4; f++) begin : g_field
      logic signed [19:0] position;

      if (l < 4) begin : g_low
        assign position = 20'(base[f]) - 20'(multiple[f][3 - l]);
      end else begin : g_high
        assign position = 20'(base[f]) + 20'(multiple[f][l - 4]);
      end

      assign model_next[64*l + 63 - 16*f -: 16] = saturate(position);
    end
  end

  always_ff @(posedge clk) begin
    model_beats <= model_next;
  end

endmodule
