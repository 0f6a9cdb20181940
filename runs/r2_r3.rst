Runs r2 and r3: operand selects, cut resistance, channel mouths and the memory clock buffers
===========================================================================================

Run r2 took commit b51043e from synthesis: each accumulator lane registers its operand
select indices a cycle early, the ingress registers its length check beside the word, the
flow uses the technology LEF's 20 ohm cut resistance, and global route repairs setup with
0.2 ns in hand. Placement met timing at the slow corner with ideal clocks (WNS +0.120 ns,
from -0.020 ns in run p1). The worst paths now start at ``u_accum/seq_buffer``.

Global routing then failed, with overflow at the east mouth of the accumulator lanes'
channels, where run r1 had overflowed before its layer adjustments::

   [ERROR GRT-0116] Global routing finished with congestion.
   Metal3          962308        341275           35.46%             4 /  0 / 25
   Metal5         1305141        170076           13.03%             8 /  0 / 74
   Total          3573810        829156           23.20%            12 /  2 / 127
   comment: capacity:28 usage:37 overflow:9
   bbox = (820.8000, 756.0000) - (828.0000, 763.2000) on Layer -

Of the 62 overflowing cells of the map, 54 lay at x 720 to 900 um and y 700 to 900 um. The
nets there are the vector bus (``seq_vector``), the loader's read data (``ld_data``), the
lanes' results and their clock leaves. Placement had filled the 100 um channels with cells up
to the column's edge, so the buses that turn east at the mouth met the densest pins. Run r3
(commit dfcbfcd) widened the lane channels to 130 um and put a soft placement blockage over
each mouth, from 20 um inside the column's edge to 40 um outside it.

Run r3 placed with WNS +0.615 ns and routed globally with no overflow::

   Metal2          379731        155329           40.91%             0 /  0 /  0
   Metal3          962142        321554           33.42%             0 /  0 /  0
   Total          3573684        767077           21.46%             0 /  0 /  0

Its first clock tree was far off the plan. The memory clock buffer had been moved from the
tree net's driver to the macro pin, to cure 0.54 ns of clock slew at the macros' pins at the
fast corner in r1, and its long input wire then loaded the register tree::

   cts: clk     slow       10128     1.921     2.956     3.686  1.765        0.568 -0.487..1.151

The columns are registers, earliest, mean and latest arrival, skew, port offset and the
memory pins' lead on the register mean, in ns. Commit edac81c feeds each memory clock pin
through two buffers, one at the tree net's driver and one at the pin. The tree built again on
r3's placement::

   cts: clk     slow       10128     1.921     2.211     2.478  0.556        0.138 0.235..0.385
   cts: bf_clk  slow         139     0.605     0.626     0.647  0.042        0.021 0.186..0.209
   cts: slow        0.464      0.000        0      0.036      0.000        0
   cts: hold cells 952, 15546 um2, 1.01% of cell area

Run r3 was stopped in its second global route, because sign-off's routing check on r1 had
meanwhile found a VDD-to-VSS short on Metal4 at 2252.2, 1187.3 um, where ``u_ram_out1`` abutted
``u_ram_p1``. The two macro types put their Metal4 supply pins at different places along the
shared edge. Run r4 (commit 9fb9cd5) leaves 12 um between macros of different types.

.. list-table::
   :header-rows: 1

   * - figure
     - p1
     - r2
     - r3
   * - placed WNS, slow, ideal clocks (ns)
     - -0.020
     - +0.120
     - +0.615
   * - global route overflow
     - not run
     - 127
     - 0
   * - ``clk`` skew after the tree, slow (ns)
     - not run
     - not reached
     - 1.765, then 0.556
   * - hold cells after the tree
     - not run
     - not reached
     - 1.01% of cell area

Routed ECO trial
----------------

``flow/eco.tcl`` was tried on r1's routed database with sign-off's extraction read into both
corners. Repair in an incremental global route stopped three times (RSZ-0074, GRT-0703 and a
crash in ``grt::GlobalRouter::addDirtyNet``), because the database's guides no longer matched
the nets that antenna repair had changed. With the guides dropped, the repairs ran::

   eco_before: slow       -1.266    -65.345      206     -0.020     -0.032        2
   eco_before: fast        2.326      0.000        0     -0.193     -0.887       14
   eco: 910 slew and 49 capacitance violations
   [INFO RSZ-0034] Found 243 slew violations.
   final |       5 |      50 |        9 |      0 |    27 |    +0.0% |    0.000 |  0.0 |  0.0 |  0 |
   [INFO RSZ-0032] Inserted 26 hold buffers.
   eco: 66 cells added
   eco: 503 nets to route again

The detailed router's repair of those nets had come down to 638 violations after its first
passes when this record was written.
