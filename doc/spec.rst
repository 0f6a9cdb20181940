RFI weight engine slice specification
=====================================

The ``rfi_engine`` slice is the digital back end of a 16-element phased-array feed. It
serves four 1 MHz channels. For each channel it accumulates the 16x16 covariance of the
array over one integration, eigendecomposes it with complex Jacobi rotations, forms a
projector that removes up to three of the strongest eigenvectors, and applies that
projector to four beam weight vectors. The beamformer reads the projected weights on its
own clock. The slice is built flat in IHP SG13G2 with a 136 MHz core clock.

The four channels share one Jacobi engine. Their integrations are staggered by a quarter
of the integration length, so each channel's update starts when its own integration ends
and must finish before the next channel's integration ends.

What you see at the ports and registers, and the outcome wherever two requests meet, is
given in the interface document. The units have their own documents: the accumulator and
stream document, the Jacobi document and the projection document.

Data flow
---------

Data moves west to east through the slice:

#. ``u_ingress`` parses the ingress stream. Samples go to two 16-sample vector buffers,
   configuration packets to the configuration registers and the input weight memory.
#. ``u_accum`` multiplies every vector into the 136 unique covariance entries of its
   channel with four complex lanes and adds them into 32-bit sums in the active bank. At
   the end of an integration it hands the finished bank to the Jacobi engine, together
   with the OR of the magnitudes of all final sums.
#. ``u_jacobi`` loads the bank into the A memory as 16-bit block-floating entries in one
   pass, writes the identity into V, and runs 5 sweeps of 15 parallel steps of 8 disjoint
   pairs. The diagonal of A then holds the eigenvalues, and V holds the eigenvectors.
#. ``u_proj`` selects the eigenvalues above the channel's threshold, strongest first and at
   most the channel's null count, and forms P = I - UU^H on the rotator's multipliers.
#. ``u_wproj`` forms P w for the four beams, at a quarter of the input scale, writes the
   inactive output buffer and publishes it.
#. ``u_bfport`` serves beamformer reads on ``bf_clk`` from the applied buffer of each
   channel, applies a published buffer at the channel's word 0 and acknowledges it.
#. ``u_egress`` queues read responses, status messages and error reports.

Units and instances
-------------------

Instance names are fixed, because the floorplan scripts find the macros and regions by
them.

.. list-table::
   :header-rows: 1
   :widths: 14 14 60

   * - instance
     - module
     - contents
   * - ``u_rst_core``
     - ``reset_sync``
     - core reset on ``clk``, giving ``core_rst_n``
   * - ``u_rst_bf``
     - ``reset_sync``
     - beamformer reset on ``bf_clk`` from ``bf_rst_n``
   * - ``u_rst_core_bf``
     - ``reset_sync``
     - core reset as seen on ``bf_clk``, which ``u_bfport`` synchronizes again before it
       clears the publish state of that domain
   * - ``u_ingress``
     - ``ingress``
     - stream parser, vector buffers, configuration registers, ingress counters
   * - ``u_accum``
     - ``cov_accum``
     - lanes ``u_lane0`` to ``u_lane3`` (``accum_lane``), each with ``u_ram_re`` and
       ``u_ram_im``, the frame counter, the integration schedule and the bank bits
   * - ``u_jacobi``
     - ``jacobi``
     - ``u_loader`` (``bfp_loader``), ``u_ctrl`` (``jacobi_ctrl``), ``u_angle``
       (``angle_unit``), ``u_rot`` (``rotator``), ``u_ram_a`` and ``u_ram_v``
   * - ``u_proj``
     - ``projector``
     - eigenvalue selection and P, in ``u_ram_p0`` and ``u_ram_p1``
   * - ``u_wproj``
     - ``weight_proj``
     - P w, written flags, publishing, with ``u_ram_win``, ``u_ram_out0`` and ``u_ram_out1``
   * - ``u_bfport``
     - ``bf_port``
     - beamformer read pipeline and buffer select
   * - ``u_egress``
     - ``egress``
     - response FIFO and message framing

Every kit cell that the RTL names sits in a wrapper: ``sram_2p_256x32``,
``sram_1p_256x64``, ``sram_1p_256x32``, ``clock_gate`` (``sg13g2_slgcp_1``, test enable
from ``scan_en``), ``sync_2ff`` and ``reset_sync``.

The parameter ``ROT_MULTS`` of ``rfi_engine`` is passed to ``u_jacobi``. It takes 4, 6 or 8,
and 6 is planned. The rotator's ``ROT_MULTS`` 16x16 multipliers also serve the projector
and the weight projection after the last sweep, so every multiplier outside the
accumulator lanes is one of them.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 30 22 22

   * - port
     - role
     - ``func``
     - ``shift``
   * - ``clk``
     - core clock, west edge, shared with the channelizer
     - 7.352 ns (136 MHz)
     - 20 ns
   * - ``bf_clk``
     - beamformer read clock, east edge, asynchronous to ``clk``
     - 8.0 ns (125 MHz)
     - 20 ns
   * - ``rst_n``
     - core reset, active low
     - asserted asynchronously, released through ``u_rst_core``
     - bypassed by ``test_mode``
   * - ``bf_rst_n``
     - beamformer reset, active low
     - asserted asynchronously, released through ``u_rst_bf``
     - bypassed by ``test_mode``

