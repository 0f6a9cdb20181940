Integrating the rfi_engine block
================================

The ``rfi_engine`` slice is delivered to the chip as a hard block in IHP SG13G2. It is built
flat from the RTL with its fifteen SRAM macros inside, on a 2,932.80 x 1,954.26 um outline. It
has two clocks, ``clk`` for the core and ``bf_clk`` for the beamformer read port, one supply
pair on TopMetal1 and all of its signal pins on Metal3 on the west and east edges. You place
it from its abstract LEF, time the chip around it with its Liberty models, and merge its GDS
into the chip layout. TopMetal2 over the block belongs to you.

Revision A's measured figures below come from run r31, in which ``make signoff`` built both
revisions and their views from an empty build folder at commit 2351279 and signed revision A
off. Revision B's come from run r33 at commit 8117c5e, whose last repair keeps 60 ps of hold
margin and runs a second pass on the extraction of its own routing. Runs r32 and r33 ran
revision B from that repair on with the Makefile's command lines, on run r31's databases,
and ``make handoff-b`` then wrote revision B's views and read them back. Both revisions are
signed off (runs/signoff_r31.rst). Figures below that name runs r21, r24 and r26 were measured on the
layout of release 1.2, before the read port change, and were not measured again on runs r31
and r33. The outline, the pin places and the supply straps are set by the
floorplan and power grid scripts, and revision B keeps those of revision A.

Hand-off views
--------------

``make handoff`` writes the views of both revisions and reads each one back. Revision A's
views come from ``build/flow/final.odb`` and go to ``build/flow/handoff/``. Revision B's come
from ``build/revb/final.odb`` and go to ``build/revb/handoff/``, and make runs revision B's ECO
first if it is out of date. ``make handoff-a`` and ``make handoff-b`` build one revision.

.. list-table::
   :header-rows: 1
   :widths: 36 54

   * - file
     - contents
   * - ``rfi_engine.gds``
     - The layout, with the kit's cell and memory layouts merged in. The top cell is
       ``rfi_engine``.
   * - ``rfi_engine.lef``
     - The abstract, with the signal pins on the edges, the supply straps as pins and an
       obstruction over Metal1 to TopMetal1 across the whole outline.
   * - ``rfi_engine.v``
     - The flat netlist of the routed layout, without fillers and without supply pins.
   * - ``rfi_engine_slow_1p08V_125C.lib``, ``_typ_1p20V_25C.lib``, ``_fast_1p32V_m40C.lib``
     - The timing model at each corner.
   * - ``rfi_engine_slow_1p08V_125C.spef``, ``_typ_1p20V_25C.spef``, ``_fast_1p32V_m40C.spef``
     - The parasitics of each corner, extracted from the routed layout with the PDK's OpenRCX
       rules.
   * - ``rfi_engine_func.sdc``, ``rfi_engine_shift.sdc``
     - The block's constraints in the functional and the scan shift mode.

Every text view except the SPEF begins with a line that names the command that wrote it.

The PDK's extraction rules are nominal. Sign-off takes wire capacitance as 1.12 times the
nominal value at the slow corner and 0.88 times it at the fast corner, so the slow and fast
SPEF files are the nominal one with ``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF`` in the
header. Make sure that your timer applies the unit and does not assume 1 PF.

Read-back
~~~~~~~~~

After writing the views, ``make handoff`` reads each one with the tool that consumes it and
fails when a view does not load or does not agree with the others. Slack is reported but
not judged, because sign-off judges it.

.. list-table::
   :header-rows: 1
   :widths: 28 62

   * - view
     - check
   * - LEF
     - OpenROAD reads it as a block. Every signal pin touches the outline, the pins match the
       netlist's ports by name and direction, and no pin or obstruction uses TopMetal2.
   * - Liberty
     - OpenSTA reads each corner. The pins match the LEF, and every clock-to-output delay at
       the lightest load falls from slow to typical to fast.
   * - netlist, SPEF, SDC
     - OpenSTA links the netlist with the kit's and the memories' Liberty files at all three
       corners, reads each corner's SPEF and each mode's SDC, and times every corner once.
       A SPEF warning, a loaded net without parasitics, a constraint that names nothing or an
       unclean ``check_setup`` fails.
   * - GDS
     - KLayout reads it. The only top cell is ``rfi_engine``, its outline is the LEF's size,
       no cell is empty, nothing is drawn on TopMetal2, and every Metal3 pin label lies on the
       LEF pin of the same name.

