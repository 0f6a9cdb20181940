Runs r21 to r23: revision A signed off, revision B's last slew misses
=====================================================================

Run r21 was ``RECORD=1 THREADS=8 make signoff`` on a clean checkout of commit 24403b2, moved
to commit fc43f06 before its sign-off runs began (fc43f06 only drops revision A's electrical
row from ``signoff/pending``). Its build folder started with run r20's databases through the
routed ECO, whose stage inputs are the same at 24403b2 (the stamps compare content, and
every stage ran at 8 threads), so make ran from the design-rule ECO on: revision A's
design-rule ECO, fill, extraction, views and sign-off, then revision B's ECO, design-rule
ECO, views and sign-off, all at one commit with no stage run by hand.

.. image:: r21_routed_small.png

*Routed layout of revision A, run r21 (commit 24403b2).*

Runs r22 and r23 are two further attempts on revision B's design-rule ECO alone, each in its
own build folder started from run r21's databases (revision A's final database and
revision B's ECO database), with revision B's stages from the design-rule ECO on run by hand
with the Makefile's command lines. They change nothing that revision A's stages run.

The change at the cause
-----------------------

Run r20 left three slew misses, all on pins that the design-rule ECO's strengthening does
not reach (runs/signoff_r20.rst):

- a memory's input pins have their own limit of 0.5952 ns at the slow corner, which the
  strengthening applies without its margin. Lane 2's ``u_ram_re`` ``B_DIN[10]`` read 0.531 ns
  on the extraction before revision A's design-rule ECO and 0.698 ns after the stage had
  routed every net again inside its guides; revision B's ``u_ram_v`` ``B_DIN[22]`` went from
  0.551 to 0.601 ns;
- the strengthening finds its pins by name and passes over ports. Revision B's
  ``scan_out[4]`` is driven by a drive-4 buffer 1,175 um from its pin (0.732 ns on the
  extraction, 0.828 ns at sign-off), where the wire's own resistance and capacitance set
  the slew.

``flow/eco_limits.tcl`` (commit 24403b2) reads those pins on the extraction before any edit.
A memory pin within the stage's margin of its own limit gets a stronger driver or a buffer
beside it, and an output port within the margin of the design limit gets repeaters at most
400 um apart from its driver to its pin. On run r20's databases a probe found 104 memory
pins in revision A and nine memory pins and ``scan_out[4]`` in revision B, and legalized
the repairs within 8.5 um.

Run r21, revision A
-------------------

Slow corner unless named; flow's extraction with capacitance times 1.12.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - figures
   * - design-rule ECO
     - 1,755
     - 22 pins over their limit before; 79 nets over 0.84 ns (62 swaps, 17 buffers); 104
       memory pins within 30% of their own limit (76 swaps, 8 buffers); 53 hold buffers; 495
       nets rerouted, antenna rounds of 35, 2 and 0 diodes, 0 router violations
   * - fill, extraction, report, GDS
     - 240
     - +0.204 ns, hold +0.100 / +0.019 ns (slow / fast); ``clk`` 2.182 to 2.481 ns, skew
       0.299 ns; 108,265 cells, 1,573,381 um2, 52.3%; no pin over its slew or capacitance
       limit, no memory pin over its own limit

Revision A's sign-off ended:

::

   PASS  electrical   19 of 19 items passed, 2826 s
   PASS  slack        36 of 36 items passed, 2827 s
   PASS  mutants      2 of 2 items passed, 6615 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS rfi_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup passes by +0.397 ns at the slow corner and hold by +0.035 ns at the fast corner, in