The design has two sign-off modes. In the functional mode (``func``) ``scan_en`` and
``test_mode`` are held at 0, and in the scan shift mode (``shift``) both are held at 1 and
each domain's chains shift on their own clock port. Setup uncertainty is 220 ps on ``clk``
and 240 ps on ``bf_clk``. Hold uncertainty is 40 ps and the maximum transition 1.2 ns in
revision A. Revision B raises the hold uncertainty to 60 ps and lowers the maximum
transition to 0.8 ns, and the constraints select these values when ``REVISION`` is ``B``.

Apart from the resets, three 4-bit buses of levels cross between the domains: the valid
and select bits of the channels from the core to ``u_bfport`` (``pub_valid``, ``pub_sel``),
and the applied selects back to ``u_wproj`` (``ack_sel``). Only one bit of them changes per
event, and each goes through ``sync_2ff`` in the receiving domain.
The output buffers are written on ``clk`` and read on ``bf_clk``, and the publish protocol
keeps the two ports on different buffers of a channel.

A core reset clears the publish state in both domains, through ``u_rst_core_bf`` and a
second synchronizer on the beamformer side, which clears that side at a ``bf_clk`` edge, so
every channel reads as zero until its next update. A beamformer reset
clears the read pipeline and the applied buffers only. No reset clears the synchronizers of
the core's bits, which follow those bits, so the published buffers are applied again at
the first word 0 read after the release. The reset lengths, the first accepted cycles and
the behavior of each reset alone are given in the interface document.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 30 30 6 40

   * - instances
     - macro
     - count
     - contents
   * - ``u_accum/u_lane*/u_ram_re``, ``u_ram_im``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 8
     - Covariance sums, 32 words per channel and bank, address
       ``{bank, channel[1:0], slot[4:0]}``. Port A reads and port B writes.
   * - ``u_jacobi/u_ram_a``, ``u_ram_v``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 2
     - Working matrix A and eigenvectors V, 256 entries ``{re[15:0], im[15:0]}``
   * - ``u_proj/u_ram_p0``, ``u_ram_p1``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 2
     - P of all four channels, two complex entries a word
   * - ``u_wproj/u_ram_win``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 1
     - Input weights, 4 channels x 4 beams x 16 elements
   * - ``u_wproj/u_ram_out0``, ``u_ram_out1``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 2
     - Projected weights, buffers 0 and 1. Port A is written on ``clk``, port B is read on
       ``bf_clk``.

Each channel has 120 complex off-diagonal entries and 16 real diagonal entries, which is
256 words. Lane l holds 30 off-diagonal entries and 4 diagonal ones, split 2 and 2 over
its two macros, so each macro holds 32 words a channel and both banks of all four
channels fill its 256 words. The slot map is in the accumulator document.

The macros are not reset and start with random contents. No output may depend on a
macro word that was not written since reset. In every macro, address and controls are
registered at edge k-1, the macro samples them at edge k, and ``DOUT`` is captured by a
flop at edge k+1 with no logic in front of it. No two-port macro may see a read and a
write of one address at the same edge.

The macro outlines from the kit LEFs give the area:

.. list-table::
   :header-rows: 1
   :widths: 30 20 8 20

   * - macro
     - size (um)
     - count
     - area (um2)
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - 12
     - 1,155,199.5
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - 2
     - 186,361.1
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
     - 1
     - 49,488.5
   * - total
     -
     - 15
     - 1,391,049.1

This agrees with the planned 1,391,050 um2 to within rounding.

Update schedule and throughput
------------------------------

A frame is one snapshot period of all four channels, 136 ``clk`` cycles, and each channel
has 34 cycles of it. At the shortest length of 2,048 snapshots an integration takes
2,048 x 136 = 278,528 cycles. The four channels end their integrations a quarter of that
apart, so each update has 278,528 / 4 = 69,632 cycles before the next channel's
integration ends. With ``ROT_MULTS`` = 4 the update is slower, the shortest length is
3,072 snapshots and the bound is 3,072 x 136 / 4 = 104,448 cycles. A longer length gives
every update more time.

Four lanes make 136 complex products a snapshot in 34 cycles, which matches the snapshot
rate, so the accumulator has no idle cycle in steady state and serves the loader in the
two idle cycles that each macro has in every 34.

The phases of an update run one after the other on the shared engine. The figures in
the table are the unit testbenches' counts from the Jacobi and projection documents. The
load and sweeps count with the load served in the accumulator's idle cycles, and the
projection counts three nulls, its longest case.

.. list-table::
   :header-rows: 1
   :widths: 40 18 18 18

   * - phase
     - ``ROT_MULTS`` = 4
     - 6
     - 8
   * - load and 75 rotation steps
     - 63,491
     - 43,400
     - 42,270
   * - eigenvalue selection
     - 22
     - 22
     - 22
   * - P = I - UU^H, 3 vectors
     - 827
     - 827
     - 443
   * - P w for 4 beams
     - 1,039
     - 784
     - 529
   * - total
     - 65,379
     - 45,033
     - 43,264
   * - bound
     - 104,448
     - 69,632
     - 69,632

At 6 multipliers the testbench also holds every update to 48,000 cycles, which is the
schedule above with every step turnaround at its 40-cycle limit and the drain added, so
that a sequencer that loses its lookahead fails even while it meets the bound.

The update time that the testbench measures adds the accumulator's drain after the last
word of the final snapshot and the crossing of the publish bit to ``bf_clk``, which are a
few tens of cycles. At 6 and 8 multipliers about a third of the bound is spare. At 4 the
update also fits within the 69,632 cycles of a 2,048-snapshot integration, with about 6%
to spare.