``make handoff-faults`` runs each of these checks on one damaged copy of revision A's views
(a pin moved inside, a GDS pin label off its pin, a TopMetal2 shape in the LEF and another in
the GDS, a missing pin, a renamed port, a truncated netlist, model, SPEF or GDS, a SPEF that
ends early, a fast model with slow delays, an unknown SPEF net and an SDC name that matches
nothing) and fails unless every check fails for the expected reason. It needs a routed
database, so ``make signoff`` runs it and ``make ci`` does not. In run r31 all 14 damaged
copies were caught.

The read-back timed the functional mode as the flow's final report of each revision did.
Revision A's views of run r31 have +0.065 ns of setup slack at the slow corner, on the
vector-buffer select's fanout to the lanes' operands (``u_accum/seq_buffer`` to
``u_accum/u_lane0/op_a``), and +0.015 ns of hold slack at the fast corner. Revision B's views
of run r33 have +0.314 ns of setup slack at the slow corner and +0.011 ns of hold slack at the
fast corner. Sign-off's own timing gave +0.224 ns of setup and +0.032 ns of hold slack in
revision A, and +0.503 ns of setup and +0.029 ns of hold slack in revision B (run r33).

Pins
----

Every signal pin is a 0.2 um wide Metal3 shape on the west or the east edge, 0.72 um deep.
The table was typed from the ``make handoff`` read-back of run r21's abstract, which prints
each side's pins. Revision B's abstract of run r26 is the same as revision A's apart from its
first line.

.. list-table::
   :header-rows: 1
   :widths: 8 8 8 18 48

   * - edge
     - layer
     - pins
     - centers from south edge
     - ports
   * - west
     - Metal3
     - 57
     - 956.76 to 1,224.72 um
     - ``clk``, ``rst_n``, ``in_valid``, ``in_type``, ``in_sov``, ``in_chan[1:0]``,
       ``in_data[15:0]``, ``out_valid``, ``out_last``, ``out_data[15:0]``, ``scan_en``,
       ``test_mode``, ``scan_in[6:0]``, ``scan_out[6:0]``
   * - east
     - Metal3
     - 45
     - 925.68 to 994.56 um
     - ``bf_clk``, ``bf_rst_n``, ``bf_rd_en``, ``bf_rd_addr[7:0]``, ``bf_rd_data[31:0]``,
       ``scan_in[7]``, ``scan_out[7]``

The east pins lie in the channel between the two output buffer memories, which face it.
No pin is on the north or the south edge.

Every port meets a buffer inside the block in both revisions, so no port pin connects
straight to logic. The routed ECO placed an ``sg13g2_buf_4`` beside the pin of 90 ports, and
each lies within 62 um of its pin in revision A of run r21 and in revision B of run r26. The
other 12 already met a buffer:

.. list-table::
   :header-rows: 1
   :widths: 30 60

   * - ports
     - buffer
   * - ``clk``
     - the first buffer of the clock trunk, at the pin
   * - ``bf_clk``
     - the root buffer of the ``bf_clk`` tree and the clock feeds of the two output buffer
       memories
   * - ``scan_en``
     - a fanout buffer of the design repair, beside the pin
   * - ``scan_out[7:0]``
     - each chain's output buffer, placed at the chain's last flop
   * - ``out_valid``
     - a buffer of the design repair, placed at the egress's ``out_valid`` register

The buffers of ``scan_out[7:0]`` and ``out_valid`` lie up to 1,418 um from their pins, along
x and y, so these ports carry long wires inside the block (see Port timing). In run r21,
sign-off found no port that meets logic without a buffer and no port over its transition
limit in either revision. In run r26, the flow's extraction of revision B has no port over
its 0.8 ns limit.