both modes. Power is 145.39 mW at the typical corner, IR drop 0.113% (1.35 mV), clock-pin
slew 67.4 ps at the typical corner, the die 2,932.80 x 1,954.26 um (5,731,454 um2) and
utilization 52.31%. DRC ran the main rules only: the kit's extra rules are left out over
10,000 cells, as at a release, and density was not checked. The mutants check caught 28 of
30 over all modules and 18 of 20 in control, with the survivors of runs/mutants.rst (27, 30,
92, 99 and 102, the last being run r11's 104 at a line two lines lower).

The worst setup path, from sign-off's report at the slow corner, runs from the weight
projection's operand-valid register through its fanout buffers:

::

     6  197.0718    0.5255    0.7629    3.2329 v u_wproj/op_valid[4]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
     3   31.3826    0.2155    0.3053    3.5382 ^ u_wproj/_11254_/Y (sg13g2_nand2_2)
     4   79.2710    0.5054    0.5226    4.0608 ^ u_wproj/rebuffer37519/X (sg13g2_buf_1)
     8   54.3868    0.1858    0.4201    4.4809 ^ u_wproj/place29907/X (sg13g2_buf_2)
   ...
     1    4.5569    0.1331    0.1721    8.7181 ^ u_wproj/_14169_/Y (sg13g2_nand2_1)
                    0.1331    0.0003    8.7185 ^ u_wproj/acc_re[0][26]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)

With no pending row left for revision A, ``signoff run signoff/rfi_engine.toml --release``
ran on run r21's revision A database from a checkout of commit a54a16a, whose sign-off
configuration and revision A flow are those of fc43f06, beside run r21's revision B
sign-off:

::

   PASS  drc          3 of 3 items passed, 2289 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS rfi_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release of revision B was not run, because its electrical row is still open.

The own checks on revision A's database, from ``scripts/signoff.sh``:

::

   check_clocks: clk registers 10145, insertion 2.325 to 2.635 ns, mean 2.517 ns, skew 0.310 ns
   check_clocks: clk clock-pin slew at typical, worst 69.7 ps at u_jacobi/u_rot/g_sum[0].sum_re[21]$_DFF_P_/CLK, 0 pins over 150 ps
   check_clocks: bf_clk registers 139, insertion 0.667 to 0.688 ns, mean 0.680 ns, skew 0.021 ns
   check_clocks: clk 32 region drivers, arrival 1.394 to 1.559 ns
   check_clocks: PASS
   check_hold_buffers: 766 hold cells, 12425 um2 of 1573381 um2, 0.79% against 10.0%
   check_floorplan: placed utilization 49.53%, window 49.0% to 52.5%
   check_floorplan: routed utilization 52.31%, window 51.5% to 52.5%

Every memory clock pin leads the register mean by 0.274 to 0.393 ns (``clk``), within 0.15
ns of the planned 0.3 ns. The scan shift simulation, the four-state check, the lockstep
comparison, the clock faults and the hand-off faults (14 of 14) passed.

Run r21, revision B
-------------------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - figures
   * - revision B's ECO
     - 1,961
     - before: 455 pins over 0.8 ns, hold -0.001 ns at the fast corner; 604 nets over 0.68
       ns (470 swaps, 134 buffers); 2,001 nets rerouted, 0 router violations
   * - design-rule ECO
     - 1,904
     - 22 pins over 0.8 ns before; 119 nets over 0.68 ns (89 swaps, 30 buffers); 2 memory
       pins within 15% (2 swaps), no port; 354 nets rerouted, 0 nets over the antenna ratio,
       0 router violations
   * - fill, extraction, report, GDS
     - 236
     - +0.252 ns, hold +0.075 / -0.016 ns (4 endpoints at the fast corner, 60 ps); 11 pins
       over 0.8 ns, all on one net

The flow's extraction of revision B's final database has no memory pin over its own limit
and no port over 0.8 ns; ``scan_out[4]`` no longer reaches the margin. The 11 pins lie on
one net, ``revb_rules_slew_net_1``: a drive-4 buffer that the design-rule ECO put beside the
driver of ``u_accum/net34369``, which feeds one operand-select multiplexer in each of lanes
0, 1 and 3, 378 to 775 um away. It read 0.84 ns before the stage and 1.06 ns after it, with
seven antenna diodes that the stage's antenna repair put on it. A stronger driver does not
cure a wire-limited net.

Revision B's sign-off ended:

