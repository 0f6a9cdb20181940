Probe f1: the kit's metal fill on run r24's revision A database
===============================================================

Probe f1 adds the kit's own fill to revision A's final GDS of run r24 and judges it with the
kit's density rules. Sign-off had not run them so far (``[decks]`` sets no ``density``). The
build folder held copies of run r24's ``final.odb``, ``final.gds``, ``final.def``,
``final.v`` and ``synth.v``, which are the databases that runs r24 and r27 signed off.

The fill is ``flow/fill.py`` at commit 7c7e28a, run as ``FLOW_BUILD=build/flow THREADS=3
klayout -zz -r flow/fill.py``. It reads ``final.gds`` and writes ``final_fill.gds`` with the
fill cells placed in the top cell. It runs the kit's Metal and TopMetal fill macros from the
kit's own folder. Because the block has no seal ring, the script draws a temporary one 1.5
um inside the outline in a scratch copy. It also marks no-fill areas there, so that no fill
is placed over the memories (``NoMetFiller``), no Metal1 fill is placed inside the row cells
(``Metal1_nofill``) and TopMetal2 gets no fill at all (``TopMetal2_nofill``). The Metal macro's fill spacing is set to the
kit's minimum of 0.42 um (MFil.b), down from its defaults of 1.5 um (Metal1 and Metal2)
and 2.0 um (Metal3 to Metal5). The spacing to drawn metal stays at the macro's 0.42 um. No
Activ or GatPoly fill is placed. The fill cells are renamed ``rfi_engine_*`` so that they
cannot clash with a chip's own.

Fill run
--------

::

   fill: 15 memory outlines, 4.106 mm2 of row cells
   fill: ran .../macros/sg13g2_filler_Metal.lym in 569 s
   fill: ran .../macros/sg13g2_filler_TopMetal.lym in 5 s
   fill: Metal1 33046 shapes, 1.77% of the outline
   fill: Metal2 391916 shapes, 22.25% of the outline
   fill: Metal3 320227 shapes, 20.18% of the outline
   fill: Metal4 506469 shapes, 31.71% of the outline
   fill: Metal5 544815 shapes, 38.77% of the outline
   fill: TopMetal1 20048 shapes, 17.49% of the outline
   fill: TopMetal2 0 shapes, 0.00% of the outline
   fill: wrote build/flow/final_fill.gds, 406 cells

The whole run took 10 min 35 s. The Metal macro ran on one core despite ``threads(3)``, and
the peak memory was 3.8 GB. The GDS grew from 160.0 to 177.0 MB. A first run with the
macro's default spacing gave 0.57, 10.98, 8.44, 12.19 and 16.62% on Metal1 to Metal5 in 331
s, which leaves every one of them below 35%. On a one-cell layout without memories the
script stops with ``fill: found no memory or no row cell`` and exit code 1.

Density
-------

The kit's ``density.drc`` was run alone on the unfilled GDS (``klayout -b``, deep mode,
``threads=4``, 1,115 s). The filled figures are from the same deck inside sign-off's drc
(1,194 s). The outline area is 5,731,453.73 um2.

.. list-table::
   :header-rows: 1

   * - layer
     - rule, global
     - unfilled
     - filled
     - worst 800 um window, unfilled
     - worst window, filled
   * - Activ
     - 35 to 55%
     - 31.25%
     - 31.25%
     - above 25%
     - above 25%
   * - GatPoly
     - at least 15%
     - 19.31%
     - 19.31%
     -
     -
   * - Metal1
     - 35 to 60%
     - 25.63%
     - 27.40%
     - 18.28% (8 below 25%)
     - 19.77% (4 below 25%)
   * - Metal2
     - 35 to 60%
     - 14.99%
     - 37.24%
     - 6.96% (25)
     - 22.67% (5)
   * - Metal3
     - 35 to 60%
     - 19.26%
     - 39.44%
     - 9.34% (20)
     - above 25%
   * - Metal4
     - 35 to 60%
     - 15.30%
     - 47.01%
     - 6.22% (23)
     - above 25%
   * - Metal5
     - 35 to 60%
     - 6.64%
     - 45.41%
     - 4.07% (28)
     - 24.02% (1)
   * - TopMetal1
     - 25 to 70%
     - 10.60%
     - 28.09%
     - not a rule
     - not a rule
   * - TopMetal2
     - 25 to 70%
     - 0.00%
     - 0.00%
     - not a rule
     - not a rule