Port timing
-----------

The block keeps the following share of each period for itself. The budgets count from the
mean clock arrival at the block's registers, so they already contain the block's clock
insertion delay. Every input is assumed to be driven by an ``sg13g2_buf_4`` and every output
to drive 10 fF. Setup uncertainty is 220 ps on ``clk`` and 240 ps on ``bf_clk``.

.. list-table::
   :header-rows: 1
   :widths: 28 10 18 14

   * - ports
     - clock
     - external delay
     - budget in the block
   * - ``in_*``, ``scan_in[6:0]``
     - ``clk``
     - 3.3 ns input
     - 3.8 ns
   * - ``out_*``, ``scan_out[6:0]``
     - ``clk``
     - 3.7 ns output
     - 3.4 ns
   * - ``bf_rd_en``, ``bf_rd_addr``
     - ``bf_clk``
     - 3.6 ns input
     - 4.2 ns
   * - ``bf_rd_data``
     - ``bf_clk``
     - 3.2 ns output
     - 4.6 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``bf_clk``
     - 3.3 ns input, 3.7 ns output
     -

The minimum external delay is 0 ns on every port. The resets are asynchronous, and their
wires inside the block are bounded to 3.0 ns so that a release reaches the synchronizers
within one cycle. ``scan_en`` and ``test_mode`` are static in the functional mode.

The models give the block's side of these budgets against the clock port. The next table
was read from revision A's models of run r21 and revision B's of run r26, as the largest setup
and hold value of each group and the range of clock-to-output delays with 10 fF on your side
of the pin.

.. list-table::
   :header-rows: 1
   :widths: 24 8 20 14 14 14

   * - ports
     - revision
     - figure
     - slow
     - typical
     - fast
   * - ``in_*``
     - A
     - setup, hold (ns)
     - -0.340, 1.625
     - -0.287, 1.069
     - -0.278, 0.770
   * - ``in_*``
     - B
     - setup, hold (ns)
     - -0.382, 1.602
     - -0.309, 1.050
     - -0.291, 0.754
   * - ``bf_rd_en``, ``bf_rd_addr``
     - A
     - setup, hold (ns)
     - 0.731, -0.524
     - 0.437, -0.314
     - 0.275, -0.195
   * - ``bf_rd_en``, ``bf_rd_addr``
     - B
     - setup, hold (ns)
     - 0.773, -0.524
     - 0.458, -0.313
     - 0.283, -0.194
   * - ``out_*``
     - A
     - clock to output (ns)
     - 2.872 to 3.448
     - 1.858 to 2.195
     - 1.296 to 1.497
   * - ``out_*``
     - B
     - clock to output (ns)
     - 2.841 to 3.313
     - 1.840 to 2.123
     - 1.283 to 1.461
   * - ``bf_rd_data``
     - A
     - clock to output (ns)
     - 0.966 to 1.385
     - 0.615 to 0.853
     - 0.417 to 0.554
   * - ``bf_rd_data``
     - B
     - clock to output (ns)
     - 0.970 to 1.383
     - 0.618 to 0.853
     - 0.419 to 0.555

The hold values of the ingress inputs are large because the core clock reaches its port
registers about 2.3 ns after the ``clk`` pin at the slow corner. Your clock tree must deliver
``clk`` early by the block's insertion delay, as the budgets assume (see Clocks).

The models were written from the functional constraints with ``scan_en`` left free, as the
flow times the layout, so ``scan_en`` also has setup and hold arcs. Hold ``scan_en`` and
``test_mode`` by case analysis in the functional mode. The clock ports were given no driving
cell, because ``write_timing_model`` would add the driver's delay to every arc. The models
contain none of the block's on-chip variation derates (5% on cells and wires), so apply your
own at the top.

The capacitance of an output pin in a model is the block's own wire on that port's net, and
the output tables count it as part of the load, so your timer must add it to the load of
your net, as OpenSTA does. It is below 15 fF on most outputs. The long wires of the
buffers listed under Pins give 0.241 pF on ``out_valid``, 0.320 pF on ``scan_out[4]``,
0.171 pF on ``scan_out[6]`` and 0.101 pF on ``scan_out[7]`` at the slow corner in revision A,
and 0.235, 0.303, 0.138 and 0.065 pF in revision B.

