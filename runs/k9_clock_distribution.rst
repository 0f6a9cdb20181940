Runs k1 to k9 and c1: the clk distribution by region (not signed off)
====================================================================

These runs take the ``clk`` distribution of the specification's clocking section through the
tree stage and global route. None of them was routed in detail and signed off, so their
figures are the flow's and ``scripts/check_clocks.tcl``'s at global route.

Cause
-----

The tree builder's own tree spans the die. Its nets that cross a memory column are routed
round the column's end, because the macros block Metal2 and most of Metal4. On run r17's
global route (commit c2d0ecc) the latest register, ``u_accum/u_lane3/product[0][7]``, hangs
on a leaf buffer whose input net ran round ``u_lane3``'s memories:

::

   Fanout      Cap     Slew    Delay     Time   Description
        6    0.460    0.051    0.139    5.852 v clkbuf_6_0__f_clk_regs/X (sg13g2_buf_16)
                      1.312    0.692    6.544 v clkbuf_leaf_341_clk_regs/A (sg13g2_buf_16)
        8    0.044    0.088    0.422    6.966 v clkbuf_leaf_341_clk_regs/X (sg13g2_buf_16)

On run r14's global route the same kind of net, ``clknet_6_1__leaf_clk_regs``, had its
driver in the channel above ``u_lane3/u_ram_im`` and its loads below it. Its guides went
500 um west along the memory's top, down the west strip and back east, about 850 um, and its
wire delay was 0.210 ns against 0.054 ns in the placement's estimate. Run r17 read 1.907 to
3.284 ns for ``clk`` at global route (1.377 ns of skew), against 1.943 to 2.525 ns after the
tree.

Distribution
------------

``flow/clock_distribution.tcl`` cuts the core into regions from the macros' positions (the
west strip and the gaps in parts of at most 500 um, the bands of the three columns, any
region over 600 registers cut again) and gives each region a driver, a tap for its ungated
registers and a copy of each clock gate whose registers it holds. A buffered trunk runs from
the ``clk`` pin to the core's centre, and branches of four stages run from a spine there
to the drivers, padded until the drivers agree within 0.1 ns at placement. The tree builder
builds only the trees below the taps and gates. The specification's clocking section gives
the stages and their delays.

.. image:: k9_clock_distribution_small.png

*Global routes of run k9's clock nets, drawn by flow/clock_picture.tcl (``make
clock-picture``) from k9's global-route database: trunk, spine and branches by layer
(Metal3 red, Metal4 blue, Metal5 green), their buffers black, the regions' trees pale blue
and the macros grey.*

Trials
------

