Runs b4, p3 and k10: detours at the lane channels' mouths, port buffers and routability-driven placement
=====================================================================================================

These runs start from the committed flow at c2d0ecc (run r17's) and were judged at global
route, slow corner unless named. Run b4 reran placement at 3 threads, p3 at 3 threads and
k10 at 4 threads; runs r17 and k9 are given for comparison.

Cause
-----

On every global route since run b3 the worst setup paths include nets that leave the west
strip for a lane channel and take long detours. The router reports no overflow, but goes
round: on run b4's global route a net of 290 um from ``u_ingress/_2150_`` (170, 510 um) to
its loads in lane 2's channel (262, 710 um) had 2,700 um of guides, 1,372 um of them on
Metal5, and its ``sg13g2_nand2_1`` took 2.580 ns:

::

   0.748    6.142 ^ u_ingress/place28627/X (sg13g2_buf_1)
   2.580    8.722 v u_ingress/_2150_/Y (sg13g2_nand2_1)
   1.708   10.430 ^ u_ingress/_2208_/Y (sg13g2_nor2_1)
   0.006   10.437 ^ u_ingress/g_buffer[0].g_element[10].u_gate/u_cell/GATE (sg13g2_slgcp_1)
  -2.039   slack (VIOLATED)

A hold delay cell in lane 3 drove a net of 190 um span over 3,100 um of guides (2.042 ns).
The congestion map of b4's global route (``make congestion``) shows the west strip and the
channels' west mouths at 80 to 100% of their capacity:

.. image:: b4_congestion_small.png

*Routing congestion of run b4's global route, by flow/congestion.tcl.*

The clock-gate enables of the ingress's vector buffer (``g_buffer[*].g_element[*]``) are
among the worst paths of runs b3, r16, k8, k9, r17 and b4. Each enable decodes
``valid_q``, the buffer claim and the element count in the west strip and reaches gates
that stand from the west strip into lane 2's channel (k9: x from 61 to 357 um). A gate's
clock arrives before that of the register that launches its enable (r16: 1.761 against
2.656 ns; k8: 1.820 against 2.578 ns), so the path has less time than one between
registers.

Runs
----

.. list-table::
   :header-rows: 1

   * - figure
     - r17
     - b4
     - p3
     - k9
     - k10
   * - change on c2d0ecc
     - none
     - a buffer at every port (100 buffers, 59 new)
     - routability-driven placement
     - clock distribution, chain removal
     - k9 and routability-driven placement
   * - placement: setup WNS (ns)
     - +0.157
     - +0.157
     - +0.373
     - +0.157
     - +0.373
   * - tree stage: setup, hold slow, hold fast (ns)
     - +0.013, +0.025, -0.001
     - +0.011, +0.028, +0.001
     - -0.082, -0.084, -0.089
     - +0.081, +0.133, +0.039
     - +0.016, +0.073, +0.038
   * - global route before repair: setup WNS (ns), failing
     - -2.764, 898
     - -5.158, 978
     - -2.882, 850
     - -3.297, 851
     - -2.489, 787
   * - global route: setup WNS (ns), failing
     - -0.269, 22
     - -2.039, 9
     - -0.026, 2
     - -0.302, 11
     - -0.001, 1
   * - global route: hold WNS slow, fast (ns)
     - -0.009, -0.064
     - +0.133, -0.295
     - +0.095, -0.078
     - +0.126, +0.038
     - +0.132, +0.035
   * - ``clk`` at global route: min, max, skew (ns)
     - 1.907, 3.284, 1.377
     - 1.923, 3.414, 1.491
     - 1.934, 3.130, 1.197
     - 2.287, 2.717, 0.430
     - 2.271, 2.691, 0.420
   * - nets routed more than 1 mm beyond three times their span
     - 8 (16,686 um over span)
     - 19 (41,556 um)
     - 7 (11,024 um)
     - 3 (6,140 um)
     - 3 (5,498 um)
   * - global route wire (um)
     - 7,249,356
     - 7,287,933
     - 7,249,017
     - 7,203,816
     - 7,179,840
   * - standard cells, utilization at global route
     - 107,364, 52.0%
     - 107,634, 52.1%
     - 107,649, 52.1%
     - 107,029, 52.0%
     - 107,208, 52.1%

The detour count is from a session script on each global-route database: a net's guide
length is the sum of its guides' longer sides, and its span the half-perimeter of its pins.

Run b4 is the second try at class 4 (the port buffers) after runs b3, r15 and r16. On its
own, without the capture flops, it added detours at the west strip (19 against 8) and missed
setup by 2.039 ns at the ingress's gate enables, so it was not adopted. Routability-driven
placement (p3) took r17's global route from -0.269 to -0.026 ns, and with the clock
distribution (k10) to -0.001 ns on one endpoint with no hold miss. It joined the committed
flow in commit 37fcaa0. Run k10 ran with ``flow/place.tcl`` as at 37fcaa0 less the comment
above the placement command, so its stages match the committed flow's content.

k10's three worst paths at global route:

::

   -0.001   u_proj/acc_re[0][30]$_DFFE_PP_
   +0.020   u_jacobi/u_ctrl/slot[1]$_DFF_P_
   +0.033   u_bfport/u_sync_pub/q[4]$_DFF_PN0_

The congestion map of k10's global route (run in a session of its own on k10's database)
shows the same saturated west strip as b4's:

.. image:: k10_congestion_small.png

*Routing congestion of run k10's global route, by flow/congestion.tcl.*

Not run or not met
------------------

- Runs b4 and p3 stopped at global route. Run k10 went on to detailed route and its ECO
  (recorded with run r17).
- The port buffers (class 4) stay out of the committed flow, and the 59 ports without a
  buffer remain.
- The ingress's gate enables are not restructured. They pass in k10 at global route, but
  they have been the worst paths of most runs since b3.
