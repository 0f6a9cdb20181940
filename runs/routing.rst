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

Not judged in r1: routed timing with sign-off's extraction (the flow's own final extraction
gave implausible clock arrivals and is not used), the shift mode, DRC and LVS by the kit's
decks, IR drop, and the whole sign-off run. The core grid still has no Metal5 straps over
the rows: adding them to the core grid stops the grid generator with PDN-0179, with
PDN-0178 warnings about a remaining Metal1 channel for VSS.
