// RFI weight engine testbench

`timescale 1ns/1ps

module rfi_engine_tb;

  localparam int FRAME = 136;
  localparam int SLOT = 34;
  localparam int BOUND = 69632;
  localparam int LATE = 4000;
  localparam int VERSIONS = 512;
  localparam int INTEGS = 512;

  // Budget 45,033 engine cycles at ROT_MULTS = 6, plus 74 step turnarounds grown from 7 to 40 cycles and the drain
  localparam int SCHEDULE = 48000;

  localparam int OP_LENGTH = 1;
  localparam int OP_THRESHOLD = 2;
  localparam int OP_NULLS = 3;
  localparam int OP_WEIGHTS = 4;
  localparam int OP_READ = 5;

  localparam int PUBLISHED = 1;
  localparam int DROPPED = 2;
  localparam int OVERLAP = 4;
  localparam int ZERO_BEAMS = 8;
  localparam int CUT = 16;
  localparam int EMPTY = 32;
  localparam int LOST = 64;

  localparam int SRC_NONE = 0;
  localparam int SRC_CASE = 1;
  localparam int SRC_RANK1 = 2;
  localparam int SRC_NEGATIVE = 3;

  localparam int KIND_ZERO = 0;
  localparam int KIND_KNOWN = 1;
  localparam int KIND_LEARN = 2;

  localparam int CHECK_NONE = 0;
  localparam int CHECK_PROJECT = 1;
  localparam int CHECK_OVERLAP = 2;

  localparam int EVENT_UPDATE = 0;
  localparam int EVENT_CUT = 1;
  localparam int EVENT_EMPTY = 2;

  // Connect the design
  logic        clk;
  logic        bf_clk;
  logic        rst_n;
  logic        bf_rst_n;
  logic        in_valid;
  logic        in_type;
  logic [1:0]  in_chan;
  logic        in_sov;
  logic [15:0] in_data;
  logic        out_valid;
  logic        out_last;
  logic [15:0] out_data;
  logic        bf_rd_en;
  logic [7:0]  bf_rd_addr;
  logic [31:0] bf_rd_data;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  rfi_engine dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .bf_clk     (bf_clk),
    .bf_rst_n   (bf_rst_n),
    .in_valid   (in_valid),
    .in_type    (in_type),
    .in_chan    (in_chan),
    .in_sov     (in_sov),
    .in_data    (in_data),
    .out_valid  (out_valid),
    .out_last   (out_last),
    .out_data   (out_data),
    .bf_rd_en   (bf_rd_en),
    .bf_rd_addr (bf_rd_addr),
    .bf_rd_data (bf_rd_data),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Take the run options
  string test_name;
  int    seed;
  real   clk_period;
  real   bf_period;
  bit    bf_running;
  longint unsigned prng;

  // Count checks and failures
  int failures;
  int checks;
  bit finished;
  real watchdog_ns;

  task automatic note(input string text);
    $display("[%9.3f us] %s", $realtime / 1000.0, text);
  endtask

  task automatic fail(input string text);
    failures++;
    if (failures <= 40)
      $display("[%9.3f us] FAIL %s", $realtime / 1000.0, text);
  endtask

  function automatic int unsigned random32();
    prng ^= prng << 13;
    prng ^= prng >> 7;
    prng ^= prng << 17;
    return prng[31:0];
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % limit);
  endfunction

  function automatic real random_fraction();
    return real'(random32() % 1000) / 1000.0;
  endfunction

  // Generate the clocks
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 7.352;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    bf_clk = 1'b0;
    bf_running = 1'b1;
    if (!$value$plusargs("bf_period_ns=%f", bf_period))
      bf_period = 8.0;
    #(1.29);
    forever begin
      #(bf_period / 2.0);
      if (bf_running || bf_clk)
        bf_clk = ~bf_clk;
    end
  end

  // Read the case files
  logic [15:0] case_samples [0:32767];
  logic [31:0] case_weights [0:255];
  logic [31:0] case_config [0:8];
  logic [31:0] case_expect [0:511];
  logic [15:0] case_status [0:23];
  bit          case_loaded;

  task automatic load_case(input string name);
    string folder;
    string files [5];
    int handle;
    bit present;
    if ($value$plusargs("case=%s", folder))
      name = folder;
    folder = {"tests/cases/", name, "/"};
    files[0] = "samples.hex";
    files[1] = "weights.hex";
    files[2] = "config.hex";
    files[3] = "expect.hex";
    files[4] = "status.hex";
    present = 1'b1;
    foreach (files[index]) begin
      handle = $fopen({folder, files[index]}, "r");
      if (handle == 0) begin
        fail($sformatf("case file %s%s is missing, run python3 model/gen_cases.py", folder, files[index]));
        present = 1'b0;
      end else begin
        $fclose(handle);
      end
    end
    if (!present)
      return;
    $readmemh({folder, "samples.hex"}, case_samples);
    $readmemh({folder, "weights.hex"}, case_weights);
    $readmemh({folder, "config.hex"}, case_config);
    $readmemh({folder, "expect.hex"}, case_expect);
    $readmemh({folder, "status.hex"}, case_status);
    case_loaded = 1'b1;
    note($sformatf("case %s read: length %0d, nulls %0d %0d %0d %0d", name, case_config[0],
                   case_config[5], case_config[6], case_config[7], case_config[8]));
  endtask

  // Build one steering vector per channel for the synthetic interferers
  int  steer_re [4][16];
  int  steer_im [4][16];
  real steer_power [4];

  task automatic make_steering();
    real angle;
    real slope [4];
    slope[0] = 0.3;
    slope[1] = -0.45;
    slope[2] = 0.6;
    slope[3] = 0.15;
    for (int c = 0; c < 4; c++) begin
      steer_power[c] = 0.0;
      for (int e = 0; e < 16; e++) begin
        angle = 3.14159265358979 * e * slope[c] + 0.7 * c;
        steer_re[c][e] = $rtoi($floor(90.0 * $cos(angle) + 0.5));
        steer_im[c][e] = $rtoi($floor(90.0 * $sin(angle) + 0.5));
        steer_power[c] += real'(steer_re[c][e] * steer_re[c][e] + steer_im[c][e] * steer_im[c][e]);
      end
    end
  endtask

  function automatic logic [31:0] pack_iq(input int re, input int im);
    logic [15:0] upper;
    logic [15:0] lower;
    upper = re[15:0];
    lower = im[15:0];
    return {upper, lower};
  endfunction

  function automatic int saturate16(input longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  // Round half up, as the projection stores P w at a quarter of the input scale
  function automatic int quarter(input int value);
    return saturate16((longint'(value) + 2) >>> 2);
  endfunction

  // Make full-scale beam weights, saturated to 16 bits
  function automatic logic [31:0] full_scale_weight(input int beam, input int element);
    real slope [4];
    real angle;
    slope[0] = 0.25;
    slope[1] = 0.35;
    slope[2] = -0.2;
    slope[3] = 0.5;
    angle = 3.14159265358979 * element * slope[beam];
    return pack_iq(saturate16($rtoi($floor(46340.0 * $cos(angle) + 0.5))),
                   saturate16($rtoi($floor(46340.0 * $sin(angle) + 0.5))));
  endfunction

  // Track what the ingress has been sent
  int          source [4];
  int          beam_source [4][4];
  bit          interleave;
  logic [31:0] weights [4][4][16];
  bit          written [4][4];
  logic [31:0] threshold [4];
  int          nulls [4];
  int          length_now;
  int          epoch_index;
  longint      epoch_start;
  bit          length_pending;
  int          length_next;
  longint      length_frame;
  int          drop_vectors_count;
  int          bad_packet_count;
  int          lost_count;
  int          dropped_update_count;
  logic [15:0] last_status [4];
  logic [15:0] last_snapshots [4];
  int          status_count [4];
  int          arrival_count [4];
  int          trunc_pending [4];
  bit          drop_next [4];
  bit          overlap_next [4];
  int          skip_frames [4][$];
  int          stretch_frames [4][$];
  int          burst_frames [4][$];
  int          drops_due [4];
  bit          quiet;

  // Keep every weight written to the overlap beam, for the old-or-new check
  int          history_chan;
  int          history_beam;
  logic [31:0] weight_history [16][$];

  // Mirror the packet parser
  bit          packet_open;
  int          packet_op;
  int          packet_arg;
  int          packet_chan;
  int          packet_count;
  logic [15:0] packet_words [32];

  // Count core edges
  longint clk_count;
  longint accept_edge;
  bit     core_up;
  bit     judge_core;
  event   core_tick;

  // Record each integration
  typedef struct {
    int     chan;
    int     k;
    int     length;
    longint start;
    int     sent;
    int     drops;
    bit     perturbed;
    real    last_time;
    int     version;
  } integ_t;

  integ_t integs [INTEGS];
  int     integ_count;
  int     integ_now [4];

  // Queue the egress traffic that is due
  typedef struct {
    int kind;
    int integ;
    int must_set;
    int must_clear;
    int nulls_used;
    int exponent;
    int version;
    int model;
    real due;
  } status_t;

  typedef struct {
    int  addr;
    int  value;
    int  other;
    bit  lossy;
  } read_t;

  status_t status_queue [4][$];
  read_t   read_queue [$];
  int      register_read [256];
  int      bad_queue [$];
  int      lost_state;
  bit      read_lossy;

  // Track the published buffers as the beamformer sees them
  logic [31:0] ver_data [VERSIONS][64];
  bit          ver_learned [VERSIONS][64];
  int          ver_kind [VERSIONS];
  int          ver_chan [VERSIONS];
  int          ver_integ [VERSIONS];
  int          ver_check [VERSIONS];
  bit          ver_first [VERSIONS];
  bit          ver_timed [VERSIONS];
  bit          ver_seen [VERSIONS];
  bit          ver_complete [VERSIONS];
  real         ver_due [VERSIONS];
  real         ver_published [VERSIONS];
  bit          ver_polled [VERSIONS];
  string       ver_label [VERSIONS];
  int          ver_count;
  int          cur_ver [4];
  int          core_ver [4];
  int          pending [4][$];
  bit          strict_next [4];
  string       strict_reason [4];
  int          pass_ver [4];
  int          pass_alt [4];
  real         pass_alt_time [4];
  bit          pass_whole [4];
  int          pass_next [4];
  real         arrival_time [VERSIONS];
  real         update_delay [4];
  int          last_arrived [4];
  int          status_exponent [4];
  bit          exact_status;
  int          update_cycles_max;
  int          update_cycles_count;

  // Count beamformer edges and hold the read history
  longint bf_count;
  longint bf_accept_edge;
  bit     bf_up;
  bit     judge_bf;
  event   bf_tick;
  bit          hist_en [16];
  logic [7:0]  hist_addr [16];
  real         hist_time [16];
  logic [31:0] last_read_data;
  real         core_reset_time;
  int          lenient_ver [4];
  int          reads_checked;

  // Steer the read passes
  localparam int READ_OFF = 0;
  localparam int READ_PASSES = 1;
  localparam int READ_POLL = 2;
  int  read_mode;
  bit  read_mask [4];
  int  read_gap_pct;
  bit  read_active;
  int  read_chan;
  int  read_word;
  int  read_last;
  int  read_robin;
  bit  read_hold;
  bit  read_restart;
  bit  align_on;
  int  align_chan;
  int  hold_chan;
  int  hold_word;

  // Park the reads and follow channel 0
  bit          park_on;
  logic [7:0]  park_addr;
  bit          stop_checking;
  longint      stop_edge;
  logic [31:0] held_words [64];
  logic [31:0] applied_words [64];
  bit          applied_zero;
  logic [31:0] next_words [64];
  bit          next_on;
  logic [31:0] late_words [64];
  bit          late_on;
  bit          late_dropped;
  logic [31:0] record_words [64];
  int          record_fill;
  real         apply_time;
  int          zero_reads;
  int          stop_failures;

  // Queue ingress words and build vectors
  typedef struct {
    bit          valid;
    bit          kind;
    logic [1:0]  chan;
    bit          sov;
    logic [15:0] data;
  } word_t;

  word_t  word_queue [$];
  word_t  urgent_queue [$];
  word_t  junk_queue [$];
  bit     vec_on;
  int     vec_chan;
  int     vec_elem;
  int     vec_len;
  bit     vec_counted;
  bit     vec_turn;
  logic [15:0] vec_words [16];
  word_t  driven;
  bit     driven_last;
  int     driven_last_chan;
  bit     driven_last_counted;
  int     extra_vectors [4];
  int     truncate_next [4];
  bit     vec_stretch;
  int     burst_chan;
  int     burst_left;

  // Find the frame of an edge
  function automatic longint frame_of(input longint edge_index);
    return (edge_index - accept_edge) / FRAME;
  endfunction

  function automatic longint current_frame();
    if (!core_up || clk_count < accept_edge)
      return -1;
    return frame_of(clk_count);
  endfunction

  // Pick a sample word
  function automatic logic [15:0] sample_of(input int chan, input int table_index, input int snap, input int element);
    int turn;
    int re;
    int im;
    logic [7:0] i_part;
    logic [7:0] q_part;
    case (source[chan])
      SRC_CASE: return case_samples[((table_index * 4 + chan) * 256 + (snap % 256)) * 16 + element];
      SRC_RANK1: begin
        turn = int'((32'(snap) * 32'd2654435761 + 32'(chan) * 32'd40503) >> 29) & 3;
        case (turn)
          0: begin re = steer_re[chan][element];  im = steer_im[chan][element];  end
          1: begin re = -steer_im[chan][element]; im = steer_re[chan][element];  end
          2: begin re = -steer_re[chan][element]; im = -steer_im[chan][element]; end
          default: begin re = steer_im[chan][element]; im = -steer_re[chan][element]; end
        endcase
        i_part = re[7:0];
        q_part = im[7:0];
        return {i_part, q_part};
      end
      SRC_NEGATIVE: return 16'h8080;
      default: return random32() & 16'hFFFF;
    endcase
  endfunction

  // Allocate buffer versions
  function automatic int new_version(input int chan, input int kind);
    int v;
    v = ver_count;
    if (ver_count < VERSIONS - 1)
      ver_count++;
    ver_kind[v] = kind;
    ver_chan[v] = chan;
    ver_integ[v] = -1;
    ver_check[v] = CHECK_NONE;
    ver_first[v] = 1'b0;
    ver_timed[v] = 1'b1;
    ver_seen[v] = 1'b0;
    ver_complete[v] = (kind != KIND_LEARN);
    ver_due[v] = 0.0;
    ver_published[v] = 0.0;
    ver_polled[v] = (kind == KIND_KNOWN && read_mode == READ_POLL);
    ver_label[v] = "learned from its first pass";
    for (int w = 0; w < 64; w++) begin
      ver_data[v][w] = '0;
      ver_learned[v][w] = (kind != KIND_LEARN);
    end
    return v;
  endfunction

  // A buffer equal to the applied one can only be taken as arrived once its status is out
  function automatic bit settled(input int v);
    return ver_published[v] > 0.0 && $realtime > ver_published[v] + 600.0 * bf_period;
  endfunction

  function automatic bit word_matches(input int v, input int w, input logic [31:0] data);
    if (ver_kind[v] == KIND_ZERO)
      return data == 32'd0;
    if (!ver_learned[v][w])
      return 1'b1;
    return ver_data[v][w] == data;
  endfunction

  function automatic bit zero_beams_of(input int chan);
    for (int b = 0; b < 4; b++)
      if (!written[chan][b])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic fill_case_content(input int v, input int chan, input int table_index);
    for (int b = 0; b < 4; b++)
      for (int e = 0; e < 16; e++)
        ver_data[v][b * 16 + e] = written[chan][b] ?
          case_expect[(table_index * 4 + chan) * 64 + beam_source[chan][b] * 16 + e] : 32'd0;
  endtask

  task automatic fill_quarter_content(input int v, input int chan);
    for (int b = 0; b < 4; b++)
      for (int e = 0; e < 16; e++)
        ver_data[v][b * 16 + e] = written[chan][b] ?
          pack_iq(quarter(int'($signed(weights[chan][b][e][31:16]))),
                  quarter(int'($signed(weights[chan][b][e][15:0])))) : 32'd0;
  endtask

  // Start and end integrations on the shared frame counter
  task automatic start_integration(input int chan, input int k, input longint frame);
    int id;
    id = integ_count;
    if (integ_count < INTEGS - 1)
      integ_count++;
    integs[id].chan = chan;
    integs[id].k = k;
    integs[id].length = length_now;
    integs[id].start = frame;
    integs[id].sent = 0;
    integs[id].drops = 0;
    integs[id].perturbed = quiet;
    integs[id].last_time = $realtime;
    integs[id].version = -1;
    integ_now[chan] = id;
  endtask

  function automatic int expected_nulls(input int chan, input int length);
    real lambda;
    if (source[chan] == SRC_NEGATIVE)
      return nulls[chan] > 0 ? 1 : 0;
    if (source[chan] != SRC_RANK1)
      return -1;
    lambda = real'(length) * steer_power[chan];
    if (nulls[chan] == 0)
      return 0;
    if (real'(threshold[chan]) > lambda * 1.01)
      return 0;
    if (real'(threshold[chan]) < lambda * 0.99)
      return 1;
    return -1;
  endfunction

  task automatic end_integration(input int chan, input bit cut);
    int id;
    int v;
    int scale;
    int index;
    status_t st;
    id = integ_now[chan];
    integ_now[chan] = -1;
    st.integ = id;
    st.version = -1;
    st.model = -1;
    st.nulls_used = 0;
    st.exponent = 0;
    st.due = $realtime + 300.0 * clk_period;
    if (cut) begin
      st.kind = EVENT_CUT;
      st.must_set = CUT;
      st.must_clear = PUBLISHED | DROPPED | OVERLAP | ZERO_BEAMS | EMPTY;
    end else if (integs[id].sent == 0) begin
      st.kind = EVENT_EMPTY;
      st.must_set = EMPTY;
      st.must_clear = PUBLISHED | DROPPED | OVERLAP | ZERO_BEAMS | CUT;
    end else begin
      st.kind = EVENT_UPDATE;
      st.due = integs[id].last_time + real'(BOUND + LATE) * clk_period;
      st.must_set = drop_next[chan] ? DROPPED : PUBLISHED;
      st.must_clear = (drop_next[chan] ? PUBLISHED : DROPPED) | CUT | EMPTY;
      if (overlap_next[chan])
        st.must_set |= OVERLAP;
      else
        st.must_clear |= OVERLAP;
      if (zero_beams_of(chan))
        st.must_set |= ZERO_BEAMS;
      else
        st.must_clear |= ZERO_BEAMS;
      st.nulls_used = -1;
      st.exponent = -1;
      if (source[chan] == SRC_CASE && case_loaded && !integs[id].perturbed) begin
        index = ((integs[id].k % 2) * 4 + chan) * 3;
        scale = 0;
        while ((2048 << scale) < integs[id].length)
          scale++;
        st.nulls_used = int'(case_status[index][9:8]);
        if (exact_status && integs[id].k < 2 && integs[id].length == 2048)
          st.model = index;
        if ((2048 << scale) == integs[id].length)
          st.exponent = (int'(case_status[index + 2][7:0]) + scale) & 255;
      end else if (source[chan] == SRC_RANK1 || source[chan] == SRC_NEGATIVE) begin
        st.nulls_used = expected_nulls(chan, integs[id].length);
      end
      if (!drop_next[chan]) begin
        if (source[chan] == SRC_CASE && case_loaded && !integs[id].perturbed) begin
          v = new_version(chan, KIND_KNOWN);
          fill_case_content(v, chan, integs[id].k % 2);
          ver_label[v] = $sformatf("read against the case data of table %0d", integs[id].k % 2);
        end else if (source[chan] == SRC_RANK1 && st.nulls_used == 0 && !overlap_next[chan]) begin
          v = new_version(chan, KIND_KNOWN);
          fill_quarter_content(v, chan);
          ver_label[v] = "read against the input weights at quarter scale";
        end else begin
          v = new_version(chan, KIND_LEARN);
          if (overlap_next[chan])
            ver_check[v] = CHECK_OVERLAP;
          else if ((source[chan] == SRC_RANK1 || source[chan] == SRC_NEGATIVE) && st.nulls_used == 1)
            ver_check[v] = CHECK_PROJECT;
        end
        ver_integ[v] = id;
        ver_first[v] = (core_ver[chan] < 0 && pending[chan].size() == 0);
        ver_due[v] = bf_running ? st.due : 0.0;
        ver_timed[v] = bf_running;
        st.version = v;
        integs[id].version = v;
        pending[chan].push_back(v);
      end
      drop_next[chan] = 1'b0;
      overlap_next[chan] = 1'b0;
    end
    status_queue[chan].push_back(st);
  endtask

  task automatic frame_boundary(input longint frame);
    longint relative;
    longint offset;
    if (length_pending && frame == length_frame) begin
      length_pending = 1'b0;
      if (length_next != length_now) begin
        for (int c = 0; c < 4; c++)
          if (integ_now[c] >= 0)
            end_integration(c, c != 0);
        epoch_start = frame;
        length_now = length_next;
        epoch_index++;
        note($sformatf("frame %0d: epoch %0d starts with length %0d", frame, epoch_index, length_now));
      end
    end
    for (int c = 0; c < 4; c++)
      if (integ_now[c] >= 0 && frame == integs[integ_now[c]].start + integs[integ_now[c]].length)
        end_integration(c, 1'b0);
    for (int c = 0; c < 4; c++) begin
      relative = frame - epoch_start;
      offset = longint'(c) * length_now / 4;
      if (integ_now[c] < 0 && relative >= offset && (relative - offset) % length_now == 0)
        start_integration(c, int'((relative - offset) / length_now), frame);
    end
  endtask

  // Predict a register, with bit 16 set where any value is allowed
  function automatic int register_value(input int addr);
    case (addr)
      8'h00: return 16'h52F1;
      8'h01: return 6;
      8'h02: return length_now;
      8'h03: return drop_vectors_count > 65535 ? 65535 : drop_vectors_count;
      8'h04: return bad_packet_count > 65535 ? 65535 : bad_packet_count;
      8'h05: return read_lossy ? 32'h10000 : lost_count;
      8'h06: return dropped_update_count;
      8'h07: begin
        int value;
        value = 0;
        for (int c = 0; c < 4; c++)
          for (int b = 0; b < 4; b++)
            if (written[c][b])
              value |= 1 << (4 * c + b);
        return value;
      end
      8'h08, 8'h09, 8'h0A, 8'h0B: return nulls[addr - 8];
      8'h10, 8'h12, 8'h14, 8'h16: return int'(threshold[(addr - 8'h10) / 2][31:16]);
      8'h11, 8'h13, 8'h15, 8'h17: return int'(threshold[(addr - 8'h11) / 2][15:0]);
      8'h18, 8'h19, 8'h1A, 8'h1B: return int'(last_snapshots[addr - 8'h18]);
      8'h1C, 8'h1D, 8'h1E, 8'h1F: return int'(last_status[addr - 8'h1C]);
      default: return 0;
    endcase
  endfunction

  // Replay every accepted configuration word
  task automatic bad_packet(input int opcode);
    bad_packet_count++;
    bad_queue.push_back(opcode);
  endtask

  task automatic packet_done();
    longint frame;
    longint next_start;
    int value;
    case (packet_op)
      OP_LENGTH: begin
        value = int'(packet_words[0]);
        if (value % 4 == 0 && value >= 2048 && value <= 65532) begin
          frame = frame_of(clk_count);
          next_start = epoch_start;
          while (next_start <= frame)
            next_start += length_now;
          length_pending = 1'b1;
          length_next = value;
          length_frame = next_start;
          note($sformatf("length %0d accepted in frame %0d, due at frame %0d", value, frame, next_start));
        end else begin
          bad_packet(OP_LENGTH);
        end
      end
      OP_THRESHOLD: threshold[packet_chan] = {packet_words[0], packet_words[1]};
      default: ;
    endcase
    packet_open = 1'b0;
  endtask

  task automatic mirror_config(input bit sov, input int chan, input logic [15:0] data);
    read_t request;
    int element;
    if (sov) begin
      if (packet_open)
        bad_packet(packet_op);
      packet_open = 1'b0;
      packet_op = int'(data[15:12]);
      packet_arg = int'(data[11:0]);
      packet_chan = chan;
      packet_count = 0;
      case (packet_op)
        OP_LENGTH, OP_THRESHOLD, OP_WEIGHTS: packet_open = 1'b1;
        OP_NULLS: nulls[chan] = packet_arg & 3;
        OP_READ: begin
          request.addr = packet_arg & 255;
          request.value = register_value(request.addr);
          request.other = request.value;
          request.lossy = read_lossy;
          read_queue.push_back(request);
        end
        default: bad_packet(packet_op);
      endcase
    end else if (!packet_open) begin
      bad_packet(0);
    end else begin
      packet_words[packet_count] = data;
      packet_count++;
      if (packet_op == OP_WEIGHTS) begin
        if (packet_count % 2 == 0) begin
          element = packet_count / 2 - 1;
          weights[packet_chan][packet_arg & 3][element] = {packet_words[packet_count - 2], data};
          if (packet_chan == history_chan && (packet_arg & 3) == history_beam)
            weight_history[element].push_back({packet_words[packet_count - 2], data});
          if (element == 15) begin
            written[packet_chan][packet_arg & 3] = 1'b1;
            packet_open = 1'b0;
          end
        end
      end else if ((packet_op == OP_LENGTH && packet_count == 1) || (packet_op == OP_THRESHOLD && packet_count == 2)) begin
        packet_done();
      end
    end
  endtask

  // Account for the word sampled at this edge
  task automatic account_word(input longint edge_index);
    if (!core_up || edge_index < accept_edge || !driven.valid)
      return;
    if (driven.kind)
      mirror_config(driven.sov, int'(driven.chan), driven.data);
    if (driven_last && driven_last_counted && integ_now[driven_last_chan] >= 0) begin
      integs[integ_now[driven_last_chan]].sent++;
      integs[integ_now[driven_last_chan]].last_time = $realtime;
    end
  endtask

  // Choose the next ingress word
  function automatic word_t idle_word();
    word_t w;
    w.valid = 1'b0;
    w.kind = random32() & 1;
    w.chan = random32() & 3;
    w.sov = random32() & 1;
    w.data = random32() & 16'hFFFF;
    return w;
  endfunction

  task automatic begin_vector(input int chan, input longint frame, input int words);
    int id;
    int snap;
    id = integ_now[chan];
    snap = (id >= 0) ? int'(frame - integs[id].start) : 0;
    if (vec_on)
      trunc_pending[vec_chan]++;
    vec_on = 1'b1;
    vec_chan = chan;
    vec_elem = 0;
    vec_len = words;
    vec_counted = (id >= 0);
    vec_turn = 1'b0;
    vec_stretch = 1'b0;
    for (int e = 0; e < 16; e++)
      vec_words[e] = (id >= 0) ? sample_of(chan, integs[id].k % 2, snap, e) : (random32() & 16'hFFFF);
    if (words < 16) begin
      trunc_pending[chan]++;
    end
  endtask

  task automatic prepare_word(input longint edge_index);
    word_t w;
    longint rel;
    longint frame;
    int pos;
    int slot;
    int offset;
    bit skip;
    w = idle_word();
    driven_last = 1'b0;
    if (!core_up || edge_index < accept_edge) begin
      if (junk_queue.size() > 0)
        w = junk_queue.pop_front();
      driven = w;
      return;
    end
    rel = edge_index - accept_edge;
    frame = rel / FRAME;
    pos = int'(rel % FRAME);
    slot = pos / SLOT;
    offset = pos % SLOT;
    if (pos == 0)
      frame_boundary(frame);
    if (offset == 0 && source[slot] != SRC_NONE && !quiet) begin
      skip = 1'b0;
      while (skip_frames[slot].size() > 0 && skip_frames[slot][0] < frame)
        void'(skip_frames[slot].pop_front());
      if (skip_frames[slot].size() > 0 && skip_frames[slot][0] == frame) begin
        void'(skip_frames[slot].pop_front());
        skip = 1'b1;
        if (integ_now[slot] >= 0)
          integs[integ_now[slot]].perturbed = 1'b1;
      end
      if (!skip) begin
        if (truncate_next[slot] > 0) begin
          begin_vector(slot, frame, 4 + random_below(10));
          truncate_next[slot]--;
        end else begin
          begin_vector(slot, frame, 16);
        end

        // Hold the last word of a stretched vector to the last cycle of its slot
        while (stretch_frames[slot].size() > 0 && stretch_frames[slot][0] < frame)
          void'(stretch_frames[slot].pop_front());
        if (stretch_frames[slot].size() > 0 && stretch_frames[slot][0] == frame) begin
          void'(stretch_frames[slot].pop_front());
          vec_stretch = 1'b1;
          note($sformatf("ch%0d vector of frame %0d held to end in the last cycle of its slot", slot, frame));
        end

        // Follow with two more vectors back to back
        while (burst_frames[slot].size() > 0 && burst_frames[slot][0] < frame)
          void'(burst_frames[slot].pop_front());
        if (burst_frames[slot].size() > 0 && burst_frames[slot][0] == frame) begin
          void'(burst_frames[slot].pop_front());
          burst_chan = slot;
          burst_left = 2;
          if (integ_now[slot] >= 0)
            integs[integ_now[slot]].perturbed = 1'b1;
        end
      end
    end

    // The third vector of a burst finds both buffers claimed, so it must be dropped
    if (!vec_on && burst_left > 0) begin
      begin_vector(burst_chan, frame, 16);
      burst_left--;
      if (burst_left == 0)
        drops_due[burst_chan]++;
    end

    if (offset == 17 && !vec_on && extra_vectors[slot] > 0 && source[slot] != SRC_NONE) begin
      extra_vectors[slot]--;
      begin_vector(slot, frame, 16);
      if (integ_now[slot] >= 0)
        integs[integ_now[slot]].perturbed = 1'b1;
    end
    if (urgent_queue.size() > 0) begin
      w = urgent_queue.pop_front();
    end else if (vec_on && !(vec_stretch && vec_elem == 15 && offset < SLOT - 1) &&
                 !(interleave && vec_turn && word_queue.size() > 0 && word_queue[0].kind && vec_len == 16)) begin
      w.valid = 1'b1;
      w.kind = 1'b0;
      w.chan = vec_chan[1:0];
      w.sov = (vec_elem == 0);
      w.data = vec_words[vec_elem];
      vec_elem++;
      vec_turn = 1'b1;
      if (vec_elem == vec_len) begin
        vec_on = 1'b0;
        if (vec_len == 16) begin
          driven_last = 1'b1;
          driven_last_chan = vec_chan;
          driven_last_counted = vec_counted;
        end
      end
    end else if (word_queue.size() > 0 && (word_queue[0].kind || !vec_on)) begin
      w = word_queue.pop_front();
      vec_turn = 1'b0;
    end
    driven = w;
  endtask

  // Decode egress messages
  logic [15:0] message [4];
  int          message_len;

  function automatic int message_length(input logic [3:0] header);
    case (header)
      4'h5: return 2;
      4'h8: return 3;
      4'hE: return 1;
      default: return 0;
    endcase
  endfunction

  task automatic take_read_response(input int addr, input int value);
    read_t request;
    forever begin
      if (read_queue.size() == 0) begin
        fail($sformatf("read response for register 0x%02h with no request open", addr));
        return;
      end
      request = read_queue.pop_front();
      if (request.addr == addr)
        break;
      if (!request.lossy) begin
        fail($sformatf("read response for register 0x%02h, the next request was 0x%02h", addr, request.addr));
        return;
      end
      lost_count++;
    end
    register_read[addr] = value;
    checks++;
    if (request.value[16] == 1'b0 && value != request.value[15:0] && value != request.other[15:0])
      fail($sformatf("register 0x%02h read 0x%04h, spec value 0x%04h", addr, value, request.value[15:0]));
  endtask

  // A polled update must show at the beamformer close to the time its status says it was published
  task automatic check_publish_gap(input int v);
    real gap;
    if (!ver_polled[v] || !ver_timed[v] || !ver_seen[v] || ver_published[v] <= 0.0)
      return;
    gap = (ver_published[v] - arrival_time[v]) / clk_period;
    checks++;
    if (gap > 64.0 || gap < -64.0)
      fail($sformatf("ch%0d status and buffer arrival are %0.0f cycles apart", ver_chan[v], gap));
  endtask

  task automatic take_status(input logic [15:0] w0, input logic [15:0] w1, input logic [15:0] w2);
    status_t st;
    int chan;
    int flags;
    int id;
    int want_snaps;
    string what;
    chan = int'(w0[11:10]);
    flags = int'(w0[7:0]);
    last_status[chan] = w0;
    last_snapshots[chan] = w1;
    status_count[chan]++;
    if (status_queue[chan].size() == 0) begin
      fail($sformatf("status for channel %0d with no integration end due (0x%04h 0x%04h 0x%04h)", chan, w0, w1, w2));
      return;
    end
    st = status_queue[chan].pop_front();
    id = st.integ;
    want_snaps = integs[id].sent - integs[id].drops;
    what = (st.kind == EVENT_UPDATE) ? "update" : (st.kind == EVENT_CUT) ? "cut" : "empty";
    checks++;
    if ((flags & st.must_set) != st.must_set || (flags & st.must_clear) != 0)
      fail($sformatf("ch%0d %s status flags 0x%02h, must set 0x%02h and clear 0x%02h", chan, what, flags,
                     st.must_set, st.must_clear));
    if (flags[7])
      fail($sformatf("ch%0d status flag bit 7 set", chan));
    if (lost_state == 2 && !flags[6])
      fail($sformatf("ch%0d status after a lost message lacks EGRESS_LOST", chan));
    if (lost_state == 0 && flags[6])
      fail($sformatf("ch%0d status has EGRESS_LOST with no message lost", chan));
    if (lost_state == 2)
      lost_state = 0;
    status_exponent[chan] = int'(w2[7:0]);
    if (st.model >= 0 && (w0 != case_status[st.model] || w1 != case_status[st.model + 1] || w2 != case_status[st.model + 2]))
      fail($sformatf("ch%0d status 0x%04h 0x%04h 0x%04h, the model's is 0x%04h 0x%04h 0x%04h", chan, w0, w1, w2,
                     case_status[st.model], case_status[st.model + 1], case_status[st.model + 2]));
    if (int'(w1) != want_snaps)
      fail($sformatf("ch%0d %s status snapshots %0d, integration had %0d", chan, what, w1, want_snaps));
    if (st.nulls_used >= 0 && int'(w0[9:8]) != st.nulls_used)
      fail($sformatf("ch%0d %s status nulls_used %0d, want %0d", chan, what, w0[9:8], st.nulls_used));
    if (w2[15:8] != 8'h00)
      fail($sformatf("ch%0d status word 2 upper byte 0x%02h", chan, w2[15:8]));
    if (st.exponent >= 0 && int'(w2[7:0]) != st.exponent)
      fail($sformatf("ch%0d %s status exponent %0d, want %0d", chan, what, w2[7:0], st.exponent));
    if (st.kind == EVENT_UPDATE && ($realtime - integs[id].last_time) / clk_period > real'(BOUND))
      fail($sformatf("ch%0d update status came %0.0f cycles after its last word, bound %0d", chan,
                     ($realtime - integs[id].last_time) / clk_period, BOUND));
    if (flags & DROPPED)
      dropped_update_count++;
    if (st.version >= 0 && (flags & PUBLISHED)) begin
      core_ver[chan] = st.version;
      ver_published[st.version] = $realtime;
      check_publish_gap(st.version);
    end
    if (st.version >= 0 && (flags & DROPPED)) begin
      if (ver_seen[st.version])
        fail($sformatf("ch%0d update reported dropped was seen at the beamformer", chan));
      foreach (pending[chan][index])
        if (pending[chan][index] == st.version) begin
          pending[chan].delete(index);
          break;
        end
    end
    note($sformatf("ch%0d %s status: flags 0x%02h, nulls %0d, snapshots %0d, exponent %0d", chan, what, flags,
                   w0[9:8], w1, w2[7:0]));
  endtask

  task automatic take_error(input int code, input int arg);
    int opcode;
    int chan;
    checks++;
    if (code == 1) begin
      if (bad_queue.size() == 0) begin
        fail($sformatf("bad-packet report (arg %0d) with no bad packet sent", arg));
        return;
      end
      opcode = bad_queue.pop_front();
      if ((arg & 15) != opcode)
        fail($sformatf("bad-packet report arg %0d, the bad packet had opcode %0d", arg, opcode));
    end else if (code == 2) begin
      chan = arg & 3;
      drop_vectors_count++;
      if (drops_due[chan] > 0)
        drops_due[chan]--;
      if (trunc_pending[chan] > 0) begin
        trunc_pending[chan]--;
      end else if (integ_now[chan] >= 0) begin
        integs[integ_now[chan]].drops++;
        integs[integ_now[chan]].perturbed = 1'b1;
      end
      note($sformatf("dropped-vector report for ch%0d", chan));
    end else begin
      fail($sformatf("report with code %0d arg 0x%02h", code, arg));
    end
  endtask

  task automatic egress_sample(input longint edge_index);
    int want;
    if (!judge_core) begin
      message_len = 0;
      return;
    end
    if (!core_up || edge_index <= accept_edge) begin
      if (out_valid)
        fail("out_valid while the core is in reset");
      message_len = 0;
      return;
    end
    if (!out_valid) begin
      if (out_data != 16'd0 || out_last)
        fail($sformatf("out_data 0x%04h out_last %0d while out_valid is 0", out_data, out_last));
      if (message_len != 0)
        fail("egress message broken by an idle cycle");
      message_len = 0;
      return;
    end
    message[message_len] = out_data;
    message_len++;
    want = message_length(message[0][15:12]);
    if (want == 0) begin
      fail($sformatf("egress word 0x%04h starts no known message", message[0]));
      message_len = 0;
    end else if (message_len < want) begin
      if (out_last) begin
        fail($sformatf("out_last on word %0d of a %0d-word message", message_len, want));
        message_len = 0;
      end
    end else begin
      if (!out_last)
        fail($sformatf("no out_last on the last word of message 0x%04h", message[0]));
      message_len = 0;
      case (message[0][15:12])
        4'h5: begin
          if (message[0][11:8] != 4'h0)
            fail($sformatf("read response header 0x%04h", message[0]));
          take_read_response(int'(message[0][7:0]), int'(message[1]));
        end
        4'h8: take_status(message[0], message[1], message[2]);
        default: take_error(int'(message[0][11:8]), int'(message[0][7:0]));
      endcase
    end
  endtask

  // Flag overdue statuses and buffers
  task automatic check_deadlines();
    for (int c = 0; c < 4; c++) begin
      if (status_queue[c].size() > 0 && $realtime > status_queue[c][0].due && status_queue[c][0].due > 0.0) begin
        fail($sformatf("ch%0d status of an integration end is overdue", c));
        status_queue[c][0].due = -1.0;
      end
      if (pending[c].size() > 0 && bf_running && ver_due[pending[c][0]] > 0.0 && $realtime > ver_due[pending[c][0]]) begin
        fail($sformatf("ch%0d update did not reach the beamformer within %0d cycles", c, BOUND + LATE));
        ver_due[pending[c][0]] = -1.0;
      end
    end
  endtask

  // Run the core side on each clk edge
  always @(posedge clk) begin
    clk_count++;
    account_word(clk_count);
    egress_sample(clk_count);
    if ((clk_count & 63) == 0)
      check_deadlines();
    prepare_word(clk_count + 1);
    in_valid <= driven.valid;
    in_type <= driven.kind;
    in_chan <= driven.chan;
    in_sov <= driven.sov;
    in_data <= driven.data;
    -> core_tick;
  end

  function automatic real magnitude(input real value);
    return value < 0.0 ? -value : value;
  endfunction

  // Check a learned buffer
  task automatic check_projection(input int v);
    int chan;
    real u_re [16];
    real u_im [16];
    real norm;
    real dot_re;
    real dot_im;
    real y_re;
    real y_im;
    real w_re;
    real w_im;
    real deviation;
    real worst;
    real peak;
    real leak_re;
    real leak_im;
    real out_power;
    real depth;
    int out_re;
    int out_im;
    chan = ver_chan[v];
    norm = $sqrt(steer_power[chan]);
    for (int e = 0; e < 16; e++) begin
      u_re[e] = steer_re[chan][e] / norm;
      u_im[e] = steer_im[chan][e] / norm;
    end
    for (int b = 0; b < 4; b++) begin
      if (!written[chan][b]) begin
        for (int e = 0; e < 16; e++)
          if (ver_data[v][b * 16 + e] != 32'd0)
            fail($sformatf("ch%0d beam %0d was never written but reads nonzero", chan, b));
        continue;
      end
      dot_re = 0.0;
      dot_im = 0.0;
      for (int e = 0; e < 16; e++) begin
        w_re = real'($signed(weights[chan][b][e][31:16]));
        w_im = real'($signed(weights[chan][b][e][15:0]));
        dot_re += u_re[e] * w_re + u_im[e] * w_im;
        dot_im += u_re[e] * w_im - u_im[e] * w_re;
      end
      worst = 0.0;
      peak = 0.0;
      leak_re = 0.0;
      leak_im = 0.0;
      out_power = 0.0;
      for (int e = 0; e < 16; e++) begin
        w_re = real'($signed(weights[chan][b][e][31:16]));
        w_im = real'($signed(weights[chan][b][e][15:0]));
        y_re = w_re - (u_re[e] * dot_re - u_im[e] * dot_im);
        y_im = w_im - (u_re[e] * dot_im + u_im[e] * dot_re);
        if (magnitude(y_re) > peak)
          peak = magnitude(y_re);
        if (magnitude(y_im) > peak)
          peak = magnitude(y_im);
        out_re = int'($signed(ver_data[v][b * 16 + e][31:16]));
        out_im = int'($signed(ver_data[v][b * 16 + e][15:0]));
        deviation = magnitude(real'(out_re) - y_re / 4.0);
        if (deviation > worst)
          worst = deviation;
        deviation = magnitude(real'(out_im) - y_im / 4.0);
        if (deviation > worst)
          worst = deviation;
        leak_re += u_re[e] * out_re + u_im[e] * out_im;
        leak_im += u_re[e] * out_im - u_im[e] * out_re;
        out_power += real'(out_re) * out_re + real'(out_im) * out_im;
      end
      depth = (leak_re * leak_re + leak_im * leak_im) / (out_power > 1.0 ? out_power : 1.0);
      checks++;
      note($sformatf("ch%0d beam %0d against float (P w)/4: worst %0.1f LSB, full-scale peak %0.0f, null leak %0.2e",
                     chan, b, worst, peak, depth));
      if (worst > 128.0)
        fail($sformatf("ch%0d beam %0d is %0.1f LSB from (P w)/4", chan, b, worst));
      if (depth > 1.0e-4)
        fail($sformatf("ch%0d beam %0d leaks %0.2e of its power toward the interferer", chan, b, depth));
    end
  endtask

  task automatic check_overlap(input int v);
    int chan;
    bit found;
    logic [31:0] value;
    chan = ver_chan[v];
    for (int b = 0; b < 4; b++)
      for (int e = 0; e < 16; e++) begin
        value = ver_data[v][b * 16 + e];
        if (b != history_beam || chan != history_chan) begin
          if (value != (written[chan][b] ? pack_iq(quarter(int'($signed(weights[chan][b][e][31:16]))),
                                                   quarter(int'($signed(weights[chan][b][e][15:0])))) : 32'd0))
            fail($sformatf("ch%0d beam %0d element %0d reads 0x%08h, not its weight at quarter scale", chan, b, e, value));
          continue;
        end
        found = 1'b0;
        foreach (weight_history[e][index])
          if (value == pack_iq(quarter(int'($signed(weight_history[e][index][31:16]))),
                               quarter(int'($signed(weight_history[e][index][15:0])))))
            found = 1'b1;
        if (!found)
          fail($sformatf("ch%0d beam %0d element %0d reads 0x%08h, which no written version gives", chan, b, e, value));
      end
    checks++;
    note($sformatf("ch%0d beam %0d elements checked against %0d written versions each", chan, history_beam,
                   weight_history[0].size()));
  endtask

  // Resolve beamformer reads against the buffer versions
  task automatic arrive(input int chan, input int v, input real sample_time);
    int id;
    int cycles;
    if (!ver_seen[v]) begin
      arrival_count[chan]++;
      arrival_time[v] = sample_time;
    end else begin
      cur_ver[chan] = v;
      note($sformatf("ch%0d published buffer applied again at word 0", chan));
      return;
    end
    ver_seen[v] = 1'b1;
    cur_ver[chan] = v;
    last_arrived[chan] = v;
    check_publish_gap(v);
    strict_next[chan] = 1'b0;
    id = ver_integ[v];
    if (id < 0 || !ver_timed[v]) begin
      note($sformatf("ch%0d buffer applied at the beamformer (not timed), %s", chan, ver_label[v]));
      return;
    end
    cycles = $rtoi((sample_time - integs[id].last_time) / clk_period);
    checks++;
    note($sformatf("ch%0d update of integration %0d applied after %0d cycles, %s", chan, integs[id].k, cycles, ver_label[v]));
    if (cycles > BOUND)
      fail($sformatf("ch%0d update took %0d cycles, bound %0d", chan, cycles, BOUND));
    else if (cycles > SCHEDULE)
      fail($sformatf("ch%0d update took %0d cycles, the engine schedule allows %0d", chan, cycles, SCHEDULE));
    if (cycles > update_cycles_max)
      update_cycles_max = cycles;
    update_cycles_count++;
  endtask

  task automatic switch_to(input int chan, input int index, input real sample_time);
    int v;
    for (int skipped = 0; skipped < index; skipped++) begin
      v = pending[chan].pop_front();
      note($sformatf("ch%0d update skipped at the beamformer, a later one was published first", chan));
    end
    v = pending[chan].pop_front();
    pass_ver[chan] = v;
    arrive(chan, v, sample_time);
  endtask

  task automatic learn_word(input int v, input int w, input logic [31:0] data);
    ver_data[v][w] = data;
    ver_learned[v][w] = 1'b1;
  endtask

  task automatic finish_learning(input int chan, input int v);
    ver_complete[v] = 1'b1;
    ver_kind[v] = KIND_KNOWN;
    note($sformatf("ch%0d buffer learned from one pass, later passes must repeat it", chan));
    case (ver_check[v])
      CHECK_PROJECT: check_projection(v);
      CHECK_OVERLAP: check_overlap(v);
      default: ;
    endcase
  endtask

  task automatic resolve_word0(input int chan, input logic [31:0] data, input real sample_time);
    int candidate;
    int matched;
    bit match_cur;
    pass_alt[chan] = -1;
    pass_whole[chan] = 1'b1;
    pass_next[chan] = 0;
    matched = -1;
    match_cur = word_matches(cur_ver[chan], 0, data) && ver_complete[cur_ver[chan]];
    // A first update after reset needs no acknowledgement, so the next one can overtake it unseen
    for (int index = 0; index < pending[chan].size() && index < 2; index++) begin
      candidate = pending[chan][index];
      if (index > 0 && !ver_first[pending[chan][0]])
        break;
      if (ver_kind[candidate] == KIND_LEARN) begin
        if (!match_cur) begin
          matched = index;
          break;
        end
        continue;
      end
      if (word_matches(candidate, 0, data)) begin
        matched = index;
        break;
      end
    end
    if (strict_next[chan]) begin
      strict_next[chan] = 1'b0;
      checks++;
      if (matched != 0) begin
        fail($sformatf("ch%0d first word 0 read %s returned 0x%08h, not the published buffer", chan, strict_reason[chan], data));
        pass_ver[chan] = cur_ver[chan];
        return;
      end
      switch_to(chan, 0, sample_time);
      return;
    end
    if (matched >= 0 && !(match_cur && ver_kind[pending[chan][matched]] == KIND_KNOWN)) begin
      switch_to(chan, matched, sample_time);
      if (ver_kind[pass_ver[chan]] == KIND_LEARN)
        learn_word(pass_ver[chan], 0, data);
      return;
    end
    if (matched >= 0 && match_cur && settled(pending[chan][matched]) &&
        first_difference(cur_ver[chan], pending[chan][matched]) == 63 &&
        word_matches(cur_ver[chan], 63, ver_data[pending[chan][matched]][63])) begin
      ver_timed[pending[chan][matched]] = 1'b0;
      switch_to(chan, matched, sample_time);
      return;
    end
    if (matched >= 0 && match_cur) begin
      pass_ver[chan] = cur_ver[chan];
      pass_alt[chan] = matched;
      pass_alt_time[chan] = sample_time;
      return;
    end
    if (match_cur) begin
      pass_ver[chan] = cur_ver[chan];
      if (pending[chan].size() > 0 && ver_kind[pending[chan][0]] == KIND_LEARN) begin
        pass_alt[chan] = 0;
        pass_alt_time[chan] = sample_time;
      end
      return;
    end
    fail($sformatf("ch%0d word 0 read 0x%08h, which neither the applied nor a published buffer holds", chan, data));
    pass_ver[chan] = cur_ver[chan];
  endtask

  task automatic check_word(input int chan, input int w, input logic [31:0] data);
    int v;
    int alt;
    bit match_v;
    bit match_alt;
    v = pass_ver[chan];
    if (w != pass_next[chan])
      pass_whole[chan] = 1'b0;
    pass_next[chan] = w + 1;
    if (pass_alt[chan] >= 0) begin
      alt = pending[chan][pass_alt[chan]];
      match_v = word_matches(v, w, data);
      match_alt = (ver_kind[alt] == KIND_LEARN) ? !match_v : word_matches(alt, w, data);
      if (ver_kind[alt] == KIND_LEARN && match_v) begin
        // A new buffer that equals the applied one is taken at the end of a whole pass, untimed
        if (w == 63 && pass_whole[chan] && settled(alt)) begin
          ver_timed[alt] = 1'b0;
          switch_to(chan, pass_alt[chan], pass_alt_time[chan]);
          pass_alt[chan] = -1;
          for (int prior = 0; prior < 64; prior++)
            learn_word(alt, prior, ver_kind[v] == KIND_ZERO ? 32'd0 : ver_data[v][prior]);
          finish_learning(chan, alt);
        end
        return;
      end
      if (match_alt && !match_v) begin
        switch_to(chan, pass_alt[chan], pass_alt_time[chan]);
        pass_alt[chan] = -1;
        if (ver_kind[alt] == KIND_LEARN) begin
          for (int prior = 0; prior < w; prior++)
            learn_word(alt, prior, ver_kind[v] == KIND_ZERO ? 32'd0 : ver_data[v][prior]);
          learn_word(alt, w, data);
          if (w == 63 && pass_whole[chan])
            finish_learning(chan, alt);
        end
        return;
      end
      if (match_v && !match_alt)
        pass_alt[chan] = -1;
      if (match_v)
        return;
    end
    if (ver_kind[v] == KIND_LEARN && !ver_learned[v][w]) begin
      learn_word(v, w, data);
      if (w == 63) begin
        if (pass_whole[chan])
          finish_learning(chan, v);
        else
          fail($sformatf("ch%0d new buffer was not read as a whole pass", chan));
      end
      return;
    end
    if (!word_matches(v, w, data))
      fail($sformatf("ch%0d word %0d read 0x%08h, its applied buffer holds 0x%08h (wrong data or a torn pass)",
                     chan, w, data, ver_data[v][w]));
  endtask

  task automatic handle_read(input logic [7:0] addr, input logic [31:0] data, input real sample_time);
    int chan;
    int w;
    chan = int'(addr[7:6]);
    w = int'(addr[5:0]);
    reads_checked++;

    // Reads already in the pipe when rst_n falls may return the old word or zero
    if (sample_time > core_reset_time - 4.5 * bf_period && sample_time < core_reset_time + 1.5 * bf_period) begin
      if (data != 32'd0 && !word_matches(lenient_ver[chan], w, data))
        fail($sformatf("ch%0d word %0d read 0x%08h across the core reset", chan, w, data));
      return;
    end
    if (w == 0)
      resolve_word0(chan, data, sample_time);
    check_word(chan, w, data);
  endtask

  // Check read data half a cycle after each edge
  always @(negedge bf_clk) begin
    longint slot;
    if (!judge_bf) begin
      last_read_data = bf_rd_data;
    end else if (!bf_rst_n) begin
      if (bf_rd_data != 32'd0)
        fail($sformatf("bf_rd_data 0x%08h in the beamformer reset", bf_rd_data));
      last_read_data = bf_rd_data;
    end else begin
      slot = (bf_count - 3) & 15;
      if (bf_count >= 3 && hist_en[slot] && stop_checking) begin
        check_stop_read(hist_addr[slot], bf_rd_data, bf_count - 3, hist_time[slot]);
        hist_en[slot] = 1'b0;
      end else if (bf_count >= 3 && hist_en[slot]) begin
        handle_read(hist_addr[slot], bf_rd_data, hist_time[slot]);
        hist_en[slot] = 1'b0;
      end else if (bf_rd_data != last_read_data) begin
        fail($sformatf("bf_rd_data changed to 0x%08h with no read arriving", bf_rd_data));
      end
      last_read_data = bf_rd_data;
    end
  end

  // Issue read requests
  function automatic int first_difference(input int a, input int b);
    for (int w = 0; w < 64; w++)
      if ((ver_kind[a] == KIND_ZERO ? 32'd0 : ver_data[a][w]) != (ver_kind[b] == KIND_ZERO ? 32'd0 : ver_data[b][w]))
        return w;
    return 63;
  endfunction

  task automatic choose_pass();
    int chan;
    read_active = 1'b0;
    if (align_on) begin
      read_active = 1'b1;
      read_chan = align_chan;
      read_word = 0;
      read_last = 63;
      return;
    end
    if (read_mode == READ_POLL) begin
      for (int step = 1; step <= 4; step++) begin
        chan = (read_robin + step) % 4;
        if (read_mask[chan] && pending[chan].size() > 0) begin
          read_robin = chan;
          read_active = 1'b1;
          read_chan = chan;
          read_word = 0;
          read_last = (ver_kind[pending[chan][0]] == KIND_LEARN) ? 63 : first_difference(cur_ver[chan], pending[chan][0]);
          return;
        end
      end
    end
    for (int step = 1; step <= 4; step++) begin
      chan = (read_robin + step) % 4;
      if (read_mask[chan]) begin
        read_robin = chan;
        read_active = 1'b1;
        read_chan = chan;
        read_word = 0;
        read_last = 63;
        return;
      end
    end
  endtask

  task automatic next_request(output bit enable, output logic [7:0] addr);
    enable = 1'b0;
    addr = random32() & 255;
    if (read_mode == READ_OFF || read_hold)
      return;
    if (park_on) begin
      enable = 1'b1;
      addr = park_addr;
      return;
    end
    if (read_restart) begin
      enable = 1'b1;
      addr = 8'h00;
      if (bf_up && bf_count + 1 >= bf_accept_edge) begin
        read_restart = 1'b0;
        read_active = 1'b1;
        read_chan = 0;
        read_word = 1;
        read_last = 63;
      end
      return;
    end
    if (!read_active)
      choose_pass();
    if (!read_active)
      return;
    if (read_gap_pct > 0 && !align_on && read_last == 63 && random_below(100) < read_gap_pct)
      return;
    if (read_chan == hold_chan && read_word == hold_word) begin
      read_hold = 1'b1;
      hold_chan = -1;
      return;
    end
    enable = 1'b1;
    addr = {read_chan[1:0], read_word[5:0]};
    read_word++;
    if (read_word > read_last)
      read_active = 1'b0;
  endtask

  // Run the beamformer side on each bf_clk edge
  always @(posedge bf_clk) begin
    bit enable;
    logic [7:0] addr;
    longint slot;
    bf_count++;
    slot = bf_count & 15;
    hist_en[slot] = judge_bf && bf_rd_en && bf_up && bf_count >= bf_accept_edge;
    hist_addr[slot] = bf_rd_addr;
    hist_time[slot] = $realtime;
    next_request(enable, addr);
    bf_rd_en <= enable;
    bf_rd_addr <= addr;
    -> bf_tick;
  end

  // Apply resets and their effect on the predictions
  task automatic core_reset_model();
    core_up = 1'b0;
    judge_core = 1'b1;
    core_reset_time = $realtime;
    for (int c = 0; c < 4; c++) begin
      lenient_ver[c] = pass_ver[c];
      integ_now[c] = -1;
      status_queue[c].delete();
      pending[c].delete();
      cur_ver[c] = 0;
      core_ver[c] = -1;
      pass_ver[c] = 0;
      pass_alt[c] = -1;
      strict_next[c] = 1'b0;
      threshold[c] = 32'hFFFFFFFF;
      nulls[c] = 0;
      last_status[c] = 16'd0;
      last_snapshots[c] = 16'd0;
      trunc_pending[c] = 0;
      drop_next[c] = 1'b0;
      overlap_next[c] = 1'b0;
      for (int b = 0; b < 4; b++)
        written[c][b] = 1'b0;
    end
    read_queue.delete();
    bad_queue.delete();
    word_queue.delete();
    urgent_queue.delete();
    lost_state = 0;
    vec_on = 1'b0;
    packet_open = 1'b0;
    length_now = 2048;
    length_pending = 1'b0;
    epoch_start = 0;
    epoch_index = 0;
    drop_vectors_count = 0;
    bad_packet_count = 0;
    lost_count = 0;
    dropped_update_count = 0;
    message_len = 0;
  endtask

  task automatic bf_reset_model();
    int keep [$];
    bf_up = 1'b0;
    judge_bf = 1'b1;
    for (int c = 0; c < 4; c++) begin
      keep.delete();
      if (core_ver[c] >= 0) begin
        keep.push_back(core_ver[c]);
        foreach (pending[c][index])
          if (pending[c][index] > core_ver[c])
            keep.push_back(pending[c][index]);
        pending[c] = keep;
        strict_next[c] = 1'b1;
        strict_reason[c] = "after the beamformer reset";
        ver_timed[core_ver[c]] = 1'b0;
        ver_due[core_ver[c]] = 0.0;
      end
      cur_ver[c] = 0;
      pass_ver[c] = 0;
      pass_alt[c] = -1;
    end
  endtask

  task automatic assert_core_reset();
    word_t w;
    junk_queue.delete();
    for (int index = 0; index < 64; index++) begin
      w.valid = 1'b1;
      w.kind = 1'b1;
      w.chan = 2'd0;
      w.sov = 1'b1;
      w.data = {4'(OP_READ), 12'h000};
      junk_queue.push_back(w);
    end
    @(posedge clk);
    #(clk_period * (0.1 + 0.3 * random_fraction()));
    rst_n = 1'b0;
    core_reset_model();
  endtask

  // Read a register at the first accepting edge, after two ignored ones
  task automatic release_core_reset(input int cycles);
    word_t w;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    accept_edge = clk_count + 3;
    core_up = 1'b1;
    w.valid = 1'b1;
    w.kind = 1'b1;
    w.chan = 2'd0;
    w.sov = 1'b1;
    w.data = {4'(OP_READ), 12'h001};
    urgent_queue.push_back(w);
  endtask

  task automatic assert_bf_reset();
    @(posedge bf_clk);
    #(bf_period * (0.1 + 0.3 * random_fraction()));
    bf_rst_n = 1'b0;
    bf_reset_model();
    read_restart = 1'b1;
    read_active = 1'b0;
  endtask

  task automatic release_bf_reset(input int cycles);
    repeat (cycles) @(posedge bf_clk);
    @(negedge bf_clk);
    bf_rst_n = 1'b1;
    bf_accept_edge = bf_count + 3;
    bf_up = 1'b1;
  endtask

  task automatic core_reset(input int cycles);
    note($sformatf("core reset, %0d cycles low", cycles));
    assert_core_reset();
    fork
      release_core_reset(cycles);
      begin
        repeat (5) @(posedge bf_clk);
      end
    join
  endtask

  task automatic bf_reset(input int cycles);
    note($sformatf("beamformer reset, %0d cycles low", cycles));
    assert_bf_reset();
    release_bf_reset(cycles);
  endtask

  // Send configuration packets
  task automatic push_word(input bit kind, input int chan, input bit sov, input logic [15:0] data);
    word_t w;
    w.valid = 1'b1;
    w.kind = kind;
    w.chan = chan[1:0];
    w.sov = sov;
    w.data = data;
    word_queue.push_back(w);
  endtask

  task automatic push_gap(input int cycles);
    word_t w;
    w.valid = 1'b0;
    w.kind = 1'b1;
    w.chan = 2'd0;
    w.sov = 1'b0;
    w.data = 16'd0;
    repeat (cycles) word_queue.push_back(w);
  endtask

  task automatic send_length(input int length);
    push_word(1, 0, 1, {4'(OP_LENGTH), 12'h000});
    push_word(1, 0, 0, length[15:0]);
  endtask

  task automatic send_threshold(input int chan, input logic [31:0] value);
    push_word(1, chan, 1, {4'(OP_THRESHOLD), 12'h000});
    push_word(1, chan, 0, value[31:16]);
    push_word(1, chan, 0, value[15:0]);
  endtask

  task automatic send_nulls(input int chan, input int count);
    push_word(1, chan, 1, {4'(OP_NULLS), 10'd0, count[1:0]});
  endtask

  task automatic send_weights(input int chan, input int beam, input logic [31:0] values [16]);
    push_word(1, chan, 1, {4'(OP_WEIGHTS), 10'd0, beam[1:0]});
    for (int e = 0; e < 16; e++) begin
      push_word(1, chan, 0, values[e][31:16]);
      push_word(1, chan, 0, values[e][15:0]);
    end
  endtask

  task automatic send_read(input int addr);
    push_word(1, 0, 1, {4'(OP_READ), 4'h0, addr[7:0]});
    push_gap(2);
  endtask

  task automatic send_case_weights(input int chan);
    logic [31:0] values [16];
    for (int b = 0; b < 4; b++) begin
      for (int e = 0; e < 16; e++)
        values[e] = case_weights[(chan * 4 + beam_source[chan][b]) * 16 + e];
      send_weights(chan, b, values);
    end
  endtask

  task automatic send_case_config_channel(input int chan);
    send_threshold(chan, case_config[1 + chan]);
    send_nulls(chan, int'(case_config[5 + chan]));
    send_case_weights(chan);
  endtask

  task automatic send_case_config();
    for (int c = 0; c < 4; c++)
      send_case_config_channel(c);
    if (case_config[0] != 32'd2048)
      send_length(int'(case_config[0]));
  endtask

  task automatic send_full_scale_weights(input int chan, input int beam_mask);
    logic [31:0] values [16];
    for (int b = 0; b < 4; b++) begin
      if (((beam_mask >> b) & 1) == 0)
        continue;
      for (int e = 0; e < 16; e++)
        values[e] = full_scale_weight(b, e);
      send_weights(chan, b, values);
    end
  endtask

  task automatic read_registers(input int first, input int last);
    for (int addr = first; addr <= last; addr++)
      send_read(addr);
  endtask

  // Wait for events
  task automatic wait_queue_empty();
    while (word_queue.size() > 0)
      @(core_tick);
  endtask

  task automatic wait_frame(input longint frame);
    while (current_frame() < frame)
      @(core_tick);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(core_tick);
  endtask

  task automatic wait_arrival(input int chan, input int count);
    real limit;
    limit = $realtime + (3.0 * length_now * FRAME + BOUND) * clk_period;
    while (arrival_count[chan] < count && $realtime < limit)
      @(core_tick);
    if (arrival_count[chan] < count)
      fail($sformatf("ch%0d update %0d never reached the beamformer", chan, count - 1));

    // Let a new buffer be read as a whole pass, so that its checks run
    limit = $realtime + 2000.0 * bf_period;
    while (!ver_complete[last_arrived[chan]] && $realtime < limit)
      @(bf_tick);
    if (!ver_complete[last_arrived[chan]])
      fail($sformatf("ch%0d new buffer was never read as a whole pass", chan));
  endtask

  task automatic wait_status(input int chan, input int count);
    real limit;
    limit = $realtime + (3.0 * length_now * FRAME + BOUND) * clk_period;
    while (status_count[chan] < count && $realtime < limit)
      @(core_tick);
    if (status_count[chan] < count)
      fail($sformatf("ch%0d status %0d never arrived", chan, count - 1));
  endtask

  task automatic wait_reads_answered();
    real limit;
    limit = $realtime + 4000.0 * clk_period;
    wait_queue_empty();
    while ((read_queue.size() > 0 || bad_queue.size() > 0) && $realtime < limit)
      @(core_tick);
    wait_cycles(40);
    if (read_queue.size() > 0 && !read_lossy)
      fail($sformatf("%0d register reads got no response", read_queue.size()));
    if (bad_queue.size() > 0)
      fail($sformatf("%0d bad packets got no report", bad_queue.size()));
  endtask

  // Start from power-up
  task automatic power_up(input bit random_start);
    word_t w;
    rst_n = 1'b1;
    bf_rst_n = 1'b1;
    if (random_start) begin
      note("random start: random words and reads while both resets are low");
      read_mode = READ_PASSES;
      read_gap_pct = 10;
      for (int index = 0; index < 6; index++) begin
        w.valid = random32() & 1;
        w.kind = random32() & 1;
        w.chan = random32() & 3;
        w.sov = random32() & 1;
        w.data = random32() & 16'hFFFF;
        junk_queue.push_back(w);
      end
    end
    for (int index = 0; index < 30; index++) begin
      w.valid = 1'b1;
      w.kind = 1'b1;
      w.chan = 2'd0;
      w.sov = 1'b1;
      w.data = {4'(OP_READ), 12'h000};
      junk_queue.push_back(w);
    end

    // Let both resets fall after time 0, so that the asynchronous clear sees an edge
    #(2.0);
    rst_n = 1'b0;
    bf_rst_n = 1'b0;
    core_reset_model();
    bf_reset_model();
    core_reset_time = -1000.0;
    read_restart = 1'b1;
  endtask

  // Release both resets
  task automatic release_both(input int core_cycles, input int bf_cycles);
    fork
      release_core_reset(core_cycles);
      release_bf_reset(bf_cycles);
    join
  endtask

  task automatic default_state();
    for (int c = 0; c < 4; c++) begin
      source[c] = SRC_CASE;
      read_mask[c] = 1'b1;
      integ_now[c] = -1;
      cur_ver[c] = 0;
      core_ver[c] = -1;
      pass_ver[c] = 0;
      pass_alt[c] = -1;
      lenient_ver[c] = 0;
      status_count[c] = 0;
      arrival_count[c] = 0;
      extra_vectors[c] = 0;
      truncate_next[c] = 0;
      for (int b = 0; b < 4; b++)
        beam_source[c][b] = b;
    end
    for (int c = 0; c < 4; c++) begin
      update_delay[c] = 0.0;
      last_arrived[c] = 0;
      status_exponent[c] = 0;
      pass_whole[c] = 1'b0;
      pass_next[c] = 0;
      skip_frames[c].delete();
      stretch_frames[c].delete();
      burst_frames[c].delete();
      drops_due[c] = 0;
    end
    for (int slot = 0; slot < 16; slot++)
      hist_en[slot] = 1'b0;
    interleave = 1'b0;
    exact_status = 1'b0;
    read_lossy = 1'b0;
    read_hold = 1'b0;
    read_active = 1'b0;
    read_restart = 1'b0;
    read_robin = 0;
    read_chan = 0;
    read_word = 0;
    read_last = 0;
    align_on = 1'b0;
    align_chan = 0;
    vec_turn = 1'b0;
    vec_stretch = 1'b0;
    burst_left = 0;
    burst_chan = 0;
    quiet = 1'b0;
    reads_checked = 0;
    junk_queue.delete();
    ver_count = 0;
    void'(new_version(0, KIND_ZERO));
    integ_count = 0;
    history_chan = -1;
    history_beam = -1;
    read_mode = READ_POLL;
    read_gap_pct = 0;
    hold_chan = -1;
    hold_word = -1;
    park_on = 1'b0;
    park_addr = 8'h00;
    stop_checking = 1'b0;
    stop_edge = -1;
    applied_zero = 1'b1;
    next_on = 1'b0;
    late_on = 1'b0;
    late_dropped = 1'b0;
    record_fill = -1;
    apply_time = 0.0;
    zero_reads = 0;
    stop_failures = 0;
    for (int addr = 0; addr < 256; addr++)
      register_read[addr] = -1;
    update_cycles_max = 0;
    update_cycles_count = 0;
    clk_count = 0;
    bf_count = 0;
    accept_edge = 1 << 40;
    bf_accept_edge = 1 << 40;
    core_reset_time = -1000.0;
    last_read_data = 32'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'd0;
    bf_rd_en = 1'b0;
    bf_rd_addr = 8'd0;
    in_valid = 1'b0;
    in_type = 1'b0;
    in_chan = 2'd0;
    in_sov = 1'b0;
    in_data = 16'd0;
    driven = idle_word();
    driven.valid = 1'b0;
    core_reset_model();
    judge_core = 1'b0;
    judge_bf = 1'b0;
  endtask

  task automatic finish_run();
    int open_items;
    if (finished)
      return;
    finished = 1'b1;
    open_items = 0;
    for (int c = 0; c < 4; c++)
      if (status_queue[c].size() > 0 && status_queue[c][0].due < $realtime)
        open_items++;
    if (open_items > 0)
      fail($sformatf("%0d integration ends are still without status", open_items));
    note($sformatf("%0d checks, %0d beamformer reads compared, %0d updates timed, longest %0d cycles",
                   checks, reads_checked, update_cycles_count, update_cycles_max));
    note($sformatf("simulated %0d core cycles", clk_count));
    if (failures == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures, %0d checks", failures, checks);
    $finish;
  endtask

  // Stop a run that hangs
  initial begin
    watchdog_ns = 1.0e9;
    forever begin
      #(100000.0);
      if ($realtime > watchdog_ns && !finished) begin
        fail($sformatf("watchdog: run still going at %0.1f us", $realtime / 1000.0));
        finish_run();
      end
    end
  end

  `include "rfi_engine_tb_runs.svh"

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    prng = 64'h9E3779B97F4A7C15 ^ longint'(seed);
    failures = 0;
    checks = 0;
    finished = 1'b0;
    case_loaded = 1'b0;
    make_steering();
    default_state();
    note($sformatf("run %s, seed %0d, clk %0.3f ns, bf_clk %0.3f ns", test_name, seed, clk_period, bf_period));
    case (test_name)
      "workload": run_workload();
      "element": run_element();
      "bf_stop": run_bf_stop();
      "reset": run_reset();
      "length": run_length();
      "longest": run_longest();
      "weights": run_weights();
      "stream": run_stream();
      "reset_stop": run_reset_stop();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
