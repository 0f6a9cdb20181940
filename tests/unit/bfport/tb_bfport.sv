// Beamformer read port testbench

`timescale 1ps/1ps

module tb_bfport;

  localparam int CLK_PERIOD = 7352;
  localparam int BF_PERIOD  = 8000;
  localparam int GROUP      = 80;
  localparam int SATURATED  = 1000;

  typedef enum int {
    MODE_IDLE,
    MODE_SETUP,
    MODE_PATTERN,
    MODE_PASS
  } read_mode_t;

  typedef enum int {
    RESTART_BEFORE,
    RESTART_DURING,
    RESTART_AFTER,
    RESTART_COUNT
  } restart_t;

  typedef enum int {
    PATTERN_WORD1,
    PATTERN_WORD0,
    PATTERN_WORD63,
    PATTERN_SEQUENTIAL,
    PATTERN_RANDOM_WORD,
    PATTERN_RANDOM_ANY,
    PATTERN_COUNT
  } pattern_t;

  // Set up the run
  int unsigned seed;
  int          trials;
  int          trial;
  int          failures;

  // Clock both domains
  // bf_grid keeps toggling while bf_clk is stopped, so the stop and the reset can be placed
  // against the bf_clk edge times.
  logic clk      = 1'b0;
  logic bf_grid  = 1'b0;
  logic bf_clk   = 1'b0;
  logic bf_run   = 1'b1;
  int   clk_phase;
  int   bf_phase;

  // Synchronize the resets
  logic rst_n    = 1'b0;
  logic bf_rst_n = 1'b0;
  logic core_rst_n;
  logic bf_domain_rst_n;
  logic core_rst_bf_n;

  reset_sync u_rst_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_rst_bf (
    .clk       (bf_clk),
    .rst_in_n  (bf_rst_n),
    .test_mode (1'b0),
    .rst_out_n (bf_domain_rst_n)
  );

  reset_sync u_rst_core_bf (
    .clk       (bf_clk),
    .rst_in_n  (rst_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_bf_n)
  );

  // Place the read port
  logic        bf_rd_en   = 1'b0;
  logic [7:0]  bf_rd_addr = 8'd0;
  logic [31:0] bf_rd_data;
  logic [3:0]  pub_valid;
  logic [3:0]  pub_sel;
  logic [3:0]  ack_sel;
  logic        pub_live;
  logic        clear_ack;
  logic        bf_ram_men;
  logic        bf_ram_sel;
  logic [7:0]  bf_ram_addr;
  logic [31:0] bf_ram_dout0;
  logic [31:0] bf_ram_dout1;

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

  // Place the output buffers
  logic        write_en     = 1'b0;
  logic        write_buffer = 1'b0;
  logic [7:0]  write_addr   = 8'd0;
  logic [31:0] write_data   = 32'd0;
  logic [31:0] out0_port_a_unused;
  logic [31:0] out1_port_a_unused;

  sram_2p_256x32 u_ram_out0 (
    .a_clk  (clk),
    .a_men  (write_en & !write_buffer),
    .a_wen  (write_en & !write_buffer),
    .a_ren  (1'b0),
    .a_addr (write_addr),
    .a_din  (write_data),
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
    .a_men  (write_en & write_buffer),
    .a_wen  (write_en & write_buffer),
    .a_ren  (1'b0),
    .a_addr (write_addr),
    .a_din  (write_data),
    .a_dout (out1_port_a_unused),
    .b_clk  (bf_clk),
    .b_men  (bf_ram_men & bf_ram_sel),
    .b_wen  (1'b0),
    .b_ren  (1'b1),
    .b_addr (bf_ram_addr),
    .b_din  (32'd0),
    .b_dout (bf_ram_dout1)
  );

  // Publish from the core
  logic       publish_first  = 1'b0;
  logic       publish_flip   = 1'b0;
  logic [1:0] publish_chan   = 2'd0;
  logic       publish_target = 1'b0;
  logic [3:0] ack_sync;

  sync_2ff #(
    .WIDTH (4)
  ) u_sync_ack (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (ack_sel),
    .q     (ack_sync)
  );

  // Wait for the read side to clear after a core reset
  logic clear_ack_sync;
  logic read_cleared;

  sync_2ff #(
    .WIDTH (1)
  ) u_sync_clear (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (clear_ack),
    .q     (clear_ack_sync)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pub_live <= 1'b0;
    end else if (clear_ack_sync) begin
      pub_live <= 1'b1;
    end
  end

  assign read_cleared = pub_live && !clear_ack_sync;

  // Hold the publish bits
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pub_valid <= 4'd0;
      pub_sel   <= 4'd0;
    end else if (publish_first) begin
      pub_valid[publish_chan] <= 1'b1;
    end else if (publish_flip) begin
      pub_sel[publish_chan] <= publish_target;
    end
  end

  // Report a failure
  task automatic fail(input string signal, input string text);
    failures++;
    $display("FAIL %0d ps: %s %s (trial %0d)", $time, signal, text, trial);
  endtask

  // Watch for changes between bf_clk edges
  // A change caused by an edge arrives later in the same time step, after the edge time has been
  // recorded. ack_sel is not watched because it reaches the core only through u_sync_ack.
  longint     last_bf_edge = -1;
  bit         monitor_armed;
  int         changes [string];
  int         armed_changes;

  always @(posedge bf_clk) last_bf_edge = $time;

  task automatic note_change(input string name);
    if (!changes.exists(name)) changes[name] = 0;
    changes[name]++;
    if (!monitor_armed) return;
    armed_changes++;
    if ($time != last_bf_edge) begin
      fail(name, $sformatf("changed %0d ps after the bf_clk edge at %0d ps", $time - last_bf_edge, last_bf_edge));
    end
  endtask

  // Register every watched signal and whether it is tied off
  bit tied_off [string];

  `define WATCH(signal, tied) \
    initial tied_off[`"signal`"] = tied; \
    always @(signal) note_change(`"signal`");

  `WATCH(u_ram_out0.u_macro.B_MEN, 0)
  `WATCH(u_ram_out0.u_macro.B_REN, 1)
  `WATCH(u_ram_out0.u_macro.B_WEN, 1)
  `WATCH(u_ram_out0.u_macro.B_ADDR, 0)
  `WATCH(u_ram_out0.u_macro.B_DIN, 1)
  `WATCH(u_ram_out1.u_macro.B_MEN, 0)
  `WATCH(u_ram_out1.u_macro.B_REN, 1)
  `WATCH(u_ram_out1.u_macro.B_WEN, 1)
  `WATCH(u_ram_out1.u_macro.B_ADDR, 0)
  `WATCH(u_ram_out1.u_macro.B_DIN, 1)
  `WATCH(u_bfport.bf_ram_men, 0)
  `WATCH(u_bfport.bf_ram_sel, 0)
  `WATCH(u_bfport.bf_ram_addr, 0)
  `WATCH(u_bfport.bf_rd_data, 0)
  `WATCH(u_bfport.read_en, 0)
  `WATCH(u_bfport.read_addr, 0)
  `WATCH(u_bfport.pending_valid, 0)
  `WATCH(u_bfport.pending_sel, 0)
  `WATCH(u_bfport.applied_valid, 0)
  `WATCH(u_bfport.applied_sel, 0)
  `WATCH(u_bfport.use_valid, 0)
  `WATCH(u_bfport.use_sel, 0)
  `WATCH(u_bfport.stage1_en, 0)
  `WATCH(u_bfport.stage2_en, 0)
  `WATCH(u_bfport.stage1_sel, 0)
  `WATCH(u_bfport.stage2_sel, 0)
  `WATCH(u_bfport.stage1_valid, 0)
  `WATCH(u_bfport.stage2_valid, 0)
  `WATCH(u_bfport.dout0_q, 0)
  `WATCH(u_bfport.dout1_q, 0)
  `WATCH(u_bfport.core_clear_n, 0)
  `WATCH(u_bfport.live_q, 0)
  `WATCH(u_bfport.clear, 0)
  `WATCH(u_bfport.clear_ack, 0)

  // Check the read side's answer to pub_live
  // The internal clear is read, because with a core that keeps to the handshake the publish
  // state is already 0 whenever the synchronized level is low, and the ports alone would not
  // show a clear that stops early.
  logic   live_model;
  logic   ack_expected;
  bit     ack_armed;
  longint ack_edge_time;
  int     live_low_edges;
  int     ack_edges;

  sync_2ff #(
    .WIDTH (1)
  ) u_sync_live_model (
    .clk   (bf_clk),
    .rst_n (1'b1),
    .d     (pub_live),
    .q     (live_model)
  );

  always @(posedge bf_clk) begin
    if (ack_armed && bf_domain_rst_n) begin
      if (clear_ack !== ack_expected) begin
        fail("clear_ack", $sformatf("= %b after the bf_clk edge at %0d ps, where the synchronized pub_live was %b",
                                    clear_ack, ack_edge_time, !ack_expected));
      end
      if (clear_ack === 1'b1) ack_edges++;
    end
    if (bf_domain_rst_n && live_model === 1'b0) begin
      live_low_edges++;
      if (u_bfport.clear !== 1'b1) begin
        fail("clear", "not acting at a bf_clk edge where the synchronized pub_live is low");
      end
    end
    ack_expected  = !live_model;
    ack_armed     = bf_domain_rst_n;
    ack_edge_time = $time;
  end

  // Check that port B never reads a buffer during its core write
  // A buffer counts as written from the clk edge before its first write to the edge after its
  // last, to keep a margin on both sides.
  logic [1:0] pin_a_write;
  logic [1:0] pin_b_read;
  bit         a_wrote [2];
  int         port_b_reads;
  int         port_b_beside;
  int         write_bursts;

  assign pin_a_write = {u_ram_out1.u_macro.A_MEN & u_ram_out1.u_macro.A_WEN,
                        u_ram_out0.u_macro.A_MEN & u_ram_out0.u_macro.A_WEN};
  assign pin_b_read  = {u_ram_out1.u_macro.B_MEN & u_ram_out1.u_macro.B_REN,
                        u_ram_out0.u_macro.B_MEN & u_ram_out0.u_macro.B_REN};

  task automatic note_a_edge(input int buffer);
    if (pin_a_write[buffer] && !a_wrote[buffer]) write_bursts++;
    a_wrote[buffer] = pin_a_write[buffer];
  endtask

  task automatic check_b_edge(input int buffer, input logic [7:0] addr);
    if (!pin_b_read[buffer]) return;
    port_b_reads++;
    if (a_wrote[buffer] || pin_a_write[buffer]) begin
      fail($sformatf("u_ram_out%0d.u_macro.B_MEN", buffer),
           $sformatf("port B read address 0x%02h of buffer %0d during a core write of that buffer", addr, buffer));
    end else if (a_wrote[1 - buffer] || pin_a_write[1 - buffer]) begin
      port_b_beside++;
    end
  endtask

  always @(posedge u_ram_out0.u_macro.A_CLK) note_a_edge(0);
  always @(posedge u_ram_out1.u_macro.A_CLK) note_a_edge(1);
  always @(posedge u_ram_out0.u_macro.B_CLK) check_b_edge(0, u_ram_out0.u_macro.B_ADDR);
  always @(posedge u_ram_out1.u_macro.B_CLK) check_b_edge(1, u_ram_out1.u_macro.B_ADDR);

  // Track the expected state of the read port
  logic [31:0] shadow [2][256];
  logic [31:0] shadow_fall [2][256];
  logic [1:0]  applied_model [4];
  logic [1:0]  pending_old [4];
  logic [1:0]  pending_new [4];
  int          publish_edges [4];
  bit          fall_seen;
  int          fall_edges;
  int          update_tag;

  task automatic clear_model();
    for (int chan = 0; chan < 4; chan++) begin
      applied_model[chan] = 2'b00;
      pending_old[chan]   = 2'b00;
      pending_new[chan]   = 2'b00;
      publish_edges[chan] = SATURATED;
    end
    fall_seen  = 1'b0;
    fall_edges = 0;
  endtask

  // Write and publish updates on clk
  // A first update is dropped unless the read side has cleared since the core reset, and a later
  // one unless the previous flip was acknowledged. A dropped update writes no buffer.
  bit         update_request;
  logic [1:0] update_chan;
  bit         update_first;
  bit         update_published;
  longint     update_due;
  int         first_drops;

  always begin
    logic [1:0] chan;
    logic       first;
    logic       buffer;
    logic       cleared;

    wait (update_request);
    chan = update_chan;
    @(posedge clk);
    update_due = $time;
    first   = !pub_valid[chan];
    buffer  = first ? pub_sel[chan] : !pub_sel[chan];
    cleared = read_cleared;
`ifdef IGNORE_HANDSHAKE
    cleared = 1'b1;
`endif
    update_first     = first;
    update_published = 1'b0;
    if (first && !cleared) begin
      first_drops++;
    end else if (!first && ack_sync[chan] != pub_sel[chan]) begin
      fail("ack_sel", $sformatf("did not acknowledge select %0d of channel %0d, update dropped", pub_sel[chan], chan));
    end else begin
      write_update(chan, first, buffer);
      update_published = 1'b1;
    end
    update_request = 1'b0;
  end

  // Write the channel's words into the free buffer
  task automatic write_update(input logic [1:0] chan, input logic first, input logic buffer);
    update_tag = update_tag % 255 + 1;
    for (int word = 0; word < 64; word++) begin
      write_en     <= 1'b1;
      write_buffer <= buffer;
      write_addr   <= {chan, 6'(word)};
      write_data   <= {8'(update_tag), 24'($urandom)};
      @(posedge clk);
      shadow[buffer][{chan, 6'(word)}] = write_data;
    end
    write_en <= 1'b0;

    // Publish one bit of the channel
    publish_first  <= first;
    publish_flip   <= !first;
    publish_chan   <= chan;
    publish_target <= buffer;
    @(posedge clk);
    publish_first <= 1'b0;
    publish_flip  <= 1'b0;
    pending_old[chan]   = pending_new[chan];
    pending_new[chan]   = {1'b1, buffer};
    publish_edges[chan] = 0;
  endtask

  // Drive the reads and check the data
  read_mode_t  read_mode = MODE_IDLE;
  pattern_t    pattern   = PATTERN_WORD1;
  logic [1:0]  trial_chan;
  bit          pass_request;
  bit          pass_active;
  bit          pass_recovery;
  bit          pass_gaps;
  int          pass_word;
  int          sequential_word;
  logic        drive_recovery = 1'b0;

  longint      bf_edges;
  bit          tracking;
  longint      track_from;
  logic [31:0] previous_data;
  int          recovered;

  bit          record_read     [8];
  logic [7:0]  record_addr     [8];
  longint      record_time     [8];
  bit          record_zero_ok  [8];
  bit          record_word_ok  [8];
  logic [31:0] record_word     [8];
  bit          record_recovery [8];
  bit          record_flight   [8];

  int          reads_checked;
  int          reads_word;
  int          reads_zero;
  int          reads_either;
  int          either_word;
  int          flight_reads;
  int          flight_words;

  // Pick the trial's next address
  function automatic logic [7:0] pattern_addr();
    logic [5:0] word;

    case (pattern)
      PATTERN_WORD1:       word = 6'd1;
      PATTERN_WORD0:       word = 6'd0;
      PATTERN_WORD63:      word = 6'd63;
      PATTERN_SEQUENTIAL:  word = 6'(sequential_word);
      PATTERN_RANDOM_WORD: word = 6'($urandom);
      default:             return 8'($urandom);
    endcase
    return {trial_chan, word};
  endfunction

  always @(posedge bf_clk) begin
    int          slot;
    logic [1:0]  chan;
    logic [31:0] word;
    logic [7:0]  next_addr;
    logic        next_en;
    logic        next_recovery;
    bit          ok;

    bf_edges++;

    // Check the data that the last edge delivered
    slot = int'((bf_edges - 4) % 8);
    if (tracking && bf_edges - 4 >= track_from) begin
      if (record_read[slot]) begin
        reads_checked++;
        ok = (record_zero_ok[slot] && bf_rd_data == 32'd0)
          || (record_word_ok[slot] && bf_rd_data == record_word[slot]);
        if (!ok) begin
          fail("bf_rd_data", $sformatf("= 0x%08h for the read of 0x%02h sampled at %0d ps, expected %s",
                                       bf_rd_data, record_addr[slot], record_time[slot],
                                       record_zero_ok[slot] && record_word_ok[slot]
                                         ? $sformatf("0 or 0x%08h", record_word[slot])
                                         : $sformatf("0x%08h", record_zero_ok[slot] ? 32'd0 : record_word[slot])));
        end
        if (record_zero_ok[slot] && record_word_ok[slot] && bf_rd_data != 32'd0) either_word++;
        if (record_flight[slot]) begin
          flight_reads++;
          if (ok && bf_rd_data != 32'd0) flight_words++;
        end
        if (record_recovery[slot] && ok && bf_rd_data != 32'd0) recovered++;
      end else if (bf_rd_data != previous_data) begin
        fail("bf_rd_data", $sformatf("changed from 0x%08h to 0x%08h with no read's data due",
                                     previous_data, bf_rd_data));
      end
    end
    previous_data = bf_rd_data;

    // Count the edges since each publish and since the core reset fell
    for (int index = 0; index < 4; index++) begin
      if (publish_edges[index] < SATURATED) publish_edges[index]++;
    end
    if (fall_seen) begin
      fall_edges++;
      if (fall_edges == 2) begin
        for (int index = 0; index < 4; index++) begin
          applied_model[index] = 2'b00;
          pending_old[index]   = 2'b00;
          pending_new[index]   = 2'b00;
          publish_edges[index] = SATURATED;
        end
      end
    end

    // Record the read sampled at this edge
    slot = int'(bf_edges % 8);
    record_read[slot] = tracking && bf_rd_en;
    if (record_read[slot]) begin
      chan = bf_rd_addr[7:6];
      if (bf_rd_addr[5:0] == 6'd0) begin
        if (publish_edges[chan] == 2) begin
          fail("bf_rd_addr", "word 0 read sampled two edges after a publish, where its outcome is open");
        end
        applied_model[chan] = publish_edges[chan] >= 3 ? pending_new[chan] : pending_old[chan];
      end
      if (fall_seen && fall_edges == 1) begin
        word = applied_model[chan][1] ? shadow_fall[applied_model[chan][0]][bf_rd_addr] : 32'd0;
      end else begin
        word = applied_model[chan][1] ? shadow[applied_model[chan][0]][bf_rd_addr] : 32'd0;
      end
      record_addr[slot]     = bf_rd_addr;
      record_time[slot]     = $time;
      record_word[slot]     = word;
      record_recovery[slot] = drive_recovery;
      record_flight[slot]   = 1'b0;
      if (fall_seen && fall_edges == 1) begin
        record_zero_ok[slot] = 1'b1;
        record_word_ok[slot] = 1'b1;
        reads_either++;
      end else begin
        record_zero_ok[slot] = word == 32'd0;
        record_word_ok[slot] = word != 32'd0;
        if (word == 32'd0) reads_zero++;
        else reads_word++;
      end
    end

    // Choose the next read
    next_en       = 1'b0;
    next_addr     = bf_rd_addr;
    next_recovery = 1'b0;
    if (pass_request) begin
      pass_request = 1'b0;
      pass_active  = 1'b1;
      pass_word    = 0;
      read_mode    = MODE_PASS;
    end
    case (read_mode)
      MODE_SETUP: begin
        next_en   = 1'($urandom);
        next_addr = 8'($urandom);
      end
      MODE_PATTERN: begin
        next_en   = 1'b1;
        next_addr = pattern_addr();
        sequential_word = (sequential_word + 1) % 64;
      end
      MODE_PASS: begin
        if (!pass_gaps || $urandom % 4 != 0) begin
          next_en       = 1'b1;
          next_addr     = {trial_chan, 6'(pass_word)};
          next_recovery = pass_recovery;
          pass_word++;
          if (pass_word == 64) begin
            read_mode   = MODE_PATTERN;
            pass_active = 1'b0;
          end
        end
      end
      default: begin
      end
    endcase

    // Move a word 0 read off the edge two after a publish. The synchronizer may or may not
    // have passed the publish by then in silicon, and the expected data must be exact.
    if (next_en && next_addr[5:0] == 6'd0 && publish_edges[next_addr[7:6]] == 1) begin
      next_addr[5:0] = 6'd1;
    end

    bf_rd_en       <= next_en;
    bf_rd_addr     <= next_addr;
    drive_recovery <= next_recovery;
  end

  // Wait for a number of bf_clk edges
  task automatic wait_bf_edges(input int count);
    repeat (count) @(posedge bf_clk);
  endtask

  // Read the channel from word 0 to word 63
  task automatic read_pass(input bit recovery);
    pass_recovery = recovery;
    pass_request  = 1'b1;
    wait (!pass_request && !pass_active);
    pass_recovery = 1'b0;
  endtask

  // Ask the core model for an update
  task automatic core_update(input logic [1:0] chan);
    update_chan    = chan;
    update_request = 1'b1;
    wait (!update_request);
  endtask

  // Wait out the read side's clear
  localparam longint CLEAR_BOUND = 8 * BF_PERIOD + 10 * CLK_PERIOD;

  task automatic wait_clear_bound(input longint from);
    if ($time < from + CLEAR_BOUND) #(from + CLEAR_BOUND - $time);
  endtask

  // Ask for an update that the core must publish
  task automatic publish_update(input logic [1:0] chan, input longint from);
    core_update(chan);
    if (update_first && !update_published) begin
      fail("clear_ack", $sformatf("not returned %0d ps after the core reset ended or bf_clk restarted, first update of channel %0d dropped",
                                  update_due - from, chan));
    end
  endtask

  // Publish an update and apply it
  task automatic publish_and_apply(input logic [1:0] chan, input longint from);
    publish_update(chan, from);
    wait (publish_edges[chan] >= 2);
    read_pass(1'b0);
  endtask

  // Read the channel back after the core reset
  task automatic read_back(input logic [1:0] chan, input longint from);
    publish_update(chan, from);
    wait (publish_edges[chan] >= 2);
    recovered = 0;
    read_pass(1'b1);
    wait_bf_edges(6);
    if (recovered != 64) begin
      fail("bf_rd_data", $sformatf("returned %0d of the 64 words of channel %0d after the core reset", recovered, chan));
    end
  endtask

  // Stop or start bf_clk in its low phase
  task automatic set_bf_run(input logic run);
    @(negedge bf_grid);
    #(BF_PERIOD / 4);
    bf_run = run;
  endtask

  // Start from both resets
  longint release_time;

  task automatic start_trial();
    monitor_armed   = 1'b0;
    tracking        = 1'b0;
    read_mode       = MODE_IDLE;
    sequential_word = 0;
    @(negedge clk);
    rst_n    = 1'b0;
    bf_rst_n = 1'b0;
    repeat (12) @(posedge clk);
    #(CLK_PERIOD / 3);
    rst_n    = 1'b1;
    bf_rst_n = 1'b1;
    clear_model();
    wait (core_rst_n && bf_domain_rst_n);
    release_time = $time;
    wait_bf_edges(6);
    track_from = bf_edges + 2;
    tracking   = 1'b1;
    read_mode  = MODE_SETUP;
    wait_clear_bound(release_time);
  endtask

  // Assert the core reset and note what it may cut
  task automatic assert_core_reset();
    shadow_fall   = shadow;
    monitor_armed = 1'b1;
    fall_seen     = 1'b1;
    fall_edges    = 0;
    rst_n         = 1'b0;
  endtask

  // Mark the reads whose data waits for bf_clk
  // They were sampled before rst_n falls, so each must return its word.
  task automatic mark_in_flight();
    int slot;

    for (longint edge_index = bf_edges - 2; edge_index <= bf_edges; edge_index++) begin
      slot = int'(edge_index % 8);
      if (record_read[slot]) begin
        record_flight[slot]  = 1'b1;
      end
    end
  endtask

  // Run one trial
  int stop_trials;

  task automatic run_trial(input bit named);
    bit      flip;
    bit      stop;
    int      offset;
    int      hold;
    int      lead;
    longint  fall_time;
    longint  clear_from;

    trial_chan = named ? 2'd0 : 2'($urandom);
    pattern    = named ? PATTERN_WORD1 : pattern_t'($urandom % PATTERN_COUNT);
    flip       = named ? 1'b0 : 1'($urandom);
    pass_gaps  = named ? 1'b0 : 1'($urandom);
    stop       = !named && trial % 8 == 5;
    offset     = named ? BF_PERIOD - 50 : 1 + int'($urandom % (BF_PERIOD - 1));
    hold       = int'($urandom_range(20 * CLK_PERIOD, 8 * CLK_PERIOD));
    lead       = int'($urandom_range(40, 4));
    start_trial();

    // Publish the first update, and a flip in some trials
    publish_and_apply(trial_chan, release_time);
    if (flip) begin
      repeat (4) @(posedge clk);
      publish_and_apply(trial_chan, release_time);
    end

    // Read the pattern, then assert the core reset
    wait_bf_edges(lead);
    if (stop) begin
      set_bf_run(1'b0);
      #(1 + int'($urandom % (2 * BF_PERIOD)));
      stop_trials++;
    end
    @(posedge bf_grid);
    #(offset);
    fall_time = $time;
    assert_core_reset();
    if (named) begin
      $display("bfport bench: trial %0d reads word 1 of channel 0 at every edge, rst_n falls at %0d ps, 50 ps before a bf_clk edge",
               trial, fall_time);
    end

    // Release it and restart bf_clk after the release
    #(hold);
    rst_n      = 1'b1;
    clear_from = $time;
    if (stop) begin
      repeat (int'($urandom_range(10, 1))) @(posedge clk);
      set_bf_run(1'b1);
      clear_from = $time;
    end

    // Publish the next update and read it back
    wait (core_rst_n);
    if ($time > clear_from) clear_from = $time;
    repeat (int'($urandom_range(60, 30))) @(posedge clk);
    wait_clear_bound(clear_from);
    read_back(trial_chan, clear_from);
    monitor_armed = 1'b0;
  endtask

  // Name a restart time
  function automatic string restart_name(input restart_t kind);
    case (kind)
      RESTART_BEFORE: return "before the write";
      RESTART_DURING: return "during the write";
      default:        return "after the write";
    endcase
  endfunction

  // Run one trial with bf_clk stopped across the core reset and the first update
  // The restart is placed against the clk edge at which the update is due, one clk period after
  // the request. Its 64 words would be written at the following 64 edges.
  int stall_trials;
  int stall_drops;
  int restarts [RESTART_COUNT];

  task automatic run_stall_trial();
    restart_t kind;
    restart_t seen;
    bit       named;
    int       hold;
    int       lead;
    int       settle;
    int       shift;
    int       lag;
    longint   stop_edge;
    longint   fall_time;
    longint   due;
    longint   target;
    longint   restart_edge;
    string    where;

    kind       = restart_t'(stall_trials % RESTART_COUNT);
    pattern    = (stall_trials / RESTART_COUNT) % 2 == 0 ? PATTERN_WORD63 : PATTERN_WORD0;
    named      = stall_trials < 2 * RESTART_COUNT;
    trial_chan = 2'($urandom);
    pass_gaps  = 1'($urandom);
    hold       = int'($urandom_range(20 * CLK_PERIOD, 8 * CLK_PERIOD));
    lead       = int'($urandom_range(40, 4));
    settle     = int'($urandom_range(12, 4));
    stall_trials++;
    start_trial();

    // Apply the first update in buffer 0
    publish_and_apply(trial_chan, release_time);

    // Stop bf_clk after edge k with the pattern's reads in flight
    wait_bf_edges(lead);
    set_bf_run(1'b0);
    stop_edge = bf_edges;
    stop_trials++;
    #(1 + int'($urandom % (2 * BF_PERIOD)));

    // Pulse the core reset while bf_clk is stopped
    fall_time = $time;
    mark_in_flight();
    assert_core_reset();
    #(hold);
    rst_n = 1'b1;
    wait (core_rst_n);
    @(posedge clk);

    // Ask for the first update and restart bf_clk around its write
    case (kind)
      RESTART_BEFORE: shift = int'($urandom % BF_PERIOD) - 3 * BF_PERIOD;
      RESTART_DURING: shift = int'($urandom % (62 * CLK_PERIOD));
      default:        shift = 66 * CLK_PERIOD + int'($urandom % (8 * BF_PERIOD));
    endcase
    lag    = (settle + 1) * CLK_PERIOD;
    due    = $time + longint'(lag);
    target = due + longint'(shift);
    fork
      begin
        repeat (settle) @(posedge clk);
        core_update(trial_chan);
      end
      begin
        #(target - $time);
        set_bf_run(1'b1);
        @(posedge bf_clk);
        restart_edge = $time;
      end
    join
    if (update_due != due) fail("clk", $sformatf("first update due at %0d ps, not at %0d ps", update_due, due));

    // Sort the restart against the write's edges
    if (restart_edge < due) seen = RESTART_BEFORE;
    else if (restart_edge <= due + 65 * CLK_PERIOD) seen = RESTART_DURING;
    else seen = RESTART_AFTER;
    restarts[seen]++;
    where = seen == RESTART_BEFORE ? $sformatf("%0d ps before", due - restart_edge)
          : $sformatf("%0d ps after", restart_edge - due);
    if (named) begin
      $display("bfport bench: trial %0d reads word %0d of channel %0d, stops bf_clk after edge %0d, pulses rst_n at %0d ps, restarts bf_clk %s the first update's due edge",
               trial, pattern == PATTERN_WORD0 ? 0 : 63, trial_chan, stop_edge, fall_time, where);
    end

    // Require the first update to be dropped
    if (update_published) begin
      fail("pub_valid", $sformatf("first update written and published, bf_clk restarting %s its due edge", where));
    end else begin
      stall_drops++;
    end

    // Publish a later update and read it back
    wait_clear_bound(restart_edge);
    read_back(trial_chan, restart_edge);
    monitor_armed = 1'b0;
  endtask

  // Run one trial that stops bf_clk while clear_ack still answers the last core reset
  // bf_clk stops after the edge at which the synchronized pub_live rises, so clear_ack is still
  // 1 and falls only at the next edge. A second core reset comes and goes while bf_clk is
  // stopped, and the core takes the stale clear_ack as the read side's answer to it. The first
  // update asked for while bf_clk is stopped must be dropped, since clear_ack cannot fall; one
  // asked for after the restart may be published or dropped, and the next update must be read
  // back whole. Every monitor of the other trials runs throughout.
  int stale_trials;
  int stale_takes;
  int stale_stopped_drops;
  int stale_after_published;

  task automatic run_stale_trial();
    bit     ask_stopped;
    int     offset;
    int     hold;
    int     lead;
    int     waited;
    longint restart_edge;

    ask_stopped = stale_trials % 2 == 0;
    stale_trials++;
    trial_chan  = 2'($urandom);
    pattern     = pattern_t'($urandom % PATTERN_COUNT);
    pass_gaps   = 1'($urandom);
    offset      = 1 + int'($urandom % (BF_PERIOD - 1));
    hold        = int'($urandom_range(20 * CLK_PERIOD, 8 * CLK_PERIOD));
    lead        = int'($urandom_range(40, 4));
    start_trial();

    // Apply the first update, read the pattern and assert the first core reset with bf_clk running
    publish_and_apply(trial_chan, release_time);
    wait_bf_edges(lead);
    @(posedge bf_grid);
    #(offset);
    assert_core_reset();
    #(hold);
    rst_n = 1'b1;

    // Stop bf_clk after the edge at which the read side's synchronized pub_live rises
    waited = 0;
    do begin
      @(posedge bf_clk);
      #1;
      waited++;
    end while (!(u_bfport.live_q === 1'b1 && clear_ack === 1'b1) && waited < 200);
    if (waited >= 200) begin
      fail("clear_ack", "the read side's synchronized pub_live did not rise within 200 bf_clk edges of the core reset");
      monitor_armed = 1'b0;
      return;
    end
    set_bf_run(1'b0);
    stop_trials++;
    if (clear_ack !== 1'b1) fail("clear_ack", "fell before bf_clk stopped");

    // Pulse the second core reset while bf_clk is stopped
    #(1 + int'($urandom % (2 * BF_PERIOD)));
    mark_in_flight();
    assert_core_reset();
    #(int'($urandom_range(20 * CLK_PERIOD, 8 * CLK_PERIOD)));
    rst_n = 1'b1;
    wait (core_rst_n);
    repeat (6) @(posedge clk);
    if (pub_live === 1'b1 && clear_ack === 1'b1) stale_takes++;
    else fail("pub_live", $sformatf("= %b with clear_ack %b after the second core reset, the stale acknowledgement was not taken",
                                    pub_live, clear_ack));

    // Ask for the first update while bf_clk is stopped, or after its restart
    if (ask_stopped) begin
      core_update(trial_chan);
      if (update_published) fail("pub_valid", "first update published while bf_clk was stopped with a stale clear_ack");
      else stale_stopped_drops++;
    end
    #(1 + int'($urandom % (4 * BF_PERIOD)));
    set_bf_run(1'b1);
    @(posedge bf_clk);
    restart_edge = $time;
    if (!ask_stopped) begin
      repeat (int'($urandom_range(24, 0))) @(posedge clk);
      core_update(trial_chan);
      if (update_published) begin
        stale_after_published++;
        wait (publish_edges[trial_chan] >= 2);
        recovered = 0;
        read_pass(1'b1);
        wait_bf_edges(6);
        if (recovered != 64) begin
          fail("bf_rd_data", $sformatf("returned %0d of the 64 words of channel %0d after the stale acknowledgement",
                                       recovered, trial_chan));
        end
        monitor_armed = 1'b0;
        return;
      end
    end

    // Publish the next update and read it back
    wait_clear_bound(restart_edge);
    read_back(trial_chan, restart_edge);
    monitor_armed = 1'b0;
  endtask

  // Run the bench
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trials=%d", trials)) trials = 960;
    void'($urandom(seed));

    // Keep the phase difference off a multiple of 8 ps, the step common to both periods, so that
    // no clk edge lands on a bf_clk edge
    clk_phase = 1 + int'($urandom % CLK_PERIOD);
    bf_phase  = 1 + int'($urandom % BF_PERIOD);
    if ((clk_phase - bf_phase) % 8 == 0) bf_phase++;
    $display("bfport bench: seed %0d, %0d trials, clk phase %0d ps, bf_clk phase %0d ps", seed, trials, clk_phase,
             bf_phase);
`ifdef IGNORE_HANDSHAKE
    $display("bfport bench: the core model ignores clear_ack and publishes a first update as soon as it is due");
`endif

    // Start the clocks and the time-out
    fork
      begin
        #(clk_phase);
        forever begin
          clk = 1'b1;
          #(CLK_PERIOD / 2);
          clk = 1'b0;
          #(CLK_PERIOD / 2);
        end
      end
      begin
        #(bf_phase);
        forever begin
          bf_grid = 1'b1;
          bf_clk  = bf_run;
          #(BF_PERIOD / 2);
          bf_grid = 1'b0;
          bf_clk  = 1'b0;
          #(BF_PERIOD / 2);
        end
      end
      begin
        #(longint'(trials) * 64'd20_000_000);
        fail("bf_clk", "bench timed out");
        $display("bfport bench: FAIL %0d", failures);
        $finish;
      end
    join_none

    // Run the trials, the named case first
    // Every fourth trial stops bf_clk across the first update after the core reset, and every
    // eighth stops it while clear_ack still answers the last core reset
    for (trial = 0; trial < trials; trial++) begin
      if (trial % 4 == 2) run_stall_trial();
      else if (trial % 8 == 7) run_stale_trial();
      else run_trial(trial == 0);
      if ((trial + 1) % GROUP == 0 || trial + 1 == trials) begin
        $display("bfport bench: trials %0d to %0d done, %0d with bf_clk stopped, %0d of them across the first update, %0d failures so far",
                 (trial / GROUP) * GROUP, trial, stop_trials, stall_trials, failures);
      end
    end

    // Require the monitor to have seen every watched signal that is not tied off
    foreach (tied_off[name]) begin
      if (!tied_off[name] && !(changes.exists(name) && changes[name] > 0)) fail(name, "never changed");
    end
    if (tied_off.num() != 34) fail("monitor", $sformatf("watches %0d signals instead of 34", tied_off.num()));
    if (armed_changes == 0) fail("monitor", "saw no change after a core reset");
    $display("bfport bench: %0d changes of the %0d watched signals after the core reset fell", armed_changes,
             tied_off.num());

    // Require the stopped-clock trials and the new checks to have seen their cases
    foreach (restarts[kind]) begin
      if (restarts[kind] == 0) fail("bf_clk", $sformatf("no trial restarted it %s", restart_name(restart_t'(kind))));
    end
    if (flight_reads == 0) fail("bf_rd_data", "no read was in flight while bf_clk was stopped");
    if (live_low_edges == 0 || ack_edges == 0) fail("clear_ack", "never checked while the synchronized pub_live was low");
    if (write_bursts == 0 || port_b_beside == 0) fail("B_MEN", "port B never read while the core wrote the other buffer");
    if (stale_trials == 0 || stale_takes != stale_trials || stale_stopped_drops == 0 || stale_after_published == 0) begin
      fail("clear_ack", $sformatf("stale acknowledgement trials: %0d run, %0d taken, %0d drops while stopped, %0d published after the restart",
                                  stale_trials, stale_takes, stale_stopped_drops, stale_after_published));
    end
    $display("bfport bench: %0d trials across the first update, bf_clk restarting %0d times %s, %0d %s and %0d %s; %0d first updates dropped",
             stall_trials, restarts[RESTART_BEFORE], restart_name(RESTART_BEFORE), restarts[RESTART_DURING],
             restart_name(RESTART_DURING), restarts[RESTART_AFTER], restart_name(RESTART_AFTER), stall_drops);
    $display("bfport bench: %0d reads in flight while bf_clk was stopped (%0d returned the word), %0d first updates dropped in all",
             flight_reads, flight_words, first_drops);
    $display("bfport bench: %0d port B reads, %0d of them during a core write of the other buffer, %0d core writes",
             port_b_reads, port_b_beside, write_bursts);
    $display("bfport bench: synchronized pub_live low at %0d bf_clk edges, clear_ack high after %0d", live_low_edges,
             ack_edges);
    $display("bfport bench: %0d trials stopped bf_clk with a stale clear_ack, taken by the core %0d times; %0d first updates asked for while stopped, all dropped; %0d asked for after the restart and published",
             stale_trials, stale_takes, stale_stopped_drops, stale_after_published);

    // Summarize
    $display("bfport bench: %0d reads checked, %0d of a word, %0d of 0, %0d at the first edge after the fall (%0d returned the word)",
             reads_checked, reads_word, reads_zero, reads_either, either_word);
    if (failures == 0) $display("bfport bench: PASS");
    else $display("bfport bench: FAIL %0d", failures);
    $finish;
  end

endmodule