Each model was written in an OpenROAD session of its own, with only that corner's cell and
memory Liberty files and that corner's SPEF loaded. With several corners loaded in one
session, the fast model would get the slow corner's clock-to-output delays and would hide
hold misses at the top. The memories' fast view is the one characterized at -55 C.

Clocks
------

The table gives the clock arrival at the block's registers, measured from the clock pin with
an ideal edge. It is the middle of the early and late arrival, with the block's derates, from
the session that wrote each corner's model, in run r21 for revision A and in run r26 for
revision B. The port registers are the registers that an input port reaches or that drive an
output port.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 20 20 20

   * - clock
     - registers
     - revision
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``clk``
     - 52 port registers
     - A
     - 2.247 to 2.361, mean 2.324
     - 1.473 to 1.545, mean 1.523
     - 1.035 to 1.097, mean 1.077
   * - ``clk``
     - all 10,145
     - A
     - 2.129 to 2.427, mean 2.311
     - 1.386 to 1.587, mean 1.503
     - 0.964 to 1.119, mean 1.053
   * - ``bf_clk``
     - 43 port registers
     - A
     - 0.435 to 0.454, mean 0.446
     - 0.280 to 0.296, mean 0.289
     - 0.193 to 0.208, mean 0.200
   * - ``bf_clk``
     - all 139
     - A
     - 0.434 to 0.454, mean 0.446
     - 0.279 to 0.297, mean 0.288
     - 0.192 to 0.209, mean 0.199
   * - ``clk``
     - 52 port registers
     - B
     - 2.201 to 2.347, mean 2.285
     - 1.442 to 1.528, mean 1.494
     - 1.022 to 1.072, mean 1.055
   * - ``bf_clk``
     - 43 port registers
     - B
     - 0.437 to 0.456, mean 0.448
     - 0.282 to 0.299, mean 0.290
     - 0.195 to 0.210, mean 0.202

Sign-off's clock check puts every port register of revision A within 0.065 ns of the mean
``clk`` arrival and within 0.011 ns of the mean ``bf_clk`` arrival at the slow corner, against
the specification's 0.5 ns.

Each model also gives the earliest and the latest clock arrival inside the block as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the clock port, which your clock
tree tool can balance against. At the slow corner they are 1.932 to 2.454 ns for ``clk`` and
0.253 to 0.464 ns for ``bf_clk`` in revision A, and 1.926 to 2.443 ns and 0.254 to 0.467 ns in
revision B. The ``clk`` pin loads your tree with 0.019 pF at the slow corner in both
revisions, and the ``bf_clk`` pin with 0.092 pF in revision A and 0.105 pF in revision B.

The two clocks are asynchronous, and every crossing between them inside the block goes
through a two-stage synchronizer.

Supplies
--------

``VDD`` and ``VSS`` are the block's only supply pins. Each is a set of TopMetal1 straps,
4.0 um wide, that run north to south over the full height of the block, 38 of ``VDD`` and 39
of ``VSS``. The straps of one net are 75.6 um apart and the two nets alternate. The ``VSS`` straps are
centered at x = 35.28 to 2,908.08 um and the ``VDD`` straps at x = 73.08 to 2,870.28 um. Near
the east edge each net also has three short TopMetal1 straps, at x = 2,917.56 um (``VSS``) and
x = 2,924.12 um (``VDD``), between y = 634 and 927 um, 1,023 and 1,317 um and 1,450 and
1,596 um. The LEF also lists a 1.64 um stub at each end of every full-height strap, which
makes 117 pin shapes for ``VDD`` and 120 for ``VSS``. The memories' array supply is joined to
``VDD`` inside the block.

Run your chip grid east to west on TopMetal2 across the block and connect it with TopVia2
to every strap where they cross, the short straps near the east edge included. Keep the
crossings on each strap within 1.9 mm of each other. The specification's power grid budget
gives the TopMetal1 between your feed points 12 mV, which holds up to that spacing. The
block's own drop was computed with an ideal source on each pin shape, so a strap that your
grid does not meet leaves the block outside the figures below.