Trials k1 to k8 were run on the distribution's own branch before it joined the committed
flow (commit e3efad9). Figures at global route, slow corner, from the stage's report:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - ``clk`` latest, skew (ns)
     - setup (ns), failing
   * - k1
     - run r12's placement; strip halves and bands, four equal stages of at most 600 um
     - 2.836, 0.403
     - -0.039, 2
   * - k2
     - k1 with regions cut above 600 registers, gates fed in eights, three stages of 700 um
     - 2.533, 0.393
     - -0.050, 1
   * - k3
     - k2 on the resized core with the Metal5 straps
     - 3.900, 1.753
     - -1.872, 35
   * - k4
     - k3 with upright stages of at most 350 um (five stages)
     - 4.016, 1.717
     - -2.083, 38
   * - k5
     - k4 with strip parts of 500 um and legs spread across the strips
     - stopped by GRT-0232 after repair
     -
   * - k6
     - run s9's netlist, legs spread, upright stages of 450 um
     - 3.194, 0.926
     - -0.717, 2
   * - k7, k8
     - k6 with strip parts of 500 um and a buffer beside the memories' gate
     - 2.715, 0.429
     - -0.591, 12
   * - c1
     - the tree builder's tree over a buffer in each of 20 regions, without trunk or spine
       (r17's placement)
     - 3.028, 0.732 after the tree stage
     - -3.572, 936 before repair; stopped
   * - k9
     - k8's distribution on r17's placement, with repair-buffer chains removed
       (commits e3efad9 and a630761)
     - 2.717, 0.430
     - -0.302, 11
   * - r17
     - the tree builder's tree over the die (commit c2d0ecc), for comparison
     - 3.284, 1.377
     - -0.269, 22

In k3 two upright branch stages of 510 and 616 um took detours of about 2,000 um, and in k4
a stage of 297 um took one of 2,811 um, with nine branch legs in one column of routing cells
in gap 1. Spreading the legs across the strips ended the branch detours, and cutting the
strips into parts ended the long tree nets that took detours in the west strip. In k6 the
feed of ``u_jacobi``'s memories began at the gate's own output and came 0.25 ns late, which
the buffer beside the gate cured in k7. Trial c1 left the tree above the 20 region buffers
to the tree builder: the buffers' own arrivals ran from 1.333 to 2.768 ns at the tree stage,
so the trunk and the padded branches are needed.

Run k9
------

Run k9 took the committed flow at a630761 from r17's placed database through the tree stage
and global route at 4 threads. Its tree stage repeated k8's in every figure of the stage's
clock report (2.196 to 2.510 ns, 0.314 ns of skew, memory lead 0.171 to 0.350 ns).

.. list-table::
   :header-rows: 1

   * - figure, slow corner unless named
     - r17 (tree builder)
     - k9 (distribution)
   * - ``clk`` after the tree: min, max, skew (ns)
     - 1.943, 2.525, 0.581
     - 2.196, 2.510, 0.314
   * - ``clk`` at global route, flow report: min, max, skew (ns)
     - 1.907, 3.284, 1.377
     - 2.287, 2.717, 0.430
   * - memory lead at global route, flow report (ns)
     - -0.141 to 0.746
     - 0.239 to 0.430
   * - hold cells after the tree
     - 1,000 (16,330 um2)
     - 581 (9,487 um2)
   * - global route: setup WNS (ns), failing endpoints
     - -0.269, 22
     - -0.302, 11
   * - global route: hold WNS slow, fast (ns)
     - -0.009, -0.064
     - +0.126, +0.038
   * - standard cells, utilization at global route
     - 107,364, 52.0%
     - 107,029, 52.0%
   * - global route wire (um)
     - 7,249,356
     - 7,203,816

``scripts/check_clocks.tcl`` on k9's global route, with sign-off's wire capacitance scale:

::

   check_clocks: clk registers 10145, insertion 2.436 to 2.890 ns, mean 2.645 ns, skew 0.454 ns
   check_clocks: clk memory pin u_accum/u_lane3/u_ram_im/u_macro/A_CLK, arrival 2.186 ns, lead 0.460 ns, +0.160 ns from the plan FAILED
   check_clocks: clk clock-pin slew at typical, worst 115.1 ps at u_wproj/prod0[76]$_DFF_P_/CLK, 0 pins over 150 ps
   check_clocks: clk 31 region drivers, arrival 1.466 to 1.767 ns
   check_clocks: 4 FAILED

The four failures are ``u_lane3``'s memory clock pins, 0.156 to 0.163 ns ahead of their
planned lead against a tolerance of 0.15 ns. The region drivers spread over 0.30 ns at
global route, against about 0.15 ns, because the pads are sized on the placement's estimate.
``flow/clock_faults.sh`` (``make clock-faults``) moved the first memory's feed to the trunk
on k9's database, and the check failed as it should:

::

   clock_faults: displaced memory feed caught (check_clocks: clk memory pin u_accum/u_lane0/u_ram_im/u_macro/A_CLK, arrival 0.575 ns, lead 2.069 ns, +1.769 ns from the plan FAILED)

The repair step found one chain of repair buffers and removed it:

::

   repair: chain of 26 repair buffers from u_jacobi/u_ctrl/rebuffer37510
   repair: removed 26 buffers in chains

k9's worst paths at global route are an ingress clock-gate enable (-0.302 ns, from
``u_ingress/valid_q`` to ``g_buffer[0].g_element[11]``'s gate), ``u_jacobi/u_ctrl/slot[0]``
(-0.176 ns) and ``u_wproj/result[2][19]`` (-0.172 ns). The enable of
``g_element[11]``'s gate runs from its driver in the west strip (166, 532 um) through a wire
buffer at (983, 703 um), east of the lane column, to the gate in lane 2's channel at (304,
763 um): the router entered the channel from its east mouth. The record of run p3 follows
that congestion.

Not run or not met
------------------

- No run with the distribution has been routed in detail and signed off, so the routed
  insertion, skew, memory lead and clock-pin slew, and sign-off's ``clocks`` check, are
  not known for it.
- The region drivers' spread (0.30 ns at global route) and ``u_lane3``'s memory lead
  (+0.16 ns from the plan) miss their targets.
- Setup misses at global route by 0.302 ns on 11 endpoints.
