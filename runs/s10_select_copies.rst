Run s10: a copy of the accumulator's buffer select for each element (not adopted)
==============================================================================

The accumulator's sequencer picks the vector buffer that its lanes read through one register,
``u_accum/seq_buffer``, which drives the 256 multiplexers of ``seq_vector`` across the lane
column. In run b5's global route its worst path ran through four buffers (1.8 ns) before the
first multiplexer:

::

   0.499    3.224 ^ u_accum/seq_buffer$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
   0.240    3.464 ^ u_accum/place34286/X (sg13g2_buf_16)
   0.799    4.262 ^ u_accum/place34285/X (sg13g2_buf_2)
   0.512    4.775 ^ u_accum/place34284/X (sg13g2_buf_1)
   0.464    5.238 ^ u_accum/place34280/X (sg13g2_buf_1)
   0.725    5.963 ^ u_accum/_3010_/X (sg13g2_mux2_1)
  -0.328   slack (VIOLATED)   (at u_accum/u_lane0/op_a[3][0])

Run b5 is run k10's flow with a buffer at every port, the third try at the port buffers
(runs/p3_congestion.rst has the first two). It ended global route at -0.328 ns on 34
endpoints with no hold miss and one detour, and the port buffers stay out of the flow.

Change
------

Run s10 gave each 16-bit element of ``seq_vector`` a copy of the select, ``seq_select[e]``,
loaded with ``seq_buffer`` and asserted equal to it, and kept the copies and ``seq_buffer``
by name in synthesis (``cov_accum {seq_select seq_buffer}`` in ``flow/synth.tcl``). A
16-bit register with one shared next state lost every copy in synthesis, and one written per
element lost ``seq_select[15]`` into ``seq_buffer`` until ``seq_buffer`` was kept too. The
change to ``rtl/cov_accum.sv``:

.. code-block:: systemverilog

   logic [15:0] seq_select;

   for (genvar e = 0; e < 16; e++) begin : g_select
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
         seq_select[e] <= 1'b0;
       end else if (seq_load) begin
         seq_select[e] <= queue_count == 2'd0 ? vec_buffer : queue_buffer[0];
       end
     end

     assign seq_vector[16*e +: 16] = seq_select[e] ? vec_data[256 + 16*e +: 16] : vec_data[16*e +: 16];
   end

   always_ff @(posedge clk) begin
     assert (!rst_n || seq_select == {16{seq_buffer}});
   end

Results
-------

Run s10 took commit 4e4e0ff with the change from synthesis through global route at 4
threads. ``make bench-assert`` passed 7 of 7 runs with the assertion, and ``make
check-lockstep`` found no mismatch in 4,987,010 ``clk`` and 4,029,806 ``bf_clk`` cycles over
7 runs.

.. list-table::
   :header-rows: 1

   * - figure, slow corner
     - r18 (shared select)
     - s10 (a select per element)
   * - logic cells after synthesis
     - 82,799
     - 82,778
   * - tree stage: setup WNS (ns)
     - +0.016
     - +0.129
   * - tree stage: worst path from the select (ns)
     - +0.382 (``seq_buffer``)
     - +1.444 (``seq_select``)
   * - global route: worst path from the select (ns)
     - +0.140
     - +0.189
   * - global route: setup WNS (ns), failing
     - -0.001, 1
     - -0.381, 5
   * - global route: hold WNS slow, fast (ns)
     - +0.132, +0.035
     - +0.135, +0.050
   * - ``clk`` at global route: min, max, skew (ns)
     - 2.271, 2.691, 0.420
     - 2.361, 2.805, 0.445
   * - nets routed more than 1 mm beyond three times their span
     - 3
     - 0

The paths from the select gained 1.06 ns at the tree stage, but at global route the repair
with its 0.2 ns margin took both versions to within 0.06 ns of each other. Global route then
missed setup at the ingress's vector-buffer gate enables (-0.381 ns at
``g_buffer[1].g_element[10]``), the paths that run k10 passed by a few picoseconds and that
most runs since b3 have missed. The change was not taken into the committed flow, because
its global route was worse than r18's while the enables stay unmended.

Not run
-------

Sign-off's ``rtl`` check, detailed routing and sign-off timing were not run on s10's
netlist. The mutant and coverage runs were not repeated.
