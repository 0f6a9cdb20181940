Whole sign-off of run r1
========================

``signoff run signoff/rfi_engine.toml`` (signoff 1.6d, 6 cores) judged run r1's routed
database (commit 42718a0) with every check. It took 3 h 39 min, most of it in the kit's DRC
decks, and ended::

   SIGNOFF FAIL rfi_engine (not signed off): 20 passed; failed: rtl, crossings, routing, drc,
   lvs, slack, clocks, electrical, exceptions, record; not applicable: frozen, rebuilt, levels, faults
   figures: bench_update_cycles=45308 synth_cells=94570 die_area_um2=5.9078e+06
   core_area_um2=5.8007e+06 cell_area_um2=1.5649e+06 wire_length_um=5.5776e+06 power_mw=141.85
   period_ns=7.352 setup_slack_ns=-1.1038 hold_slack_ns=-0.10014

The run was not made with ``--record``. It passed lock, design, size, structure, equiv,
bench, coverage, antenna, power, parasitics, placement, corners, grid, constrained, sdc, ir,
macros, gatesim, mutants and goals. The misses, with the tool's lines:

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - check
     - tool's line
     - cause and what followed
   * - rtl
     - 689 of 10357 registers' next states differ from the RTL
     - The RTL changed at b1c4037 while the run was going, and r1's netlist is older. It is
       judged again only on a layout from the frozen RTL.
   * - crossings
     - 18 crossings with no [[crossing]] entry
     - The configuration had no entries. They are listed now, and ``--only crossings`` passes
       on r1.
   * - routing
     - 1 shorts: VDD to VSS on Metal4 at 2252.205 1187.330 um
     - ``u_ram_out1`` abutted ``u_ram_p1``. Macros stand 12 um apart since r4, whose routing
       check finds no short.
   * - drc
     - M2.b 6388, NW.b1 542, M4.b 14, M4.a 12; one deck had not finished after 180 minutes
     - All along abutted macro edges. The deck that timed out is run with ``patience = 6``
       from now on. Density was not checked.
   * - lvs
     - 1 shorts: VDD with VSS
     - The same abutment. The tool names the first instance of the merged net
       (``_0546_``), not the place of the short.
   * - slack
     - setup -1.1038 ns slow, u_accum/seq_count[4] to u_lane1/op_a[3][4]; hold -0.10014 ns fast
       on scan_in[0] paths
     - RTL change at b1c4037 and the routed ECO stage.
   * - clocks
     - slew/func/typ_1p20V_25C 375 ps (at most 150), 7 of 10232 pins over
     - Clock wires stretched after the tree. ``repair_clock_nets`` now runs after its last
       legalization.
   * - electrical
     - slew 881 pins over 1.2 ns; capacitance 48 pins over 300 fF; fanout 32 at clkbuf_0_bf_clk
     - The ECO repairs transitions and loads on the extracted parasitics, and the tree splits
       clock nets over fanout 8.
   * - exceptions
     - 5 of 16 exceptions have no reason; 6 match no path
     - The SDC files gained two lines while the run was going, so the line numbers no longer
       matched. ``--only exceptions`` passes on r1 with the current files.
   * - record
     - runs/signoff.csv has no row for rfi_engine
     - The run was made without ``--record``.
