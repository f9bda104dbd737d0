// Lane command sequencer
module equ_seq (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sweep_done,
  input  logic         sweep_skip,
  input  logic [1:0]   period_tag,
  input  logic [511:0] model_beats,
  output logic [1:0]   beat_next,
  input  logic         queue_valid,
  input  logic         queue_apply,
  input  logic [2:0]   queue_reg,
  input  logic [17:0]  queue_value,
  output logic         queue_pop,
  input  logic [143:0] lane_shadow,
  input  logic         upper_up,
  input  logic [7:0]   sweep_lanes,
  input  logic         replay_req,
  output logic         replay_done,
  output logic [7:0]   cmd_valid,
  output logic [2:0]   cmd_op,
  output logic [3:0]   cmd_addr,
  output logic [511:0] cmd_data
);

  import equ_pkg::*;

  localparam int REPLAY_APPLY = 8;
  localparam int REPLAY_TAG   = 9;

  logic        fetch_active;
  logic [1:0]  beat_sel;
  logic        model_send;
  logic [1:0]  model_beat;
  logic [7:0]  burst_lanes;
  logic        tag_pending;
  logic        tag_send;
  logic        queue_send;
  logic        replay_send;
  logic [3:0]  replay_step;
  logic [17:0] replay_value;
  logic [63:0] common_data;

  // fetch the four model beats from the pool after a sweep
  //
  // The pool takes the next beat number, one cycle ahead of beat_sel, and
  // shows beat beat_sel in model_beats one cycle after beat_sel.
  always_comb begin
    if (!rst_n) begin
      beat_next = '0;
    end else if (sweep_done && !sweep_skip) begin
      beat_next = '0;
    end else if (fetch_active) begin
      beat_next = beat_sel + 1'b1;
    end else begin
      beat_next = beat_sel;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
    end else if (sweep_done && !sweep_skip) begin
      fetch_active <= 1'b1;
    end else if (fetch_active && beat_sel == 2'd3) begin
      fetch_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    beat_sel <= beat_next;
  end

  // Send each beat in the cycle after its fetch to the lanes that were active
  // when the sweep captured its reporting set (sweep_lanes). A lane takes the
  // whole burst or none of it, so it never sees beat 3 alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      model_send  <= 1'b0;
      model_beat  <= '0;
      burst_lanes <= '0;
    end else begin
      model_send <= fetch_active;
      model_beat <= beat_sel;
      if (sweep_done && !sweep_skip) begin
        burst_lanes <= sweep_lanes;
      end
    end
  end

  // tag after the last beat, or alone after a skipped sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_pending <= 1'b0;
    end else if ((sweep_done && sweep_skip) || (model_send && model_beat == 2'd3)) begin
      tag_pending <= 1'b1;
    end else if (tag_send) begin
      tag_pending <= 1'b0;
    end
  end

  // choose the command of the cycle
  assign tag_send    = tag_pending && !model_send;
  assign queue_send  = queue_valid && !model_send && !tag_send;
  assign replay_send = replay_req && !model_send && !tag_send && !queue_valid;
  assign queue_pop   = queue_send;
  assign replay_done = replay_send && replay_step == 4'(REPLAY_TAG);

  // step through the lane configuration during a bring-up
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_step <= '0;
    end else if (!replay_req) begin
      replay_step <= '0;
    end else if (replay_send) begin
      replay_step <= replay_step + 1'b1;
    end
  end

  assign replay_value = lane_shadow[18 * replay_step[2:0] +: 18];

  always_comb begin
    cmd_valid   = 8'h00;
    cmd_op      = 3'd0;
    cmd_addr    = 4'd0;
    common_data = 64'd0;
    if (model_send) begin
      cmd_valid = burst_lanes & {{4{upper_up}}, 4'hF};
      cmd_op    = CMD_MODEL;
      cmd_addr  = {2'b00, model_beat};
    end else if (tag_send) begin
      cmd_valid = {{4{upper_up}}, 4'hF};
      cmd_op    = CMD_TAG;
      cmd_addr  = {2'b00, period_tag};
    end else if (queue_send) begin
      cmd_valid = {{4{upper_up}}, 4'hF};
      if (queue_apply) begin
        cmd_op = CMD_APPLY;
      end else begin
        cmd_op      = CMD_CFG;
        cmd_addr    = {1'b0, queue_reg};
        common_data = 64'(queue_value);
      end
    end else if (replay_send) begin
      cmd_valid = 8'hF0;
      if (replay_step == 4'(REPLAY_TAG)) begin
        cmd_op   = CMD_TAG;
        cmd_addr = {2'b00, period_tag};
      end else if (replay_step == 4'(REPLAY_APPLY)) begin
        cmd_op = CMD_APPLY;
      end else begin
        cmd_op      = CMD_CFG;
        cmd_addr    = {1'b0, replay_step[2:0]};
        common_data = 64'(replay_value);
      end
    end
  end

  // model beats differ per lane, every other command is common
  assign cmd_data = model_send ? model_beats : {8{common_data}};

endmodule
