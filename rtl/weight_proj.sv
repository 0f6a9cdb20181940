// Weight projection and publishing

module weight_proj #(
  parameter int ROT_MULTS = 6
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    bf_clk,

  input  logic                    proj_done,
  input  logic [1:0]              proj_chan,
  input  logic [1:0]              proj_nulls_used,
  input  logic [7:0]              proj_exp,
  input  logic                    proj_busy,

  output logic                    p_rd_en,
  output logic [7:0]              p_rd_addr0,
  output logic [7:0]              p_rd_addr1,
  input  logic [63:0]             p_rd_data0,
  input  logic [63:0]             p_rd_data1,

  output logic                    mul_valid,
  output logic [ROT_MULTS*16-1:0] mul_a,
  output logic [ROT_MULTS*16-1:0] mul_b,
  input  logic [ROT_MULTS*32-1:0] mul_prod,

  input  logic                    bank_done,
  input  logic                    bank_skip,
  input  logic [1:0]              bank_chan,
  input  logic [15:0]             bank_snapshots,
  input  logic                    bank_empty,
  input  logic                    bank_cut,

  input  logic                    win_we,
  input  logic [7:0]              win_addr,
  input  logic [31:0]             win_data,
  input  logic                    win_done,

  output logic                    eng_free,

  output logic [3:0]              pub_valid,
  output logic [3:0]              pub_sel,
  input  logic [3:0]              ack_sel,
  output logic                    pub_live,
  input  logic                    clear_ack,

  input  logic                    bf_ram_men,
  input  logic                    bf_ram_sel,
  input  logic [7:0]              bf_ram_addr,
  output logic [31:0]             bf_ram_dout0,
  output logic [31:0]             bf_ram_dout1,

  output logic                    st_valid,
  output logic [15:0]             st_word0,
  output logic [15:0]             st_word1,
  output logic [15:0]             st_word2,

  output logic [15:0]             dropped_updates,
  output logic [15:0]             weights_written
);

  // Size the lanes
  localparam int LANES  = ROT_MULTS / 2;
  localparam int GROUPS = (16 + LANES - 1) / LANES;
  localparam int ACC_W  = 37;
  localparam int LANE_W = (LANES == 2) ? 1 : 2;

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    DRAIN,
    PUBLISH,
    REPORT
  } state_t;

  state_t state;
  logic   busy;

  assign busy     = (state != IDLE);
  assign eng_free = !(proj_busy || busy);

  // Gate the datapath clock
  logic gclk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Synchronize the acknowledge
  logic [3:0] ack_sync;

  sync_2ff #(
    .WIDTH (4)
  ) u_sync_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack_sel),
    .q     (ack_sync)
  );

  // Wait for the read side to clear after a core reset
  // pub_live stays low from the reset until the read side has cleared its publish state and
  // its reads in flight, which it shows by raising clear_ack. A first update is published only
  // once pub_live is high and clear_ack has fallen again, so that no read from before the reset
  // can reach the buffer that the update writes.
  logic clear_ack_sync;
  logic read_cleared;

  sync_2ff #(
    .WIDTH (1)
  ) u_sync_clear (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (clear_ack),
    .q     (clear_ack_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pub_live <= 1'b0;
    end else if (clear_ack_sync) begin
      pub_live <= 1'b1;
    end
  end

  assign read_cleared = pub_live && !clear_ack_sync;

  // Track the written flags
  logic [15:0] written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= 16'd0;
    end else if (win_done) begin
      written[win_addr[7:4]] <= 1'b1;
    end
  end

  assign weights_written = written;

  // Latch the update parameters
  logic [1:0] chan_q;
  logic [1:0] nulls_q;
  logic [7:0] exp_q;
  logic [3:0] beam_zero;
  logic       target;
  logic       first_q;
  logic       dropped_q;
  logic       overlap_q;
  logic       start_first;
  logic       start_acked;
  logic       start_drop;

  assign start_first = !pub_valid[proj_chan];
  assign start_acked = (ack_sync[proj_chan] == pub_sel[proj_chan]);
  assign start_drop  = start_first ? !read_cleared : !start_acked;

  // Count the fetches
  logic [1:0] fetch_beam;
  logic [2:0] fetch_group;
  logic [3:0] fetch_row0;
  logic [3:0] fetch_j;
  logic       fetch_gap;
  logic       fetch_done;
  logic       fetch_last;
  logic       need_w;
  logic       fetch;

  assign need_w     = !beam_zero[fetch_beam];
  assign fetch_last = (fetch_beam == 2'd3) && (fetch_group == 3'(GROUPS - 1)) && (fetch_j == 4'd15);
  assign fetch      = (state == RUN) && !fetch_done && !fetch_gap && !(win_we && need_w);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_q    <= 2'd0;
      nulls_q   <= 2'd0;
      exp_q     <= 8'd0;
      beam_zero <= 4'd0;
      target    <= 1'b0;
      first_q   <= 1'b0;
      dropped_q <= 1'b0;
    end else if (state == IDLE && proj_done) begin
      chan_q    <= proj_chan;
      nulls_q   <= proj_nulls_used;
      exp_q     <= proj_exp;
      beam_zero <= ~written[4*proj_chan +: 4];
      target    <= start_first ? pub_sel[proj_chan] : !pub_sel[proj_chan];
      first_q   <= start_first;
      dropped_q <= start_drop;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overlap_q <= 1'b0;
    end else if (state == IDLE) begin
      overlap_q <= 1'b0;
    end else if (state == RUN && !fetch_done && win_we && win_addr[7:6] == chan_q) begin
      overlap_q <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_beam  <= 2'd0;
      fetch_group <= 3'd0;
      fetch_row0  <= 4'd0;
      fetch_j     <= 4'd0;
      fetch_gap   <= 1'b0;
      fetch_done  <= 1'b0;
    end else if (state != RUN) begin
      fetch_beam  <= 2'd0;
      fetch_group <= 3'd0;
      fetch_row0  <= 4'd0;
      fetch_j     <= 4'd0;
      fetch_gap   <= 1'b0;
      fetch_done  <= 1'b0;
    end else begin
      // Leave one cycle per phase
      fetch_gap <= fetch;
      if (fetch) begin
        fetch_j <= fetch_j + 4'd1;
        if (fetch_last) begin
          fetch_done <= 1'b1;
        end else if (fetch_j == 4'd15) begin
          if (fetch_group == 3'(GROUPS - 1)) begin
            fetch_group <= 3'd0;
            fetch_row0  <= 4'd0;
            fetch_beam  <= fetch_beam + 2'd1;
          end else begin
            fetch_group <= fetch_group + 3'd1;
            fetch_row0  <= fetch_row0 + 4'(LANES);
          end
        end
      end
    end
  end

  // Address the group's P words
  logic [1:0] word0_row;
  logic [1:0] word1_row;

  assign word0_row = fetch_row0[3:2] + {1'b0, fetch_row0[1]};
  assign word1_row = fetch_row0[3:2];

  // Share the input weight port, where a configuration write wins and the fetch waits
  logic        win_men_q;
  logic        win_wen_q;
  logic        win_ren_q;
  logic [7:0]  win_addr_q;
  logic [31:0] win_din_q;
  logic [31:0] win_dout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_men_q  <= 1'b0;
      win_wen_q  <= 1'b0;
      win_ren_q  <= 1'b0;
      win_addr_q <= 8'd0;
      win_din_q  <= 32'd0;
    end else begin
      win_men_q  <= win_we || (fetch && need_w);
      win_wen_q  <= win_we;
      win_ren_q  <= fetch && need_w;
      win_addr_q <= win_we ? win_addr : {chan_q, fetch_beam, fetch_j};
      win_din_q  <= win_data;
    end
  end

  sram_1p_256x32 u_ram_win (
    .clk  (clk),
    .men  (win_men_q),
    .wen  (win_wen_q),
    .ren  (win_ren_q),
    .addr (win_addr_q),
    .din  (win_din_q),
    .dout (win_dout)
  );

  // Read the projector
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_rd_en <= 1'b0;
    end else begin
      p_rd_en <= fetch;
    end
  end

  always_ff @(posedge gclk) begin
    p_rd_addr0 <= {chan_q, fetch_j, word0_row};
    p_rd_addr1 <= {chan_q, fetch_j, word1_row};
  end

  // Track fetches to their data
  logic [3:1] tag_valid;
  logic [1:0] tag_beam [4];
  logic [1:0] tag_row0_low;
  logic [3:0] tag_row0 [1:3];
  logic [3:0] tag_j [1:3];
  logic [2:0] tag_zero;
  logic [3:0] tag_final;

  // Start the valid tags at the read enable, which already holds the fetch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 3'd0;
    end else begin
      tag_valid <= {tag_valid[2:1], p_rd_en};
    end
  end

  // Take the first row and column tags from the read addresses, which already hold fetch_row0[3:2] and fetch_j
  always_ff @(posedge gclk) begin
    tag_beam[0]  <= fetch_beam;
    tag_row0_low <= fetch_row0[1:0];
    tag_zero     <= {tag_zero[1:0], !need_w};
    tag_final    <= {tag_final[2:0], fetch_last};
    tag_row0[1]  <= {p_rd_addr1[1:0], tag_row0_low};
    tag_j[1]     <= p_rd_addr0[5:2];
    for (int s = 1; s < 4; s++) begin
      tag_beam[s] <= tag_beam[s-1];
    end
    for (int s = 2; s < 4; s++) begin
      tag_row0[s] <= tag_row0[s-1];
      tag_j[s]    <= tag_j[s-1];
    end
  end

  // Capture the macro outputs
  logic [31:0] w_cap;
  logic [63:0] p_cap0;
  logic [63:0] p_cap1;

  always_ff @(posedge gclk) begin
    w_cap  <= win_dout;
    p_cap0 <= p_rd_data0;
    p_cap1 <= p_rd_data1;
  end

  // Pick each lane's entry
  logic             step0;
  logic             step1;
  logic [4:0]       lane_row [LANES];
  logic [31:0]      lane_entry [LANES];
  logic [LANES-1:0] lane_active;

  assign step0 = tag_valid[2];
  assign step1 = tag_valid[3];

  always_comb begin
    for (int r = 0; r < LANES; r++) begin
      lane_row[r]    = 5'(tag_row0[2]) + 5'(r);
      lane_active[r] = !lane_row[r][4];
      case (lane_row[r][1:0])
        2'd0:    lane_entry[r] = p_cap0[31:0];
        2'd1:    lane_entry[r] = p_cap0[63:32];
        2'd2:    lane_entry[r] = p_cap1[31:0];
        default: lane_entry[r] = p_cap1[63:32];
      endcase
    end
  end

  // Hold P.im for the second phase, when the tags already describe the next fetch
  // The array is packed so that synthesis does not take it for a memory, whose words it would
  // widen into one and rename, leaving sign-off's rtl check without partners for them.
  logic [LANES-1:0][15:0] a_hold;

  always_ff @(posedge gclk) begin
    if (step0) begin
      for (int r = 0; r < LANES; r++) begin
        a_hold[r] <= lane_active[r] ? lane_entry[r][15:0] : 16'd0;
      end
    end
  end

  // Register one P operand per lane and one weight for all lanes
  // Both multipliers of a lane take the same P operand and every lane the same weight, and the
  // rotator registers each field again, so a copy per field would only be merged by synthesis.
  logic [15:0] lane_a [LANES];
  logic [31:0] weight_b;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      mul_valid <= 1'b0;
      weight_b  <= 32'd0;
      for (int r = 0; r < LANES; r++) begin
        lane_a[r] <= 16'd0;
      end
    end else begin
      mul_valid <= step0 || step1;
      if (step0) begin
        weight_b <= tag_zero[2] ? 32'd0 : w_cap;
        for (int r = 0; r < LANES; r++) begin
          lane_a[r] <= lane_active[r] ? lane_entry[r][31:16] : 16'd0;
        end
      end else if (step1) begin
        for (int r = 0; r < LANES; r++) begin
          lane_a[r] <= a_hold[r];
        end
      end else begin
        weight_b <= 32'd0;
        for (int r = 0; r < LANES; r++) begin
          lane_a[r] <= 16'd0;
        end
      end
    end
  end

  // Spread the operands over the multiplier fields
  always_comb begin
    mul_a = '0;
    mul_b = '0;
    for (int r = 0; r < LANES; r++) begin
      mul_a[32*r +: 16]      = lane_a[r];
      mul_a[32*r + 16 +: 16] = lane_a[r];
      mul_b[32*r +: 16]      = weight_b[31:16];
      mul_b[32*r + 16 +: 16] = weight_b[15:0];
    end
  end

  // Track operands to their products
  logic [4:0] op_valid;
  logic [4:0] op_phase;
  logic [4:0] op_first;
  logic [4:0] op_last;
  logic [4:0] op_final;
  logic [1:0] op_beam [5];
  logic [3:0] op_row0 [5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 5'd0;
    end else begin
      op_valid <= {op_valid[3:0], step0 || step1};
    end
  end

  always_ff @(posedge gclk) begin
    op_phase   <= {op_phase[3:0], step1};
    op_first   <= {op_first[3:0], step0 && tag_j[2] == 4'd0};
    op_last    <= {op_last[3:0], step1 && tag_j[3] == 4'd15};
    op_final   <= {op_final[3:0], step1 && tag_final[3]};
    op_beam[0] <= tag_beam[3];
    op_row0[0] <= tag_row0[3];
    for (int s = 1; s < 5; s++) begin
      op_beam[s] <= op_beam[s-1];
      op_row0[s] <= op_row0[s-1];
    end
  end

  // Register the products
  logic [ROT_MULTS*32-1:0] prod_q;

  always_ff @(posedge gclk) begin
    prod_q <= mul_prod;
  end

  // Accumulate P w
  logic [ACC_W-1:0] acc_re [LANES];
  logic [ACC_W-1:0] acc_im [LANES];
  logic [ACC_W-1:0] prod0 [LANES];
  logic [ACC_W-1:0] prod1 [LANES];
  logic [ACC_W-1:0] base_re [LANES];
  logic [ACC_W-1:0] base_im [LANES];

  always_comb begin
    for (int r = 0; r < LANES; r++) begin
      prod0[r]   = ACC_W'($signed(prod_q[64*r +: 32]));
      prod1[r]   = ACC_W'($signed(prod_q[64*r + 32 +: 32]));
      base_re[r] = op_first[4] ? '0 : acc_re[r];
      base_im[r] = op_first[4] ? '0 : acc_im[r];
    end
  end

  always_ff @(posedge gclk) begin
    if (op_valid[4]) begin
      for (int r = 0; r < LANES; r++) begin
        if (!op_phase[4]) begin
          acc_re[r] <= base_re[r] + prod0[r];
          acc_im[r] <= base_im[r] + prod1[r];
        end else begin
          acc_re[r] <= base_re[r] - prod1[r];
          acc_im[r] <= base_im[r] + prod0[r];
        end
      end
    end
  end

  // Round and saturate the weights
  function automatic logic [15:0] round_w(input logic [ACC_W-1:0] value);
    logic [ACC_W-17:0] scaled;
    scaled = (ACC_W-16)'((value + (ACC_W'(1) << 15)) >> 16);
    if (!scaled[ACC_W-17] && (|scaled[ACC_W-18:15])) begin
      return 16'h7FFF;
    end else if (scaled[ACC_W-17] && !(&scaled[ACC_W-18:15])) begin
      return 16'h8000;
    end else begin
      return scaled[15:0];
    end
  endfunction

  // Round a finished group
  logic        group_done;
  logic        group_final;
  logic [1:0]  result_beam;
  logic [3:0]  result_row0;
  logic [31:0] result [LANES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_done  <= 1'b0;
      group_final <= 1'b0;
    end else begin
      group_done  <= op_valid[4] && op_last[4];
      group_final <= op_valid[4] && op_final[4];
    end
  end

  always_ff @(posedge gclk) begin
    if (op_valid[4] && op_last[4]) begin
      result_beam <= op_beam[4];
      result_row0 <= op_row0[4];
    end
    if (group_done) begin
      for (int r = 0; r < LANES; r++) begin
        result[r] <= {round_w(acc_re[r]), round_w(acc_im[r])};
      end
    end
  end

  // Write the target buffer
  logic [2:0]  write_lane;
  logic        writing;
  logic        write_final;
  logic        final_written;
  logic [4:0]  write_row;
  logic        out_we0;
  logic        out_we1;
  logic [7:0]  out_addr;
  logic [31:0] out_din;

  assign write_row = 5'(result_row0) + 5'(write_lane);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_lane    <= 3'd0;
      writing       <= 1'b0;
      write_final   <= 1'b0;
      final_written <= 1'b0;
      out_we0       <= 1'b0;
      out_we1       <= 1'b0;
    end else begin
      out_we0       <= writing && !write_row[4] && !target;
      out_we1       <= writing && !write_row[4] && target;
      final_written <= writing && write_final && (write_lane == 3'(LANES - 1));
      if (group_done) begin
        writing     <= 1'b1;
        write_lane  <= 3'd0;
        write_final <= group_final;
      end else if (writing) begin
        if (write_lane == 3'(LANES - 1)) begin
          writing <= 1'b0;
        end
        write_lane <= write_lane + 3'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    out_addr <= {chan_q, result_beam, write_row[3:0]};
    out_din  <= result[write_lane[LANE_W-1:0]];
  end

  // Place the output buffers
  logic [31:0] out0_port_a_unused;
  logic [31:0] out1_port_a_unused;

  sram_2p_256x32 u_ram_out0 (
    .a_clk  (clk),
    .a_men  (out_we0),
    .a_wen  (out_we0),
    .a_ren  (1'b0),
    .a_addr (out_addr),
    .a_din  (out_din),
    .a_dout (out0_port_a_unused),
    .b_clk  (bf_clk),
    .b_men  (bf_ram_men & !bf_ram_sel),
    .b_wen  (1'b0),
    .b_ren  (1'b1),
    .b_addr (bf_ram_addr),
    .b_din  (32'd0),
    .b_dout (bf_ram_dout0)
  );

  sram_2p_256x32 u_ram_out1 (
    .a_clk  (clk),
    .a_men  (out_we1),
    .a_wen  (out_we1),
    .a_ren  (1'b0),
    .a_addr (out_addr),
    .a_din  (out_din),
    .a_dout (out1_port_a_unused),
    .b_clk  (bf_clk),
    .b_men  (bf_ram_men & bf_ram_sel),
    .b_wen  (1'b0),
    .b_ren  (1'b1),
    .b_addr (bf_ram_addr),
    .b_din  (32'd0),
    .b_dout (bf_ram_dout1)
  );

  // Publish one bit per event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pub_valid <= 4'd0;
      pub_sel   <= 4'd0;
    end else if (state == PUBLISH) begin
      if (first_q) begin
        pub_valid[chan_q] <= 1'b1;
      end else begin
        pub_sel[chan_q] <= target;
      end
    end
  end

  // Count dropped updates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_updates <= 16'd0;
    end else if (state == IDLE && proj_done && start_drop && dropped_updates != 16'hFFFF) begin
      dropped_updates <= dropped_updates + 16'd1;
    end
  end

  // Step the control state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (proj_done && start_drop) begin
            state <= REPORT;
          end else if (proj_done) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (fetch_done) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (final_written) begin
            state <= PUBLISH;
          end
        end
        PUBLISH: begin
          state <= REPORT;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Queue the status messages, holding a skipped integration behind its channel's open update
  logic [15:0] snapshots [4];
  logic [3:0]  update_open;
  logic        update_pending;
  logic [1:0]  update_chan;
  logic [9:0]  update_fields;
  logic [15:0] update_word1;
  logic [15:0] update_word2;
  logic [3:0]  skip_pending;
  logic [1:0]  skip_flags [4];
  logic [15:0] skip_snapshots [4];
  logic [3:0]  skip_ready;
  logic        skip_any;
  logic [1:0]  skip_chan;
  logic [7:0]  update_flags;

  assign update_flags = {4'd0, !dropped_q && (|beam_zero), overlap_q, dropped_q, !dropped_q};
  assign skip_ready   = skip_pending & ~update_open;
  assign skip_any     = |skip_ready;

  always_comb begin
    skip_chan = 2'd0;
    for (int c = 3; c >= 0; c--) begin
      if (skip_ready[c]) begin
        skip_chan = 2'(c);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_open    <= 4'd0;
      update_pending <= 1'b0;
      update_chan    <= 2'd0;
      update_fields  <= 10'd0;
      update_word1   <= 16'd0;
      update_word2   <= 16'd0;
      skip_pending   <= 4'd0;
      st_valid       <= 1'b0;
      st_word0       <= 16'd0;
      st_word1       <= 16'd0;
      st_word2       <= 16'd0;
      for (int c = 0; c < 4; c++) begin
        snapshots[c]      <= 16'd0;
        skip_flags[c]     <= 2'd0;
        skip_snapshots[c] <= 16'd0;
      end
    end else begin
      st_valid <= 1'b0;

      // Send one message
      if (update_pending) begin
        st_valid                 <= 1'b1;
        st_word0                 <= {4'h8, update_chan, update_fields};
        st_word1                 <= update_word1;
        st_word2                 <= update_word2;
        update_pending           <= 1'b0;
        update_open[update_chan] <= 1'b0;
      end else if (skip_any) begin
        st_valid                <= 1'b1;
        st_word0                <= {4'h8, skip_chan, 2'd0, 2'd0, skip_flags[skip_chan], 4'd0};
        st_word1                <= skip_snapshots[skip_chan];
        st_word2                <= 16'd0;
        skip_pending[skip_chan] <= 1'b0;
      end

      // Queue the update status
      if (state == REPORT) begin
        update_pending <= 1'b1;
        update_chan    <= chan_q;
        update_fields  <= {nulls_q, update_flags};
        update_word1   <= snapshots[chan_q];
        update_word2   <= {8'h00, exp_q};
      end

      // Record integration ends
      if (bank_done) begin
        snapshots[bank_chan]   <= bank_snapshots;
        update_open[bank_chan] <= 1'b1;
      end
      if (bank_skip) begin
        skip_pending[bank_chan]   <= 1'b1;
        skip_flags[bank_chan]     <= {bank_empty, bank_cut};
        skip_snapshots[bank_chan] <= bank_snapshots;
      end
    end
  end

endmodule
