Clock tree and routing: run r1
==============================

Run r1 continued run p1's placed database through the stages of commit 42718a0: the clock
trees with the SRAM clock pins on their own buffers, repair at the slow and fast corners,
global route, detailed route with antenna repair, fill and GDS. The stages took 244 s
(tree), 2,123 s (global route), 2,013 s (detailed route), 212 s (finish) and 16 s (GDS).

.. image:: r1_routed.png
   :width: 100%

The picture is run r1's routed layout.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - at global route
     - routed
   * - ``clk`` insertion delay, max (ns)
     - 2.72
     - 3.31
     - 3.52
   * - ``clk`` skew (ns)
     - 0.47
     - 0.98
     - 1.04
   * - ``bf_clk`` insertion delay, max (ns)
     - 0.72
     - not reported
     - 0.88
   * - ``bf_clk`` skew (ns)
     - 0.12
     - not reported
     - 0.18
   * - setup WNS slow (ns)
     - +0.085
     - -0.238 after repair (-4.03 before)
     - not judged
   * - hold WNS fast (ns)
     - +0.032
     - -0.164 after repair
     - not judged
   * - hold cells
     - 1,363, 1.45% of cell area
     - not reported
     - 2,327, 2.43% of cell area
   * - global route overflow
     -
     - 0
     -
   * - router and antenna violations
     -
     -
     - 0 and 0
   * - cells, utilization
     - 104,773, 50.4%
     - not reported
     - 108,105, 51.0%

The routed clock figures come from ``scripts/check_clocks.tcl`` on the final database with
parasitics estimated from placement, which fails both ``clk`` limits:

.. code-block:: text

   check_clocks: clk registers 10093, insertion 2.476 to 3.520 ns, mean 2.805 ns, skew 1.044 ns
   check_clocks: clk insertion delay 3.520 ns is over 3.000 ns FAILED
   check_clocks: clk skew 1.044 ns is over 0.600 ns FAILED
   check_clocks: bf_clk registers 139, insertion 0.707 to 0.884 ns, mean 0.808 ns, skew 0.177 ns

Cause. The Jacobi engine's gated tree has parent and child buffers on opposite sides of
``u_ram_v``, and the placer spread ``u_jacobi/u_ctrl`` above and below that macro, so clock
and data nets detour around it by 0.9 to 2.1 mm. The tree builder saw short wires, and
global route saw the detours. Global route first overflowed at the east mouth of lane 2's
channel (x 814 to 835 um, y 742 to 857 um), which the layer adjustments on Metal3 and
Metal5 cleared. The scan enable had been left unbuffered at placement, with 10,268 loads,
because the case analysis hid it from ``repair_design``, so global route now buffers it
first.

Fix for the next run: keep each gated unit's registers on one side of a macro (region or
placement guide), or give each side its own clone of the clock gate, and rebuild the tree.

Sign-off's own extraction and timing (``signoff run signoff/rfi_engine.toml --only
parasitics,slack,clocks``) on the routed database gave these items, which replace the
flow's final extraction, whose clock arrivals were implausible:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.1038 ns (at least 0), u_accum/seq_count[4]$_DFFE_PN0P_/Q to u_accum/u_lane1/op_a[3][4]$_DFF_P_/D; 131 of 21364 endpoints miss, by 40.47 ns in all
   fail hold/func/fast_1p32V_m40C: -0.10014 ns (at least 0), scan_in[0] to u_jacobi/u_angle/rotate_x[1][17]$_DFFE_PP_/SCD; 6 of 21333 endpoints miss, by 0.2598 ns in all
   fail slew/func/typ_1p20V_25C: 375 ps (at most 150), u_wproj/acc_im[1][21]$_DFFE_PP_/CLK; 7 of 10232 pins over
   clock_latency_ns=2.7832 clock_skew_ns=0.8096 port_skew_ns=0.14581

Setup in the shift mode passes with 2.13 ns to spare. The worst setup path is the
accumulator's operand select from run p1, now 1.1 ns short after routing, so the
registered select noted there is the first RTL change to make.

Not judged in r1: DRC and LVS by the kit's
decks, IR drop, and the whole sign-off run. The core grid still has no Metal5 straps over
the rows: adding them to the core grid stops the grid generator with PDN-0179, with
PDN-0178 warnings about a remaining Metal1 channel for VSS.