.. list-table::
   :header-rows: 1
   :widths: 18 16 16 16 16

   * - revision
     - ``VDD`` drop
     - ``VSS`` drop
     - share of 3%
     - power
   * - A
     - 0.113% (1.35 mV)
     - 0.108% (1.30 mV)
     - 3.8%
     - 145.4 mW
   * - B
     - 0.141% (1.69 mV)
     - 0.110% (1.32 mV)
     - 4.7%
     - 146.6 mW

The specification allows 3% of static IR drop on each rail, so about 2.86% of the supply is
left for your grid and package up to the straps. Sign-off computed the drop and the power at
the typical corner with the activity of the workload testbench, without glitch power, in run
r21 for revision A and in run r26 for revision B. At 1.2 V either revision draws about 122 mA
on each rail.

TopMetal2
---------

The block uses Metal1 to Metal5 for signals and TopMetal1 for its supply straps, and it
draws nothing on TopMetal2. The abstract closes every layer from Metal1 to TopMetal1 over the
whole outline, so you can route across the block only on TopMetal2, which also carries your
grid there.

Metal fill and density
----------------------

The GDS carries no metal or active fill, and the block's sign-off runs the kit's main DRC
rules without its density rules. The chip's fill must cover the block. Probe f1 (run r24's
revision A database) placed the kit's Metal and TopMetal fill in the block's top cell, kept
off the memories, the row cells' Metal1 and TopMetal2. LVS and the main rules still passed,
but six density rules failed:

.. list-table::
   :header-rows: 1
   :widths: 22 20 16 16

   * - layer
     - global minimum
     - without fill
     - with fill
   * - Activ
     - 35%
     - 31.25%
     - 31.25%
   * - Metal1
     - 35%
     - 25.63%
     - 27.40%
   * - Metal2
     - 35%
     - 14.99%
     - 37.24%
   * - Metal3
     - 35%
     - 19.26%
     - 39.44%
   * - Metal4
     - 35%
     - 15.30%
     - 47.01%
   * - Metal5
     - 35%
     - 6.64%
     - 45.41%
   * - TopMetal1
     - 25%
     - 10.60%
     - 28.09%
   * - TopMetal2
     - 25%
     - 0%
     - 0%

Note that the block cannot meet Activ and Metal1 density on its own, because row cells and
memories cover about 96% of the outline. TopMetal2 density is yours, with your grid. Five
800 um windows over the Jacobi channel stay under 25% on Metal2, where the gaps between
routes are narrower than a fill square with its spacing. ``flow/fill.py`` adds the fill to a
copy of the final GDS and is not part of the build. The record is runs/f1_fill.rst.

Resets and modes
----------------

Both resets are active low. They are asserted asynchronously and released through a
two-stage synchronizer in each domain. Bring the block up as follows:

#. Hold ``rst_n`` and ``bf_rst_n`` low and ``scan_en`` and ``test_mode`` at 0, and start
   ``clk`` and ``bf_clk``.
#. Keep ``rst_n`` and ``bf_rst_n`` low for at least their minimum lengths in the interface
   document (Resets, Minimum lengths), which 58.8 ns covers at the nominal periods.
#. Release both resets with the input timing of their domain. The ingress accepts its first
   word at the third rising edge of ``clk`` after ``rst_n`` rises, and the read port its
   first read at the third rising edge of ``bf_clk`` after ``bf_rst_n`` rises. A release
   elsewhere in the period can move either to the fourth edge.

A core reset alone clears the publish state in both domains, and every channel reads as 0
until its next update is applied. A beamformer reset alone clears the read pipeline and the
applied buffers. The interface document gives what each reset clears in full.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 18 28

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
     - resets
   * - ``func``
     - 0
     - 0
     - ``clk`` 7.352 ns, ``bf_clk`` 8.0 ns
     - through the synchronizers
   * - ``shift``
     - 1
     - 1
     - both 20 ns
     - held at 1, with the synchronizers bypassed

