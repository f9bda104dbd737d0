// Configuration packet decoder
module equ_ctl_decode (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ctl_valid,
  input  logic         ctl_sop,
  input  logic         ctl_eop,
  input  logic [31:0]  ctl_data,
  output logic [2:0]   cfg_alpha_shift,
  output logic [7:0]   cfg_pool_timeout_next,
  output logic [143:0] lane_shadow,
  output logic         queue_valid,
  output logic         queue_apply,
  output logic [2:0]   queue_reg,
  output logic [17:0]  queue_value,
  input  logic         queue_pop
);

  import equ_pkg::*;

  localparam int GUARD_CYCLES = 4;
  localparam int QUEUE_DEPTH  = 16;

  typedef struct packed {
    logic [17:0] err_limit;
    logic [15:0] det_floor;
    logic [15:0] gain;
    logic [15:0] seed_b;
    logic [15:0] seed_a;
    logic [7:0]  pilot_blocks;
    logic [3:0]  beta_shift;
    logic [3:0]  mu_shift;
  } lane_config_t;

  localparam lane_config_t CONFIG_RESET = '{
    err_limit:    RST_ERR_LIMIT,
    det_floor:    RST_DET_FLOOR,
    gain:         RST_GAIN,
    seed_b:       RST_SEED_B,
    seed_a:       RST_SEED_A,
    pilot_blocks: RST_PILOT_BLOCKS,
    beta_shift:   RST_BETA_SHIFT,
    mu_shift:     RST_MU_SHIFT
  };

  logic [2:0]   guard_count;
  logic         word_valid;
  logic         word_sop;
  logic         word_eop;
  logic [31:0]  word_data;
  logic         in_packet;
  logic [3:0]   word_count;
  logic [3:0]   write_count;
  logic [31:0]  check;
  logic         has_lane_write;
  logic [7:0]   address;
  logic         header_ok;
  logic         packet_word;
  logic         data_word;
  logic         check_word;
  logic         lane_write;
  logic         queue_full;
  logic         commit;
  logic         drop;
  logic         push_apply;
  lane_config_t staged;
  logic [7:0]   staged_written;
  logic [2:0]   staged_alpha;
  logic [7:0]   staged_timeout;
  logic [1:0]   staged_top_written;
  lane_config_t shadow;
  logic [21:0]  queue_entry [QUEUE_DEPTH];
  logic [4:0]   read_ptr;
  logic [4:0]   commit_ptr;
  logic [4:0]   write_ptr;

  // drop words in reset and for a few cycles after
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      guard_count <= '0;
    end else if (guard_count != 3'(GUARD_CYCLES)) begin
      guard_count <= guard_count + 1'b1;
    end
  end

  // register the control stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= ctl_valid && guard_count == 3'(GUARD_CYCLES);
    end
  end

  always_ff @(posedge clk) begin
    word_sop  <= ctl_sop;
    word_eop  <= ctl_eop;
    word_data <= ctl_data;
  end

  // classify the word
  assign address     = word_data[31:24];
  assign header_ok   = address == PKT_CONFIG && word_data[23:16] >= 8'd1 && word_data[23:16] <= 8'(PKT_MAX_WRITES);
  assign packet_word = word_valid && in_packet && !word_sop;
  assign data_word   = packet_word && word_count <= write_count;
  assign check_word  = packet_word && word_count == write_count + 1'b1;
  assign lane_write  = data_word && address[7:3] == 5'd0;
  assign queue_full  = write_ptr == {!read_ptr[4], read_ptr[3:0]};
  assign push_apply  = has_lane_write;

  // A packet commits only if its APPLY still fits, and drops on any framing error
  assign commit = check_word && word_eop && check == word_data && !(push_apply && queue_full);
  assign drop   = (word_valid && word_sop && in_packet)
               || (packet_word && !commit && (word_eop || check_word || (lane_write && queue_full)));

  // track the packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet      <= 1'b0;
      word_count     <= '0;
      write_count    <= '0;
      has_lane_write <= 1'b0;
    end else if (word_valid && word_sop) begin
      in_packet      <= header_ok && !word_eop;
      word_count     <= 4'd1;
      write_count    <= word_data[19:16];
      has_lane_write <= 1'b0;
    end else if (packet_word) begin
      word_count <= word_count + 1'b1;
      if (commit || drop) begin
        in_packet <= 1'b0;
      end
      if (lane_write) begin
        has_lane_write <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid && word_sop) begin
      check <= word_data;
    end else if (packet_word) begin
      check <= check ^ word_data;
    end
  end

  // stage the writes of the packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_written     <= '0;
      staged_top_written <= '0;
    end else if (word_valid && word_sop) begin
      staged_written     <= '0;
      staged_top_written <= '0;
    end else if (data_word) begin
      if (lane_write) begin
        staged_written[address[2:0]] <= 1'b1;
      end
      if (address == REG_ALPHA_SHIFT) begin
        staged_top_written[0] <= 1'b1;
      end
      if (address == REG_POOL_TIMEOUT) begin
        staged_top_written[1] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (data_word) begin
      case (address)
        8'(REG_MU_SHIFT):     staged.mu_shift     <= word_data[3:0];
        8'(REG_BETA_SHIFT):   staged.beta_shift   <= word_data[3:0];
        8'(REG_PILOT_BLOCKS): staged.pilot_blocks <= word_data[7:0];
        8'(REG_SEED_A):       staged.seed_a       <= word_data[15:0];
        8'(REG_SEED_B):       staged.seed_b       <= word_data[15:0];
        8'(REG_GAIN):         staged.gain         <= word_data[15:0];
        8'(REG_DET_FLOOR):    staged.det_floor    <= word_data[15:0];
        8'(REG_ERR_LIMIT):    staged.err_limit    <= word_data[17:0];
        REG_ALPHA_SHIFT:      staged_alpha        <= word_data[2:0];
        REG_POOL_TIMEOUT: begin
          if (word_data[7:0] == 8'd0 || word_data[7:0] > MAX_POOL_TIMEOUT) begin
            staged_timeout <= MAX_POOL_TIMEOUT;
          end else begin
            staged_timeout <= word_data[7:0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // POOL_TIMEOUT
  //
  // The pool takes the register's next value, so that it can compare its
  // timer against the value of the next cycle and register the result.
  logic [7:0] cfg_pool_timeout;

  always_comb begin
    if (!rst_n) begin
      cfg_pool_timeout_next = RST_POOL_TIMEOUT;
    end else if (commit && staged_top_written[1]) begin
      cfg_pool_timeout_next = staged_timeout;
    end else begin
      cfg_pool_timeout_next = cfg_pool_timeout;
    end
  end

  always_ff @(posedge clk) begin
    cfg_pool_timeout <= cfg_pool_timeout_next;
  end

  // commit the top registers and the lane shadows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_alpha_shift  <= RST_ALPHA_SHIFT;
      shadow           <= CONFIG_RESET;
    end else if (commit) begin
      if (staged_top_written[0]) begin
        cfg_alpha_shift <= staged_alpha;
      end
      if (staged_written[REG_MU_SHIFT[2:0]]) begin
        shadow.mu_shift <= staged.mu_shift;
      end
      if (staged_written[REG_BETA_SHIFT[2:0]]) begin
        shadow.beta_shift <= staged.beta_shift;
      end
      if (staged_written[REG_PILOT_BLOCKS[2:0]]) begin
        shadow.pilot_blocks <= staged.pilot_blocks;
      end
      if (staged_written[REG_SEED_A[2:0]]) begin
        shadow.seed_a <= staged.seed_a;
      end
      if (staged_written[REG_SEED_B[2:0]]) begin
        shadow.seed_b <= staged.seed_b;
      end
      if (staged_written[REG_GAIN[2:0]]) begin
        shadow.gain <= staged.gain;
      end
      if (staged_written[REG_DET_FLOOR[2:0]]) begin
        shadow.det_floor <= staged.det_floor;
      end
      if (staged_written[REG_ERR_LIMIT[2:0]]) begin
        shadow.err_limit <= staged.err_limit;
      end
    end
  end

  assign lane_shadow = {
    shadow.err_limit,
    2'b00, shadow.det_floor,
    2'b00, shadow.gain,
    2'b00, shadow.seed_b,
    2'b00, shadow.seed_a,
    10'd0, shadow.pilot_blocks,
    14'd0, shadow.beta_shift,
    14'd0, shadow.mu_shift
  };

  // Push lane writes as they arrive and publish them at the commit. A dropped
  // packet rolls the write pointer back to the last commit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr   <= '0;
      commit_ptr <= '0;
      write_ptr  <= '0;
    end else begin
      if (queue_pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (drop) begin
        write_ptr <= commit_ptr;
      end else if (commit) begin
        write_ptr  <= write_ptr + 5'(push_apply);
        commit_ptr <= write_ptr + 5'(push_apply);
      end else if (lane_write) begin
        write_ptr <= write_ptr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit && push_apply) begin
      queue_entry[write_ptr[3:0]] <= {1'b1, 21'd0};
    end else if (lane_write && !queue_full) begin
      queue_entry[write_ptr[3:0]] <= {1'b0, address[2:0], word_data[17:0]};
    end
  end

  assign queue_valid = read_ptr != commit_ptr;
  assign queue_apply = queue_entry[read_ptr[3:0]][21];
  assign queue_reg   = queue_entry[read_ptr[3:0]][20:18];
  assign queue_value = queue_entry[read_ptr[3:0]][17:0];

endmodule