A step updates the 36 upper 2x2 blocks of A on both sides and all 16 rows of V, which
makes 3,264 real products, or 544 cycles at 6 multipliers. The turnaround from the last
write of one step to the first rotation of the next must stay within 40 cycles, which
``jacobi_ctrl`` asserts on every step after the first. The angle unit computes the next
step's angles during the current step, from pivots that the current step writes first,
so the unit testbench measures 7. The first step of an update waits about 320 cycles
for its angles after the load, which is not a turnaround. The update time
that the sustained workload measures, and the limit it is held to, are defined in the
interface document.

Numeric formats
---------------

.. list-table::
   :header-rows: 1
   :widths: 26 50 22

   * - quantity
     - format
     - defined in
   * - sample
     - 8-bit signed I and Q
     - interface document
   * - covariance sum
     - 32-bit two's complement per real and imaginary part
     - accumulator document
   * - A
     - 16-bit mantissas ``{re, im}`` under one block exponent ``jac_exp``
     - Jacobi document
   * - V
     - 16-bit fixed point with 14 fraction bits
     - Jacobi document
   * - eigenvalue k
     - ``A_kk.re * 2^jac_exp``, compared with the 32-bit threshold
     - projection document
   * - P and P w
     - 16-bit complex, P w stored at a quarter of the input weight scale
     - projection document

An entry's real part grows by at most 2^15 a snapshot, which is reached on the diagonal
with a sample of -128-128j. At 65,532 snapshots a diagonal sum reaches
65,532 x 2^15 = 2,147,352,576, just below 2^31, which is why the length stops there. The
unit documents define rounding and saturation bit for bit, and the Python model in
``model/`` follows them exactly, so the testbench compares the RTL with the model without
tolerance.

Timing plan
-----------

The SRAM access time binds the core clock. Clock to ``DOUT`` is 5.1 to 5.5 ns at the slow
corner. From the 7.352 ns period, take the worst 5.5 ns, the 220 ps setup uncertainty and
a 5% derate of the access (0.28 ns), and 1.36 ns is left for the wire to the capture flop
and its setup (1.78 ns at 5.1 ns). Every ``DOUT`` therefore goes straight into a flop that
is placed at the macro's pin edge, and the flow may delay those flops' clocks within the
skew budget.

The macros need hold time at their inputs, about 1.0 ns for data and 0.85 ns for address at
the slow corner and 0.4 ns at the fast one. Their clock pins are scheduled about 0.3 ns
ahead of the registers' mean arrival. That adds time to every read path and removes most
of the input hold. Delay cells cover the rest of the roughly 850 driven macro inputs and
count toward the hold-buffer budget.

Inside the logic, a stage holds about 25 to 30 levels of simple gates. A 16-bit add fits
a stage, the accumulator's 32-bit add is split into two registered 16-bit halves because a
lane's data pins span 700 um, and a 16x16 multiply takes two stages.

The ports are registered at the edge they enter by and leave from flops. The budgets are
the period less the external delay and the setup uncertainty:

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16

   * - interface
     - external delay
     - derivation
     - budget
   * - ingress input
     - 3.3 ns
     - 7.352 - 3.3 - 0.22
     - 3.8 ns
   * - beamformer read address
     - 3.6 ns
     - 8.0 - 3.6 - 0.24
     - 4.2 ns
   * - egress output
     - 3.7 ns
     - 7.352 - 3.7 - 0.22
     - 3.4 ns
   * - beamformer read data
     - 3.2 ns
     - 8.0 - 3.2 - 0.24
     - 4.6 ns

The clock tree's insertion delay must stay within 3.0 ns and its skew within 0.6 ns in
each domain, and the port registers must sit within 500 ps of their domain's mean arrival.
Clock gates cover the Jacobi engine, the angle unit, the rotator, the projector, the weight
projection and the vector buffers, which are idle for part of each integration. The
accumulator lanes run ungated.

Clock distribution
------------------

``clk`` enters at the west edge and reaches its registers through a distribution that the
flow draws from the floorplan (``flow/clock_distribution.tcl``), with trees that the tree
builder builds below it. The macros block Metal2 and most of Metal4, so a clock wire drawn
upright across a memory column is routed round the column's end. The distribution therefore
runs upright only in the strips between columns or inside a region, and crosses the columns
on Metal5.

The core is cut into regions, found from the macros' positions each time the flow runs:

* the west strip and each gap between macro columns, in halves above and below the core's
  mid-height, and cut again into parts no taller than 500 um,
* each band of a column below, between and above its macros (two macros less than 30 um
  apart have no band between them), where a sink beside a narrower macro belongs to the
  nearest band of its column,
* any of these cut again across its longer side while it holds more than 600 registers.

Every register and every copy of a clock gate is driven from the region where it is placed.
A gate gets a copy in each region that holds its registers, so no gated tree crosses a
column. A gate whose clock also reaches memories keeps the original for the memories alone,
because sign-off's equivalence check pairs a memory clock pin only with the original gate.

The trunk runs from the ``clk`` pin along its row to the gap west of the Jacobi column, down
that gap to mid-height and east to the core's centre, with a buffer at the pin and buffers
at most 700 um apart. At the centre the spine's root drives spine buffers, each of which
feeds up to seven branches. A branch runs along mid-height to its strip, up or down the strip
to its region's height and across to the region's driver. The upright runs that share a
strip are spread evenly across its width, one per branch. Every branch has the same number
of buffers, spaced at most 700 um apart across and 450 um upright, and a branch near the
centre, whose stages drive shorter wires, is padded with buffers until its driver's arrival
is within 0.1 ns of the latest at placement.

