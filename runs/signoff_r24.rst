Runs r24 to r26: revision B's last transition misses
====================================================

Run r23 left six pins over revision B's 0.8 ns transition limit at the slow corner
(runs/signoff_r21.rst). Runs r24 to r26 are three further attempts on revision B's
design-rule ECO, each at its own commit and in its own build folder.

Run r24 was ``RECORD=1 THREADS=8 make signoff`` on a clean checkout of commit d810c93. Its
build folder started with run r21's databases; make ran revision A's design-rule ECO again
(its inputs had changed: ``flow/eco_limits.tcl``) and every stage after it. Revision A's
design-rule ECO printed the same figures as run r21's, and the final DEF and Verilog of
revision A are byte for byte those of run r21. Revision B's stages were stopped in its
ECO, by hand, once a run of the same design-rule ECO on run r23's revision B database (the
preview below) had shown 55 pins over the limit.

Runs r25 and r26 ran revision B's stages from the design-rule ECO on by hand with the
Makefile's command lines at 8 threads, in build folders that held run r24's revision A
databases and run r23's revision B ECO database. That database is what make builds at
these commits: the ECO's inputs (``flow/revb.tcl``, the routing and extraction scripts, the
constraints and revision A's final database) are unchanged since run r21 built it.

Run r24, revision A
-------------------

Revision A's sign-off, from ``scripts/signoff.sh`` at commit d810c93:

::

   SIGNOFF PASS rfi_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_update_cycles=45308 synth_cells=94614 die_area_um2=5.7315e+06 core_area_um2=5.6666e+06 cell_area_um2=1.5734e+06 wire_length_um=5.3504e+06 power_mw=145.39 period_ns=7.352 setup_slack_ns=0.39719 hold_slack_ns=0.034847 timed_endpoints=45894 exceptions=16 excepted_endpoints=68 max_delays_ns=7

The figures are run r21's. The run on revision A's database with revision B's limits gave
the same ``OPEN`` on electrical as in run r21 (setup +0.397 ns, hold +0.015 ns with 60 ps).
Of the own checks, the scan shift, four-state, lockstep, clocks, clock-faults, hold-buffers,
floorplan and routed-utilization checks passed; the revision B layout, its views, its
budget check and its sign-off failed, because its stages had been stopped and its build
folder moved aside.

The preview of run r24: repeaters on the expected route
-------------------------------------------------------

Commit d810c93 takes a net's length along the route that its wire is expected to take
round the memories (``expected_route``: Metal2 and most of Metal4 are blocked over them, so
a vertical run goes beside the memory column), places each repeater on that route at the
free place nearest its point outside every hard placement blockage (``free_point``), and
strengthens the drivers of long nets and of nets from 200 um on. On run r23's revision B
database, at 6 threads, the stage found 695 nets, placed 781 drive-4 repeaters and
strengthened 577 drivers (2,858 s). The flow's extraction after fill read setup +0.044 ns
and 55 pins over 0.8 ns, the worst 1.58 ns:

::

   u_ingress/place33403/A                  0.80    1.58   -0.78 (VIOLATED)
   u_accum/u_lane0/_7606_/A1               0.80    1.33   -0.53 (VIOLATED)
   u_ingress/_2213_/B                      0.80    1.19   -0.39 (VIOLATED)

The route-following placement put 92 repeaters in the 179 um strip west of the lane
column, whose vertical tracks the lanes' own nets need. The router then took those nets
round the column's east end: ``u_accum/u_lane0/net28146``, a buffer 303 um below its one
load in that strip, had 16 um of Metal2 and 285 um of Metal4 in run r23 and a box reaching
x = 145 um; in the preview it has 884 um of Metal3 and 669 um of Metal5 and reaches x =
923 um, with 0.343 pF against 0.080 pF. The worst setup path ran through three of the new
repeaters into ``u_egress/out_data[14]``.

Run r25: straight-line drive-8 repeaters
----------------------------------------

