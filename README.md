# RFI weight engine slice

`rfi_engine` is one slice of the digital back end of a 16-element L-band phased-array feed.
For each of four 1 MHz channels it accumulates the array's 16x16 covariance over an
integration, eigendecomposes it with complex Jacobi rotations, builds a projector that
removes up to three of the strongest interferers, and applies it to four beam weight
vectors, which the beamformer reads on its own clock. It is built flat in IHP SG13G2 with a
136 MHz core clock, fifteen SRAM macros and about 108,000 placed and routed cells.

![Routed layout, run r21](runs/r21_routed_small.png)

*Routed layout of revision A, run r21 (commit 24403b2), which runs r24 and r27 to r30 rebuilt
or kept byte for byte:
accumulator lanes west, Jacobi engine in the middle, projector, weight projection and
beamformer port east.*

## Design at the head of main

Commit 2351279 changes the read port so that a core reset clears its publish state at a
`bf_clk` edge (doc/design_review.rst, row 31; doc/interface.rst, Core reset at the read
port). That design has passed the CI checks, but it has not yet been laid out or signed off.
Release 1.2 below, and every figure in this file, belong to the design before the change.

## Release 1.2

Release 1.2 is the design and flow of commit 2917b48. **Both revisions are signed off.**

Run r30 is one `RECORD=1 make signoff` on a clean checkout of commit f72fa74, whose design,
flow and sign-off configuration are those of 2917b48 (the commits between them change
records, documents and `flow/fill.py`, which no stage reads). Its build folder was run
r29's, which `RECORD=1 make signoff` had filled from an empty folder at commit bb1b67b.
Every stage's inputs were unchanged, so make rebuilt no database, checked both revisions'
views again and signed both revisions off in one invocation, and every own check passed
(runs/signoff_r30.rst):

- revision A: `SIGNOFF PASS rfi_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`
- revision B: `SIGNOFF PASS rfi_engine_revb: 30 passed; not applicable: rebuilt, levels, faults, record`
- the project's own checks in `scripts/signoff.sh`: 14 passed, 0 failed
- revision A with the release bars, run r30 at commit f72fa74 on the database that it had
  just signed off: `SIGNOFF PASS rfi_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults`
- revision B with the release bars, the same: `SIGNOFF PASS rfi_engine_revb: 31 passed; not applicable: rebuilt, levels, faults`

So runs r29 and r30 took both revisions from an empty build folder to their sign-off under
make. Run r29 built every stage of both revisions from synthesis, and its databases, from
the synthesized netlist to each revision's final DEF and Verilog, are byte for byte those
of runs r24 and r26. It signed off revision A and was stopped during revision B's sign-off
(runs/signoff_r29.rst). Run r30 finished both.

Run r27, one `RECORD=1 make signoff` on a clean checkout of commit 6a5c4f9 whose build
folder started with runs r24 and r26's databases, had signed off both revisions before
(runs/signoff_r27.rst).

Release 1.1 (commit fc43f06, run r21, runs/signoff_r21.rst) signed off revision A only, and
release 1.0 (commit fdf0e0d, run r20, runs/signoff_r20.rst) neither revision. The figures
below come from run r30 unless a row names another run.

## Targets and results