A region's driver feeds a tap buffer for the region's ungated registers and the region's
gate copies, through feed buffers of up to eight gates where the driver would otherwise have
more than eight loads. The tree builder builds only the trees below the taps and gates. Each
tree's mean arrival is then padded, at the input of its tap or gate, up to the slowest
tree's, with pads of about 0.12 ns.

Each memory clock pin hangs on a buffer at the pin, fed by a buffer at the driver of the
tree net in its own region whose arrival puts the pin 0.3 ns ahead of the register mean.
A gated memory hangs the same way on its original gate and a buffer beside the gate.
``scripts/check_clocks.tcl`` holds every lead within 0.15 ns of the plan. That is the
spread allowed between region drivers, a quarter of the skew budget, since a memory's feed
hangs on the same distribution as the registers and cannot be timed more closely than the
drivers agree. Within it a memory is clocked 0.15 to 0.45 ns before the register mean:
always ahead of the mean by more than revision B's 60 ps hold uncertainty, and never taking
more than 0.45 ns from the paths into the memory.

The insertion delay adds up as follows at the slow corner, from run k8's placed tree. Run k9
repeated k8's tree stage in every figure of the stage's clock report.

.. list-table::
   :header-rows: 1
   :widths: 34 22 14

   * - stage
     - cells
     - delay (ns)
   * - pin and trunk, 1,730 um
     - 4 buffers
     - 0.69
   * - spine
     - 1 buffer
     - 0.14
   * - branch, 1,100 to 2,100 um
     - 3 buffers, pads on the near branches
     - 0.64
   * - region driver
     - 1 buffer
     - 0.13
   * - tap or gate, pads and tree
     - 4 to 7 cells
     - 0.78 (mean)
   * - register mean
     -
     - 2.38

In run k9 the latest register arrived at 2.51 ns after the tree and 2.72 ns at global route,
against 3.0 ns, with 0.31 and 0.43 ns of skew against 0.6 ns, by the flow's own report.
``scripts/check_clocks.tcl``, which scales wire capacitance as sign-off does, read 2.44 to
2.89 ns (0.45 ns of skew) on k9's global route, with the region drivers at 1.47 to 1.77 ns.
The tree builder's own tree over the whole die, in run r17, read 1.91 to 3.28 ns at global
route by the flow's report. On run r18's routed database, with extracted parasitics, the
check reads 2.328 to 2.628 ns with 0.300 ns of skew, memory leads of 0.168 to 0.408 ns and
the region drivers at 1.403 to 1.557 ns. The upright limit of 450 um costs a
fourth branch stage of about 0.13 ns, and the pads bring every tree to the slowest one,
whose own tree takes about 0.85 ns. ``bf_clk`` keeps the tree builder's tree from its pin.

Floorplan
---------

The die is a 3:2 rectangle, wider east to west, at 52% utilization, where utilization is
standard-cell area plus macro area over core area. With the macros' 1.391 mm2 and about
0.85 mm2 of placed cells, the core needs (1.391 + 0.85) / 0.52 = 4.31 mm2, which at 3:2 is
about 2,543 x 1,695 um. The plan's first die was 2,610 x 1,740 um.

The first synthesis gave 1.358 mm2 of scan-replaced cells, well above that estimate, so
the floorplan script sizes the core from the scan netlist's own cell area. The clock tree,
repair and hold buffers come later, and run r12 measured their growth: 1,360,903 um2 of
scan netlist cells became 1,415,796 um2 at placement and 1,560,956 um2 after routing, a
growth of 14.7%. The script allows 15%. Run s9's netlist holds 1,361,450 um2 of scan-replaced
cells, so the core is (1.361 x 1.15 + 1.391) / 0.52 = 5.69 mm2. At 3:2, with 5 um margins
snapped to rows and sites, that gives a core of 2,922.24 x 1,939.14 um and a die of
2,932.80 x 1,954.26 um (5,731,454 um2, within the outline goal of 5,800,000 um2). The margin
ring holds only the pins. With 10 um margins, run s8's larger netlist (1,376,322 um2) took the
die to 5,805,282 um2, and run r12's earlier allowance of 20% gave a die of 2,978.40 x
1,984.50 um, 1.9% over the goal.

Revision A's routed design must sit at 52% within half a point, and
``scripts/check_floorplan.py --routed`` fails outside 51.5% to 52.5%. Run r12's routed cell
area on this core gives 52.1%. Placement sits lower by the growth from placement to
routing, which was 2.5 points in run r12 (48.4% placed and 50.9% routed on the old core)
and 2.6 in run r11. The placed-database check in CI therefore accepts 49.0% to 52.5%, and
r12's placement would sit at 49.5% on the new core. Revision B keeps revision A's outline,
so its utilization rises with the cells that its ECO adds. The 52% rule does not apply to
it, because it would leave about 1.4% of cell area for an ECO that may add 3%.

Data flows west to east, and the macros sit in pairs whose pin edges face a shared channel
that holds the logic between them.

