// Re-seed times of a bench run
//
// Bound into every equ_reseed, it prints the time of each model beat 3,
// which starts a re-seed's computation, and of each seed beat that follows.
// The window of signoff/equ_lane_reseed.toml comes from the sign-off's
// power workload built with this file added to the sign-off's bench
// command line (its bench/build.log.cmd), then run as in its
// bench/run.test=workload,seed=1.log.cmd:
//
//   RESEED_START equ_tb.dut.u_lane0.u_reseed.u_mon 1042000   (ps)
//   SEED_VALID   equ_tb.dut.u_lane0.u_reseed.u_mon 1142000 ... 1268000
module reseed_monitor (
  input logic       clk,
  input logic       model_valid,
  input logic [1:0] model_beat,
  input logic       seed_valid
);
  always @(posedge clk) begin
    if (model_valid && model_beat == 2'd3) $display("RESEED_START %m %0t", $time);
    if (seed_valid) $display("SEED_VALID %m %0t", $time);
  end
endmodule

bind equ_reseed reseed_monitor u_mon (
  .clk         (clk),
  .model_valid (model_valid),
  .model_beat  (model_beat),
  .seed_valid  (seed_valid)
);
