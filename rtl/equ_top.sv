// Forsterite-EQU top
module equ_top (
  input  logic          clk_dsp,
  input  logic          clk_pm,
  input  logic          rst_dsp_n,
  input  logic          rst_pm_n,
  input  logic [7:0]    bin_valid,
  input  logic [7:0]    bin_first,
  input  logic [7:0]    bin_pilot,
  input  logic [7:0]    bin_pstart,
  input  logic [319:0]  bin_x,
  input  logic [319:0]  bin_e,
  output logic [7:0]    bin_ready,
  output logic [7:0]    tap_valid,
  output logic [7:0]    tap_first,
  output logic [1023:0] tap_data,
  input  logic          ctl_valid,
  input  logic          ctl_sop,
  input  logic          ctl_eop,
  input  logic [31:0]   ctl_data,
  input  logic          pm_iso_req,
  output logic          pm_iso_ack,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [36:0]   scan_in,
  output logic [36:0]   scan_out
);

  logic [7:0]    sweep_lanes;
  logic          rst_sync_n;
  logic          pm_rst_sync_n;
  logic          clamp_rst_n;
  logic          lower_clk_en;
  logic          upper_clk_en;
  logic          upper_rst_n;
  logic          upper_up;
  logic          upper_open;
  logic          clamp_open_active;
  logic          clamp_open_drain;
  logic [11:0]   summary_busy_bits;
  logic [7:4]    clamp_pass_north;
  logic [7:4]    clamp_intake_north;
  logic [7:4]    clamp_pass_south;
  logic          replay_req;
  logic          replay_done;
  logic          summary_busy;
  logic [7:0]    lane_clk;
  logic [7:0]    lane_rst_n;
  logic [7:0]    lane_bin_valid;
  logic [7:0]    lane_bin_ready;
  logic [7:0]    lane_tap_valid;
  logic [7:0]    lane_tap_first;
  logic [1023:0] lane_tap_data;
  logic [7:0]    lane_sum_valid;
  logic [15:0]   lane_sum_beat;
  logic [15:0]   lane_sum_tag;
  logic [511:0]  lane_sum_data;
  logic [31:0]   lane_scan_out;
  logic [7:0]    sum_valid;
  logic [15:0]   sum_beat;
  logic [15:0]   sum_tag;
  logic [511:0]  sum_data;
  logic [7:0]    link_sum_valid;
  logic [15:0]   link_sum_beat;
  logic [15:0]   link_sum_tag;
  logic [511:0]  link_sum_data;
  logic [7:0]    seq_cmd_valid;
  logic [2:0]    seq_cmd_op;
  logic [3:0]    seq_cmd_addr;
  logic [511:0]  seq_cmd_data;
  logic [7:0]    lane_cmd_valid;
  logic [23:0]   lane_cmd_op;
  logic [31:0]   lane_cmd_addr;
  logic [511:0]  lane_cmd_data;
  logic [2:0]    cfg_alpha_shift;
  logic [7:0]    cfg_pool_timeout_next;
  logic [143:0]  lane_shadow;
  logic          queue_valid;
  logic          queue_apply;
  logic [2:0]    queue_reg;
  logic [17:0]   queue_value;
  logic          queue_pop;
  logic [1:0]    beat_next;
  logic [1:0]    period_tag;
  logic          sweep_done;
  logic          sweep_skip;
  logic [511:0]  model_beats;
  logic [7:0]    pool_sum_busy;

  // reset synchronizers
  equ_reset_sync u_rst_dsp (
    .clk       (clk_dsp),
    .rst_in_n  (rst_dsp_n),
    .rst_out_n (rst_sync_n)
  );

  equ_reset_sync u_rst_pm (
    .clk       (clk_pm),
    .rst_in_n  (rst_pm_n),
    .rst_out_n (pm_rst_sync_n)
  );

  // The clamp enables take the clk_dsp reset from a synchronizer of their own,
  // whose output drives nothing else, so that its release reaches every copy
  // within the cycle. It may release one cycle apart from rst_sync_n; the
  // power state is ISOLATED then, so the clamps stay closed either way.
  equ_reset_sync u_rst_clamp (
    .clk       (clk_dsp),
    .rst_in_n  (rst_dsp_n),
    .rst_out_n (clamp_rst_n)
  );

  // Lanes 0 to 3 are clocked from reset on. The enable is written as a
  // set-and-hold flop so that synthesis keeps a register on the gates' ENA
  // pins, which would otherwise be tied off and left untimed.
  always_ff @(posedge clk_dsp) begin
    lower_clk_en <= lower_clk_en || !rst_sync_n;
  end

  // Give every lane its own reset register. The port reset already lasts at
  // least 16 cycles, so lanes 0 to 3 follow the synchronized reset.
  always_ff @(posedge clk_dsp) begin
    if (!rst_sync_n) begin
      lane_rst_n <= '0;
    end else begin
      lane_rst_n <= {{4{upper_rst_n}}, 4'hF};
    end
  end

  // control stream
  equ_ctl_decode u_decode (
    .clk                   (clk_dsp),
    .rst_n                 (rst_sync_n),
    .ctl_valid             (ctl_valid),
    .ctl_sop               (ctl_sop),
    .ctl_eop               (ctl_eop),
    .ctl_data              (ctl_data),
    .cfg_alpha_shift       (cfg_alpha_shift),
    .cfg_pool_timeout_next (cfg_pool_timeout_next),
    .lane_shadow           (lane_shadow),
    .queue_valid           (queue_valid),
    .queue_apply           (queue_apply),
    .queue_reg             (queue_reg),
    .queue_value           (queue_value),
    .queue_pop             (queue_pop)
  );

  // commands
  equ_seq u_seq (
    .clk         (clk_dsp),
    .rst_n       (rst_sync_n),
    .sweep_done  (sweep_done),
    .sweep_skip  (sweep_skip),
    .period_tag  (period_tag),
    .model_beats (model_beats),
    .beat_next   (beat_next),
    .queue_valid (queue_valid),
    .queue_apply (queue_apply),
    .queue_reg   (queue_reg),
    .queue_value (queue_value),
    .queue_pop   (queue_pop),
    .lane_shadow (lane_shadow),
    .upper_up    (upper_up),
    .sweep_lanes (sweep_lanes),
    .replay_req  (replay_req),
    .replay_done (replay_done),
    .cmd_valid   (seq_cmd_valid),
    .cmd_op      (seq_cmd_op),
    .cmd_addr    (seq_cmd_addr),
    .cmd_data    (seq_cmd_data)
  );

  // Hold the clamps until every summary beat of lanes 4 to 7 has left the
  // lanes, the links and the pool. A beat caught in the lane register would
  // otherwise be cut off and leave the pool waiting for the rest.
  assign summary_busy_bits = {pool_sum_busy[7:4], link_sum_valid[7:4], sum_valid[7:4]};
  assign summary_busy      = |summary_busy_bits;

  // power handshake of lanes 4 to 7
  equ_pm_hs u_pm_hs (
    .clk_dsp           (clk_dsp),
    .rst_dsp_n         (rst_sync_n),
    .clk_pm            (clk_pm),
    .rst_pm_n          (pm_rst_sync_n),
    .test_mode         (test_mode),
    .pm_iso_req        (pm_iso_req),
    .pm_iso_ack        (pm_iso_ack),
    .summary_busy      (summary_busy),
    .replay_done       (replay_done),
    .replay_req        (replay_req),
    .lanes_up          (upper_up),
    .lanes_open        (upper_open),
    .lanes_clk_en      (upper_clk_en),
    .lanes_rst_n       (upper_rst_n),
    .clamp_open_active (clamp_open_active),
    .clamp_open_drain  (clamp_open_drain)
  );

  // pool and smoother
  equ_pool u_pool (
    .clk                   (clk_dsp),
    .rst_n                 (rst_sync_n),
    .link_sum_valid        (link_sum_valid),
    .link_sum_beat         (link_sum_beat),
    .link_sum_tag          (link_sum_tag),
    .link_sum_data         (link_sum_data),
    .lane_open             ({{4{upper_open}}, 4'hF}),
    .cfg_alpha_shift       (cfg_alpha_shift),
    .cfg_pool_timeout_next (cfg_pool_timeout_next),
    .beat_next             (beat_next),
    .sweep_lanes           (sweep_lanes),
    .period_tag            (period_tag),
    .sweep_done            (sweep_done),
    .sweep_skip            (sweep_skip),
    .model_beats           (model_beats),
    .sum_busy              (pool_sum_busy)
  );

  // lanes 0 to 3 drive the ports directly
  assign lane_bin_valid[3:0] = bin_valid[3:0];
  assign bin_ready[3:0]      = lane_bin_ready[3:0];
  assign tap_valid[3:0]      = lane_tap_valid[3:0];
  assign tap_first[3:0]      = lane_tap_first[3:0];
  assign tap_data[511:0]     = lane_tap_data[511:0];
  assign sum_valid[3:0]      = lane_sum_valid[3:0];
  assign sum_beat[7:0]       = lane_sum_beat[7:0];
  assign sum_tag[7:0]        = lane_sum_tag[7:0];
  assign sum_data[255:0]     = lane_sum_data[255:0];
  assign scan_out[20:5]      = lane_scan_out[15:0];

  // chains of the top are stitched after synthesis
  assign scan_out[4:0] = '0;

  // lane 0
  equ_clock_gate u_cg0 (
    .clk     (clk_dsp),
    .enable  (lower_clk_en),
    .scan_en (scan_en),
    .gclk    (lane_clk[0])
  );

  equ_lane_link u_link0 (
    .clk            (clk_dsp),
    .rst_n          (rst_sync_n),
    .lane_sum_valid (sum_valid[0]),
    .lane_sum_beat  (sum_beat[1:0]),
    .lane_sum_tag   (sum_tag[1:0]),
    .lane_sum_data  (sum_data[63:0]),
    .pool_sum_valid (link_sum_valid[0]),
    .pool_sum_beat  (link_sum_beat[1:0]),
    .pool_sum_tag   (link_sum_tag[1:0]),
    .pool_sum_data  (link_sum_data[63:0]),
    .seq_cmd_valid  (seq_cmd_valid[0]),
    .seq_cmd_op     (seq_cmd_op),
    .seq_cmd_addr   (seq_cmd_addr),
    .seq_cmd_data   (seq_cmd_data[63:0]),
    .lane_cmd_valid (lane_cmd_valid[0]),
    .lane_cmd_op    (lane_cmd_op[2:0]),
    .lane_cmd_addr  (lane_cmd_addr[3:0]),
    .lane_cmd_data  (lane_cmd_data[63:0])
  );

  equ_lane u_lane0 (
    .clk_dsp    (lane_clk[0]),
    .rst_n      (lane_rst_n[0]),
    .bin_valid  (lane_bin_valid[0]),
    .bin_first  (bin_first[0]),
    .bin_pilot  (bin_pilot[0]),
    .bin_pstart (bin_pstart[0]),
    .bin_x      (bin_x[39:0]),
    .bin_e      (bin_e[39:0]),
    .bin_ready  (lane_bin_ready[0]),
    .tap_valid  (lane_tap_valid[0]),
    .tap_first  (lane_tap_first[0]),
    .tap_data   (lane_tap_data[127:0]),
    .sum_valid  (lane_sum_valid[0]),
    .sum_beat   (lane_sum_beat[1:0]),
    .sum_tag    (lane_sum_tag[1:0]),
    .sum_data   (lane_sum_data[63:0]),
    .cmd_valid  (lane_cmd_valid[0]),
    .cmd_op     (lane_cmd_op[2:0]),
    .cmd_addr   (lane_cmd_addr[3:0]),
    .cmd_data   (lane_cmd_data[63:0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[8:5]),
    .scan_out   (lane_scan_out[3:0])
  );

  // lane 1
  equ_clock_gate u_cg1 (
    .clk     (clk_dsp),
    .enable  (lower_clk_en),
    .scan_en (scan_en),
    .gclk    (lane_clk[1])
  );

  equ_lane_link u_link1 (
    .clk            (clk_dsp),
    .rst_n          (rst_sync_n),
    .lane_sum_valid (sum_valid[1]),
    .lane_sum_beat  (sum_beat[3:2]),
    .lane_sum_tag   (sum_tag[3:2]),
    .lane_sum_data  (sum_data[127:64]),
    .pool_sum_valid (link_sum_valid[1]),
    .pool_sum_beat  (link_sum_beat[3:2]),
    .pool_sum_tag   (link_sum_tag[3:2]),
    .pool_sum_data  (link_sum_data[127:64]),
    .seq_cmd_valid  (seq_cmd_valid[1]),
    .seq_cmd_op     (seq_cmd_op),
    .seq_cmd_addr   (seq_cmd_addr),
    .seq_cmd_data   (seq_cmd_data[127:64]),
    .lane_cmd_valid (lane_cmd_valid[1]),
    .lane_cmd_op    (lane_cmd_op[5:3]),
    .lane_cmd_addr  (lane_cmd_addr[7:4]),
    .lane_cmd_data  (lane_cmd_data[127:64])
  );

  equ_lane u_lane1 (
    .clk_dsp    (lane_clk[1]),
    .rst_n      (lane_rst_n[1]),
    .bin_valid  (lane_bin_valid[1]),
    .bin_first  (bin_first[1]),
    .bin_pilot  (bin_pilot[1]),
    .bin_pstart (bin_pstart[1]),
    .bin_x      (bin_x[79:40]),
    .bin_e      (bin_e[79:40]),
    .bin_ready  (lane_bin_ready[1]),
    .tap_valid  (lane_tap_valid[1]),
    .tap_first  (lane_tap_first[1]),
    .tap_data   (lane_tap_data[255:128]),
    .sum_valid  (lane_sum_valid[1]),
    .sum_beat   (lane_sum_beat[3:2]),
    .sum_tag    (lane_sum_tag[3:2]),
    .sum_data   (lane_sum_data[127:64]),
    .cmd_valid  (lane_cmd_valid[1]),
    .cmd_op     (lane_cmd_op[5:3]),
    .cmd_addr   (lane_cmd_addr[7:4]),
    .cmd_data   (lane_cmd_data[127:64]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[12:9]),
    .scan_out   (lane_scan_out[7:4])
  );

  // lane 2
  equ_clock_gate u_cg2 (
    .clk     (clk_dsp),
    .enable  (lower_clk_en),
    .scan_en (scan_en),
    .gclk    (lane_clk[2])
  );

  equ_lane_link u_link2 (
    .clk            (clk_dsp),
    .rst_n          (rst_sync_n),
    .lane_sum_valid (sum_valid[2]),
    .lane_sum_beat  (sum_beat[5:4]),
    .lane_sum_tag   (sum_tag[5:4]),
    .lane_sum_data  (sum_data[191:128]),
    .pool_sum_valid (link_sum_valid[2]),
    .pool_sum_beat  (link_sum_beat[5:4]),
    .pool_sum_tag   (link_sum_tag[5:4]),
    .pool_sum_data  (link_sum_data[191:128]),
    .seq_cmd_valid  (seq_cmd_valid[2]),
    .seq_cmd_op     (seq_cmd_op),
    .seq_cmd_addr   (seq_cmd_addr),
    .seq_cmd_data   (seq_cmd_data[191:128]),
    .lane_cmd_valid (lane_cmd_valid[2]),
    .lane_cmd_op    (lane_cmd_op[8:6]),
    .lane_cmd_addr  (lane_cmd_addr[11:8]),
    .lane_cmd_data  (lane_cmd_data[191:128])
  );

  equ_lane u_lane2 (
    .clk_dsp    (lane_clk[2]),
    .rst_n      (lane_rst_n[2]),
    .bin_valid  (lane_bin_valid[2]),
    .bin_first  (bin_first[2]),
    .bin_pilot  (bin_pilot[2]),
    .bin_pstart (bin_pstart[2]),
    .bin_x      (bin_x[119:80]),
    .bin_e      (bin_e[119:80]),
    .bin_ready  (lane_bin_ready[2]),
    .tap_valid  (lane_tap_valid[2]),
    .tap_first  (lane_tap_first[2]),
    .tap_data   (lane_tap_data[383:256]),
    .sum_valid  (lane_sum_valid[2]),
    .sum_beat   (lane_sum_beat[5:4]),
    .sum_tag    (lane_sum_tag[5:4]),
    .sum_data   (lane_sum_data[191:128]),
    .cmd_valid  (lane_cmd_valid[2]),
    .cmd_op     (lane_cmd_op[8:6]),
    .cmd_addr   (lane_cmd_addr[11:8]),
    .cmd_data   (lane_cmd_data[191:128]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[16:13]),
    .scan_out   (lane_scan_out[11:8])
  );

  // lane 3
  equ_clock_gate u_cg3 (
    .clk     (clk_dsp),
    .enable  (lower_clk_en),
    .scan_en (scan_en),
    .gclk    (lane_clk[3])
  );

  equ_lane_link u_link3 (
    .clk            (clk_dsp),
    .rst_n          (rst_sync_n),
    .lane_sum_valid (sum_valid[3]),
    .lane_sum_beat  (sum_beat[7:6]),
    .lane_sum_tag   (sum_tag[7:6]),
    .lane_sum_data  (sum_data[255:192]),
    .pool_sum_valid (link_sum_valid[3]),
    .pool_sum_beat  (link_sum_beat[7:6]),
    .pool_sum_tag   (link_sum_tag[7:6]),
    .pool_sum_data  (link_sum_data[255:192]),
    .seq_cmd_valid  (seq_cmd_valid[3]),
    .seq_cmd_op     (seq_cmd_op),
    .seq_cmd_addr   (seq_cmd_addr),
    .seq_cmd_data   (seq_cmd_data[255:192]),
    .lane_cmd_valid (lane_cmd_valid[3]),
    .lane_cmd_op    (lane_cmd_op[11:9]),
    .lane_cmd_addr  (lane_cmd_addr[15:12]),
    .lane_cmd_data  (lane_cmd_data[255:192])
  );

  equ_lane u_lane3 (
    .clk_dsp    (lane_clk[3]),
    .rst_n      (lane_rst_n[3]),
    .bin_valid  (lane_bin_valid[3]),
    .bin_first  (bin_first[3]),
    .bin_pilot  (bin_pilot[3]),
    .bin_pstart (bin_pstart[3]),
    .bin_x      (bin_x[159:120]),
    .bin_e      (bin_e[159:120]),
    .bin_ready  (lane_bin_ready[3]),
    .tap_valid  (lane_tap_valid[3]),
    .tap_first  (lane_tap_first[3]),
    .tap_data   (lane_tap_data[511:384]),
    .sum_valid  (lane_sum_valid[3]),
    .sum_beat   (lane_sum_beat[7:6]),
    .sum_tag    (lane_sum_tag[7:6]),
    .sum_data   (lane_sum_data[255:192]),
    .cmd_valid  (lane_cmd_valid[3]),
    .cmd_op     (lane_cmd_op[11:9]),
    .cmd_addr   (lane_cmd_addr[15:12]),
    .cmd_data   (lane_cmd_data[255:192]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[20:17]),
    .scan_out   (lane_scan_out[15:12])
  );

  // lane 4
  equ_clock_gate u_cg4 (
    .clk     (clk_dsp),
    .enable  (upper_clk_en),
    .scan_en (scan_en),
    .gclk    (lane_clk[4])
  );

  // Clamp enables of lane 4, one beside each group of clamp gates
  equ_clamp_en #(
    .BUSY_WIDTH (12),
    .DELAY      (1),
    .DRAIN_OPEN (1'b1)
  ) u_clamp_en4_north (
    .clk         (clk_dsp),
    .rst_n       (clamp_rst_n),
    .test_mode   (test_mode),
    .open_active (clamp_open_active),
    .open_drain  (clamp_open_drain),
    .busy        (summary_busy_bits),
    .pass        (clamp_pass_north[4]),
    .pass_intake (clamp_intake_north[4])
  );

  equ_clamp_en #(
    .BUSY_WIDTH (12)
  ) u_clamp_en4_south (
    .clk         (clk_dsp),
    .rst_n       (clamp_rst_n),
    .test_mode   (test_mode),
    .open_active (clamp_open_active),
    .open_drain  (clamp_open_drain),
    .busy        (summary_busy_bits),
    .pass        (clamp_pass_south[4]),
    .pass_intake ()
  );

  // Bits 74 to 204 and bit 0 are clamped in the north channel, bits 1 to 73
  // in the south. The bins (bin_ready, bit 204, and bin_valid, bit 0) pass on
  // the north copy's pass_intake, which closes as the copy sees the state
  // leave ACTIVE, and the taps stay open through DRAIN. The north copy lies a
  // die height from the power handshake, so it takes the flags through one
  // register and opens and closes a cycle after the south one.
  equ_clamp #(
    .WIDTH (205)
  ) u_clamp4 (
    .pass ({clamp_intake_north[4], {130{clamp_pass_north[4]}}, {73{clamp_pass_south[4]}},
           clamp_intake_north[4]}),
    .in   ({lane_bin_ready[4], lane_tap_valid[4], lane_tap_first[4], lane_tap_data[639:512],
            lane_sum_valid[4], lane_sum_beat[9:8], lane_sum_tag[9:8], lane_sum_data[319:256],
            lane_scan_out[19:16], bin_valid[4]}),
    .out  ({bin_ready[4], tap_valid[4], tap_first[4], tap_data[639:512],
            sum_valid[4], sum_beat[9:8], sum_tag[9:8], sum_data[319:256],
            scan_out[24:21], lane_bin_valid[4]})
  );

  equ_lane_link u_link4 (
    .clk            (clk_dsp),
    .rst_n          (rst_sync_n),
    .lane_sum_valid (sum_valid[4]),
    .lane_sum_beat  (sum_beat[9:8]),
    .lane_sum_tag   (sum_tag[9:8]),
    .lane_sum_data  (sum_data[319:256]),
    .pool_sum_valid (link_sum_valid[4]),
    .pool_sum_beat  (link_sum_beat[9:8]),
    .pool_sum_tag   (link_sum_tag[9:8]),
    .pool_sum_data  (link_sum_data[319:256]),
    .seq_cmd_valid  (seq_cmd_valid[4]),
    .seq_cmd_op     (seq_cmd_op),
    .seq_cmd_addr   (seq_cmd_addr),
    .seq_cmd_data   (seq_cmd_data[319:256]),
    .lane_cmd_valid (lane_cmd_valid[4]),
    .lane_cmd_op    (lane_cmd_op[14:12]),
    .lane_cmd_addr  (lane_cmd_addr[19:16]),
    .lane_cmd_data  (lane_cmd_data[319:256])
  );

  equ_lane u_lane4 (
    .clk_dsp    (lane_clk[4]),
    .rst_n      (lane_rst_n[4]),
    .bin_valid  (lane_bin_valid[4]),
    .bin_first  (bin_first[4]),
    .bin_pilot  (bin_pilot[4]),
    .bin_pstart (bin_pstart[4]),
    .bin_x      (bin_x[199:160]),
    .bin_e      (bin_e[199:160]),
    .bin_ready  (lane_bin_ready[4]),
    .tap_valid  (lane_tap_valid[4]),
    .tap_first  (lane_tap_first[4]),
    .tap_data   (lane_tap_data[639:512]),
    .sum_valid  (lane_sum_valid[4]),
    .sum_beat   (lane_sum_beat[9:8]),
    .sum_tag    (lane_sum_tag[9:8]),
    .sum_data   (lane_sum_data[319:256]),
    .cmd_valid  (lane_cmd_valid[4]),
    .cmd_op     (lane_cmd_op[14:12]),
    .cmd_addr   (lane_cmd_addr[19:16]),
    .cmd_data   (lane_cmd_data[319:256]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[24:21]),
    .scan_out   (lane_scan_out[19:16])
  );

  // lane 5
  equ_clock_gate u_cg5 (
    .clk     (clk_dsp),
    .enable  (upper_clk_en),
    .scan_en (scan_en),
    .gclk    (lane_clk[5])
  );

  // Clamp enables of lane 5, one beside each group of clamp gates
  equ_clamp_en #(
    .BUSY_WIDTH (12),
    .DELAY      (1),
    .DRAIN_OPEN (1'b1)
  ) u_clamp_en5_north (
    .clk         (clk_dsp),
    .rst_n       (clamp_rst_n),
    .test_mode   (test_mode),
    .open_active (clamp_open_active),
    .open_drain  (clamp_open_drain),
    .busy        (summary_busy_bits),
    .pass        (clamp_pass_north[5]),
    .pass_intake (clamp_intake_north[5])
  );

  equ_clamp_en #(
    .BUSY_WIDTH (12)
  ) u_clamp_en5_south (
    .clk         (clk_dsp),
    .rst_n       (clamp_rst_n),
    .test_mode   (test_mode),
    .open_active (clamp_open_active),
    .open_drain  (clamp_open_drain),
    .busy        (summary_busy_bits),
    .pass        (clamp_pass_south[5]),
    .pass_intake ()
  );

  // Bits 74 to 204 and bit 0 are clamped in the north channel, bits 1 to 73
  // in the south. The bins (bin_ready, bit 204, and bin_valid, bit 0) pass on
  // the north copy's pass_intake, which closes as the copy sees the state
  // leave ACTIVE, and the taps stay open through DRAIN. The north copy lies a
  // die height from the power handshake, so it takes the flags through one
  // register and opens and closes a cycle after the south one.
  equ_clamp #(
    .WIDTH (205)
  ) u_clamp5 (
    .pass ({clamp_intake_north[5], {130{clamp_pass_north[5]}}, {73{clamp_pass_south[5]}},
           clamp_intake_north[5]}),
    .in   ({lane_bin_ready[5], lane_tap_valid[5], lane_tap_first[5], lane_tap_data[767:640],
            lane_sum_valid[5], lane_sum_beat[11:10], lane_sum_tag[11:10], lane_sum_data[383:320],
            lane_scan_out[23:20], bin_valid[5]}),
    .out  ({bin_ready[5], tap_valid[5], tap_first[5], tap_data[767:640],
            sum_valid[5], sum_beat[11:10], sum_tag[11:10], sum_data[383:320],
            scan_out[28:25], lane_bin_valid[5]})
  );

  equ_lane_link u_link5 (
    .clk            (clk_dsp),
    .rst_n          (rst_sync_n),
    .lane_sum_valid (sum_valid[5]),
    .lane_sum_beat  (sum_beat[11:10]),
    .lane_sum_tag   (sum_tag[11:10]),
    .lane_sum_data  (sum_data[383:320]),
    .pool_sum_valid (link_sum_valid[5]),
    .pool_sum_beat  (link_sum_beat[11:10]),
    .pool_sum_tag   (link_sum_tag[11:10]),
    .pool_sum_data  (link_sum_data[383:320]),
    .seq_cmd_valid  (seq_cmd_valid[5]),
    .seq_cmd_op     (seq_cmd_op),
    .seq_cmd_addr   (seq_cmd_addr),
    .seq_cmd_data   (seq_cmd_data[383:320]),
    .lane_cmd_valid (lane_cmd_valid[5]),
    .lane_cmd_op    (lane_cmd_op[17:15]),
    .lane_cmd_addr  (lane_cmd_addr[23:20]),
    .lane_cmd_data  (lane_cmd_data[383:320])
  );

  equ_lane u_lane5 (
    .clk_dsp    (lane_clk[5]),
    .rst_n      (lane_rst_n[5]),
    .bin_valid  (lane_bin_valid[5]),
    .bin_first  (bin_first[5]),
    .bin_pilot  (bin_pilot[5]),
    .bin_pstart (bin_pstart[5]),
    .bin_x      (bin_x[239:200]),
    .bin_e      (bin_e[239:200]),
    .bin_ready  (lane_bin_ready[5]),
    .tap_valid  (lane_tap_valid[5]),
    .tap_first  (lane_tap_first[5]),
    .tap_data   (lane_tap_data[767:640]),
    .sum_valid  (lane_sum_valid[5]),
    .sum_beat   (lane_sum_beat[11:10]),
    .sum_tag    (lane_sum_tag[11:10]),
    .sum_data   (lane_sum_data[383:320]),
    .cmd_valid  (lane_cmd_valid[5]),
    .cmd_op     (lane_cmd_op[17:15]),
    .cmd_addr   (lane_cmd_addr[23:20]),
    .cmd_data   (lane_cmd_data[383:320]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[28:25]),
    .scan_out   (lane_scan_out[23:20])
  );

  // lane 6
  equ_clock_gate u_cg6 (
    .clk     (clk_dsp),
    .enable  (upper_clk_en),
    .scan_en (scan_en),
    .gclk    (lane_clk[6])
  );

  // Clamp enables of lane 6, one beside each group of clamp gates
  equ_clamp_en #(
    .BUSY_WIDTH (12),
    .DELAY      (1),
    .DRAIN_OPEN (1'b1)
  ) u_clamp_en6_north (
    .clk         (clk_dsp),
    .rst_n       (clamp_rst_n),
    .test_mode   (test_mode),
    .open_active (clamp_open_active),
    .open_drain  (clamp_open_drain),
    .busy        (summary_busy_bits),
    .pass        (clamp_pass_north[6]),
    .pass_intake (clamp_intake_north[6])
  );

  equ_clamp_en #(
    .BUSY_WIDTH (12)
  ) u_clamp_en6_south (
    .clk         (clk_dsp),
    .rst_n       (clamp_rst_n),
    .test_mode   (test_mode),
    .open_active (clamp_open_active),
    .open_drain  (clamp_open_drain),
    .busy        (summary_busy_bits),
    .pass        (clamp_pass_south[6]),
    .pass_intake ()
  );

  // Bits 74 to 204 and bit 0 are clamped in the north channel, bits 1 to 73
  // in the south. The bins (bin_ready, bit 204, and bin_valid, bit 0) pass on
  // the north copy's pass_intake, which closes as the copy sees the state
  // leave ACTIVE, and the taps stay open through DRAIN. The north copy lies a
  // die height from the power handshake, so it takes the flags through one
  // register and opens and closes a cycle after the south one.
  equ_clamp #(
    .WIDTH (205)
  ) u_clamp6 (
    .pass ({clamp_intake_north[6], {130{clamp_pass_north[6]}}, {73{clamp_pass_south[6]}},
           clamp_intake_north[6]}),
    .in   ({lane_bin_ready[6], lane_tap_valid[6], lane_tap_first[6], lane_tap_data[895:768],
            lane_sum_valid[6], lane_sum_beat[13:12], lane_sum_tag[13:12], lane_sum_data[447:384],
            lane_scan_out[27:24], bin_valid[6]}),
    .out  ({bin_ready[6], tap_valid[6], tap_first[6], tap_data[895:768],
            sum_valid[6], sum_beat[13:12], sum_tag[13:12], sum_data[447:384],
            scan_out[32:29], lane_bin_valid[6]})
  );

  equ_lane_link u_link6 (
    .clk            (clk_dsp),
    .rst_n          (rst_sync_n),
    .lane_sum_valid (sum_valid[6]),
    .lane_sum_beat  (sum_beat[13:12]),
    .lane_sum_tag   (sum_tag[13:12]),
    .lane_sum_data  (sum_data[447:384]),
    .pool_sum_valid (link_sum_valid[6]),
    .pool_sum_beat  (link_sum_beat[13:12]),
    .pool_sum_tag   (link_sum_tag[13:12]),
    .pool_sum_data  (link_sum_data[447:384]),
    .seq_cmd_valid  (seq_cmd_valid[6]),
    .seq_cmd_op     (seq_cmd_op),
    .seq_cmd_addr   (seq_cmd_addr),
    .seq_cmd_data   (seq_cmd_data[447:384]),
    .lane_cmd_valid (lane_cmd_valid[6]),
    .lane_cmd_op    (lane_cmd_op[20:18]),
    .lane_cmd_addr  (lane_cmd_addr[27:24]),
    .lane_cmd_data  (lane_cmd_data[447:384])
  );

  equ_lane u_lane6 (
    .clk_dsp    (lane_clk[6]),
    .rst_n      (lane_rst_n[6]),
    .bin_valid  (lane_bin_valid[6]),
    .bin_first  (bin_first[6]),
    .bin_pilot  (bin_pilot[6]),
    .bin_pstart (bin_pstart[6]),
    .bin_x      (bin_x[279:240]),
    .bin_e      (bin_e[279:240]),
    .bin_ready  (lane_bin_ready[6]),
    .tap_valid  (lane_tap_valid[6]),
    .tap_first  (lane_tap_first[6]),
    .tap_data   (lane_tap_data[895:768]),
    .sum_valid  (lane_sum_valid[6]),
    .sum_beat   (lane_sum_beat[13:12]),
    .sum_tag    (lane_sum_tag[13:12]),
    .sum_data   (lane_sum_data[447:384]),
    .cmd_valid  (lane_cmd_valid[6]),
    .cmd_op     (lane_cmd_op[20:18]),
    .cmd_addr   (lane_cmd_addr[27:24]),
    .cmd_data   (lane_cmd_data[447:384]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[32:29]),
    .scan_out   (lane_scan_out[27:24])
  );

  // lane 7
  equ_clock_gate u_cg7 (
    .clk     (clk_dsp),
    .enable  (upper_clk_en),
    .scan_en (scan_en),
    .gclk    (lane_clk[7])
  );

  // Clamp enables of lane 7, one beside each group of clamp gates
  equ_clamp_en #(
    .BUSY_WIDTH (12),
    .DELAY      (1),
    .DRAIN_OPEN (1'b1)
  ) u_clamp_en7_north (
    .clk         (clk_dsp),
    .rst_n       (clamp_rst_n),
    .test_mode   (test_mode),
    .open_active (clamp_open_active),
    .open_drain  (clamp_open_drain),
    .busy        (summary_busy_bits),
    .pass        (clamp_pass_north[7]),
    .pass_intake (clamp_intake_north[7])
  );

  equ_clamp_en #(
    .BUSY_WIDTH (12)
  ) u_clamp_en7_south (
    .clk         (clk_dsp),
    .rst_n       (clamp_rst_n),
    .test_mode   (test_mode),
    .open_active (clamp_open_active),
    .open_drain  (clamp_open_drain),
    .busy        (summary_busy_bits),
    .pass        (clamp_pass_south[7]),
    .pass_intake ()
  );

  // Bits 74 to 204 and bit 0 are clamped in the north channel, bits 1 to 73
  // in the south. The bins (bin_ready, bit 204, and bin_valid, bit 0) pass on
  // the north copy's pass_intake, which closes as the copy sees the state
  // leave ACTIVE, and the taps stay open through DRAIN. The north copy lies a
  // die height from the power handshake, so it takes the flags through one
  // register and opens and closes a cycle after the south one.
  equ_clamp #(
    .WIDTH (205)
  ) u_clamp7 (
    .pass ({clamp_intake_north[7], {130{clamp_pass_north[7]}}, {73{clamp_pass_south[7]}},
           clamp_intake_north[7]}),
    .in   ({lane_bin_ready[7], lane_tap_valid[7], lane_tap_first[7], lane_tap_data[1023:896],
            lane_sum_valid[7], lane_sum_beat[15:14], lane_sum_tag[15:14], lane_sum_data[511:448],
            lane_scan_out[31:28], bin_valid[7]}),
    .out  ({bin_ready[7], tap_valid[7], tap_first[7], tap_data[1023:896],
            sum_valid[7], sum_beat[15:14], sum_tag[15:14], sum_data[511:448],
            scan_out[36:33], lane_bin_valid[7]})
  );

  equ_lane_link u_link7 (
    .clk            (clk_dsp),
    .rst_n          (rst_sync_n),
    .lane_sum_valid (sum_valid[7]),
    .lane_sum_beat  (sum_beat[15:14]),
    .lane_sum_tag   (sum_tag[15:14]),
    .lane_sum_data  (sum_data[511:448]),
    .pool_sum_valid (link_sum_valid[7]),
    .pool_sum_beat  (link_sum_beat[15:14]),
    .pool_sum_tag   (link_sum_tag[15:14]),
    .pool_sum_data  (link_sum_data[511:448]),
    .seq_cmd_valid  (seq_cmd_valid[7]),
    .seq_cmd_op     (seq_cmd_op),
    .seq_cmd_addr   (seq_cmd_addr),
    .seq_cmd_data   (seq_cmd_data[511:448]),
    .lane_cmd_valid (lane_cmd_valid[7]),
    .lane_cmd_op    (lane_cmd_op[23:21]),
    .lane_cmd_addr  (lane_cmd_addr[31:28]),
    .lane_cmd_data  (lane_cmd_data[511:448])
  );

  equ_lane u_lane7 (
    .clk_dsp    (lane_clk[7]),
    .rst_n      (lane_rst_n[7]),
    .bin_valid  (lane_bin_valid[7]),
    .bin_first  (bin_first[7]),
    .bin_pilot  (bin_pilot[7]),
    .bin_pstart (bin_pstart[7]),
    .bin_x      (bin_x[319:280]),
    .bin_e      (bin_e[319:280]),
    .bin_ready  (lane_bin_ready[7]),
    .tap_valid  (lane_tap_valid[7]),
    .tap_first  (lane_tap_first[7]),
    .tap_data   (lane_tap_data[1023:896]),
    .sum_valid  (lane_sum_valid[7]),
    .sum_beat   (lane_sum_beat[15:14]),
    .sum_tag    (lane_sum_tag[15:14]),
    .sum_data   (lane_sum_data[511:448]),
    .cmd_valid  (lane_cmd_valid[7]),
    .cmd_op     (lane_cmd_op[23:21]),
    .cmd_addr   (lane_cmd_addr[31:28]),
    .cmd_data   (lane_cmd_data[511:448]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[36:33]),
    .scan_out   (lane_scan_out[31:28])
  );

endmodule