.. list-table::
   :header-rows: 1
   :widths: 22 70

   * - region
     - first placement
   * - west strip, 180 um wide
     - ingress, vector buffers, configuration registers and egress, next to their pins
   * - accumulator column, about 705 um wide
     - Four lane stacks, each ``u_ram_re`` (R0, pins down) over a channel of 130 um
       with the lane's multiplier and adders, over ``u_ram_im`` (MX, pins up). The stacks
       stand 12 um apart. A soft placement blockage covers each channel's east mouth, from
       20 um inside the column's edge to 40 um outside it, because the vector, loader and
       result buses turn there and global routing overflowed at the mouths with 100 um
       channels filled with cells.
   * - Jacobi column, about 705 um wide, centered
     - ``u_ram_a`` (R0) over a channel of about 400 um holding the rotator, the angle unit
       and the loader, over ``u_ram_v`` (MX). Sequencer and projector control above and
       below.
   * - east column, about 785 um wide
     - ``u_ram_out1`` (R0) over ``u_ram_out0`` (MX) at mid-height of the east edge, facing a
       channel with ``u_bfport`` and the beamformer pins. ``u_ram_p0`` and ``u_ram_p1`` face
       the weight projection's channel above that pair, and ``u_ram_win`` sits below it.

Ingress, egress, ``clk``, ``rst_n`` and the scan ports of chains 0 to 6 are on the west
edge. The beamformer port, ``bf_clk``, ``bf_rst_n`` and chain 7 are on the east edge.
Signals route on Metal1 to Metal5. The macros block Metal1 to Metal3 and part of Metal4,
so only Metal4 gaps and Metal5 cross them. No two macros abut. Every pair stands at least
12 um apart, because abutted macros broke the DRC deck's Metal2 and NWell spacing (M2.b,
NW.b1) along the shared edge, and two macro types with their Metal4 supply pins at
different places shorted ``VDD`` to ``VSS``.

Power grid
----------

The grid has three levels. Metal1 rails run east to west along every row edge, Metal5
straps run east to west over the rows and over the macros, and TopMetal1 straps run north
to south across the whole die and carry the supply pins. TopMetal2 is left to the chip,
which joins the TopMetal1 straps from above. The settings are under ``# Power grid`` in
``flow/settings.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 16 30 10 14 30

   * - level
     - layer and place
     - width
     - pitch of a net
     - joined to
   * - rails
     - Metal1, on every row edge
     - 0.44 um
     - 7.56 um
     - TopMetal1, by a via stack at every crossing
   * - core straps
     - Metal5, in the middle of a row
     - 2.1 um
     - 415.8 um
     - TopMetal1, by 8 TopVia1 cuts at every crossing
   * - macro straps
     - Metal5, over each macro
     - 2.0 um
     - 30 um
     - the macro's Metal4 pins, and TopMetal1 by 4 cuts
   * - top straps
     - TopMetal1, die edge to die edge
     - 4.0 um
     - 75.6 um
     - the supply pins

The macro straps cross each macro's Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins, and
``VDDARRAY!`` joins ``VDD``. Static IR drop must stay within 3% of the 1.2 V supply on each
rail, which is 36 mV. That is the block's share of the chip's budget.

The block draws 142.75 mW at the typical corner in the workload of run r11's sign-off, so
119 mA flows in each rail, 39 mA of it into the macros. The resistances are those of the
kit's technology LEF:

.. list-table::
   :header-rows: 1
   :widths: 30 30

   * - layer
     - resistance
   * - Metal1
     - 0.135 ohm/sq
   * - Metal5
     - 0.103 ohm/sq
   * - TopMetal1
     - 0.021 ohm/sq
   * - Via1 to Via4
     - 20 ohm a cut
   * - TopVia1
     - 4 ohm a cut

The budget is split as follows:

.. list-table::
   :header-rows: 1
   :widths: 46 16 38

   * - part of the path
     - allowed
     - figure
   * - rails and their via stacks, every TopMetal1 strap fed
     - 6 mV (0.5%)
     - 1.64 mV on ``VDD``, 1.67 mV on ``VSS``, run r11's sign-off
   * - core straps, one TopMetal1 strap without feed
     - 9 mV (0.75%)
     - 6.1 mV, derived below
   * - TopMetal1 between the chip's feed points
     - 12 mV (1%)
     - holds with feed points up to 1.9 mm apart on each strap
   * - margin for activity above the workload's
     - 9 mV (0.75%)
     -

The rails stack straight up to TopMetal1, and Metal5 runs parallel to them, so the core
straps carry no current while every TopMetal1 strap is fed. Where the chip leaves a
TopMetal1 strap without feed, the core straps and the rails carry the current of its band
side by side to the neighbouring straps. Size the core straps for that case as if they
carried it alone. A TopMetal1 strap without feed collects the current I of its band,
L = 75.6 um wide and one Metal5 pitch P tall. I enters a core strap through one TopVia1
array (8 cuts, 0.5 ohm), half of it runs L to each neighbouring TopMetal1 strap through
R = 0.103 x L / W, and it leaves there through another array. Along the TopMetal1 strap
(5.25 mohm/um) the current runs at most P / 2 to the crossing:

.. code-block:: text

   dV = I x 0.5 + (I / 2) x (R + 0.5) + I x 5.25e-3 x P / 8

The worst band of run r11's instance power at P = 415.8 um lies beside the ``VDD`` strap at
x = 985.08 um and draws I = 2.12 mA (2.09 mA on ``VSS``). With W = 2.1 um, R is 3.71 ohm
and dV = 1.06 + 4.45 + 0.58 = 6.1 mV. I grows with P, so the 9 mV allowed bounds P at about
590 um. At 2.0 um the array has only 4 cuts, and dV rises to 7.9 mV. The strap and its
arrays carry I well within the LEF's current density limits (4.2 mA for the strap and
11.2 mA for an array). The same band density (I / (L x P) = 67 mA/mm2) gives the TopMetal1
row of the budget. A fed strap carries its band's current to the chip's feed points, which
costs 67 mA/mm2 x L x 5.25e-3 x D^2 / 8 for feed points D apart, so 12 mV holds up to
D = 1.9 mm.

