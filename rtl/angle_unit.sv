// Jacobi angle unit

module angle_unit (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [2:0]  in_pair,
  input  logic [15:0] in_a,
  input  logic [15:0] in_d,
  input  logic [15:0] in_b_re,
  input  logic [15:0] in_b_im,

  output logic        out_valid,
  output logic [2:0]  out_pair,
  output logic [15:0] out_c,
  output logic [15:0] out_s_re,
  output logic [15:0] out_s_im
);

  localparam int VW = 22;
  localparam int RW = 20;
  localparam int ZW = 20;
  localparam int STAGES = 8;
  localparam logic signed [ZW-1:0] HALF_TURN = {1'b1, {(ZW-1){1'b0}}};
  localparam logic signed [RW-1:0] START_X = 20'sd79594;

  typedef logic signed [VW-1:0] vector_t;
  typedef logic signed [RW-1:0] rotate_t;
  typedef logic signed [ZW-1:0] angle_t;

  // atan(2^-i) in units of 2^-20 of a turn
  function automatic angle_t atan_step(input int i);
    case (i)
      0:       return 20'sd131072;
      1:       return 20'sd77376;
      2:       return 20'sd40884;
      3:       return 20'sd20753;
      4:       return 20'sd10417;
      5:       return 20'sd5213;
      6:       return 20'sd2607;
      7:       return 20'sd1304;
      8:       return 20'sd652;
      9:       return 20'sd326;
      10:      return 20'sd163;
      11:      return 20'sd81;
      12:      return 20'sd41;
      13:      return 20'sd20;
      14:      return 20'sd10;
      default: return 20'sd5;
    endcase
  endfunction

  // Stage 0: pass 1 input with the half-turn pre-rotation
  logic        s0_valid;
  logic [2:0]  s0_pair;
  logic        s0_zero;
  logic signed [16:0] s0_difference;
  vector_t     s0_x;
  vector_t     s0_y;
  angle_t      s0_z;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    s0_pair <= in_pair;
    s0_zero <= (in_b_re == 16'd0) && (in_b_im == 16'd0);
    s0_difference <= $signed({in_a[15], in_a}) - $signed({in_d[15], in_d});
    if (in_b_re[15]) begin
      s0_x <= -(vector_t'($signed(in_b_re)) <<< 4);
      s0_y <= -(vector_t'($signed(in_b_im)) <<< 4);
      s0_z <= HALF_TURN;
    end else begin
      s0_x <= vector_t'($signed(in_b_re)) <<< 4;
      s0_y <= vector_t'($signed(in_b_im)) <<< 4;
      s0_z <= '0;
    end
  end

  // Pass 1: vector b to |b| and phi
  logic        p1_valid [0:STAGES];
  logic [2:0]  p1_pair [0:STAGES];
  logic        p1_zero [0:STAGES];
  logic signed [16:0] p1_difference [0:STAGES];
  vector_t     p1_x [0:STAGES];
  vector_t     p1_y [0:STAGES];
  angle_t      p1_z [0:STAGES];

  assign p1_valid[0] = s0_valid;
  assign p1_pair[0] = s0_pair;
  assign p1_zero[0] = s0_zero;
  assign p1_difference[0] = s0_difference;
  assign p1_x[0] = s0_x;
  assign p1_y[0] = s0_y;
  assign p1_z[0] = s0_z;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_pass1
    vector_t x_mid;
    vector_t y_mid;
    angle_t  z_mid;
    vector_t x_end;
    vector_t y_end;
    angle_t  z_end;

    always_comb begin
      if (p1_y[stage][VW-1]) begin
        x_mid = p1_x[stage] - (p1_y[stage] >>> (2 * stage));
        y_mid = p1_y[stage] + (p1_x[stage] >>> (2 * stage));
        z_mid = p1_z[stage] - atan_step(2 * stage);
      end else begin
        x_mid = p1_x[stage] + (p1_y[stage] >>> (2 * stage));
        y_mid = p1_y[stage] - (p1_x[stage] >>> (2 * stage));
        z_mid = p1_z[stage] + atan_step(2 * stage);
      end
      if (y_mid[VW-1]) begin
        x_end = x_mid - (y_mid >>> (2 * stage + 1));
        y_end = y_mid + (x_mid >>> (2 * stage + 1));
        z_end = z_mid - atan_step(2 * stage + 1);
      end else begin
        x_end = x_mid + (y_mid >>> (2 * stage + 1));
        y_end = y_mid - (x_mid >>> (2 * stage + 1));
        z_end = z_mid + atan_step(2 * stage + 1);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        p1_valid[stage+1] <= 1'b0;
      end else begin
        p1_valid[stage+1] <= p1_valid[stage];
      end
    end

    always_ff @(posedge clk) begin
      p1_pair[stage+1] <= p1_pair[stage];
      p1_zero[stage+1] <= p1_zero[stage];
      p1_difference[stage+1] <= p1_difference[stage];
      p1_x[stage+1] <= x_end;
      p1_y[stage+1] <= y_end;
      p1_z[stage+1] <= z_end;
    end
  end

  // Gain compensation: y2 = |b| K / K, x2 = |a - d| / 2 on the same guard scale
  logic        gc_valid;
  logic [2:0]  gc_pair;
  logic        gc_zero;
  logic        gc_negative;
  angle_t      gc_phi;
  vector_t     gc_x;
  vector_t     gc_y;
  vector_t     magnitude;
  logic signed [16:0] difference;

  assign magnitude = p1_x[STAGES];
  assign difference = p1_difference[STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gc_valid <= 1'b0;
    end else begin
      gc_valid <= p1_valid[STAGES];
    end
  end

  always_ff @(posedge clk) begin
    gc_pair <= p1_pair[STAGES];
    gc_zero <= p1_zero[STAGES];
    gc_phi <= p1_z[STAGES];
    gc_negative <= difference[16];
    gc_x <= difference[16] ? -(vector_t'(difference) <<< 3) : vector_t'(difference) <<< 3;
    gc_y <= (magnitude >>> 1) + (magnitude >>> 3) - (magnitude >>> 6) - (magnitude >>> 9)
            - (magnitude >>> 13) - (magnitude >>> 14);
  end

  // Pass 2: vector (|a - d|, 2|b|) to 2 theta, sign taken from a - d
  logic        p2_valid [0:STAGES];
  logic [2:0]  p2_pair [0:STAGES];
  logic        p2_zero [0:STAGES];
  logic        p2_negative [0:STAGES];
  angle_t      p2_phi [0:STAGES];
  vector_t     p2_x [0:STAGES];
  vector_t     p2_y [0:STAGES];
  angle_t      p2_z [0:STAGES];

  assign p2_valid[0] = gc_valid;
  assign p2_pair[0] = gc_pair;
  assign p2_zero[0] = gc_zero;
  assign p2_negative[0] = gc_negative;
  assign p2_phi[0] = gc_phi;
  assign p2_x[0] = gc_x;
  assign p2_y[0] = gc_y;
  assign p2_z[0] = '0;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_pass2
    vector_t x_mid;
    vector_t y_mid;
    angle_t  z_mid;
    vector_t x_end;
    vector_t y_end;
    angle_t  z_end;
    angle_t  step_first;
    angle_t  step_second;

    assign step_first = p2_negative[stage] ? -atan_step(2 * stage) : atan_step(2 * stage);
    assign step_second = p2_negative[stage] ? -atan_step(2 * stage + 1) : atan_step(2 * stage + 1);

    always_comb begin
      if (p2_y[stage][VW-1]) begin
        x_mid = p2_x[stage] - (p2_y[stage] >>> (2 * stage));
        y_mid = p2_y[stage] + (p2_x[stage] >>> (2 * stage));
        z_mid = p2_z[stage] - step_first;
      end else begin
        x_mid = p2_x[stage] + (p2_y[stage] >>> (2 * stage));
        y_mid = p2_y[stage] - (p2_x[stage] >>> (2 * stage));
        z_mid = p2_z[stage] + step_first;
      end
      if (y_mid[VW-1]) begin
        x_end = x_mid - (y_mid >>> (2 * stage + 1));
        y_end = y_mid + (x_mid >>> (2 * stage + 1));
        z_end = z_mid - step_second;
      end else begin
        x_end = x_mid + (y_mid >>> (2 * stage + 1));
        y_end = y_mid - (x_mid >>> (2 * stage + 1));
        z_end = z_mid + step_second;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        p2_valid[stage+1] <= 1'b0;
      end else begin
        p2_valid[stage+1] <= p2_valid[stage];
      end
    end

    always_ff @(posedge clk) begin
      p2_pair[stage+1] <= p2_pair[stage];
      p2_zero[stage+1] <= p2_zero[stage];
      p2_negative[stage+1] <= p2_negative[stage];
      p2_phi[stage+1] <= p2_phi[stage];
      p2_x[stage+1] <= x_end;
      p2_y[stage+1] <= y_end;
      p2_z[stage+1] <= z_end;
    end
  end

  // Angles theta, theta + phi and theta - phi, each folded into a half turn
  angle_t theta;
  angle_t angle_in [0:2];

  assign theta = p2_z[STAGES] >>> 1;
  assign angle_in[0] = theta;
  assign angle_in[1] = theta + p2_phi[STAGES];
  assign angle_in[2] = theta - p2_phi[STAGES];

  logic        p3_valid [0:STAGES];
  logic [2:0]  p3_pair [0:STAGES];
  logic        p3_zero [0:STAGES];
  rotate_t     p3_x [0:2][0:STAGES];
  rotate_t     p3_y [0:2][0:STAGES];
  angle_t      p3_z [0:2][0:STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p3_valid[0] <= 1'b0;
    end else begin
      p3_valid[0] <= p2_valid[STAGES];
    end
  end

  always_ff @(posedge clk) begin
    p3_pair[0] <= p2_pair[STAGES];
    p3_zero[0] <= p2_zero[STAGES];
    for (int unit = 0; unit < 3; unit++) begin
      p3_y[unit][0] <= '0;
      if (angle_in[unit][ZW-1] ^ angle_in[unit][ZW-2]) begin
        p3_x[unit][0] <= -START_X;
        p3_z[unit][0] <= angle_in[unit] ^ HALF_TURN;
      end else begin
        p3_x[unit][0] <= START_X;
        p3_z[unit][0] <= angle_in[unit];
      end
    end
  end

  // Pass 3: three rotations side by side
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_pass3
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        p3_valid[stage+1] <= 1'b0;
      end else begin
        p3_valid[stage+1] <= p3_valid[stage];
      end
    end

    always_ff @(posedge clk) begin
      p3_pair[stage+1] <= p3_pair[stage];
      p3_zero[stage+1] <= p3_zero[stage];
    end

    for (genvar unit = 0; unit < 3; unit++) begin : g_unit
      rotate_t x_mid;
      rotate_t y_mid;
      angle_t  z_mid;
      rotate_t x_end;
      rotate_t y_end;
      angle_t  z_end;

      always_comb begin
        if (!p3_z[unit][stage][ZW-1]) begin
          x_mid = p3_x[unit][stage] - (p3_y[unit][stage] >>> (2 * stage));
          y_mid = p3_y[unit][stage] + (p3_x[unit][stage] >>> (2 * stage));
          z_mid = p3_z[unit][stage] - atan_step(2 * stage);
        end else begin
          x_mid = p3_x[unit][stage] + (p3_y[unit][stage] >>> (2 * stage));
          y_mid = p3_y[unit][stage] - (p3_x[unit][stage] >>> (2 * stage));
          z_mid = p3_z[unit][stage] + atan_step(2 * stage);
        end
        if (!z_mid[ZW-1]) begin
          x_end = x_mid - (y_mid >>> (2 * stage + 1));
          y_end = y_mid + (x_mid >>> (2 * stage + 1));
          z_end = z_mid - atan_step(2 * stage + 1);
        end else begin
          x_end = x_mid + (y_mid >>> (2 * stage + 1));
          y_end = y_mid - (x_mid >>> (2 * stage + 1));
          z_end = z_mid + atan_step(2 * stage + 1);
        end
      end

      always_ff @(posedge clk) begin
        p3_x[unit][stage+1] <= x_end;
        p3_y[unit][stage+1] <= y_end;
        p3_z[unit][stage+1] <= z_end;
      end
    end
  end

  // Round c and sigma to 14 fraction bits
  rotate_t cos_theta;
  rotate_t cos_plus;
  rotate_t sin_plus;
  rotate_t cos_minus;
  rotate_t sin_minus;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [RW:0] sum_re;
  logic signed [RW:0] sum_im;
  rotate_t c_rounded;
  /* verilator lint_on UNUSEDSIGNAL */

  assign cos_theta = p3_x[0][STAGES];
  assign cos_plus = p3_x[1][STAGES];
  assign sin_plus = p3_y[1][STAGES];
  assign cos_minus = p3_x[2][STAGES];
  assign sin_minus = p3_y[2][STAGES];
  assign sum_re = (RW+1)'(sin_plus) + (RW+1)'(sin_minus) + (RW+1)'(8);
  assign sum_im = (RW+1)'(cos_minus) - (RW+1)'(cos_plus) + (RW+1)'(8);
  assign c_rounded = (cos_theta + rotate_t'(4)) >>> 3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= p3_valid[STAGES];
    end
  end

  always_ff @(posedge clk) begin
    out_pair <= p3_pair[STAGES];
    if (p3_zero[STAGES]) begin
      out_c <= 16'h4000;
      out_s_re <= 16'd0;
      out_s_im <= 16'd0;
    end else begin
      out_c <= c_rounded[15:0];
      out_s_re <= sum_re[19:4];
      out_s_im <= sum_im[19:4];
    end
  end

endmodule
