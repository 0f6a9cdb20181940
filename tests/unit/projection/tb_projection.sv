// Projection unit testbench

`timescale 1ps/1ps

module tb_projection;

  parameter int ROT_MULTS = 6;

  localparam int MAX_CASES = 128;

  // Generate clocks and resets
  logic clk = 1'b0;
  logic bf_clk = 1'b0;
  logic bf_run = 1'b1;
  logic rst_n = 1'b0;
  logic bf_rst_n = 1'b0;

  always #3676 clk = !clk;
  always #4000 if (bf_run) bf_clk = !bf_clk;

  logic core_rst_n;
  logic bf_domain_rst_n;
  logic core_rst_bf_n;

  reset_sync u_rst_core (.clk(clk), .rst_in_n(rst_n), .test_mode(1'b0), .rst_out_n(core_rst_n));
  reset_sync u_rst_bf (.clk(bf_clk), .rst_in_n(bf_rst_n), .test_mode(1'b0), .rst_out_n(bf_domain_rst_n));
  reset_sync u_rst_core_bf (.clk(bf_clk), .rst_in_n(rst_n), .test_mode(1'b0), .rst_out_n(core_rst_bf_n));

  // Connect the units
  logic                    jac_done = 1'b0;
  logic [1:0]              jac_chan = 2'd0;
  logic [7:0]              jac_exp = 8'd0;
  logic                    jac_busy = 1'b0;
  logic                    eig_rd_en;
  logic                    eig_rd_v;
  logic [7:0]              eig_rd_addr;
  logic [31:0]             eig_rd_data;
  logic [127:0]            cfg_threshold = '1;
  logic [7:0]              cfg_nulls = '0;
  logic                    proj_mul_valid;
  logic [ROT_MULTS*16-1:0] proj_mul_a;
  logic [ROT_MULTS*16-1:0] proj_mul_b;
  logic                    wproj_mul_valid;
  logic [ROT_MULTS*16-1:0] wproj_mul_a;
  logic [ROT_MULTS*16-1:0] wproj_mul_b;
  logic [ROT_MULTS*32-1:0] mul_prod;
  logic                    p_rd_en;
  logic [7:0]              p_rd_addr0;
  logic [7:0]              p_rd_addr1;
  logic [63:0]             p_rd_data0;
  logic [63:0]             p_rd_data1;
  logic                    proj_done;
  logic [1:0]              proj_chan;
  logic [1:0]              proj_nulls_used;
  logic [7:0]              proj_exp;
  logic                    proj_busy;
  logic                    bank_done = 1'b0;
  logic                    bank_skip = 1'b0;
  logic [1:0]              bank_chan = 2'd0;
  logic [15:0]             bank_snapshots = 16'd0;
  logic                    bank_empty = 1'b0;
  logic                    bank_cut = 1'b0;
  logic                    win_we = 1'b0;
  logic [7:0]              win_addr = 8'd0;
  logic [31:0]             win_data = 32'd0;
  logic                    win_done = 1'b0;
  logic                    eng_free;
  logic [3:0]              pub_valid;
  logic [3:0]              pub_sel;
  logic [3:0]              ack_sel;
  logic                    bf_ram_men;
  logic                    bf_ram_sel;
  logic [7:0]              bf_ram_addr;
  logic [31:0]             bf_ram_dout0;
  logic [31:0]             bf_ram_dout1;
  logic                    st_valid;
  logic [15:0]             st_word0;
  logic [15:0]             st_word1;
  logic [15:0]             st_word2;
  logic [15:0]             dropped_updates;
  logic [15:0]             weights_written;
  logic                    bf_rd_en;
  logic [7:0]              bf_rd_addr;
  logic [31:0]             bf_rd_data;

  projector #(.ROT_MULTS(ROT_MULTS)) u_proj (
    .clk(clk), .rst_n(core_rst_n), .scan_en(1'b0),
    .jac_done(jac_done), .jac_chan(jac_chan), .jac_exp(jac_exp), .jac_busy(jac_busy),
    .eig_rd_en(eig_rd_en), .eig_rd_v(eig_rd_v), .eig_rd_addr(eig_rd_addr), .eig_rd_data(eig_rd_data),
    .cfg_threshold(cfg_threshold), .cfg_nulls(cfg_nulls),
    .mul_valid(proj_mul_valid), .mul_a(proj_mul_a), .mul_b(proj_mul_b), .mul_prod(mul_prod),
    .p_rd_en(p_rd_en), .p_rd_addr0(p_rd_addr0), .p_rd_addr1(p_rd_addr1),
    .p_rd_data0(p_rd_data0), .p_rd_data1(p_rd_data1),
    .proj_done(proj_done), .proj_chan(proj_chan), .proj_nulls_used(proj_nulls_used),
    .proj_exp(proj_exp), .proj_busy(proj_busy)
  );

  weight_proj #(.ROT_MULTS(ROT_MULTS)) u_wproj (
    .clk(clk), .rst_n(core_rst_n), .scan_en(1'b0), .bf_clk(bf_clk),
    .proj_done(proj_done), .proj_chan(proj_chan), .proj_nulls_used(proj_nulls_used),
    .proj_exp(proj_exp), .proj_busy(proj_busy),
    .p_rd_en(p_rd_en), .p_rd_addr0(p_rd_addr0), .p_rd_addr1(p_rd_addr1),
    .p_rd_data0(p_rd_data0), .p_rd_data1(p_rd_data1),
    .mul_valid(wproj_mul_valid), .mul_a(wproj_mul_a), .mul_b(wproj_mul_b), .mul_prod(mul_prod),
    .bank_done(bank_done), .bank_skip(bank_skip), .bank_chan(bank_chan), .bank_snapshots(bank_snapshots),
    .bank_empty(bank_empty), .bank_cut(bank_cut),
    .win_we(win_we), .win_addr(win_addr), .win_data(win_data), .win_done(win_done),
    .eng_free(eng_free),
    .pub_valid(pub_valid), .pub_sel(pub_sel), .ack_sel(ack_sel),
    .bf_ram_men(bf_ram_men), .bf_ram_sel(bf_ram_sel), .bf_ram_addr(bf_ram_addr),
    .bf_ram_dout0(bf_ram_dout0), .bf_ram_dout1(bf_ram_dout1),
    .st_valid(st_valid), .st_word0(st_word0), .st_word1(st_word1), .st_word2(st_word2),
    .dropped_updates(dropped_updates), .weights_written(weights_written)
  );

  bf_port u_bfport (
    .bf_clk(bf_clk), .bf_rst_n(bf_domain_rst_n), .core_rst_bf_n(core_rst_bf_n),
    .bf_rd_en(bf_rd_en), .bf_rd_addr(bf_rd_addr), .bf_rd_data(bf_rd_data),
    .pub_valid(pub_valid), .pub_sel(pub_sel), .ack_sel(ack_sel),
    .bf_ram_men(bf_ram_men), .bf_ram_sel(bf_ram_sel), .bf_ram_addr(bf_ram_addr),
    .bf_ram_dout0(bf_ram_dout0), .bf_ram_dout1(bf_ram_dout1)
  );

  // Load the case data
  logic [67:0] params [MAX_CASES];
  logic [31:0] amem [MAX_CASES*256];
  logic [31:0] vmem [MAX_CASES*256];
  logic [31:0] wmem [MAX_CASES*64];
  logic [31:0] exp_p [MAX_CASES*256];
  logic [31:0] exp_out [MAX_CASES*64];
  logic [15:0] exp_sel [MAX_CASES];

  int errors = 0;
  int current = 0;

  function automatic logic [1:0] case_chan(int index);
    return params[index][59:58];
  endfunction

  // Serve the eigen read port, with data only in the cycle it is due
  logic        eig_pipe1_valid = 1'b0;
  logic        eig_pipe2_valid = 1'b0;
  logic [31:0] eig_pipe1_data;
  logic [31:0] eig_pipe2_data;

  always @(posedge clk) begin
    eig_pipe1_valid <= eig_rd_en;
    eig_pipe1_data  <= eig_rd_v ? vmem[current*256 + eig_rd_addr] : amem[current*256 + eig_rd_addr];
    eig_pipe2_valid <= eig_pipe1_valid;
    eig_pipe2_data  <= eig_pipe1_data;
  end

  assign eig_rd_data = eig_pipe2_valid ? eig_pipe2_data : 32'hxxxxxxxx;

  // Serve the multiplier port, with unknown products unless requested
  logic                    mul_valid;
  logic [ROT_MULTS*16-1:0] mul_a;
  logic [ROT_MULTS*16-1:0] mul_b;
  logic [ROT_MULTS*32-1:0] mul_stage1;
  logic [ROT_MULTS*32-1:0] mul_stage2;
  logic [ROT_MULTS*32-1:0] mul_stage3;

  assign mul_valid = proj_mul_valid | wproj_mul_valid;
  assign mul_a     = proj_mul_a | wproj_mul_a;
  assign mul_b     = proj_mul_b | wproj_mul_b;
  assign mul_prod  = mul_stage3;

  function automatic logic [31:0] multiply(logic signed [15:0] a, logic signed [15:0] b);
    logic signed [31:0] product;
    product = a * b;
    return product;
  endfunction

  always @(posedge clk) begin
    for (int l = 0; l < ROT_MULTS; l++) begin
      mul_stage1[32*l +: 32] <= mul_valid ? multiply(mul_a[16*l +: 16], mul_b[16*l +: 16]) : 32'hxxxxxxxx;
    end
    mul_stage2 <= mul_stage1;
    mul_stage3 <= mul_stage2;
  end

  // Check the port rules
  always @(posedge clk) begin
    if (core_rst_n) begin
      if ((eig_rd_en || mul_valid) && jac_busy) begin
        $display("FAIL eigen read or multiplier used while jac_busy");
        errors++;
      end
      if (proj_mul_valid && wproj_mul_valid) begin
        $display("FAIL both units on the multiplier port");
        errors++;
      end
      if (!proj_mul_valid && proj_mul_a != '0) begin
        $display("FAIL projector operands not zero while idle");
        errors++;
      end
      if (!wproj_mul_valid && wproj_mul_a != '0) begin
        $display("FAIL weight projection operands not zero while idle");
        errors++;
      end
      if (jac_done && (u_proj.state != 2'd0 || u_wproj.state != 3'd0)) begin
        $display("FAIL jac_done while the projection unit is busy");
        errors++;
      end
    end
  end

  // Log status messages
  logic [47:0] status_log [256];
  int          status_count = 0;

  always @(posedge clk) begin
    if (st_valid) begin
      status_log[status_count] <= {st_word0, st_word1, st_word2};
      status_count <= status_count + 1;
    end
  end

  // Drive beamformer reads
  logic       task_en = 1'b0;
  logic [7:0] task_addr = 8'd0;
  logic       loop_on = 1'b0;
  logic [1:0] loop_chan = 2'd0;
  logic [5:0] loop_word = 6'd0;

  assign bf_rd_en   = loop_on ? 1'b1 : task_en;
  assign bf_rd_addr = loop_on ? {loop_chan, loop_word} : task_addr;

  always @(posedge bf_clk) begin
    if (loop_on) begin
      loop_word <= loop_word + 6'd1;
    end
  end

  // Track reads to their data
  logic [3:0] read_valid = 4'd0;
  logic [7:0] read_addr [4];
  logic [31:0] bf_seen [256];
  logic [255:0] bf_seen_valid = '0;

  always @(posedge bf_clk) begin
    read_valid <= {read_valid[2:0], bf_rd_en && bf_domain_rst_n};
    read_addr[0] <= bf_rd_addr;
    read_addr[1] <= read_addr[0];
    read_addr[2] <= read_addr[1];
    read_addr[3] <= read_addr[2];
  end

  // Check each pass
  int          pass_word = -1;
  logic [31:0] pass_data [64];
  int          pass_count = 0;
  int          pass_zero = 0;
  int          pass_lowest = 0;
  int          pass_prev = -1;
  int          pass_prev_limit = 0;
  int          pass_last = 0;
  logic        pass_check = 1'b0;

  task automatic check_pass();
    int matched;
    matched = -1;
    for (int u = pass_lowest; u <= pass_last && matched < 0; u++) begin
      int same;
      same = 1;
      for (int w = 0; w < 64; w++) begin
        if (pass_data[w] !== exp_out[u*64 + w]) begin
          same = 0;
        end
      end
      if (same) begin
        matched = u;
      end
    end
    if (matched < 0) begin
      int old;
      old = 1;
      for (int w = 0; w < 64; w++) begin
        if (pass_data[w] !== ((pass_prev < 0) ? 32'd0 : exp_out[pass_prev*64 + w])) begin
          old = 0;
        end
      end
      if (old && pass_lowest == pass_prev_limit) begin
        pass_zero++;
      end else begin
        $display("FAIL pass %0d matches no single update from %0d to %0d", pass_count, pass_lowest, pass_last);
        errors++;
      end
    end else begin
      pass_lowest = matched;
    end
    pass_count++;
  endtask

  always @(posedge bf_clk) begin
    #1;
    if (read_valid[3]) begin
      bf_seen[read_addr[3]] = bf_rd_data;
      bf_seen_valid[read_addr[3]] = 1'b1;
      if (pass_check && read_addr[3][7:6] == loop_chan) begin
        if (read_addr[3][5:0] == 6'd0) begin
          pass_word = 0;
        end
        if (pass_word >= 0) begin
          pass_data[pass_word] = bf_rd_data;
          pass_word++;
          if (pass_word == 64) begin
            check_pass();
            pass_word = -1;
          end
        end
      end
    end
  end

  // Record flip offsets
  int   offset_hits [64];
  int   flip_offset = 0;
  int   flip_count = 0;
  logic [3:0] pending_seen = 4'd0;

  initial begin
    for (int w = 0; w < 64; w++) begin
      offset_hits[w] = 0;
    end
  end

  always @(posedge bf_clk) begin
    #1;
    if (pass_check && u_bfport.pending_sel[loop_chan] != pending_seen[loop_chan]) begin
      offset_hits[u_bfport.read_addr[5:0]]++;
      flip_offset = u_bfport.read_addr[5:0];
      flip_count++;
    end
    pending_seen = u_bfport.pending_sel;
  end

  // Drive the core side
  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic bf_cycles(int count);
    repeat (count) @(posedge bf_clk);
  endtask

  task automatic write_beam(int index, int chan, int beam);
    for (int e = 0; e < 16; e++) begin
      @(posedge clk);
      win_we   <= 1'b1;
      win_addr <= 8'(chan * 64 + beam * 16 + e);
      win_data <= wmem[index*64 + beam*16 + e];
      win_done <= (e == 15);
      @(posedge clk);
      win_we   <= 1'b0;
      win_done <= 1'b0;
    end
  endtask

  task automatic write_weights(int index);
    for (int b = 0; b < 4; b++) begin
      if (params[index][60 + b]) begin
        write_beam(index, case_chan(index), b);
      end
    end
  endtask

  task automatic core_reset();
    @(posedge clk);
    rst_n <= 1'b0;
    core_cycles(8);
    rst_n <= 1'b1;
    wait (core_rst_n);
  endtask

  // Run one update
  int cycles_select;
  int cycles_form;
  int cycles_weights;

  task automatic start_update(int index);
    int chan;
    chan = case_chan(index);
    current = index;
    @(posedge clk);
    bank_done      <= 1'b1;
    bank_chan      <= 2'(chan);
    bank_snapshots <= params[index][47:32];
    @(posedge clk);
    bank_done <= 1'b0;
    cfg_threshold[32*chan +: 32] <= params[index][31:0];
    cfg_nulls[2*chan +: 2]       <= params[index][57:56];
    @(posedge clk);
    jac_done <= 1'b1;
    jac_chan <= 2'(chan);
    jac_exp  <= params[index][55:48];
    @(posedge clk);
    jac_done <= 1'b0;
  endtask

  task automatic finish_update();
    int count;
    count = 0;
    cycles_select = 0;
    cycles_form = 0;
    while (!eng_free || count < 2) begin
      @(posedge clk);
      count++;
      if (u_proj.state == 2'd2 && cycles_select == 0) begin
        cycles_select = count;
      end
      if (proj_done) begin
        cycles_form = count - cycles_select;
      end
    end
    cycles_weights = count - cycles_select - cycles_form;
    core_cycles(4);
  endtask

  task automatic run_update(int index);
    start_update(index);
    finish_update();
  endtask

  // Compare with the model
  task automatic check_selection(int index);
    logic [15:0] expected;
    expected = exp_sel[index];
    if (u_proj.nulls_used != expected[13:12]) begin
      $display("FAIL case %0d nulls used %0d, expected %0d", index, u_proj.nulls_used, expected[13:12]);
      errors++;
    end
    for (int m = 0; m < 3; m++) begin
      if (m < expected[13:12] && u_proj.selected[m] != expected[11 - 4*m -: 4]) begin
        $display("FAIL case %0d selection %0d is %0d, expected %0d", index, m, u_proj.selected[m],
                 expected[11 - 4*m -: 4]);
        errors++;
      end
    end
  endtask

  task automatic check_projector(int index);
    int chan;
    int bad;
    chan = case_chan(index);
    bad = 0;
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        logic [63:0] word;
        logic [31:0] entry;
        int address;
        address = chan * 64 + j * 4 + i / 4;
        if (i % 4 < 2) begin
          word = u_proj.u_ram_p0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
        end else begin
          word = u_proj.u_ram_p1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
        end
        entry = (i % 2) ? word[63:32] : word[31:0];
        if (entry !== exp_p[index*256 + i*16 + j]) begin
          if (bad < 4) begin
            $display("FAIL case %0d P(%0d,%0d) = %08h, expected %08h", index, i, j, entry,
                     exp_p[index*256 + i*16 + j]);
          end
          bad++;
        end
      end
    end
    errors += bad;
  endtask

  task automatic read_pass(int chan);
    for (int w = 0; w < 64; w++) begin
      @(posedge bf_clk);
      task_en   <= 1'b1;
      task_addr <= 8'(chan * 64 + w);
    end
    @(posedge bf_clk);
    task_en <= 1'b0;
    bf_cycles(5);
  endtask

  task automatic check_read(int chan, int index, string what);
    int bad;
    bad = 0;
    for (int w = 0; w < 64; w++) begin
      logic [31:0] expected;
      expected = (index < 0) ? 32'd0 : exp_out[index*64 + w];
      if (bf_seen[chan*64 + w] !== expected) begin
        if (bad < 4) begin
          $display("FAIL %s case %0d word %0d = %08h, expected %08h", what, index, w, bf_seen[chan*64 + w], expected);
        end
        bad++;
      end
    end
    errors += bad;
  endtask

  task automatic check_status(int index, int slot, logic [7:0] flags);
    logic [47:0] expected;
    expected = {4'h8, case_chan(index), u_proj.nulls_used, flags, params[index][47:32], 8'h00, params[index][55:48]};
    if (slot >= status_count) begin
      $display("FAIL case %0d no status message", index);
      errors++;
    end else if (status_log[slot] !== expected) begin
      $display("FAIL case %0d status %012h, expected %012h", index, status_log[slot], expected);
      errors++;
    end
  endtask

  task automatic settle_publish();
    core_cycles(2);
    bf_cycles(6);
  endtask

  // Run the phases
  int n_model;
  int n_drop;
  int n_sweep;
  int n_overlap;
  int n_skip;
  int n_reset;
  string folder;
  int next_case;
  int sweep_delay = 0;
  int last_published [4];
  int max_select [4];
  int max_form [4];
  int max_weights [4];

  initial begin
    if (!$value$plusargs("DIR=%s", folder)) begin
      $display("FAIL no case folder given");
      $finish;
    end
    void'($value$plusargs("N_MODEL=%d", n_model));
    void'($value$plusargs("N_DROP=%d", n_drop));
    void'($value$plusargs("N_SWEEP=%d", n_sweep));
    void'($value$plusargs("N_OVERLAP=%d", n_overlap));
    void'($value$plusargs("N_SKIP=%d", n_skip));
    void'($value$plusargs("N_RESET=%d", n_reset));
    $readmemh({folder, "/params.hex"}, params);
    $readmemh({folder, "/amem.hex"}, amem);
    $readmemh({folder, "/vmem.hex"}, vmem);
    $readmemh({folder, "/wmem.hex"}, wmem);
    $readmemh({folder, "/exp_p.hex"}, exp_p);
    $readmemh({folder, "/exp_out.hex"}, exp_out);
    $readmemh({folder, "/exp_sel.hex"}, exp_sel);
    for (int c = 0; c < 4; c++) begin
      last_published[c] = -1;
      max_select[c] = 0;
      max_form[c] = 0;
      max_weights[c] = 0;
    end

    // Release both resets
    core_cycles(4);
    rst_n    <= 1'b1;
    bf_rst_n <= 1'b1;
    wait (core_rst_n && bf_domain_rst_n);
    next_case = 0;

    // Run the model cases
    $display("PHASE model cases %0d", n_model);
    for (int k = 0; k < n_model; k++) begin
      int index;
      int chan;
      int slot;
      index = next_case++;
      chan = case_chan(index);
      if (params[index][64]) begin
        core_reset();
        for (int c = 0; c < 4; c++) begin
          last_published[c] = -1;
        end
        settle_publish();
      end
      write_weights(index);
      slot = status_count;
      run_update(index);
      check_selection(index);
      check_projector(index);
      check_status(index, slot, {4'd0, params[index][63:60] != 4'hF, 1'b0, 1'b0, 1'b1});
      settle_publish();
      read_pass(chan);
      check_read(chan, index, "model");
      last_published[chan] = index;
      if (cycles_select + cycles_form + cycles_weights >
          max_select[u_proj.nulls_used] + max_form[u_proj.nulls_used] + max_weights[u_proj.nulls_used]) begin
        max_select[u_proj.nulls_used] = cycles_select;
        max_form[u_proj.nulls_used] = cycles_form;
        max_weights[u_proj.nulls_used] = cycles_weights;
      end
      $display("PHASE model case %0d chan %0d nulls %0d cycles %0d + %0d + %0d errors %0d", index, chan,
               u_proj.nulls_used, cycles_select, cycles_form, cycles_weights, errors);
    end

    // Drop an update behind a stopped bf_clk
    if (n_drop == 3) begin
      int applied;
      int first;
      int second;
      int slot;
      int dropped_before;
      applied = next_case++;
      first = next_case++;
      second = next_case++;
      $display("PHASE drop with bf_clk stopped");
      write_weights(applied);
      run_update(applied);
      settle_publish();
      read_pass(case_chan(applied));
      check_read(case_chan(applied), applied, "before the stop");
      write_weights(first);
      @(posedge bf_clk);
      bf_run = 1'b0;
      slot = status_count;
      dropped_before = dropped_updates;
      run_update(first);
      check_status(first, slot, 8'h01);
      write_weights(second);
      slot = status_count;
      run_update(second);
      check_status(second, slot, 8'h02);
      if (dropped_updates != 16'(dropped_before + 1)) begin
        $display("FAIL dropped update not counted");
        errors++;
      end
      core_cycles(10);
      bf_run = 1'b1;
      settle_publish();
      read_pass(case_chan(first));
      check_read(case_chan(first), first, "drop");
      last_published[case_chan(first)] = first;
    end

    // Flip at every pass offset
    if (n_sweep > 0) begin
      $display("PHASE sweep %0d updates under continuous passes", n_sweep);
      loop_chan       = case_chan(next_case);
      pass_prev       = last_published[case_chan(next_case)];
      pass_prev_limit = next_case;
      pass_lowest     = next_case;
      @(posedge bf_clk);
      loop_on    <= 1'b1;
      pass_check = 1'b1;
      // Aim each flip at the lowest offset not yet seen, and learn the delay from the offset it hit
      for (int k = 0; k < n_sweep; k++) begin
        int index;
        int target;
        int flips;
        int error;
        index = next_case++;
        write_weights(index);
        pass_last = index;
        target = -1;
        for (int w = 63; w >= 0; w--) begin
          if (offset_hits[w] == 0) begin
            target = w;
          end
        end
        if (target < 0) begin
          target = k % 64;
        end
        flips = flip_count;
        wait (loop_word == 6'(target - sweep_delay));
        run_update(index);
        last_published[loop_chan] = index;
        bf_cycles(8);
        if (flip_count != flips) begin
          error = (flip_offset - target + 96) % 64 - 32;
          sweep_delay = sweep_delay + error;
        end
      end
      bf_cycles(140);
      @(posedge bf_clk);
      loop_on <= 1'b0;
      bf_cycles(6);
      pass_check = 1'b0;
      begin
        int missing;
        missing = 0;
        for (int w = 0; w < 64; w++) begin
          if (offset_hits[w] == 0) begin
            missing++;
          end
        end
        $display("PHASE sweep passes %0d, passes before the first update %0d, offsets without a flip %0d",
                 pass_count, pass_zero, missing);
        if (missing != 0) begin
          $display("FAIL %0d pass offsets never saw a flip", missing);
          errors++;
        end
        if (pass_lowest != pass_last) begin
          $display("FAIL last pass came from update %0d, expected %0d", pass_lowest, pass_last);
          errors++;
        end
      end
    end

    // Write weights during a projection
    if (n_overlap == 3) begin
      int own;
      int other;
      int again;
      int slot;
      own = next_case++;
      other = next_case++;
      again = next_case++;
      $display("PHASE overlap");
      write_weights(own);
      slot = status_count;
      start_update(own);
      wait (u_wproj.state == 3'd1);
      write_weights(other);
      finish_update();
      check_status(own, slot, 8'h01);
      check_projector(own);
      settle_publish();
      read_pass(case_chan(own));
      check_read(case_chan(own), own, "other channel written");
      slot = status_count;
      run_update(other);
      check_status(other, slot, 8'h01);
      settle_publish();
      read_pass(case_chan(other));
      check_read(case_chan(other), other, "weights written meanwhile");
      write_weights(again);
      slot = status_count;
      start_update(again);
      wait (u_wproj.state == 3'd1);
      core_cycles(ROT_MULTS * 7);
      write_weights(again);
      finish_update();
      check_status(again, slot, 8'h05);
      settle_publish();
      read_pass(case_chan(again));
      check_read(case_chan(again), again, "same weights rewritten");
      last_published[case_chan(own)] = again;
      last_published[case_chan(other)] = other;
    end

    // Report skipped integrations
    if (n_skip == 1) begin
      int index;
      int slot;
      index = next_case++;
      $display("PHASE skip");
      slot = status_count;
      @(posedge clk);
      bank_skip      <= 1'b1;
      bank_chan      <= 2'd2;
      bank_empty     <= 1'b1;
      bank_snapshots <= 16'd0;
      @(posedge clk);
      bank_skip  <= 1'b0;
      bank_empty <= 1'b0;
      core_cycles(4);
      if (status_count != slot + 1 || status_log[slot] !== {16'h8820, 16'h0000, 16'h0000}) begin
        $display("FAIL empty status %012h", status_log[slot]);
        errors++;
      end
      write_weights(index);
      slot = status_count;
      start_update(index);
      @(posedge clk);
      bank_skip      <= 1'b1;
      bank_chan      <= 2'(case_chan(index));
      bank_cut       <= 1'b1;
      bank_snapshots <= 16'd777;
      @(posedge clk);
      bank_skip <= 1'b0;
      bank_cut  <= 1'b0;
      finish_update();
      core_cycles(4);
      check_status(index, slot, 8'h01);
      if (status_count != slot + 2 ||
          status_log[slot + 1] !== {4'h8, case_chan(index), 10'h010, 16'd777, 16'h0000}) begin
        $display("FAIL cut status %012h after the update", status_log[slot + 1]);
        errors++;
      end
      settle_publish();
      read_pass(case_chan(index));
      check_read(case_chan(index), index, "skip");
      last_published[case_chan(index)] = index;
    end

    // Reset the beamformer domain alone
    if (n_reset == 1) begin
      int index;
      int chan;
      int bad;
      index = next_case++;
      chan = case_chan(index);
      $display("PHASE beamformer reset alone");
      loop_chan = 2'(chan);
      @(posedge bf_clk);
      loop_on <= 1'b1;
      bf_cycles(20);
      bf_rst_n <= 1'b0;
      bf_cycles(2);
      bad = 0;
      repeat (4) begin
        @(posedge bf_clk);
        #1;
        if (bf_rd_data !== 32'd0) begin
          bad++;
        end
      end
      loop_on   <= 1'b0;
      task_en   <= 1'b1;
      task_addr <= 8'(chan * 64 + 5);
      bf_rst_n  <= 1'b1;
      wait (bf_domain_rst_n);
      bf_cycles(1);
      bf_seen_valid = '0;
      @(posedge bf_clk);
      task_en <= 1'b0;
      bf_cycles(5);
      if (bf_seen[chan*64 + 5] !== 32'd0 || !bf_seen_valid[chan*64 + 5]) begin
        $display("FAIL word 5 before word 0 after a beamformer reset reads %08h", bf_seen[chan*64 + 5]);
        errors++;
      end
      if (bad != 0) begin
        $display("FAIL bf_rd_data not zero during the beamformer reset");
        errors++;
      end
      read_pass(chan);
      check_read(chan, last_published[chan], "after beamformer reset");

      // Reset the core alone
      $display("PHASE core reset alone");
      @(posedge bf_clk);
      loop_on <= 1'b1;
      bf_cycles(30);
      @(posedge clk);
      rst_n <= 1'b0;

      // Skip the data of reads sampled up to the first bf_clk edge after the fall, which may
      // still return the old word
      bf_cycles(4);
      bad = 0;
      repeat (12) begin
        @(posedge bf_clk);
        #1;
        if (bf_rd_data !== 32'd0) begin
          bad++;
        end
      end
      if (bad != 0) begin
        $display("FAIL channel not zero during a core reset");
        errors++;
      end
      @(posedge clk);
      rst_n <= 1'b1;
      wait (core_rst_n);
      for (int c = 0; c < 4; c++) begin
        last_published[c] = -1;
      end
      if (weights_written != 16'd0 || dropped_updates != 16'd0 || pub_valid != 4'd0) begin
        $display("FAIL core state not cleared by the core reset");
        errors++;
      end
      write_weights(index);
      @(posedge bf_clk);
      loop_on <= 1'b0;
      bf_cycles(6);
      read_pass(chan);
      check_read(chan, -1, "after core reset");

      // Publish the first update
      run_update(index);
      settle_publish();
      read_pass(chan);
      check_read(chan, index, "first update after core reset");
    end

    // Print the figures
    for (int n = 0; n < 4; n++) begin
      if (max_select[n] != 0) begin
        $display("FIGURE select_cycles_n%0d %0d", n, max_select[n]);
        $display("FIGURE projector_cycles_n%0d %0d", n, max_form[n]);
        $display("FIGURE weight_cycles_n%0d %0d", n, max_weights[n]);
      end
    end

    if (errors == 0) begin
      $display("PASS tb_projection ROT_MULTS=%0d", ROT_MULTS);
    end else begin
      $display("FAIL tb_projection ROT_MULTS=%0d errors %0d", ROT_MULTS, errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #2000000000;
    $display("FAIL timeout");
    $finish;
  end

endmodule