::

   OPEN  electrical   17 of 19 items passed, 2313 s
           fail slew/func/slow_1p08V_125C: 11 pins over; worst ANTENNA_489/A 1.048 ns (at most 0.8), ANTENNA_487/A 1.048 ns (at most 0.8)
   PASS  slack        36 of 36 items passed, 2316 s
   SIGNOFF OPEN rfi_engine_revb (not signed off): 29 passed; open: electrical; not applicable: rebuilt, levels, faults, record

Every other check passed, among them equivalence, ``frozen``, LVS, DRC with the main rules,
antennas, the gate simulation, mutants (the same survivors), power (145.57 mW at the
typical corner) and IR drop (0.116%, 1.39 mV). ``scripts/check_revb.py`` on revision B's
database:

::

   check_revb: 108280 cells at the start, 108620 after
   check_revb: 340 cells added, 3554 um2, 0.23% of 1573381 um2 (at most 3.0%)
   check_revb: 256 cells moved, 0.24% of the start's cells (at most 2.0%)
   check_revb: 625 cells resized, 0 removed
   check_revb: PASS

Revision B's limits before and after its ECO, from run r21's sign-off runs (before: the run
on revision A's database; after: the run on revision B's). Slow corner unless named:

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO
     - after the ECO
   * - setup WNS, slow (ns)
     - +0.397
     - +0.404
   * - hold WNS with 60 ps, slow / typical / fast (ns)
     - +0.108 / +0.076 / +0.015
     - +0.101 / +0.065 / +0.012
   * - pins over their slew limit, slow / typical / fast
     - 353 / 0 / 0
     - 11 / 0 / 0
   * - pins over their capacitance limit, every corner
     - 0
     - 0
   * - ports with no buffer
     - 0
     - 0
   * - cells added, resized, moved (``scripts/check_revb.py``)
     -
     - 340 (3,554 um2, 0.23% of cell area), 625, 256 (0.24%)

The worst setup path after the ECO, from sign-off's report at the slow corner (slack
+0.4038 ns), runs from the accumulator's sequence select through its fanout buffers into
lane 0's operand register:

::

     4   33.4308    0.2262    0.4648    3.0298 ^ u_accum/seq_buffer$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
     7  280.7846    0.1138    0.2265    3.2563 ^ u_accum/place34286/X (sg13g2_buf_16)
     7   41.5374    0.1483    0.4274    3.6837 ^ u_accum/place34285/X (sg13g2_buf_2)
     8   75.1667    0.4790    0.4865    4.1702 ^ u_accum/place34284/X (sg13g2_buf_1)
     7   64.0391    0.4106    0.5290    4.6992 ^ u_accum/place34282/X (sg13g2_buf_1)
     8  160.6458    0.5186    0.6813    5.3805 ^ u_accum/_3001_/X (sg13g2_mux2_2)
   ...
     1   17.6197    0.1374    0.4209    8.6953 ^ u_accum/u_lane0/_7624_/X (sg13g2_mux2_1)
                    0.1374    0.0019    8.6973 ^ u_accum/u_lane0/op_b[0][1]$_DFF_P_/D (sg13g2_sdfrbpq_1)

``scripts/signoff.sh`` ended with 14 passed and 0 failed, since it accepts an ``OPEN``
verdict whose misses stand in ``signoff/pending``.

Run r22: repeaters on revision B's long nets
--------------------------------------------

Commit a54a16a gives revision B's design-rule ECO a long-net repair (``long_nets`` and
``repeat_long_nets`` in ``flow/eco_limits.tcl``): before any edit it reads the nets whose
farthest load lies over 400 um from the driver and whose slew is within the 15% margin,
and gives each far load a chain of repeaters at most 400 um apart, with the net's antenna
diodes moved to the net of their nearest load. Revision A runs the stage without it.

The stage found 48 such nets and placed 90 repeaters (2,188 s). After fill, the flow's
extraction read +0.176 ns, hold +0.077 / -0.009 ns (3 endpoints at the fast corner), and 6
pins over 0.8 ns, all on one net that the stage had not changed: ``u_accum/net34238``, a
drive-8 buffer feeding two lanes' address registers and multiplexers about 740 um away,
which read 0.653 ns on the extraction before the stage and 0.860 ns after it. The stage
routes every net again inside its saved guides, and an unchanged long net came out 32%
slower, as lane 2's ``B_DIN[10]`` had in run r20 (31%). Run r22's sign-off was stopped
shortly after it started, to leave the machine's memory to run r23, since the flow's
extraction already named the net.