In the grid the rails carry most of that current, because a band 415.8 um tall holds 55
``VDD`` rails beside its one core strap. Run g2 measured the drop on one placed database
with and without the core straps (runs/g1_power_grid.rst). With every TopMetal1 strap fed,
no instance pin's voltage moved by 1 uV. With the ``VDD`` strap at x = 985.08 um left
without feed, the worst drop within 37.8 um of it rose from 0.307 mV to 0.414 mV without the
core straps and to 0.407 mV with them.

The bound leaves room for a wider pitch, and every strap costs Metal5 tracks, which carry
long routes over the macros and will carry the clock trunk and spine. A 2.1 um strap with
its 0.24 um spacing takes 6 or 7 of the 0.42 um tracks, so a pair takes 13 of the 990
tracks in one pitch (1.3%). In run g1 the straps took 1.4% of Metal5's global-route
resources and left no overflow. The pitch of 415.8 um (110 rows) is near the 415.9 um pitch
of the accumulator's lane stacks, so three of the five pairs run in the 12 um gaps between
lane stacks, and it keeps every pair out of the east strip (see below). Three ``VSS``
straps (y = 988.47, 1,404.27 and 1,820.07 um) come within a lane macro's halo and are cut
over the accumulator column, where the macro straps join the TopMetal1 straps instead.

``flow/pdn.tcl`` stops unless ``check_supply`` (``flow/check_supply.tcl``) passes. It
requires every supply pin on a net of its kind, block pins on both nets, a clean
``check_power_grid``, and a TopVia1 array at every crossing of a Metal5 strap and a
TopMetal1 strap of the same net. ``check_power_grid`` alone passes a strap that a single
via joins. Placement and the final stage run the same check.

The east macros (``u_ram_win`` to ``u_ram_p0``) leave a 20 um strip along the east core
edge whose rails cross no ``VSS`` TopMetal1 strap. The grid generator repairs it with
TopMetal1 straps of its own at x = 2,961.48 um, and a Metal5 pair inside y = 649.9 to 941.4,
1,039.3 to 1,331.2 or 1,466.0 to 1,610.9 um blocks that repair and stops it with PDN-0179.
The offset of 145.53 um keeps every pair out of these ranges. If you move the east macros,
take the new ranges from the PDN-0178 warnings before you change the pitch or offset.

Routed ECO
----------

The routed database is repaired in two stages before fill, each on the extraction of the
database before it, and each routes the nets that it changed again inside new guides while
every other net keeps the guides that its wires followed.

The timing ECO (``flow/eco.tcl``) works on the routed database's extraction:

1. It strengthens the driver of every net within 30% of the 1.2 ns transition limit, by a
   stronger variant of the cell or a buffer beside it.
2. It puts a buffer at the pin edge of each memory output whose loads lie more than 40 um
   from the pin, because the timing plan puts the first cell on a ``DOUT`` at the pin edge
   and placement left lane 2's capture registers up to 310 um along the channel.
3. It puts a buffer beside the pin of each port that meets logic directly, inside the core.
   The port paths have at least 1.4 ns of setup slack, and a buffer costs about 0.15 ns.
4. It repairs transitions and loads with 20% margins, with the antenna diodes taken off
   their nets and ``test_mode`` freed from its constant. Sign-off does not count diodes as
   fanout, but the repair does, and split nets that only their diodes put over the fanout
   of 8 with weak buffers whose wires ran on to the far diodes. ``test_mode`` is constant in
   both modes, and the repair leaves a constant net however slow it is, though its 42 loads
   span the die. Each diode goes back on the net of the nearest load that it had.
5. It repairs setup with 0.05 ns and hold with 0.05 ns in hand, and routes the changed
   nets with three rounds of antenna repair.

The design-rule ECO (``flow/eco_rules.tcl``) reads the timing ECO's extraction, in which its
own routing and its antenna diodes have lengthened or loaded some nets again. It strengthens
the drivers within 30% of the limit, repairs hold, and routes the changed nets with antenna
repair at a 30% margin for up to five rounds. Revision B runs the same stage after its own
ECO, with its 0.8 ns limit, a 15% margin and its 60 ps of hold uncertainty.

The same stage applies its margin to two kinds of pin that the strengthening does not reach
(``flow/eco_limits.tcl``). A memory's input pins have their own limit of 0.5952 ns at the
slow corner, read from the memory's Liberty view, and a driver whose memory pin lies within
the margin of that limit gets a stronger variant or a buffer beside it. An output port within
the margin of the design limit gets repeaters at most 400 um apart on the straight line from
its driver to its pin, because on a wire that long the wire's own resistance and capacitance
set the slew: revision B's ``scan_out[4]`` read 0.732 ns on its extraction of run r20 with a
drive-4 buffer 1,175 um from the pin. The stage routes every net again inside its guides,
and an unchanged net can come out slower: run r20's ``B_DIN[10]`` of lane 2's ``u_ram_re``
went from 0.531 ns on the extraction before the stage to 0.698 ns after it.

Under revision B's 0.8 ns limit a net longer than about 400 um is wire-limited whatever
drives it. Revision B's design-rule ECO therefore gives each load more than 400 um from its
driver in a straight line, on a net whose slew lies within 30% of the limit, a chain of
drive-8 repeaters at most 400 um apart on that line, and moves the net's antenna diodes to
the net of their nearest load. The margin is 30% because an unchanged long net came out 32%
slower after the stage's routing in run r22. Each repeater goes to the free place nearest its
point, outside every hard placement blockage, which are the memories with their 6 um halos:
run r23 set points inside a memory at the memory's edge, inside its halo, and legalization
moved those repeaters up to 151 um.

