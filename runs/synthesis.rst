First synthesis: run s1
=======================

Run s1 synthesized the whole slice from commit 4994c17 with ``flow/synth.tcl`` (Yosys with
``read_slang``, ABC mapped for delay at 7.352 ns on the slow-corner Liberty, Booth
multipliers, buffers removed) at each multiplier count, and counted the cells after scan
flop replacement. Logic cells leave out buffers and tie cells, as sign-off's size check
does. The counts at 4 and 8 were made from the same commit in their own build folders.

.. list-table::
   :header-rows: 1

   * - ``ROT_MULTS``
     - logic cells
     - logic area (um2)
     - buffers
     - ties
   * - 4
     - 76,926
     - 1,066,551
     - 290
     - 11,043
   * - 6
     - 82,743
     - 1,127,557
     - 500
     - 11,327
   * - 8
     - 100,399
     - 1,340,292
     - 484
     - 12,895

The units at 6, with ties and buffers included:

.. list-table::
   :header-rows: 1

   * - instance
     - cells
     - area (um2)
   * - ``u_jacobi/u_rot``
     - 18,079
     - 197,593
   * - ``u_jacobi/u_ctrl``
     - 12,754
     - 197,968
   * - ``u_wproj``
     - 10,151
     - 134,989
   * - ``u_jacobi/u_angle``
     - 8,198
     - 84,850
   * - ``u_proj``
     - 7,979
     - 104,598
   * - ``u_accum/u_lane0`` to ``u_lane3``
     - 4,769 to 4,923 each
     - about 61,000 each
   * - ``u_egress``
     - 3,982
     - 53,941
   * - ``u_jacobi/u_loader``
     - 3,875
     - 49,253
   * - ``u_accum``, own logic
     - 2,881
     - 50,673
   * - ``u_ingress``
     - 2,215
     - 50,491

Choice. No multiplier count comes near the planned 32,000 cells, because the estimate
was low for every unit, not only for the rotator: the sequencer, the projection units and
the 11,000 tie cells of flops without a reset each take several thousand cells. Four
multipliers would save 7% of the logic cells, but the requirements then set the shortest
integration at 3,072 snapshots, and the sustained workload must run at 2,048. Eight
multipliers give 100,399 cells, above sign-off's allowance of 1.5 times the locked 64,000.
``ROT_MULTS`` stays at 6, the planned value.

Sign-off's ``size`` check passes on this netlist (82,743 cells against at most 96,000),
and its ``gatesim`` check ran all seven bench runs on it from three random starts and
from all ones, and every one passed. The final netlist's half of ``gatesim`` waits for
the routed database.

The die follows from the measured area: the core is (1.358 mm2 of scan-replaced cells
x 1.20 + 1.391 mm2 of macros) / 0.52 = 5.81 mm2, or 2,956.8 x 1,961.8 um at 3:2.

Not done: a cell-count reduction pass. The tie cells can be shared between flops within
the fanout limit, and the projection units keep their own operand registers in front of the
rotator's, which were measured in the projection unit at about 380 flops.
