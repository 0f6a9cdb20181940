// RFI weight engine top

module rfi_engine #(
  parameter int ROT_MULTS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bf_clk,
  input  logic        bf_rst_n,

  input  logic        in_valid,
  input  logic        in_type,
  input  logic [1:0]  in_chan,
  input  logic        in_sov,
  input  logic [15:0] in_data,

  output logic        out_valid,
  output logic        out_last,
  output logic [15:0] out_data,

  input  logic        bf_rd_en,
  input  logic [7:0]  bf_rd_addr,
  output logic [31:0] bf_rd_data,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam logic [15:0] ENGINE_ID = 16'h52F1;

  // Resets
  logic core_rst_n;
  logic bf_domain_rst_n;
  logic core_rst_bf_n;

  reset_sync u_rst_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_rst_bf (
    .clk       (bf_clk),
    .rst_in_n  (bf_rst_n),
    .test_mode (test_mode),
    .rst_out_n (bf_domain_rst_n)
  );

  reset_sync u_rst_core_bf (
    .clk       (bf_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_bf_n)
  );

  // Ingress to accumulator
  logic         vec_done;
  logic [1:0]   vec_chan;
  logic         vec_buffer;
  logic         vec_stored;
  logic [511:0] vec_data;
  logic [1:0]   vec_release;
  logic         vec_drop;
  logic [1:0]   vec_drop_chan;
  logic [15:0]  cfg_length;

  // Configuration
  logic [127:0] cfg_threshold;
  logic [7:0]   cfg_nulls;
  logic         win_we;
  logic [7:0]   win_addr;
  logic [31:0]  win_data;
  logic         win_done;

  // Egress requests
  logic         err_valid;
  logic [3:0]   err_code;
  logic [7:0]   err_arg;
  logic [1:0]   err_lost;
  logic         rd_valid;
  logic [7:0]   rd_addr;
  logic         st_valid;
  logic [15:0]  st_word0;
  logic [15:0]  st_word1;
  logic [15:0]  st_word2;

  // Bank events
  logic         bank_done;
  logic         bank_skip;
  logic [1:0]   bank_chan;
  logic         bank_sel;
  logic [31:0]  bank_mag_or;
  logic [15:0]  bank_snapshots;
  logic         bank_empty;
  logic         bank_cut;

  // Loader reads
  logic         ld_req;
  logic [1:0]   ld_chan;
  logic         ld_bank;
  logic [4:0]   ld_slot;
  logic         ld_valid;
  logic [4:0]   ld_slot_out;
  logic [255:0] ld_data;

  // Jacobi results
  logic         jac_done;
  logic [1:0]   jac_chan;
  logic [7:0]   jac_exp;
  logic         jac_busy;
  logic         eig_rd_en;
  logic         eig_rd_v;
  logic [7:0]   eig_rd_addr;
  logic [31:0]  eig_rd_data;
  logic         eng_free;

  // Lent multipliers
  logic                      mul_valid;
  logic [ROT_MULTS*16-1:0]   mul_a;
  logic [ROT_MULTS*16-1:0]   mul_b;
  logic [ROT_MULTS*32-1:0]   mul_prod;
  logic                      proj_mul_valid;
  logic [ROT_MULTS*16-1:0]   proj_mul_a;
  logic [ROT_MULTS*16-1:0]   proj_mul_b;
  logic                      wproj_mul_valid;
  logic [ROT_MULTS*16-1:0]   wproj_mul_a;
  logic [ROT_MULTS*16-1:0]   wproj_mul_b;

  // Projector memory reads
  logic         p_rd_en;
  logic [7:0]   p_rd_addr0;
  logic [7:0]   p_rd_addr1;
  logic [63:0]  p_rd_data0;
  logic [63:0]  p_rd_data1;
  logic         proj_done;
  logic [1:0]   proj_chan;
  logic [1:0]   proj_nulls_used;
  logic [7:0]   proj_exp;
  logic         proj_busy;

  // Publishing
  logic [3:0]   pub_valid;
  logic [3:0]   pub_sel;
  logic [3:0]   ack_sel;
  logic         pub_live;
  logic         clear_ack;
  logic         bf_ram_men;
  logic         bf_ram_sel;
  logic [7:0]   bf_ram_addr;
  logic [31:0]  bf_ram_dout0;
  logic [31:0]  bf_ram_dout1;

  // Register sources
  logic [15:0]  length;
  logic [63:0]  last_snapshots;
  logic [15:0]  dropped_vectors;
  logic [15:0]  bad_packets;
  logic [15:0]  egress_overflows;
  logic [15:0]  dropped_updates;
  logic [15:0]  weights_written;
  logic [63:0]  last_status;
  logic [511:0] regs;

  ingress #(
    .ROT_MULTS (ROT_MULTS)
  ) u_ingress (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_type         (in_type),
    .in_chan         (in_chan),
    .in_sov          (in_sov),
    .in_data         (in_data),
    .vec_done        (vec_done),
    .vec_chan        (vec_chan),
    .vec_buffer      (vec_buffer),
    .vec_stored      (vec_stored),
    .vec_data        (vec_data),
    .vec_release     (vec_release),
    .vec_drop        (vec_drop),
    .vec_drop_chan   (vec_drop_chan),
    .cfg_length      (cfg_length),
    .cfg_threshold   (cfg_threshold),
    .cfg_nulls       (cfg_nulls),
    .win_we          (win_we),
    .win_addr        (win_addr),
    .win_data        (win_data),
    .win_done        (win_done),
    .err_valid       (err_valid),
    .err_code        (err_code),
    .err_arg         (err_arg),
    .err_lost        (err_lost),
    .rd_valid        (rd_valid),
    .rd_addr         (rd_addr),
    .dropped_vectors (dropped_vectors),
    .bad_packets     (bad_packets)
  );

  cov_accum u_accum (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .vec_done       (vec_done),
    .vec_chan       (vec_chan),
    .vec_buffer     (vec_buffer),
    .vec_stored     (vec_stored),
    .vec_data       (vec_data),
    .vec_release    (vec_release),
    .vec_drop       (vec_drop),
    .vec_drop_chan  (vec_drop_chan),
    .cfg_length     (cfg_length),
    .bank_done      (bank_done),
    .bank_skip      (bank_skip),
    .bank_chan      (bank_chan),
    .bank_sel       (bank_sel),
    .bank_mag_or    (bank_mag_or),
    .bank_snapshots (bank_snapshots),
    .bank_empty     (bank_empty),
    .bank_cut       (bank_cut),
    .ld_req         (ld_req),
    .ld_chan        (ld_chan),
    .ld_bank        (ld_bank),
    .ld_slot        (ld_slot),
    .ld_valid       (ld_valid),
    .ld_slot_out    (ld_slot_out),
    .ld_data        (ld_data),
    .length         (length),
    .last_snapshots (last_snapshots)
  );

  jacobi #(
    .ROT_MULTS (ROT_MULTS)
  ) u_jacobi (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .bank_done   (bank_done),
    .bank_chan   (bank_chan),
    .bank_sel    (bank_sel),
    .bank_mag_or (bank_mag_or),
    .ld_req      (ld_req),
    .ld_chan     (ld_chan),
    .ld_bank     (ld_bank),
    .ld_slot     (ld_slot),
    .ld_valid    (ld_valid),
    .ld_slot_out (ld_slot_out),
    .ld_data     (ld_data),
    .eng_free    (eng_free),
    .jac_done    (jac_done),
    .jac_chan    (jac_chan),
    .jac_exp     (jac_exp),
    .jac_busy    (jac_busy),
    .eig_rd_en   (eig_rd_en),
    .eig_rd_v    (eig_rd_v),
    .eig_rd_addr (eig_rd_addr),
    .eig_rd_data (eig_rd_data),
    .mul_valid   (mul_valid),
    .mul_a       (mul_a),
    .mul_b       (mul_b),
    .mul_prod    (mul_prod)
  );

  // Merge the lent multiplier requests, because only one projection unit runs at a time
  assign mul_valid = proj_mul_valid | wproj_mul_valid;
  assign mul_a     = proj_mul_a | wproj_mul_a;
  assign mul_b     = proj_mul_b | wproj_mul_b;

  projector #(
    .ROT_MULTS (ROT_MULTS)
  ) u_proj (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .jac_done        (jac_done),
    .jac_chan        (jac_chan),
    .jac_exp         (jac_exp),
    .jac_busy        (jac_busy),
    .eig_rd_en       (eig_rd_en),
    .eig_rd_v        (eig_rd_v),
    .eig_rd_addr     (eig_rd_addr),
    .eig_rd_data     (eig_rd_data),
    .cfg_threshold   (cfg_threshold),
    .cfg_nulls       (cfg_nulls),
    .mul_valid       (proj_mul_valid),
    .mul_a           (proj_mul_a),
    .mul_b           (proj_mul_b),
    .mul_prod        (mul_prod),
    .p_rd_en         (p_rd_en),
    .p_rd_addr0      (p_rd_addr0),
    .p_rd_addr1      (p_rd_addr1),
    .p_rd_data0      (p_rd_data0),
    .p_rd_data1      (p_rd_data1),
    .proj_done       (proj_done),
    .proj_chan       (proj_chan),
    .proj_nulls_used (proj_nulls_used),
    .proj_exp        (proj_exp),
    .proj_busy       (proj_busy)
  );

  weight_proj #(
    .ROT_MULTS (ROT_MULTS)
  ) u_wproj (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .bf_clk          (bf_clk),
    .proj_done       (proj_done),
    .proj_chan       (proj_chan),
    .proj_nulls_used (proj_nulls_used),
    .proj_exp        (proj_exp),
    .proj_busy       (proj_busy),
    .p_rd_en         (p_rd_en),
    .p_rd_addr0      (p_rd_addr0),
    .p_rd_addr1      (p_rd_addr1),
    .p_rd_data0      (p_rd_data0),
    .p_rd_data1      (p_rd_data1),
    .mul_valid       (wproj_mul_valid),
    .mul_a           (wproj_mul_a),
    .mul_b           (wproj_mul_b),
    .mul_prod        (mul_prod),
    .bank_done       (bank_done),
    .bank_skip       (bank_skip),
    .bank_chan       (bank_chan),
    .bank_snapshots  (bank_snapshots),
    .bank_empty      (bank_empty),
    .bank_cut        (bank_cut),
    .win_we          (win_we),
    .win_addr        (win_addr),
    .win_data        (win_data),
    .win_done        (win_done),
    .eng_free        (eng_free),
    .pub_valid       (pub_valid),
    .pub_sel         (pub_sel),
    .ack_sel         (ack_sel),
    .pub_live        (pub_live),
    .clear_ack       (clear_ack),
    .bf_ram_men      (bf_ram_men),
    .bf_ram_sel      (bf_ram_sel),
    .bf_ram_addr     (bf_ram_addr),
    .bf_ram_dout0    (bf_ram_dout0),
    .bf_ram_dout1    (bf_ram_dout1),
    .st_valid        (st_valid),
    .st_word0        (st_word0),
    .st_word1        (st_word1),
    .st_word2        (st_word2),
    .dropped_updates (dropped_updates),
    .weights_written (weights_written)
  );

  bf_port u_bfport (
    .bf_clk        (bf_clk),
    .bf_rst_n      (bf_domain_rst_n),
    .core_rst_bf_n (core_rst_bf_n),
    .bf_rd_en      (bf_rd_en),
    .bf_rd_addr    (bf_rd_addr),
    .bf_rd_data    (bf_rd_data),
    .pub_valid     (pub_valid),
    .pub_sel       (pub_sel),
    .ack_sel       (ack_sel),
    .pub_live      (pub_live),
    .clear_ack     (clear_ack),
    .bf_ram_men    (bf_ram_men),
    .bf_ram_sel    (bf_ram_sel),
    .bf_ram_addr   (bf_ram_addr),
    .bf_ram_dout0  (bf_ram_dout0),
    .bf_ram_dout1  (bf_ram_dout1)
  );

  // Register file view
  assign regs[16*8'h00 +: 16] = ENGINE_ID;
  assign regs[16*8'h01 +: 16] = 16'(ROT_MULTS);
  assign regs[16*8'h02 +: 16] = length;
  assign regs[16*8'h03 +: 16] = dropped_vectors;
  assign regs[16*8'h04 +: 16] = bad_packets;
  assign regs[16*8'h05 +: 16] = egress_overflows;
  assign regs[16*8'h06 +: 16] = dropped_updates;
  assign regs[16*8'h07 +: 16] = weights_written;

  for (genvar c = 0; c < 4; c++) begin : g_channel_regs
    assign regs[16*(8'h08+c) +: 16]   = {14'd0, cfg_nulls[2*c +: 2]};
    assign regs[16*(8'h0C+c) +: 16]   = 16'd0;
    assign regs[16*(8'h10+2*c) +: 16] = cfg_threshold[32*c+16 +: 16];
    assign regs[16*(8'h11+2*c) +: 16] = cfg_threshold[32*c +: 16];
    assign regs[16*(8'h18+c) +: 16]   = last_snapshots[16*c +: 16];
    assign regs[16*(8'h1C+c) +: 16]   = last_status[16*c +: 16];
  end

  egress u_egress (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .st_valid         (st_valid),
    .st_word0         (st_word0),
    .st_word1         (st_word1),
    .st_word2         (st_word2),
    .rd_valid         (rd_valid),
    .rd_addr          (rd_addr),
    .err_valid        (err_valid),
    .err_code         (err_code),
    .err_arg          (err_arg),
    .err_lost         (err_lost),
    .regs             (regs),
    .out_valid        (out_valid),
    .out_last         (out_last),
    .out_data         (out_data),
    .egress_overflows (egress_overflows),
    .last_status      (last_status)
  );

  // Scan chains are stitched in the flow
  assign scan_out = 8'd0;

endmodule
