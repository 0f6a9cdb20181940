Run r20: release 1.0, the whole sign-off with the design-rule ECO
=================================================================

Run r20 was ``RECORD=1 THREADS=8 make signoff`` on a clean checkout of commit 3963259: run
r19's flow with the design-rule ECO (``flow/eco_rules.tcl``) after the routed ECO in both
revisions. Its build folder started with run r19's databases through the routed ECO, whose
stage inputs are the same at 3963259 (the stamps compare content, and every stage ran at 8
threads), so make ran from the design-rule ECO on.

.. image:: r20_routed_small.png

*Routed layout of revision A, run r20 (commit 3963259).*

Revision A's flow, views and sign-off ran as ``make signoff`` runs them. Revision B's
design-rule ECO stopped on its first new net:

::

   [ERROR ODB-0440] Attempt to connect iterm u_ingress/_2213_/A to a null net
   Error: eco_rules.tcl, 67 ODB-0440

Revision B's database holds revision A's ``eco_rules_slew_net_N``, and the stage gave
revision B's new nets the same names. Commit fdf0e0d names them ``revb_rules_*``, and
changes nothing for revision A. In the same checkout, updated to fdf0e0d, revision B's
stages after its ECO (design-rule ECO, fill, extraction, report, GDS, picture) were then
run by hand with the Makefile's command lines, followed by ``make handoff-b`` (with revision
A's databases marked up to date, so that make did not rebuild them for the new stamp),
``scripts/check_revb.py`` and revision B's sign-off:

::

   signoff run signoff/rfi_engine_revb.toml -D layout=build/revb -D revision_a=build/flow -j 4 --record

Before that, ``make handoff-b`` had started revision A's design-rule ECO again for the new
stamp. It was stopped in its extraction, before it wrote a database, and revision A's final
database and parasitics are those of the run.

Flow
----

