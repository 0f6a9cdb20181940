Run r12: cloned clock gates, channel buffers and corner capacitance (not signed off)
===================================================================================

Run r12 took run r11's placement through a new tree stage, global and detailed routing and the
routed ECO, with two changes: the tree of trial t10 below, and the sign-off's capacitance
scale (1.12 at the slow corner, 0.88 at the fast corner) in the flow's estimates and extracted
parasitics. It ran from a checkout of commit 98c6859 with those changes, at 8 threads, beside
run r11's sign-off. Sign-off was not run on it.

Cause
-----

In runs r9 and r11 the core clock reached its registers through three deep trees behind the
clock gates (``u_jacobi/u_cg/u_cell`` with 4,176 registers, ``u_wproj`` with 944 and ``u_proj``
with 771) and a register tree over the whole die. The tree builder balanced them with 37
delay buffers ahead of the register tree. At global route the skew rose from 0.683 ns to
0.914 ns, because every clock net that crosses a memory strip is taken round its end: Metal4,
the only vertical clock layer, cannot cross the memories. One leaf net in trial t1 went from
0.054 pF placed to 0.188 pF routed this way.

Trials
------

Twelve trials of flow/cts.tcl (t0 to t11) ran on run r11's placed database through global
route, at 4 threads, with nominal capacitance. Figures at the slow corner, from the
``grt:`` lines:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - ``clk`` max, skew (ns)
     - setup, hold fast (ns)
   * - t0
     - none (run r11's tree)
     - 3.056, 0.914
     - -0.074, -0.009
   * - t1
     - the three gates cloned by sink position (8, 2 and 2 copies)
     - 2.860, 0.909
     - -0.024, -0.177
   * - t2
     - the groups cut at the memories, each gate on the sink nearest its group's centre
     - 2.985, 1.069
     - -0.048, -0.064
   * - t4
     - t2, gates grouped within 250 um, each gate's first buffer beside it
     - 2.713, 0.842
     - -0.071, +0.025
   * - t9
     - t4, the ungated registers of each channel between two memories behind a buffer of their own
     - 2.665, 0.889
     - +0.121, -0.018
   * - t10
     - t9 with 4 copies for ``u_wproj`` and ``u_proj``
     - 2.740, 0.749
     - +0.052, +0.011

Trials t3, t5 to t8 and t11 are left out of the table: t3 (4 copies alone) reached 3.347 ns,
t5 (every ungated register behind a group buffer) needed 50 delay buffers and was stopped,
t6 and t8 (a buffer at the ``clk`` port) missed setup by 0.35 to 0.40 ns on data paths, t7
left 43 hold misses, and t11 repeated t10 exactly. With t10 the delay buffers fell from 37 to
23. Its latest registers are the 2,351 left in the register tree, behind two detoured nets:

.. code-block:: text

     4    0.228    0.058    0.150    1.473 ^ clkbuf_1_1_0_clk_regs/X (sg13g2_buf_16)
                   0.317    0.161    1.634 ^ clkbuf_2_3_0_clk_regs/A (sg13g2_buf_16)

Every trial kept the clock sinks of each domain (``clk`` 10,155, ``bf_clk`` 143, 27 memory
pins), and every copy of a gate has its original's CLK, GATE and SCE drivers.

Run r12
-------

Run r12 used t10's tree (flow/cts.tcl as committed with this record), and one change more. The
flow now scales wire capacitance as sign-off does, by 1.12 at the slow corner and 0.88 at the
fast corner, in the layer values of the tree, global route, routing and ECO stages and in the
extracted SPEF that those stages and the final report read (flow/load.tcl and
flow/routing.tcl). Run r11 showed why: sign-off's SPEF at the slow corner carries
``*C_UNIT 1.12 PF``, and the flow's timing was 0.255 ns better than sign-off's on the worst
path (runs/signoff_r11.rst). Placement keeps nominal values, and its reports equal run r11's.

.. image:: r12_routed_small.png

*Routed layout of run r12, drawn by flow/routed_picture.py in run r12.*

The stages took 313 s (tree), 612 s (global route), 1,478 s (detailed route) and 2,420 s
(routed ECO). The routed ECO started from setup -0.455 ns and hold -0.194 ns at the slow
corner on the scaled extraction, added 246 cells and ended with no router violation and no net
over the antenna ratio. ``signoff run signoff/rfi_engine.toml --only
parasitics,corners,slack,clocks,electrical`` on the final database gave:

.. code-block:: text

   figures: period_ns=7.352 setup_slack_ns=0.00586 hold_slack_ns=0.051624
   setup/func/slow_1p08V_125C pass 0.00586 ns (at least 0), u_accum/seq_buffer$_DFFE_PN0P_/Q
     to u_accum/u_lane0/op_b[1][3]$_DFF_P_/D
   fail slew/func/typ_1p20V_25C: 163.18 ps (at most 150), u_proj/column_done$_DFF_PN0_/CLK;
     1 of 10267 pins over

Its slack check failed only on the pending row of run r11's setup miss, which has nothing to
hold here. Figures against run r11, slow corner unless named:

.. list-table::
   :header-rows: 1

   * - figure
     - r11
     - r12
   * - setup WNS at sign-off (ns)
     - -0.244, 10 endpoints
     - +0.006
   * - hold WNS at sign-off (ns)
     - +0.052
     - +0.052
   * - setup WNS in the flow's final report (ns)
     - +0.011, nominal capacitance
     - -0.156, 11 endpoints, scaled capacitance
   * - ``clk`` insertion, skew by scripts/check_clocks.tcl (ns)
     - 2.257 to 3.279, 1.022
     - 1.799 to 2.682, 0.883
   * - ``bf_clk`` insertion, skew (ns)
     - 0.690 to 0.771, 0.082
     - 0.643 to 0.720, 0.077
   * - clock-pin slew over 150 ps at the typical corner
     - 5 pins, worst 421 ps
     - 1 pin, 163 ps
   * - pins over 1.2 ns transition
     - 155
     - 82
   * - pins over their capacitance limit
     - 33
     - 14
   * - standard cells, utilization
     - 108,084, 51.0%
     - 107,800, 50.9%

The final report's setup miss comes from the flow's own constraints, which leave ``scan_en``
free so that the shift paths get hold repair; sign-off holds it by case analysis in the
functional mode. The ``clk`` skew is still over 0.6 ns. Its latest registers are those left in
the die-wide register tree, and its earliest are the channel groups near the root.

``--only equiv,structure,crossings,antenna`` on the same database passed all four checks, so
the cloned gates are proved as enables of their originals and the crossings keep their
schemes. ``--only gatesim,placement,macros,grid,routing`` passed placement, grid, routing and
macros. Its gate simulation was stopped after 56 minutes, with no verdict: by then 16 runs of
the final netlist (bf_stop, both reset runs and workload, each from three random starts and
from all ones) had printed BENCH PASS and none had failed, and the length, weights and stream
runs and the synthesized netlist's runs had not finished. Not run on r12: DRC, LVS, power, IR
drop, the rest of the gate simulation, revision B's ECO, the hand-off views and the own checks
other than the clock check.
The 59 ports without a buffer are as in run r11.
