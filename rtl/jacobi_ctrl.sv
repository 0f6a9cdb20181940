// Jacobi sweep sequencer

module jacobi_ctrl #(
  parameter int TAG_WIDTH = 12
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 bank_done,
  input  logic [1:0]           bank_chan,
  input  logic                 bank_sel,
  input  logic [31:0]          bank_mag_or,
  input  logic                 eng_free,

  output logic                 jac_done,
  output logic [1:0]           jac_chan,
  output logic [7:0]           jac_exp,
  output logic                 jac_busy,
  output logic                 active,
  output logic                 loading,

  output logic                 load_start,
  output logic [1:0]           load_chan,
  output logic                 load_bank,
  output logic [31:0]          load_mag_or,
  input  logic                 load_done,
  input  logic [4:0]           load_shift,
  input  logic                 load_past_half,
  input  logic                 load_writing,

  output logic                 a_ren,
  output logic [7:0]           a_addr,
  output logic                 b_ren,
  output logic                 b_wen,
  output logic [7:0]           b_addr,
  output logic [31:0]          b_din,
  input  logic [31:0]          a_rdata,
  input  logic [31:0]          b_rdata,

  output logic                 v_ren,
  output logic [7:0]           v_raddr,
  output logic                 v_wen,
  output logic [7:0]           v_waddr,
  output logic [31:0]          v_din,
  input  logic [31:0]          v_rdata,

  output logic                 ang_valid,
  output logic [2:0]           ang_pair,
  output logic [15:0]          ang_a,
  output logic [15:0]          ang_d,
  output logic [15:0]          ang_b_re,
  output logic [15:0]          ang_b_im,
  input  logic                 ang_out_valid,
  input  logic [2:0]           ang_out_pair,
  input  logic [15:0]          ang_c,
  input  logic [15:0]          ang_s_re,
  input  logic [15:0]          ang_s_im,

  output logic                 op_valid,
  input  logic                 op_ready,
  output logic [31:0]          op_x,
  output logic [31:0]          op_y,
  output logic [15:0]          op_c,
  output logic [15:0]          op_t_re,
  output logic [15:0]          op_t_im,
  output logic                 op_halve,
  output logic [TAG_WIDTH-1:0] op_tag,
  input  logic                 res_valid,
  input  logic [31:0]          res_x,
  input  logic [31:0]          res_y,
  input  logic [TAG_WIDTH-1:0] res_tag
);

  localparam int STEPS = 75;
  localparam int ROUNDS = 15;
  localparam int BLOCKS = 36;
  localparam int GROUPS = BLOCKS + 2;
  localparam int FIFO_DEPTH = 4;
  localparam int TURN_LIMIT = 40;
  localparam logic [1:0] KIND_LEFT = 2'd0;
  localparam logic [1:0] KIND_RIGHT = 2'd1;
  localparam logic [1:0] KIND_V = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    START,
    RUN,
    HOLD
  } state_t;

  // Pair indices (i, j) of upper block n, row by row
  function automatic logic [5:0] block_pairs(input logic [5:0] n);
    logic [5:0] index;
    logic [5:0] result;
    index = 6'd0;
    result = 6'd0;
    for (int i = 0; i < 8; i++) begin
      for (int j = i; j < 8; j++) begin
        if (index == n) begin
          result = {3'(i), 3'(j)};
        end
        index = index + 6'd1;
      end
    end
    return result;
  endfunction

  function automatic logic [15:0] negate(input logic [15:0] value);
    return (value == 16'h8000) ? 16'h7fff : -value;
  endfunction

  function automatic logic [31:0] conjugate(input logic [31:0] value);
    return {value[31:16], negate(value[15:0])};
  endfunction

  function automatic logic half_crossed(input logic [1:0] re_top, input logic [1:0] im_top);
    return (re_top[1] ^ re_top[0]) | (im_top[1] ^ im_top[0]);
  endfunction

  state_t     state;
  logic [6:0] step;
  logic [3:0] round;
  logic [3:0] pair_p [0:7];
  logic [3:0] pair_q [0:7];
  logic       halve;
  logic       halve_next;
  logic [7:0] exponent;
  logic [1:0] hold_count;

  // Finished banks wait here, one per channel at most
  logic [1:0]  queue_chan [0:3];
  logic        queue_bank [0:3];
  logic [31:0] queue_mag_or [0:3];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic        queue_pop;

  assign queue_pop = state == IDLE && queue_count != 3'd0 && eng_free && hold_count == 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (bank_done) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(bank_done) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (bank_done) begin
      queue_chan[queue_write] <= bank_chan;
      queue_bank[queue_write] <= bank_sel;
      queue_mag_or[queue_write] <= bank_mag_or;
    end
  end

  // Step bookkeeping signals
  logic       step_end;
  logic       issue;
  logic       first_issue;
  logic [7:0] turn_count;

  // Pair table of the next round
  logic [3:0] next_p [0:7];
  logic [3:0] next_q [0:7];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [4:0] up;
      logic [4:0] down;
      logic [3:0] first;
      logic [3:0] second;
      up = 5'(round) + 5'(k);
      down = 5'(round) + 5'(ROUNDS - k);
      if (up >= 5'(ROUNDS)) begin
        up = up - 5'(ROUNDS);
      end
      if (down >= 5'(ROUNDS)) begin
        down = down - 5'(ROUNDS);
      end
      first = (k == 0) ? round : up[3:0];
      second = (k == 0) ? 4'd15 : down[3:0];
      next_p[k] = (first < second) ? first : second;
      next_q[k] = (first < second) ? second : first;
    end
  end

  // Update state machine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= 7'd0;
      round <= 4'd0;
      halve <= 1'b0;
      exponent <= 8'd0;
      hold_count <= 2'd0;
      jac_done <= 1'b0;
      jac_chan <= 2'd0;
      jac_busy <= 1'b0;
      loading <= 1'b0;
      load_start <= 1'b0;
      load_chan <= 2'd0;
      load_bank <= 1'b0;
      load_mag_or <= 32'd0;
    end else begin
      jac_done <= 1'b0;
      load_start <= 1'b0;

      case (state)
        IDLE: begin
          if (hold_count != 2'd0) begin
            hold_count <= hold_count - 2'd1;
          end
          if (queue_pop) begin
            state <= LOAD;
            jac_busy <= 1'b1;
            loading <= 1'b1;
            load_start <= 1'b1;
            load_chan <= queue_chan[queue_read];
            load_bank <= queue_bank[queue_read];
            load_mag_or <= queue_mag_or[queue_read];
            jac_chan <= queue_chan[queue_read];
          end
        end

        LOAD: begin
          if (load_done) begin
            state <= START;
            loading <= 1'b0;
            step <= 7'd0;
            round <= 4'd0;
            exponent <= 8'(load_shift);
          end
        end

        START: begin
          state <= RUN;
          halve <= halve_next;
          exponent <= exponent + 8'(halve_next);
        end

        RUN: begin
          if (step_end) begin
            if (step == 7'(STEPS - 1)) begin
              state <= HOLD;
              jac_busy <= 1'b0;
              jac_done <= 1'b1;
              hold_count <= 2'd2;
            end else begin
              state <= START;
              step <= step + 7'd1;
              round <= (round == 4'(ROUNDS - 1)) ? 4'd0 : round + 4'd1;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == START) begin
      for (int k = 0; k < 8; k++) begin
        pair_p[k] <= next_p[k];
        pair_q[k] <= next_q[k];
      end
    end
  end

  assign jac_exp = exponent;
  assign active = state != IDLE || queue_count != 3'd0 || hold_count != 2'd0;

  // Pivot reads: 24 words on both ports of A in 12 cycles
  logic       pivot_active;
  logic [1:0] pivot_group;
  logic [1:0] pivot_phase;
  logic       pivot_valid [1:3];
  logic [1:0] pivot_group_d [1:3];
  logic [1:0] pivot_phase_d [1:3];
  logic [2:0] even_pair;

  assign even_pair = {pivot_group, 1'b0};

  // Operand prefetch for the left rotations and for V
  logic [7:0] a_fetch;
  logic       a_fetch_done;
  logic       a_fetch_go;
  logic [7:0] v_fetch;
  logic       v_fetch_done;
  logic       v_fetch_go;
  logic [2:0] a_pending;
  logic [2:0] v_pending;
  logic [2:0] a_count;
  logic [2:0] v_count;
  logic       a_pop;
  logic       v_pop;
  logic       a_push;
  logic       v_push;
  logic [5:0] a_fetch_block;
  logic [5:0] a_fetch_pairs;
  logic [2:0] v_fetch_pair;

  assign a_fetch_block = a_fetch[7:2];
  assign a_fetch_pairs = block_pairs(a_fetch_block);
  assign v_fetch_pair = v_fetch[3:1];

  assign a_fetch_go = state == RUN && !pivot_active && !a_fetch_done
                      && (a_fetch[0] || 3'(a_count) + a_pending < 3'(FIFO_DEPTH));
  assign v_fetch_go = state == RUN && !v_fetch_done
                      && (v_fetch[0] || 3'(v_count) + v_pending < 3'(FIFO_DEPTH));

  logic [3:0] a_fetch_row;
  logic [3:0] a_fetch_col;

  always_comb begin
    logic [2:0] i;
    logic [2:0] j;
    i = a_fetch_pairs[5:3];
    j = a_fetch_pairs[2:0];
    a_fetch_row = a_fetch[0] ? pair_q[i] : pair_p[i];
    a_fetch_col = a_fetch[1] ? pair_q[j] : pair_p[j];
  end

  // Drive the read addresses of both macros
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pivot_active <= 1'b0;
      pivot_group <= 2'd0;
      pivot_phase <= 2'd0;
      a_fetch <= 8'd0;
      a_fetch_done <= 1'b0;
      v_fetch <= 8'd0;
      v_fetch_done <= 1'b0;
      a_ren <= 1'b0;
      b_ren <= 1'b0;
      v_ren <= 1'b0;
    end else begin
      a_ren <= 1'b0;
      b_ren <= 1'b0;
      v_ren <= 1'b0;

      if (state == START) begin
        pivot_active <= 1'b1;
        pivot_group <= 2'd0;
        pivot_phase <= 2'd0;
        a_fetch <= 8'd0;
        a_fetch_done <= 1'b0;
        v_fetch <= 8'd0;
        v_fetch_done <= 1'b0;
      end

      if (state == RUN && pivot_active) begin
        a_ren <= 1'b1;
        b_ren <= 1'b1;
        if (pivot_phase == 2'd2) begin
          pivot_phase <= 2'd0;
          pivot_group <= pivot_group + 2'd1;
          pivot_active <= pivot_group != 2'd3;
        end else begin
          pivot_phase <= pivot_phase + 2'd1;
        end
      end

      if (a_fetch_go) begin
        a_ren <= 1'b1;
        a_fetch <= a_fetch + 8'd1;
        a_fetch_done <= a_fetch == 8'(4 * BLOCKS - 1);
      end

      if (v_fetch_go) begin
        v_ren <= 1'b1;
        v_fetch <= v_fetch + 8'd1;
        v_fetch_done <= v_fetch == 8'd255;
      end
    end
  end

  logic [7:0] pivot_a_addr;
  logic [7:0] pivot_b_addr;

  always_comb begin
    logic [3:0] p_even;
    logic [3:0] q_even;
    logic [3:0] p_odd;
    logic [3:0] q_odd;
    p_even = pair_p[even_pair];
    q_even = pair_q[even_pair];
    p_odd = pair_p[even_pair + 3'd1];
    q_odd = pair_q[even_pair + 3'd1];
    case (pivot_phase)
      2'd0: begin
        pivot_a_addr = {p_even, p_even};
        pivot_b_addr = {q_even, q_even};
      end
      2'd1: begin
        pivot_a_addr = {p_even, q_even};
        pivot_b_addr = {p_odd, p_odd};
      end
      default: begin
        pivot_a_addr = {q_odd, q_odd};
        pivot_b_addr = {p_odd, q_odd};
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (pivot_active) begin
      a_addr <= pivot_a_addr;
    end else begin
      a_addr <= {a_fetch_row, a_fetch_col};
    end
    v_raddr <= {v_fetch[7:4], v_fetch[0] ? pair_q[v_fetch_pair] : pair_p[v_fetch_pair]};
  end

  // Track reads until their data sits in the output registers
  logic       a_fetch_valid [1:3];
  logic       a_fetch_second [1:3];
  logic       v_fetch_valid [1:3];
  logic       v_fetch_second [1:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 3; stage++) begin
        pivot_valid[stage] <= 1'b0;
        a_fetch_valid[stage] <= 1'b0;
        v_fetch_valid[stage] <= 1'b0;
      end
    end else begin
      pivot_valid[1] <= state == RUN && pivot_active;
      a_fetch_valid[1] <= a_fetch_go;
      v_fetch_valid[1] <= v_fetch_go;
      for (int stage = 2; stage <= 3; stage++) begin
        pivot_valid[stage] <= pivot_valid[stage-1];
        a_fetch_valid[stage] <= a_fetch_valid[stage-1];
        v_fetch_valid[stage] <= v_fetch_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    pivot_group_d[1] <= pivot_group;
    pivot_phase_d[1] <= pivot_phase;
    a_fetch_second[1] <= a_fetch[0];
    v_fetch_second[1] <= v_fetch[0];
    for (int stage = 2; stage <= 3; stage++) begin
      pivot_group_d[stage] <= pivot_group_d[stage-1];
      pivot_phase_d[stage] <= pivot_phase_d[stage-1];
      a_fetch_second[stage] <= a_fetch_second[stage-1];
      v_fetch_second[stage] <= v_fetch_second[stage-1];
    end
  end

  // Assemble a, d and b of each pair for the angle unit
  logic [15:0] hold_a;
  logic [15:0] hold_d;
  logic [15:0] hold_odd_a;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ang_valid <= 1'b0;
    end else begin
      ang_valid <= pivot_valid[3] && pivot_phase_d[3] != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    case (pivot_phase_d[3])
      2'd0: begin
        hold_a <= a_rdata[31:16];
        hold_d <= b_rdata[31:16];
      end
      2'd1: begin
        ang_pair <= {pivot_group_d[3], 1'b0};
        ang_a <= hold_a;
        ang_d <= hold_d;
        ang_b_re <= a_rdata[31:16];
        ang_b_im <= a_rdata[15:0];
        hold_odd_a <= b_rdata[31:16];
      end
      default: begin
        ang_pair <= {pivot_group_d[3], 1'b1};
        ang_a <= hold_odd_a;
        ang_d <= a_rdata[31:16];
        ang_b_re <= b_rdata[31:16];
        ang_b_im <= b_rdata[15:0];
      end
    endcase
  end

  // Operand FIFOs of word pairs
  logic [31:0] a_half;
  logic [31:0] v_half;
  logic [31:0] a_fifo_x [0:FIFO_DEPTH-1];
  logic [31:0] a_fifo_y [0:FIFO_DEPTH-1];
  logic [31:0] v_fifo_x [0:FIFO_DEPTH-1];
  logic [31:0] v_fifo_y [0:FIFO_DEPTH-1];
  logic [1:0]  a_head;
  logic [1:0]  a_tail;
  logic [1:0]  v_head;
  logic [1:0]  v_tail;

  assign a_push = a_fetch_valid[3] && a_fetch_second[3];
  assign v_push = v_fetch_valid[3] && v_fetch_second[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_head <= 2'd0;
      a_tail <= 2'd0;
      v_head <= 2'd0;
      v_tail <= 2'd0;
      a_count <= 3'd0;
      v_count <= 3'd0;
      a_pending <= 3'd0;
      v_pending <= 3'd0;
    end else begin
      if (a_push) begin
        a_tail <= a_tail + 2'd1;
      end
      if (a_pop) begin
        a_head <= a_head + 2'd1;
      end
      if (v_push) begin
        v_tail <= v_tail + 2'd1;
      end
      if (v_pop) begin
        v_head <= v_head + 2'd1;
      end
      a_count <= a_count + 3'(a_push) - 3'(a_pop);
      v_count <= v_count + 3'(v_push) - 3'(v_pop);
      a_pending <= a_pending + 3'(a_fetch_go && !a_fetch[0]) - 3'(a_push);
      v_pending <= v_pending + 3'(v_fetch_go && !v_fetch[0]) - 3'(v_push);
    end
  end

  always_ff @(posedge clk) begin
    if (a_fetch_valid[3] && !a_fetch_second[3]) begin
      a_half <= a_rdata;
    end
    if (a_push) begin
      a_fifo_x[a_tail] <= a_half;
      a_fifo_y[a_tail] <= a_rdata;
    end
    if (v_fetch_valid[3] && !v_fetch_second[3]) begin
      v_half <= v_rdata;
    end
    if (v_push) begin
      v_fifo_x[v_tail] <= v_half;
      v_fifo_y[v_tail] <= v_rdata;
    end
  end

  // Angles of the current step
  logic [15:0] angle_c [0:7];
  logic [15:0] angle_s_re [0:7];
  logic [15:0] angle_s_im [0:7];
  logic [7:0]  angle_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle_ready <= 8'd0;
    end else if (state == START) begin
      angle_ready <= 8'd0;
    end else if (ang_out_valid) begin
      angle_ready[ang_out_pair] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (ang_out_valid) begin
      angle_c[ang_out_pair] <= ang_c;
      angle_s_re[ang_out_pair] <= ang_s_re;
      angle_s_im[ang_out_pair] <= ang_s_im;
    end
  end

  // Left results wait in a ring of four blocks for their right rotations
  logic [31:0] ring [0:3][0:3];
  logic [3:0]  ring_left_p;
  logic [3:0]  ring_left_q;

  // Issue order within a step: block n's left rotations, then its right ones two blocks later
  logic [5:0] group;
  logic [1:0] position;
  logic       a_issue_done;
  logic [6:0] v_issue;
  logic       v_issue_done;
  logic       is_left;
  logic       sub;
  logic [5:0] block;
  logic [5:0] block_ij;
  logic [2:0] pair_i;
  logic [2:0] pair_j;
  logic [1:0] slot;
  logic       last_position;
  logic [2:0] right_gap;
  logic       v_gap;
  logic [2:0] right_words;
  logic [2:0] v_pair;

  always_comb begin
    if (group < 6'd2) begin
      is_left = 1'b1;
      sub = position[0];
      block = group;
      last_position = position == 2'd1;
    end else if (group < 6'(BLOCKS)) begin
      is_left = !position[0];
      sub = position[1];
      block = is_left ? group : group - 6'd2;
      last_position = position == 2'd3;
    end else begin
      is_left = 1'b0;
      sub = position[0];
      block = group - 6'd2;
      last_position = position == 2'd1;
    end
    block_ij = block_pairs(block);
    pair_i = block_ij[5:3];
    pair_j = block_ij[2:0];
    slot = block[1:0];
    if (pair_i != pair_j) begin
      right_words = 3'd4;
    end else begin
      right_words = sub ? 3'd1 : 3'd3;
    end
  end

  assign v_pair = v_issue[2:0];

  logic left_ok;
  logic right_ok;
  logic v_ok;

  assign left_ok = a_count != 3'd0 && angle_ready[pair_i];
  assign right_ok = ring_left_p[slot] && ring_left_q[slot] && angle_ready[pair_j] && right_gap == 3'd0;
  assign v_ok = v_count != 3'd0 && angle_ready[v_pair] && !v_gap;

  always_comb begin
    op_valid = 1'b0;
    if (state == RUN && !a_issue_done) begin
      op_valid = is_left ? left_ok : right_ok;
    end else if (state == RUN && !v_issue_done) begin
      op_valid = v_ok;
    end
  end

  assign issue = op_valid && op_ready;
  assign a_pop = issue && !a_issue_done && is_left;
  assign v_pop = issue && a_issue_done;

  // Operands and rotation of the pair being issued
  always_comb begin
    if (!a_issue_done && is_left) begin
      op_x = a_fifo_x[a_head];
      op_y = a_fifo_y[a_head];
      op_c = angle_c[pair_i];
      op_t_re = angle_s_re[pair_i];
      op_t_im = angle_s_im[pair_i];
      op_halve = halve;
      op_tag = {KIND_LEFT, sub, slot, 1'b0, pair_i, pair_j};
    end else if (!a_issue_done) begin
      op_x = sub ? ring[slot][1] : ring[slot][0];
      op_y = sub ? ring[slot][3] : ring[slot][2];
      op_c = angle_c[pair_j];
      op_t_re = angle_s_re[pair_j];
      op_t_im = negate(angle_s_im[pair_j]);
      op_halve = 1'b0;
      op_tag = {KIND_RIGHT, sub, slot, 1'b0, pair_i, pair_j};
    end else begin
      op_x = v_fifo_x[v_head];
      op_y = v_fifo_y[v_head];
      op_c = angle_c[v_pair];
      op_t_re = angle_s_re[v_pair];
      op_t_im = negate(angle_s_im[v_pair]);
      op_halve = 1'b0;
      op_tag = {KIND_V, 1'b0, 2'd0, v_issue[6:3], v_pair};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group <= 6'd0;
      position <= 2'd0;
      a_issue_done <= 1'b0;
      v_issue <= 7'd0;
      v_issue_done <= 1'b0;
      right_gap <= 3'd0;
      v_gap <= 1'b0;
      first_issue <= 1'b0;
    end else if (state == START) begin
      group <= 6'd0;
      position <= 2'd0;
      a_issue_done <= 1'b0;
      v_issue <= 7'd0;
      v_issue_done <= 1'b0;
      first_issue <= 1'b1;
    end else begin
      if (right_gap != 3'd0) begin
        right_gap <= right_gap - 3'd1;
      end
      v_gap <= 1'b0;

      if (issue) begin
        first_issue <= 1'b0;
        if (!a_issue_done) begin
          if (last_position) begin
            position <= 2'd0;
            group <= group + 6'd1;
            a_issue_done <= group == 6'(GROUPS - 1);
          end else begin
            position <= position + 2'd1;
          end
          if (!is_left) begin
            right_gap <= right_words - 3'd1;
          end
        end else begin
          v_issue <= v_issue + 7'd1;
          v_issue_done <= v_issue == 7'd127;
          v_gap <= 1'b1;
        end
      end
    end
  end

  // Results: left ones into the ring, right and V ones to the write records
  logic [1:0] res_kind;
  logic       res_sub;
  logic [1:0] res_slot;

  assign res_kind = res_tag[11:10];
  assign res_sub = res_tag[9];
  assign res_slot = res_tag[8:7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_left_p <= 4'd0;
      ring_left_q <= 4'd0;
    end else if (state == START) begin
      ring_left_p <= 4'd0;
      ring_left_q <= 4'd0;
    end else begin
      if (issue && !a_issue_done && !is_left && sub) begin
        ring_left_p[slot] <= 1'b0;
        ring_left_q[slot] <= 1'b0;
      end
      if (res_valid && res_kind == KIND_LEFT) begin
        if (res_sub) begin
          ring_left_q[res_slot] <= 1'b1;
        end else begin
          ring_left_p[res_slot] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (res_valid && res_kind == KIND_LEFT) begin
      if (res_sub) begin
        ring[res_slot][2] <= res_x;
        ring[res_slot][3] <= res_y;
      end else begin
        ring[res_slot][0] <= res_x;
        ring[res_slot][1] <= res_y;
      end
    end
  end

  // Pairs in the rotator
  logic [3:0] in_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 4'd0;
    end else begin
      in_flight <= in_flight + 4'(issue) - 4'(res_valid);
    end
  end

  // A write record: a block row and its conjugate mirror
  logic        a_record;
  logic [1:0]  a_word;
  logic [1:0]  a_last_word;
  logic        a_sub;
  logic [2:0]  a_i;
  logic [2:0]  a_j;
  logic [31:0] a_x;
  logic [31:0] a_y;
  logic        a_load;

  assign a_load = res_valid && res_kind == KIND_RIGHT;

  logic [7:0]  a_word_addr;
  logic [31:0] a_word_data;

  always_comb begin
    logic [3:0] row;
    logic [3:0] col_p;
    logic [3:0] col_q;
    row = a_sub ? pair_q[a_i] : pair_p[a_i];
    col_p = pair_p[a_j];
    col_q = pair_q[a_j];
    if (a_i != a_j) begin
      case (a_word)
        2'd0: begin
          a_word_addr = {row, col_p};
          a_word_data = a_x;
        end
        2'd1: begin
          a_word_addr = {row, col_q};
          a_word_data = a_y;
        end
        2'd2: begin
          a_word_addr = {col_p, row};
          a_word_data = conjugate(a_x);
        end
        default: begin
          a_word_addr = {col_q, row};
          a_word_data = conjugate(a_y);
        end
      endcase
    end else if (a_sub) begin
      a_word_addr = {col_q, col_q};
      a_word_data = {a_y[31:16], 16'd0};
    end else begin
      case (a_word)
        2'd0: begin
          a_word_addr = {col_p, col_p};
          a_word_data = {a_x[31:16], 16'd0};
        end
        2'd1: begin
          a_word_addr = {col_p, col_q};
          a_word_data = a_y;
        end
        default: begin
          a_word_addr = {col_q, col_p};
          a_word_data = conjugate(a_y);
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_record <= 1'b0;
      a_word <= 2'd0;
      a_last_word <= 2'd0;
    end else if (a_load) begin
      a_record <= 1'b1;
      a_word <= 2'd0;
      if (res_tag[5:3] != res_tag[2:0]) begin
        a_last_word <= 2'd3;
      end else begin
        a_last_word <= res_sub ? 2'd0 : 2'd2;
      end
    end else if (a_record) begin
      a_word <= a_word + 2'd1;
      a_record <= a_word != a_last_word;
    end
  end

  always_ff @(posedge clk) begin
    if (a_load) begin
      a_sub <= res_sub;
      a_i <= res_tag[5:3];
      a_j <= res_tag[2:0];
      a_x <= res_x;
      a_y <= res_y;
    end
  end

  // V write record: two words of one row
  logic        v_record;
  logic        v_word;
  logic [3:0]  v_row;
  logic [2:0]  v_rec_pair;
  logic [31:0] v_x;
  logic [31:0] v_y;
  logic        v_load;

  assign v_load = res_valid && res_kind == KIND_V;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v_record <= 1'b0;
      v_word <= 1'b0;
    end else if (v_load) begin
      v_record <= 1'b1;
      v_word <= 1'b0;
    end else if (v_record) begin
      v_word <= 1'b1;
      v_record <= !v_word;
    end
  end

  always_ff @(posedge clk) begin
    if (v_load) begin
      v_row <= res_tag[6:3];
      v_rec_pair <= res_tag[2:0];
      v_x <= res_x;
      v_y <= res_y;
    end
  end

  // Write ports, and port B of A also serves the pivot reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_wen <= 1'b0;
      v_wen <= 1'b0;
      halve_next <= 1'b0;
    end else begin
      b_wen <= a_record;
      v_wen <= v_record;
      if (state == LOAD && load_done) begin
        halve_next <= load_past_half;
      end else if (state == START) begin
        halve_next <= 1'b0;
      end else if (a_record) begin
        halve_next <= halve_next | half_crossed(a_word_data[31:30], a_word_data[15:14]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pivot_active) begin
      b_addr <= pivot_b_addr;
    end else begin
      b_addr <= a_word_addr;
    end
    b_din <= a_word_data;
    v_waddr <= {v_row, v_word ? pair_q[v_rec_pair] : pair_p[v_rec_pair]};
    v_din <= v_word ? v_y : v_x;
  end

  // The step may end while its last write is on the pins, because the next reads come two cycles later
  assign step_end = state == RUN && a_issue_done && v_issue_done && in_flight == 4'd0 && !a_record && !v_record;

  // Turnaround from the last write of a step to the first rotation of the next
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_count <= 8'd0;
    end else if (b_wen || v_wen || load_writing) begin
      turn_count <= 8'd1;
    end else if (turn_count != 8'hff) begin
      turn_count <= turn_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue && first_issue) begin
      a_turnaround: assert (turn_count <= 8'(TURN_LIMIT));
    end
  end

  // Schedule rules the design relies on
  always_ff @(posedge clk) begin
    a_queue: assert (!(bank_done && queue_count == 3'd4));
    a_write_gap: assert (!(a_load && a_record && a_word != a_last_word));
    a_v_write_gap: assert (!(v_load && v_record && !v_word));
    a_port_b: assert (!(pivot_active && a_record));
    a_ring: assert (!(res_valid && res_kind == KIND_LEFT && (res_sub ? ring_left_q[res_slot] : ring_left_p[res_slot])));
  end

endmodule
