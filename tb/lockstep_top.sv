// RTL and netlist in lockstep

module rfi_engine #(
  parameter int ROT_MULTS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bf_clk,
  input  logic        bf_rst_n,

  input  logic        in_valid,
  input  logic        in_type,
  input  logic [1:0]  in_chan,
  input  logic        in_sov,
  input  logic [15:0] in_data,

  output logic        out_valid,
  output logic        out_last,
  output logic [15:0] out_data,

  input  logic        bf_rd_en,
  input  logic [7:0]  bf_rd_addr,
  output logic [31:0] bf_rd_data,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // The netlist was synthesized with this multiplier count
  localparam int NETLIST_ROT_MULTS = 6;
  localparam int MISMATCHES_SHOWN = 20;

  initial
    if (ROT_MULTS != NETLIST_ROT_MULTS)
      $fatal(1, "lockstep: ROT_MULTS is %0d, the netlist has %0d", ROT_MULTS, NETLIST_ROT_MULTS);

  // RTL copy drives the testbench
  rfi_engine_rtl #(
    .ROT_MULTS (ROT_MULTS)
  ) u_rtl (
    .*
  );

  // Netlist copy
  logic        gate_out_valid;
  logic        gate_out_last;
  logic [15:0] gate_out_data;
  logic [31:0] gate_bf_rd_data;
  logic [7:0]  gate_scan_out;

  rfi_engine_gate u_gate (
    .clk        (clk),
    .rst_n      (rst_n),
    .bf_clk     (bf_clk),
    .bf_rst_n   (bf_rst_n),
    .in_valid   (in_valid),
    .in_type    (in_type),
    .in_chan    (in_chan),
    .in_sov     (in_sov),
    .in_data    (in_data),
    .out_valid  (gate_out_valid),
    .out_last   (gate_out_last),
    .out_data   (gate_out_data),
    .bf_rd_en   (bf_rd_en),
    .bf_rd_addr (bf_rd_addr),
    .bf_rd_data (gate_bf_rd_data),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (gate_scan_out)
  );

  // Arm after the first release of both resets
  // Before it the copies can differ, because a flop that resets to one is stored inverted in the netlist.
  bit core_reset_seen;
  bit bf_reset_seen;
  bit armed;

  always @(negedge rst_n)
    core_reset_seen = 1'b1;

  always @(negedge bf_rst_n)
    bf_reset_seen = 1'b1;

  always @(posedge rst_n or posedge bf_rst_n)
    if (core_reset_seen && bf_reset_seen && rst_n && bf_rst_n)
      armed = 1'b1;

  // Compare at every rising edge of either clock
  localparam int OUTPUT_BITS = $bits(out_valid) + $bits(out_last) + $bits(out_data) + $bits(bf_rd_data);

  longint core_cycles;
  longint bf_cycles;
  longint mismatches;

  task automatic check(input string clock_name, input longint cycle, input string port,
                       input logic [31:0] rtl_value, input logic [31:0] gate_value);
    if (rtl_value !== gate_value) begin
      mismatches++;
      if (mismatches <= MISMATCHES_SHOWN)
        $display("lockstep: mismatch at %s cycle %0d, %0.3f ns, %s rtl %h gate %h",
                 clock_name, cycle, $realtime, port, rtl_value, gate_value);
      if (mismatches == MISMATCHES_SHOWN)
        $display("lockstep: further mismatches are counted only");
    end
  endtask

  task automatic compare(input string clock_name, input longint cycle);
    check(clock_name, cycle, "out_valid", 32'(out_valid), 32'(gate_out_valid));
    check(clock_name, cycle, "out_last", 32'(out_last), 32'(gate_out_last));
    check(clock_name, cycle, "out_data", 32'(out_data), 32'(gate_out_data));
    check(clock_name, cycle, "bf_rd_data", bf_rd_data, gate_bf_rd_data);
  endtask

  always @(posedge clk)
    if (armed) begin
      core_cycles++;
      compare("clk", core_cycles);
    end

  always @(posedge bf_clk)
    if (armed) begin
      bf_cycles++;
      compare("bf_clk", bf_cycles);
    end

  // Report, and fail the run on any mismatch
  final begin
    $display("lockstep: %0d clk and %0d bf_clk cycles compared, %0d output bits each, %0d mismatches",
             core_cycles, bf_cycles, OUTPUT_BITS, mismatches);
    if (mismatches > 0)
      $error("lockstep: the netlist differs from the RTL in %0d comparisons", mismatches);
  end

endmodule
