Runs
====

Each run that decided something has a record beside this table. Unit runs synthesize one
unit alone, and ``p`` runs take the whole slice through the flow. Empty cells were not
measured because the run stopped before that stage.

.. list-table::
   :header-rows: 1
   :widths: 8 12 18 10 10 8 8 8 18

   * - run
     - source
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area
   * - j1
     - commit 7c1d79f
     - Jacobi unit, synthesis and unplaced timing at the slow corner
     - -4.55
     -
     -
     -
     -
     - 49,765 cells
   * - j2
     - commit 758bd99
     - Jacobi unit, synthesis and unplaced timing at the slow corner
     - +0.63
     -
     -
     -
     -
     - 25,503 cells
   * - s1
     - commit 4994c17
     - synthesis of the slice at 4, 6 and 8 multipliers
     -
     -
     -
     -
     -
     - 82,743 logic cells at 6
   * - p1
     - commit 4994c17
     - global and detailed placement
     - -0.020
     - -0.045
     - not run
     - not run
     - not run
     - 1.4145 mm2 cells, 1.3910 mm2 macros

   * - r1
     - commit 42718a0
     - clock tree, global and detailed route, GDS
     - -1.104 routed, sign-off extraction
     - -40.47 routed, sign-off extraction
     - -0.100 fast, sign-off extraction
     - 0
     - 0 router violations
     - 1.5649 mm2 cells, 1.3910 mm2 macros

   * - r2
     - commit b51043e
     - global route failed
     - +0.120 placed
     - 0 placed
     - not reached
     - 127
     - not reached
     - 1.4193 mm2 placed cells
   * - r3
     - commit dfcbfcd
     - global route, stopped
     - +0.615 placed
     - 0 placed
     - +0.036 after the tree
     - 0
     - not reached
     - 1.5337 mm2 cells after the tree
   * - r4
     - commit d047a0e
     - routed ECO, GDS
     - -5.02 routed, sign-off extraction
     - -97.45 routed, sign-off extraction
     - -0.051 fast, flow extraction
     - 0
     - 0 router violations
     - 1.5699 mm2 cells, 1.3910 mm2 macros
   * - r6
     - commit edece7b
     - routed ECO, GDS
     - -1.432 routed, sign-off extraction
     - -57.76 routed, sign-off extraction
     - -0.151 fast, sign-off extraction
     - 0
     - 0 router violations
     - 1.5681 mm2 cells, 1.3910 mm2 macros

   * - r7
     - commit 5db1b04, ECO of beb00c7
     - r6's placement, tree to detailed route, ECO in the routed guides, GDS
     - +0.011 routed, flow extraction
     - 0 routed, flow extraction
     - +0.047 fast, flow extraction
     - 0
     - 0 router, 0 antenna violations
     - 108,084 cells, 51.0%
   * - r8
     - r7's placement, flow/cts.tcl with pin buffers (not kept)
     - clock tree and global route
     - 
     - 
     - -0.330 fast, global route
     - not recorded
     - not reached
     - 88 clock buffers added to r7's tree

   * - r9
     - commit 6e28116, clean checkout
     - ``make signoff``: every stage, revision B's ECO, hand-off views, sign-off of both revisions
     - -0.244 routed, sign-off extraction
     - -0.445 routed, sign-off extraction
     - +0.052 fast, sign-off extraction
     - 0
     - 0 router, 0 antenna violations; DRC main rules and LVS pass
     - 108,084 cells, 51.0%
   * - r10
     - r9's placement, flow/cts.tcl with other tree options (not kept)
     - clock tree, and global route for one variant
     - -1.081 global route, best tree variant
     - -31.45 global route
     - -0.037 fast, global route
     - not recorded
     - not reached
     - no change kept
   * - r11
     - commit 05812d6, clean checkout (98c6859 for the sign-off)
     - ``make signoff``: every stage, revision B's ECO, hand-off views, sign-off of both revisions
     - -0.244 routed, sign-off extraction; revision B -0.049
     - -0.445 routed, sign-off extraction
     - +0.052 fast, sign-off extraction; revision B +0.016
     - 0
     - 0 router, 0 antenna violations in both revisions; DRC main rules and LVS pass
     - 108,084 cells, 51.0%; revision B 108,542
   * - r12
     - r11's placement, cloned clock gates and channel buffers, capacitance scaled by corner
     - routed ECO, fill and GDS; timing checks of sign-off only
     - +0.006 routed, sign-off extraction (timing checks only)
     - 0
     - +0.052 fast, sign-off extraction
     - 0
     - 0 router, 0 antenna violations
     - 107,800 cells, 50.9%
   * - r13
     - commit 822baad, clean checkout
     - ``make signoff``: every stage, revision B's ECO, hand-off views, sign-off of both revisions
     - +0.006 routed, sign-off extraction; revision B met
     - 0
     - +0.052 fast, sign-off extraction
     - 0
     - 0 router, 0 antenna violations in both revisions; DRC main rules and LVS pass
     - 107,800 cells, 50.9%; revision B 108,293
   * - p2
     - commit 7d78603 (15% growth, 10 um margins)
     - placement
     - +0.575 placed, nominal wires
     - 0
     -
     -
     -
     - 101,286 cells, 49.5%
   * - s2 to s9
     - commits 987ef08 to d72e35d (register copies)
     - synthesis and sign-off's rtl check; s8 also placement and tree
     - s8: +0.275 placed, -0.049 after the tree
     -
     - s8: -0.053 slow after the tree
     -
     -
     - s9: 94,629 cells synthesized
   * - g1 to g4
     - r12's tree database, Metal5 core straps (commit 853aae8)
     - global route
     - -0.146 global route (g1)
     - -0.827
     - -0.018 fast
     - 0
     - not reached
     - 107,352 cells, 50.8%
   * - b1 to b3
     - r12's floorplan, capture flops and port buffers (commit 1350911)
     - global route
     - -0.288 global route (b3)
     - -1.745
     - -0.052 fast
     - 0
     - not reached
     - 107,683 cells, 50.9%
   * - r14
     - commit 3555ea5 (register copies of s8, 5 um margins, Metal5 straps); ECO of 25c91c9
     - routed ECO, fill and GDS; no sign-off
     - -0.829 global route; -0.337 routed, flow's extraction
     - -3.870 routed
     - -0.057 fast, routed
     - 0
     - 0 router, 0 antenna violations
     - 109,593 cells, 52.2%
   * - r15
     - commit bc81c13 (r14 with the capture flops and port buffers)
     - global route, stopped on overflow
     -
     -
     -
     - 3 (lane 2's channel mouth)
     - not reached
     - 108,114 cells after the tree, 51.8%
   * - r16
     - commit be4630e (run s9's RTL) with the capture flops and port buffers
     - global route
     - -4.376 global route
     - -192.3
     - -0.544 fast
     - 0
     - not reached
     - not recorded

   * - r17
     - commit c2d0ecc, clean checkout, ``RECORD=1 make signoff``
     - routed ECO, fill and GDS; stopped at the hand-off views, no sign-off
     - -0.269 global route; -1.121 routed, flow's extraction
     - -1.121 routed
     - -0.135 fast, routed
     - 0
     - 0 router violations
     - 107,841 cells, 52.2%
   * - r18
     - commit 341fcbb, clean checkout, ``RECORD=1 make signoff``; revision B's ECO again with 35d07f4
     - sign-off of both revisions
     - -0.001 global route; -0.132 sign-off (revision B passes)
     - -0.328 sign-off
     - passes at every corner
     - 0
     - 0 router violations, DRC main rules clean
     - 107,723 cells, 52.18%
   * - k1 to k8
     - the clock distribution's own branch (k6 to k8: run s9's netlist)
     - global route; k7 and k8 to detailed route
     - -0.591 global route (k8)
     - -1.988
     - +0.033 fast
     - 0
     - not recorded
     - 107,052 cells, 52.0% (k8)
   * - c1
     - commit c2d0ecc with a buffer for each of 20 regions under the tree builder's tree
     - tree stage, global route before repair; stopped
     - -3.572 before repair
     - -974.7
     - -1.088 slow
     - 0
     - not reached
     - not recorded
   * - k9
     - commit a630761 (clock distribution, chain removal) on r17's placement
     - global route
     - -0.302 global route
     - -1.147
     - +0.038 fast
     - 0
     - not reached
     - 107,029 cells, 52.0%
   * - b4
     - commit c2d0ecc with a buffer at every port
     - global route
     - -2.039 global route
     - -11.718
     - -0.295 fast
     - 0
     - not reached
     - 107,634 cells, 52.1%
   * - p3
     - commit c2d0ecc with routability-driven placement
     - global route
     - -0.026 global route
     - -0.040
     - -0.078 fast
     - 0
     - not reached
     - 107,649 cells, 52.1%
   * - k10
     - commit 37fcaa0 (k9 with routability-driven placement)
     - global route (continued in detailed route and the ECO)
     - -0.001 global route
     - -0.001
     - +0.035 fast
     - 0
     - not reached
     - 107,208 cells, 52.1%

   * - b5
     - commit 8f929da (k10's flow) with a buffer at every port
     - global route
     - -0.328 global route
     - -3.199
     - +0.031 fast
     - 0
     - not reached
     - 107,348 cells, 52.1%
   * - s10
     - commit 4e4e0ff with a copy of the accumulator's select per element
     - global route
     - -0.381 global route
     - -0.612
     - +0.050 fast
     - 0
     - not reached
     - 107,106 cells, 52.1%
   * - e1
     - run r18's timing ECO database with a setup repair on its extraction
     - setup repair; stopped
     - -0.362 flow's extraction
     - -5.352
     - +0.025 fast
     -
     - crashed in the resizer's first move (``addDirtyNet``)
     -
   * - r19
     - commit 09f3d50, clean checkout, ``RECORD=1 make signoff``, from run r18's routed database
     - revision A's flow and views, revision B's limits on it; stopped in revision A's sign-off
     - +0.342 flow's extraction; +0.505 sign-off
     - 0
     - +0.025 fast
     - 0
     - 0 router violations; one net over the antenna ratio
     - 108,150 cells, 52.3%
   * - r20
     - commit 3963259, clean checkout, ``RECORD=1 make signoff``, from run r19's routed ECO database; revision B from its design-rule ECO on by hand at fdf0e0d (release 1.0)
     - sign-off of both revisions
     - +0.215 flow's extraction; +0.409 sign-off; revision B +0.406 sign-off
     - 0
     - +0.035 fast; revision B +0.019 fast (60 ps)
     - 0
     - 0 router violations, DRC main rules clean, antennas pass
     - 108,222 cells, 52.30%
   * - r21
     - commit 24403b2 (fc43f06 for sign-off), clean checkout, ``RECORD=1 make signoff``, from run r20's routed ECO database (release 1.1)
     - sign-off of both revisions, every stage under make
     - +0.204 flow's extraction; +0.397 sign-off; revision B +0.404 sign-off, ``SIGNOFF OPEN`` (11 pins over 0.8 ns)
     - 0
     - +0.035 fast; revision B +0.012 fast (60 ps)
     - 0
     - 0 router violations, DRC main rules clean, antennas pass; revision A ``SIGNOFF PASS``
     - 108,265 cells, 52.31%
   * - r22
     - commit a54a16a, revision B's design-rule ECO and later stages by hand on run r21's databases
     - revision B's final database; sign-off stopped after it started
     - +0.176 flow's extraction
     - 0
     - -0.009 fast, flow (60 ps)
     - 0
     - 0 router violations; 6 pins over 0.8 ns in the flow's extraction
     - 108,694 cells
   * - r23
     - commit 788d2ea, as r22 with the long nets from 30% below the limit
     - revision B's sign-off
     - +0.196 flow's extraction; +0.346 sign-off
     - 0
     - -0.005 fast, flow (60 ps); +0.011 fast, sign-off
     - 0
     - 0 router violations; 6 pins over 0.8 ns at sign-off (worst 0.892 ns)
     - 109,100 cells, 0.68% added
   * - r24
     - commit d810c93, ``RECORD=1 make signoff`` from run r21's databases; revision B stopped
       after a preview of its design-rule ECO on run r23's revision B database
     - revision A's sign-off; revision B's preview through the flow's extraction
     - A +0.397 sign-off; B preview +0.044 flow's extraction
     - 0
     - A +0.035 fast, sign-off; B preview -0.015 fast, flow (60 ps)
     - 0
     - A ``SIGNOFF PASS``; B preview 55 pins over 0.8 ns (repeaters on the expected route)
     - A 108,265 cells; B 109,418 cells
   * - r25
     - commit 49a1bb7, revision B's stages from the design-rule ECO by hand on run r23's
       revision B ECO database
     - revision B's flow's extraction
     - +0.388 flow's extraction
     - 0
     - -0.008 fast, flow (60 ps)
     - 0
     - 0 router violations; 1 pin over 0.8 ns (0.807 ns)
     - 109,122 cells
   * - r26
     - commits 82cf0cc and 2917b48 (last repair with the other wires kept), as r25
     - revision B's sign-off and release run
     - +0.398 flow's extraction; +0.577 sign-off
     - 0
     - -0.010 fast, flow (60 ps); +0.011 fast, sign-off
     - 0
     - 0 router violations; no pin over 0.8 ns; ``SIGNOFF PASS``
     - 109,208 cells, 1.12% added
   * - r27
     - commit 6a5c4f9 (release 1.2's design, flow and sign-off configuration), clean
       checkout, ``RECORD=1 make signoff``, from runs r24 and r26's databases
     - sign-off of both revisions, every stage under make
     - A +0.204 flow's extraction, +0.397 sign-off; B +0.398 flow's extraction, +0.577 sign-off
     - 0
     - A +0.019 fast, flow, +0.035 sign-off; B -0.010 fast, flow (60 ps), +0.011 sign-off
     - 0
     - 0 router violations; ``SIGNOFF PASS`` in both revisions, 14 own checks passed;
       revision A's release run ``SIGNOFF PASS``
     - A 108,265 cells, 52.31%; B 109,208 cells, 1.12% added
   * - r28
     - commit 6a5c4f9, clean checkout, empty build folder, ``make finish`` and ``make revb``
     - both revisions' final databases
     - +0.204 flow's extraction
     - 0
     - +0.019 fast, flow
     - 0
     - 0 router violations; every database byte for byte run r24's and r26's
     - 108,265 cells
   * - t1
     - runs r24 and r26's routed databases and flow extractions
     - trace of revision B's port-register clock arrival
     -
     -
     -
     -
     -
     - a clock branch's coupling to a rerouted signal net moves a port register's clock 72 ps
   * - r29
     - commit bb1b67b (release 1.2's design), clean checkout, empty build folder,
       ``RECORD=1 make signoff``
     - both revisions from synthesis, their views and their sign-off
     - A +0.204 flow's extraction, +0.397 sign-off; B +0.398 flow's extraction, sign-off's slack check passed
     - 0
     - A +0.019 fast, flow, +0.035 sign-off; B -0.010 fast, flow (60 ps), sign-off's slack check passed
     - 0
     - 0 router violations; revision A ``SIGNOFF PASS``, and with the release bars;
       revision B's sign-off stopped unfinished, 25 checks passed, none failed
     - A 108,265 cells, 52.31%; B 109,208 cells, 1.12% added; every database byte for byte
       runs r24 and r26's
   * - t2
     - run r26's revision B database and flow extraction
     - trace of the flow's revision B hold figure against sign-off's
     -
     -
     - -0.0097 with one corner or two loaded, and in shift mode
     -
     -
     - the 20 ps lie between the flow's timer and sign-off's
   * - f1
     - commit 7c7e28a, run r24's revision A database, ``flow/fill.py``
     - the kit's metal fill on the final GDS, sign-off's drc with density and lvs
     -
     -
     -
     -
     - main rules and lvs pass; 13 density markers on 6 rules
     - Metal2 to TopMetal1 over their minimums, Activ 31.25% and Metal1 27.40%
   * - r30
     - commit f72fa74 (release 1.2's design), clean checkout, run r29's build folder,
       ``RECORD=1 make signoff``
     - views checked again, both revisions' sign-off and the own checks; no stage rebuilt
     - A +0.397 sign-off; B +0.577 sign-off
     - 0
     - A +0.035, B +0.011 sign-off (60 ps)
     - 0
     - 0 router violations; revision A and revision B ``SIGNOFF PASS``, and with the release
       bars; own checks 14 passed, 0 failed
     - run r29's databases
   * - r31
     - commit 2351279 (the read port's retimed core reset), clean checkout, empty build
       folder, ``RECORD=1 THREADS=8 JOBS=6 make signoff``
     - both revisions from synthesis, their views and revision A's sign-off; revision B's
       sign-off of slack alone
     - A -0.424 (15) at global route, +0.065 flow's extraction, +0.224 sign-off; B +0.314
       flow's extraction
     - 0
     - A +0.015 fast, flow, +0.032 sign-off; B -0.030 fast, flow (60 ps, 2 endpoints),
       -0.013 sign-off
     - 0
     - 0 router violations; revision A ``SIGNOFF PASS``, and with the release bars;
       revision B ``SIGNOFF FAIL`` in slack; own checks passed
     - A 107,996 cells, 52.29%; B 108,960 cells
   * - r32
     - commit 099d617 (60 ps hold margin in revision B's last repair), run r31's databases,
       revision B from its last repair on by hand, then ``make handoff-b``
     - revision B's final database, views and sign-off
     - +0.314 flow's extraction; +0.503 sign-off
     - 0
     - +0.011 fast, flow (60 ps); +0.029 sign-off
     - 0
     - 0 router violations; ``electrical`` failed, 3 pins over 0.8 ns (0.937 ns) on one hold
       buffer's net
     - 109,077 cells, 1.31% added
   * - r33
     - commit 8117c5e (a second pass of revision B's last repair), run r32's databases,
       revision B from the second pass on by hand, then ``make handoff-b``
     - revision B's final database, views and sign-off
     - +0.314 flow's extraction; +0.503 sign-off
     - 0
     - +0.011 fast, flow (60 ps); +0.029 sign-off
     - 0
     - 0 router violations; ``SIGNOFF PASS rfi_engine_revb``
     - 109,078 cells, 1.31% added
   * - r34
     - commit 2279c99 (the read port's clear handshake, scan chains kept in one clock domain),
       clean checkout, empty build folder, ``RECORD=1 THREADS=8 JOBS=6 make signoff``
     - revision A from synthesis, its views and its sign-off; revision B to its GDS, stopped
       while its views were read back
     - A -0.206 (4) at global route, +0.102 flow's extraction, +0.277 sign-off; B +0.389
       flow's extraction
     - 0
     - A +0.030 fast, flow, +0.041 sign-off; B +0.030 fast, flow (60 ps)
     - 0
     - 0 router violations; ``SIGNOFF PASS rfi_engine``
     - 107,949 cells, 52.3%; B 109,063 cells, 52.7%

Records: ``jacobi_lookahead.rst`` (j1, j2), ``synthesis.rst`` (s1), ``placement.rst`` (p1),
``routing.rst`` (r1), ``r2_r3.rst`` (r2, r3 and the ECO trial on r1), ``r4_r6.rst`` (r4 to r6),
``signoff_r1.rst`` (the whole sign-off of r1), ``signoff_r6.rst`` (the whole sign-off of r6),
``r7_eco.rst`` (r7 and its two ECOs), ``r8_clock_buffers.rst`` (r8), ``signoff_r9.rst`` (r9, the
whole pass), ``r10_tree_options.rst`` (r10), ``signoff_r11.rst`` (r11, the whole pass with the
sign-off runs side by side), ``r12_clock_tree.rst`` (r12 and the tree trials before it), ``signoff_r13.rst`` (r13, the whole
pass of r12's flow), ``p2_outline.rst`` (p2), ``s9_register_copies.rst`` (s2 to s9),
``g1_power_grid.rst`` (g1 to g4), ``b3_sram_outputs.rst`` (b1 to b3, r15, r16),
``mutants.rst`` (the surviving mutants), ``r14_outline.rst`` (r14),
``k9_clock_distribution.rst`` (k1 to k9, c1), ``p3_congestion.rst`` (b4, p3, k10),
``r17_baseline.rst`` (r17), ``s10_select_copies.rst`` (b5, s10), ``signoff_r18.rst``
(r18, the whole pass of the flow with the clock distribution), ``r19_routed_eco.rst`` (e1,
r19), ``signoff_r20.rst`` (r20, release 1.0), ``signoff_r21.rst`` (r21, release 1.1,
and r22, r23), ``signoff_r24.rst`` (r24 to r26), ``signoff_r27.rst`` (r27, r28, t1), ``f1_fill.rst`` (f1),
``signoff_r29.rst`` (r29, t2), ``signoff_r30.rst`` (r30), ``signoff_r31.rst`` (r31 to
r33) and ``signoff_r34.rst`` (r34).
