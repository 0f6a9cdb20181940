Runs r31 to r33: the retimed core reset in the read port, laid out and signed off
=================================================================================

Commit 2351279 changes the read port so that a core reset clears its publish state at a
``bf_clk`` edge, through a second two-stage synchronizer, in place of clearing it at once
(doc/design_review.rst, row 31). No other RTL changed, so both revisions were laid out
again from synthesis.

Run r31 is ``RECORD=1 THREADS=8 JOBS=6 make signoff`` on a clean checkout of commit 2351279
with an empty build folder, started at 16:38 UTC. It built revision A from synthesis, its
views and their fault checks (14 of 14 faults caught), and ``scripts/signoff.sh`` then built
revision B and its views while revision A was signed off. Revision A passed. Revision B
failed hold by 12.8 ps at one memory address pin, the only miss of sign-off's slack check.

Run r32 takes run r31's databases at commit 099d617, which raises the hold margin of revision
B's last repair (``flow/eco_fix.tcl``) from 10 to 60 ps. It ran revision B's stages from that
repair on with the Makefile's command lines, by hand, on a copy of run r31's build folder,
then wrote revision B's content stamp with ``flow/stamp.py`` so that ``make handoff-b`` took
the new database as current and built its views. Revision B's sign-off then ran alone with
``--record``. No stage before the last repair reads ``flow/eco_fix.tcl``, so a ``make
signoff`` at 099d617 from an empty folder runs the same stages. Its revision B passed hold
and missed the transition limit on one hold buffer's net. Run r33, at commit 8117c5e, adds a
second pass of the last repair on the extraction of the first, in the same way on a copy of
run r32's build folder.

Stage times
-----------

In seconds, at eight threads:

::

   revision A  synth 46  scan 4  floorplan 2  pdn 8  place 360  cts 391  grt 541  route 1615
               extract 26  eco 2040  extract 24  eco_rules 1748  finish 107  extract 25
               final_report 62  gds 13, views and their fault checks about 700
   revision B  revb 2221  extract 26  eco_rules 1870  extract 27  eco_fix 439  finish 119
   (run r31)   extract 29  final_report 73  gds 14, views 458
   revision B  eco_fix 1280  finish 115  extract 27  final_report 72  gds 14
   (run r32)

Revision A's GDS was written at 18:35, 1 h 57 min after the start, its sign-off ended at 19:53
with ``SIGNOFF PASS``, and revision B's GDS and views were written by 20:13. Run r32's last repair took 1,280 s against run r31's 439 s,
because its 116 hold buffers made 279 nets to route again against 48.

Flow figures
------------

From the flow's own extraction. Global route missed setup at the ingress's vector-buffer gate
enables (design review row 20) by 0.424 ns on 15 endpoints, and the routed ECO's driver
strengthening cleared them:

::

   stage                    setup WNS (slow)    hold WNS (fast)      cells
   global route             -0.424 (15)         +0.012               107,002
   routed ECO, before       -0.594 (18)         +0.002
   design-rule ECO, before  +0.035              +0.016
   revision A final         +0.065              +0.015 (40 ps)       107,996, 52.3%
   revision B final, r31    +0.314              -0.030 (60 ps, 2)    108,960, 52.7%
   revision B final, r32    +0.314              +0.011 (60 ps)       109,077, 52.8%

Run r31's revision B missed hold at ``u_proj/u_ram_p0`` ``A_ADDR[6]`` and ``A_ADDR[7]``. The
last repair had read the extraction, which showed -0.030 ns there, but its hold repair
estimates the nets from placement and reported ``No hold violations found`` at its 10 ps
margin. With 60 ps it found 127 endpoints and inserted 116 hold buffers.

Verdicts
--------

::

   SIGNOFF PASS rfi_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_update_cycles=45308 synth_cells=94444 die_area_um2=5.7315e+06 core_area_um2=5.6666e+06 cell_area_um2=1.5721e+06 wire_length_um=5.3293e+06 power_mw=145.76 period_ns=7.352 setup_slack_ns=0.22356 hold_slack_ns=0.031739 timed_endpoints=45871 exceptions=16 excepted_endpoints=68 max_delays_ns=7
   SIGNOFF PARTIAL rfi_engine_revb_before (not signed off): 4 passed; open: electrical; not applicable: record; ...

Revision B's limits on revision A's database are ``PARTIAL`` with the expected ``electrical``
miss on the pending list, as in every run since r21. Run r31's revision B, from a sign-off
run beside the main one with ``--only parasitics,slack,corners``:

::

   fail hold/func/fast_1p32V_m40C: -0.012808 ns (at least 0), u_wproj/p_rd_addr0[6]$_DFF_P_/Q to u_proj/u_ram_p0/u_macro/A_ADDR[6]; 2 of 21489 endpoints miss, by 0.02197 ns in all
   SIGNOFF FAIL rfi_engine_revb (not signed off): 2 passed; failed: slack

Run r32's revision B, with sign-off's full set of checks:

::

   PASS  frozen       6 of 6 items passed, 921 s
   FAIL  electrical   17 of 19 items passed, 2366 s
           fail slew/func/slow_1p08V_125C: 3 pins over; worst u_proj/op_j[0][9]$_DFF_P_/D 0.9374 ns (at most 0.8), u_proj/op_j[0][9]$_DFF_P_/SCD 0.9374 ns (at most 0.8)
   PASS  slack        36 of 36 items passed, 2371 s
   PASS  corners      12 of 12 items passed, 2375 s

