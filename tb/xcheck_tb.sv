// Four-state check of the top outputs after reset

`timescale 1ns/1ps

module xcheck_tb;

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
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  integer cycles;
  integer unknowns;
  integer messages;
  integer reads;
  bit     judging;
  bit     plant;

  initial begin
    clk = 1'b0;
    forever #3.676 clk = ~clk;
  end

  initial begin
    bf_clk = 1'b0;
    #1.3;
    forever #4.0 bf_clk = ~bf_clk;
  end

  // Core outputs, sampled away from the edges
  always @(negedge clk) begin
    if (judging) begin
      if ((^{out_valid, out_last, out_data}) === 1'bx) begin
        unknowns = unknowns + 1;
        if (unknowns <= 10)
          $display("[%0t ps] FAIL unknown egress: out_valid %b out_last %b out_data %b", $time, out_valid, out_last, out_data);
      end else if (out_valid && out_last) begin
        messages = messages + 1;
      end
    end
  end

  always @(negedge bf_clk) begin
    if (judging) begin
      if ((^bf_rd_data) === 1'bx) begin
        unknowns = unknowns + 1;
        if (unknowns <= 10)
          $display("[%0t ps] FAIL unknown bf_rd_data %b", $time, bf_rd_data);
      end
    end
  end

  // Reads of every address, one each bf_clk cycle
  always @(posedge bf_clk) begin
    if (bf_rst_n === 1'b1) begin
      bf_rd_en <= 1'b1;
      bf_rd_addr <= bf_rd_addr + 8'd1;
      reads = reads + 1;
    end
  end

  task automatic word(input bit kind, input [1:0] chan, input bit sov, input [15:0] data);
    @(posedge clk);
    #3.3;
    in_valid = 1'b1;
    in_type = kind;
    in_chan = chan;
    in_sov = sov;
    in_data = data;
  endtask

  task automatic idle(input integer count);
    repeat (count) begin
      @(posedge clk);
      #3.3;
      in_valid = 1'b0;
      in_type = 1'b0;
      in_chan = 2'd0;
      in_sov = 1'b0;
      in_data = 16'd0;
    end
  endtask

  task automatic vector(input [1:0] chan);
    for (integer e = 0; e < 16; e = e + 1)
      word(1'b0, chan, e == 0, $random);
  endtask

  initial begin
    plant = $test$plusargs("plant_x");
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 4000;
    unknowns = 0;
    messages = 0;
    reads = 0;
    judging = 1'b0;
    bf_rd_en = 1'b0;
    bf_rd_addr = 8'd0;
    in_valid = 1'b0;
    in_type = 1'b0;
    in_chan = 2'd0;
    in_sov = 1'b0;
    in_data = 16'd0;

    // Both resets fall from unknown just after time 0, then release with input timing
    #0.5;
    rst_n = 1'b0;
    bf_rst_n = 1'b0;
    #0.5;
    judging = 1'b1;
    $display("xcheck: resets asserted, outputs judged from now on");
    repeat (16) @(posedge clk);
    #3.3;
    rst_n = 1'b1;
    @(posedge bf_clk);
    #3.6;
    bf_rst_n = 1'b1;
    idle(4);

    // Configuration, a bad packet, register reads and sample vectors
    word(1'b1, 2'd1, 1'b1, 16'h3002);
    word(1'b1, 2'd1, 1'b1, 16'h2000);
    word(1'b1, 2'd1, 1'b0, 16'h0001);
    word(1'b1, 2'd1, 1'b0, 16'h2345);
    word(1'b1, 2'd2, 1'b1, 16'h4001);
    for (integer e = 0; e < 32; e = e + 1)
      word(1'b1, 2'd2, 1'b0, $random);
    word(1'b1, 2'd0, 1'b1, 16'h9000);
    idle(2);
    for (integer addr = 0; addr < 32; addr = addr + 1) begin
      word(1'b1, 2'd0, 1'b1, {8'h50, addr[7:0]});
      idle(2);
    end
    if (plant) begin
      $display("xcheck: planting an unknown register address in a read");
      word(1'b1, 2'd0, 1'b1, 16'h50xx);
      idle(2);
    end
    $display("xcheck: configuration and register reads sent, streaming vectors");
    while (cycles > 0) begin
      for (integer c = 0; c < 4; c = c + 1) begin
        vector(c[1:0]);
        idle(18);
      end
      cycles = cycles - 136;
    end
    idle(40);

    $display("xcheck: %0d egress messages, %0d beamformer reads, %0d unknown samples", messages, reads, unknowns);
    if (unknowns == 0 && messages > 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
