Run r18: the whole sign-off of the committed flow with the clock distribution
=============================================================================

Run r18 was ``RECORD=1 THREADS=8 make signoff`` on a clean checkout of commit 341fcbb: run
r17's flow with the ``clk`` distribution, routability-driven placement, the removal of
repair-buffer chains and the ECO's port-net fix. It ran from 18:55, with no other run on the
machine after 19:50. Revision A's flow, views and sign-off ran as ``make signoff`` runs them.
Revision B's ECO stopped in its first try, and was run again by hand with the fix of commit
35d07f4, followed by its sign-off.

.. image:: r18_routed_small.png

*Routed layout of run r18 (commit 341fcbb).*

Flow
----

Up to global route run r18 repeated run k10 (the same content at 4 threads) in every figure.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - figures, slow corner unless named
   * - synthesis to grid
     - 57
     -
   * - placement
     - 434
     - setup +0.373 ns; 101,316 cells, 49.5%
   * - clock tree
     - 330
     - setup +0.016 ns, hold +0.073 / +0.038 ns (slow / fast); ``clk`` 2.208 to 2.494 ns,
       skew 0.286 ns; 564 hold cells (0.60% of cell area)
   * - global route
     - 477
     - -0.001 ns (1 endpoint), hold +0.132 / +0.035 ns; ``clk`` 2.271 to 2.691 ns; no
       overflow, 7,179,840 um
   * - detailed route
     - 1,570
     - 0 router violations; 107,268 cells, 52.1%
   * - routed ECO
     - 2,093
     - before: -0.300 ns (30), hold +0.068 / +0.022 ns, 626 pins over the slew limit and 23
       over capacitance; 638 nets strengthened (523 swaps, 114 buffers), 206 cells added,
       1,909 nets rerouted, 0 router violations
   * - fill, extraction, report, GDS
     - 233
     - -0.362 ns (45), hold +0.096 / +0.025 ns; ``clk`` 2.186 to 2.474 ns, skew 0.288 ns;
       107,723 cells, 1,565,789 um2, 52.2%
   * - revision B's ECO
     - 1,838
     - 698 nets strengthened (546 swaps, 150 buffers), 2,280 nets rerouted, 0 router
       violations; flow's figures -0.130 ns (4), hold +0.051 / +0.003 ns

Revision A
----------

``SIGNOFF FAIL rfi_engine (not signed off): 26 passed; failed: slack, clocks; open:
electrical``. The run took 6,139 s. Hold passes at every corner (+0.039 ns at the fast corner),
power is 145.09 mW and IR drop 0.113% (1.35 mV). DRC with the main rules, LVS, routing,
antennas, the gate simulation (14 of 14), mutants (28 of 30, control 18 of 20), coverage
(99.4% of lines, 98.2% of branches), the outline goal (5,731,454 um2) and the grid pass.

Setup misses at sign-off by 0.132 ns on 5 of 21,508 endpoints:

::

   fail setup/func/slow_1p08V_125C: -0.13173 ns (at least 0), u_wproj/op_valid[4]$_DFF_PN0_/Q to
     u_wproj/acc_im[2][34]$_DFFE_PP_/D; 5 of 21508 endpoints miss, by 0.3279 ns in all

All five are accumulators of the weight projection (``u_wproj/acc_im[2][34]``,
``acc_re[0][26]``, ``acc_re[0][27]``, ``acc_im[2][27]`` and ``acc_im[2][24]``, -0.132 to
-0.002 ns), and the ingress's gate enables pass. The path runs from the weight projection's operand-valid register through a chain of repair buffers
on its fanout (flow report after the ECO):

::

   0.783    3.284 ^ u_wproj/op_valid[4]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
   0.760    4.958 ^ fanout37965/X (sg13g2_buf_2)
   0.618    5.576 ^ u_wproj/place29218/X (sg13g2_buf_4)
   0.400    5.975 ^ u_wproj/place29217/X (sg13g2_buf_1)
   0.333    6.308 ^ u_wproj/place29215/X (sg13g2_buf_1)
   0.364    6.672 ^ u_wproj/place29214/X (sg13g2_buf_1)

