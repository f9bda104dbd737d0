// Power handshake unit bench
module equ_pm_hs_tb;

  localparam realtime DSP_PERIOD = 1000ps;
  localparam realtime PM_PERIOD  = 10070ps;

  // bound on the handshake from the request to the acknowledge or open clamps
  localparam realtime FOLLOW_LIMIT = 400 * DSP_PERIOD + 8 * PM_PERIOD;

  // time for a request edge to reach the clk_dsp state machine
  localparam realtime REQUEST_LATENCY = 3 * PM_PERIOD;

  localparam int REPLAY_CYCLES = 10;

  // DRAIN lasts at least this long, so the tap of every bin taken leaves
  localparam int DRAIN_MIN = 24;

  localparam logic [2:0] S_ISOLATED  = 3'd0;
  localparam logic [2:0] S_UP_RESET  = 3'd1;
  localparam logic [2:0] S_UP_SWEEP  = 3'd2;
  localparam logic [2:0] S_UP_REPLAY = 3'd3;
  localparam logic [2:0] S_UP_CHECK  = 3'd4;
  localparam logic [2:0] S_ACTIVE    = 3'd5;
  localparam logic [2:0] S_DRAIN     = 3'd6;
  localparam logic [2:0] S_CLAMP     = 3'd7;

  logic clk_dsp = 1'b0;
  logic clk_pm  = 1'b0;
  logic rst_dsp_n;
  logic rst_pm_n;
  logic rst_dsp_sync_n;
  logic rst_pm_sync_n;
  logic test_mode;
  logic pm_iso_req;
  logic pm_iso_ack;
  logic summary_busy;
  logic replay_done;
  logic replay_req;
  logic lanes_up;
  logic lanes_open;
  logic lanes_clk_en;
  logic lanes_rst_n;
  logic clamp_pass;
  logic north_pass;
  logic north_intake;
  logic clamp_open_active;
  logic clamp_open_drain;

  int      errors = 0;
  int      ack_rises = 0;
  int      clamp_opens = 0;
  int      replay_count;
  bit      request_seen = 1'b0;
  realtime request_rise = 0;
  realtime request_fall = 0;

  always #(DSP_PERIOD / 2) clk_dsp = !clk_dsp;
  always #(PM_PERIOD / 2) clk_pm = !clk_pm;

  equ_reset_sync u_rst_dsp (
    .clk       (clk_dsp),
    .rst_in_n  (rst_dsp_n),
    .rst_out_n (rst_dsp_sync_n)
  );

  equ_reset_sync u_rst_pm (
    .clk       (clk_pm),
    .rst_in_n  (rst_pm_n),
    .rst_out_n (rst_pm_sync_n)
  );

  equ_pm_hs dut (
    .clk_dsp           (clk_dsp),
    .rst_dsp_n         (rst_dsp_sync_n),
    .clk_pm            (clk_pm),
    .rst_pm_n          (rst_pm_sync_n),
    .test_mode         (test_mode),
    .pm_iso_req        (pm_iso_req),
    .pm_iso_ack        (pm_iso_ack),
    .summary_busy      (summary_busy),
    .replay_done       (replay_done),
    .replay_req        (replay_req),
    .lanes_up          (lanes_up),
    .lanes_open        (lanes_open),
    .lanes_clk_en      (lanes_clk_en),
    .lanes_rst_n       (lanes_rst_n),
    .clamp_open_active (clamp_open_active),
    .clamp_open_drain  (clamp_open_drain)
  );

  // one clamp enable, as the top keeps beside each group of clamp gates
  equ_clamp_en u_clamp_en (
    .clk         (clk_dsp),
    .rst_n       (rst_dsp_sync_n),
    .test_mode   (test_mode),
    .open_active (clamp_open_active),
    .open_drain  (clamp_open_drain),
    .busy        (summary_busy),
    .pass        (clamp_pass),
    .pass_intake ()
  );

  // a north copy, a register away from the flags, that keeps the taps open through DRAIN
  equ_clamp_en #(
    .DELAY      (1),
    .DRAIN_OPEN (1'b1)
  ) u_clamp_en_north (
    .clk         (clk_dsp),
    .rst_n       (rst_dsp_sync_n),
    .test_mode   (test_mode),
    .open_active (clamp_open_active),
    .open_drain  (clamp_open_drain),
    .busy        (summary_busy),
    .pass        (north_pass),
    .pass_intake (north_intake)
  );

  // The north copy passes the taps in the second cycle after the state was
  // ACTIVE or DRAIN, and the bins only while its register still sees ACTIVE,
  // which is the state of the cycle before. DRAIN lasts at least DRAIN_MIN
  // cycles unless a reset cuts it.
  logic [2:0] state_seen [2];
  int         north_samples = 0;
  int         drain_cycles = 0;
  int         drains = 0;

  always @(negedge clk_dsp) begin
    if (north_samples >= 3 && rst_dsp_sync_n && !test_mode) begin
      if (north_pass !== (state_seen[1] == S_ACTIVE || state_seen[1] == S_DRAIN))
        error($sformatf("north taps pass %b two cycles after state %0d", north_pass, state_seen[1]));
      if (north_intake !== (state_seen[0] == S_ACTIVE && north_pass))
        error($sformatf("north bins pass %b a cycle after state %0d", north_intake, state_seen[0]));
    end
    if (dut.state == S_DRAIN) begin
      drain_cycles++;
    end else if (drain_cycles > 0) begin
      drains++;
      if (rst_dsp_sync_n && drain_cycles < DRAIN_MIN)
        error($sformatf("DRAIN lasted %0d cycles", drain_cycles));
      drain_cycles = 0;
    end
    north_samples = (rst_dsp_sync_n && !test_mode) ? north_samples + 1 : 0;
    state_seen[1] = state_seen[0];
    state_seen[0] = rst_dsp_sync_n ? dut.state : S_ISOLATED;
  end

  // Check the clamp enable against the power state: it passes in the cycle
  // after the state was ACTIVE, or DRAIN with summary_busy high, and is
  // closed otherwise. The state is sampled mid-cycle. The bench changes
  // summary_busy right at a rising edge, where the registers may see either
  // value, so a cycle in which it changed is not judged.
  bit pass_expected;
  bit pass_known = 1'b0;
  bit busy_before = 1'b0;

  always @(negedge clk_dsp) begin
    if (pass_known && rst_dsp_sync_n && summary_busy == busy_before && clamp_pass !== pass_expected) begin
      error($sformatf("clamp enable %b, expected %b from the previous power state", clamp_pass, pass_expected));
    end
    pass_expected = dut.state == S_ACTIVE || (dut.state == S_DRAIN && summary_busy);
    pass_known    = rst_dsp_sync_n && !test_mode;
    busy_before   = summary_busy;
  end

  // Model the sequencer's replay
  always_ff @(posedge clk_dsp) begin
    if (!replay_req) begin
      replay_count <= 0;
    end else begin
      replay_count <= replay_count + 1;
    end
  end

  assign replay_done = replay_req && replay_count == REPLAY_CYCLES - 1;

  task automatic error(input string message);
    errors++;
    $display("[%0t] ERROR %s (state %0d, req %b, ack %b, pass %b)", $realtime, message,
             dut.state, pm_iso_req, pm_iso_ack, clamp_pass);
  endtask

  // Record request edges
  always @(posedge pm_iso_req) begin
    request_rise = $realtime;
    request_seen = 1'b1;
  end

  always @(negedge pm_iso_req) begin
    request_fall = $realtime;
  end

  // Check that the acknowledge never rises without a request
  always @(posedge pm_iso_ack) begin
    ack_rises++;
    if (!request_seen) begin
      error("pm_iso_ack rose before any request");
    end else if (!pm_iso_req && $realtime - request_fall >= PM_PERIOD) begin
      error("pm_iso_ack rose without a request");
    end
  end

  // Check that the clamps never open under a request. DRAIN lasts at least
  // DRAIN_MIN cycles, and the south copy opens again in it when a summary
  // beat comes.
  always @(posedge clamp_pass) begin
    clamp_opens++;
    if (pm_iso_req && $realtime - request_rise > REQUEST_LATENCY && dut.state != S_DRAIN) begin
      error("clamps opened while pm_iso_req is high");
    end
  end

  // Check the lanes whenever the clamps are open or the acknowledge holds.
  // Skip the first edge because every flop starts at 0 in this simulator,
  // which reads as open clamps until the reset takes effect.
  always @(posedge clk_dsp) begin
    if (clamp_pass && !(lanes_clk_en && lanes_rst_n) && $realtime > DSP_PERIOD) begin
      error("clamps open on a lane without clock or out of reset");
    end
    if (pm_iso_ack && pm_iso_req && $realtime - request_rise > REQUEST_LATENCY) begin
      if (clamp_pass || lanes_clk_en || lanes_rst_n) begin
        error("pm_iso_ack is high while lanes 4 to 7 are not isolated");
      end
    end
  end

  // Check that the reset closes the clamps at once
  always @(negedge rst_dsp_n) begin
    #1ps;
    if (clamp_pass) begin
      error("clamps still open in clk_dsp reset");
    end
  end

  task automatic dsp_cycles(input int count);
    repeat (count) @(posedge clk_dsp);
  endtask

  task automatic pm_cycles(input int count);
    repeat (count) @(posedge clk_pm);
  endtask

  task automatic wait_state(input logic [2:0] target, input realtime limit, input string what);
    realtime start = $realtime;
    while (dut.state != target && $realtime - start < limit) begin
      @(posedge clk_dsp);
    end
    if (dut.state != target) begin
      error($sformatf("%s: state %0d not reached", what, target));
    end
  endtask

  task automatic wait_ack(input logic value, input realtime limit, input string what);
    realtime start = $realtime;
    while (pm_iso_ack != value && $realtime - start < limit) begin
      @(posedge clk_pm);
    end
    if (pm_iso_ack != value) begin
      error($sformatf("%s: pm_iso_ack not %b", what, value));
    end
  endtask

  task automatic wait_open(input realtime limit, input string what);
    realtime start = $realtime;
    while (!(clamp_pass && lanes_open) && $realtime - start < limit) begin
      @(posedge clk_dsp);
    end
    if (!(clamp_pass && lanes_open)) begin
      error($sformatf("%s: lanes 4 to 7 not open", what));
    end
  endtask

  // Drive the request at a random point of the clk_pm cycle
  task automatic set_request(input logic value);
    #($urandom_range(9000, 100) * 1ps);
    pm_iso_req = value;
  endtask

  task automatic pulse_dsp_reset(input int cycles);
    rst_dsp_n = 1'b0;
    dsp_cycles(cycles);
    #($urandom_range(900, 100) * 1ps);
    rst_dsp_n = 1'b1;
  endtask

  task automatic go_800g(input string what);
    set_request(1'b0);
    wait_ack(1'b0, FOLLOW_LIMIT, what);
    wait_open(FOLLOW_LIMIT, what);
  endtask

  task automatic go_400g(input string what);
    set_request(1'b1);
    wait_ack(1'b1, FOLLOW_LIMIT, what);
    if (clamp_pass || lanes_clk_en || lanes_rst_n) begin
      error($sformatf("%s: acknowledged with lanes not isolated", what));
    end
  endtask

  // Assert rst_dsp_n in one state and check the acknowledge holds through it.
  // An update already on its way may still land in the first clk_pm cycles.
  task automatic dsp_reset_in(input logic [2:0] target, input string what);
    logic ack_before;
    wait_state(target, FOLLOW_LIMIT, what);
    #100ps;
    rst_dsp_n = 1'b0;
    pm_cycles(3);
    ack_before = pm_iso_ack;
    repeat (60) begin
      @(posedge clk_dsp);
      if (pm_iso_ack != ack_before) begin
        error($sformatf("%s: pm_iso_ack changed in clk_dsp reset", what));
      end
      if (clamp_pass) begin
        error($sformatf("%s: clamps open in clk_dsp reset", what));
      end
    end
    rst_dsp_n = 1'b1;
    if (pm_iso_req) begin
      wait_ack(1'b1, FOLLOW_LIMIT, what);
      wait_state(S_ISOLATED, FOLLOW_LIMIT, what);
    end else begin
      wait_open(FOLLOW_LIMIT, what);
      wait_ack(1'b0, FOLLOW_LIMIT, what);
    end
  endtask

  // Assert rst_pm_n for a while and check that the acknowledge is 0 in it
  task automatic pm_reset_pulse(input int cycles, input string what);
    rst_pm_n = 1'b0;
    pm_cycles(2);
    repeat (cycles) begin
      @(posedge clk_pm);
      #1ps;
      if (pm_iso_ack) begin
        error($sformatf("%s: pm_iso_ack high in clk_pm reset", what));
      end
    end
    rst_pm_n = 1'b1;
  endtask

  task automatic check_ack_after_pm_reset(input logic value, input string what);
    pm_cycles(8);
    #1ps;
    if (pm_iso_ack != value) begin
      error($sformatf("%s: pm_iso_ack not %b 8 clk_pm cycles after reset", what, value));
    end
  endtask

  initial begin
    test_mode    = 1'b0;
    summary_busy = 1'b0;
    pm_iso_req   = 1'b0;
    rst_dsp_n    = 1'b0;
    rst_pm_n     = 1'b0;

    // power on in 800G
    $display("[%0t] power-on with the request low", $realtime);
    pm_cycles(20);
    rst_pm_n = 1'b1;
    dsp_cycles(7);
    rst_dsp_n = 1'b1;
    wait_open(FOLLOW_LIMIT, "power-on 800G");
    pm_cycles(10);
    if (pm_iso_ack) begin
      error("pm_iso_ack high after power-on in 800G");
    end

    // plain down and up
    $display("[%0t] 800G to 400G and back", $realtime);
    go_400g("first down");
    go_800g("first up");

    // summary beats in flight hold the clamps open
    $display("[%0t] down with a summary in flight", $realtime);
    summary_busy = 1'b1;
    set_request(1'b1);
    wait_state(S_DRAIN, FOLLOW_LIMIT, "drain");
    if (lanes_open || lanes_up) begin
      error("lanes 4 to 7 still up in the drain");
    end
    dsp_cycles(30);
    if (!clamp_pass || dut.state != S_DRAIN || pm_iso_ack) begin
      error("drain did not wait for the summary");
    end
    summary_busy = 1'b0;
    wait_ack(1'b1, FOLLOW_LIMIT, "drain end");
    go_800g("up after drain");

    // power on in 400G
    $display("[%0t] power-on with the request high", $realtime);
    rst_dsp_n  = 1'b0;
    rst_pm_n   = 1'b0;
    pm_iso_req = 1'b1;
    pm_cycles(20);
    rst_dsp_n = 1'b1;
    pm_cycles(3);
    rst_pm_n = 1'b1;
    wait_ack(1'b1, FOLLOW_LIMIT, "power-on 400G");
    go_800g("up after power-on 400G");

    // rst_pm_n in each phase of the handshake
    $display("[%0t] rst_pm_n in 800G", $realtime);
    pm_reset_pulse(20, "rst_pm_n in 800G");
    if (dut.state != S_ACTIVE || !clamp_pass) begin
      error("rst_pm_n in 800G: lanes 4 to 7 left the active state");
    end
    check_ack_after_pm_reset(1'b0, "rst_pm_n in 800G");

    $display("[%0t] rst_pm_n just after a rising request", $realtime);
    @(posedge clk_pm);
    #1ns;
    pm_iso_req = 1'b1;
    pm_reset_pulse(20, "rst_pm_n after a rising request");
    wait_ack(1'b1, FOLLOW_LIMIT, "rst_pm_n after a rising request");

    $display("[%0t] rst_pm_n in 400G", $realtime);
    pm_reset_pulse(20, "rst_pm_n in 400G");
    check_ack_after_pm_reset(1'b1, "rst_pm_n in 400G");

    $display("[%0t] rst_pm_n in 400G with the request falling inside it", $realtime);
    rst_pm_n = 1'b0;
    pm_cycles(5);
    pm_iso_req = 1'b0;
    pm_cycles(10);
    rst_pm_n = 1'b1;
    wait_open(FOLLOW_LIMIT, "request falling in rst_pm_n");
    if (pm_iso_ack) begin
      error("request falling in rst_pm_n: pm_iso_ack high");
    end

    $display("[%0t] rst_pm_n in the drain", $realtime);
    summary_busy = 1'b1;
    set_request(1'b1);
    wait_state(S_DRAIN, FOLLOW_LIMIT, "rst_pm_n in the drain");
    rst_pm_n = 1'b0;
    pm_cycles(3);
    summary_busy = 1'b0;
    wait_state(S_ISOLATED, FOLLOW_LIMIT, "rst_pm_n in the drain");
    pm_cycles(10);
    if (pm_iso_ack) begin
      error("rst_pm_n in the drain: pm_iso_ack high in reset");
    end
    rst_pm_n = 1'b1;
    check_ack_after_pm_reset(1'b1, "rst_pm_n in the drain");

    $display("[%0t] rst_pm_n in the bring-up", $realtime);
    set_request(1'b0);
    wait_state(S_UP_SWEEP, FOLLOW_LIMIT, "rst_pm_n in the bring-up");
    rst_pm_n = 1'b0;
    wait_state(S_UP_CHECK, FOLLOW_LIMIT, "rst_pm_n in the bring-up");
    pm_cycles(10);
    if (dut.state != S_UP_CHECK || clamp_pass) begin
      error("rst_pm_n in the bring-up: clamps opened without up_ok");
    end
    rst_pm_n = 1'b1;
    wait_open(FOLLOW_LIMIT, "rst_pm_n in the bring-up");
    check_ack_after_pm_reset(1'b0, "rst_pm_n in the bring-up");

    // rst_dsp_n in each state
    $display("[%0t] rst_dsp_n in ACTIVE", $realtime);
    dsp_reset_in(S_ACTIVE, "rst_dsp_n in ACTIVE");

    $display("[%0t] rst_dsp_n in DRAIN", $realtime);
    summary_busy = 1'b1;
    set_request(1'b1);
    wait_state(S_DRAIN, FOLLOW_LIMIT, "rst_dsp_n in DRAIN");
    summary_busy = 1'b0;
    dsp_reset_in(S_DRAIN, "rst_dsp_n in DRAIN");
    go_800g("up after rst_dsp_n in DRAIN");

    $display("[%0t] rst_dsp_n in CLAMP", $realtime);
    summary_busy = 1'b1;
    set_request(1'b1);
    wait_state(S_DRAIN, FOLLOW_LIMIT, "rst_dsp_n in CLAMP");
    dsp_cycles(5);
    summary_busy = 1'b0;
    dsp_reset_in(S_CLAMP, "rst_dsp_n in CLAMP");

    $display("[%0t] rst_dsp_n in ISOLATED", $realtime);
    dsp_reset_in(S_ISOLATED, "rst_dsp_n in ISOLATED");

    $display("[%0t] rst_dsp_n in UP_RESET", $realtime);
    set_request(1'b0);
    dsp_reset_in(S_UP_RESET, "rst_dsp_n in UP_RESET");

    $display("[%0t] rst_dsp_n in UP_SWEEP", $realtime);
    go_400g("down before UP_SWEEP");
    set_request(1'b0);
    dsp_reset_in(S_UP_SWEEP, "rst_dsp_n in UP_SWEEP");

    $display("[%0t] rst_dsp_n in UP_REPLAY", $realtime);
    go_400g("down before UP_REPLAY");
    set_request(1'b0);
    dsp_reset_in(S_UP_REPLAY, "rst_dsp_n in UP_REPLAY");

    $display("[%0t] rst_dsp_n in UP_CHECK", $realtime);
    go_400g("down before UP_CHECK");
    set_request(1'b0);
    wait_state(S_UP_SWEEP, FOLLOW_LIMIT, "rst_dsp_n in UP_CHECK");
    rst_pm_n = 1'b0;
    wait_state(S_UP_CHECK, FOLLOW_LIMIT, "rst_dsp_n in UP_CHECK");
    rst_pm_n = 1'b1;
    dsp_reset_in(S_UP_CHECK, "rst_dsp_n in UP_CHECK");

    // rising request in each bring-up step
    for (int step = int'(S_UP_RESET); step <= int'(S_UP_CHECK); step++) begin
      $display("[%0t] rising request in bring-up state %0d", $realtime, step);
      go_400g("down before the abort");
      set_request(1'b0);
      if (step == int'(S_UP_CHECK)) begin
        wait_state(S_UP_SWEEP, FOLLOW_LIMIT, "abort in UP_CHECK");
        rst_pm_n = 1'b0;
        wait_state(S_UP_CHECK, FOLLOW_LIMIT, "abort in UP_CHECK");
        pm_iso_req = 1'b1;
        pm_cycles(3);
        rst_pm_n = 1'b1;
      end else begin
        wait_state(3'(step), FOLLOW_LIMIT, "abort in bring-up");
        pm_iso_req = 1'b1;
      end
      wait_ack(1'b1, FOLLOW_LIMIT, "abort in bring-up");
      if (dut.state != S_ISOLATED) begin
        error("abort in bring-up: not isolated");
      end
    end
    go_800g("up after the aborts");

    // test mode holds the clamp enable
    $display("[%0t] test_mode holds the clamps", $realtime);
    go_400g("down before test mode");
    test_mode = 1'b1;
    set_request(1'b0);
    wait_state(S_ACTIVE, FOLLOW_LIMIT, "bring-up in test mode");
    dsp_cycles(20);
    if (clamp_pass) begin
      error("test_mode: clamp enable changed");
    end
    test_mode = 1'b0;
    dsp_cycles(2);
    if (!clamp_pass) begin
      error("test_mode: clamps stay closed after test_mode");
    end
    test_mode = 1'b1;
    rst_dsp_n = 1'b0;
    #1ps;
    if (clamp_pass) begin
      error("test_mode: reset does not close the clamps");
    end
    dsp_cycles(60);
    rst_dsp_n = 1'b1;
    wait_state(S_ACTIVE, FOLLOW_LIMIT, "bring-up in test mode after reset");
    dsp_cycles(20);
    if (clamp_pass) begin
      error("test_mode: clamp enable changed after reset");
    end
    test_mode = 1'b0;
    wait_open(FOLLOW_LIMIT, "up after test mode");

    // random requests, resets and summaries
    $display("[%0t] random requests and resets", $realtime);
    for (int round = 0; round < 300; round++) begin
      automatic int choice = $urandom_range(99);
      summary_busy = $urandom_range(3) == 0;
      if (choice < 60) begin
        set_request(!pm_iso_req);
      end else if (choice < 75) begin
        pulse_dsp_reset(45 + $urandom_range(20));
      end else if (choice < 90) begin
        rst_pm_n = 1'b0;
        pm_cycles(16 + $urandom_range(8));
        rst_pm_n = 1'b1;
      end else begin
        summary_busy = 1'b1;
      end
      if ($urandom_range(1) == 0) begin
        dsp_cycles($urandom_range(40));
      end else begin
        dsp_cycles($urandom_range(400));
      end
    end
    summary_busy = 1'b0;
    rst_pm_n     = 1'b1;
    rst_dsp_n    = 1'b1;
    dsp_cycles(50);
    $display("[%0t] settle after the random phase (%0d acknowledges, %0d clamp openings so far)",
             $realtime, ack_rises, clamp_opens);
    go_400g("final down");
    go_800g("final up");

    if (errors == 0) begin
      $display("[%0t] %0d drains of at least %0d cycles", $realtime, drains, DRAIN_MIN);
      $display("[%0t] equ_pm_hs_tb PASS", $realtime);
    end else begin
      $display("[%0t] equ_pm_hs_tb FAIL with %0d errors", $realtime, errors);
    end
    $finish;
  end

endmodule