Slow corner unless named, flow's extraction with capacitance times 1.12.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - figures
   * - synthesis to detailed route (run r18's databases)
     - 2,868
     - global route -0.001 ns; 0 router violations
   * - routed ECO (run r19's database)
     - 2,124
     - see runs/r19_routed_eco.rst; after it +0.342 ns, hold +0.094 / +0.025 ns (slow / fast)
   * - design-rule ECO
     - 1,733
     - 22 pins over their limit before; 79 nets over 0.84 ns, 62 drivers swapped, 17
       buffered, 2 hold buffers; 250 nets rerouted, antenna rounds of 52, 1 and 0 diodes, 0
       nets over the ratio, 0 router violations
   * - fill, extraction, report, GDS
     - 239
     - +0.215 ns, hold +0.099 / +0.021 ns; ``clk`` 2.180 to 2.478 ns, skew 0.298 ns;
       108,222 cells, 1,572,348 um2, 52.3%
   * - revision B's ECO
     - 2,049
     - before: 421 pins over 0.8 ns; 615 nets over 0.68 ns (472 swaps, 143 buffers); 2,034
       nets rerouted, 0 router violations
   * - revision B's design-rule ECO (by hand)
     - 1,836
     - 29 pins over 0.8 ns before; 106 nets over 0.68 ns (74 swaps, 32 buffers); 317 nets
       rerouted, 0 nets over the antenna ratio, 0 router violations; after fill +0.212 ns,
       hold +0.082 / -0.008 ns (1 endpoint at the fast corner, 60 ps)

The flow's extraction of revision A's final database has two pins over their limit, both
memory inputs over their own 0.595 ns: lane 2's ``u_ram_re`` ``B_DIN[10]`` (0.70 ns) and
``B_DIN[6]`` (0.60 ns).

Revision A
----------

``SIGNOFF FAIL rfi_engine (not signed off): 27 passed; failed: slack; open: electrical``.
The slack check failed only on its pending row, which had nothing left to hold:

::

   FAIL  slack        36 of 37 items passed, 2512 s
           fail pending/*: nothing fails under the pending row rfi_engine:slack: remove the row

Setup passes by +0.409 ns at the slow corner and hold by +0.035 ns at the fast corner, in
both modes. Electrical misses on one pin:

::

   OPEN  electrical   17 of 19 items passed, 2510 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_accum/u_lane2/u_ram_re/u_macro/B_DIN[10] 0.6976 ns (at most 0.5952)

The pin is driven by ``u_accum/u_lane2/u_ram_re/place33794``, a ``sg13g2_buf_1`` from
placement, over about 270 um. The routed ECO and the design-rule ECO strengthen drivers from
30% below the 1.2 ns design limit, and give a memory pin's own lower limit no margin. The
pin was at 0.711 ns at sign-off in run r18 and under its limit in run r19, so its wire
moves across the limit with each routing. No pin is over its capacitance limit and every
port has a buffer.

Every other check passes: antenna, DRC with the main rules, LVS, routing, equivalence, the
RTL comparison (7 of 7), the gate simulation (14 of 14), mutants (28 of 30 over all modules,
18 of 20 in control, with the survivors of runs/mutants.rst), coverage, clocks (clock-pin
slew 68.0 ps at the typical corner), the grid, IR drop (0.112%, 1.35 mV), power (145.32 mW at
the typical corner) and the outline goal (5,731,454 um2). The record figures are in
runs/signoff.csv, whose revision B rows are still run r18's, because run r20's revision B
sign-off writes its figures at its end.

The own checks on revision A's database, from ``scripts/signoff.sh``:

::

   check_clocks: clk registers 10145, insertion 2.322 to 2.632 ns, mean 2.519 ns, skew 0.310 ns
   check_clocks: clk clock-pin slew at typical, worst 70.3 ps at u_jacobi/u_rot/g_sum[0].sum_re[21]$_DFF_P_/CLK, 0 pins over 150 ps
   check_clocks: clk 32 region drivers, arrival 1.394 to 1.563 ns
   check_clocks: PASS
   check_hold_buffers: 715 hold cells, 11578 um2 of 1572348 um2, 0.74% against 10.0%
   check_floorplan: placed utilization 49.53%, window 49.0% to 52.5%
   check_floorplan: routed utilization 52.30%, window 51.5% to 52.5%

Every memory clock pin leads the register mean by 0.267 to 0.393 ns (``clk``), within 0.15
ns of the planned 0.3 ns. The scan shift simulation, the four-state check, the lockstep
comparison, the clock faults and the hand-off faults (14 of 14) passed.
``scripts/signoff.sh`` ended with 8 passed and 6 failed: revision B's layout, views and
budget (the stopped ECO), and the three sign-off verdicts (revision A's and the run before
revision B's ECO on their stale slack rows, revision B's on the missing database).

Revision B's limits on revision A's database
--------------------------------------------

``SIGNOFF FAIL rfi_engine_revb_before (not signed off): 3 passed; failed: slack; open:
electrical``, again with the slack check failing only on its stale row. Setup is +0.409 ns
and hold +0.015 ns with 60 ps. 307 pins are over 0.8 ns at the slow corner (worst
``u_jacobi/u_loader/_4000_/B``, 0.993 ns), none at the typical or fast corner, none over
capacitance and no port without a buffer.

Revision B
----------

Revision B's sign-off had not ended when this record was written, about 4,400 s into the
run, and its verdict is not recorded. By then 18 checks had passed: lock, design, size,
structure, equivalence, ``frozen``, crossings, the bench (11 of 11), placement, LVS,
coverage, DRC with the main rules, the grid, parasitics, slack (36 of 36), corners, power and
antennas. Electrical was open on two pins:

::

   OPEN  electrical   17 of 19 items passed, 3976 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst scan_out[4] 0.828 ns (at most 0.8), u_jacobi/u_ram_v/u_macro/B_DIN[22] 0.6005 ns (at most 0.5952)

``scripts/check_revb.py`` on revision B's database:

::

   check_revb: 108237 cells at the start, 108563 after
   check_revb: 326 cells added, 3594 um2, 0.23% of 1572348 um2 (at most 3.0%)
   check_revb: 255 cells moved, 0.24% of the start's cells (at most 2.0%)
   check_revb: 613 cells resized, 0 removed
   check_revb: PASS

Revision B's limits before and after its ECO, from run r20's sign-off runs (before: the run
on revision A's database; after: the run on revision B's, worst slack read from its timing
reports). Slow corner unless named:

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO
     - after the ECO
   * - setup WNS, slow (ns)
     - +0.409
     - +0.406
   * - hold WNS with 60 ps, slow / typical / fast (ns)
     - +0.109 / +0.073 / +0.015
     - +0.120 / +0.080 / +0.019
   * - pins over their slew limit, slow / typical / fast
     - 307 / 0 / 0
     - 2 / 0 / 0
   * - pins over their capacitance limit, every corner
     - 0
     - 0
   * - ports with no buffer
     - 0
     - 0
   * - cells added, resized, moved (``scripts/check_revb.py``)
     -
     - 326 (3,594 um2, 0.23% of cell area), 613, 255 (0.24%)

The worst setup path after the ECO, from sign-off's report at the slow corner (slack
+0.4055 ns), starts on the same operand-valid fanout as revision A's:

::

     6  181.4725    0.4866    0.7320    3.2015 v u_wproj/op_valid[4]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
     3   32.0769    0.2105    0.3008    3.5024 ^ u_wproj/_11254_/Y (sg13g2_nand2_2)
     4   80.4155    0.5125    0.5262    4.0286 ^ u_wproj/rebuffer37519/X (sg13g2_buf_1)
     8   56.7609    0.1930    0.4282    4.4568 ^ u_wproj/place29907/X (sg13g2_buf_2)

Of the two pins left, the memory input is over its own limit by 5 ps, outside the
strengthening's margin, which is taken from the 0.8 ns design limit. ``scan_out[4]`` is
driven by a buffer that stood on the port before the routed ECO, which therefore left the
port alone: the buffers of ``scan_out[7:0]`` and ``out_valid`` lie up to 1,418 um from their
pins (read from both revisions' final databases), and ``scan_out[4]``'s wire is 0.314 pF at
the slow corner in revision A's model.

Revision B's flow report and its model read-back give hold -0.008 ns at the fast corner
(``u_ingress/vec_data[213]`` to ``vec_data[468]``, 60 ps), where sign-off's slack check
passes with +0.019 ns. The design-rule ECO repaired hold on the placement estimate, which
showed no violation. The difference between the two extractions was not traced.

What was not run
----------------

- DRC ran without the kit's extra rules and without density, as sign-off configures it.
- Revision A's design-rule ECO log in the build folder is that of the stopped second start;
  the lines above were read from the first before it was overwritten.