Each figure names the run and commit that gave it. Run r30's figures are those of runs r24
(revision A) and r26 (revision B), whose databases runs r27 to r30 hold byte for byte; "flow" marks
the flow's own extraction.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock `clk`, slow corner | 7.352 ns | WNS +0.397 ns; revision B +0.577 ns | r30, f72fa74 |
| beamformer clock `bf_clk` | 8.0 ns | met in both revisions | r30, f72fa74 |
| hold, every corner | 0 ns (40 ps uncertainty, 60 ps in revision B) | +0.035 ns; revision B +0.011 ns | r30, f72fa74 |
| update of one channel | at most 69,632 cycles | 45,308 cycles | bench `workload`, r30 |
| power at the workload | none | 145.39 mW at the typical corner; revision B 146.61 mW | r30, f72fa74 |
| outline | 3:2, at most 5,800,000 um2 | 2,932.80 x 1,954.26 um, 5,731,454 um2 | r30, f72fa74 |
| utilization | 52% (51.5% to 52.5% routed) | 52.31% routed; 49.53% placed, within 49.0% to 52.5%; revision B 52.72% | r30, f72fa74 |
| macros | 15, apart | 15, at least 12 um apart | r30, f72fa74 |
| `clk` insertion delay, skew | 3.0 ns, 0.6 ns | 2.635 ns, 0.310 ns | r30, f72fa74, scripts/check_clocks.tcl |
| `bf_clk` insertion delay, skew | 3.0 ns, 0.6 ns | 0.688 ns, 0.021 ns | r30, f72fa74, scripts/check_clocks.tcl |
| memory clock lead | 0.3 ns, within 0.15 ns | 0.274 to 0.393 ns ahead of the register mean | r30, f72fa74, scripts/check_clocks.tcl |
| clock-pin slew at typical | 150 ps | 67.4 ps by sign-off, 69.7 ps by the own check; revision B 68.4 ps by sign-off | r30, f72fa74 |
| port register skew | 0.5 ns | 0.065 ns; revision B 0.104 ns | r30, f72fa74 |
| hold buffers | under 10% of cell area | 766 cells, 0.79% of cell area | r30, f72fa74 |
| maximum transition | 1.2 ns (0.8 ns in revision B) | every pin within its limit in both revisions, memory inputs within their own 0.5952 ns | r30, f72fa74 |
| capacitance | Liberty's limits | no pin over in either revision | r30, f72fa74 |
| port buffers | one at each switching port | every port buffered in both revisions | r30, f72fa74 |
| static IR drop | 3% per rail | 0.113% (1.35 mV); revision B 0.141% (1.69 mV) | r30, f72fa74 |
| routing, LVS, antennas | no violation | 0 router violations, LVS and antennas pass in both revisions | r30, f72fa74 |
| DRC by the kit's decks | clean | no marker from the main rules; extra rules and density not run | r30, f72fa74 |
| revision B change budget | 3% cells added, 2% moved | 1.12% of cell area added (943 cells), 0.49% of cells moved, 1,136 resized | r30, f72fa74, scripts/check_revb.py |
| gate simulation | every run from 3 random starts and all ones | 14 of 14 items in both revisions | r30, f72fa74 |
| equivalence of layout and synthesis | equal | passes in both revisions | r30, f72fa74 |
| RTL against netlist | equal | passes in both revisions | r30, f72fa74 |
| bench mutants caught | every survivor explained | 28 of 30, control 17 of 20, in both revisions | r30, f72fa74; runs/mutants.rst |
| coverage | 90% of lines and branches | 99.4% lines, 98.2% branches | r30, f72fa74 |

Run records are in [runs/](runs/runs.rst). The specification starts at
[doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

## Testing

    make ci

This is what `.ci/run` calls. It runs the model's tests, the four-state Icarus check, the
read port's core reset bench,
`signoff run signoff/rfi_engine.toml --only lock,design,bench,coverage,mutants`, the flow through
placement with its constraint, macro, supply and floorplan checks, and `signoff run --early`
on the placed database, the lockstep comparison of the RTL with the synthesized netlist, and
the scan shift simulation of the placed netlist. It prints `N passed, N failed` and takes
about 20 minutes.

Other targets:

| target | what it does |
|---|---|
| `make bench` | every bench run with Verilator, as sign-off builds them |
| `make bench-assert` | the same runs built with `--assert`, so that the RTL's assertions run (in CI) |
| `make bench-long` | the 65,532-snapshot run, about a minute, outside the sign-off list |
| `make unit` | the unit benches of the stream, read port, Jacobi and projection units; the read port bench, which asserts `rst_n` at random offsets from `bf_clk` during reads, also runs in CI |
| `make place` | the flow through placement, restarting from the stage whose inputs changed |
| `make flow` | the flow through routing, the routed ECO, the design-rule ECO, fill and GDS (about 2 hours on 8 threads) |
| `make congestion` | the global route's congestion map, drawn by the GUI off screen |
| `make revb` | revision B's ECO, design-rule ECO and last transition repair on revision A's final database, into `build/revb` |
| `make handoff` | for both revisions: GDS, abstract LEF, Liberty and SPEF at three corners, netlist and the SDC of each mode, each read back by the tool that consumes it |
| `make handoff-faults` | each read-back check on a damaged copy of revision A's views |
| `make signoff` | all of the above, then `scripts/signoff.sh`: sign-off of revision A, of revision B's limits on revision A's database, and of revision B, and the own checks |
| `make check-clocks`, `make check-hold`, `make check-scan` | insertion delay, skew, memory clock lead, clock-pin slew and the region drivers' arrivals; hold-buffer area; the scan shift simulation |
| `make clock-faults` | the clock check on a copy of the global route whose first memory clock feed hangs on the trunk, which it must fail (in `make signoff`) |
| `make clock-picture` | the clock distribution's global routes, drawn over the macros (needs ImageMagick's `convert`) |
| `make check-lockstep` | the RTL and the synthesized netlist in lockstep on every bench run (in CI); `bash scripts/check_lockstep.sh faults` plants two netlist faults that it must catch |
| `make check-floorplan` | the floorplan and scan check of the placed design; `scripts/check_floorplan.py --routed` holds a routed database to the outline and to 51.5% to 52.5% (in `make signoff`) |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD,
Yosys (with `read_slang`), Verilator 5, Icarus Verilog, KLayout, the IHP SG13G2 kit under
`$PDK_ROOT`, and Python 3 with NumPy and pytest. Only `SIGNOFF PASS` from `signoff` counts as
signed off. The project's own checks cover what sign-off does not measure: the scan shift
simulation through every chain, the four-state Icarus run, the lockstep comparison of the RTL
with the synthesized netlist, insertion delay, skew and each memory clock pin's lead by domain,
utilization and the outline, hold-buffer area, and revision B's change budget.
`scripts/check_clocks.tcl` also reports clock-pin slew at the typical corner, which sign-off's
`clocks` check judges as well.