Commit 49a1bb7 puts the repeaters back on the straight line, each at the free place nearest
its point, and makes them drive 8. A segment across a stacked pair of memories is about 800
um of wire round the pair's end, and a drive-4 buffer gives 0.69 ns into 0.43 pF at the slow
corner where a drive-8 buffer gives 0.42 ns (the kit's slow Liberty). A net that reaches
beyond 400 um along its expected route gets a driver of at least drive 8. The length along
the expected route still decides which nets are long. A placement probe on run r23's
revision B database legalized every new cell within 64 um.

The stage found the same 695 nets, placed 491 repeaters and strengthened 577 drivers, added
521 cells and routed 2,406 changed nets with 0 router violations (2,089 s). After fill the
flow's extraction read setup +0.388 ns, hold +0.078 / -0.008 ns (slow / fast, 60 ps), and
one pin over the limit:

::

   revb_rules_long_repeater_55/A           0.80    0.81   -0.01 (VIOLATED)

That repeater stands above lane 3's stacked pair of memories, fed across the pair by the
flip-flop ``u_accum/u_lane3/mag_or[14]``, already at its strongest variant (drive 2).
Run r25's sign-off was started and then stopped for run r26.

Run r26: a buffer for weak drivers, and a last repair with the other wires kept
-------------------------------------------------------------------------------

Commit 82cf0cc gives a long net's driver that stays under drive 8, such as a flip-flop, a
drive-8 buffer beside it for its loads more than 200 um away along their expected route. The
stage found the same 695 nets, placed 491 repeaters, strengthened 577 drivers and buffered
95, added 616 cells and routed 2,507 changed nets with 0 router violations (1,619 s). The
flow's extraction then read four pins over the limit on two nets that the stage had not
changed:

::

   u_accum/u_lane2/term_re[8]$_DFF_P_/D    0.80    0.84   -0.04 (VIOLATED)
   u_accum/u_lane2/_5747_/Y                0.80    0.84   -0.04 (VIOLATED)
   u_accum/u_lane1/_6996_/B1               0.80    0.81   -0.01 (VIOLATED)
   u_accum/u_lane1/_6995_/Y                0.80    0.81   -0.01 (VIOLATED)

Runs r22 and r26 left pins over the limit on nets that the design-rule ECO had not
changed, because the stage removes every wire and routes every net again inside its
guides, and an unchanged net can come out slower than the extraction that the stage read. Commit 2917b48 adds a last repair, ``flow/eco_fix.tcl``, to
revision B's chain. It reads the extraction of the design-rule ECO's database, strengthens
the drivers of the nets within 5% of the limit, and routes only the changed nets, keeping
every other net's wires. On run r26 it found four nets over 0.76 ns, swapped one driver,
buffered three, added three cells, routed 11 nets again in about 2.5 minutes of routing with 0
router violations and no diode needed, and took about 8 minutes in all. After fill the flow's extraction read setup +0.398
ns, hold +0.075 / -0.010 ns (3 endpoints at the fast corner, 60 ps) and no pin over 0.8 ns,
no memory input over its own limit and no port over 0.8 ns. Revision B then had 109,208
cells, 1,596,458 um2 and 52.7% utilization.

.. image:: r26_revb_routed_small.png

*Routed layout of revision B, run r26 (commit 2917b48).*

Run r26, revision B's sign-off
------------------------------

Revision B's sign-off ran in a checkout of commit 2917b48, which also drops revision B's
electrical row from ``signoff/pending``, with ``--record``:

::

   PASS  electrical   19 of 19 items passed, 3385 s
   PASS  slack        36 of 36 items passed, 3389 s
   PASS  gatesim      14 of 14 items passed, 6233 s
   SIGNOFF PASS rfi_engine_revb: 30 passed; not applicable: rebuilt, levels, faults, record

Every check passed, among them equivalence, ``frozen``, LVS, DRC with the main rules,
antennas, routing, the gate simulation and mutants. Power is 146.61 mW at the typical
corner and IR drop 0.141% (1.69 mV). ``scripts/check_revb.py`` on revision B's database:

::

   check_revb: 108280 cells at the start, 109223 after
   check_revb: 943 cells added, 17650 um2, 1.12% of 1573381 um2 (at most 3.0%)
   check_revb: 533 cells moved, 0.49% of the start's cells (at most 2.0%)
   check_revb: 1136 cells resized, 0 removed
   check_revb: PASS

Sign-off's own count is 786 cells added, 533 moved and 1,136 resized. ``make handoff-b``
built revision B's views and read each one back.

Revision B's limits before and after its ECO. Before is run r24's sign-off run on revision
A's database with revision B's limits; after is run r26's. The revision A database is the
one that run r26's revision B was built on. Slow corner unless named:

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO (run r24)
     - after the ECO (run r26)
   * - setup WNS, slow (ns)
     - +0.397
     - +0.577
   * - hold WNS with 60 ps, slow / typical / fast (ns)
     - +0.108 / +0.076 / +0.015
     - +0.100 / +0.062 / +0.011
   * - pins over their slew limit, slow / typical / fast
     - 353 / 0 / 0
     - 0 / 0 / 0
   * - pins over their capacitance limit, every corner
     - 0
     - 0
   * - cells added, resized, moved (``scripts/check_revb.py``)
     -
     - 943 (17,650 um2, 1.12% of cell area), 1,136, 533 (0.49%)

The worst setup path after the ECO, from sign-off's report at the slow corner (slack
+0.5766 ns), runs from the accumulator's sequence select through its fanout buffers into
lane 3's operand register:

