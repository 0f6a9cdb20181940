// Stream unit testbench

`timescale 1ns/1ps

module stream_tb;

  `include "counts.svh"

  localparam real PERIOD_NS = 7.352;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic core_rst_n;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Stimulus and expected results
  logic [23:0]  stim    [STIM_CYCLES];
  logic [71:0]  status  [STATUS_COUNT];
  logic [79:0]  events  [EVENT_COUNT];
  logic [31:0]  sums    [SUM_COUNT > 0 ? SUM_COUNT : 1];
  logic [43:0]  egress  [EGRESS_COUNT];
  logic [67:0]  weights [WEIGHT_COUNT > 0 ? WEIGHT_COUNT : 1];

  // Design under test
  logic         in_valid;
  logic         in_type;
  logic [1:0]   in_chan;
  logic         in_sov;
  logic [15:0]  in_data;

  logic         vec_done;
  logic [1:0]   vec_chan;
  logic         vec_buffer;
  logic         vec_stored;
  logic [511:0] vec_data;
  logic [1:0]   vec_release;
  logic         vec_drop;
  logic [1:0]   vec_drop_chan;
  logic [15:0]  cfg_length;
  logic [127:0] cfg_threshold;
  logic [7:0]   cfg_nulls;
  logic         win_we;
  logic [7:0]   win_addr;
  logic [31:0]  win_data;
  logic         win_done;
  logic         err_valid;
  logic [3:0]   err_code;
  logic [7:0]   err_arg;
  logic [1:0]   err_lost;
  logic         rd_valid;
  logic [7:0]   rd_addr;
  logic [15:0]  dropped_vectors;
  logic [15:0]  bad_packets;

  logic         bank_done;
  logic         bank_skip;
  logic [1:0]   bank_chan;
  logic         bank_sel;
  logic [31:0]  bank_mag_or;
  logic [15:0]  bank_snapshots;
  logic         bank_empty;
  logic         bank_cut;
  logic         ld_req;
  logic [1:0]   ld_chan;
  logic         ld_bank;
  logic [4:0]   ld_slot;
  logic         ld_valid;
  logic [4:0]   ld_slot_out;
  logic [255:0] ld_data;
  logic [15:0]  length;
  logic [63:0]  last_snapshots;

  logic         st_valid;
  logic [15:0]  st_word0;
  logic [15:0]  st_word1;
  logic [15:0]  st_word2;
  logic [511:0] regs;
  logic         out_valid;
  logic         out_last;
  logic [15:0]  out_data;
  logic [15:0]  egress_overflows;
  logic [63:0]  last_status;

  reset_sync u_rst (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  ingress u_ingress (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (1'b0),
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

  // Register file as the top assembles it, with the projection unit's fields at zero
  assign regs[16*8'h00 +: 16] = 16'h52F1;
  assign regs[16*8'h01 +: 16] = 16'd6;
  assign regs[16*8'h02 +: 16] = length;
  assign regs[16*8'h03 +: 16] = dropped_vectors;
  assign regs[16*8'h04 +: 16] = bad_packets;
  assign regs[16*8'h05 +: 16] = egress_overflows;
  assign regs[16*8'h06 +: 16] = 16'd0;
  assign regs[16*8'h07 +: 16] = 16'd0;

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

  // Bench state
  int cycle;
  int failures;
  int status_index;
  int event_index;
  int sum_base;
  int egress_index;
  int weight_index;
  int sums_checked;
  bit bad_loader;

  // Loader stand-in
  bit         loading;
  bit         load_queued;
  int         load_base;
  int         load_next;
  int         load_outstanding;
  int         load_received;
  logic [1:0] load_chan;
  logic       load_bank;
  int         queued_base;
  logic [1:0] queued_chan;
  logic       queued_bank;

  task automatic fail(input string text);
    failures++;
    if (failures <= 20) begin
      $display("stream bench: FAIL cycle %0d: %s", cycle, text);
    end
  endtask

  // Drive the word of the next cycle and the loader requests at the falling edge
  task automatic drive();
    logic [23:0] word;
    int next;
    next = cycle + 1;
    word = (next >= 0 && next < STIM_CYCLES) ? stim[next] : 24'd0;
    in_valid = word[20];
    in_type  = word[19];
    in_chan  = word[18:17];
    in_sov   = word[16];
    in_data  = word[15:0];

    st_valid = 1'b0;
    if (status_index < STATUS_COUNT && int'(status[status_index][71:48]) == cycle) begin
      st_valid = 1'b1;
      st_word0 = status[status_index][47:32];
      st_word1 = status[status_index][31:16];
      st_word2 = status[status_index][15:0];
      status_index++;
    end

    ld_req = 1'b0;
    if (bad_loader && next == BAD_LOADER_CYCLE) begin
      ld_req  = 1'b1;
      ld_chan = 2'd0;
      ld_bank = 1'b0;
      ld_slot = 5'd28;
    end else if (loading && load_next < 32 && load_outstanding < 2) begin
      ld_req  = 1'b1;
      ld_chan = load_chan;
      ld_bank = load_bank;
      ld_slot = 5'(load_next);
      load_next++;
      load_outstanding++;
    end
  endtask

  // Compare the outputs of the current cycle
  task automatic check();
    logic [79:0] expected;
    logic [1:0]  kind;

    if (bank_done || bank_skip) begin
      if (event_index >= EVENT_COUNT) begin
        fail("unexpected bank event");
      end else begin
        expected = events[event_index];
        kind = bank_done ? 2'd0 : (bank_empty ? 2'd1 : 2'd2);
        if (int'(expected[79:56]) != cycle || expected[55:54] != kind || expected[53:52] != bank_chan
            || expected[48] != bank_sel || expected[47:32] != bank_snapshots || expected[31:0] != bank_mag_or) begin
          fail($sformatf("bank event got kind %0d chan %0d bank %0d snapshots %0d mag_or %h, expected cycle %0d kind %0d chan %0d bank %0d snapshots %0d mag_or %h",
                         kind, bank_chan, bank_sel, bank_snapshots, bank_mag_or, expected[79:56], expected[55:54],
                         expected[53:52], expected[48], expected[47:32], expected[31:0]));
        end else begin
          $display("stream bench: cycle %0d event kind %0d chan %0d bank %0d snapshots %0d mag_or %h matches",
                   cycle, kind, bank_chan, bank_sel, bank_snapshots, bank_mag_or);
        end
        if (bank_done) begin
          if (loading) begin
            load_queued = 1'b1;
            queued_base = sum_base;
            queued_chan = bank_chan;
            queued_bank = bank_sel;
          end else begin
            loading          = 1'b1;
            load_base        = sum_base;
            load_chan        = bank_chan;
            load_bank        = bank_sel;
            load_next        = 0;
            load_outstanding = 0;
            load_received    = 0;
          end
          sum_base += 256;
        end
        event_index++;
      end
    end

    if (ld_valid) begin
      for (int word = 0; word < 8; word++) begin
        if (ld_data[32*word +: 32] != sums[load_base + 8*ld_slot_out + word]) begin
          fail($sformatf("chan %0d bank %0d slot %0d word %0d got %h expected %h", load_chan, load_bank,
                         ld_slot_out, word, ld_data[32*word +: 32], sums[load_base + 8*ld_slot_out + word]));
        end
      end
      if (int'(ld_slot_out) != load_received) begin
        fail($sformatf("loader slot %0d out of order, expected %0d", ld_slot_out, load_received));
      end
      load_outstanding--;
      load_received++;
      if (load_received == 32) begin
        sums_checked++;
        $display("stream bench: cycle %0d bank of chan %0d read back, 256 sums compared", cycle, load_chan);
        loading = 1'b0;
        if (load_queued) begin
          loading          = 1'b1;
          load_queued      = 1'b0;
          load_base        = queued_base;
          load_chan        = queued_chan;
          load_bank        = queued_bank;
          load_next        = 0;
          load_outstanding = 0;
          load_received    = 0;
        end
      end
    end

    if (out_valid) begin
      if (egress_index >= EGRESS_COUNT) begin
        fail($sformatf("unexpected egress word %h", out_data));
      end else if (int'(egress[egress_index][43:20]) != cycle || egress[egress_index][16] != out_last
                   || egress[egress_index][15:0] != out_data) begin
        fail($sformatf("egress got last %0d data %h, expected cycle %0d last %0d data %h", out_last, out_data,
                       egress[egress_index][43:20], egress[egress_index][16], egress[egress_index][15:0]));
        egress_index++;
      end else begin
        egress_index++;
      end
    end else if (out_last || out_data != 16'd0) begin
      fail("egress idle with nonzero last or data");
    end

    if (win_we) begin
      if (weight_index >= WEIGHT_COUNT) begin
        fail("unexpected weight write");
      end else if (int'(weights[weight_index][67:44]) != cycle || weights[weight_index][43:36] != win_addr
                   || weights[weight_index][35:4] != win_data || weights[weight_index][0] != win_done) begin
        fail($sformatf("weight write got addr %h data %h done %0d, expected cycle %0d addr %h data %h done %0d",
                       win_addr, win_data, win_done, weights[weight_index][67:44], weights[weight_index][43:36],
                       weights[weight_index][35:4], weights[weight_index][0]));
        weight_index++;
      end else begin
        weight_index++;
      end
    end else if (win_done) begin
      fail("win_done without win_we");
    end
  endtask

  initial begin
    string path;
    if (!$value$plusargs("cases=%s", path)) begin
      path = "build/unit_stream/cases";
    end
    bad_loader = $test$plusargs("bad_loader");
    $readmemh({path, "/stim.hex"}, stim);
    $readmemh({path, "/status.hex"}, status);
    $readmemh({path, "/events.hex"}, events);
    if (SUM_COUNT > 0) begin
      $readmemh({path, "/sums.hex"}, sums);
    end
    $readmemh({path, "/egress.hex"}, egress);
    if (WEIGHT_COUNT > 0) begin
      $readmemh({path, "/weights.hex"}, weights);
    end
    $display("stream bench: %0d cycles, %0d events, %0d egress words, %0d weight writes", STIM_CYCLES, EVENT_COUNT,
             EGRESS_COUNT, WEIGHT_COUNT);

    in_valid = 1'b0;
    in_type  = 1'b0;
    in_chan  = 2'd0;
    in_sov   = 1'b0;
    in_data  = 16'd0;
    st_valid = 1'b0;
    st_word0 = 16'd0;
    st_word1 = 16'd0;
    st_word2 = 16'd0;
    ld_req   = 1'b0;
    ld_chan  = 2'd0;
    ld_bank  = 1'b0;
    ld_slot  = 5'd0;

    // Hold reset for ten cycles and release it between edges
    repeat (10) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Cycle 0 is the third rising edge after release
    cycle = -3;
    forever begin
      @(posedge clk);
      cycle++;
      @(negedge clk);
      if (cycle >= 0) begin
        check();
      end
      if (cycle >= 0 && cycle % 100000 == 0) begin
        $display("stream bench: cycle %0d, %0d events, %0d egress words, %0d failures", cycle, event_index,
                 egress_index, failures);
      end
      if (cycle == STIM_CYCLES + 400) begin
        break;
      end
      drive();
    end

    if (event_index != EVENT_COUNT) begin
      fail($sformatf("saw %0d of %0d bank events", event_index, EVENT_COUNT));
    end
    if (egress_index != EGRESS_COUNT) begin
      fail($sformatf("saw %0d of %0d egress words", egress_index, EGRESS_COUNT));
    end
    if (weight_index != WEIGHT_COUNT) begin
      fail($sformatf("saw %0d of %0d weight writes", weight_index, WEIGHT_COUNT));
    end
    if (loading) begin
      fail("loader still reading at the end");
    end
    $display("stream bench: %0d banks compared, %0d events, %0d egress words, %0d weight writes", sums_checked,
             event_index, egress_index, weight_index);
    if (failures == 0) begin
      $display("stream bench: PASS");
    end else begin
      $display("stream bench: FAIL (%0d failures)", failures);
    end
    $finish;
  end

endmodule
