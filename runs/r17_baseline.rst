Run r17: the committed flow at c2d0ecc from a clean checkout, stopped at the hand-off views
=========================================================================================

Run r17 was ``RECORD=1 THREADS=8 make signoff`` on a clean checkout of commit c2d0ecc: run
s9's RTL, the 5 um margins and the outline of run p2, the Metal5 straps, each memory on its
own gate's tree, and driver strengthening in both ECOs. It ran from 17:27 to 18:52. It built
every stage from synthesis to GDS and stopped in ``make handoff-a`` before
``scripts/signoff.sh``, so no sign-off run, revision B's ECO and no own check after the flow
ran.

Where it stopped
----------------

The hand-off read-back failed on revision A's views:

::

   [WARNING STA-1650] build/flow/handoff/rfi_engine_slow_1p08V_125C.spef line 1015555, net out_data[12] not found.
   Error: handoff.tcl, 477 handoff: build/flow/handoff/rfi_engine_slow_1p08V_125C.spef gives 16 warnings
   flow: handoff_timing_func FAILED, see build/flow/logs/handoff_timing_func.log

The routed ECO's driver strengthening had buffered the drivers of nets that reach
``out_data[1]``, ``[4]`` and ``[12]`` and moved the ports to the new nets. The written
netlist then joined each port to its new net by an assign (``assign out_data[12] =
eco_slew_net_16;``), while the extracted parasitics kept a net under the port's name, which
the netlist does not have. Commit 341fcbb keeps a port's net and name and moves the driver
instead.

Flow figures
------------

The flow's own figures, slow corner unless named:

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - figures
   * - synthesis to grid
     - 59
     -
   * - placement
     - 237
     - setup +0.157 ns; 101,161 cells, 1,414,379 um2, 49.5%
   * - clock tree
     - 225
     - setup +0.013 ns, hold +0.025 / -0.001 ns (slow / fast); ``clk`` 1.943 to 2.525 ns
   * - global route
     - 559
     - before repair -2.764 ns (898 endpoints); after -0.269 ns (22), hold -0.009 / -0.064 ns;
       ``clk`` 1.907 to 3.284 ns, skew 1.377 ns; 7,249,356 um of wire, no overflow
   * - detailed route
     - 1,673
     - 0 router violations; 107,408 cells, 52.1%
   * - routed ECO
     - 1,806
     - before: -0.085 ns (4), hold -0.055 / -0.147 ns, 794 pins over the slew limit and 28
       over capacitance; 739 nets strengthened (552 drivers swapped, 186 buffered), 243 cells
       added, 2,072 nets rerouted, 0 router violations
   * - fill, extraction, report, GDS
     - 227
     - setup -1.121 ns (1), hold -0.074 / -0.135 ns (5 / 45); ``clk`` 1.844 to 2.799 ns,
       skew 0.955 ns; 107,841 cells, 1,564,751 um2, 52.2%

Run separately on r17's routed database after the stop:

::

   check_floorplan: routed utilization 52.16%, window 51.5% to 52.5%
   check_clocks: clk registers 10145, insertion 1.879 to 2.831 ns, mean 2.274 ns, skew 0.952 ns
   check_clocks: clk skew 0.952 ns is over 0.600 ns FAILED

The check_clocks lines are from the script as at c2d0ecc, with the routed SPEF.

The worst setup path after the ECO is an ingress clock-gate enable whose last net, 290 um
from the west strip into lane 2's channel, has about 2,180 um of guides:

::

   0.333    6.466 v u_ingress/place27742/X (sg13g2_buf_4)
   2.401    8.867 ^ u_ingress/_2202_/Y (sg13g2_nor3_2)
   0.234    9.101 ^ u_ingress/g_buffer[0].g_element[11].u_gate/u_cell/GATE (sg13g2_slgcp_1)
  -1.121   slack (VIOLATED)

The ECO's hold repair ended at +0.051 ns by its own estimate, and the extraction after the
reroute read -0.135 ns at the fast corner.

What this run settles and what it does not
------------------------------------------

- The outline and the routed utilization window hold on a whole run: 52.16%, inside 51.5%
  to 52.5%.
- The tree builder's own tree misses the skew target on the routed database (0.952 ns), and
  global route stretched it to 3.284 ns. Runs k9 and k10 replace it
  (runs/k9_clock_distribution.rst).
- The equivalence fix (each memory on its own gate's tree), sign-off's ``rtl`` check on
  s9's netlist, revision B's ECO with strengthening and every sign-off verdict were not
  reached. Run r18 takes them at commit 341fcbb.
