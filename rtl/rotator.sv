// Jacobi rotator and shared multipliers

module rotator #(
  parameter int ROT_MULTS = 6,
  parameter int TAG_WIDTH = 12
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      lend,

  input  logic                      op_valid,
  output logic                      op_ready,
  input  logic [31:0]               op_x,
  input  logic [31:0]               op_y,
  input  logic [15:0]               op_c,
  input  logic [15:0]               op_t_re,
  input  logic [15:0]               op_t_im,
  input  logic                      op_conj,
  input  logic                      op_halve,
  input  logic [TAG_WIDTH-1:0]      op_tag,

  output logic                      res_valid,
  output logic [31:0]               res_x,
  output logic [31:0]               res_y,
  output logic [TAG_WIDTH-1:0]      res_tag,

  input  logic [ROT_MULTS*16-1:0]   mul_a,
  input  logic [ROT_MULTS*16-1:0]   mul_b,
  output logic [ROT_MULTS*32-1:0]   mul_prod
);

  // Four multipliers form a lane that takes a pair in three cycles. Six take a pair in two.
  localparam int LANES = (ROT_MULTS == 8) ? 2 : 1;
  localparam int PER_LANE = ROT_MULTS / LANES;
  localparam int PERIOD = (PER_LANE == 6) ? 2 : 3;
  localparam logic [1:0] FIRST_OUT = (PER_LANE == 6) ? 2'd0 : 2'd1;
  localparam logic [1:0] LAST_PHASE = 2'(PERIOD - 1);

  always_ff @(posedge clk) begin
    a_size: assert (ROT_MULTS == 4 || ROT_MULTS == 6 || ROT_MULTS == 8);
  end

  function automatic logic [15:0] negate(input logic [15:0] value);
    return (value == 16'h8000) ? 16'h7fff : -value;
  endfunction

  typedef logic signed [15:0] half_t;
  typedef logic signed [31:0] product_t;
  typedef logic signed [33:0] sum_t;

  function automatic half_t saturate(input sum_t value, input logic halve);
    sum_t shifted;
    shifted = halve ? (value >>> 15) : (value >>> 14);
    if (shifted > 34'sd32767) begin
      return 16'sh7fff;
    end else if (shifted < -34'sd32768) begin
      return 16'sh8000;
    end else begin
      return shifted[15:0];
    end
  endfunction

  // Lane pair registers
  logic                 lane_active [0:LANES-1];
  logic [1:0]           lane_phase [0:LANES-1];
  logic                 lane_free [0:LANES-1];
  logic                 lane_take [0:LANES-1];
  logic [31:0]          lane_x [0:LANES-1];
  logic [31:0]          lane_y [0:LANES-1];
  logic [15:0]          lane_c [0:LANES-1];
  logic [15:0]          lane_t_re [0:LANES-1];
  logic [15:0]          lane_t_im [0:LANES-1];
  logic                 lane_conj [0:LANES-1];
  logic                 lane_halve [0:LANES-1];
  logic [TAG_WIDTH-1:0] lane_tag [0:LANES-1];

  always_comb begin
    op_ready = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_free[lane] = !lane_active[lane] || lane_phase[lane] == LAST_PHASE;
      lane_take[lane] = op_valid && lane_free[lane] && !op_ready;
      op_ready = op_ready | lane_free[lane];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_regs
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_active[lane] <= 1'b0;
        lane_phase[lane] <= 2'd0;
      end else if (lane_take[lane]) begin
        lane_active[lane] <= 1'b1;
        lane_phase[lane] <= 2'd0;
      end else if (lane_active[lane]) begin
        lane_active[lane] <= lane_phase[lane] != LAST_PHASE;
        lane_phase[lane] <= lane_phase[lane] + 2'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (lane_take[lane]) begin
        lane_x[lane] <= op_x;
        lane_y[lane] <= op_y;
        lane_c[lane] <= op_c;
        lane_t_re[lane] <= op_t_re;
        lane_t_im[lane] <= op_t_im;
        lane_conj[lane] <= op_conj;
        lane_halve[lane] <= op_halve;
        lane_tag[lane] <= op_tag;
      end
    end
  end

  // Multiplier operands by lane phase
  logic [15:0] pick_a [0:ROT_MULTS-1];
  logic [15:0] pick_b [0:ROT_MULTS-1];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_pick
    logic [15:0] x_re;
    logic [15:0] x_im;
    logic [15:0] y_re;
    logic [15:0] y_im;
    logic [15:0] c;
    logic [15:0] t_re;
    logic [15:0] t_im;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [1:0]  phase;
    /* verilator lint_on UNUSEDSIGNAL */

    assign x_re = lane_x[lane][31:16];
    assign x_im = lane_x[lane][15:0];
    assign y_re = lane_y[lane][31:16];
    assign y_im = lane_y[lane][15:0];
    assign c = lane_c[lane];
    assign t_re = lane_t_re[lane];
    assign t_im = lane_conj[lane] ? negate(lane_t_im[lane]) : lane_t_im[lane];
    assign phase = lane_phase[lane];

    if (PER_LANE == 6) begin : g_six
      logic [15:0] u_re;
      logic [15:0] u_im;
      logic [15:0] w_re;
      logic [15:0] w_im;

      // Phase 0 forms x' from c x and tau y, phase 1 forms y' from c y and tau* x
      assign u_re = phase[0] ? y_re : x_re;
      assign u_im = phase[0] ? y_im : x_im;
      assign w_re = phase[0] ? x_re : y_re;
      assign w_im = phase[0] ? x_im : y_im;

      assign pick_a[6*lane+0] = c;
      assign pick_b[6*lane+0] = u_re;
      assign pick_a[6*lane+1] = c;
      assign pick_b[6*lane+1] = u_im;
      assign pick_a[6*lane+2] = t_re;
      assign pick_b[6*lane+2] = w_re;
      assign pick_a[6*lane+3] = t_im;
      assign pick_b[6*lane+3] = w_im;
      assign pick_a[6*lane+4] = t_re;
      assign pick_b[6*lane+4] = w_im;
      assign pick_a[6*lane+5] = t_im;
      assign pick_b[6*lane+5] = w_re;
    end else begin : g_four
      // Phase 0 takes tau y, phase 1 c x and c y, phase 2 tau* x
      always_comb begin
        case (phase)
          2'd1: begin
            pick_a[4*lane+0] = c;
            pick_b[4*lane+0] = x_re;
            pick_a[4*lane+1] = c;
            pick_b[4*lane+1] = x_im;
            pick_a[4*lane+2] = c;
            pick_b[4*lane+2] = y_re;
            pick_a[4*lane+3] = c;
            pick_b[4*lane+3] = y_im;
          end
          2'd2: begin
            pick_a[4*lane+0] = t_re;
            pick_b[4*lane+0] = x_re;
            pick_a[4*lane+1] = t_im;
            pick_b[4*lane+1] = x_im;
            pick_a[4*lane+2] = t_re;
            pick_b[4*lane+2] = x_im;
            pick_a[4*lane+3] = t_im;
            pick_b[4*lane+3] = x_re;
          end
          default: begin
            pick_a[4*lane+0] = t_re;
            pick_b[4*lane+0] = y_re;
            pick_a[4*lane+1] = t_im;
            pick_b[4*lane+1] = y_im;
            pick_a[4*lane+2] = t_re;
            pick_b[4*lane+2] = y_im;
            pick_a[4*lane+3] = t_im;
            pick_b[4*lane+3] = y_re;
          end
        endcase
      end
    end
  end

  // Multipliers: input register and two pipeline stages
  half_t    mult_a [0:ROT_MULTS-1];
  half_t    mult_b [0:ROT_MULTS-1];
  logic signed [24:0] part_low [0:ROT_MULTS-1];
  logic signed [23:0] part_high [0:ROT_MULTS-1];
  product_t product [0:ROT_MULTS-1];

  for (genvar k = 0; k < ROT_MULTS; k++) begin : g_mult
    always_ff @(posedge clk) begin
      mult_a[k] <= lend ? mul_a[16*k +: 16] : pick_a[k];
      mult_b[k] <= lend ? mul_b[16*k +: 16] : pick_b[k];
      part_low[k] <= mult_a[k] * $signed({1'b0, mult_b[k][7:0]});
      part_high[k] <= mult_a[k] * $signed(mult_b[k][15:8]);
      product[k] <= (product_t'(part_high[k]) <<< 8) + product_t'(part_low[k]);
    end

    assign mul_prod[32*k +: 32] = product[k];
  end

  // Phase and tag travel beside the multipliers
  logic                 ctl_valid [0:LANES-1][0:2];
  logic [1:0]           ctl_phase [0:LANES-1][0:2];
  logic                 ctl_halve [0:LANES-1][0:2];
  logic [TAG_WIDTH-1:0] ctl_tag [0:LANES-1][0:2];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_ctl
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int stage = 0; stage < 3; stage++) begin
          ctl_valid[lane][stage] <= 1'b0;
        end
      end else begin
        ctl_valid[lane][0] <= lane_active[lane] && !lend;
        ctl_valid[lane][1] <= ctl_valid[lane][0];
        ctl_valid[lane][2] <= ctl_valid[lane][1];
      end
    end

    always_ff @(posedge clk) begin
      ctl_phase[lane][0] <= lane_phase[lane];
      ctl_halve[lane][0] <= lane_halve[lane];
      ctl_tag[lane][0] <= lane_tag[lane];
      for (int stage = 1; stage < 3; stage++) begin
        ctl_phase[lane][stage] <= ctl_phase[lane][stage-1];
        ctl_halve[lane][stage] <= ctl_halve[lane][stage-1];
        ctl_tag[lane][stage] <= ctl_tag[lane][stage-1];
      end
    end
  end

  // Sum, round and pair up the outputs of each lane
  logic                 out_valid [0:LANES-1];
  logic [31:0]          out_x [0:LANES-1];
  logic [31:0]          out_y [0:LANES-1];
  logic [TAG_WIDTH-1:0] out_tag [0:LANES-1];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_sum
    localparam int BASE = lane * PER_LANE;

    logic                 product_valid;
    logic [1:0]           product_phase;
    logic                 product_halve;
    sum_t                 term_re [0:2];
    sum_t                 term_im [0:2];
    sum_t                 rounding;
    logic                 sum_valid;
    logic [1:0]           sum_phase;
    logic                 sum_halve;
    logic [TAG_WIDTH-1:0] sum_tag;
    sum_t                 sum_re;
    sum_t                 sum_im;
    logic [31:0]          x_hold;

    assign product_valid = ctl_valid[lane][2];
    assign product_phase = ctl_phase[lane][2];
    assign product_halve = ctl_halve[lane][2];
    assign rounding = product_halve ? sum_t'(1 << 14) : sum_t'(1 << 13);

    if (PER_LANE == 6) begin : g_six
      always_comb begin
        term_re[0] = sum_t'(product[BASE+0]);
        term_im[0] = sum_t'(product[BASE+1]);
        term_re[2] = -sum_t'(product[BASE+3]);
        term_im[2] = sum_t'(product[BASE+5]);
        if (product_phase[0]) begin
          term_re[1] = -sum_t'(product[BASE+2]);
          term_im[1] = -sum_t'(product[BASE+4]);
        end else begin
          term_re[1] = sum_t'(product[BASE+2]);
          term_im[1] = sum_t'(product[BASE+4]);
        end
      end
    end else begin : g_four
      product_t tau_y [0:3];
      product_t c_y [0:1];

      // Hold tau y from phase 0 and c y from phase 1 until their partners arrive
      always_ff @(posedge clk) begin
        if (product_phase == 2'd0) begin
          for (int k = 0; k < 4; k++) begin
            tau_y[k] <= product[BASE+k];
          end
        end
        if (product_phase == 2'd1) begin
          c_y[0] <= product[BASE+2];
          c_y[1] <= product[BASE+3];
        end
      end

      always_comb begin
        if (product_phase == 2'd1) begin
          term_re[0] = sum_t'(product[BASE+0]);
          term_re[1] = sum_t'(tau_y[0]);
          term_re[2] = -sum_t'(tau_y[1]);
          term_im[0] = sum_t'(product[BASE+1]);
          term_im[1] = sum_t'(tau_y[2]);
          term_im[2] = sum_t'(tau_y[3]);
        end else begin
          term_re[0] = sum_t'(c_y[0]);
          term_re[1] = -sum_t'(product[BASE+0]);
          term_re[2] = -sum_t'(product[BASE+1]);
          term_im[0] = sum_t'(c_y[1]);
          term_im[1] = -sum_t'(product[BASE+2]);
          term_im[2] = sum_t'(product[BASE+3]);
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sum_valid <= 1'b0;
        out_valid[lane] <= 1'b0;
      end else begin
        sum_valid <= product_valid && (PER_LANE == 6 || product_phase != 2'd0);
        out_valid[lane] <= sum_valid && sum_phase == LAST_PHASE;
      end
    end

    always_ff @(posedge clk) begin
      sum_phase <= product_phase;
      sum_halve <= product_halve;
      sum_tag <= ctl_tag[lane][2];
      sum_re <= term_re[0] + term_re[1] + term_re[2] + rounding;
      sum_im <= term_im[0] + term_im[1] + term_im[2] + rounding;

      if (sum_phase == FIRST_OUT) begin
        x_hold <= {saturate(sum_re, sum_halve), saturate(sum_im, sum_halve)};
      end
      out_x[lane] <= x_hold;
      out_y[lane] <= {saturate(sum_re, sum_halve), saturate(sum_im, sum_halve)};
      out_tag[lane] <= sum_tag;
    end
  end

  // Lanes never finish in the same cycle, because at most one pair enters per cycle
  always_comb begin
    res_valid = 1'b0;
    res_x = out_x[0];
    res_y = out_y[0];
    res_tag = out_tag[0];
    for (int lane = 0; lane < LANES; lane++) begin
      if (out_valid[lane]) begin
        res_valid = 1'b1;
        res_x = out_x[lane];
        res_y = out_y[lane];
        res_tag = out_tag[lane];
      end
    end
  end

endmodule
