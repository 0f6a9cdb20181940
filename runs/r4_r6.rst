Runs r4 to r6: macro gaps, the west strip and the routed ECO
============================================================

Run r4 (commit d047a0e) is the first layout with every two macros 12 um apart, 130 um lane
channels with soft blockages at their east mouths, the memory clock pins fed through buffer
pairs, and the routed ECO stage. It reached GDS. Run r5 repeated its global route with the
incremental route opened ahead of the repairs and gave the same result, so it was stopped.
Run r6 (commit edece7b) widens the west strip from 120 to 180 um and reached GDS.

Clock tree, global route and ECO
--------------------------------

The tree met the plan in both runs, but run r4's global route took a 0.49 pF clock trunk
(``clkbuf_7_38__f_clk_regs``) down the crowded west strip to lane 2's leaves, which then
arrived 1.4 ns late::

   cts: clk     slow       10128     1.930     2.197     2.450  0.520        0.167 0.226..0.369
   grt: clk     slow       10128     2.038     2.403     3.679  1.640        1.266 -0.264..0.624
   grt: slow       -4.578    -58.298       41     -0.166     -0.284        2

Lane 2's logic had spilled from its channel both into the west strip and east of the
column, and the worst path ran from ``u_accum/u_lane2/s3_first`` through a ``sg13g2_buf_1``
driving 915 fF to ``low_im[11]``. The congestion map of r4's global route shows the west
strip and the accumulator column near or over 80% of their tracks.

.. image:: r4_congestion.png
   :width: 100%

The picture is run r4's global-route congestion map (``make congestion``).

With the 180 um strip, run r6's tree and global route came out as follows::

   cts: clk     slow       10128     2.080     2.356     2.763  0.683        0.162 0.243..0.397
   grt: clk     slow       10128     2.142     2.533     3.056  0.914        0.209 -0.305..0.664
   grt: slow       -0.074     -0.116        3      0.072      0.000        0
   eco_before: slow       -0.173     -0.317        2      0.012      0.000        0
   eco_before: fast        2.554      0.000        0     -0.096     -0.254        8

The ECO stage repaired run r4 on its extracted parasitics to +0.001 ns of setup and +0.021
ns of hold, then removed every wire and routed again (0 router violations, 0 antenna
violations). The repairs had estimated the nets that they changed from placement, and the
new routes took the same detours, so the final report went back to -4.364 ns. The ECO does
not converge where the global route detours, and it does not touch the clock tree.

Routed layout of run r4
-----------------------

.. image:: r4_routed.png
   :width: 100%

The picture is run r4's routed layout.

