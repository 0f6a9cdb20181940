Jacobi angle unit: runs j1 and j2
=================================

Run j1 synthesized the Jacobi unit alone with Yosys and ABC on the slow-corner Liberty and
timed it in OpenSTA at 7.352 ns with 0.22 ns of uncertainty and a 5% late derate, without
placement. The angle unit was a fully pipelined CORDIC with five passes of 16
micro-rotations side by side, built so that all eight pairs' angles came out inside the
40-cycle step turnaround. Each of its stages chained two 22-bit micro-rotations.

.. code-block:: text

   angle_unit    about 26,600 cells
   worst slack   -4.55 ns (angle unit stage, 48 cell levels, unbuffered)

Cause. Every block of a step depends only on its own old entries and the step's angles, so
nothing forced the angles to be ready at the start of the step. The next step's pivots all
lie in the 8 diagonal blocks and 8 fixed off-diagonal blocks of the current step.

Fix. The sequencer rotates those 16 blocks first, reads the next step's pivots back as
they are written, and an iterative angle unit (one vectoring datapath, two rotation
datapaths, one micro-rotation a cycle) computes the next step's angles during the rest of
the step. The arithmetic is unchanged, so ``model/jacobi.py`` and the unit bench stayed
bit-exact at 4, 6 and 8 multipliers (run j2).

.. list-table::
   :header-rows: 1

   * - figure at ``ROT_MULTS`` = 6
     - j1
     - j2
   * - Jacobi unit cells
     - 49,765
     - 25,503
   * - angle unit cells
     - about 26,600
     - 4,633
   * - worst slack before placement (ns)
     - -4.55
     - +0.63 (with ABC fanout buffering)
   * - cycles per update (load and sweeps)
     - 45,016
     - 43,400
   * - step turnaround (cycles)
     - 36
     - 7

Not checked in j2: placed timing of the unit alone. The whole slice was placed in run p1.