Run r23: the long nets from 30% below the limit
-----------------------------------------------

Commit 788d2ea takes revision B's long nets from 30% below 0.8 ns, which covers the growth
that rerouting gave. A probe on run r22's revision B database found 271 nets over 400 um
within that margin.

The stage found 271 long nets and placed 486 repeaters (2,414 s), 1,053 nets were
rerouted with 0 router violations and 0 nets over the antenna ratio, and
``scripts/check_revb.py`` passed with 835 cells added (10,658 um2, 0.68% of the cell area),
257 moved (0.24%) and 625 resized. After fill, the flow's extraction read +0.196 ns, hold
+0.078 / -0.005 ns (2 endpoints at the fast corner) and 6 pins over 0.8 ns on three nets,
every memory input within its own limit and every port within 0.8 ns:

::

   revb_rules_long_repeater_342/A          0.80    0.89   -0.09 (VIOLATED)
   u_accum/u_lane3/_8051_/B_N              0.80    0.87   -0.07 (VIOLATED)
   place33547/X                            0.80    0.87   -0.07 (VIOLATED)
   u_accum/u_lane3/place27846/A            0.80    0.83   -0.03 (VIOLATED)
   u_accum/u_lane3/_8095_/Y                0.80    0.83   -0.03 (VIOLATED)
   revb_rules_long_repeater_88/A           0.80    0.81   -0.01 (VIOLATED)

Two of the nets end on a repeater that legalization moved far from its line. The repair
placed ``revb_rules_long_repeater_342`` at (718, 563) um, clear of the memories but inside
the hard placement blockage that fills the 12 um channel between lane 3's ``u_ram_re`` and
lane 2's ``u_ram_im`` (179 to 894 um in x, 561 to 710 um in y), and legalization put it at
(720, 714) um, past lane 2's memory, so its drive-2 driver ``place33547`` drives about 417 um
of wire where 264 um were planned. ``revb_rules_long_repeater_88`` went the same way. The third net,
``u_accum/u_lane3/x_j[7]``, is a drive-1 ``a21oi`` over 234 um that the strengthening did
not change. A repeater's place must keep out of the placement blockages as well
as the memories, and a chain's first segment needs a driver strong enough for it.

Revision B's sign-off of run r23 reads the same six pins. Its timing reports give setup
+0.346 ns at the slow corner and hold +0.011 ns with 60 ps at the fast corner, in both modes,
where run r21's revision B had +0.404 and +0.012 ns:

::

   OPEN  electrical   17 of 19 items passed, 2564 s
           fail slew/func/slow_1p08V_125C: 6 pins over; worst revb_rules_long_repeater_342/A 0.8922 ns (at most 0.8), u_accum/u_lane3/_8051_/B_N 0.8708 ns (at most 0.8)

Its verdict:

::

   PASS  gatesim      14 of 14 items passed, 6542 s
   PASS  mutants      2 of 2 items passed, 6683 s
   SIGNOFF OPEN rfi_engine_revb (not signed off): 29 passed; open: electrical; not applicable: rebuilt, levels, faults, record

The hold reading of revision B's flow report
--------------------------------------------

Revision B's flow report gives hold -0.008 ns at the fast corner in run r20 and -0.016 ns
in run r21, where sign-off gives +0.019 and +0.012 ns. Run r20's worst such path is a scan shift path,
``u_ingress/vec_data[213]`` to ``u_ingress/vec_data[468]``'s ``SCD``. A session with only the
fast corner loaded reads the same -0.01 ns, with the functional constraints and with the
shift constraints, so the difference is not the flow's several corners. Sign-off's launch
clock reaches the register at 0.974 ns where the flow's reaches it at 0.951 ns, and its
capture clock at 1.163 ns where the flow's reaches 1.184 ns, so the flow is 33 ps more
pessimistic on this path; which delays differ stage by stage was not traced.
