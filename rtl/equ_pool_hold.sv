// Report-store hold of one lane in the pool
//
// The pool keeps one copy of the hold beside each lane's report store, so
// that the sweep decision, which needs every lane's report flag, and the
// store's write enables do not both cross the die in one cycle. Every copy
// reads the same registers and gives the same value.
//
// hold is high while the pool sweeps and in the cycle in which a sweep
// starts: the timer runs and every lane of the active set has reported, or
// the timeout has expired.
module equ_pool_hold (
  input  logic       sweeping,
  input  logic       timer_running,
  input  logic       expired,
  input  logic [7:0] waiting,
  output logic       hold
);

  assign hold = sweeping || (timer_running && (waiting == 8'd0 || expired));

endmodule
