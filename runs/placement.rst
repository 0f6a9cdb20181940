Placement: run p1
=================

Run p1 took commit 4994c17 from a clean checkout through ``make ci-flow``: synthesis at
``ROT_MULTS`` = 6, scan flop replacement, the floorplan script, the power grid, timing-driven
global placement, scan stitching by location, ``repair_design`` and detailed placement. Timing
is at the slow corner (1.08 V, 125 C) with ideal clocks, 5% derates on cells and nets, the
locked uncertainties and placement parasitics.

.. image:: p1_place.png
   :width: 100%

The picture is run p1's placed layout. The accumulator column is on the west side, with
the four lane stacks meeting back to back, the Jacobi column in the middle, and the east
column holding the output buffers around the beamformer channel, the projector pair above
them and the input weight memory below.

.. code-block:: text

   die 2976.96 x 1984.50 um
   standard cells 101335, 1414510 um2
   macros 1391049 um2
   utilization 48.4%
   worst slack -0.020 ns
   total negative slack -0.045 ns
   failing endpoints 3

The three failing endpoints are operand registers of lane 0, fed from the accumulator's
sequencer count:

.. code-block:: text

   -0.020  20  u_accum/seq_count[1]$_DFFE_PN0P_/Q -> u_accum/u_lane0/op_a[2][4]$_DFF_P_/D
   -0.012  20  u_accum/seq_count[1]$_DFFE_PN0P_/Q -> u_accum/u_lane0/op_b[1][5]$_DFF_P_/D
   -0.012  20  u_accum/seq_count[1]$_DFFE_PN0P_/Q -> u_accum/u_lane0/op_a[3][5]$_DFF_P_/D

     4    0.081    1.049    0.865    3.432 ^ u_accum/u_lane0/_7066_/Y (sg13g2_a21oi_1)

Cause. The lane decodes its operand selects from the shared slot count in the same cycle
as it muxes the sample, and the decode drives a weak gate with a 1.05 ns slew before the
placer's buffers. Fix for the next RTL change: register the decoded selects one cycle
ahead, since the slot sequence is known a cycle early. The miss is within the 5% of the
period that placement is allowed.

Not run in p1: the clock tree, hold, the fast corner, routing, DRC, LVS and the shift
mode's timing (only its constraints were checked, with ``check_setup`` clean). The core
grid has no Metal5 straps over the rows yet.