Neither mode times a change of ``scan_en`` or ``test_mode``, so change them only while both
clocks are stopped.

Scan
----

Full scan uses eight chains. Chain n shifts from ``scan_in[n]`` to ``scan_out[n]``, and its
last flop drives the port through a buffer. Chains 0 to 6 hold the ``clk`` domain and chain 7
the ``bf_clk`` domain, so no chain crosses clocks and none needs a lockup latch. The chains
were stitched by placement, which run r21 took over from run r20, and the lengths are those
that run r21's scan shift simulation traced in revision A's final database. Revision B keeps
the chains.

.. list-table::
   :header-rows: 1
   :widths: 10 12 30 14 12

   * - chain
     - clock
     - ports
     - edge
     - flops
   * - 0
     - ``clk``
     - ``scan_in[0]``, ``scan_out[0]``
     - west
     - 1,451
   * - 1
     - ``clk``
     - ``scan_in[1]``, ``scan_out[1]``
     - west
     - 1,448
   * - 2
     - ``clk``
     - ``scan_in[2]``, ``scan_out[2]``
     - west
     - 1,449
   * - 3
     - ``clk``
     - ``scan_in[3]``, ``scan_out[3]``
     - west
     - 1,450
   * - 4 to 6
     - ``clk``
     - ``scan_in[n]``, ``scan_out[n]``
     - west
     - 1,449 each
   * - 7
     - ``bf_clk``
     - ``scan_in[7]``, ``scan_out[7]``
     - east
     - 139

In the shift mode both clocks run at 20 ns and every port has 8.0 ns on each side of the
block. Clock gates take ``scan_en`` on their test enable, so they pass every shift clock,
and ``test_mode`` selects the reset ports over the synchronized resets.
``rfi_engine_shift.sdc`` holds the mode's constraints.

Revisions A and B
-----------------

Revision B adds aging margin to revision A and makes no functional change. It is built on
revision A's final database by revision B's ECO (``flow/revb.tcl``) and the design-rule ECO
(``flow/eco_rules.tcl``) at revision B's limits, which gives the long nets drive-8 repeaters
and stronger drivers. A last transition repair (``flow/eco_fix.tcl``) then strengthens the
drivers of the nets still near the 0.8 ns limit and routes only those nets again, keeping
every other net's wires, and the fill (``flow/finish.tcl``) completes the layout. Revision B
keeps the RTL, macros, clock tree, outline, pins and supply straps of revision A. Its
constraints are revision A's with a larger hold uncertainty and a lower maximum transition,
which its SDC views carry and with which its models were written.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - item
     - A
     - B
   * - hold uncertainty
     - 40 ps
     - 60 ps
   * - maximum transition
     - 1.2 ns
     - 0.8 ns
   * - views
     - ``build/flow/handoff``
     - ``build/revb/handoff``
   * - placed and routed cells
     - 107,996
     - 109,078
   * - setup, hold slack at sign-off
     - +0.224 ns, +0.032 ns
     - +0.503 ns, +0.029 ns (60 ps of uncertainty)
   * - sign-off
     - passed in run r31
     - passed in run r33

In run r33 revision B added 1,082 cells (20,592 um2, 1.31% of revision A's cell area),
resized 1,148 and moved 602 (0.56% of the cells), against its budget of 3% added and 2%
moved, and its sign-off passed every check. Take every view of the revision that
you integrate from its own folder, because the netlist, parasitics and models of the two
revisions differ.

Timing the block alone
----------------------

The SDC files were read in an OpenROAD session with the routed netlist, each corner's SPEF
and the propagated clock tree, and written out flat by OpenSTA's ``write_sdc``, so they need
no helper script. The source constraints count the port budgets from the mean clock arrival
at the registers, and the written files name a register clock pin near that mean as the
``-reference_pin`` of every input and output delay. The pins were chosen with all three
corners loaded.

Because the files name pins inside the block, they apply only to ``rfi_engine.v`` with the
SPEF files of the same folder, for example when you time the block alone in your own flow.
At the top, use the Liberty models.