::

     4   33.5963    0.2272    0.4656    3.0342 ^ u_accum/seq_buffer$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
     7  326.6366    0.1233    0.2242    3.2584 ^ u_accum/place34286/X (sg13g2_buf_16)
     7  130.5207    0.1312    0.4436    3.7020 ^ u_accum/place34272/X (sg13g2_buf_8)
     8   47.4047    0.1597    0.3075    4.0096 ^ u_accum/place34267/X (sg13g2_buf_2)
   ...
     1   41.3206    0.4358    0.3714    8.3565 v u_accum/u_lane3/_7073_/Y (sg13g2_o21ai_1)
                    0.4361    0.0068    8.3634 v u_accum/u_lane3/op_a[3][5]$_DFF_P_/D (sg13g2_sdfrbpq_1)

With no pending row left for revision B, ``signoff run signoff/rfi_engine_revb.toml
--release`` ran on the same database beside the recorded run:

::

   PASS  drc          3 of 3 items passed, 3282 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rfi_engine_revb: 31 passed; not applicable: rebuilt, levels, faults

The release run's ``record`` check compared its figures with those that the recorded run
had just written to ``runs/signoff.csv``. A run of revision B's limits on revision A's
database (``--only electrical``) at commit 2917b48 still matches its own pending row
(``rfi_engine_revb_before:electrical``) after revision B's row was dropped, so
``scripts/signoff.sh`` accepts it.

What was not run or stays weak
------------------------------

- No single ``make signoff`` built and signed off both revisions at commit 2917b48. Revision
  A's sign-off is run r24's at commit d810c93, on a database byte for byte run r21's, and
  revision B's stages after its ECO ran by hand with the Makefile's command lines.
- The flow's report of revision B gives hold -0.010 ns at the fast corner over three
  endpoints where sign-off gives +0.011 ns, the same gap as in runs r20 and r21
  (runs/signoff_r21.rst), and its resizer finds no hold violation to repair.
- The mean ``clk`` arrival at revision B's port registers moved from 2.324 ns (run r21) to
  2.285 ns at the slow corner, and the ``bf_clk`` pin's load from 0.096 to 0.105 pF, although
  the clock tree's cells are held. Revision B's design-rule ECO removes every wire, the clock
  nets' among them, and routes them again, which is the likely cause; it was not traced.
  Sign-off's clock checks pass.
- DRC ran the main rules only, as before.
