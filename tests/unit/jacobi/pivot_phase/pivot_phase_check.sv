// Invariant of the Jacobi control's pivot read, bound into jacobi_ctrl for a k-induction
// proof: while pivot_reading is 1, pivot_phase is 1 or 2. The pivot_phase == 2'd2 test in
// the feed_pair and pivot_reading updates is read only while pivot_reading is 1, so a
// change of that test at pivot_phase == 0 cannot alter either register.
module pivot_phase_check (
  input logic       clk,
  input logic       rst_n,
  input logic       pivot_reading,
  input logic [1:0] pivot_phase
);
  // Start from reset: rst_n is low in the first cycle.
  logic first = 1'b1;
  always_ff @(posedge clk) first <= 1'b0;

  always_comb begin
    if (first) begin
      a_start: assume (!rst_n);
    end
    if (rst_n) begin
      a_phase: assert (!pivot_reading || pivot_phase == 2'd1 || pivot_phase == 2'd2);
    end
  end
endmodule

bind jacobi_ctrl pivot_phase_check u_pivot_phase_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .pivot_reading(pivot_reading),
  .pivot_phase  (pivot_phase)
);
