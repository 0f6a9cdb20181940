Surviving mutants of the bench
==============================

Sign-off's mutant check plants one fault at a time in the RTL and runs every bench run of
``design.json`` on it. In run r11 the bench caught 28 of the 30 mutants drawn over all modules
and 17 of the 20 drawn in control logic, which passes the bars of 26 and 14. Five mutants
survived, all in the Jacobi engine. This record follows each of them. No bench run can catch
any of the five, because none of them changes a port in any cycle, so the bench is unchanged
and the rows stay survivors. The Jacobi unit testbench now checks the invariants that hide
them, and a new script plants them in a copy of the RTL.

Measurement
-----------

You can repeat the measurement from the repository root with one thread:

.. code-block:: text

   signoff run signoff/rfi_engine.toml --only lock,design,bench,coverage,mutants -j 1 \
       -D layout=build/flow --out build/signoff_mutants

It ran twice at one thread, first on commit 822baad and then on commit 6dce518 (this branch's
unit checks and main's floorplan change merged in). Neither commit changes the RTL, the bench
or ``design.json``. The final run on commit 6dce518 ended:

.. code-block:: text

   PASS  bench        11 of 11 items passed, 388 s
   PASS  coverage     3 of 3 items passed, 389 s
   PASS  mutants      2 of 2 items passed, 2453 s
           note: survivor 27 (all): rtl/jacobi_ctrl.sv:173: bit 3 of 'up - 5'(ROUNDS)' stuck at 0 in 'up = up - 5'(ROUNDS);', in the logic of u_jacobi.u_ctrl.pair_p (Yosys's $mux, pin B, bit 3 of 4)
           note: survivor 30 (all): rtl/jacobi_ctrl.sv:891: bit 0 of a constant inverted in 'ring_left_q[slot] <= 1'b0', in the logic of u_jacobi.u_ctrl.ring_left_q
           note: survivor 92 (control): rtl/jacobi_ctrl.sv:889: 'issue && !a_issue_done && !is_left && sub' stuck at 0, in the logic of u_jacobi.u_ctrl.ring_left_p
           note: survivor 99 (control): rtl/angle_unit.sv:298: u_jacobi.u_angle.g_rotate[0].load stuck at 0 as the condition of 'if (load) begin', in the logic of u_jacobi.u_angle.rotate_z
           note: survivor 104 (control): rtl/jacobi_ctrl.sv:322: u_jacobi.u_ctrl.queue_pop stuck at 1 as the condition of 'if (queue_pop) begin', in the logic of u_jacobi.u_ctrl.ahead_round
   figures: bench_update_cycles=45308

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - run
     - all modules
     - control logic
     - survivors
   * - r11 (four jobs, beside the layout checks)
     - 28 of 30, 93.3%
     - 17 of 20, 85%
     - 27, 30, 92, 99, 104
   * - first measurement, commit 822baad
     - 28 of 30, 93.3%
     - 18 of 20, 90% (104 set aside)
     - 27, 30, 92, 99
   * - final measurement, commit 6dce518
     - 28 of 30, 93.3%
     - 17 of 20, 85%
     - 27, 30, 92, 99, 104
   * - r26, revision B, commit 2917b48
     - 28 of 30, 93.3%
     - 18 of 20, 90%
     - 27, 30, 92, 99
   * - r30, both revisions, commit f72fa74
     - 28 of 30, 93.3%
     - 17 of 20, 85%
     - 27, 30, 92, 99, 102 (the ``queue_pop`` mutant, 104 in the draw above)
   * - r31, revision A, commit 2351279
     - 28 of 30, 93.3%
     - 17 of 20, 85%
     - 30, 33, 92, 99, 102, from a draw over the changed read port
   * - sign-off's function checks alone, commit 20c673f (the read port's clear handshake)
     - 28 of 30, 93.3%
     - 17 of 20, 85%
     - 27, 30, 92, 99, 102
   * - sign-off's function checks alone, commit 82a96da (the ``element`` run added)
     - 28 of 30, 93.3%
     - 17 of 20, 85%
     - 27, 30, 92, 99, 102

The read port change of commit 2351279 changed the draw over all modules. Its survivors are
30 (``ring_left_q``, survivor 30 above) and 33, which holds ``pivot_phase[1]`` at 1 in
``pivot_phase == 2'd2`` in the logic of ``u_jacobi.u_ctrl.feed_pair``. The control-logic
draw is the same as in run r30. The clear handshake of commit 20c673f changed the draw over
all modules again, and its survivors are the five analysed above.

Mutant 33 is equivalent. With bit 1 held at 1 the test is true at ``pivot_phase`` 0 and 2
instead of 2 alone. In ``rtl/jacobi_ctrl.sv`` the test is read only in the branch taken while
``pivot_reading`` is 1, where it advances ``feed_pair`` and ends the read. A pivot read
starts at phase 1, goes to 2 and ends there, so ``pivot_phase`` is 1 or 2 whenever
``pivot_reading`` is 1, and the mutated test never differs where it is read.
``bash tests/unit/jacobi/pivot_phase/run.sh`` (in ``make unit`` and in CI) proves that
invariant by k-induction with SBY and Yices on the RTL, with the RTL's own assertions
removed, and the proof does not pass on a copy that starts the read at phase 0. On commit
b30efab it printed:

.. code-block:: text

   pivot_phase: rtl/jacobi_ctrl.sv: SBY  7:35:07 [rtl] DONE (PASS, rc=0)
   pivot_phase: faulted copy: SBY  7:35:08 [fault] DONE (UNKNOWN, rc=4)
   PASS pivot_phase: proved on the RTL, not proved on the faulted copy

The step from the invariant to the equivalence, that the test is read only under
``pivot_reading``, was read from the RTL. No equivalence check of the mutated netlist was
run, and sign-off's mutant check was not run again on this draw.

The bars are 85% and 70%. Three more mutants of the draw over all modules (3, 6 and 9) were
proved equivalent and replaced in every run. The first measurement set mutant 104 aside by rule
and drew mutant 110 (``u_egress.read_full`` inverted in ``read_lost``), which the ``stream``
run caught. The analysis behind that rule is a PDR run (``spread104.log``) with a 19 s processor
limit in both measurements. The first one ended:

.. code-block:: text

   Verification of invariant with 1452 clauses was successful.  Time =     0.06 sec
   Property proved.  Time =    16.64 sec

The final one stopped without a verdict after this line:

.. code-block:: text

     8 : 0 44 35 30 29 45 72 145 657                                       22   727      6.00 sec

The two traces differ from their first lines, and this record does not show why. Mutant 104
thus sits at the edge of the analysis, and its verdict can change from run to run with the
same RTL and bench. The final measurement is the one that counts for this branch.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 7 9 30 10 10 34

   * - mutant
     - draw
     - change
     - r11
     - now
     - why no bench run catches it
   * - 27
     - all
     - bit 3 of ``up - 15`` stuck at 0 in ``round_pair`` (``jacobi_ctrl.sv:173``)
     - survived
     - survived
     - ``up`` is at most 22, so bit 3 of ``up - 15`` is always 0
   * - 30
     - all
     - ``ring_left_q[slot]`` set instead of cleared by a slot's last right product
       (``jacobi_ctrl.sv:891``)
     - survived
     - survived
     - no right product of a reused ring slot waits for its left results
   * - 92
     - control
     - ring flags never cleared within a step (``jacobi_ctrl.sv:889``)
     - survived
     - survived
     - as mutant 30
   * - 99
     - control
     - a micro-rotation of ``rotate_z[0]`` takes precedence over its load
       (``angle_unit.sv:298``)
     - survived
     - survived
     - a load never meets a micro-rotation (``a_rotate_free``)
   * - 104
     - control
     - ``ahead_round`` set to 0 in every idle cycle (``jacobi_ctrl.sv:322``)
     - survived
     - survived
     - ``ahead_round`` is 0 whenever the engine is idle, after 75 = 5 x 15 steps

The reasoning for each row is worked through in the test plan of the specification.

Unit checks
-----------

The Jacobi unit testbench now fails an update in which a right product of block 3 or later
waits on its ring flags, ``ahead_round`` is not 0 in an idle cycle, or a rotation datapath of
the angle unit loads while it turns. ``python3 tests/unit/jacobi/run.py`` ran it on commit 777e1e3
on all 8 cases at each ``ROT_MULTS`` and ended ``PASS jacobi unit``:

.. code-block:: text

   ROT_MULTS=4: 63491 cycles (about 67,200 with projection, bound 104,448), lookahead margin 448 cycles, ring waits (first, reused) (0, 0)
   ROT_MULTS=6: 43400 cycles (about 46,200 with projection, bound 69,632), lookahead margin 196 cycles, ring waits (first, reused) (0, 0)
   ROT_MULTS=8: 42270 cycles (no plan figure), lookahead margin 183 cycles, ring waits (first, reused) (1200, 0)

At eight multipliers the right products of blocks 0 to 2 wait on their flags twice in each of
the 600 steps. Those flags are cleared at the start of the step in the mutants too. The same
script forces each condition once at ``ROT_MULTS`` = 6, and each check fired:

.. code-block:: text

   ERROR step 2: a right product of block 10 waited for its left results in ring slot 1
   ERROR lookahead round 5 between updates, step 0 needs round 0
   ERROR angle unit loaded a rotation datapath while it was still turning

``python3 tests/unit/jacobi/survivors.py`` plants the five mutants as RTL edits in a copy of the
unit's sources, builds the unit testbench at ``ROT_MULTS`` = 6 and runs cases 0 and 1 (one
loaded at the snapshot rate, one at random while the previous update runs) with assertions
off. Every mutant gave the unmutated unit's A, V, exponent and cycle counts (43,389 and 43,059
cycles). The control mutant, bit 0 of ``up - 15`` stuck at 0, hung the first update. Built with
assertions, mutants 30 and 92 fire the RTL's ``a_ring`` assertion:

