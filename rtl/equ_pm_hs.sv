// Power handshake of lanes 4 to 7
module equ_pm_hs (
  input  logic clk_dsp,
  input  logic rst_dsp_n,
  input  logic clk_pm,
  input  logic rst_pm_n,
  input  logic test_mode,
  input  logic pm_iso_req,
  output logic pm_iso_ack,
  input  logic summary_busy,
  input  logic replay_done,
  output logic replay_req,
  output logic lanes_up,
  output logic lanes_open,
  output logic lanes_clk_en,
  output logic lanes_rst_n,
  output logic clamp_open_active,
  output logic clamp_open_drain
);

  import equ_pkg::*;

  localparam logic [1:0] CODE_NEITHER  = 2'b00;
  localparam logic [1:0] CODE_UP_OK    = 2'b01;
  localparam logic [1:0] CODE_DOWN_REQ = 2'b10;

  localparam int SWEEP_CYCLES = 64;
  // Cycles of DRAIN at least. The north copies stop the bins in the first two
  // cycles of DRAIN, the tap of the last bin taken leaves up to
  // TAP_LATENCY + 11 cycles after it (a held bin), and the north copies close
  // two cycles after the state enters CLAMP, so every tap has left the
  // clamps before they close.
  localparam int ISO_DRAIN_CYCLES = TAP_LATENCY + DRAIN_CYCLES + 3;

  typedef enum logic [2:0] {
    ISOLATED,
    UP_RESET,
    UP_SWEEP,
    UP_REPLAY,
    UP_CHECK,
    ACTIVE,
    DRAIN,
    CLAMP
  } power_state_t;

  logic         request;
  logic [1:0]   pm_code;
  logic [1:0]   status_pm;
  logic [1:0]   status_last;
  logic [1:0]   dsp_code;
  logic         up_ok;
  logic         down_req;
  // Kept in the encoding written here, so that clamp_open_active and
  // lanes_clk_en stay registers of their own beside it.
  (* fsm_encoding = "none" *)
  power_state_t state;
  power_state_t state_next;
  logic [5:0]   step_count;
  logic         ack_flag;
  logic         dsp_ready;

  // clk_pm side

  // sample the request, which the power controller drives from clk_pm
  always_ff @(posedge clk_pm) begin
    request <= pm_iso_req;
  end

  // step the code through neither so that one bit changes at a time
  always_ff @(posedge clk_pm) begin
    if (!rst_pm_n) begin
      pm_code <= CODE_NEITHER;
    end else begin
      case (pm_code)
        CODE_NEITHER: begin
          pm_code <= request ? CODE_DOWN_REQ : CODE_UP_OK;
        end
        CODE_UP_OK: begin
          if (request) begin
            pm_code <= CODE_NEITHER;
          end
        end
        default: begin
          if (!request) begin
            pm_code <= CODE_NEITHER;
          end
        end
      endcase
    end
  end

  equ_sync #(
    .WIDTH (2)
  ) u_status_sync (
    .clk (clk_pm),
    .in  ({dsp_ready, ack_flag}),
    .out (status_pm)
  );

  // Update the acknowledge only from a status that is stable and ready.
  // It also needs the request still up, so that a stale status seen after
  // rst_pm_n cannot raise it while the request is low.
  always_ff @(posedge clk_pm) begin
    if (!rst_pm_n) begin
      status_last <= 2'b00;
      pm_iso_ack  <= 1'b0;
    end else begin
      status_last <= status_pm;
      if (status_pm == status_last && status_pm[1]) begin
        pm_iso_ack <= status_pm[0] && request && pm_code == CODE_DOWN_REQ;
      end
    end
  end

  // clk_dsp side

  equ_sync #(
    .WIDTH (2)
  ) u_code_sync (
    .clk (clk_dsp),
    .in  (pm_code),
    .out (dsp_code)
  );

  assign up_ok    = dsp_code == CODE_UP_OK;
  assign down_req = dsp_code == CODE_DOWN_REQ;

  // next power state
  always_comb begin
    state_next = state;
    case (state)
      ISOLATED: begin
        if (up_ok) begin
          state_next = UP_RESET;
        end
      end
      UP_RESET: begin
        if (down_req) begin
          state_next = ISOLATED;
        end else if (step_count == 0) begin
          state_next = UP_SWEEP;
        end
      end
      UP_SWEEP: begin
        if (down_req) begin
          state_next = ISOLATED;
        end else if (step_count == 0) begin
          state_next = UP_REPLAY;
        end
      end
      UP_REPLAY: begin
        if (down_req) begin
          state_next = ISOLATED;
        end else if (replay_done) begin
          state_next = UP_CHECK;
        end
      end
      UP_CHECK: begin
        if (down_req) begin
          state_next = ISOLATED;
        end else if (up_ok) begin
          state_next = ACTIVE;
        end
      end
      ACTIVE: begin
        if (down_req) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (!summary_busy && step_count == 0) begin
          state_next = CLAMP;
        end
      end
      default: begin
        state_next = ISOLATED;
      end
    endcase
  end

  // count the reset, sweep and drain steps
  always_ff @(posedge clk_dsp) begin
    if (!rst_dsp_n) begin
      step_count <= '0;
    end else if (state == ISOLATED) begin
      step_count <= 6'(LANE_RESET_CYCLES - 1);
    end else if (state == UP_RESET && step_count == 0) begin
      step_count <= 6'(SWEEP_CYCLES - 1);
    end else if (state == ACTIVE && down_req) begin
      step_count <= 6'(ISO_DRAIN_CYCLES - 1);
    end else if (step_count != 0) begin
      step_count <= step_count - 1'b1;
    end
  end

  // state, clock enable and status
  always_ff @(posedge clk_dsp) begin
    if (!rst_dsp_n) begin
      state        <= ISOLATED;
      lanes_clk_en <= 1'b0;
      ack_flag     <= 1'b0;
      dsp_ready    <= 1'b0;
    end else begin
      state        <= state_next;
      lanes_clk_en <= state_next != ISOLATED;
      ack_flag     <= state == ISOLATED && (down_req || (ack_flag && !up_ok));
      dsp_ready    <= 1'b1;
    end
  end

  // State flags of the clamp enables
  //
  // The bins pass in ACTIVE, the taps in ACTIVE and DRAIN, and the summaries
  // in ACTIVE and, while a summary beat is in flight, in DRAIN. The clamp
  // enable registers themselves (equ_clamp_en) sit beside the clamp gates
  // and read the busy bits directly. Each takes these two flags, registered
  // here so that only a wire lies between them and the copies. A copy
  // therefore opens in the second cycle of ACTIVE, one cycle after the
  // state, which no transfer can see: the lanes' bins and outputs are all
  // clamped in that cycle. The taps and summaries close in the cycle in
  // which the state enters CLAMP, the only transition that closes them.
  always_ff @(posedge clk_dsp) begin
    if (!rst_dsp_n) begin
      clamp_open_active <= 1'b0;
      clamp_open_drain  <= 1'b0;
    end else begin
      clamp_open_active <= state_next == ACTIVE;
      clamp_open_drain  <= state_next == DRAIN;
    end
  end
  assign lanes_rst_n = !(state == ISOLATED || state == UP_RESET);
  assign lanes_up    = state == UP_REPLAY || state == UP_CHECK || state == ACTIVE;
  // clamp_open_active is registered from state_next == ACTIVE at every edge
  // that loads state, and both reset to off, so it equals state == ACTIVE.
  assign lanes_open  = clamp_open_active;
  assign replay_req  = state == UP_REPLAY;

endmodule
