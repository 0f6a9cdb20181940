// Beamformer read port

module bf_port (
  input  logic        bf_clk,
  input  logic        bf_rst_n,
  input  logic        core_rst_bf_n,

  input  logic        bf_rd_en,
  input  logic [7:0]  bf_rd_addr,
  output logic [31:0] bf_rd_data,

  input  logic [3:0]  pub_valid,
  input  logic [3:0]  pub_sel,
  output logic [3:0]  ack_sel,
  input  logic        pub_live,
  output logic        clear_ack,

  output logic        bf_ram_men,
  output logic        bf_ram_sel,
  output logic [7:0]  bf_ram_addr,
  input  logic [31:0] bf_ram_dout0,
  input  logic [31:0] bf_ram_dout1
);

  // Retime the core reset
  // The core reset asserts at any time, so it reaches the read path only through this
  // synchronizer and clears the publish state at a bf_clk edge. Nothing that stays out of reset
  // then sees it change between edges, and the reset synchronizer in front holds an assertion
  // until bf_clk runs. No reset clears the stages, so that a beamformer reset alone does not
  // delay the first read after its release.
  logic core_clear_n;

  sync_2ff #(
    .WIDTH (1)
  ) u_sync_core_rst (
    .clk   (bf_clk),
    .rst_n (1'b1),
    .d     (core_rst_bf_n),
    .q     (core_clear_n)
  );

  // Answer the core's clear request
  // The core holds pub_live low from its reset until this side has cleared, and publishes
  // nothing meanwhile. The publish state stays cleared while the synchronized level is low, and
  // clear_ack rises at the edge where the clear acts, so the core learns that no read from
  // before its reset can reach a buffer any more. No reset clears the stages, as above.
  logic live_q;
  logic clear;

  sync_2ff #(
    .WIDTH (1)
  ) u_sync_live (
    .clk   (bf_clk),
    .rst_n (1'b1),
    .d     (pub_live),
    .q     (live_q)
  );

  assign clear = !core_clear_n || !live_q;

  always_ff @(posedge bf_clk or negedge bf_rst_n) begin
    if (!bf_rst_n) begin
      clear_ack <= 1'b0;
    end else begin
      clear_ack <= !live_q;
    end
  end

  // Register the port
  logic       read_en;
  logic [7:0] read_addr;

  always_ff @(posedge bf_clk or negedge bf_rst_n) begin
    if (!bf_rst_n) begin
      read_en   <= 1'b0;
      read_addr <= 8'd0;
    end else begin
      read_en   <= bf_rd_en;
      read_addr <= bf_rd_addr;
    end
  end

  // Synchronize the publish state
  // No reset clears these stages. They follow the core's bits, which the core reset clears, and
  // a beamformer reset alone leaves them as they were, so the first word 0 read after it already
  // finds the published buffer.
  logic [3:0] pending_valid;
  logic [3:0] pending_sel;

  sync_2ff #(
    .WIDTH (8)
  ) u_sync_pub (
    .clk   (bf_clk),
    .rst_n (1'b1),
    .d     ({pub_valid, pub_sel}),
    .q     ({pending_valid, pending_sel})
  );

  // Choose this read's buffer
  logic [1:0] read_chan;
  logic       read_word0;
  logic       use_valid;
  logic       use_sel;
  logic [3:0] applied_valid;
  logic [3:0] applied_sel;

  assign read_chan  = read_addr[7:6];
  assign read_word0 = (read_addr[5:0] == 6'd0);
  assign use_valid  = read_word0 ? pending_valid[read_chan] : applied_valid[read_chan];
  assign use_sel    = read_word0 ? pending_sel[read_chan] : applied_sel[read_chan];

  // Apply at word 0
  always_ff @(posedge bf_clk or negedge bf_rst_n) begin
    if (!bf_rst_n) begin
      applied_valid <= 4'd0;
      applied_sel   <= 4'd0;
    end else if (clear) begin
      applied_valid <= 4'd0;
      applied_sel   <= 4'd0;
    end else if (read_en && read_word0) begin
      applied_valid[read_chan] <= pending_valid[read_chan];
      applied_sel[read_chan]   <= pending_sel[read_chan];
    end
  end

  assign ack_sel = applied_sel;

  // Read only the buffer in use, so that port B never meets a core write to the other one
  assign bf_ram_men  = read_en & use_valid;
  assign bf_ram_sel  = use_sel;
  assign bf_ram_addr = read_addr;

  // Pipe the read
  logic        stage1_en;
  logic        stage2_en;
  logic        stage1_valid;
  logic        stage2_valid;
  logic        stage1_sel;
  logic        stage2_sel;
  logic [31:0] dout0_q;
  logic [31:0] dout1_q;

  always_ff @(posedge bf_clk or negedge bf_rst_n) begin
    if (!bf_rst_n) begin
      stage1_en  <= 1'b0;
      stage2_en  <= 1'b0;
      stage1_sel <= 1'b0;
      stage2_sel <= 1'b0;
    end else begin
      stage1_en  <= read_en;
      stage2_en  <= stage1_en;
      stage1_sel <= use_sel;
      stage2_sel <= stage1_sel;
    end
  end

  always_ff @(posedge bf_clk or negedge bf_rst_n) begin
    if (!bf_rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else if (clear) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= read_en & use_valid;
      stage2_valid <= stage1_valid;
    end
  end

  // Capture the macro outputs
  always_ff @(posedge bf_clk) begin
    dout0_q <= bf_ram_dout0;
    dout1_q <= bf_ram_dout1;
  end

  // Register the output
  always_ff @(posedge bf_clk or negedge bf_rst_n) begin
    if (!bf_rst_n) begin
      bf_rd_data <= 32'd0;
    end else if (stage2_en) begin
      if (!stage2_valid) begin
        bf_rd_data <= 32'd0;
      end else if (stage2_sel) begin
        bf_rd_data <= dout1_q;
      end else begin
        bf_rd_data <= dout0_q;
      end
    end
  end

endmodule