``equiv`` passes, with each memory on its own gate's tree, and ``rtl`` passes on the routed
netlist (7 of 7), so run r13's equivalence fault and its rtl failure are settled. ``clocks`` passes its own items (clock-pin
slew 68.7 ps at the typical corner by sign-off's report) and fails only on its stale
pending row. ``electrical`` stays open: 75 pins over 1.2 ns (82 in
run r13), 6 memory outputs over their capacitance limit (14) and 61 ports without a buffer
(59).

The own checks on revision A's routed database:

::

   check_clocks: clk registers 10145, insertion 2.328 to 2.628 ns, mean 2.522 ns, skew 0.300 ns
   check_clocks: clk clock-pin slew at typical, worst 71.1 ps at u_jacobi/u_rot/g_sum[0].sum_re[21]$_DFF_P_/CLK, 0 pins over 150 ps
   check_clocks: clk 32 region drivers, arrival 1.403 to 1.557 ns
   check_clocks: PASS
   clock_faults: displaced memory feed caught (check_clocks: clk memory pin u_accum/u_lane0/u_ram_im/u_macro/A_CLK, arrival 0.557 ns, lead 2.098 ns, +1.798 ns from the plan FAILED)
   check_floorplan: routed utilization 52.18%, window 51.5% to 52.5%

Every memory clock pin leads the register mean by 0.168 to 0.408 ns, within 0.15 ns of the
planned 0.3 ns. The scan shift simulation, the four-state check, the lockstep comparison, the
hold-buffer area, the placed floorplan check and the hand-off faults passed.

Revision B
----------

The ECO stopped in ``make signoff``:

::

   [ERROR ODB-0370] Attempt to disconnect term GATE of dont_touch instance u_ingress/g_buffer\[1\].g_element\[3\].u_gate/u_cell_copy_1
   Error: revb.tcl, 79 ODB-0370

Driver strengthening moved the loads of a net to a new net, and one load was the enable of
a clock gate copy that the ECO had already held as a clock cell. Commit 35d07f4 holds the
clock cells after strengthening. ``scripts/signoff.sh`` went on with its revision B sign-off
on the missing database, which ended in errors and is not counted. The ECO was then run again
in the same checkout with 35d07f4's ``flow/revb.tcl`` (``make revb handoff-b``), and its
sign-off by hand:

::

   signoff run signoff/rfi_engine_revb.toml -D layout=build/revb -D revision_a=build/flow -j 6 --record --out build/signoff/rfi_engine_revb2

``SIGNOFF FAIL rfi_engine_revb (not signed off): 28 passed; failed: clocks; open:
electrical``. Setup passes by +0.098 ns and hold by +0.018 ns at the fast corner with 60 ps,
and ``equiv``, ``frozen``, LVS, DRC and the gate simulation pass. ``clocks`` failed only on its
stale pending row (``nothing fails under the pending row rfi_engine_revb:clocks``), as did
the run of revision B's limits on revision A's database, which also misses setup by 0.132 ns
as revision A does. The stale rows are gone from signoff/pending.

Revision B's limits before and after the ECO, from this run, slow corner unless named:

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO
     - after the ECO
   * - setup WNS, slow (ns)
     - -0.132 (5 endpoints)
     - +0.098
   * - hold WNS with 60 ps (ns)
     - +0.019
     - +0.018
   * - pins over 0.8 ns, slow / typical / fast
     - 646 / 58 / 28
     - 127 / 49 / 28
   * - pins over their capacitance limit, slow / typical / fast
     - 6 / 3 / 0
     - 13 / 4 / 0
   * - ports with no buffer
     - 61
     - 60
   * - cells added, resized, moved (``scripts/check_revb.py``)
     -
     - 369 (3,738 um2, 0.24% of cell area), 610, 263 (0.24%)

``scripts/check_revb.py`` passed on the new database, run by hand after the ECO.

What was not run
----------------

- ``scripts/signoff.sh``'s own revision B checks (budget and views) ran on the missing
  database in ``make signoff`` and failed there. They were run again by hand as above.
- DRC ran without the kit's extra rules and without density, as sign-off configures it.
