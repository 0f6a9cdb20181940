Design review
=============

The plan was reviewed against the requirements by reading concrete cases through it. Each
row gives the failing case, its severity, the fix or the reason for none, and the bench run,
test or flow step that covers it. Bench runs are named by their ``+test`` plusarg. Rows 11
to 14 come from a second reading of the plan, rows 15 and 16 from the first implementation, and rows 17 to 19 from the
review of the outline and the clock distribution after the first full pass, rows 20 and
21 from the closure runs' worst paths, rows 22 to 26 from the routed ECO's misses in runs
r18 and r19, rows 27 and 28 from the slew misses of runs r20 to r22, row 29 from those
of runs r22 to r26, row 30 from trace t1 of revision B's clock arrivals, and rows 31 and
32 from cases of a core reset at the read port.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - Valid and select crossed to ``bf_clk`` together. The first update set both in one
       core cycle, so one beamformer cycle could read an unwritten buffer. A core reset
       cleared both at once, and with ``bf_clk`` stopped a later update could overwrite
       the buffer that the beamformer resumes on.
     - serious
     - One bit changes per event. The first update writes the selected buffer and raises
       valid alone, later updates flip the select alone, ``u_bfport`` acknowledges each
       flip, and an update that finds its previous flip unacknowledged is dropped and
       reported. A core reset clears the beamformer side through ``u_rst_core_bf``, at a
       ``bf_clk`` edge (row 31), and the core publishes nothing until that clear has acted
       (row 32).
     - ``workload`` (first update after reset), ``reset`` (core reset alone in mid-read),
       ``bf_stop`` (``bf_clk`` stopped across two updates). Crossings check at sign-off.
   * - 2
     - A select flip in mid-pass tore a beam: elements 0 to 7 came from one update and 8
       to 15 from the next.
     - serious
     - The flip is pending in ``u_bfport`` and is applied at the read of the channel's word
       0. The interface document states the read order.
     - ``workload`` (flips landing at words 2, 16, 32 and 63), ``bf_stop`` (further
       offsets), and the projection unit bench (all 64 offsets).
   * - 3
     - An integration of 65,536 snapshots of -128-128j wrapped the diagonal sums, which
       reach 2^31.
     - serious
     - The length stops at 65,532 snapshots, and ``SET_LENGTH`` rejects longer values as
       bad packets.
     - ``longest`` (65,532 snapshots of full-scale negative samples, 9.2 million cycles,
       run outside the sign-off list because it takes about a minute), the Jacobi unit
       bench (the same bank), ``stream`` (rejected lengths).
   * - 4
     - At 1,024 snapshots the fourth update took 78,192 cycles, and a change from 8,192 to
       2,048 made all four channels end together.
     - serious
     - The length is at least 2,048 snapshots (3,072 at four multipliers). A change takes
       effect at channel 0's next integration start, every channel restarts with its
       quarter offset, and the cut integrations are discarded and reported.
     - ``length`` (2,048 to 4,096 to 2,048, update bound asserted, ``CUT`` statuses).
   * - 5
     - A weight packet during that channel's projection met its reads on the single-port
       memory, and unwritten weights were projected from random memory.
     - minor
     - Writes win the port and the read waits. Each element is taken old or new and the
       status flags the overlap. Unwritten beams publish zeros. The larger memory that the
       case suggested was not taken, because the requirements fix a 256x32 macro.
     - ``weights``, and gate simulation from random memory contents at sign-off.
   * - 6
     - The loader needed the largest of all 256 words before converting, so two passes.
     - minor
     - The lanes OR the magnitudes of the final snapshot's sums, so one pass suffices.
     - Jacobi unit bench (exponent and every loaded entry), ``workload`` (bit-exact).
   * - 7
     - The step budget left out the rotator's drain between its last issue and last write.
     - minor
     - A drain of about 6 cycles a step is in the budget.
     - ``workload`` figure ``update_cycles``.
   * - 8
     - ``update_cycles`` started after accumulation and stopped at the core's flip, so it
       missed up to about 75 cycles.
     - minor
     - It counts from the cycle after the last ingress word of the final snapshot to the
       published buffer's arrival in ``u_bfport``.
     - ``workload`` figure, held to the locked goal by sign-off.
   * - 9
     - The east column could not be built as drawn, with the output buffers in the corners
       and the loader facing the back of ``u_ram_a``.
     - minor
     - The output buffers face each other at mid-height of the east edge with ``u_bfport``
       between them, the projector pair sits above and ``u_ram_win`` below, and the
       loader sits in the A and V channel.
     - Floorplan check in CI (pin sides, macro orientation) and the placed layout picture.
   * - 10
     - Macro input hold is about 1.0 ns for data at the slow corner, and about 850 macro
       inputs are driven from flops.
     - minor
     - Macro clock pins are scheduled about 0.3 ns ahead of the registers' mean arrival,
       and delay cells cover the rest, counted as hold buffers.
     - Hold at the slow and fast corners at sign-off, and the hold-buffer area script.
   * - 11
     - With full-scale real input weights and an interferer u of +-1/4, P w reaches 1.25
       times full scale on six elements. Saturating them left the null only 8.5 dB deep.
     - serious
     - Projected weights are stored at a quarter of the input scale, which holds the worst
       case of 3.54 times full scale.
     - ``weights`` (full-scale weights), projection unit bench and model self test.
   * - 12
     - Each vector that one channel loses delayed its integration end by 136 cycles, so
       after 512 losses two channels ended together and the second update missed the bound.
     - serious
     - Every integration end is timed by one shared counter of 136-cycle frames. Lost
       vectors only lower the reported snapshot count. An end that arrives while the
       engine is busy waits in a queue of one per channel.
     - ``stream`` (dropped, lost and cut vectors on one channel, ends in place).
   * - 13
     - One beam's weight packet marked the whole channel as written, so the three other
       beams were published from uninitialized memory.
     - serious
     - Sixteen written flags, one per channel and beam, set when the packet's last element
       is stored. A beam whose flag is clear publishes zeros.
     - ``weights`` (one beam written, three not).
   * - 14
     - After reset, channel c's first integration was (c + 1) quarters long, so its
       eigenvalues missed a threshold set for the full length and the first published
       weights had no null.
     - serious
     - Channel c's first integration starts c quarters late and has the full length, after
       reset and after every length change.
     - ``weights`` (thresholds 1/64 below and above the full-length eigenvalue in the very
       first update).
   * - 15
     - A word 0 read in the first two accepted cycles after a beamformer reset alone
       returned 0, because the publish synchronizers were cleared with the read path.
     - minor
     - Only the core reset clears those synchronizers, so the first word 0 read applies the
       published buffer.
     - ``bf_stop``, ``reset``.
   * - 16
     - An angle unit that delivers all eight pairs' angles inside the 40-cycle turnaround
       must run five CORDIC passes side by side at one pair a cycle. Built so, it took about
       26,600 cells, half the slice's planned size, and its stages of two chained
       micro-rotations missed the clock by 4.55 ns before placement.
     - serious
     - Each step rotates first the 16 blocks that hold the next step's pivots, and an
       iterative angle unit computes the next step's angles during the rest of the step.
       The arithmetic is unchanged, the angle unit is 4,633 cells and the turnaround is 7
       cycles.
     - Jacobi unit bench (bit-exact at 4, 6 and 8 multipliers, late angles fail the run),
       the turnaround assertion, ``workload`` (48,000-cycle schedule), placed run p1.
   * - 17
     - The plan held both revisions to 52% utilization. Revision B keeps revision A's
       outline and may add 3% of cell area, but at 52% +-0.5 on revision A's routed
       design the window leaves revision B about 1.4% of cell area before it leaves the
       window.
     - minor
     - The 52% rule applies to revision A's routed database only. Revision B's utilization
       rises with what its ECO adds, and its budget is held by ``scripts/check_revb.py``.
     - ``scripts/check_floorplan.py --routed`` in ``make signoff`` (51.5% to 52.5%), the
       ``bad_outline`` and ``routed_window`` cases of ``flow/faults.sh`` in CI, placed run p2.
   * - 18
     - A clock distribution that drives only the channels between macros leaves the rest of
       the core on a die-wide register tree. In run r12 the 2,351 registers outside the
       channel groups set the latest arrival (2.682 ns) and most of the 0.883 ns of skew.
     - serious
     - The regions must cover the whole core: the west strip in two halves, each gap between
       columns, the areas above ``u_ram_a`` and below ``u_ram_v``, above ``u_ram_p0`` and
       below ``u_ram_win``, and each channel. Every register and clock gate copy belongs to
       the region where it is placed.
     - ``flow/clock_distribution.tcl`` cuts the core into 31 regions with a driver each.
       Run r18, routed: ``clk`` 2.328 to 2.628 ns, 0.300 ns of skew, every memory lead
       within 0.15 ns of the plan, by ``scripts/check_clocks.tcl`` (r17's die-wide tree:
       0.952 ns of skew).
   * - 19
     - A serial trunk from the west ``clk`` pin reaches the lane channels about 0.9 ns
       before the east column, ahead of any local tree, which alone uses up the skew
       target.
     - serious
     - A buffered trunk from the pin to a spine at the die centre feeds each region's driver
       through branches of equal delay, and near branches are padded, so that the drivers'
       arrivals agree within about 0.15 ns.
     - The trunk, spine and padded branches are in ``flow/clock_distribution.tcl``. In run
       r18 the 32 region drivers arrive at 1.403 to 1.557 ns on the routed database, 0.154 ns
       apart. At global route in run k9 they were 0.30 ns apart, because the pads are sized
       on the placement's estimate.
   * - 20
     - The ingress decodes each vector-buffer element's write enable from ``valid_q``, the
       buffer claim and the element count, next to the ports in the west strip, and the
       enable must reach a clock gate that stands among the element's registers, up to
       lane 2's channel. The gate's clock arrives about 0.8 ns before the launching
       register's, and the enable nets cross the crowded mouth of lane 2's channel.
     - serious
     - None yet. Decoding the enables a cycle earlier, from the port inputs and the next
       state of the vector registers, would take the decode off the path. Routability-driven
       placement shortened the detours.
     - Not covered. The enables were the worst paths of runs r16, r17 (-1.121 ns after the
       ECO), k9, b4 and s10, and passed in run r18 (global route and sign-off).
   * - 21
     - One register selects the vector buffer for all 256 multiplexers of the lanes'
       operand vector, and its fanout across the lane column is a chain of repair buffers.
     - minor
     - A copy of the select for each 16-bit element, kept by name in synthesis (run s10).
       Not in the committed flow.
     - Run s10: +1.444 ns on the select's paths at the tree stage against +0.382 ns, and
       within 0.06 ns of the shared select at global route.
   * - 22
     - The routed ECO's transition repair counts antenna diodes as fanout (the Liberty's
       default of 8), and sign-off does not. On run r18's routed database 17 nets were over
       the fanout only through their diodes, and the repair split them with drive-1 buffers
       beside their drivers whose wires ran on to the far diodes: sign-off's worst slew
       (1.766 ns) and its worst setup path (-0.132 ns) ran through two of them.
     - serious
     - The repair runs with the diodes off their nets, and each diode goes back on the net
       of the nearest load that it had (``repair_design_routed`` in
       ``flow/eco_routing.tcl``).
     - Run r19: no fanout buffer on a diode net, setup +0.505 ns at sign-off
       (runs/r19_routed_eco.rst).
   * - 23
     - ``test_mode`` is held constant in both modes, so no repair of the flow ever looks at
       its net, which reaches 42 loads across the die from the port (1.42 ns at sign-off in
       run r18).
     - minor
     - The routed ECO frees ``test_mode`` from its constant for its transition repair, which
       then puts repeaters on the wire.
     - Run r19: 0.903 ns at ``u_rst_bf/_4_/A`` at sign-off (1.421 ns in run r18), under
       revision A's 1.2 ns; revision B's ECO takes it under 0.8 ns (run r20).
   * - 24
     - The timing plan puts the first cell on every memory output at the pin edge, and no
       flow step placed it there: lane 2's capture registers lay 87 to 310 um from their
       ``A_DOUT`` pins, and six outputs drove more than 64 fF.
     - serious
     - The routed ECO puts a buffer at the pin edge of each memory output whose loads lie
       more than 40 um away (295 outputs in run r19). The capture registers stay where
       placement put them.
     - Run r19: no pin over its capacitance limit at sign-off.
   * - 25
     - A buffer at each port, inserted before placement, moved the logic round the ports and
       lost setup at global route in runs r15, r16, b4 and b5.
     - minor
     - The routed ECO puts each port's buffer beside its pin, where no other cell moves; the
       port paths had at least 1.4 ns of setup slack.
     - Run r19: no port without a buffer at sign-off. The ECO leaves a port that a buffer
       already drives, and the buffers of ``scan_out[7:0]`` and ``out_valid`` lie up to
       1,418 um from their pins (run r20, where revision B's ``scan_out[4]`` reaches 0.828 ns).
   * - 26
     - The routed ECO strengthens drivers before its own routing and antenna repair, which
       then lengthen or load some nets again: run r19's final extraction had 22 pins over
       their slew limit, most on nets with diodes that the ECO added, and one net stayed
       over the antenna ratio after three rounds.
     - minor
     - A design-rule ECO (``flow/eco_rules.tcl``) follows on the extraction of the ECO's
       database in both revisions, with antenna repair at a 30% margin.
     - Run r20: antennas pass, and one pin stays over its limit at sign-off, a memory input
       over its own 0.595 ns, which the strengthening's margin does not reach
       (runs/signoff_r20.rst).
   * - 27
     - The routed ECOs take their strengthening margin from the design's transition limit. A
       memory's input pins have their own 0.5952 ns limit, which got no margin, and ports
       were passed over: run r20 left lane 2's ``u_ram_re`` ``B_DIN[10]`` at 0.698 ns in
       revision A, and ``u_ram_v`` ``B_DIN[22]`` and ``scan_out[4]`` in revision B.
     - minor
     - The design-rule ECO reads memory input pins against their own limit and output ports
       against the design limit, both with its margin, before any edit
       (``flow/eco_limits.tcl``), and gives a port far from its driver repeaters.
     - Run r21: revision A ``SIGNOFF PASS``; no memory input or port over its limit in either
       revision (runs/signoff_r21.rst).
   * - 28
     - Under revision B's 0.8 ns limit a net longer than about 400 um is wire-limited whatever
       drives it, and the design-rule ECO, which routes every net again inside its guides,
       left an unchanged long net about 30% slower than the extraction it had read: run
       r21's revision B had 11 pins over 0.8 ns on one net, run r22's 6 on another.
     - minor
     - Revision B's design-rule ECO gives each far load of a long net within 30% of the limit
       a chain of drive-8 repeaters at most 400 um apart, each at the free place nearest its
       point off the memories' halos, and drivers of at least drive 8, or a drive-8 buffer
       beside a weaker one, on nets that cross the memories (``flow/eco_limits.tcl``).
     - Run r26: revision B ``SIGNOFF PASS``, no pin over 0.8 ns (runs/signoff_r24.rst).
   * - 29
     - The design-rule ECO removes every wire and routes every net again inside its guides, so
       a net that it did not change can come out slower than the extraction that it read:
       run r22 left 6 pins over 0.8 ns on one unchanged net, run r26 4 pins on two.
     - minor
     - Revision B runs a last repair on the design-rule ECO's routed database that strengthens
       the drivers within 5% of the limit and routes only the changed nets among the other
       nets' kept wires (``flow/eco_fix.tcl``).
     - Run r26: no pin over 0.8 ns in the flow's extraction after it (runs/signoff_r24.rst).
   * - 30
     - The clock distribution's Metal5 branches run beside long signal nets with no spacing
       rule, so a branch's capacitance can be mostly coupling and follow its neighbours'
       routing: ``clock_branch_2_2`` (766 um) had 0.167 pF of coupling in revision A, 0.079
       pF of it to one signal net, and revision B's ECO, which routed that net again on
       Metal3, clocked ``u_egress/out_data[14]`` 72 ps earlier at the slow corner.
     - minor
     - None yet: sign-off's clock checks pass in both revisions. A double-spacing
       non-default rule on the distribution's nets would bound the coupling, at the cost of
       routing revision A again; it was not tried.
     - Trace t1 (runs/signoff_r27.rst).
   * - 31
     - The beamformer reads word 1 of channel 0 at every edge and ``rst_n`` falls 50 ps before
       ``bf_clk`` edge k+3. ``core_rst_bf_n`` cleared the read valid bits, the applied state
       and the publish synchronizers at once, so ``bf_rd_data``, ``stage1_sel`` and port B
       of ``u_ram_out0`` and ``u_ram_out1``, which the core reset does not reset, saw their
       inputs change inside the setup window of that edge.
     - serious
     - ``u_bfport`` passes ``core_rst_bf_n`` through a second two-stage synchronizer and
       clears the applied state and the read valid bits at a ``bf_clk`` edge, and no reset
       clears the publish synchronizers. The interface document gives the reads that result
       (Core reset at the read port). The other paths of a reset into the other domain,
       ``ack_sel`` and ``clear_ack`` under a beamformer reset and ``pub_live`` under a core
       reset, end at the first stages of ``u_sync_ack``, ``u_sync_clear`` and
       ``u_sync_live``.
     - The read port unit bench (``tests/unit/bfport``): ``rst_n`` at random offsets from
       ``bf_clk`` during reads, the 50 ps case and ``bf_clk`` stopped, with a monitor that
       fails on any change between edges. It fails on the previous read port.
   * - 32
     - With ``bf_clk`` stopped after a read of word 63 of channel 0, ``rst_n`` falls and
       rises, and the first update after the reset is written into buffer 0 and published
       before ``bf_clk`` runs again. The read side's retimed clear acts only at the third
       edge after the restart, so the read in flight and the reads of the first edges used
       the applied state from before the reset: port B read buffer 0 during the core's
       write, and the read in flight returned word 63 of the new update.
     - serious
     - ``u_wproj`` holds ``pub_live`` low from its reset and drops every first update until
       ``u_bfport`` has shown, by raising and lowering ``clear_ack``, that its clear has acted
       and its reads from before the reset have left. The interface document states the rule
       (Publishing, Core reset at the read port). ``pub_live`` and ``clear_ack`` cross
       through ``u_sync_live`` and ``u_sync_clear``, so the core reset still reaches no
       ``bf_clk`` register between edges. If ``bf_clk`` stops within one edge of the
       acknowledgement's fall and a core reset comes and goes while it is stopped, the core
       takes the old acknowledgement as its answer. This is safe, because the clear that it
       answered had acted and nothing can have been published since. The read port unit
       bench runs that case with its model of the core, not with ``u_wproj``.
     - ``reset_stop`` (eight cases: reads of 0x3F and 0x00 in flight, ``bf_clk`` restarted
       before, during and after the time of the first update's write), which fails on the
       previous design with a word of the new update and with port B reading buffer 0 during
       its write. The read port unit bench's stopped-clock trials, with a core model that
       follows the handshake, and a variant model that ignores it, which fails. Its
       stale-acknowledgement trials stop ``bf_clk`` after the edge at which the synchronized
       ``pub_live`` rises and pulse ``rst_n`` while it is stopped; a first update asked for
       meanwhile must be dropped, and the variant model fails there too.