Its worst hold path is now +0.029 ns, at ``u_proj/u_ram_p0`` ``A_WEN``, and its worst setup
path +0.503 ns. The three pins over the limit are the D and SCD pins of
``u_proj/op_j[0][9]`` and one more, all on the net of the hold buffer
``u_proj/hold38011`` (``sg13g2_dlygate4sd3_1``), which the last repair placed at
(1580.6, 1160.5) um, next to its driver, 163 um below the flop that it feeds. The repair
chooses and places hold buffers on the placement estimate and then routes their nets, and
no later step reads those nets' extraction against the limit. A probe on run r32's final
database read 0.26 ns at that D pin on the placement estimate and 0.937 ns at sign-off, and
the net's routed wire is 675 um long, against 173 um between its pins: routed among every
other net's kept wires, it took a fourfold detour. Run r32's revision B is therefore
not signed off, and ``signoff/pending`` listed the miss until run r33.

Every other check of run r32's sign-off passed:

::

   SIGNOFF FAIL rfi_engine_revb (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record

Run r33: a second pass of the last repair
-----------------------------------------

Commit f74c104 runs ``flow/eco_fix.tcl`` twice. The second pass (``FIX_PASS=2``) reads the
extraction of the first pass's database, so it sees the detoured net as it was routed. A
probe of that pass on run r32's final database, outside the build, left no pin over the
limit in sign-off's electrical check, whose only complaint was the pending row that the miss
no longer needed (``nothing fails under the pending row rfi_engine_revb:electrical``).
Commit 8117c5e removed that row.

Run r33 took a copy of run r32's build folder at commit 8117c5e and ran the Makefile's new
stages by hand, the extraction of the first pass and the second pass, then finish,
extraction, report and GDS. The second pass found the one net over 0.76 ns and put a drive-4
buffer at its driver, with 1 cell added and 2 nets routed again:

::

   revb_fix2: 1 nets over 0.76 ns, 0 drivers swapped, 1 buffered, 0 left
   [INFO RSZ-0033] No hold violations found.
   eco_fix: 1 cells added
   eco_fix: 2 nets changed
   final: slow        0.314      0.000        0      0.155      0.000        0
   final: fast        2.421      0.000        0      0.011      0.000        0
   final: standard cells 109078, 1598390 um2, utilization 52.8%

Stage times: extraction 33 s, second pass 579 s, finish 134 s, extraction 32 s, report 72 s,
GDS 17 s. Revision B's content stamp was then written with ``flow/stamp.py``, as in run r32,
and ``make handoff-b`` built the views, while revision B's sign-off ran with ``--record``:

::

   PASS  electrical   19 of 19 items passed, 1934 s
   PASS  slack        36 of 36 items passed, 1937 s
   PASS  lvs          12 of 12 items passed, 2078 s
   PASS  rtl          7 of 7 items passed, 2619 s
   PASS  mutants      2 of 2 items passed, 3457 s
   PASS  gatesim      14 of 14 items passed, 3470 s
   figures: bench_update_cycles=45308 synth_cells=94444 die_area_um2=5.7315e+06 core_area_um2=5.6666e+06 cell_area_um2=1.5984e+06 wire_length_um=5.4523e+06 power_mw=147.1 period_ns=7.352 setup_slack_ns=0.50326 hold_slack_ns=0.029197 timed_endpoints=45871 exceptions=16 excepted_endpoints=68 max_delays_ns=7
   SIGNOFF PASS rfi_engine_revb: 30 passed; not applicable: rebuilt, levels, faults, record

The sign-off started at 22:31 and ended at 23:29 UTC. Its mutant survivors are those of run
r31's revision A (runs/mutants.rst). ``make handoff-b`` read back every view (func slow
setup +0.314 ns, fast hold +0.011 ns), and ``scripts/check_revb.py`` passed with 1,082 cells
added (1.31% of revision A's cell area), 602 moved (0.56%) and 1,148 resized.

Own checks
----------

In run r31, on revision A and on run r31's revision B:

::

   signoff: revision-b-views passed in 458 s
   signoff: scan-shift passed in 69 s
   signoff: four-state passed in 2 s
   signoff: lockstep passed in 204 s
   signoff: clocks passed in 73 s
   signoff: clock-faults passed in 32 s
   signoff: hold-buffers passed in 7 s      (781 hold cells, 0.81% of cell area)
   signoff: floorplan passed in 16 s        (placed 49.52%)
   signoff: routed-utilization passed in 7 s (52.29%)
   signoff: revb-budget passed in 8 s       (964 cells added, 1.19%; 0.56% moved)

The clock check read ``clk`` at 2.350 to 2.702 ns (skew 0.352 ns), ``bf_clk`` at 0.649 to
0.688 ns (skew 0.039 ns), every memory clock pin 0.214 to 0.395 ns ahead of its domain's
register mean, and clock-pin slew at most 60.4 ps at typical.

On run r32's revision B, by hand: ``make handoff-b`` wrote and read back every view (func
slow setup +0.314 ns, fast hold +0.011 ns), and ``scripts/check_revb.py`` passed with 1,081
cells added (1.31% of revision A's cell area), 602 moved (0.56%) and 1,148 resized.

Not run
-------

Sign-off with the release bars ran for revision A of run r31 on the same database, beside the
other runs, and passed: ``SIGNOFF PASS rfi_engine: 30 passed; not applicable: frozen,
rebuilt, levels, faults`` (drc 2,252 s). It did not run for revision B. Run r31's own sign-off of revision B, which ran at a lower priority beside run r32, ended
without a verdict after its antenna check, and ``scripts/signoff.sh`` counted it as failed
(``13 passed, 1 failed``). Its slack miss comes from the separate run above.

.. image:: r31_routed_small.png

*Revision A, run r31.*

.. image:: r32_revb_routed_small.png

*Revision B, run r32.*

.. image:: r33_revb_routed_small.png

*Revision B, run r33.*