A net is judged long by the route that its wire is expected to take. Metal2 and most of
Metal4, the vertical layers below Metal5, are blocked over the memories, so a vertical run
that would cross a memory column goes round the column's nearer end, and horizontal runs
pass over the memories on Metal5. A net from a lane's channel to the channel above its
stacked pair of memories is about 300 um in a straight line and about 800 um round the
pair's end. Such a segment is set by its driver's strength: a drive-4 buffer gives 0.69 ns
into 0.43 pF at the slow corner and a drive-8 buffer 0.42 ns. The driver of each long net
therefore gets a variant at least twice as strong, and at least drive 8 where a load lies
more than 400 um away along the expected route; nets from 200 um on are strengthened in the
same way, without repeaters. Run r23 had a drive-1 gate 234 um from its one load at 0.607
ns on the extraction before the stage and 0.833 ns after it.

The repeaters stay on the straight line, and are not put on the expected route. The preview
of run r24 placed them on the route, which put 92 of them in the 179 um strip west of the
lane column; the lanes' own nets need that strip's vertical tracks, the router sent nets such
as ``u_accum/u_lane0/net28146``, 303 um long in the strip, round the column's east end
(0.343 pF against 0.080 pF), and 55 pins ended over the limit.

Revision B then runs a last transition repair (``flow/eco_fix.tcl``) on the design-rule
ECO's routed database. The design-rule ECO removes every wire and routes every net again
inside its guides, and a net that it did not change can come out slower than the extraction
that it read: run r22 left six pins over 0.8 ns on one unchanged net and run r26 four pins
on two. The last repair reads the extraction of the design-rule ECO's database, strengthens
the drivers of the nets within 5% of the limit, and routes only the changed nets among the
kept wires of every other net, so nothing else moves. In run r26 it changed four nets and
routed 11 again, and the final extraction had no pin over 0.8 ns.

Every repair estimates the nets that it changes from placement, and the estimate reads
shorter than the router's wire on a detoured net. Each stage therefore starts from the
extraction of the database before it, and the margins cover the rest.

Test
----

Full scan uses eight chains. Chains 0 to 6 hold the ``clk`` domain and chain 7 the
``bf_clk`` domain, so no chain crosses clocks and no lockup latch is needed. The chains are
stitched by placement, and none ends on the first stage of a synchronizer. The scan ports
are declared in the RTL and tied off until insertion. Clock gates take ``scan_en`` on
their test enable, and ``test_mode`` selects the reset ports over the synchronized resets.

RTL freeze
----------

The RTL is frozen at commit b1c4037, the last change that the routed runs called for (the
accumulator lanes register their operand selects and the ingress its length check a cycle
early). From then on an RTL change needs a reason from a report, a review or a failing test,
and gets a row in the design review table. Revision B changes no RTL.

Revision B
----------

Revision B adds aging margin and makes no functional change. It is a script,
``flow/revb.tcl``, on revision A's routed database, run by ``make revb`` into
``build/revb``. With ``REVISION`` set to ``B`` it reads the same constraints as revision A
with 60 ps of hold uncertainty and a 0.8 ns maximum transition, repairs transitions, then
hold, then any setup that the repairs cost, and routes the changed nets again. The
design-rule ECO of the routed ECO section follows on the extraction of that database, and
``flow/finish.tcl`` fills it. The clock tree's cells are marked dont-touch, and legalization
runs with every untouched cell locked, so only new and resized cells move.

The RTL, the macros, the clock tree and the existing placement are frozen. Added cells
must stay under 3% of the cell area and moved instances under 2% of the instances, which
``scripts/check_revb.py`` measures. Revision B has its own sign-off configuration,
``signoff/rfi_engine_revb.toml``, with a ``[frozen]`` table against revision A's final
database. Run on revision A's database (``-D layout=build/flow``), it gives revision B's
figures before the ECO.

Changes to the plan
-------------------

Four rules differ from the first plan. The interface and unit documents state them, and
the reference model and the testbench follow them.

.. list-table::
   :header-rows: 1
   :widths: 24 24 46

   * - rule now
     - first plan
     - reason
   * - Projected weights are stored at a quarter of the input weight scale.
     - No scale was given.
     - An element of P w can reach 3.54 times full scale for input weights at full scale in
       I and Q (the projection document derives the bound). At a quarter of the scale every
       result fits 16 bits.
   * - Every integration end comes from one shared frame counter.
     - Each channel's end came from its own snapshot count.
     - Each channel's starts are c L/4 + k L frames into the epoch, so the stagger is exact
       and a length change can restart all four channels at one frame.
   * - The written flags are kept per channel and beam, 16 in all.
     - One flag per channel.
     - A channel with one beam written and three not must publish the three as zero and
       not from random memory.
   * - The first integration of channel c starts c quarters late, at full length.
     - The first integration of channel c was (c + 1) quarters long.
     - Every update then integrates exactly L snapshots, the first ones included, so the
       first update of each channel is comparable with the later ones. The vectors before
       a channel's first start are discarded.

Verification
------------

