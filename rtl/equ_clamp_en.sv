// Clamp enable of one group of clamp gates
//
// The top keeps one copy of the clamp enable beside each group of clamp
// gates, so that the enable does not cross the die in the cycle in which the
// clamped outputs leave it. The power handshake gives its state as two
// registered flags (ACTIVE, DRAIN); the copy reads the summary busy bits
// itself, so that they reach each copy directly. With DRAIN_OPEN = 0 the
// clamps pass in the cycle after the state was ACTIVE, or DRAIN with a
// summary beat in flight; with DRAIN_OPEN = 1, after ACTIVE or DRAIN, so
// that the taps of the bins taken before DRAIN still leave. pass_intake
// passes the bins: it is pass while the copy still sees ACTIVE, and closes
// as soon as it sees the state leave ACTIVE.
//
// DELAY register stages on those inputs let a copy lie far from them. Such a
// copy opens and closes DELAY cycles after one without. The plan's power
// intent gives the groups that may lag and why.
//
// The copy is a non-scan flop set asynchronously by a synchronized clk_dsp
// reset, so the clamps close before any clock edge. It holds through scan
// test.
module equ_clamp_en #(
  parameter int BUSY_WIDTH = 1,
  parameter int DELAY      = 0,
  parameter bit DRAIN_OPEN = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  open_active,
  input  logic                  open_drain,
  input  logic [BUSY_WIDTH-1:0] busy,
  output logic                  pass,
  output logic                  pass_intake
);

  logic clamp_on;
  logic close_next;
  logic active_seen;
  logic drain_seen;
  logic busy_seen;

  if (DELAY == 0) begin : g_direct
    assign active_seen = open_active;
    assign drain_seen  = open_drain;
    assign busy_seen   = |busy;
  end else begin : g_delayed
    logic [DELAY-1:0] active_line;
    logic [DELAY-1:0] drain_line;
    logic [DELAY-1:0] busy_line;

    // The lines need no reset: the flags are 0 through every reset, which
    // lasts longer than the lines.
    always_ff @(posedge clk) begin
      active_line[0] <= open_active;
      drain_line[0]  <= open_drain;
      busy_line[0]   <= |busy;
      for (int i = 1; i < DELAY; i++) begin
        active_line[i] <= active_line[i - 1];
        drain_line[i]  <= drain_line[i - 1];
        busy_line[i]   <= busy_line[i - 1];
      end
    end

    assign active_seen = active_line[DELAY-1];
    assign drain_seen  = drain_line[DELAY-1];
    assign busy_seen   = busy_line[DELAY-1];
  end

  assign close_next = !(active_seen || (drain_seen && (DRAIN_OPEN || busy_seen)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clamp_on <= 1'b1;
    end else if (!test_mode) begin
      clamp_on <= close_next;
    end
  end

  assign pass        = !clamp_on;
  assign pass_intake = pass && active_seen;

endmodule
