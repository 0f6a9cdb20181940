Run r27: one make signoff of both revisions; run r28 from an empty build folder
===============================================================================

Run r27 is ``RECORD=1 THREADS=8 make signoff`` on a clean checkout of commit 6a5c4f9, whose
design, flow and sign-off configuration are those of release 1.2 (commit 2917b48); the
commits between them change records and documents only. Its build folder started with run
r24's revision A databases and run r26's revision B databases. Run r28 is ``THREADS=8 make
finish`` and then ``THREADS=8 make revb`` on another clean checkout of the same commit with
an empty build folder, at the lowest CPU priority beside run r27. Trace t1 follows the
revision B clock arrival that earlier records left untraced.

Run r27: what make ran
----------------------

make ran revision A's design-rule ECO again, because ``flow/eco_limits.tcl`` had changed
since run r24's commit, and every stage after it. Revision A's design-rule ECO database,
final database, DEF and Verilog came out byte for byte those of run r24, which are run
r21's. ``scripts/signoff.sh`` then built revision B under make from its first stage, since
the seeded folder held no stamp for it: the ECO (``flow/revb.tcl``, 2,735 s beside two
sign-off runs), the design-rule ECO (2,228 s), the last repair (``flow/eco_fix.tcl``, 511
s), fill, extraction and GDS, and its views (443 s). Revision B's ECO, design-rule ECO,
last repair and final databases, its DEF and its Verilog came out byte for byte those of
run r26. Revision A's hand-off views and their fault checks (14 of 14 faults caught) ran
before the sign-off.

The flow's own extraction read:

::

   revision A        setup WNS  hold WNS (40 ps)     revision B        setup WNS  hold WNS (60 ps)
   slow                 +0.204    +0.100              slow                 +0.398    +0.075
   fast                 +2.375    +0.019              fast                 +2.372    -0.010 (3 endpoints)

Run r27: verdicts
-----------------

From ``scripts/signoff.sh``:

::

   SIGNOFF PASS rfi_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_update_cycles=45308 synth_cells=94614 die_area_um2=5.7315e+06 core_area_um2=5.6666e+06 cell_area_um2=1.5734e+06 wire_length_um=5.3504e+06 power_mw=145.39 period_ns=7.352 setup_slack_ns=0.39719 hold_slack_ns=0.034847 timed_endpoints=45894 exceptions=16 excepted_endpoints=68 max_delays_ns=7
   SIGNOFF PARTIAL rfi_engine_revb_before (not signed off): 4 passed; open: electrical; not applicable: record; not run: ...
   SIGNOFF PASS rfi_engine_revb: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: bench_update_cycles=45308 synth_cells=94614 die_area_um2=5.7315e+06 core_area_um2=5.6666e+06 cell_area_um2=1.5965e+06 wire_length_um=5.4554e+06 power_mw=146.61 period_ns=7.352 setup_slack_ns=0.57664 hold_slack_ns=0.011035 timed_endpoints=45894 exceptions=16 excepted_endpoints=68 max_delays_ns=7

The run of revision B's limits on revision A's database is ``PARTIAL`` with its
``electrical`` miss on the pending list, as in runs r21 and r24: those are the 353 pins over
0.8 ns that revision B's ECO exists to repair. The figures are those of runs r24 and r26,
and ``runs/signoff.csv`` was rewritten unchanged.

The project's own checks in the same run:

::

   signoff: revision-b-layout passed in 5797 s
   signoff: revision-b-views passed in 443 s
   signoff: scan-shift passed in 64 s
   signoff: four-state passed in 3 s
   signoff: lockstep passed in 197 s
   signoff: clocks passed in 62 s
   signoff: clock-faults passed in 32 s
   signoff: hold-buffers passed in 6 s
   signoff: floorplan passed in 14 s
   signoff: routed-utilization passed in 5 s
   signoff: revb-budget passed in 7 s
   signoff: signoff-revision-a passed in 0 s
   signoff: signoff-revision-b-before passed in 0 s
   signoff: signoff-revision-b passed in 0 s
   signoff: failed checks: none
   14 passed, 0 failed

``scripts/check_clocks.tcl`` on revision A: ``clk`` insertion 2.325 to 2.635 ns, skew 0.310
ns, each memory clock pin 0.274 to 0.393 ns ahead of the register mean (plan 0.300 +- 0.150
ns); ``scripts/check_revb.py``: 943 cells added, 17,650 um2, 1.12% of cell area; 533 cells
moved, 0.49%; 1,136 resized.

Once revision A's recorded run had ended, ``signoff run signoff/rfi_engine.toml --release``
ran in the same checkout on the same database, with its own output folder, beside revision
B's recorded run:

::

   PASS  drc          3 of 3 items passed, 2218 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rfi_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

Revision B's release run was not repeated: run r26's, at commit 2917b48 with the same
sign-off configuration, ran on the database that run r27 rebuilt byte for byte
(``SIGNOFF PASS rfi_engine_revb: 31 passed``, runs/signoff_r24.rst).

