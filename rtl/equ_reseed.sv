// Re-seed unit
module equ_reseed
  import equ_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         model_valid,
  input  logic [1:0]   model_beat,
  input  logic [63:0]  model_data,
  input  logic [15:0]  cfg_gain,
  input  logic [15:0]  cfg_det_floor,
  input  logic         acc_valid,
  input  logic [5:0]   acc_bin,
  output logic         seed_valid,
  output logic [127:0] seed_tap
);

  // Schedule, in cycles after the beat 3 that starts the computation. An
  // operation issued at step n has its result written at the end of step
  // n + 5, or n + 6 for the second product of a sum.
  localparam int RECIP_WIDTH = 18;
  localparam int STEP_DET    = 1;
  localparam int STEP_NORM   = 8;
  localparam int NORM_STEPS  = 18;
  localparam int STEP_Q      = STEP_NORM + NORM_STEPS;
  localparam int STEP_T      = STEP_Q + 1;
  localparam int STEP_GR     = STEP_Q + 5 + RECIP_WIDTH + 1;
  localparam int STEP_C      = STEP_GR + 6;
  localparam int STEP_G      = STEP_C + 4;
  localparam int STEP_F      = STEP_G + 8;
  localparam int STEP_D      = STEP_F + 13;
  localparam int STEP_BLEND  = RESEED_LATENCY;
  localparam int STEP_LOAD   = RESEED_LATENCY;

  typedef enum logic [3:0] {
    OP_NONE,
    OP_DET,
    OP_Q,
    OP_T,
    OP_GR,
    OP_C,
    OP_G,
    OP_F,
    OP_D
  } op_kind_t;

  typedef struct packed {
    op_kind_t   kind;
    logic [1:0] element;
    logic       term;
  } op_t;

  // Element ij is 2i + j. A matrix product takes term k of element ij as
  // the product of element ik of the left factor and element kj of the right.
  function automatic op_t op_at(logic [6:0] step);
    op_t op;
    logic [6:0] offset;
    op = '{kind: OP_NONE, element: 2'd0, term: 1'b0};
    if (step >= 7'(STEP_DET) && step < 7'(STEP_DET + 2)) begin
      op.kind = OP_DET;
      op.term = (step == 7'(STEP_DET + 1));
    end else if (step == 7'(STEP_Q)) begin
      op.kind = OP_Q;
    end else if (step >= 7'(STEP_T) && step < 7'(STEP_T + 4)) begin
      op.kind    = OP_T;
      op.element = 2'(step - 7'(STEP_T));
    end else if (step == 7'(STEP_GR)) begin
      op.kind = OP_GR;
    end else if (step >= 7'(STEP_C) && step < 7'(STEP_C + 4)) begin
      op.kind    = OP_C;
      op.element = 2'(step - 7'(STEP_C));
    end else if (step >= 7'(STEP_G) && step < 7'(STEP_G + 8)) begin
      offset     = step - 7'(STEP_G);
      op.kind    = OP_G;
      op.element = {offset[1], offset[2]};
      op.term    = offset[0];
    end else if (step >= 7'(STEP_F) && step < 7'(STEP_F + 8)) begin
      offset     = step - 7'(STEP_F);
      op.kind    = OP_F;
      op.element = {offset[1], offset[2]};
      op.term    = offset[0];
    end else if (step >= 7'(STEP_D) && step < 7'(STEP_D + 4)) begin
      op.kind    = OP_D;
      op.element = 2'(step - 7'(STEP_D));
    end
    return op;
  endfunction

  function automatic logic [15:0] sat16(logic signed [48:0] value);
    if (value > 49'sd32767)
      return 16'h7fff;
    if (value < -49'sd32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  function automatic logic [17:0] sat18(logic signed [48:0] value);
    if (value > 49'sd131071)
      return 18'h1ffff;
    if (value < -49'sd131072)
      return 18'h20000;
    return value[17:0];
  endfunction

  // test |value| < limit for a limit of at least 1
  function automatic logic below(logic signed [33:0] value, logic [15:0] limit);
    logic [32:0] magnitude_less;
    logic [15:0] bound;
    magnitude_less = value[33] ? ~value[32:0] : value[32:0];
    bound          = value[33] ? limit - 16'd1 : limit;
    return magnitude_less < 33'(bound);
  endfunction

  logic model_last;

  logic [63:0] shadow [3];
  logic [31:0] centre [4];
  logic [31:0] slope  [4];
  logic [15:0] gain;
  logic [15:0] det_floor;

  logic       running;
  logic [6:0] step;
  op_t        op_issue;
  op_t        op_sum;
  op_t        op_shift;
  op_t        op_round;

  logic signed [33:0] det_re;
  logic signed [33:0] det_im;
  logic signed [5:0]  sh;
  logic signed [15:0] dn_re;
  logic signed [15:0] dn_im;
  logic               det_big;
  logic               det_small;
  logic               det_skip;
  logic [16:0]        gr;
  logic [RECIP_WIDTH-1:0] recip;
  logic [35:0]        slot [4];

  logic [1:0]         pick_index;
  logic               pick_negate;
  logic signed [15:0] pick_re;
  logic signed [15:0] pick_im;
  logic signed [16:0] negated_re;
  logic signed [16:0] negated_im;
  logic signed [17:0] centre_a_re;
  logic signed [17:0] centre_a_im;
  logic signed [17:0] a_re_next;
  logic signed [17:0] a_im_next;
  logic signed [18:0] b_re_next;
  logic signed [18:0] b_im_next;
  logic signed [17:0] a_re;
  logic signed [17:0] a_im;
  logic signed [18:0] b_re;
  logic signed [18:0] b_im;
  logic signed [37:0] product_re;
  logic signed [37:0] product_im;

  logic signed [38:0] sum_re;
  logic signed [38:0] sum_im;
  logic [5:0]         shift_amount;
  logic signed [47:0] scaled_re;
  logic signed [47:0] scaled_im;
  logic               round_re;
  logic               round_im;
  logic signed [48:0] result_re;
  logic signed [48:0] result_im;
  logic [15:0]        result16_re;
  logic [15:0]        result16_im;
  logic [17:0]        result18_re;
  logic [17:0]        result18_im;

  logic         blend_start;
  logic         seed_load;
  logic [6:0]   blend_left;
  logic         blend_bin;
  logic [127:0] seed_centre;
  logic [127:0] seed_slope;
  logic         blend_3;
  logic         blend_4;
  logic [5:0]   bin_3;

  assign model_last = model_valid && model_beat == 2'd3;

  // keep beats 0 to 2 in the shadow
  always_ff @(posedge clk) begin
    if (model_valid && model_beat != 2'd3)
      shadow[model_beat] <= model_data;
  end

  // take the model at beat 3, then keep c where the used centres were
  always_ff @(posedge clk) begin
    if (model_last) begin
      centre[0] <= shadow[0][63:32];
      centre[1] <= shadow[0][31:0];
      centre[2] <= shadow[1][63:32];
      centre[3] <= shadow[1][31:0];
      slope[0]  <= shadow[2][63:32];
      slope[1]  <= shadow[2][31:0];
      slope[2]  <= model_data[63:32];
      slope[3]  <= model_data[31:0];
      gain      <= cfg_gain;
      det_floor <= cfg_det_floor;
    end else if (running && op_round.kind == OP_C) begin
      centre[op_round.element] <= {result16_re, result16_im};
    end
  end

  // count the steps of one computation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      step    <= '0;
    end else if (model_last) begin
      running <= 1'b1;
      step    <= 7'd1;
    end else if (running) begin
      if ((step == 7'(STEP_NORM) && det_skip) || step == 7'(STEP_LOAD))
        running <= 1'b0;
      step <= step + 7'd1;
    end
  end

  // decode the operation that each pipeline stage holds
  assign op_issue = op_at(step);
  assign op_sum   = op_at(step - 7'd3);
  assign op_shift = op_at(step - 7'd4);
  assign op_round = op_at(step - 7'd5);

  // pick a centre for the a side
  always_comb begin
    unique case (op_issue.kind)
      OP_DET:  pick_index = {1'b0, op_issue.term};
      OP_T:    pick_index = (op_issue.element[1] == op_issue.element[0]) ? ~op_issue.element : op_issue.element;
      default: pick_index = {op_issue.element[1], op_issue.term};
    endcase
  end

  assign pick_negate = (op_issue.kind == OP_DET && op_issue.term)
                    || (op_issue.kind == OP_T && op_issue.element[1] != op_issue.element[0]);
  assign pick_re     = centre[pick_index][31:16];
  assign pick_im     = centre[pick_index][15:0];
  assign negated_re  = -17'(pick_re);
  assign negated_im  = -17'(pick_im);

  // The determinant needs -M_xy exact, the adjugate saturates it to 16 bits.
  always_comb begin
    centre_a_re = 18'(pick_re);
    centre_a_im = 18'(pick_im);
    if (pick_negate) begin
      centre_a_re = 18'(negated_re);
      centre_a_im = 18'(negated_im);
      if (op_issue.kind == OP_T && negated_re == 17'sd32768)
        centre_a_re = 18'sd32767;
      if (op_issue.kind == OP_T && negated_im == 17'sd32768)
        centre_a_im = 18'sd32767;
    end
  end

  // select operands
  always_comb begin
    a_re_next = centre_a_re;
    a_im_next = centre_a_im;
    b_re_next = '0;
    b_im_next = '0;
    unique case (op_issue.kind)
      OP_DET: begin
        b_re_next = 19'(signed'(centre[{1'b1, ~op_issue.term}][31:16]));
        b_im_next = 19'(signed'(centre[{1'b1, ~op_issue.term}][15:0]));
      end
      OP_Q: begin
        a_re_next = 18'(dn_re);
        a_im_next = 18'(dn_im);
        b_re_next = 19'(dn_re);
        b_im_next = -19'(dn_im);
      end
      OP_T: begin
        b_re_next = 19'(dn_re);
        b_im_next = -19'(dn_im);
      end
      OP_GR: begin
        a_re_next = {2'b00, gain};
        a_im_next = '0;
        b_re_next = {1'b0, recip};
      end
      OP_C, OP_D: begin
        a_re_next = slot[op_issue.element][35:18];
        a_im_next = slot[op_issue.element][17:0];
        b_re_next = (op_issue.kind == OP_C) ? {2'b00, gr} : {1'b0, recip};
      end
      OP_G: begin
        a_re_next = 18'(signed'(slope[{op_issue.element[1], op_issue.term}][31:16]));
        a_im_next = 18'(signed'(slope[{op_issue.element[1], op_issue.term}][15:0]));
        b_re_next = 19'(signed'(slot[{op_issue.term, op_issue.element[0]}][35:18]));
        b_im_next = 19'(signed'(slot[{op_issue.term, op_issue.element[0]}][17:0]));
      end
      OP_F: begin
        b_re_next = 19'(signed'(slot[{op_issue.term, op_issue.element[0]}][35:18]));
        b_im_next = 19'(signed'(slot[{op_issue.term, op_issue.element[0]}][17:0]));
      end
      default: begin
      end
    endcase
  end

  // register the operands
  always_ff @(posedge clk) begin
    a_re <= a_re_next;
    a_im <= a_im_next;
    b_re <= b_re_next;
    b_im <= b_im_next;
  end

  equ_reseed_cmul u_cmul (
    .clk  (clk),
    .a_re (a_re),
    .a_im (a_im),
    .b_re (b_re),
    .b_im (b_im),
    .p_re (product_re),
    .p_im (product_im)
  );

  // add the second term of a sum
  always_ff @(posedge clk) begin
    if (op_sum.term && (op_sum.kind == OP_DET || op_sum.kind == OP_G || op_sum.kind == OP_F)) begin
      sum_re <= sum_re + 39'(product_re);
      sum_im <= sum_im + 39'(product_im);
    end else begin
      sum_re <= 39'(product_re);
      sum_im <= 39'(product_im);
    end
  end

  // Shift right by shift_amount - 9. Amounts below 9 are the left shifts of
  // c and d when 5 + sh or 9 + sh is negative, and their round bit is 0.
  always_comb begin
    unique case (op_shift.kind)
      OP_GR:  shift_amount = 6'd26;
      OP_T:   shift_amount = 6'd24;
      OP_F:   shift_amount = 6'd22;
      OP_G:   shift_amount = 6'd19;
      OP_C:   shift_amount = 6'(7'sd14 + 7'(sh));
      OP_D:   shift_amount = 6'(7'sd18 + 7'(sh));
      default: shift_amount = 6'd9;
    endcase
  end

  always_ff @(posedge clk) begin
    scaled_re <= $signed({sum_re, 9'b0}) >>> shift_amount;
    scaled_im <= $signed({sum_im, 9'b0}) >>> shift_amount;
    round_re  <= shift_amount > 6'd9 && sum_re[shift_amount - 6'd10];
    round_im  <= shift_amount > 6'd9 && sum_im[shift_amount - 6'd10];
  end

  // round, and negate d after rounding
  always_comb begin
    if (op_round.kind == OP_D) begin
      result_re = ~49'(scaled_re) + 49'(!round_re);
      result_im = ~49'(scaled_im) + 49'(!round_im);
    end else begin
      result_re = 49'(scaled_re) + 49'(round_re);
      result_im = 49'(scaled_im) + 49'(round_im);
    end
  end

  assign result16_re = sat16(result_re);
  assign result16_im = sat16(result_im);
  assign result18_re = sat18(result_re);
  assign result18_im = sat18(result_im);

  // normalize the determinant to dn one bit per step
  assign det_big   = det_re > 34'sd32767 || det_re < -34'sd32767
                  || det_im > 34'sd32767 || det_im < -34'sd32767;
  assign det_small = det_re < 34'sd16384 && det_re > -34'sd16384
                  && det_im < 34'sd16384 && det_im > -34'sd16384;
  assign det_skip  = below(det_re, det_floor) && below(det_im, det_floor);

  assign dn_re = det_re[15:0];
  assign dn_im = det_im[15:0];

  always_ff @(posedge clk) begin
    if (running && op_round.kind == OP_DET && op_round.term) begin
      det_re <= result_re[33:0];
      det_im <= result_im[33:0];
      sh     <= '0;
    end else if (running && step >= 7'(STEP_NORM) && step < 7'(STEP_NORM + NORM_STEPS)) begin
      if (det_big) begin
        det_re <= det_re >>> 1;
        det_im <= det_im >>> 1;
        sh     <= sh + 6'sd1;
      end else if (det_small) begin
        det_re <= det_re <<< 1;
        det_im <= det_im <<< 1;
        sh     <= sh - 6'sd1;
      end
    end
  end

  // divide for the reciprocal of |dn|^2
  equ_divider #(
    .NUM_WIDTH (46),
    .DEN_WIDTH (31),
    .QUO_WIDTH (RECIP_WIDTH)
  ) u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (running && op_round.kind == OP_Q),
    .numerator   ({46{1'b1}}),
    .denominator (result_re[30:0]),
    .busy        (),
    .done        (),
    .quotient    (recip)
  );

  // keep gr, then T, G, F and d in the slots
  always_ff @(posedge clk) begin
    if (running && op_round.kind == OP_GR)
      gr <= result_re[16:0];
  end

  always_ff @(posedge clk) begin
    if (running) begin
      unique case (op_round.kind)
        OP_T:
          slot[op_round.element] <= {result18_re, result18_im};
        OP_G, OP_F:
          if (op_round.term)
            slot[op_round.element] <= {result18_re, result18_im};
        OP_D:
          slot[op_round.element] <= {18'(signed'(result16_re)), 18'(signed'(result16_im))};
        default: begin
        end
      endcase
    end
  end

  // Start the blend with the bin of step 96 and load the seed in the same
  // step, since the seed builder samples c and d one cycle after acc_valid.
  // A beat 3 up to step 96 abandons the computation, since the next beat 3
  // overwrites c.
  assign blend_start = running && step == 7'(STEP_BLEND) && !model_last;
  assign seed_load   = running && step == 7'(STEP_LOAD) && !model_last;
  assign blend_bin   = acc_valid && (blend_start || blend_left != 7'd0);

  // count the bins left in the blend
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blend_left <= '0;
    end else if (blend_start) begin
      blend_left <= acc_valid ? 7'd63 : 7'd64;
    end else if (blend_bin) begin
      blend_left <= blend_left - 7'd1;
    end
  end

  // load c and d for the seed builder
  always_ff @(posedge clk) begin
    if (seed_load) begin
      seed_centre <= {centre[0], centre[1], centre[2], centre[3]};
      seed_slope  <= {slot[0][33:18], slot[0][15:0], slot[1][33:18], slot[1][15:0],
                      slot[2][33:18], slot[2][15:0], slot[3][33:18], slot[3][15:0]};
    end
  end

  // carry the blended bins from t + 2 to t + 5
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blend_3    <= 1'b0;
      blend_4    <= 1'b0;
      seed_valid <= 1'b0;
    end else begin
      blend_3    <= blend_bin;
      blend_4    <= blend_3;
      seed_valid <= blend_4;
    end
  end

  always_ff @(posedge clk) begin
    bin_3 <= acc_bin;
  end

  // Build c + round(d (2k - 63) / 2^5), with 2k - 63 = {~k[5], k[4:0], 1}.
  // The product is formed at t + 4 and the sum at t + 5, and c travels with
  // the product so that both come from the same seed.
  for (genvar part = 0; part < 8; part++) begin : g_seed
    logic signed [15:0] centre_part;
    logic signed [15:0] slope_part;
    logic signed [6:0]  offset;
    logic signed [22:0] product;
    logic signed [15:0] centre_4;
    logic signed [22:0] total;

    assign centre_part = seed_centre[127-16*part -: 16];
    assign slope_part  = seed_slope[127-16*part -: 16];
    assign offset      = {~bin_3[5], bin_3[4:0], 1'b1};

    always_ff @(posedge clk) begin
      product  <= slope_part * offset;
      centre_4 <= centre_part;
    end

    assign total = (23'(centre_4) <<< 5) + product + 23'sd16;

    always_ff @(posedge clk) begin
      seed_tap[127-16*part -: 16] <= sat16(49'(total >>> 5));
    end
  end

endmodule
