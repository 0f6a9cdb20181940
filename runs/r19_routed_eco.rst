Run r19: the routed ECO at the causes of run r18's misses
=========================================================

Run r18 missed setup by 0.132 ns on 5 endpoints, 75 pins over the 1.2 ns transition limit, 6
memory outputs over their 64 fF capacitance limit and 61 ports without a buffer
(runs/signoff_r18.rst). This record follows each miss to its cause on run r18's databases,
the fixes in the routed ECO (``flow/eco.tcl`` and ``flow/eco_routing.tcl``), and run r19,
which ran them.

Run r19 was ``RECORD=1 THREADS=8 make signoff`` on a clean checkout of commit 09f3d50. Its
build folder started with run r18's databases through detailed routing, whose stage inputs
are the same at 09f3d50 (the stamps compare content), so it ran from the routed ECO on. Its
revision A flow, its hand-off views and the run of revision B's limits on revision A's
database finished. Revision A's sign-off was stopped after its antenna check, and revision
B's ECO before its end, so that run r20 could start (runs/signoff_r20.rst).

Probes
------

Each probe read run r18's databases in OpenROAD beside the runs.

**Fanout and diodes.** Counting each signal net's loads on run r18's routed database:

::

   fanout: 0 nets over 8 without diodes, 17 over 8 only with diodes

The ECO's ``repair_design`` found 16 fanout violations on that database and split those
nets with buffers of drive 1 (``RSZ-0035``, 48 buffers in 44 nets). Sign-off does not count
diodes as fanout (``note: antenna diodes count as capacitance, and not as fanout``). The
worst slew at sign-off was such a buffer's net, ``net37973`` from ``fanout37973``
(``sg13g2_buf_1``) at (2460, 981) um, whose loads included three diodes at y = 1325 um, 0.27
pF in all. The worst setup path ran through another, ``fanout37965``, on
``u_wproj/op_valid[4]``'s fanout. Lifting the SDC's fanout limit during the repair changed
nothing (the same 16 violations), since the Liberty's ``default_max_fanout : 8`` holds.

**Memory outputs.** Lane 2's capture registers ``rd_re[*]`` lay 87 to 310 um from their
``A_DOUT`` pins along the channel under ``u_accum/u_lane2/u_ram_re`` (x = 277 to 986 um for
pins at 204 to 869 um), and lane 1's within about 20 to 92 um. No flow step placed a
capture register at its pin.

**test_mode.** The port drives 42 loads over 2,924 um with no buffer, 0.59 to 0.66 pF.
``test_mode`` is constant in both modes (0 in ``func``, 1 in ``shift``), and the flow's
repairs leave constant nets alone, so nothing ever repaired it (1.42 ns at
``u_rst_bf/_4_/A`` at sign-off). With a drive-16 buffer at its pin the placement estimate
still gave 1.48 ns at the far loads: the wire itself needs repeaters.

**Port paths.** In run r18's flow report every port path had at least 1.449 ns of setup
slack at the slow corner (``in_data[15]``) and 0.036 ns of hold slack at the fast corner
(``scan_in[0]``), so a buffer of about 0.15 ns at each port costs no setup, and adds hold
margin on inputs.

**Setup repair on the extraction.** A stage that repaired setup on the extraction of the
ECO's database (probe e1, on run r18's ECO database) crashed in the resizer's first move:

::

   0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.362 |  ... | u_wproj/acc_im\[2\]\[34\]$_DFFE_PP_/D
   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin
    6# rsz::SizeUpMove::doMove(sta::Path const*, float) in /usr/local/bin/openroad.bin

Moving ``set_routing_layers`` after the repair did not avoid it. After driver strengthening,
which estimates every net from placement again, the same repair found ``RSZ-0098 No setup
violations found``: the placement estimate hid the whole 0.362 ns. The routed ECO therefore
repairs setup only on the estimate, and the fixes below act on the causes instead.

Fixes
-----

Commits c83ae55, 514099c and 09f3d50 changed the routed ECO:

- ``repair_design_routed`` takes the 283 diodes off their nets for the repair, and puts
  each back on the net of the nearest load that it had, so that a net that the repair
  splits keeps its diodes on the right part. It frees ``test_mode`` from its constant for
  the repair, as ``read_flow_constraints`` frees ``scan_en``.
- ``buffer_memory_outputs 40`` puts a ``sg13g2_buf_4`` at the pin edge of each memory output
  whose loads lie more than 40 um from the pin.
- ``buffer_ports_at_pins`` puts a ``sg13g2_buf_4`` beside each port pin that meets logic,
  inside the core. An output's driver and any other loads move to a new net, and the port's
  net keeps its name.
- A second driver strengthening runs on the nets that the buffers made.

On run r18's routed database the placement estimate after these steps had no pin over the
slew or capacitance limit. The ECO of run r19:

::

   eco: 626 slew and 23 capacitance violations
   eco: 638 nets over 0.84 ns, 523 drivers swapped, 114 buffered, 1 left
   eco: 295 memory outputs buffered at their pins
   eco: 90 ports buffered at their pins, 0 left ()
   eco_buffers: 5 nets over 0.84 ns, 2 drivers swapped, 3 buffered, 0 left
   repair_design_routed: 283 diodes taken off their nets
   [INFO RSZ-0034] Found 21 slew violations.
   [INFO RSZ-0038] Inserted 19 buffers in 21 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 44 hold buffers.
   eco: 565 cells added
   eco: 1 nets over the antenna ratio after repair
   eco: 0 router violations
   eco: standard cells 108150, 1571552 um2, utilization 52.3%

Results
-------

Run r19's final database, slow corner unless named. Sign-off's figures at 1.2 ns are counted
in the run of revision B's limits on revision A's database (``rfi_engine_revb_before``),
whose slew report lists every pin over 0.8 ns with its slew.

.. list-table::
   :header-rows: 1

   * - figure
     - run r18
     - run r19
   * - setup WNS, flow's extraction (ns)
     - -0.362 (45 endpoints)
     - +0.342
   * - setup WNS, sign-off (ns)
     - -0.132 (5 endpoints)
     - +0.505
   * - hold WNS, flow, slow / fast (ns)
     - +0.096 / +0.025
     - +0.094 / +0.025
   * - pins over their slew limit, flow's extraction
     - 76 (and 7 over capacitance)
     - 22 (none over capacitance)
   * - pins over 1.2 ns at sign-off, with the memory pins over their own 0.595 ns
     - 75
     - 17 (14 over 1.2 ns, 3 memory inputs)
   * - pins over their capacitance limit at sign-off
     - 6
     - 0
   * - ports without a buffer at sign-off
     - 61
     - 0
   * - nets over the antenna ratio at sign-off
     - 0
     - 1 (``u_proj/u_gate/net35481``, 391.36 against 200)
   * - cells, utilization
     - 107,723, 52.2%
     - 108,150, 52.3%

The worst setup path in the flow's report now runs from ``u_wproj/op_valid[4]`` through
the placement's buffers, with no ECO buffer on it:

::

   0.770    3.253 ^ u_wproj/op_valid[4]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
   0.359    3.612 v u_wproj/_11254_/Y (sg13g2_nand2_2)
   0.439    4.051 v u_wproj/rebuffer37519/X (sg13g2_buf_1)
   0.421    4.472 v u_wproj/place29892/X (sg13g2_buf_4)
   ...
   0.142    8.736 v u_wproj/acc_im[2][27]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
            0.343   slack (MET)

The 22 pins left over the limit in the flow's extraction lie mostly on nets that the ECO's
own antenna repair gave diodes after its strengthening (``ANTENNA_540`` to ``ANTENNA_598``
behind ``fanout36883``, ``fanout36841`` and ``fanout36767``), and three are memory inputs
over their own 0.595 ns. The ECO's three rounds of antenna repair without margin left one
net at a clock gate copy's enable. Run r20 adds a design-rule ECO on the extraction of the
ECO's database for both.