Sign-off checks on run r4, with ``--only`` (``build/signoff/r4``), passed placement, grid,
macros, antenna, corners, sdc, constrained and exceptions. The routing and LVS checks found no
short, so the abutment short of r1 is gone (LVS 12 of 13 items, the thirteenth being the
stale pending row). The run was recorded in ``runs/signoff.csv``, whose setup and hold rows run r6 later replaced. The misses::

   parasitics: 4 of 108228 loaded nets have no or partial parasitics: clock_split_035519 ...
   crossings: yosys: Cannot add cell `\clock_split_035519' because a signal with the same name
   setup/func/slow_1p08V_125C: -5.02 ns, u_accum/u_lane2/s3_first$_DFF_PN0_/Q to u_accum/u_lane2/low_im[11]$_DFF_P_/D
   hold/func/slow_1p08V_125C: -0.029679 ns, u_jacobi/u_loader/raw_data[196]$_DFFE_PP_/Q to u_accum/u_lane2/s1_addr[6]$_DFF_PN0_/SCD
   port_skew/func/slow_1p08V_125C/clk: 0.73609 ns (at most 0.5), u_accum/u_lane2/din_im[10]$_DFF_P_/CLK
   slew/func/typ_1p20V_25C: 723.52 ps (at most 150), u_accum/u_lane2/din_im[0]$_DFF_P_/CLK; 6 of 10267 pins over
   slew/func/slow_1p08V_125C: 675 pins over; worst u_accum/u_lane2/_4401_/A 6.681 ns

The clock nets that split a fanout over 8 took the same name for the buffer and its net,
which the netlist cannot hold. ``flow/cts.tcl`` now names them apart, and runs after r6 get
the change.

The project's own checks on r4's final database: ``scripts/check_clocks.tcl`` with the
flow's extracted SPEF gave 2.123 to 3.189 ns and 1.066 ns of skew for ``clk`` (FAILED
against 3.0 and 0.6 ns) and 0.084 ns for ``bf_clk``. The hold-buffer check passed at 1.99%
of cell area. ``scripts/check_floorplan.py`` is a check of the placed database and failed
on the final one, which has fill and a built tree, so ``make signoff`` now runs it on the
placed database.

Revision B's limits on run r4's database, before any ECO (``build/signoff/r4_revb_before``,
recorded in ``runs/signoff.csv``): setup -5.020 ns at the slow corner, hold -0.0497 ns at the
slow corner, and 4,489 pins over the 0.8 ns transition at the slow corner.

.. list-table::
   :header-rows: 1

   * - figure
     - p1 placed
     - r4 tree
     - r4 global route
     - r4 routed
     - r6 tree
     - r6 global route
     - r6 routed
   * - setup WNS, slow (ns)
     - -0.020
     - +0.255
     - -4.578
     - -5.02 (sign-off)
     - +0.350
     - -0.074
     - -1.432 (sign-off)
   * - hold WNS, fast (ns)
     - not run
     - +0.034
     - -0.330
     - -0.051 (flow)
     - +0.042
     - -0.009
     - -0.151 (sign-off)
   * - ``clk`` skew, slow (ns)
     - not run
     - 0.520
     - 1.640
     - 1.066
     - 0.683
     - 0.914
     - 0.964
   * - global route overflow
     - not run
     -
     - 0
     -
     -
     - 0
     - -
   * - hold cells (% of cell area)
     - not run
     - 1.01
     -
     - 1.99
     - 1.21
     -
     - not measured

Routed layout of run r6
-----------------------

.. image:: r6_routed.png
   :width: 100%

The picture is run r6's routed layout. Its sign-off figures were recorded in ``runs/signoff.csv``. Its ECO repaired 544 slew and 30 capacitance
violations and the hold misses, and routed every net again with 0 router and antenna
violations. Sign-off's ``--only parasitics,slack,clocks,electrical`` on r6
(``build/signoff/r6``)::

   setup/func/slow_1p08V_125C: -1.4322 ns, u_ingress/sov_q$_DFF_PN0_/Q to u_ingress/g_buffer[0].g_element[6].u_gate/u_cell/GATE; 81 of 21419 endpoints miss
   hold/func/fast_1p32V_m40C: -0.15141 ns, u_ingress/vec_data[488]$_DFF_P_/Q to u_ingress/vec_data[244]$_DFF_P_/SCD; 54 of 21403 endpoints miss
   port_skew/func/slow_1p08V_125C/clk: 0.53174 ns (at most 0.5), u_ingress/vec_data[373]$_DFF_P_/CLK
   slew/func/typ_1p20V_25C: 421.54 ps (at most 150), u_wproj/prod0[63]$_DFF_P_/CLK; 6 of 10267 pins over
   slew/func/slow_1p08V_125C: 593 pins over; worst u_jacobi/u_loader/_3520_/A1 3.473 ns

Lane 2 no longer binds. The worst setup path now ends at the enable of a vector-buffer
element's clock gate: the gate sits at the root of its 16-register subtree, so its clock
arrives 1.0 ns before the registers' (1.775 against 2.735 ns), and the enable logic behind
``sov_q`` has that much less time. The hold misses are scan paths between vector-buffer
registers. ``scripts/check_clocks.tcl`` with the flow's SPEF gave 2.268 to 3.232 ns and
0.964 ns of skew for ``clk`` (FAILED) and 0.076 ns for ``bf_clk``.

Not run on r4 or r6: the whole sign-off (DRC and the function checks), revision B's ECO and
the hand-off views. r6 has the same clock-split naming fault as r4.
