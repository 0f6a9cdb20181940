Run r30: make signoff at commit f72fa74 on run r29's build
===========================================================

Run r30 is ``RECORD=1 THREADS=8 JOBS=6 make signoff`` on a clean checkout of commit
f72fa74. Its build folder is a copy of run r29's, which ``RECORD=1 THREADS=8 make signoff``
had filled from an empty folder at commit bb1b67b (runs/signoff_r29.rst). The commits from
bb1b67b to f72fa74 change records, documents and ``flow/fill.py``, which no stage reads.
Every stage's content stamp came out unchanged, so make rebuilt no database and ran the
view checks, the view fault checks and ``scripts/signoff.sh``. Its sign-off of both
revisions and every own check finished in one invocation. Together, runs r29 and r30 take
both revisions from an empty build folder to their sign-off verdicts under make. Run r30
sets six sign-off checks at a time (``JOBS=6``) in place of run r29's four.

What make ran
-------------

From the log of ``make signoff``:

::

   flow: handoff_check done in 3 s
   flow: handoff_timing_func done in 80 s
   flow: handoff_timing_shift done in 75 s
   flow: handoff_gds done in 9 s
   14 passed, 0 failed                                  (flow/handoff_faults.sh)
   signoff: revision-b-layout passed in 3 s             (make revb: nothing to rebuild)
   signoff: revision-b-views passed in 175 s

``make signoff`` started at 05:00 and ended at 06:46 UTC, 1 h 45 min. Revision A's sign-off
took 5,254 s and revision B's 5,240 s, side by side. The slowest checks were mutants, rtl,
gatesim and ir in both revisions, each between 4,000 and 5,260 s from the run's start.

Verdicts
--------

::

   SIGNOFF PASS rfi_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_update_cycles=45308 synth_cells=94614 die_area_um2=5.7315e+06 core_area_um2=5.6666e+06 cell_area_um2=1.5734e+06 wire_length_um=5.3504e+06 power_mw=145.39 period_ns=7.352 setup_slack_ns=0.39719 hold_slack_ns=0.034847 timed_endpoints=45894 exceptions=16 excepted_endpoints=68 max_delays_ns=7

   SIGNOFF PASS rfi_engine_revb: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: bench_update_cycles=45308 synth_cells=94614 die_area_um2=5.7315e+06 core_area_um2=5.6666e+06 cell_area_um2=1.5965e+06 wire_length_um=5.4554e+06 power_mw=146.61 period_ns=7.352 setup_slack_ns=0.57664 hold_slack_ns=0.011035 timed_endpoints=45894 exceptions=16 excepted_endpoints=68 max_delays_ns=7

   SIGNOFF PARTIAL rfi_engine_revb_before (not signed off): 4 passed; open: electrical; not applicable: record; not run: ...
   figures: period_ns=7.352 setup_slack_ns=0.39719 hold_slack_ns=0.014847

The run of revision B's limits on revision A's database is ``PARTIAL`` with its
``electrical`` miss on the pending list, as in runs r21, r24, r27 and r29: the pins over
0.8 ns that revision B's ECO exists to repair. The recorded runs rewrote
``runs/signoff.csv`` unchanged.

The project's own checks in ``scripts/signoff.sh``:

::

   signoff: revision-b-layout passed in 3 s
   signoff: revision-b-views passed in 175 s
   signoff: scan-shift passed in 75 s
   signoff: four-state passed in 3 s
   signoff: lockstep passed in 256 s
   signoff: clocks passed in 81 s
   signoff: clock-faults passed in 39 s
   signoff: hold-buffers passed in 7 s
   signoff: floorplan passed in 24 s
   signoff: routed-utilization passed in 7 s
   signoff: revb-budget passed in 11 s
   signoff: signoff-revision-a passed in 0 s
   signoff: signoff-revision-b-before passed in 0 s
   signoff: signoff-revision-b passed in 0 s
   signoff: failed checks: none
   14 passed, 0 failed

``scripts/check_clocks.tcl`` on revision A: ``clk`` registers 10,145, insertion 2.325 to
2.635 ns, skew 0.310 ns, 32 region drivers arriving 1.394 to 1.559 ns; ``bf_clk`` insertion
0.667 to 0.688 ns, skew 0.021 ns. ``scripts/check_floorplan.py``: die 2,932.80 x 1,954.26
um, 5,731,454 um2, routed utilization 52.31% in its window of 51.5% to 52.5%.
``scripts/check_revb.py``: 943 cells added, 17,650 um2, 1.12% of 1,573,381 um2; 533 cells
moved, 0.49%; 1,136 resized, none removed.

Every figure in the two reports (``report.json``) equals run r29's for revision A and run
r26's for revision B, but for the time of the bench's RTL runs and one figure of revision
B: the control-logic mutants caught, 17 of 20 (85%) in run r30 against 18 of 20 in run r26.
The mutant that holds ``queue_pop`` at 1 survived here in both revisions, as in runs r24 and
r29, and run r26 had set it aside (runs/mutants.rst). The bar is 70%.

Release bars
------------

Once ``make signoff`` had ended, ``signoff run signoff/rfi_engine.toml --release`` and
``signoff run signoff/rfi_engine_revb.toml --release`` ran side by side in the same checkout
on the same databases, six checks at a time, each with its own output folder. Both ended at
08:24 UTC:

::

   PASS  drc          3 of 3 items passed, 2414 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rfi_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 3551 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rfi_engine_revb: 31 passed; not applicable: rebuilt, levels, faults

Their control-logic mutant figure is 17 of 20 in both revisions, as in the recorded runs.
