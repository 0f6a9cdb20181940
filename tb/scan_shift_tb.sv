// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real HALF_PERIOD = 10.0;
  localparam int MAX_CYCLES = 1 << 16;

  logic clk = 1'b0;
  logic bf_clk = 1'b0;
  logic [7:0] scan_in;
  wire  [7:0] scan_out;

  logic [7:0] stimulus [MAX_CYCLES];
  int cycles;
  int response;
  string stimulus_file;
  string response_file;

  rfi_engine dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .bf_clk     (bf_clk),
    .bf_rst_n   (1'b1),
    .in_valid   (1'b0),
    .in_type    (1'b0),
    .in_chan    (2'd0),
    .in_sov     (1'b0),
    .in_data    (16'd0),
    .out_valid  (),
    .out_last   (),
    .out_data   (),
    .bf_rd_en   (1'b0),
    .bf_rd_addr (8'd0),
    .bf_rd_data (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run both clocks at 20 ns, in phase, starting low so that time zero has no edge
  always #(HALF_PERIOD) clk = ~clk;
  always #(HALF_PERIOD) bf_clk = ~bf_clk;

  initial begin
    scan_in = '0;
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_shift_tb: FAIL, give +stimulus=, +response= and +cycles=");
      $fatal(1);
    end
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift_tb: FAIL, %0d cycles exceed %0d", cycles, MAX_CYCLES);
      $fatal(1);
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $display("scan_shift_tb: FAIL, cannot write %s", response_file);
      $fatal(1);
    end

    // Sample scan_out and set scan_in while both clocks are low, half a period before each shift
    for (int cycle = 0; cycle < cycles; cycle++) begin
      $fdisplay(response, "%h", scan_out);
      scan_in = stimulus[cycle];
      if (cycle % 1000 == 0) begin
        $display("scan_shift_tb: shift %0d of %0d", cycle, cycles);
      end
      @(negedge clk);
    end
    $fdisplay(response, "%h", scan_out);
    $fclose(response);
    $display("scan_shift_tb: %0d shifts done", cycles);
    $finish;
  end

endmodule