.. code-block:: text

   [7047000] %Error: jacobi_ctrl.sv:1103: Assertion failed in tb_jacobi.u_dut.u_ctrl.a_ring: 'assert' failed.
   PASS jacobi survivors: 5 mutants match the unmutated unit in 2 cases, the control differs

Bench with assertions
---------------------

``JOBS=1 make bench-assert`` on commit 777e1e3 passed all 7 runs in 29.6 s of processor time,
and the workload gave 45,308 update cycles.

Planted faults
--------------

One fault from outside sign-off's draw passed every CI test at commit 31d7b8e: in
``rtl/cov_accum.sv``, line 405, the lane magnitude OR with lanes 0 and 1 ANDed,

.. code-block:: text

   mag_last[retire_chan[RETIRE_DELAY-1]] <= lane_mag_or[0] & lane_mag_or[1] | lane_mag_or[2] | lane_mag_or[3];

It changes ``bank_mag_or`` only where the leading one of the OR lies in lane 0 or lane 1 and
not in both, and the block shift only where that bit is above bit 13. The ``workload`` case
spreads every interferer evenly over the 16 elements, the runs built on steering vectors
give every element the same amplitude, and the stream unit bench drives random vectors,
so the leading one is shared between lanes in their updates. Written into a copy of the
RTL, the fault passed all eight earlier bench runs (``reset_stop`` included, built without
``--assert``) on the tree of commit 82a96da. The stream unit bench compares
``bank_mag_or`` with the model in every event; it was not run on the fault and was not
changed.