``model/rfi_model.py`` is the whole-slice reference model. It runs the stream model's
integration, the Jacobi model, and the projection model's selection, projector and weight
projection, and gives the expected beamformer read data of each channel and update and the
expected status messages. It also checks each case in floating point against an exact
eigendecomposition and projector. For every written beam and every interferer, the
response of both the model's weights and the exact projection toward the interferer must
be at least 35 dB below the beam's own peak gain.
``model/gen_cases.py`` writes the cases in ``tests/cases/`` that the top-level testbench
reads, in the format of the interface document. Run ``python3 model/gen_cases.py`` from
the repository root to regenerate them. The ``workload`` case spreads every interferer
evenly over the 16 elements. In the ``element`` case one element of each channel also
picks up a local interferer that no other element sees, so that its diagonal sum holds the
leading one of the magnitude OR in one accumulator lane alone, at bit 23 against bit 21 or
lower in the other three lanes. The hot element of each channel and table lies in a
different lane, each lane twice, and the generator fails a case in which the leading one
is shared. The bench run ``element`` compares both updates of every channel with the
model's read data and status words, so there the block shift, the starting value of the
status word's block exponent, depends on each lane's part of ``bank_mag_or``.

Mutants
~~~~~~~

Sign-off's mutant check plants one fault at a time in the RTL and runs every bench run of
``design.json`` on it. Five mutants of the Jacobi engine survive every run, 27 and 30 of those
drawn over all modules and 92, 99 and 104 of those in control logic (run r11 and the
measurements of runs/mutants.rst). None of them changes a port in any cycle, so no bench run can
catch them, and they stay listed as survivors. Sign-off replaces a mutant only when its proof
finishes within a time limit, and each of these needs an invariant that holds over a whole
update or over the angle unit's schedule. For mutant 104 the analysis that lets sign-off set a
mutant aside by rule sometimes finishes just inside its time limit, and sign-off then draws
another mutant in its place.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - mutant
     - change
     - why no port changes
   * - 27
     - ``round_pair`` in ``jacobi_ctrl``: bit 3 of ``up - 15`` stuck at 0
     - ``up`` is the round plus k, at most 15 + 7 = 22, so ``up - 15`` is at most 7 and its
       bit 3 is always 0. The function returns the same pairs.
   * - 30
     - ``ring_left_q`` of a ring slot set instead of cleared when the slot's last right
       product issues
     - A right product of a reused ring slot never waits for its left results.
   * - 92
     - ``ring_left_p`` and ``ring_left_q`` never cleared within a step
     - A right product of a reused ring slot never waits for its left results.
   * - 99
     - rotation unit 0 of ``u_angle``: a micro-rotation of ``rotate_z`` takes precedence over
       the load of its start angle
     - A load never meets a micro-rotation.
   * - 104
     - ``ahead_round`` set to 0 in every idle cycle instead of when an update starts
     - ``ahead_round`` is 0 in every idle cycle already.

The ring flags (mutants 30 and 92) mark the two left results of a block as present in its ring
slot, block mod 3, and a right product issues only when both flags of its slot are set. The
flags are cleared at the start of every step. Both mutants leave a flag set for block n + 3
before that block's own left result has arrived, which changes the issue only in a cycle where
the unmutated sequencer would wait on that flag. It never does. Issues leave in one fixed order.
For a block n from 3 to 33, the last left product is the third issue of group n and the first
right product is the second issue of group n + 2, 7 issues later. For blocks 34 and 35 the
distance is 6 and 4 issues. At ``ROT_MULTS`` = 6 the rotator takes at most one pair in 2 cycles
and returns its result 7 cycles after the issue, and the flag is set at the end of that cycle.
Four issues take at least 8 cycles, so the left result is in the ring by the first cycle in
which its right product could issue. The order and pace of a step depend on no data and no
input, because the operand fetch, the pivot reads and the angle unit all run on fixed schedules.
The accumulator's pace moves only the load, which ends before the first step starts. Note that
the RTL's ``a_ring`` assertion fires on both mutants, but sign-off reads the RTL without its
assertions.

Rotation unit 0 (mutant 99) loads its start angle when the vectoring datapath hands over a pair
and again when its first turn ends. The mutant matters only if a micro-rotation runs in a load
cycle, which needs ``rotate_active``. A handoff comes at most once in 35 cycles (load, 16
micro-rotations, 2 gain cycles and 16 more), and unit 0 has stopped turning 34 cycles after a
handoff (16 micro-rotations, the end of the first turn, 17 more). The second load comes in the
cycle after the first turn ends, when ``rotate_active`` has already fallen. The RTL states this
as its ``a_rotate_free`` assertion, which ``make bench-assert`` runs.

The sequencer sets ``ahead_round`` (mutant 104) to the next step's round at the start of every
step, and reset sets it to 0. An update is 75 = 5 x 15 steps, so its last step runs round 14 and
sets ``ahead_round`` to 0 before the engine goes idle. In every idle cycle the register
therefore holds 0, and the mutant writes the value that it already holds.

Two tests in ``tests/unit/jacobi/`` back this reasoning. The unit testbench fails an update in
which a right product of block 3 or later waits on its ring flags, ``ahead_round`` is not 0 in
an idle cycle, or a rotation datapath loads while it turns. It runs these checks on every case
at every ``ROT_MULTS``, and ``run.py`` forces each condition once to show that its check fires.
At ``ROT_MULTS`` = 8 the right products of blocks 0 to 2 wait on their flags twice in every
step, and no right product of a later block waits at any width. ``survivors.py`` plants the five
mutants in a copy of the RTL and runs two cases on each, which must give the same A, V,
exponent and cycle counts as the unmutated unit. A control mutant (bit 0 of ``up - 15`` stuck
at 0) must change them, and with assertions built in, mutants 30 and 92 must fire ``a_ring``.