Run r28: both revisions from an empty build folder
--------------------------------------------------

Run r28 built revision A from synthesis, and then revision B, with an empty build folder
and the same thread count. Each database that it wrote and that runs r24 and r26 also hold
was compared byte for byte: revision A's synthesized netlist, placed DEF, routed database,
timing ECO database, design-rule ECO database, and final database, DEF and Verilog, and
revision B's ECO, design-rule ECO, last-repair and final databases, DEF and Verilog. All
are identical. Its stage times, slowed by the sign-off runs beside it, in seconds:

::

   revision A  synth 47  scan 3  floorplan 1  pdn 7  place 479  cts 390  grt 525  route 1762
               extract 27  eco 2412  extract 26  eco_rules 1922  finish 134  extract 29
               final_report 71  gds 15
   revision B  revb 1915  extract 28  eco_rules 1651  extract 28  eco_fix 494  finish 131
               extract 28  final_report 68  gds 14

So the committed files rebuild both revisions' final layouts exactly, from nothing, at 8
threads: about 2.2 hours for revision A and 1.2 hours for revision B on this machine. Run
r28 built no views and ran no sign-off; its databases are those that run r27 signed off.

Trace t1: revision B's earlier port-register clock
--------------------------------------------------

Run r26 gave a mean ``clk`` arrival at revision B's 52 port registers of 2.285 ns at the
slow corner, 39 ps before revision A's 2.324 ns (the views' arrival reports), with the
clock tree's cells held. Trace t1 read both routed databases (run r24's revision A, run
r26's revision B, which run r27 rebuilt byte for byte) and their flow extractions:

- Wires. Over the 2,644 clock nets the routed length went from 290,912 um to 290,888 um;
  488 nets changed by more than 0.5 um, the largest by 225 um (a leaf net in the
  projector). The 210 nets of the distribution (trunk, spine, branches, region drivers,
  feeds and taps) went from 43,301 um to 43,294 um, and none changed by more than 4 um.
- Arrivals. With each database's extraction at the slow corner, the worst setup path into
  the port register ``u_egress/out_data[14]`` has its capture clock at 9.591 ns in
  revision A and 9.519 ns in revision B, 72 ps earlier: the load of
  ``clock_branch_buffer_2_2`` falls from 0.241 pF to 0.187 pF, and the next branch
  buffer's delay from 0.261 ns to 0.215 ns with its sharper input slew.
- Cause. The net ``clock_branch_2_2`` is 766 um of Metal5 in both revisions. Its
  capacitance is 0.201 pF in revision A, of which 0.167 pF is coupling, 0.079 pF of it to
  ``u_ingress/net31017``, which ran 905 um on Metal5 beside it. Revision B's ECO
  (``flow/revb.tcl``, before the design-rule ECO) routed that net again on Metal3, and the
  branch's capacitance fell to 0.153 pF (0.085 pF coupling). ``u_egress/net28034``, 901 um
  on Metal5 beside the same branch, couples 0.083 pF in both revisions.

The arrival moved with the coupling of a clock branch to a long signal net that revision
B's ECO routed again, not with the clock wires. The distribution's nets carry no spacing
rule: ``flow/cts.tcl`` builds the tree with ``-apply_ndr none``, and
``flow/clock_distribution.tcl`` gives the trunk and branches none either. A double-spacing
rule on the distribution's nets would bound that coupling; it changes revision A's routing
and was not tried (doc/design_review.rst, row 30).

Revision B's flow hold against sign-off's
-----------------------------------------

The flow's extraction gives revision B hold -0.010 ns at the fast corner where sign-off
passes. Its worst path, ``u_ingress/vec_data[213]`` Q to ``u_ingress/vec_data[468]`` SCD
(a scan shift path, which the flow times in the functional constraints with ``scan_en``
left free), reads -0.010 ns in the flow and +0.023 ns in sign-off's shift mode in run r26:
launch clock 0.945 against 0.968 ns, capture clock 1.177 against 1.156 ns, clock
reconvergence pessimism 0.047 against 0.034 ns, with the same 60 ps uncertainty. The flow's
extraction and sign-off's typical-corner parasitics give the same capacitance on the
distribution's nets that were compared (``clock_branch_2_2``, ``clock_branch_0_1``,
``clock_branch_1_3``, ``clock_spine_0``, ``clock_trunk_1`` and two region feeds), and both
scale capacitance alone for the slow and fast corners. Where the clock arrivals part was
not traced further.

What was not run or stays weak
------------------------------

- Run r27 started from earlier runs' databases; run r28 rebuilt both revisions from an
  empty folder and compared them byte for byte, but ran no sign-off of its own.
- The distribution's clock nets have no spacing rule (trace t1).
- DRC ran the main rules only, as before: the kit's extra rules are left out for a block of
  over 10,000 cells, as a release run leaves them out, and density was not run, since the
  block carries no metal fill.
- Revision B's release run was not repeated at commit 6a5c4f9; run r26's, at commit
  2917b48 with the same sign-off configuration and on the same database, stands for it.