The ``element`` case (the Verification section of the specification) puts the leading one
in one lane alone in every update, each lane twice, and the ``element`` run compares every
update's read data and status with the model. ``python3 tests/planted/plant.py`` writes the
fault into a copy of the RTL, builds the bench as sign-off builds it and requires the
``element`` run to fail. It also writes the same OR with its lanes in the reverse order,
which must pass, so that a failure is known to come from the fault and not from the copy.
On commit 82a96da it printed:

.. code-block:: text

   planted: lane_or_and at rtl/cov_accum.sv:405, runs +test=element: expected caught, caught (0 passed, 1 failed; first: [ 2378.257 us] FAIL ch0 word 0 read 0x07d00000, which neither the applied nor a published buffer holds)
   planted: control at rtl/cov_accum.sv:405, runs +test=element: expected passes, passes (1 passed, 0 failed)
   planted: PASS, 2 of 2 as expected

With the fault, channel 0's first status read ``0x8001 0x0800 0x0005`` against the model's
``0x8101 0x0800 0x000a``: exponent 5 instead of 10, and no null. The script was seen to
fail once, on a list that named line 404 for the fault and expected the reordered OR to be
caught (``planted: FAIL, 0 of 2 as expected``). The fault was not run against the other
bench runs with the new case in place, and sign-off's draw does not contain it.
Sign-off's function checks on commit 82a96da passed with the ``element`` run in
``design.json``: bench 12 of 12 items, with the note that the eight runs take 55 s
against the 40 s it asks for, coverage 99.42% of lines and 98.22% of branches, and the
mutants in the table above.

Not checked
-----------

No proof was run on the five mutants. The unit comparison reads the results back through the
unit's ports after each update and compares the cycle counts, but it does not compare every
port in every cycle, and it covers two of the eight cases. The reasoning for mutants 30 and 92
holds at ``ROT_MULTS`` = 6, the width that is built and that sign-off mutates, and the unit
checks found no wait on a reused slot at 4 or 8 either. The register copies that are being
added to the RTL were not merged when this was measured, and the draw must be checked again
once they are.
