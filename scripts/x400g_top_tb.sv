// 400G simulation of the final top

`timescale 1ns/1ps

// Switched lane with its supply
//
// While VDDS is off every output is unknown. At each power-off the core's
// registers are clocked a few times from random inputs and its SRAMs are
// filled at random, so that the lane comes back up in an arbitrary known
// state that only the bring-up reset can clear.
module x400g_vdds_lane (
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

  localparam int LOST_PULSES = 8;

  wire          powered = x400g_top_tb.vdds;
  logic         lost_clk = 1'b0;
  logic [191:0] lost = '0;

  logic         core_bin_ready;
  logic         core_tap_valid;
  logic         core_tap_first;
  logic [127:0] core_tap_data;
  logic         core_sum_valid;
  logic [1:0]   core_sum_beat;
  logic [1:0]   core_sum_tag;
  logic [63:0]  core_sum_data;
  logic [3:0]   core_scan_out;

  equ_lane u_core (
    .clk_dsp    (powered ? clk_dsp : lost_clk),
    .rst_n      (powered ? rst_n : lost[0]),
    .bin_valid  (powered ? bin_valid : lost[1]),
    .bin_first  (powered ? bin_first : lost[2]),
    .bin_pilot  (powered ? bin_pilot : lost[3]),
    .bin_pstart (powered ? bin_pstart : lost[4]),
    .bin_x      (powered ? bin_x : lost[44:5]),
    .bin_e      (powered ? bin_e : lost[84:45]),
    .bin_ready  (core_bin_ready),
    .tap_valid  (core_tap_valid),
    .tap_first  (core_tap_first),
    .tap_data   (core_tap_data),
    .sum_valid  (core_sum_valid),
    .sum_beat   (core_sum_beat),
    .sum_tag    (core_sum_tag),
    .sum_data   (core_sum_data),
    .cmd_valid  (powered ? cmd_valid : lost[85]),
    .cmd_op     (powered ? cmd_op : lost[88:86]),
    .cmd_addr   (powered ? cmd_addr : lost[92:89]),
    .cmd_data   (powered ? cmd_data : lost[156:93]),
    .scan_en    (powered ? scan_en : lost[157]),
    .scan_in    (powered ? scan_in : lost[161:158]),
    .scan_out   (core_scan_out)
  );

  // drive unknowns while unpowered
  assign bin_ready = powered ? core_bin_ready : 1'bx;
  assign tap_valid = powered ? core_tap_valid : 1'bx;
  assign tap_first = powered ? core_tap_first : 1'bx;
  assign tap_data  = powered ? core_tap_data : 'x;
  assign sum_valid = powered ? core_sum_valid : 1'bx;
  assign sum_beat  = powered ? core_sum_beat : 'x;
  assign sum_tag   = powered ? core_sum_tag : 'x;
  assign sum_data  = powered ? core_sum_data : 'x;
  assign scan_out  = powered ? core_scan_out : 'x;

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  // Fill the read registers before the first pulse and after every pulse.
  // The SRAM model starts them unknown and answers a read and a write of one
  // word, which a random pulse can give, with unknowns.
  task automatic fill_read_registers();
    u_core.\u_work_lo/u_mem .rdata_out = random_word();
    u_core.\u_work_hi/u_mem .rdata_out = random_word();
    u_core.\u_good_lo/u_mem .rdata_out = random_word();
    u_core.\u_good_hi/u_mem .rdata_out = random_word();
    u_core.\u_corr0/u_mem .rdata_out = random_word();
    u_core.\u_corr1/u_mem .rdata_out = random_word();
    u_core.\u_corr2/u_mem .rdata_out = random_word();
  endtask

  task automatic lose_state();
    // fill the SRAMs
    for (int word = 0; word < 64; word++) begin
      u_core.\u_work_lo/u_mem .mem[word] = random_word();
      u_core.\u_work_hi/u_mem .mem[word] = random_word();
      u_core.\u_good_lo/u_mem .mem[word] = random_word();
      u_core.\u_good_hi/u_mem .mem[word] = random_word();
      u_core.\u_corr0/u_mem .mem[word] = random_word();
      u_core.\u_corr1/u_mem .mem[word] = random_word();
      u_core.\u_corr2/u_mem .mem[word] = random_word();
    end
    fill_read_registers();

    // clock the registers from random inputs
    for (int pulse = 0; pulse < LOST_PULSES; pulse++) begin
      for (int word = 0; word < 6; word++)
        lost[32 * word +: 32] = $urandom;
      #0.05 lost_clk = 1'b1;
      #0.05 lost_clk = 1'b0;
      fill_read_registers();
    end
  endtask

  // The first edges of the bring-up reset still see the random registers and
  // can meet an SRAM collision too. Replace such unknown read data until the
  // lane leaves reset, as the silicon would give some value.
  task automatic fill_unknown_reads();
    if (^u_core.\u_work_lo/u_mem .rdata_out === 1'bx) u_core.\u_work_lo/u_mem .rdata_out = random_word();
    if (^u_core.\u_work_hi/u_mem .rdata_out === 1'bx) u_core.\u_work_hi/u_mem .rdata_out = random_word();
    if (^u_core.\u_good_lo/u_mem .rdata_out === 1'bx) u_core.\u_good_lo/u_mem .rdata_out = random_word();
    if (^u_core.\u_good_hi/u_mem .rdata_out === 1'bx) u_core.\u_good_hi/u_mem .rdata_out = random_word();
    if (^u_core.\u_corr0/u_mem .rdata_out === 1'bx) u_core.\u_corr0/u_mem .rdata_out = random_word();
    if (^u_core.\u_corr1/u_mem .rdata_out === 1'bx) u_core.\u_corr1/u_mem .rdata_out = random_word();
    if (^u_core.\u_corr2/u_mem .rdata_out === 1'bx) u_core.\u_corr2/u_mem .rdata_out = random_word();
  endtask

  always @(negedge clk_dsp)
    if (powered && rst_n === 1'b0)
      fill_unknown_reads();

  initial begin
    forever begin
      wait (powered === 1'b0);
      lose_state();
      wait (powered === 1'b1);
    end
  end

endmodule

module x400g_top_tb;

  localparam int LANES = 8;
  localparam int ALWAYS_ON = 4;
  localparam int BLOCK_BINS = 64;

  // A tap leaves TAP_LATENCY cycles after its bin with two gradient
  // multipliers. Cycle k here is the cycle before the edge that takes the bin.
  localparam int TAP_LATENCY = 9;
  localparam int BIN_CYCLES = 2;

  // Lanes 0 to 3 stream one data block, then PERIODS estimate periods of two
  // pilot blocks and two data blocks, then one data block. The two data
  // blocks keep the next pstart 258 cycles after the last pilot bin.
  // PILOT_BLOCKS is written to 2 after reset and applied at the first pstart.
  localparam int PILOT_BLOCKS = 2;
  localparam int PERIOD_BLOCKS = 4;
  localparam int PERIODS = 3;
  localparam int STREAM_BLOCKS = 1 + PERIODS * PERIOD_BLOCKS + 1;
  localparam logic [15:0] SEED_A = 16'hACE1;
  localparam logic [15:0] SEED_B = 16'h1D87;

  // Power schedule in clk_dsp cycles. The block is isolated from power-on
  // (400G), powered up after the second period's blend, in the pilot blocks
  // of the third period, and isolated again in that period's blend, so that
  // two periods are pooled and blended with VDDS off and the third with lanes
  // 4 to 7 up.
  localparam longint POWER_UP = 1330;
  localparam longint SECOND_DOWN = 1700;
  localparam int     VDDS_MARGIN = 16;
  localparam int     CONFIG_DELAY = 20;

  // pm_iso_ack follows within 400 clk_dsp and 8 clk_pm cycles
  localparam int ACK_TIMEOUT = 400 + 8 * 10 + 40;
  localparam int OPEN_TIMEOUT = 600;
  localparam int DRAIN_END = 40;
  localparam longint CYCLE_LIMIT = 5000;
  localparam int MAX_ERRORS = 200;
  localparam int SHOWN_ERRORS = 30;

  // Clocks, resets and ports

  logic          clk_dsp = 1'b0;
  logic          clk_pm = 1'b0;
  logic          rst_dsp_n = 1'b0;
  logic          rst_pm_n = 1'b0;
  logic          vdds = 1'b0;
  logic [7:0]    bin_valid = '0;
  logic [7:0]    bin_first = '0;
  logic [7:0]    bin_pilot = '0;
  logic [7:0]    bin_pstart = '0;
  logic [319:0]  bin_x = '0;
  logic [319:0]  bin_e = '0;
  logic [7:0]    bin_ready;
  logic [7:0]    tap_valid;
  logic [7:0]    tap_first;
  logic [1023:0] tap_data;
  logic          ctl_valid = 1'b0;
  logic          ctl_sop = 1'b0;
  logic          ctl_eop = 1'b0;
  logic [31:0]   ctl_data = '0;
  logic          pm_iso_req = 1'b1;
  logic          pm_iso_ack;
  logic [36:0]   scan_out;

  always #0.5 clk_dsp = ~clk_dsp;
  initial begin
    #0.37;
    forever #5 clk_pm = ~clk_pm;
  end

  equ_top dut (
    .clk_dsp    (clk_dsp),
    .clk_pm     (clk_pm),
    .rst_dsp_n  (rst_dsp_n),
    .rst_pm_n   (rst_pm_n),
    .bin_valid  (bin_valid),
    .bin_first  (bin_first),
    .bin_pilot  (bin_pilot),
    .bin_pstart (bin_pstart),
    .bin_x      (bin_x),
    .bin_e      (bin_e),
    .bin_ready  (bin_ready),
    .tap_valid  (tap_valid),
    .tap_first  (tap_first),
    .tap_data   (tap_data),
    .ctl_valid  (ctl_valid),
    .ctl_sop    (ctl_sop),
    .ctl_eop    (ctl_eop),
    .ctl_data   (ctl_data),
    .pm_iso_req (pm_iso_req),
    .pm_iso_ack (pm_iso_ack),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (37'd0),
    .scan_out   (scan_out)
  );

  // Lane ports inside the top

  logic        port_rst_n [LANES];
  logic        port_sum_valid [LANES];
  logic [1:0]  port_sum_beat [LANES];
  logic [1:0]  port_sum_tag [LANES];
  logic [63:0] port_sum_data [LANES];
  logic        port_cmd_valid [LANES];
  logic [2:0]  port_cmd_op [LANES];
  logic [3:0]  port_cmd_addr [LANES];
  logic [63:0] port_cmd_data [LANES];

`define X400G_LANE_PORTS(n) \
  assign port_rst_n[n]     = dut.u_lane``n.rst_n; \
  assign port_sum_valid[n] = dut.u_lane``n.sum_valid; \
  assign port_sum_beat[n]  = dut.u_lane``n.sum_beat; \
  assign port_sum_tag[n]   = dut.u_lane``n.sum_tag; \
  assign port_sum_data[n]  = dut.u_lane``n.sum_data; \
  assign port_cmd_valid[n] = dut.u_lane``n.cmd_valid; \
  assign port_cmd_op[n]    = dut.u_lane``n.cmd_op; \
  assign port_cmd_addr[n]  = dut.u_lane``n.cmd_addr; \
  assign port_cmd_data[n]  = dut.u_lane``n.cmd_data;

  `X400G_LANE_PORTS(0)
  `X400G_LANE_PORTS(1)
  `X400G_LANE_PORTS(2)
  `X400G_LANE_PORTS(3)
  `X400G_LANE_PORTS(4)
  `X400G_LANE_PORTS(5)
  `X400G_LANE_PORTS(6)
  `X400G_LANE_PORTS(7)

  // Errors, figures and the trace

  longint cycle = 0;
  int     errors = 0;
  int     trace;
  int     register_errors = 0;
  int     output_errors = 0;
  int     clamp_errors = 0;
  int     rate_errors = 0;
  int     latency_errors = 0;
  int     power_errors = 0;
  longint register_samples = 0;
  longint output_samples = 0;
  longint off_cycles = 0;
  int     registers_named = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= SHOWN_ERRORS)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  `include "x400g_registers.svh"

  string register_names [REGISTER_COUNT];

  task automatic read_register_names();
    string path;
    string line;
    int    file;
    if (!$value$plusargs("registers=%s", path))
      path = "x400g_registers.txt";
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL x400g_sim: cannot read %s", path);
      $finish;
    end
    for (int index = 0; index < REGISTER_COUNT; index++) begin
      if ($fgets(line, file) == 0) begin
        $display("FAIL x400g_sim: %s ends at register %0d of %0d", path, index, REGISTER_COUNT);
        $finish;
      end
      register_names[index] = line.substr(0, line.len() - 2);
    end
    $fclose(file);
  endtask

  // Fill the SRAMs of lanes 0 to 3 at power-on, since the registers start
  // known as well
  initial
    fill_srams();

  // Random numbers

  longint unsigned rng_state = 64'h2545F4914F6CDD1D;

  function automatic int random_in(int low, int high);
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return low + int'(rng_state % longint'(high - low + 1));
  endfunction

  // Channel and pilots

  // Jones element e (xx, xy, yx, yy) of lane l at bin k, in input units per
  // pilot unit, with a tilt across the band
  function automatic int channel_re(int l, int k, int e);
    case (e)
      0: return 176 + 6 * l + (k - 32) / 2;
      1: return 24 + 2 * l;
      2: return -20 - l;
      default: return 160 - 4 * l - (k - 32) / 2;
    endcase
  endfunction

  function automatic int channel_im(int l, int k, int e);
    case (e)
      0: return 32 - 3 * l;
      1: return -16 + (k - 32) / 4;
      2: return 12 + (k - 32) / 4;
      default: return -40 + 5 * l;
    endcase
  endfunction

  function automatic logic [15:0] lfsr_step(logic [15:0] s);
    return {s[14:0], s[15] ^ s[13] ^ s[12] ^ s[10]};
  endfunction

  function automatic logic [9:0] clip10(int value);
    if (value > 511)
      return 10'sd511;
    if (value < -512)
      return -10'sd512;
    return 10'(value);
  endfunction

  function automatic logic [39:0] random_bin(int limit);
    return {clip10(random_in(-limit, limit - 1)), clip10(random_in(-limit, limit - 1)),
            clip10(random_in(-limit, limit - 1)), clip10(random_in(-limit, limit - 1))};
  endfunction

  // received pilot bin: x_i = h_ix a + h_iy b, with -b in the odd block of a pair
  function automatic logic [39:0] pilot_bin(int l, int k, int block);
    logic [15:0] a;
    logic [15:0] b;
    int          a_re;
    int          a_im;
    int          b_re;
    int          b_im;
    int          x_re [2];
    int          x_im [2];
    a = SEED_A;
    b = SEED_B;
    for (int step = 0; step < 2 * (block / 2); step++) begin
      a = lfsr_step(a);
      b = lfsr_step(b);
    end
    a_re = a[0] ? -1 : 1;
    a_im = a[1] ? -1 : 1;
    b_re = b[0] ? -1 : 1;
    b_im = b[1] ? -1 : 1;
    if (block % 2 == 1) begin
      b_re = -b_re;
      b_im = -b_im;
    end
    for (int i = 0; i < 2; i++) begin
      x_re[i] = channel_re(l, k, 2 * i) * a_re - channel_im(l, k, 2 * i) * a_im
              + channel_re(l, k, 2 * i + 1) * b_re - channel_im(l, k, 2 * i + 1) * b_im
              + random_in(-2, 2);
      x_im[i] = channel_re(l, k, 2 * i) * a_im + channel_im(l, k, 2 * i) * a_re
              + channel_re(l, k, 2 * i + 1) * b_im + channel_im(l, k, 2 * i + 1) * b_re
              + random_in(-2, 2);
    end
    return {clip10(x_re[0]), clip10(x_im[0]), clip10(x_re[1]), clip10(x_im[1])};
  endfunction

  // Bin streams

  bit          streaming [LANES];
  int          blocks_taken [LANES];
  int          bin_index [LANES];
  bit          offer_first [LANES];
  bit          offer_pilot [LANES];
  bit          offer_pstart [LANES];
  logic [39:0] offer_x [LANES];
  logic [39:0] offer_e [LANES];
  longint      accepted [LANES];
  longint      last_accept [LANES];
  longint      accepted_off [LANES];
  longint      taps [LANES];
  longint      tap_due [ALWAYS_ON][16];
  int          due_head [ALWAYS_ON];
  int          due_count [ALWAYS_ON];
  logic        last_rst_n [LANES];
  bit          released [LANES];

  // pilot block number of block b in the stream of lanes 0 to 3, or -1
  function automatic int pilot_of(int l, int b);
    if (l >= ALWAYS_ON || b < 1 || b > PERIODS * PERIOD_BLOCKS)
      return -1;
    if ((b - 1) % PERIOD_BLOCKS >= PILOT_BLOCKS)
      return -1;
    return (b - 1) % PERIOD_BLOCKS;
  endfunction

  function automatic void prepare_bin(int l);
    int pilot;
    pilot = pilot_of(l, blocks_taken[l]);
    offer_first[l] = (bin_index[l] == 0);
    offer_pilot[l] = (pilot >= 0);
    offer_pstart[l] = (pilot == 0);
    offer_x[l] = (pilot >= 0) ? pilot_bin(l, bin_index[l], pilot) : random_bin(256);
    offer_e[l] = random_bin(32);
  endfunction

  function automatic void take_bin(int l);
    $fdisplay(trace, "bin %0d %0d %0d %0d %0d %h %h", cycle, l, offer_first[l], offer_pilot[l],
              offer_pstart[l], offer_x[l], offer_e[l]);
    if (l < ALWAYS_ON) begin
      if (last_accept[l] >= 0 && cycle - last_accept[l] != BIN_CYCLES) begin
        rate_errors++;
        fail($sformatf("lane %0d took a bin %0d cycles after the last", l, cycle - last_accept[l]));
      end
      tap_due[l][(due_head[l] + due_count[l]) % 16] = cycle + TAP_LATENCY;
      due_count[l]++;
    end
    if (!vdds)
      accepted_off[l]++;
    last_accept[l] = cycle;
    accepted[l]++;
    bin_index[l]++;
    if (bin_index[l] == BLOCK_BINS) begin
      bin_index[l] = 0;
      blocks_taken[l]++;
      if (l < ALWAYS_ON && blocks_taken[l] == STREAM_BLOCKS)
        streaming[l] = 1'b0;
    end
    prepare_bin(l);
  endfunction

  // Watch every cycle at the falling edge

  task automatic watch_outputs();
    logic [1023:0] clamped_taps;
    output_samples++;
    if (^{bin_ready, tap_valid, tap_first, tap_data, pm_iso_ack, scan_out} === 1'bx) begin
      output_errors++;
      if (^bin_ready === 1'bx) fail($sformatf("unknown on bin_ready %b", bin_ready));
      if (^tap_valid === 1'bx) fail($sformatf("unknown on tap_valid %b", tap_valid));
      if (^tap_first === 1'bx) fail($sformatf("unknown on tap_first %b", tap_first));
      for (int l = 0; l < LANES; l++)
        if (^tap_data[128 * l +: 128] === 1'bx) fail($sformatf("unknown on tap_data of lane %0d", l));
      if (^pm_iso_ack === 1'bx) fail("unknown on pm_iso_ack");
      if (^scan_out === 1'bx) fail($sformatf("unknown on scan_out %b", scan_out));
    end

    // Lanes 4 to 7 show only their clamps while VDDS is off
    if (!vdds) begin
      off_cycles++;
      clamped_taps = tap_data >> 512;
      if (bin_ready[7:4] !== 4'd0 || tap_valid[7:4] !== 4'd0 || tap_first[7:4] !== 4'd0
          || clamped_taps !== '0 || scan_out[36:21] !== '0) begin
        clamp_errors++;
        fail($sformatf("lanes 4 to 7 not clamped with VDDS off: bin_ready %b tap_valid %b",
                       bin_ready[7:4], tap_valid[7:4]));
      end
    end
  endtask

  task automatic watch_registers();
    logic [REGISTER_CHUNK-1:0] bits;
    bit unknown;
    register_samples++;
    unknown = 1'b0;
    for (int chunk = 0; chunk < REGISTER_CHUNKS; chunk++) begin
      read_registers(chunk, bits);
      if (^bits === 1'bx) begin
        unknown = 1'b1;
        for (int index = 0; index < REGISTER_CHUNK; index++) begin
          if (bits[index] === 1'bx) begin
            registers_named++;
            if (registers_named <= SHOWN_ERRORS)
              $display("ERROR cycle %0d: unknown in always-on register %s", cycle,
                       register_names[chunk * REGISTER_CHUNK + index]);
          end
        end
      end
    end
    if (unknown) begin
      register_errors++;
      errors++;
    end
  endtask

  task automatic watch_lanes();
    for (int l = 0; l < LANES; l++) begin
      // A lane's outputs count from its first reset on
      if (port_rst_n[l] === 1'b1 && last_rst_n[l] === 1'b0) begin
        $fdisplay(trace, "rst %0d %0d", cycle, l);
        released[l] = 1'b1;
      end
      last_rst_n[l] = port_rst_n[l];
      if (!released[l])
        continue;

      if (tap_valid[l] === 1'b1) begin
        taps[l]++;
        $fdisplay(trace, "tap %0d %0d %0d %h", cycle, l, tap_first[l], tap_data[128 * l +: 128]);
        if (l < ALWAYS_ON) begin
          if (due_count[l] == 0) begin
            latency_errors++;
            fail($sformatf("lane %0d sent a tap without a bin", l));
          end else begin
            if (tap_due[l][due_head[l]] != cycle) begin
              latency_errors++;
              fail($sformatf("lane %0d sent a tap due in cycle %0d", l, tap_due[l][due_head[l]]));
            end
            due_head[l] = (due_head[l] + 1) % 16;
            due_count[l]--;
          end
        end
      end
      if (l < ALWAYS_ON && due_count[l] > 0 && tap_due[l][due_head[l]] < cycle) begin
        latency_errors++;
        fail($sformatf("lane %0d missed the tap due in cycle %0d", l, tap_due[l][due_head[l]]));
        due_head[l] = (due_head[l] + 1) % 16;
        due_count[l]--;
      end

      if (port_sum_valid[l] === 1'b1)
        $fdisplay(trace, "sum %0d %0d %0d %0d %h", cycle, l, port_sum_beat[l], port_sum_tag[l],
                  port_sum_data[l]);
      if (port_cmd_valid[l] === 1'b1)
        $fdisplay(trace, "cmd %0d %0d %0d %0d %h", cycle, l, port_cmd_op[l], port_cmd_addr[l],
                  port_cmd_data[l]);
    end
  endtask

  // Lanes 0 to 3 must take a bin every second cycle from their first on
  task automatic watch_rate();
    for (int l = 0; l < ALWAYS_ON; l++) begin
      if (streaming[l] && last_accept[l] >= 0 && cycle - last_accept[l] > BIN_CYCLES) begin
        rate_errors++;
        fail($sformatf("lane %0d lost its rate, no bin since cycle %0d", l, last_accept[l]));
        last_accept[l] = cycle;
      end
    end
  endtask

  task automatic drive_bins();
    for (int l = 0; l < LANES; l++) begin
      bin_valid[l] = streaming[l];
      bin_first[l] = offer_first[l];
      bin_pilot[l] = offer_pilot[l];
      bin_pstart[l] = offer_pstart[l];
      bin_x[40 * l +: 40] = offer_x[l];
      bin_e[40 * l +: 40] = offer_e[l];
      if (streaming[l] && bin_ready[l] === 1'b1)
        take_bin(l);
    end
  endtask

  always @(posedge clk_dsp)
    cycle <= cycle + 1;

  always @(negedge clk_dsp) begin
    watch_outputs();
    watch_registers();
    watch_lanes();
    watch_rate();
    drive_bins();
    if (errors >= MAX_ERRORS) begin
      $display("x400g: stopped after %0d errors", errors);
      finish_run();
    end
    if (cycle % 200 == 0) begin
      $display("x400g: cycle %0d, VDDS %b, ack %b, bins taken %0d %0d %0d %0d | %0d %0d %0d %0d, %0d errors",
               cycle, vdds, pm_iso_ack, accepted[0], accepted[1], accepted[2], accepted[3],
               accepted[4], accepted[5], accepted[6], accepted[7], errors);
      $fflush();
    end
    if (cycle >= CYCLE_LIMIT) begin
      power_errors++;
      fail("cycle limit reached");
      finish_run();
    end
  end

  // Power handshake

  logic ack_seen = 1'b0;

  always @(posedge clk_pm) begin
    if (rst_pm_n && pm_iso_ack === 1'b1 && ack_seen !== 1'b1 && pm_iso_req !== 1'b1) begin
      power_errors++;
      fail("pm_iso_ack rose without a request");
    end
    ack_seen <= pm_iso_ack;
  end

  task automatic wait_ack(logic level, int limit, string what);
    longint from;
    from = cycle;
    while (pm_iso_ack !== level) begin
      @(negedge clk_dsp);
      if (cycle - from > limit) begin
        power_errors++;
        fail($sformatf("pm_iso_ack not %b within %0d cycles of %s", level, limit, what));
        finish_run();
      end
    end
    $display("x400g: cycle %0d, pm_iso_ack %b, %0d cycles after %s", cycle, level, cycle - from, what);
    $fflush();
  endtask

  task automatic power_down();
    if (!pm_iso_req) begin
      @(negedge clk_pm);
      pm_iso_req = 1'b1;
      $display("x400g: cycle %0d, isolation requested", cycle);
      $fdisplay(trace, "req %0d 1", cycle);
    end
    wait_ack(1'b1, ACK_TIMEOUT, "the request");
    repeat (VDDS_MARGIN) @(negedge clk_dsp);
    vdds = 1'b0;
    $display("x400g: cycle %0d, VDDS off, lanes 4 to 7 drive unknowns", cycle);
    $fdisplay(trace, "vdds %0d 0", cycle);
  endtask

  task automatic power_up();
    longint from;
    @(negedge clk_dsp);
    vdds = 1'b1;
    $display("x400g: cycle %0d, VDDS on", cycle);
    $fdisplay(trace, "vdds %0d 1", cycle);
    repeat (VDDS_MARGIN) @(negedge clk_dsp);
    @(negedge clk_pm);
    pm_iso_req = 1'b0;
    $display("x400g: cycle %0d, isolation released", cycle);
    $fdisplay(trace, "req %0d 0", cycle);
    from = cycle;
    wait_ack(1'b0, ACK_TIMEOUT, "the release");
    while (bin_ready[7:4] === 4'd0) begin
      @(negedge clk_dsp);
      if (cycle - from > OPEN_TIMEOUT) begin
        power_errors++;
        fail($sformatf("lanes 4 to 7 not open within %0d cycles of the release", OPEN_TIMEOUT));
        finish_run();
      end
    end
    $display("x400g: cycle %0d, lanes 4 to 7 open, %0d cycles after the release", cycle, cycle - from);
  endtask

  // Write PILOT_BLOCKS in one configuration packet
  task automatic send_config();
    logic [31:0] words [3];
    words[0] = {8'hC5, 8'd1, 16'd0};
    words[1] = {8'h02, 24'(PILOT_BLOCKS)};
    words[2] = words[0] ^ words[1];
    for (int word = 0; word < 3; word++) begin
      @(negedge clk_dsp);
      ctl_valid = 1'b1;
      ctl_sop = (word == 0);
      ctl_eop = (word == 2);
      ctl_data = words[word];
    end
    @(negedge clk_dsp);
    ctl_valid = 1'b0;
    ctl_sop = 1'b0;
    ctl_eop = 1'b0;
    $display("x400g: cycle %0d, PILOT_BLOCKS written to %0d", cycle, PILOT_BLOCKS);
  endtask

  function automatic void finish_run();
    int blocks;
    $fdisplay(trace, "end %0d", cycle);
    $fclose(trace);
    for (int l = 0; l < LANES; l++)
      $display("x400g: lane %0d took %0d bins (%0d blocks), %0d with VDDS off, sent %0d taps",
               l, accepted[l], accepted[l] / BLOCK_BINS, accepted_off[l], taps[l]);
    $display("x400g: %0d cycles, %0d with VDDS off", cycle, off_cycles);
    $display("x400g: %0d register samples of %0d always-on registers, %0d output samples",
             register_samples, REGISTER_COUNT, output_samples);
    $display("x400g: unknown in registers %0d cycles, at outputs %0d cycles, clamp %0d, rate %0d, tap latency %0d, power %0d",
             register_errors, output_errors, clamp_errors, rate_errors, latency_errors, power_errors);
    blocks = accepted[0] / BLOCK_BINS;
    for (int l = 1; l < ALWAYS_ON; l++)
      if (accepted[l] / BLOCK_BINS < blocks)
        blocks = accepted[l] / BLOCK_BINS;
    if (blocks < STREAM_BLOCKS) begin
      errors++;
      $display("ERROR lanes 0 to 3 took %0d of %0d blocks", blocks, STREAM_BLOCKS);
    end
    if (errors == 0)
      $display("PASS x400g_sim: no unknown in %0d cycles, lanes 0 to 3 at full rate", cycle);
    else
      $display("FAIL x400g_sim: %0d errors", errors);
    $finish;
  endfunction

  // Power on in 400G, isolate, power up and down in mid-traffic

  initial begin
    string path;
    if (!$value$plusargs("trace=%s", path))
      path = "x400g.trace";
    trace = $fopen(path, "w");
    read_register_names();
    for (int l = 0; l < LANES; l++) begin
      streaming[l] = 1'b1;
      last_accept[l] = -1;
      last_rst_n[l] = 1'bx;
      prepare_bin(l);
    end

    // let VDDS ramp up with the switched lanes in a random state
    $display("x400g: power on, VDDS ramps, 400G requested");
    #2 vdds = 1'b1;
    $fdisplay(trace, "vdds %0d 1", cycle);

    // hold rst_dsp_n for 40 clk_dsp cycles and rst_pm_n for 16 clk_pm cycles
    fork
      begin
        repeat (40) @(posedge clk_dsp);
        @(negedge clk_dsp);
        rst_dsp_n = 1'b1;
        repeat (CONFIG_DELAY) @(negedge clk_dsp);
        send_config();
      end
      begin
        repeat (16) @(posedge clk_pm);
        @(negedge clk_pm);
        rst_pm_n = 1'b1;
      end
    join
    $display("x400g: cycle %0d, resets released", cycle);

    power_down();
    wait (cycle >= POWER_UP);
    power_up();
    wait (cycle >= SECOND_DOWN);
    power_down();

    // let lanes 0 to 3 finish their stream and drain their taps
    for (int l = 0; l < ALWAYS_ON; l++)
      wait (!streaming[l]);
    repeat (DRAIN_END) @(negedge clk_dsp);
    finish_run();
  end

endmodule
