// Runs of the RFI weight engine testbench

  task automatic start_case_run(input bit random_start, input int core_cycles, input int bf_cycles);
    load_case("workload");
    power_up(random_start);
    release_both(core_cycles, bf_cycles);
  endtask

  task automatic wait_pending(input int chan);
    while (pending[chan].size() == 0)
      @(core_tick);
  endtask

  task automatic measure_delays_of(input int chan);
    wait_arrival(chan, arrival_count[chan] + 1);
    update_delay[chan] = arrival_time[last_arrived[chan]] - integs[ver_integ[last_arrived[chan]]].last_time;
    for (int c = 0; c < 4; c++)
      if (c != chan && update_delay[c] == 0.0)
        update_delay[c] = update_delay[chan];
  endtask

  task automatic measure_delays();
    for (int c = 0; c < 4; c++)
      measure_delays_of(c);
  endtask

  function automatic logic [31:0] scaled_threshold(input logic [31:0] value, input int factor);
    longint scaled;
    scaled = longint'(value) * factor;
    return scaled > 64'hFFFFFFFF ? 32'hFFFFFFFF : scaled[31:0];
  endfunction

  // Stop bf_clk inside a pass of a channel, let the core flip, and restart so that the flip lands after one word
  task automatic pause_for_flip(input int chan, input int offset);
    int v;
    int count;
    real due;
    wait_pending(chan);
    v = pending[chan][0];
    count = status_count[chan];
    due = integs[ver_integ[v]].last_time + update_delay[chan] - 400.0 * clk_period;
    while ($realtime < due && status_count[chan] == count)
      @(core_tick);
    if (status_count[chan] != count) begin
      fail($sformatf("ch%0d update was out before the pause for its flip", chan));
      return;
    end
    align_chan = chan;
    align_on = 1'b1;
    read_active = 1'b0;
    hold_chan = chan;
    hold_word = offset;
    while (!read_hold)
      @(bf_tick);
    repeat (6) @(posedge bf_clk);
    bf_running = 1'b0;
    ver_timed[v] = 1'b0;
    ver_due[v] = 0.0;
    while (status_count[chan] == count)
      @(core_tick);
    wait_cycles(20);
    if (offset < 62) begin
      strict_next[chan] = 1'b1;
      strict_reason[chan] = $sformatf("after a flip that landed after word %0d", offset);
    end
    bf_running = 1'b1;
    read_hold = 1'b0;
  endtask

  task automatic flip_at(input int chan, input int offset);
    int v;
    wait_pending(chan);
    v = pending[chan][0];
    pause_for_flip(chan, offset);
    while (!ver_seen[v] && pending[chan].size() > 0)
      @(core_tick);
    align_on = 1'b0;
    checks++;
    note($sformatf("ch%0d flip crossed with bf_clk stopped before word %0d, the pass stayed old and the next word 0 applied it",
                   chan, offset));
  endtask

  // Run the sustained workload of the generated case
  task automatic run_workload();
    int offsets [4];
    offsets = '{2, 16, 32, 63};
    watchdog_ns = 6800.0 * FRAME * clk_period;
    exact_status = 1'b1;
    interleave = 1'b1;
    start_case_run(1'b0, 16, 8);
    if (!case_loaded)
      return;

    // End a channel 3 vector in the last cycle before its first start, where it must be discarded
    stretch_frames[3].push_back(1535);
    send_case_config();
    wait_queue_empty();
    note("configuration sent, interleaved word by word with sample vectors");
    read_registers(8'h00, 8'h1F);
    send_read(8'h20);
    send_read(8'hFF);
    wait_reads_answered();
    note("register file after configuration compared");
    note("polling word 0 for the first update of each channel");
    measure_delays();
    for (int c = 0; c < 4; c++)
      wait_status(c, 1);
    $display("FIGURE update_cycles %0d", update_cycles_max);
    note("second updates with each flip landing inside a pass");
    for (int c = 0; c < 4; c++) begin
      flip_at(c, offsets[c]);
      wait_status(c, 2);
    end
    read_registers(8'h03, 8'h07);
    read_registers(8'h18, 8'h1F);
    wait_reads_answered();
  endtask

  // Stop bf_clk across two updates of channel 0
  // Run the element case, where one lane alone holds each update's leading magnitude bit
  task automatic run_element();
    watchdog_ns = 6800.0 * FRAME * clk_period;
    exact_status = 1'b1;
    load_case("element");
    if (!case_loaded)
      return;
    power_up(1'b0);
    release_both(16, 8);
    send_case_config();
    wait_queue_empty();
    note("element case configured, both updates of each channel compared with the model's data and status");
    for (int c = 0; c < 4; c++) begin
      wait_status(c, 2);
      wait_arrival(c, 2);
    end
  endtask

  task automatic run_bf_stop();
    int sweep;
    if (!$value$plusargs("sweep=%d", sweep))
      sweep = 12;
    watchdog_ns = 7400.0 * FRAME * clk_period;
    start_case_run(1'b0, 16, 8);
    if (!case_loaded)
      return;
    send_case_config();
    wait_arrival(0, 1);
    wait_cycles(2000);
    hold_chan = 0;
    hold_word = 20;
    while (!read_hold)
      @(bf_tick);
    repeat (6) @(posedge bf_clk);
    bf_running = 1'b0;
    for (int c = 0; c < 4; c++)
      foreach (pending[c][index]) begin
        ver_timed[pending[c][index]] = 1'b0;
        ver_due[pending[c][index]] = 0.0;
      end
    note("bf_clk stopped after word 19 of a channel 0 pass");
    while (integ_now[0] < 0 || integs[integ_now[0]].k < 2)
      @(core_tick);
    drop_next[0] = 1'b1;
    wait_status(0, 3);
    send_read(8'h06);
    send_read(8'h1C);
    wait_reads_answered();
    note("channel 0 second update published unseen, third dropped with its flip unacknowledged");
    bf_running = 1'b1;
    read_hold = 1'b0;
    note("bf_clk restarted, the held pass goes on from word 20");
    for (int c = 0; c < 4; c++)
      wait_arrival(c, c == 0 ? 2 : 1);
    wait_cycles(1000);
    for (int step = 0; step < sweep; step++) begin
      while (bf_count < bf_accept_edge + step)
        @(bf_tick);
      bf_reset(4);
    end
    note($sformatf("beamformer reset at each of the first %0d cycles after the previous release, with every select at 1", sweep));
    wait_arrival(1, 2);
    send_read(8'h06);
    wait_reads_answered();
  endtask

  // Reset each domain alone and both together, at minimum length and inside the crossings
  task automatic run_reset();
    int sweep;
    int offset;
    int v;
    int count;
    int recover;
    real due;
    if (!$value$plusargs("sweep=%d", sweep))
      sweep = 12;
    watchdog_ns = 5600.0 * FRAME * clk_period;
    offset = 1 + 2 * (seed % 4);
    load_case("workload");
    if (!case_loaded)
      return;
    power_up(1'b1);
    note("both resets together at minimum length, 8 clk and 4 bf_clk cycles");
    release_both(8, 4);
    read_registers(8'h00, 8'h1F);
    wait_reads_answered();
    note("register reset values compared");
    send_case_config();
    measure_delays_of(0);
    wait_cycles(3000);
    bf_reset(4);
    note("beamformer reset alone in mid-read, channel 0 must come back at its first word 0 read");
    wait_cycles(500);
    for (int step = 0; step < sweep; step++) begin
      while (bf_count < bf_accept_edge + step)
        @(bf_tick);
      bf_reset(4);
    end
    note($sformatf("beamformer reset at each of the first %0d cycles after the previous release", sweep));
    wait_pending(1);
    v = pending[1][0];
    count = status_count[1];
    due = integs[ver_integ[v]].last_time + update_delay[0] - 400.0 * clk_period;
    while ($realtime < due)
      @(core_tick);
    read_hold = 1'b1;
    repeat (6) @(posedge bf_clk);
    bf_running = 1'b0;
    ver_timed[v] = 1'b0;
    ver_due[v] = 0.0;
    wait_status(1, count + 1);
    wait_cycles(20);
    bf_running = 1'b1;
    read_hold = 1'b0;
    repeat (offset) @(posedge bf_clk);
    note($sformatf("core reset alone %0d bf_clk edges into the channel 1 publish crossing", offset));
    core_reset(8);
    read_registers(8'h00, 8'h1F);
    wait_reads_answered();
    send_case_config();
    if (!$value$plusargs("recover=%d", recover))
      recover = 1;
    if (recover)
      flip_at(0, 8 + 40 * (seed % 2));
    else
      wait_cycles(5000);
  endtask

  // Change the length from 2,048 to 4,096 and back
  task automatic run_length();
    watchdog_ns = 9000.0 * FRAME * clk_period;
    start_case_run(1'b0, 16, 8);
    if (!case_loaded)
      return;
    send_case_config();
    wait_frame(1000);
    send_length(4096);
    send_read(8'h02);
    wait_reads_answered();
    measure_delays_of(0);
    beam_source[0] = '{1, 2, 3, 0};
    send_case_weights(0);
    send_threshold(0, scaled_threshold(case_config[1], 2));
    send_read(8'h02);
    wait_reads_answered();
    note("channel 0 beams rotated and its threshold doubled for the 4,096 epoch");
    wait_frame(4000);
    send_length(2048);
    wait_arrival(0, 2);
    beam_source[0] = '{2, 3, 0, 1};
    send_case_weights(0);
    send_threshold(0, case_config[1]);
    send_read(8'h02);
    wait_reads_answered();
    wait_arrival(0, 3);
    for (int c = 1; c < 4; c++)
      wait_status(c, 2);
    send_read(8'h02);
    read_registers(8'h18, 8'h1B);
    wait_reads_answered();
  endtask

  // Integrate 65,532 snapshots of full-scale negative samples
  task automatic run_longest();
    int first_exponent;
    watchdog_ns = 68500.0 * FRAME * clk_period;
    power_up(1'b0);
    release_both(16, 8);
    source[0] = SRC_NEGATIVE;
    for (int e = 0; e < 16; e++) begin
      steer_re[0][e] = -128;
      steer_im[0][e] = -128;
    end
    steer_power[0] = 16.0 * 32768.0;
    for (int c = 1; c < 4; c++)
      source[c] = SRC_NONE;
    send_threshold(0, 32'd0);
    send_nulls(0, 1);
    send_full_scale_weights(0, 15);
    wait_frame(10);
    send_length(65532);
    wait_status(0, 1);
    first_exponent = status_exponent[0];
    wait_arrival(0, 1);
    note("length 65,532 in force, one full integration of -128-128j on every element");
    wait_status(0, 2);
    checks++;
    if (int'(last_snapshots[0]) != 65532)
      fail($sformatf("longest integration reported %0d snapshots", last_snapshots[0]));
    // The sums grow by 65,532 / 2,048, just under 2^5, so the exponent rises by 4 or 5
    if (status_exponent[0] - first_exponent < 4 || status_exponent[0] - first_exponent > 5)
      fail($sformatf("exponent %0d at 65,532 against %0d at 2,048", status_exponent[0], first_exponent));
    else
      note($sformatf("exponent %0d at 65,532 against %0d at 2,048, and a wrapped diagonal would have left nothing to null",
                     status_exponent[0], first_exponent));
    wait_arrival(0, 2);
  endtask

  // Set thresholds at a full-length eigenvalue, leave beams unwritten and write weights during a projection
  task automatic run_weights();
    logic [31:0] values [16];
    int version;
    real lambda;
    watchdog_ns = 5000.0 * FRAME * clk_period;
    power_up(1'b0);
    release_both(16, 8);
    for (int c = 0; c < 4; c++) begin
      source[c] = SRC_RANK1;
      lambda = 2048.0 * steer_power[c];
      send_threshold(c, 32'($rtoi(lambda * (c == 0 ? 1.0 + 1.0 / 64.0 : 1.0 - 1.0 / 64.0))));
      send_nulls(c, c == 1 ? 2 : 3);
    end
    send_full_scale_weights(0, 15);
    send_full_scale_weights(1, 15);
    send_full_scale_weights(2, 2);
    history_chan = 0;
    history_beam = 0;
    overlap_next[0] = 1'b1;
    send_read(8'h07);
    wait_reads_answered();
    for (int e = 0; e < 16; e++) begin
      weight_history[e].delete();
      weight_history[e].push_back(weights[0][0][e]);
    end
    note("thresholds 1/64 below the full-length eigenvalue on channels 1 to 3 and 1/64 above on channel 0");
    note("channel 1 full-scale weights, channel 2 beam 1 only, channel 3 no weights");
    wait_frame(2048);
    version = 0;
    while (status_count[0] < 1) begin
      version++;
      for (int e = 0; e < 16; e++)
        values[e] = pack_iq(((version * 97 + e * 13) % 8000 - 4000) * 8, ((version * 61 + e * 29) % 8000 - 4000) * 8);
      send_weights(0, 0, values);
      while (word_queue.size() > 40)
        @(core_tick);
    end
    wait_queue_empty();
    note($sformatf("%0d weight packets written to channel 0 beam 0 across its update", version));
    for (int c = 0; c < 4; c++) begin
      wait_arrival(c, 1);
      wait_status(c, 1);
    end
    flip_at(0, 1);
    send_read(8'h07);
    wait_reads_answered();
  endtask

  // Break the stream rules, overflow the egress and read every register
  task automatic run_stream();
    logic [31:0] values [16];
    int requests;
    int burst;
    if (!$value$plusargs("burst=%d", burst))
      burst = 34000;
    watchdog_ns = 2900.0 * FRAME * clk_period;
    start_case_run(1'b0, 16, 8);
    if (!case_loaded)
      return;
    source[1] = SRC_NONE;

    // Send bad packets in stream order
    push_word(1, 0, 1, 16'h0123);
    push_word(1, 0, 1, 16'h6000);
    push_word(1, 0, 1, 16'hF000);
    push_word(1, 0, 0, 16'h1234);
    send_length(2050);
    send_length(2044);
    send_length(0);
    send_length(65534);
    push_word(1, 2, 1, {4'(OP_THRESHOLD), 12'h000});
    push_word(1, 2, 0, 16'h0001);
    send_read(8'h14);
    for (int e = 0; e < 16; e++)
      values[e] = case_weights[(3 * 4 + 2) * 16 + e];
    push_word(1, 3, 1, {4'(OP_WEIGHTS), 12'h002});
    for (int e = 0; e < 5; e++) begin
      push_word(1, 3, 0, values[e][31:16]);
      push_word(1, 3, 0, values[e][15:0]);
    end
    send_read(8'h07);
    push_word(1, 2, 0, 16'h5555);
    send_read(8'h04);
    send_read(8'h02);
    wait_reads_answered();
    note("bad packets reported in order with their opcodes, invalid lengths changed nothing");

    for (int c = 0; c < 4; c++)
      if (c != 3)
        send_case_config_channel(c);
    for (int b = 0; b < 4; b++)
      if (b != 2) begin
        for (int e = 0; e < 16; e++)
          values[e] = case_weights[(3 * 4 + b) * 16 + e];
        send_weights(3, b, values);
      end
    send_read(8'h07);
    wait_reads_answered();

    // Send stray sample words, then lose vectors, cut them short and send them too fast
    wait_frame(300);
    repeat (3) push_word(0, 0, 0, 16'h7F7F);
    skip_frames[0].push_back(600);
    skip_frames[0].push_back(601);
    skip_frames[0].push_back(602);
    skip_frames[0].push_back(1500);
    burst_frames[0].push_back(1000);
    wait_frame(800);
    truncate_next[0] = 2;

    // Check that the third of three back-to-back vectors was dropped
    wait_frame(1001);
    checks++;
    if (drops_due[0] > 0)
      fail("ch0 vector sent while both buffers were claimed was not dropped");
    else
      note("channel 0: three vectors back to back in frame 1000, the third dropped");
    wait_frame(1200);
    extra_vectors[0] = 6;
    wait_frame(1300);
    send_read(8'h03);
    wait_reads_answered();
    note($sformatf("channel 0: 4 vectors lost, 2 cut short, 6 sent out of the ingress rules, %0d drop reports",
                   drop_vectors_count));

    // Overflow the egress with every channel quiet
    // Send 34,000 reads, one a cycle, because only half of them fit and bit 14 of EGRESS_OVERFLOWS needs 16,384 losses
    wait_frame(1310);
    quiet = 1'b1;
    for (int c = 0; c < 4; c++)
      if (integ_now[c] >= 0)
        integs[integ_now[c]].perturbed = 1'b1;
    read_lossy = 1'b1;
    lost_state = 1;
    requests = 0;
    for (int index = 0; index < burst; index++) begin
      push_word(1, 0, 1, {4'(OP_READ), 4'h0, 8'(index % 32)});
      requests++;
    end
    note($sformatf("egress burst of %0d reads started, vectors held back", requests));
    wait_queue_empty();
    wait_cycles(200);
    while (read_queue.size() > 0) begin
      void'(read_queue.pop_front());
      lost_count++;
    end
    read_lossy = 1'b0;
    quiet = 1'b0;
    lost_state = (lost_count > 0) ? 2 : 0;
    checks++;
    note($sformatf("egress burst: %0d reads one a cycle, %0d responses lost", requests, lost_count));
    if (lost_count < 16384)
      fail($sformatf("egress burst lost only %0d responses, too few to set bit 14 of EGRESS_OVERFLOWS", lost_count));
    send_read(8'h05);
    wait_reads_answered();

    // Read every register
    read_registers(8'h00, 8'h1F);
    send_read(8'h20);
    send_read(8'h80);
    send_read(8'hFF);
    wait_reads_answered();
    note("all registers read and compared");

    wait_arrival(0, 1);
    wait_status(0, 1);
    wait_status(1, 1);
    read_registers(8'h03, 8'h06);
    read_registers(8'h18, 8'h1F);
    wait_reads_answered();
  endtask

  // Pick a case word of channel 0
  function automatic logic [31:0] case_word(input int table_index, input int w);
    return case_expect[table_index * 256 + beam_source[0][w / 16] * 16 + w % 16];
  endfunction

  function automatic string word_origin(input int w, input logic [31:0] data);
    if (data == 32'd0)
      return "0";
    if (late_on && data == late_words[w])
      return "a word of the first update after the reset";
    if (next_on && data == next_words[w])
      return "a word of the next update";
    if (data == held_words[w])
      return "its own word from before the reset";
    return "a word of no known buffer";
  endfunction

  task automatic stop_fail(input string text);
    stop_failures++;
    if (stop_failures <= 4)
      fail(text);
    else
      failures++;
  endtask

  // Judge a read of the reset_stop run
  task automatic check_stop_read(input logic [7:0] addr, input logic [31:0] data, input longint edge_index,
                                 input real sample_time);
    int w;
    int v;
    longint offset;
    logic [31:0] want;
    w = int'(addr[5:0]);
    reads_checked++;
    if (addr[7:6] != 2'd0) begin
      stop_fail($sformatf("read of 0x%02h outside channel 0", addr));
      return;
    end

    // Check the reads across the stop
    offset = edge_index - stop_edge;
    if (stop_edge >= 0 && offset >= -2 && offset <= 1) begin
      checks++;
      note($sformatf("read of 0x%02h sampled at edge k%s returned 0x%08h, %s", addr,
                     offset > 0 ? $sformatf("+%0d", offset) : offset < 0 ? $sformatf("%0d", offset) : "",
                     data, word_origin(w, data)));
      // Reads sampled before rst_n falls return their word, and the first edge after the restart may give 0
      if (offset <= 0 && data != held_words[w])
        stop_fail($sformatf("read of 0x%02h sampled before the core reset returned 0x%08h, %s, not its own word 0x%08h",
                            addr, data, word_origin(w, data), held_words[w]));
      if (offset > 0 && data != 32'd0 && data != held_words[w])
        stop_fail($sformatf("read of 0x%02h at the first edge after the restart returned 0x%08h, %s, not its own word 0x%08h or 0",
                            addr, data, word_origin(w, data), held_words[w]));
      return;
    end

    // Apply a new buffer at word 0
    if (w == 0 && next_on && data == next_words[0] && (applied_zero || data != applied_words[0])) begin
      applied_words = next_words;
      applied_zero = 1'b0;
      next_on = 1'b0;
      apply_time = sample_time;
      record_fill = 0;
      if (pending[0].size() > 0) begin
        v = pending[0].pop_front();
        ver_seen[v] = 1'b1;
      end
      note($sformatf("ch0 word 0 read applied the new buffer after %0d reads of 0", zero_reads));
    end else if (w == 0 && late_on && late_dropped && data == late_words[0] &&
                 (applied_zero || data != applied_words[0])) begin
      stop_fail("ch0 word 0 read applied the first update after the reset, which was due before the read side cleared");

      // Follow the design from here, so that the later update is still judged
      applied_words = late_words;
      applied_zero = 1'b0;
      late_on = 1'b0;
      record_fill = -1;
    end

    want = applied_zero ? 32'd0 : applied_words[w];
    if (data != want) begin
      if (applied_zero)
        stop_fail($sformatf("ch0 word %0d read 0x%08h, %s, before the next update was published and applied",
                            w, data, word_origin(w, data)));
      else
        stop_fail($sformatf("ch0 word %0d read 0x%08h, %s, the applied buffer holds 0x%08h",
                            w, data, word_origin(w, data), want));
    end else if (applied_zero) begin
      zero_reads++;
    end

    // Record the applied buffer
    if (!applied_zero && record_fill >= 0 && record_fill == w && record_fill < 64) begin
      record_words[w] = data;
      record_fill++;
    end
  endtask

  // Wait for a whole applied pass
  task automatic wait_record(input real status_time);
    real limit;
    limit = $realtime + 4000.0 * bf_period;
    while (record_fill < 64 && $realtime < limit)
      @(bf_tick);
    checks++;
    if (record_fill < 64) begin
      fail("ch0 next update was never applied and read as a whole pass");
      return;
    end
    note($sformatf("ch0 buffer applied %0.0f cycles after its status and recorded from one pass, word 0 0x%08h, word 63 0x%08h",
                   (apply_time - status_time) / clk_period, record_words[0], record_words[63]));
    if (apply_time < status_time - 16.0 * clk_period)
      fail($sformatf("ch0 buffer applied %0.0f cycles before its status said it was published",
                     (status_time - apply_time) / clk_period));
  endtask

  task automatic check_update_flags(input string what, input bit dropping);
    int flags;
    flags = int'(last_status[0][7:0]);
    checks++;
    if (dropping && ((flags & DROPPED) == 0 || (flags & PUBLISHED) != 0))
      fail($sformatf("ch0 %s status flags 0x%02h, it was due before the read side cleared and must be dropped", what, flags));
    if (!dropping && ((flags & PUBLISHED) == 0 || (flags & DROPPED) != 0))
      fail($sformatf("ch0 %s status flags 0x%02h, it must be published", what, flags));
  endtask

  // Stop bf_clk with reads in flight, reset the core and restart around its first update
  task automatic stop_and_reset(input int index, input int timing, input logic [7:0] park, input int publish_cycles);
    int margin;
    int count;
    int id;
    int w;
    bit dropping;
    real restart_time;
    real status_time;
    real first_status;
    string when;
    // Place the restart against the publish of the first update, which its write precedes by about 784 cycles
    case (timing)
      0: begin margin = -3000; when = "before its write would start"; end
      1: begin margin = -400;  when = "while it would be written"; end
      default: begin margin = 1000; when = "after it would have been published"; end
    endcase
    dropping = (timing != 0);
    w = int'(park[5:0]);
    stop_failures = 0;
    note($sformatf("case %0d: read of 0x%02h in flight, bf_clk restarted %s", index, park, when));

    // Park the reads and stop bf_clk
    held_words = record_words;
    park_addr = park;
    park_on = 1'b1;
    repeat (5) @(posedge bf_clk);
    bf_running = 1'b0;
    #(bf_period / 4.0);
    stop_edge = bf_count;
    note($sformatf("bf_clk stopped after edge k, reads of 0x%02h sampled at edges k-2 to k wait for the restart", park));

    // Reset the core 10.7 us later for 8 cycles
    #(10700.0);
    note("core reset, 8 cycles low, bf_rst_n held high");
    assert_core_reset();
    release_core_reset(8);
    count = status_count[0];

    // Configure channel 0 again with its beams rotated
    for (int b = 0; b < 4; b++)
      beam_source[0][b] = (b + index) % 4;
    send_threshold(0, 32'd0);
    send_nulls(0, 1);
    send_case_weights(0);
    for (int word = 0; word < 64; word++) begin
      late_words[word] = case_word(0, word);
      next_words[word] = case_word(dropping ? 1 : 0, word);
    end
    late_on = 1'b1;
    late_dropped = dropping;
    next_on = 1'b1;
    applied_zero = 1'b1;
    record_fill = -1;
    zero_reads = 0;
    drop_next[0] = dropping;
    checks++;
    if (held_words[w] == 32'd0 || held_words[w] == late_words[w])
      fail($sformatf("case %0d cannot tell: word %0d is 0x%08h before the reset and 0x%08h after it",
                     index, w, held_words[w], late_words[w]));
    note($sformatf("channel 0 configured again, beams rotated by %0d, word %0d will be 0x%08h against 0x%08h held",
                   index, w, late_words[w], held_words[w]));

    // Let the first integration after the reset end with bf_clk stopped
    while (integ_now[0] < 0)
      @(core_tick);
    id = integ_now[0];
    while (integ_now[0] == id)
      @(core_tick);
    note("ch0 first integration after the reset ended with bf_clk stopped");
    restart_time = integs[id].last_time + real'(publish_cycles + margin) * clk_period;
    first_status = 0.0;
    while ($realtime < restart_time) begin
      if (first_status == 0.0 && status_count[0] > count)
        first_status = $realtime;
      @(core_tick);
    end

    // Restart bf_clk with a pass from word 0
    park_on = 1'b0;
    read_active = 1'b1;
    read_chan = 0;
    read_word = 1;
    read_last = 63;
    bf_rd_en = 1'b1;
    bf_rd_addr = 8'h00;
    bf_running = 1'b1;
    if (first_status > 0.0)
      note($sformatf("bf_clk restarted, %0d cycles after the last vector word and %0d after the status",
                     publish_cycles + margin, $rtoi(($realtime - first_status) / clk_period)));
    else
      note($sformatf("bf_clk restarted, %0d cycles after the last vector word, no status yet", publish_cycles + margin));

    // Judge the first update after the reset
    wait_status(0, count + 1);
    if (first_status == 0.0)
      first_status = $realtime;
    status_time = first_status;
    note($sformatf("ch0 first update after the reset: status %0d cycles after its last vector word",
                   $rtoi((status_time - integs[id].last_time) / clk_period)));
    check_update_flags("first update after the reset", dropping);
    register_read[8'h06] = -1;
    register_read[8'h1C] = -1;
    send_read(8'h06);
    send_read(8'h1C);
    wait_reads_answered();
    checks++;
    if (register_read[8'h06] != (dropping ? 1 : 0))
      fail($sformatf("DROPPED_UPDATES reads %0d, want %0d", register_read[8'h06], dropping ? 1 : 0));
    if (register_read[8'h1C] < 0 || ((register_read[8'h1C] & DROPPED) != 0) != dropping)
      fail($sformatf("LAST_STATUS of ch0 reads 0x%04h, DROPPED must be %0d", register_read[8'h1C], dropping));
    note($sformatf("DROPPED_UPDATES %0d, LAST_STATUS 0x%04h", register_read[8'h06], register_read[8'h1C]));

    // Read the next published update back with its own weights
    if (dropping) begin
      wait_status(0, count + 2);
      status_time = $realtime;
      check_update_flags("later update", 1'b0);
    end
    wait_record(status_time);
    if (stop_failures > 4)
      note($sformatf("%0d more read failures in case %0d not printed", stop_failures - 4, index));
    note($sformatf("case %0d done with %0d read failures", index, stop_failures));
  endtask

  // Reset the core while bf_clk is stopped with reads in flight
  task automatic run_reset_stop();
    logic [7:0] parks [8];
    int timings [8];
    int publish_cycles;
    int id;

    // Precede every case whose first update is dropped by one whose first update is published. The
    // read in flight then uses buffer 0, which the first update after the reset writes, even in a
    // design that publishes both updates of a drop case and leaves buffer 1 applied.
    parks = '{8'h3F, 8'h3F, 8'h3F, 8'h3F, 8'h00, 8'h00, 8'h00, 8'h00};
    timings = '{0, 1, 0, 2, 0, 1, 0, 2};
    watchdog_ns = 34000.0 * FRAME * clk_period;
    load_case("workload");
    if (!case_loaded)
      return;
    for (int c = 1; c < 4; c++) begin
      source[c] = SRC_NONE;
      read_mask[c] = 1'b0;
    end
    read_mode = READ_PASSES;
    stop_checking = 1'b1;
    for (int word = 0; word < 64; word++)
      next_words[word] = case_word(0, word);
    next_on = 1'b1;
    power_up(1'b0);
    release_both(16, 8);
    send_threshold(0, 32'd0);
    send_nulls(0, 1);
    send_case_weights(0);
    note("channel 0 set to 1 null, threshold 0 and four beams, with a vector in every frame");

    // Time the first update
    while (integ_now[0] < 0)
      @(core_tick);
    id = integ_now[0];
    wait_status(0, 1);
    check_update_flags("first update", 1'b0);
    publish_cycles = $rtoi(($realtime - integs[id].last_time) / clk_period);
    note($sformatf("ch0 first update published %0d cycles after its last vector word", publish_cycles));
    wait_record($realtime);

    for (int index = 0; index < 8; index++)
      stop_and_reset(index + 1, timings[index], parks[index], publish_cycles);
  endtask