No window goes over a maximum (AFil.g3, MFil.k at 75%) in either run.

Sign-off
--------

``build/fill.toml`` (not committed) includes ``signoff/rfi_engine.limits.toml`` and
``signoff/rfi_engine_common.toml``, and sets ``files.gds`` to the filled copy and
``[decks] density = true``. The drc run used ``-j 3`` and the lvs run used ``-j 1``, side
by side, so that four threads were in use at most.

::

   FAIL  drc          3 of 9 items passed, 1801 s
         fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
         fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
         fail rule/M1Fil.h: 4 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio ... 25.00'
         fail rule/M2Fil.h: 5 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio ... 25.00'
         fail rule/M5Fil.h: 1 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio ... 25.00'
         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
   PASS  lvs          12 of 12 items passed, 1142 s

In drc, ``gds/wires``, ``gds/cells`` and ``deck`` (590 rules) pass. The main rules found
nothing, including the fill rules M1Fil.c to M5Fil.c, MFil.a2, TM1Fil.c and TM1Fil.a1. All 13
markers come from the density deck. In lvs, opens, shorts, ports and devices all pass, and
821,323 instances are compared, so the fill shorts nothing. The extra rules (MFil.b, MFil.a1
and so on) were not run, as in every sign-off of this block.

What limits each failed rule
----------------------------

- **TM2.c.** TopMetal2 is left to the chip's grid, so the block holds 0% against the 25%
  minimum. The kit's TopMetal fill (5 x 10 um at 3.05 um spacing) outside the memories
  would reach 34.1% (probe below), but the hand-off check and the integration guide
  require that nothing is drawn on TopMetal2.
- **M1.j and M1Fil.h.** The row cells cover 4.106 mm2 (71.6%) and the memories 1.391 mm2
  (24.3%), which leaves 4.1% of the outline for Metal1 fill (+1.77%). Even with Metal1 fill
  over the runs of filler cells (2.533 mm2), the total would be about 32.9% (probe below),
  still under 35%. The low windows are the sparse rows in the south-east and north-middle.
- **AFil.g.** Activ is 31.25% against 35%. Activ fill can go only outside the rows and
  memories (4.1% of the outline). The kit's 3.4 um squares at a 5 um pitch cover at most
  46% of that area, which adds no more than 1.9%. The kit's ActGatP macro placed only 0.42%
  there (probe below), which would give 31.67%.
- **M2Fil.h.** The five windows lie between x = 800 and 2,400 um and y = 400 and 1,600 um,
  over the Jacobi channel. In the window at (1200, 400) um, Metal2 outside the memories is
  11.1% drawn and 8.5% fill. Gaps between the channel's Metal2 routes that are narrower
  than one fill square with its spacing (1 + 2 x 0.42 um) on the macro's fixed 1.42 um grid
  stay empty.
- **M5Fil.h.** In the one window, (2132.8, 800) um, memories cover 56% of the area. They
  hold 13.3% Metal5 inside their outlines and get no fill, while the rest reaches 37.9%.

A throwaway probe on the scratch copy ran three of the kit's macros. It ran the TopMetal
macro with TopMetal2 open, the Metal1 part of the Metal macro with only the filler cells
open inside the rows, and the ActGatP macro outside the rows and memories (1,257 s, Activ
+0.42% and GatPoly +0.26%). Its figures above are scaled to the outline, because the
probe's extent included the temporary seal ring.

Not done
--------

Because drc fails, no ``fill`` stage was added to the Makefile, and sign-off's
configuration is unchanged. Revision B was not filled. The extra rules were not run on
the filled GDS.
