Run r29: make signoff from an empty build folder
================================================

Run r29 is ``RECORD=1 THREADS=8 make signoff`` on a clean checkout of commit bb1b67b with an
empty build folder. Its design, flow and sign-off configuration are those of release 1.2
(commit 2917b48), and the commits between them change records and documents only. Once
revision A's sign-off had started, ``signoff run signoff/rfi_engine.toml --release`` ran
beside it in the same checkout, with its own output folder. Trace t2 follows the gap
between the flow's and sign-off's hold figures in revision B.

What make ran
-------------

make built revision A from synthesis, its views and their fault checks (14 of 14 faults
caught), and ``scripts/signoff.sh`` then built revision B and its views. Every database that
runs r24, r26 and r28 also hold was compared byte for byte, from revision A's synthesized
netlist and placed DEF to each revision's final database, DEF and Verilog. All are
identical. Stage times in seconds, with the sign-off runs beside the later stages:

::

   revision A  synth 47  scan 4  floorplan 2  pdn 8  place 409  cts 378  grt 513  route 1970
               extract 32  eco 2786  extract 28  eco_rules 2042  finish 160  extract 36
               final_report 73  gds 16
   revision B  revb 2512  extract 34  eco_rules 1843  extract 31  eco_fix 511  finish 145
               extract 33  final_report 85  gds 15, views 505

The flow's own extraction read what runs r24 and r26 read:

::

   revision A        setup WNS  hold WNS (40 ps)     revision B        setup WNS  hold WNS (60 ps)
   slow                 +0.204    +0.100              slow                 +0.398    +0.075
   fast                 +2.375    +0.019              fast                 +2.372    -0.010 (3 endpoints)

Verdicts
--------

From ``scripts/signoff.sh``:

::

   SIGNOFF PASS rfi_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_update_cycles=45308 synth_cells=94614 die_area_um2=5.7315e+06 core_area_um2=5.6666e+06 cell_area_um2=1.5734e+06 wire_length_um=5.3504e+06 power_mw=145.39 period_ns=7.352 setup_slack_ns=0.39719 hold_slack_ns=0.034847 timed_endpoints=45894 exceptions=16 excepted_endpoints=68 max_delays_ns=7
   SIGNOFF PARTIAL rfi_engine_revb_before (not signed off): 4 passed; open: electrical; not applicable: record; not run: ...

Revision B's recorded sign-off started once the run before its ECO had ended and revision
B's views and the own checks had passed. It was stopped unfinished, its last check (ir) having passed at 4,788 s,
when the time set aside for the run was up, with these checks passed and none failed:

::

   lock, design, size, structure, equiv, placement, crossings, antenna, coverage, bench,
   frozen, grid, drc, parasitics, electrical, slack, corners, constrained, clocks,
   exceptions, sdc, routing, power, lvs, ir

rtl, gatesim and mutants were still running, and ``scripts/signoff.sh`` had not yet
judged revision B's verdict. So run r29 signed off revision A from an empty build folder,
and revision B's sign-off from an empty build folder did not finish. Revision B's database
is byte for byte the one that run r27 signed off (``SIGNOFF PASS rfi_engine_revb: 30
passed``, runs/signoff_r27.rst).

The run of revision B's limits on revision A's database is ``PARTIAL`` with its
``electrical`` miss on the pending list, as in runs r21, r24 and r27: those are the 353 pins
over 0.8 ns that revision B's ECO exists to repair. The runs that finished rewrote
``runs/signoff.csv`` unchanged.

The project's own checks in the same run, all but revision B's verdict:

::

   signoff: revision-b-layout passed in 5223 s
   signoff: revision-b-views passed in 505 s
   signoff: scan-shift passed in 78 s
   signoff: four-state passed in 2 s
   signoff: lockstep passed in 219 s
   signoff: clocks passed in 82 s
   signoff: clock-faults passed in 33 s
   signoff: hold-buffers passed in 6 s
   signoff: floorplan passed in 16 s
   signoff: routed-utilization passed in 6 s
   signoff: revb-budget passed in 8 s
   signoff: signoff-revision-a passed in 0 s
   signoff: signoff-revision-b-before passed in 0 s

``scripts/check_clocks.tcl`` on revision A: ``clk`` insertion 2.325 to 2.635 ns, skew 0.310
ns, 32 region drivers arriving 1.394 to 1.559 ns; ``scripts/check_revb.py``: 943 cells
added, 17,650 um2, 1.12% of cell area; 533 cells moved, 0.49%; 1,136 resized.

Revision A's release run, beside the recorded runs:

::

   PASS  drc          3 of 3 items passed, 4084 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rfi_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

Revision B's release run was not repeated, so that its recorded run had the machine; run
r26's, at commit 2917b48, stands on the same database.
Trace t2: the flow's revision B hold figure against sign-off's
--------------------------------------------------------------

Revision B's flow report gives hold -0.010 ns at the fast corner with 60 ps of uncertainty
(3 endpoints), while sign-off passes hold at +0.011 ns. Trace t2 timed the worst of those
paths on run r26's revision B final database and flow extraction, which runs r27 to r29
rebuilt byte for byte, with OpenROAD at 2 threads, in three set-ups:

::

   set-up                                               uncertainty   slack
   slow and fast corners loaded, func.sdc, scan_en free     40 ps      +0.0103 ns
   fast corner alone, func.sdc, scan_en free                40 ps      +0.0103 ns
   slow and fast corners loaded, func.sdc, scan_en free     60 ps      -0.0097 ns
   slow and fast corners loaded, shift.sdc                  60 ps      -0.0097 ns

With one corner or two loaded, the fast corner's figure is the same to the picosecond, so
the flow's report does not take slow delays into its fast view. Shift mode gives the same
figure as the functional constraints with ``scan_en`` left free, so the mode does not explain
the gap either. The path is a scan shift path from ``u_ingress/vec_data[213]`` to
``u_ingress/vec_data[468]/SCD``. The two registers hang from different region drivers
(``clock_region_driver_0`` and ``clock_region_driver_1``) behind different element clock
gates, so their common clock path ends at ``clock_spine_buffer_0``. The launch clock arrives
at 0.945 ns with the early derate and the capture clock at 1.177 ns with the late derate,
and the reconvergence credit is only 47 ps:

::

   0.9446 ^ u_ingress/vec_data[213]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   1.0826 v u_ingress/vec_data[468]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
   1.1765 ^ u_ingress/vec_data[468]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   0.0600    1.2365   clock uncertainty
  -0.0466    1.1899   clock reconvergence pessimism
  -0.0976    1.0723   library hold time
            -0.0097   slack (VIOLATED)

The remaining 20 ps lie between the flow's timing and sign-off's own, which the project does
not take apart. The flow's figure is the more pessimistic of the two, and a hold margin of
about 25 ps in revision B's last repair would bring the flow's figure to zero as well. That
repair was not run, because it changes revision B's database after its sign-off.
