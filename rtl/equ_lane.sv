// Equalizer lane partition
module equ_lane #(
  parameter int GRAD_MULTS = equ_pkg::LANE_GRAD_MULTS
) (
  input  logic         clk_dsp,
  input  logic         rst_n,
  input  logic         bin_valid,
  input  logic         bin_first,
  input  logic         bin_pilot,
  input  logic         bin_pstart,
  input  logic [39:0]  bin_x,
  input  logic [39:0]  bin_e,
  output logic         bin_ready,
  output logic         tap_valid,
  output logic         tap_first,
  output logic [127:0] tap_data,
  output logic         sum_valid,
  output logic [1:0]   sum_beat,
  output logic [1:0]   sum_tag,
  output logic [63:0]  sum_data,
  input  logic         cmd_valid,
  input  logic [2:0]   cmd_op,
  input  logic [3:0]   cmd_addr,
  input  logic [63:0]  cmd_data,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // accepted bins
  logic         acc_valid;
  logic [5:0]   acc_bin;
  logic [39:0]  acc_x;
  logic [39:0]  acc_e;
  logic         acc_pilot;
  logic         acc_pstart;
  logic         blk_drop;
  logic         init_busy;

  // active registers and control decisions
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

  // re-seed
  logic         seed_valid;
  logic [127:0] seed_tap;

  // pilot correlation and summary
  logic         fold_valid;
  logic [5:0]   fold_bin;
  logic [191:0] fold_c;
  logic         fold_last;
  logic         fold_abort;
  logic [1:0]   fold_tag;

  // tap memories
  logic         work_ren;
  logic [5:0]   work_raddr;
  logic [63:0]  work_lo_rdata;
  logic [63:0]  work_hi_rdata;
  logic         work_wen;
  logic [5:0]   work_waddr;
  logic [127:0] work_wdata;
  logic         good_ren;
  logic [5:0]   good_raddr;
  logic [63:0]  good_lo_rdata;
  logic [63:0]  good_hi_rdata;
  logic         good_wen;
  logic [5:0]   good_waddr;
  logic [127:0] good_wdata;

  // correlation memories
  logic         corr_ren;
  logic [5:0]   corr_raddr;
  logic [191:0] corr_rdata;
  logic         corr_wen;
  logic [5:0]   corr_waddr;
  logic [191:0] corr_wdata;

  // Tie off the scan outputs. The chains are stitched after synthesis, and
  // scan_en and scan_in are connected there.
  assign scan_out = '0;

  equ_ingress #(
    .GRAD_MULTS (GRAD_MULTS)
  ) u_ingress (
    .clk        (clk_dsp),
    .rst_n      (rst_n),
    .bin_valid  (bin_valid),
    .bin_first  (bin_first),
    .bin_pilot  (bin_pilot),
    .bin_pstart (bin_pstart),
    .bin_x      (bin_x),
    .bin_e      (bin_e),
    .init_busy  (init_busy),
    .bin_ready  (bin_ready),
    .acc_valid  (acc_valid),
    .acc_bin    (acc_bin),
    .acc_x      (acc_x),
    .acc_e      (acc_e),
    .acc_pilot  (acc_pilot),
    .acc_pstart (acc_pstart),
    .blk_drop   (blk_drop)
  );

  equ_grad #(
    .GRAD_MULTS (GRAD_MULTS)
  ) u_grad (
    .clk            (clk_dsp),
    .rst_n          (rst_n),
    .acc_valid      (acc_valid),
    .acc_bin        (acc_bin),
    .acc_x          (acc_x),
    .acc_e          (acc_e),
    .cfg_mu_shift   (cfg_mu_shift),
    .cfg_beta_shift (cfg_beta_shift),
    .cfg_gain       (cfg_gain),
    .seed_valid     (seed_valid),
    .seed_tap       (seed_tap),
    .bin_restore    (bin_restore),
    .bin_copy       (bin_copy),
    .work_lo_rdata  (work_lo_rdata),
    .work_hi_rdata  (work_hi_rdata),
    .good_lo_rdata  (good_lo_rdata),
    .good_hi_rdata  (good_hi_rdata),
    .init_busy      (init_busy),
    .work_ren       (work_ren),
    .work_raddr     (work_raddr),
    .work_wen       (work_wen),
    .work_waddr     (work_waddr),
    .work_wdata     (work_wdata),
    .good_ren       (good_ren),
    .good_raddr     (good_raddr),
    .good_wen       (good_wen),
    .good_waddr     (good_waddr),
    .good_wdata     (good_wdata),
    .tap_valid      (tap_valid),
    .tap_first      (tap_first),
    .tap_data       (tap_data)
  );

  equ_pilot_corr u_corr (
    .clk              (clk_dsp),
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

  equ_reducer u_reducer (
    .clk              (clk_dsp),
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

  equ_reseed u_reseed (
    .clk           (clk_dsp),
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

  equ_lane_ctrl u_ctrl (
    .clk              (clk_dsp),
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

  // working taps
  equ_sram_64x64 u_work_lo (
    .clk   (clk_dsp),
    .ren   (work_ren),
    .raddr (work_raddr),
    .rdata (work_lo_rdata),
    .wen   (work_wen),
    .waddr (work_waddr),
    .wdata (work_wdata[127:64])
  );

  equ_sram_64x64 u_work_hi (
    .clk   (clk_dsp),
    .ren   (work_ren),
    .raddr (work_raddr),
    .rdata (work_hi_rdata),
    .wen   (work_wen),
    .waddr (work_waddr),
    .wdata (work_wdata[63:0])
  );

  // last-good taps
  equ_sram_64x64 u_good_lo (
    .clk   (clk_dsp),
    .ren   (good_ren),
    .raddr (good_raddr),
    .rdata (good_lo_rdata),
    .wen   (good_wen),
    .waddr (good_waddr),
    .wdata (good_wdata[127:64])
  );

  equ_sram_64x64 u_good_hi (
    .clk   (clk_dsp),
    .ren   (good_ren),
    .raddr (good_raddr),
    .rdata (good_hi_rdata),
    .wen   (good_wen),
    .waddr (good_waddr),
    .wdata (good_wdata[63:0])
  );

  // correlation sums
  equ_sram_64x64 u_corr0 (
    .clk   (clk_dsp),
    .ren   (corr_ren),
    .raddr (corr_raddr),
    .rdata (corr_rdata[63:0]),
    .wen   (corr_wen),
    .waddr (corr_waddr),
    .wdata (corr_wdata[63:0])
  );

  equ_sram_64x64 u_corr1 (
    .clk   (clk_dsp),
    .ren   (corr_ren),
    .raddr (corr_raddr),
    .rdata (corr_rdata[127:64]),
    .wen   (corr_wen),
    .waddr (corr_waddr),
    .wdata (corr_wdata[127:64])
  );

  equ_sram_64x64 u_corr2 (
    .clk   (clk_dsp),
    .ren   (corr_ren),
    .raddr (corr_raddr),
    .rdata (corr_rdata[191:128]),
    .wen   (corr_wen),
    .waddr (corr_waddr),
    .wdata (corr_wdata[191:128])
  );

endmodule
