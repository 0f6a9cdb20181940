Integrating the rfi_engine block
================================

The ``rfi_engine`` slice is delivered as a hard block in IHP SG13G2. It is built flat from
the RTL, with its SRAM macros inside. You place it from its abstract LEF, time the chip
around it with its Liberty models, and merge its GDS into the chip layout. The ports, their
clocks and their budgets are given in the interface document.

Hand-off files
--------------

``make handoff`` writes the views from the final routed database into
``$(FLOW_BUILD)/handoff/``, which is ``build/flow/handoff/`` unless you set ``FLOW_BUILD``.
It then reads the LEF and the three models back and checks that they agree.

.. list-table::
   :header-rows: 1
   :widths: 34 50

   * - file
     - contents
   * - ``rfi_engine.gds``
     - The layout, with the cell and memory layouts of the PDK merged in. The top cell is
       ``rfi_engine``.
   * - ``rfi_engine.lef``
     - The abstract for placement and routing at the top.
   * - ``rfi_engine_slow_1p08V_125C.lib``
     - The timing model at the slow corner.
   * - ``rfi_engine_typ_1p20V_25C.lib``
     - The timing model at the typical corner.
   * - ``rfi_engine_fast_1p32V_m40C.lib``
     - The timing model at the fast corner.
   * - ``rfi_engine.v``
     - The flat gate-level netlist, without fillers and without supply connections.
   * - ``rfi_engine.spef``
     - The parasitics, extracted from the routed layout with the OpenRCX rules of the PDK.
   * - ``rfi_engine_func.sdc``
     - The block's constraints in the functional mode.
   * - ``rfi_engine_shift.sdc``
     - The block's constraints in the scan shift mode.

Every text file except the SPEF begins with a line that names the command that wrote it.

Timing models
-------------

Each model was written by OpenSTA's ``write_timing_model`` in an OpenROAD session of its
own, in which only that corner's cell and memory Liberty files were loaded. The memories'
fast view is the one characterized at -55 C. With several corners loaded in one session,
the fast model would get the slow corner's clock-to-output delays and would hide hold
misses at the top.

The models carry the clock arrival inside the block. Each arc starts at the ``clk`` or
``bf_clk`` port and runs through the block's propagated clock tree with the extracted
parasitics, so the clock-to-output delays and the setup and hold values of the inputs
include the insertion delay. Each clock pin also has ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, which give the earliest and the latest arrival at the block's
registers for your clock tree balancing. All three models were timed with the one SPEF.

The models were written from the functional constraints with ``scan_en`` left free, as the
implementation flow times the layout, so the scan paths have arcs as well. ``test_mode`` is
held at 0. The clock ports were given no driving cell, because ``write_timing_model`` would
add the driver's delay to every arc. The data inputs keep the ``sg13g2_buf_4`` driver of the
constraints. The models contain none of the constraints' on-chip variation derates, so you
must apply your own at the top.

The capacitance of an output pin in the models is the block's own wire on that port's net.
The output tables count it as part of the load, so your timer must add it to the load of
your net, as OpenSTA does.

Pins
----

Every signal pin is on Metal3, on the west or the east edge of the block, as the floorplan
places them. The west pins lie within 250 um of the middle of the core, and the east pins
in the channel between the two output buffer memories. The LEF gives the place of each pin
and the size of the block.

.. list-table::
   :header-rows: 1
   :widths: 10 70

   * - edge
     - pins
   * - west
     - ``clk``, ``rst_n``, ``in_valid``, ``in_type``, ``in_sov``, ``in_chan``, ``in_data``,
       ``out_valid``, ``out_last``, ``out_data``, ``scan_en``, ``test_mode``,
       ``scan_in[6:0]``, ``scan_out[6:0]``
   * - east
     - ``bf_clk``, ``bf_rst_n``, ``bf_rd_en``, ``bf_rd_addr``, ``bf_rd_data``,
       ``scan_in[7]``, ``scan_out[7]``

The abstract closes every layer from Metal1 to TopMetal1 over the whole block, so you can
route across it only on TopMetal2.

Supplies
--------

``VDD`` and ``VSS`` are TopMetal1 straps that run north to south over the full height of
the block. Each strap is 4.0 um wide, the straps of one net are 75.6 um apart, and the two
nets alternate. The LEF also lists a few short TopMetal1 shapes of each net near the east
edge. Connect the block from TopMetal2 straps with vias where they cross. The memories'
array supply is joined to ``VDD`` inside the block.

Constraints
-----------

The two SDC files are the block's own constraints, from the same sources that sign-off
reads. They were read in an OpenROAD session with the routed netlist, the SPEF and
the propagated clock tree, and written out flat by OpenSTA's ``write_sdc``, so they need no
helper script. The source files count the port budgets from the mean clock arrival at the
registers, and the helper that did this named a register clock pin near that mean as the
``-reference_pin`` of every input and output delay. These pins were chosen with all three
corners loaded.

Because the files name pins inside the block, they apply only to ``rfi_engine.v`` with
``rfi_engine.spef``, for example when you time the block alone in your own flow. At the
top, use the Liberty models.
