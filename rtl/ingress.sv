// Ingress stream parser

module ingress #(
  parameter int ROT_MULTS = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic         in_type,
  input  logic [1:0]   in_chan,
  input  logic         in_sov,
  input  logic [15:0]  in_data,

  output logic         vec_done,
  output logic [1:0]   vec_chan,
  output logic         vec_buffer,
  output logic         vec_stored,
  output logic [511:0] vec_data,
  input  logic [1:0]   vec_release,
  input  logic         vec_drop,
  input  logic [1:0]   vec_drop_chan,

  output logic [15:0]  cfg_length,
  output logic [127:0] cfg_threshold,
  output logic [7:0]   cfg_nulls,

  output logic         win_we,
  output logic [7:0]   win_addr,
  output logic [31:0]  win_data,
  output logic         win_done,

  output logic         err_valid,
  output logic [3:0]   err_code,
  output logic [7:0]   err_arg,
  output logic [1:0]   err_lost,
  output logic         rd_valid,
  output logic [7:0]   rd_addr,

  output logic [15:0]  dropped_vectors,
  output logic [15:0]  bad_packets
);

  localparam logic [15:0] LENGTH_MIN = (ROT_MULTS == 4) ? 16'd3072 : 16'd2048;
  localparam logic [15:0] LENGTH_MAX = 16'd65532;

  localparam logic [3:0] OP_SET_LENGTH    = 4'd1;
  localparam logic [3:0] OP_SET_THRESHOLD = 4'd2;
  localparam logic [3:0] OP_SET_NULLS     = 4'd3;
  localparam logic [3:0] OP_SET_WEIGHTS   = 4'd4;
  localparam logic [3:0] OP_READ_REG      = 4'd5;

  localparam logic [3:0] ERR_BAD_PACKET     = 4'd1;
  localparam logic [3:0] ERR_DROPPED_VECTOR = 4'd2;

  // Port registers
  logic        valid_q;
  logic        type_q;
  logic [1:0]  chan_q;
  logic        sov_q;
  logic [15:0] data_q;
  logic        length_ok;

  // The length check is registered beside the word, because data_q fans out across the unit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q   <= 1'b0;
      type_q    <= 1'b0;
      chan_q    <= 2'd0;
      sov_q     <= 1'b0;
      data_q    <= 16'd0;
      length_ok <= 1'b0;
    end else begin
      valid_q   <= in_valid;
      type_q    <= in_type;
      chan_q    <= in_chan;
      sov_q     <= in_sov;
      data_q    <= in_data;
      length_ok <= in_data[1:0] == 2'b00 && in_data >= LENGTH_MIN && in_data <= LENGTH_MAX;
    end
  end

  // The registered check equals the check of the registered word
  always_ff @(posedge clk) begin
    assert (!rst_n || length_ok == (data_q[1:0] == 2'b00 && data_q >= LENGTH_MIN && data_q <= LENGTH_MAX));
  end

  logic sample_word;
  logic config_word;

  assign sample_word = valid_q && !type_q;
  assign config_word = valid_q && type_q;

  // Vector assembly state
  logic       vector_open;
  logic [3:0] vector_element;
  logic [1:0] vector_chan;
  logic       vector_buffer;
  logic       vector_stored;
  logic [1:0] buffer_busy;

  // Free buffers at a start of vector, counting the one an incomplete vector gives up
  logic [1:0] buffer_free;
  logic       claim_ok;
  logic       claim_buffer;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      buffer_free[b] = !buffer_busy[b] || vec_release[b] || (vector_open && vector_stored && vector_buffer == 1'(b));
    end
  end

  assign claim_ok     = buffer_free != 2'b00;
  assign claim_buffer = !buffer_free[0];

  // Sample word decode
  logic       vector_start;
  logic       vector_incomplete;
  logic       vector_complete;
  logic       write_enable;
  logic       write_buffer;
  logic [3:0] write_element;

  assign vector_start      = sample_word && sov_q;
  assign vector_incomplete = vector_start && vector_open;
  assign vector_complete   = sample_word && !sov_q && vector_open && vector_element == 4'd15;
  assign write_enable      = vector_start ? claim_ok : (sample_word && vector_open && vector_stored);
  assign write_buffer      = vector_start ? claim_buffer : vector_buffer;
  assign write_element     = vector_start ? 4'd0 : vector_element;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_open    <= 1'b0;
      vector_element <= 4'd0;
      vector_chan    <= 2'd0;
      vector_buffer  <= 1'b0;
      vector_stored  <= 1'b0;
    end else if (vector_start) begin
      vector_open    <= 1'b1;
      vector_element <= 4'd1;
      vector_chan    <= chan_q;
      vector_buffer  <= claim_buffer;
      vector_stored  <= claim_ok;
    end else if (sample_word && vector_open) begin
      vector_element <= vector_element + 4'd1;
      if (vector_element == 4'd15) begin
        vector_open <= 1'b0;
      end
    end
  end

  // Buffer ownership
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_busy <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (vector_start && claim_ok && claim_buffer == 1'(b)) begin
          buffer_busy[b] <= 1'b1;
        end else if (vec_release[b] || (vector_incomplete && vector_stored && vector_buffer == 1'(b))) begin
          buffer_busy[b] <= 1'b0;
        end
      end
    end
  end

  // Completed vectors to the accumulator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vec_done   <= 1'b0;
      vec_chan   <= 2'd0;
      vec_buffer <= 1'b0;
      vec_stored <= 1'b0;
    end else begin
      vec_done   <= vector_complete;
      vec_chan   <= vector_chan;
      vec_buffer <= vector_buffer;
      vec_stored <= vector_stored;
    end
  end

  // Vector buffers, one clock gate per element
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar e = 0; e < 16; e++) begin : g_element
      logic        element_clk;
      logic [15:0] element;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (write_enable && write_buffer == 1'(b) && write_element == 4'(e)),
        .test_enable (scan_en),
        .gclk        (element_clk)
      );

      always_ff @(posedge element_clk) begin
        element <= data_q;
      end

      assign vec_data[256*b+16*e +: 16] = element;
    end
  end

  // Configuration packet state
  logic        packet_open;
  logic [3:0]  packet_op;
  logic [1:0]  packet_chan;
  logic [1:0]  packet_beam;
  logic [4:0]  packet_word;
  logic [15:0] packet_hold;

  logic [3:0]  header_op;
  logic        header;
  logic        payload;
  logic        header_opens;
  logic        packet_last;

  assign header_op    = data_q[15:12];
  assign header       = config_word && sov_q;
  assign payload      = config_word && !sov_q && packet_open;
  assign header_opens = header_op == OP_SET_LENGTH || header_op == OP_SET_THRESHOLD || header_op == OP_SET_WEIGHTS;

  always_comb begin
    case (packet_op)
      OP_SET_LENGTH:    packet_last = 1'b1;
      OP_SET_THRESHOLD: packet_last = packet_word == 5'd1;
      default:          packet_last = packet_word == 5'd31;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      packet_op   <= 4'd0;
      packet_chan <= 2'd0;
      packet_beam <= 2'd0;
      packet_word <= 5'd0;
      packet_hold <= 16'd0;
    end else if (header) begin
      packet_open <= header_opens;
      packet_op   <= header_op;
      packet_chan <= chan_q;
      packet_beam <= data_q[1:0];
      packet_word <= 5'd0;
    end else if (payload) begin
      packet_word <= packet_word + 5'd1;
      packet_hold <= data_q;
      if (packet_last) begin
        packet_open <= 1'b0;
      end
    end
  end

  // Configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_length    <= 16'd2048;
      cfg_threshold <= {4{32'hFFFF_FFFF}};
      cfg_nulls     <= 8'd0;
    end else begin
      if (payload && packet_op == OP_SET_LENGTH && length_ok) begin
        cfg_length <= data_q;
      end
      for (int c = 0; c < 4; c++) begin
        if (payload && packet_op == OP_SET_THRESHOLD && packet_word == 5'd1 && packet_chan == 2'(c)) begin
          cfg_threshold[32*c +: 32] <= {packet_hold, data_q};
        end
        if (header && header_op == OP_SET_NULLS && chan_q == 2'(c)) begin
          cfg_nulls[2*c +: 2] <= data_q[1:0];
        end
      end
    end
  end

  // Input weight writes on the Q word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_we   <= 1'b0;
      win_done <= 1'b0;
      win_addr <= 8'd0;
      win_data <= 32'd0;
    end else begin
      win_we   <= payload && packet_op == OP_SET_WEIGHTS && packet_word[0];
      win_done <= payload && packet_op == OP_SET_WEIGHTS && packet_word == 5'd31;
      win_addr <= {packet_chan, packet_beam, packet_word[4:1]};
      win_data <= {packet_hold, data_q};
    end
  end

  // Register reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_addr  <= 8'd0;
    end else begin
      rd_valid <= header && header_op == OP_READ_REG;
      rd_addr  <= data_q[7:0];
    end
  end

  // Error sources in report order
  logic       interrupted;
  logic       header_bad;
  logic       stray;
  logic       length_bad;
  logic [3:0] error_hits;
  logic [1:0] error_count;
  logic [1:0] bad_count;
  logic [1:0] drop_count;

  assign interrupted = header && packet_open;
  assign header_bad  = header && !header_opens && header_op != OP_SET_NULLS && header_op != OP_READ_REG;
  assign stray       = config_word && !sov_q && !packet_open;
  assign length_bad  = payload && packet_op == OP_SET_LENGTH && !length_ok;
  assign error_hits  = {vec_drop, vector_incomplete, header_bad || stray || length_bad, interrupted};
  assign error_count = 2'(error_hits[0]) + 2'(error_hits[1]) + 2'(error_hits[2]) + 2'(error_hits[3]);
  assign bad_count   = 2'(error_hits[0]) + 2'(error_hits[1]);
  assign drop_count  = 2'(error_hits[2]) + 2'(error_hits[3]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
      err_code  <= 4'd0;
      err_arg   <= 8'd0;
      err_lost  <= 2'd0;
    end else begin
      err_valid <= error_hits != 4'd0;
      err_lost  <= (error_count == 2'd0) ? 2'd0 : error_count - 2'd1;
      if (interrupted) begin
        err_code <= ERR_BAD_PACKET;
        err_arg  <= {4'd0, packet_op};
      end else if (header_bad) begin
        err_code <= ERR_BAD_PACKET;
        err_arg  <= {4'd0, header_op};
      end else if (stray) begin
        err_code <= ERR_BAD_PACKET;
        err_arg  <= 8'd0;
      end else if (length_bad) begin
        err_code <= ERR_BAD_PACKET;
        err_arg  <= {4'd0, OP_SET_LENGTH};
      end else if (vector_incomplete) begin
        err_code <= ERR_DROPPED_VECTOR;
        err_arg  <= {6'd0, vector_chan};
      end else begin
        err_code <= ERR_DROPPED_VECTOR;
        err_arg  <= {6'd0, vec_drop_chan};
      end
    end
  end

  // Counters saturate at 0xFFFF
  logic [16:0] bad_sum;
  logic [16:0] drop_sum;

  assign bad_sum  = 17'(bad_packets) + 17'(bad_count);
  assign drop_sum = 17'(dropped_vectors) + 17'(drop_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bad_packets     <= 16'd0;
      dropped_vectors <= 16'd0;
    end else begin
      bad_packets     <= bad_sum[16] ? 16'hFFFF : bad_sum[15:0];
      dropped_vectors <= drop_sum[16] ? 16'hFFFF : drop_sum[15:0];
    end
  end

endmodule