Sign-off's `rtl` check passes in both revisions of runs r21, r27 and r30, after the RTL
wrote every needless register copy once and synthesis kept the copies that split a fanout under their own names
(runs/s9_register_copies.rst). The lockstep
check, `make check-lockstep` (scripts/check_lockstep.sh), stays in CI as well. It runs every
bench run on the RTL and the synthesized netlist side by side from the same zero state and
compares each functional output bit at every clock edge after reset, with no delays and
without the scan outputs.

## Open items

- The read port change of commit 2351279 is not yet laid out or signed off in either
  revision.

- Revision B's flow report gives hold -0.010 ns at the fast corner in runs r26, r27 and r29
  where sign-off passes hold with 60 ps (+0.011 ns). The worst such path, a scan shift path
  between two clock regions, reads the same -0.010 ns in the flow's timer with the fast
  corner loaded alone and in shift mode, and +0.023 ns in sign-off's shift mode, so the
  20 ps lie between the two timers (trace t2, runs/signoff_r29.rst). A hold margin of
  about 25 ps in revision B's last repair would close the flow's figure. It was not run.
- The clock distribution's nets have no spacing rule. Revision B's ECO routed a long signal
  net that had run on Metal5 beside a clock branch again on Metal3, and the branch's
  capacitance fell from 0.201 to 0.153 pF, which clocks `u_egress/out_data[14]` 72 ps
  earlier and moved the mean `clk` arrival at the port registers from 2.324 ns (revision
  A) to 2.285 ns (revision B) at the slow corner (trace t1, runs/signoff_r27.rst;
  doc/design_review.rst, row 30). Sign-off's clock checks pass in both revisions.
- The routed ECO repairs setup on the placement estimate only: a setup repair on the
  extraction crashed in OpenROAD's resizer (probe e1, runs/r19_routed_eco.rst).
- The ingress's vector-buffer clock-gate enables were among the worst paths of most runs
  since b3 (doc/design_review.rst, row 20). They pass in runs r18 to r21.
- No single invocation of `make signoff` has gone from an empty build folder to both
  revisions' verdicts. Run r29 built both revisions from an empty folder and signed off
  revision A, and run r30, on r29's build folder at a later commit whose stage inputs were
  unchanged, signed off both (runs/signoff_r30.rst). By run r29's stage times and run r30's sign-off
  times, such an invocation takes about five and a half hours at eight threads.
- The control-logic mutant that holds `queue_pop` at 1 in `jacobi_ctrl.sv` survives in runs
  r24, r29 and r30 and was set aside in runs r26 and r27, so the control figure is 17 or 18
  of 20 from run to run with the same RTL and bench; its analysis sits at the edge of
  sign-off's proof (runs/mutants.rst). The bar is 70%.
- DRC ran without the kit's extra rules (as at a release) and without density, and the block
  carries no fill. Probe f1 added the kit's metal fill to revision A's GDS (`flow/fill.py`,
  outside the build). LVS and the main rules passed with it, and six density rules still
  failed: global Activ 31.25% and Metal1 27.40% against 35%, TopMetal2 0% against 25% (left
  to the chip), and 10 windows on Metal1, Metal2 and Metal5 under 25% (runs/f1_fill.rst,
  doc/integration.rst).
- The cell count is about 2.6 times the plan's 32,000. At 4, 6 and 8 multipliers synthesis
  gives counts that are all far above it, and 6 is kept (runs/synthesis.rst).
