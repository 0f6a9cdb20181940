// Jacobi eigen-engine

module jacobi #(
  parameter int ROT_MULTS = 6
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    bank_done,
  input  logic [1:0]              bank_chan,
  input  logic                    bank_sel,
  input  logic [31:0]             bank_mag_or,

  output logic                    ld_req,
  output logic [1:0]              ld_chan,
  output logic                    ld_bank,
  output logic [4:0]              ld_slot,
  input  logic                    ld_valid,
  input  logic [4:0]              ld_slot_out,
  input  logic [255:0]            ld_data,

  output logic                    jac_done,
  output logic [1:0]              jac_chan,
  output logic [7:0]              jac_exp,
  output logic                    jac_busy,
  input  logic                    eng_free,

  input  logic                    eig_rd_en,
  input  logic                    eig_rd_v,
  input  logic [7:0]              eig_rd_addr,
  output logic [31:0]             eig_rd_data,

  input  logic                    mul_valid,
  input  logic [ROT_MULTS*16-1:0] mul_a,
  input  logic [ROT_MULTS*16-1:0] mul_b,
  output logic [ROT_MULTS*32-1:0] mul_prod
);

  localparam int TAG_WIDTH = 12;

  // Keep the gate open while an update runs or a lent port has work in flight
  logic gclk;
  logic ctrl_active;
  logic eig_rd_d1;
  logic mul_valid_d1;
  logic mul_valid_d2;
  logic clock_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eig_rd_d1 <= 1'b0;
      mul_valid_d1 <= 1'b0;
      mul_valid_d2 <= 1'b0;
    end else begin
      eig_rd_d1 <= eig_rd_en;
      mul_valid_d1 <= mul_valid;
      mul_valid_d2 <= mul_valid_d1;
    end
  end

  assign clock_enable = ctrl_active | bank_done | eig_rd_en | eig_rd_d1
                        | mul_valid | mul_valid_d1 | mul_valid_d2;

  clock_gate u_cg (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Loader
  logic        load_start;
  logic [1:0]  load_chan;
  logic        load_bank;
  logic [4:0]  load_shift;
  logic        load_busy;
  logic        load_done;
  logic        load_past_half;
  logic        load_writing;
  logic        ld_a_wen_a;
  logic [7:0]  ld_a_addr_a;
  logic [31:0] ld_a_din_a;
  logic        ld_a_wen_b;
  logic [7:0]  ld_a_addr_b;
  logic [31:0] ld_a_din_b;
  logic        ld_v_wen_a;
  logic [7:0]  ld_v_addr_a;
  logic [31:0] ld_v_din_a;
  logic        ld_v_wen_b;
  logic [7:0]  ld_v_addr_b;
  logic [31:0] ld_v_din_b;

  bfp_loader u_loader (
    .clk          (gclk),
    .rst_n        (rst_n),
    .start        (load_start),
    .start_chan   (load_chan),
    .start_bank   (load_bank),
    .start_shift  (load_shift),
    .busy         (load_busy),
    .done         (load_done),
    .past_half    (load_past_half),
    .writing      (load_writing),
    .ld_req       (ld_req),
    .ld_chan      (ld_chan),
    .ld_bank      (ld_bank),
    .ld_slot      (ld_slot),
    .ld_valid     (ld_valid),
    .ld_slot_out  (ld_slot_out),
    .ld_data      (ld_data),
    .a_wen_a      (ld_a_wen_a),
    .a_addr_a     (ld_a_addr_a),
    .a_din_a      (ld_a_din_a),
    .a_wen_b      (ld_a_wen_b),
    .a_addr_b     (ld_a_addr_b),
    .a_din_b      (ld_a_din_b),
    .v_wen_a      (ld_v_wen_a),
    .v_addr_a     (ld_v_addr_a),
    .v_din_a      (ld_v_din_a),
    .v_wen_b      (ld_v_wen_b),
    .v_addr_b     (ld_v_addr_b),
    .v_din_b      (ld_v_din_b)
  );

  // Macro port signals
  logic        ram_a_men_a;
  logic        ram_a_wen_a;
  logic        ram_a_ren_a;
  logic [7:0]  ram_a_addr_a;
  logic [31:0] ram_a_din_a;
  logic        ram_a_men_b;
  logic        ram_a_wen_b;
  logic        ram_a_ren_b;
  logic [7:0]  ram_a_addr_b;
  logic [31:0] ram_a_din_b;
  logic        ram_v_men_a;
  logic        ram_v_wen_a;
  logic        ram_v_ren_a;
  logic [7:0]  ram_v_addr_a;
  logic [31:0] ram_v_din_a;
  logic        ram_v_men_b;
  logic        ram_v_wen_b;
  logic [7:0]  ram_v_addr_b;
  logic [31:0] ram_v_din_b;

  // Sequencer
  logic                 loading;
  logic                 a_ren;
  logic [7:0]           a_addr;
  logic                 b_wen;
  logic [7:0]           b_addr;
  logic [31:0]          b_din;
  logic                 v_ren;
  logic [7:0]           v_raddr;
  logic                 v_wen;
  logic [7:0]           v_waddr;
  logic [31:0]          v_din;
  logic [31:0]          a_dout;
  logic [31:0]          v_dout;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]          a_dout_b;
  logic [31:0]          v_dout_b;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]          a_dout_q;
  logic [31:0]          v_dout_q;
  logic                 ang_valid;
  logic                 ang_ready;
  logic                 ang_busy;
  logic [2:0]           ang_pair;
  logic [15:0]          ang_a;
  logic [15:0]          ang_d;
  logic [15:0]          ang_b_re;
  logic [15:0]          ang_b_im;
  logic                 ang_out_valid;
  logic [2:0]           ang_out_pair;
  logic [15:0]          ang_c;
  logic [15:0]          ang_s_re;
  logic [15:0]          ang_s_im;
  logic                 op_valid;
  logic                 op_ready;
  logic [31:0]          op_x;
  logic [31:0]          op_y;
  logic [15:0]          op_c;
  logic [15:0]          op_t_re;
  logic [15:0]          op_t_im;
  logic                 op_conj;
  logic                 op_halve;
  logic [TAG_WIDTH-1:0] op_tag;
  logic                 res_valid;
  logic [31:0]          res_x;
  logic [31:0]          res_y;
  logic [TAG_WIDTH-1:0] res_tag;

  jacobi_ctrl #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_ctrl (
    .clk            (gclk),
    .rst_n          (rst_n),
    .bank_done      (bank_done),
    .bank_chan      (bank_chan),
    .bank_sel       (bank_sel),
    .bank_mag_or    (bank_mag_or),
    .eng_free       (eng_free),
    .jac_done       (jac_done),
    .jac_chan       (jac_chan),
    .jac_exp        (jac_exp),
    .jac_busy       (jac_busy),
    .active         (ctrl_active),
    .loading        (loading),
    .load_start     (load_start),
    .load_chan      (load_chan),
    .load_bank      (load_bank),
    .load_shift     (load_shift),
    .load_done      (load_done),
    .load_past_half (load_past_half),
    .load_writing   (load_writing),
    .a_ren          (a_ren),
    .a_addr         (a_addr),
    .b_wen          (b_wen),
    .b_addr         (b_addr),
    .b_din          (b_din),
    .a_rdata        (a_dout_q),
    .v_ren          (v_ren),
    .v_raddr        (v_raddr),
    .v_wen          (v_wen),
    .v_waddr        (v_waddr),
    .v_din          (v_din),
    .v_rdata        (v_dout_q),
    .ang_valid      (ang_valid),
    .ang_ready      (ang_ready),
    .ang_pair       (ang_pair),
    .ang_a          (ang_a),
    .ang_d          (ang_d),
    .ang_b_re       (ang_b_re),
    .ang_b_im       (ang_b_im),
    .ang_busy       (ang_busy),
    .ang_out_valid  (ang_out_valid),
    .ang_out_pair   (ang_out_pair),
    .ang_c          (ang_c),
    .ang_s_re       (ang_s_re),
    .ang_s_im       (ang_s_im),
    .op_valid       (op_valid),
    .op_ready       (op_ready),
    .op_x           (op_x),
    .op_y           (op_y),
    .op_c           (op_c),
    .op_t_re        (op_t_re),
    .op_t_im        (op_t_im),
    .op_conj        (op_conj),
    .op_halve       (op_halve),
    .op_tag         (op_tag),
    .res_valid      (res_valid),
    .res_x          (res_x),
    .res_y          (res_y),
    .res_tag        (res_tag)
  );

  angle_unit u_angle (
    .clk       (gclk),
    .rst_n     (rst_n),
    .in_valid  (ang_valid),
    .in_ready  (ang_ready),
    .in_pair   (ang_pair),
    .in_a      (ang_a),
    .in_d      (ang_d),
    .in_b_re   (ang_b_re),
    .in_b_im   (ang_b_im),
    .busy      (ang_busy),
    .out_valid (ang_out_valid),
    .out_pair  (ang_out_pair),
    .out_c     (ang_c),
    .out_s_re  (ang_s_re),
    .out_s_im  (ang_s_im)
  );

  rotator #(
    .ROT_MULTS (ROT_MULTS),
    .TAG_WIDTH (TAG_WIDTH)
  ) u_rot (
    .clk       (gclk),
    .rst_n     (rst_n),
    .lend      (!jac_busy),
    .op_valid  (op_valid),
    .op_ready  (op_ready),
    .op_x      (op_x),
    .op_y      (op_y),
    .op_c      (op_c),
    .op_t_re   (op_t_re),
    .op_t_im   (op_t_im),
    .op_conj   (op_conj),
    .op_halve  (op_halve),
    .op_tag    (op_tag),
    .res_valid (res_valid),
    .res_x     (res_x),
    .res_y     (res_y),
    .res_tag   (res_tag),
    .mul_a     (mul_a),
    .mul_b     (mul_b),
    .mul_prod  (mul_prod)
  );

  // Port selection: loader, sequencer, or the idle-time read port
  always_comb begin
    if (loading) begin
      ram_a_wen_a = ld_a_wen_a;
      ram_a_ren_a = 1'b0;
      ram_a_addr_a = ld_a_addr_a;
      ram_a_din_a = ld_a_din_a;
      ram_a_wen_b = ld_a_wen_b;
      ram_a_ren_b = 1'b0;
      ram_a_addr_b = ld_a_addr_b;
      ram_a_din_b = ld_a_din_b;
      ram_v_wen_a = ld_v_wen_a;
      ram_v_ren_a = 1'b0;
      ram_v_addr_a = ld_v_addr_a;
      ram_v_din_a = ld_v_din_a;
      ram_v_wen_b = ld_v_wen_b;
      ram_v_addr_b = ld_v_addr_b;
      ram_v_din_b = ld_v_din_b;
    end else if (jac_busy) begin
      ram_a_wen_a = 1'b0;
      ram_a_ren_a = a_ren;
      ram_a_addr_a = a_addr;
      ram_a_din_a = 32'd0;
      ram_a_wen_b = b_wen;
      ram_a_ren_b = 1'b0;
      ram_a_addr_b = b_addr;
      ram_a_din_b = b_din;
      ram_v_wen_a = 1'b0;
      ram_v_ren_a = v_ren;
      ram_v_addr_a = v_raddr;
      ram_v_din_a = 32'd0;
      ram_v_wen_b = v_wen;
      ram_v_addr_b = v_waddr;
      ram_v_din_b = v_din;
    end else begin
      ram_a_wen_a = 1'b0;
      ram_a_ren_a = eig_rd_en && !eig_rd_v;
      ram_a_addr_a = eig_rd_addr;
      ram_a_din_a = 32'd0;
      ram_a_wen_b = 1'b0;
      ram_a_ren_b = 1'b0;
      ram_a_addr_b = eig_rd_addr;
      ram_a_din_b = 32'd0;
      ram_v_wen_a = 1'b0;
      ram_v_ren_a = eig_rd_en && eig_rd_v;
      ram_v_addr_a = eig_rd_addr;
      ram_v_din_a = 32'd0;
      ram_v_wen_b = 1'b0;
      ram_v_addr_b = eig_rd_addr;
      ram_v_din_b = 32'd0;
    end
    ram_a_men_a = ram_a_wen_a | ram_a_ren_a;
    ram_a_men_b = ram_a_wen_b | ram_a_ren_b;
    ram_v_men_a = ram_v_wen_a | ram_v_ren_a;
    ram_v_men_b = ram_v_wen_b;
  end

  sram_2p_256x32 u_ram_a (
    .a_clk  (gclk),
    .a_men  (ram_a_men_a),
    .a_wen  (ram_a_wen_a),
    .a_ren  (ram_a_ren_a),
    .a_addr (ram_a_addr_a),
    .a_din  (ram_a_din_a),
    .a_dout (a_dout),
    .b_clk  (gclk),
    .b_men  (ram_a_men_b),
    .b_wen  (ram_a_wen_b),
    .b_ren  (ram_a_ren_b),
    .b_addr (ram_a_addr_b),
    .b_din  (ram_a_din_b),
    .b_dout (a_dout_b)
  );

  sram_2p_256x32 u_ram_v (
    .a_clk  (gclk),
    .a_men  (ram_v_men_a),
    .a_wen  (ram_v_wen_a),
    .a_ren  (ram_v_ren_a),
    .a_addr (ram_v_addr_a),
    .a_din  (ram_v_din_a),
    .a_dout (v_dout),
    .b_clk  (gclk),
    .b_men  (ram_v_men_b),
    .b_wen  (ram_v_wen_b),
    .b_ren  (1'b0),
    .b_addr (ram_v_addr_b),
    .b_din  (ram_v_din_b),
    .b_dout (v_dout_b)
  );

  // Macro outputs go straight into flops
  always_ff @(posedge gclk) begin
    a_dout_q <= a_dout;
    v_dout_q <= v_dout;
  end

  // Idle-time read data, two cycles after the request
  logic eig_v_d1;
  logic eig_v_d2;

  always_ff @(posedge gclk) begin
    eig_v_d1 <= eig_rd_v;
    eig_v_d2 <= eig_v_d1;
  end

  assign eig_rd_data = eig_v_d2 ? v_dout_q : a_dout_q;

  // Loader and sequencer never drive the macros together
  always_ff @(posedge gclk) begin
    a_loader_ports: assert (!rst_n || !(load_busy && !loading));
  end

endmodule
