Run r34: the read port's clear handshake, laid out from an empty build folder
============================================================================

Commit 20c673f makes the core wait, after a core reset, until the read port has cleared
before it publishes a first update (doc/design_review.rst, row 32). The new levels
``pub_live`` and ``clear_ack`` cross through two-stage synchronizers. The first placement of
that RTL failed ``check_floorplan`` and the scan shift check: ``clear_ack`` feeds only the
first stage of the core's synchronizer, so the stitcher's pairing of a register with the
flop that it alone feeds put that ``clk`` synchronizer into the ``bf_clk`` chain (chain 7
clocked by ``bf_clk`` and ``clk``). Commit 2279c99 pairs registers only within one clock
domain, and chain 7 then holds the 144 ``bf_clk`` flops alone. A first run of ``make
signoff`` at commit 20c673f was stopped in its routing for that reason.

Run r34 is ``RECORD=1 THREADS=8 JOBS=6 make signoff`` on a clean checkout of commit 2279c99
with an empty build folder, started at 01:37 UTC. It built revision A from synthesis, its
views and their fault checks (14 of 14 faults caught), and ``scripts/signoff.sh`` then
started revision B's layout at 04:45 while revision A was signed off.

Stage times
-----------

In seconds, at eight threads:

::

   revision A  synth 73  scan 6  floorplan 2  pdn 13  place 393  cts 447  grt 743  route 2421
               extract 37  eco 2939  extract 37  eco_rules 2208  finish 141  extract 33
               final_report 93  gds 19, views and their fault checks about 1,700

Revision A's GDS was written at 04:17, 2 h 40 min after the start, against 1 h 57 min in
run r31. Routing, the routed ECO and the design-rule ECO took 2,421, 2,939 and 2,208 s
against run r31's 1,615, 2,040 and 1,748 s. A check of CI on a clone of commit 2279c99
ran beside global routing and the start of routing, from 01:51 to 02:20, and the rest of the
difference was not analysed.

Flow figures
------------

From the flow's own extraction:

::

   stage                    setup WNS (slow)    hold WNS (fast)      cells
   global route             -0.206 (4)          +0.018               106,985
   routed ECO, before       -0.241 (16)         +0.018
   design-rule ECO, before  +0.039              +0.035
   revision A final         +0.102              +0.030 (40 ps)       107,949, 52.3%

Sign-off
--------

Revision B's limits on revision A's database, the check that shows what revision B's ECO
must repair:

::

   figures: period_ns=7.352 setup_slack_ns=0.27704 hold_slack_ns=0.021221
   SIGNOFF PARTIAL rfi_engine_revb_before (not signed off): 4 passed; open: electrical

Revision A's sign-off ended at 06:00 with every check passed, 4,973 s of it in the gate
simulation:

::

   PASS  slack        36 of 36 items passed, 2702 s
   PASS  gatesim      14 of 14 items passed, 4973 s
   PASS  mutants      2 of 2 items passed, 5147 s
   figures: ... power_mw=145.12 period_ns=7.352 setup_slack_ns=0.27704 hold_slack_ns=0.041221 ...
   SIGNOFF PASS rfi_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutant draw is the one of the function checks at commit 20c673f (runs/mutants.rst):
28 of 30 over all modules and 17 of 20 in control logic, survivors 27, 30, 92, 99 and 102.
The release bars were not run on revision A.

Revision B's layout ran beside revision A's sign-off: revb 2,580 s, design-rule ECO
2,751 s, and both passes of its last repair (the second 132 s). Its final database, from the
flow's extraction, has setup +0.389 ns at the slow corner and hold +0.030 ns at the fast
corner with its 60 ps margin, 109,063 cells and 52.7% utilization. Its GDS was written at
about 06:20. The run was stopped at 06:30, while revision B's views were being read back,
so it gave no revision B verdict, and ``scripts/signoff.sh`` did not reach revision B's
sign-off, its change budget or the other own checks.

Layout
------

.. image:: r34_routed_small.png

Revision A of run r34, routed (``build/flow/reports/final_small.png``).

.. image:: r34_revb_routed_small.png

Revision B of run r34, routed (``build/revb/reports/final_small.png``), not signed off.
