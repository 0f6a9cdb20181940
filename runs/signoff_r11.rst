Run r11: the whole pass again, with the sign-off runs side by side
=================================================================

Run r11 is ``RECORD=1 make signoff`` (8 threads) on a fresh checkout of commit 05812d6 with an
empty build folder. The checkout was moved forward twice while it ran, to commit 8dbf36b (the
lockstep check) before the sign-off step and to 98c6859 (revision B's pending rows and the name
of its run before the ECO) before revision B's sign-off. Neither changes an input of a flow
stage, and no stage ran again. scripts/signoff.sh now starts revision A's sign-off as soon as
revision A is routed and builds revision B's ECO while it runs. Every flow stage gave run r9's figures exactly, and the
routed picture is the same file as r9's (runs/r9_routed.png). The flow stages took 1 h 50 min
to GDS (placement 310 s, tree 251 s, global route 561 s, detailed route 2,155 s, routed ECO
2,338 s), revision B's ECO 57 min, and revision A's sign-off 1 h 30 min.

.. image:: r11_revb_routed_small.png

*Routed layout of revision B in run r11, drawn by flow/routed_picture.py in run r11.*

Revision A
----------

``signoff run signoff/rfi_engine.toml -D layout=build/flow -j 4 --record`` ended:

.. code-block:: text

   SIGNOFF OPEN rfi_engine (not signed off): 25 passed; open: rtl, slack, clocks, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

Every miss stands in signoff/pending. DRC with the kit's main rules, LVS, routing, antennas,
equivalence, crossings, the gate simulation of both netlists (14 of 14 items), mutants,
coverage, power and IR drop pass. The figures are r9's: setup -0.244 ns at the slow corner on
10 of 21,418 endpoints (``u_accum/seq_buffer`` to ``u_accum/u_lane1/op_b[0][1]``, the path
that runs/signoff_r9.rst shows), hold +0.052 ns, 421 ps of clock-pin slew at the typical corner
on 5 pins, 155 pins over the 1.2 ns transition and 33 over their capacitance limit at the slow
corner, and 59 ports without a buffer. Power is 142.75 mW.

Setup at sign-off against the flow
----------------------------------

The flow's final report gives the same path +0.011 ns. Sign-off's parasitics check extracts
with the same OpenRCX rules as flow/extract.tcl. Its SPEF header differs from the flow's in
the date, the divider and the capacitance unit, and the first net's values are the same in
both (the rest of the files was not compared):

.. code-block:: text

   *C_UNIT 1.12 PF          (parasitics/slow_1p08V_125C.spef)
   *C_UNIT 1 PF             (build/flow/final.spef, parasitics/typ_1p20V_25C.spef)

The corners check says why: ``IHP_rcx_patterns.rules is nominal only: max and min RC are its
capacitance times 1.12 and 0.88``. The flow repairs setup against nominal capacitance at the
slow corner and hold against nominal capacitance at the fast corner, so it is optimistic at
both. The path above carries about 2 ns of wire-loaded buffer delay, and 12% more capacitance
on it is consistent with the 0.255 ns between the two figures. Run r12 (runs/r12_clock_tree.rst) takes the
same scale into the flow.

The rtl check
-------------

The rtl check gave r9's 785 registers and 28 SRAM inputs whose next states differ. The same
check on the synthesized netlist alone (``--only rtl`` on a database read from
``build/flow/synth.v``) gave the same two figures, so the cause lies between the RTL and
synthesis, and not in the layout. Its notes name it:

.. code-block:: text

   note: 236 registers of the RTL have no partner: proj_mul_a[23], proj_mul_a[24], ...
   note: 2 registers of the final netlist have no partner: u_jacobi.u_loader.ld_chan[0], ...

These are registers that synthesis merged with registers of equal value. rtl/weight_proj.sv
gives ``mul_a[32*r + 16 +: 16]`` the value of ``mul_a[32*r +: 16]``, and in the netlist
``mul_a[16]`` is a buffer of the flop ``mul_a[0]$_DFF_PN0_``. ``u_ingress.win_data[3]`` is a
buffer of ``rd_addr[3]`` in the same way. The check compares each register's next state from
matching start states, where an unpaired register is free. A register that reads one can then
differ in a start state where the merged register and its twin disagree, which the design never
reaches, since both always take the same value. The differing registers in the points file
are the rotator's multiplier operands, the Jacobi V queue, the rotator's lane control and the
controller's count of pairs in the rotator (``in_flight``). That the operands read the merged
``mul_a`` bits was read from the RTL; the paths to the other registers were not traced. Listing the 236 registers under
``[[retimed]]`` left both figures unchanged. The help of the command says that merged registers
are handled, so the pending row gives the item as the tool's.

scripts/check_lockstep.sh stands in for it. It builds the bench around the RTL and the
synthesized netlist, both from zero, and compares every functional output bit at every clock
edge after reset. On run r11's synthesized netlist:

.. list-table::
   :header-rows: 1

   * - bench run
     - clk edges
     - bf_clk edges
     - mismatches
   * - workload
     - 811,358
     - 744,214
     - 0
   * - bf_stop
     - 950,501
     - 364,250
     - 0
   * - reset, seed 1
     - 716,952
     - 657,983
     - 0
   * - reset, seed 2, no recovery
     - 398,663
     - 366,010
     - 0
   * - length
     - 1,159,137
     - 1,065,246
     - 0
   * - weights
     - 602,141
     - 512,055
     - 0
   * - stream
     - 348,258
     - 320,048
     - 0

With ``faults``, it planted an inverted D input on the flop ``out_data[3]`` of the egress
(first mismatch at bf_clk cycle 3) and swapped two inputs of an o21ai gate in the rotator's
first multiplier (first mismatch at clk cycle 323,484, on ``bf_rd_data``), and caught both. The
lockstep check compares outputs only, without delays, and not the scan outputs.

Revision B
----------

Revision B's ECO held the 2,257 clock-tree cells and changed 2,960 nets, as in r9. Antenna
repair now runs with a 30% margin until a round adds no diode: the rounds added 166, 9, 2, 1
and 0 diodes, and the ECO ended with no net over the ratio and no router violation. Its final
report gave setup +0.076 ns at the slow corner and hold +0.008 ns at the fast corner with the
flow's extraction, and 108,542 cells (51.1%).

``signoff run signoff/rfi_engine_revb.toml -D layout=build/revb -D revision_a=build/flow -j 4
--record`` ended:

.. code-block:: text

   figures: ... power_mw=142.99 period_ns=7.352 setup_slack_ns=-0.049056 hold_slack_ns=0.016166
   SIGNOFF OPEN rfi_engine_revb (not signed off): 26 passed; open: rtl, slack, clocks,
   electrical; not applicable: rebuilt, levels, faults, record

frozen passes (6 of 6 items), and so do antenna, DRC with the main rules, LVS, routing,
the gate simulation and mutants. Setup misses by 0.049 ns on 2 endpoints
(``u_accum/u_lane2/s3_first`` to ``carry_re``), hold is met at every corner (+0.016 ns), 427
pins are over the 0.8 ns transition limit at the slow corner (the worst
``u_jacobi/u_angle/_10324_/B2`` at 2.03 ns), 32 pins over their capacitance limit (lane 2's
SRAM outputs, 92.4 fF against 64), 59 ports have no buffer, and 7 clock pins are over the
typical-corner slew limit (411.4 ps). The rtl check gives revision A's figures.

Revision B's limits before the ECO
----------------------------------

The run of revision B's configuration on revision A's database, as r11's scripts/signoff.sh
started it, stopped with two failures that came from the set-up and not from the design:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 24 s
           error run: frozen.start is the final layout itself
   FAIL  antenna      1 of 2 items passed, 533 s
           fail pending/*: nothing fails under the pending row rfi_engine_revb:antenna: remove the row

The run was stopped after 36 minutes, since the rest of it repeated revision A's checks.
Commit 98c6859 gives this run its own name, ``rfi_engine_revb_before``, so that its pending
rows and records are kept apart from revision B's, and limits it to parasitics, corners,
slack, electrical and clocks. That command, run by hand on the same database:

.. code-block:: text

   signoff run signoff/rfi_engine_revb.toml -D layout=build/flow -D revision_a=build/flow
     -D stage=_before --only parasitics,corners,slack,electrical,clocks -j 4 --record
     --out build/signoff/rfi_engine_revb_before

   figures: period_ns=7.352 setup_slack_ns=-0.24426 hold_slack_ns=0.032308
   SIGNOFF PARTIAL rfi_engine_revb_before (not signed off): 2 passed; open: slack, clocks,
   electrical

Before the ECO, revision A's database misses setup by 0.244 ns as in revision A's own run, and
meets hold at every corner (+0.032 ns with revision B's 60 ps of hold uncertainty). 2,710 pins
are over revision B's 0.8 ns transition limit at the slow corner (87 at the typical corner and
1 at the fast corner), 33 pins over their capacitance limit, and the clock-pin slew is revision
A's 421 ps on 5 pins.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift (scripts/scan_shift.sh, final netlist)
     - passes, 8 chains, 84 s
   * - four-state Icarus run (scripts/xcheck.sh)
     - passes
   * - lockstep (scripts/check_lockstep.sh, synthesized netlist)
     - passes, 7 runs, 229 s
   * - clocks (scripts/check_clocks.tcl)
     - fails: ``clk`` 2.257 to 3.279 ns, skew 1.022 ns; ``bf_clk`` 0.690 to 0.771 ns, skew 0.082 ns
   * - hold buffers (scripts/check_hold_buffers.tcl)
     - passes, 1.99% of cell area
   * - floorplan and scan (scripts/check_floorplan.py)
     - passes
   * - revision B budget (scripts/check_revb.py)
     - passes

``make signoff`` therefore ended with a failure: the clock check fails on the known insertion
and skew miss, and the run before the ECO failed as above.
