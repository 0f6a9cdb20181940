# RFI weight engine slice

`rfi_engine` is one slice of the digital back end of a 16-element L-band phased-array feed.
For each of four 1 MHz channels it accumulates the array's 16x16 covariance over an
integration, eigendecomposes it with complex Jacobi rotations, builds a projector that
removes up to three of the strongest interferers, and applies it to four beam weight
vectors, which the beamformer reads on its own clock. It is built flat in IHP SG13G2 with a
136 MHz core clock, fifteen SRAM macros and about 108,000 placed and routed cells.

![Routed layout, run r18](runs/r18_routed_small.png)

*Routed layout of run r18 (`RECORD=1 make signoff` from a clean checkout of commit 341fcbb):
accumulator lanes west, Jacobi engine in the middle, projector, weight projection and
beamformer port east.*

The design is not signed off. Run r18 rebuilt every stage from a clean checkout of commit
341fcbb to GDS, with revision B's ECO and the hand-off views of both revisions, and ran the
sign-off of both revisions and the own checks (runs/signoff_r18.rst). Its verdicts:

- revision A: `SIGNOFF FAIL rfi_engine (not signed off): 26 passed; failed: slack, clocks; open: electrical`
- revision B: `SIGNOFF FAIL rfi_engine_revb (not signed off): 28 passed; failed: clocks; open: electrical`

Revision A misses setup by 0.132 ns on 5 endpoints at the slow corner, and the transition,
capacitance and port-buffer limits. Revision B meets setup and hold after its ECO and misses
the transition, capacitance and port-buffer limits. Both `clocks` failures are pending rows
that had nothing left to hold, since clock-pin slew now passes, and the rows are gone. Every
other miss stands in signoff/pending with its figure. Revision B's ECO stopped in `make signoff` on a clock gate copy that it held before
strengthening the gate's enable net, and was run again by hand with the fix of commit 35d07f4,
followed by its sign-off. The figures below come from run r18 unless a row names another run.

The `clk` distribution (runs/k9_clock_distribution.rst) meets its targets on the routed
database: 2.328 to 2.628 ns of insertion, 0.300 ns of skew, every memory clock pin within
0.15 ns of its planned lead, and 71 ps of clock-pin slew at the typical corner. Sign-off's
`equiv` and `rtl` checks pass in both revisions.

## Targets and results

Each figure names the run and commit that gave it. Run r18 is the last whole sign-off.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock `clk`, slow corner | 7.352 ns | WNS -0.132 ns on 5 endpoints (missed); revision B +0.098 ns | r18, 341fcbb |
| beamformer clock `bf_clk` | 8.0 ns | met | r18, 341fcbb |
| hold, every corner | 0 ns (40 ps uncertainty, 60 ps in revision B) | +0.039 ns; revision B +0.018 ns | r18, 341fcbb |
| update of one channel | at most 69,632 cycles | 45,308 cycles | bench `workload`, r18 |
| power at the workload | none | 145.09 mW at the typical corner | r18, 341fcbb |
| outline | 3:2, at most 5,800,000 um2 | 2,932.80 x 1,954.26 um, 5,731,454 um2 | r18, 341fcbb |
| utilization | 52% (51.5% to 52.5% routed) | 52.18% routed; 49.5% placed, within 49.0% to 52.5% | r18, 341fcbb |
| macros | 15, apart | 15, at least 12 um apart | r18, 341fcbb |
| `clk` insertion delay, skew | 3.0 ns, 0.6 ns | 2.628 ns, 0.300 ns | r18, 341fcbb, scripts/check_clocks.tcl |
| `bf_clk` insertion delay, skew | 3.0 ns, 0.6 ns | 0.691 ns, 0.026 ns | r18, 341fcbb, scripts/check_clocks.tcl |
| memory clock lead | 0.3 ns, within 0.15 ns | 0.168 to 0.408 ns ahead of the register mean | r18, 341fcbb, scripts/check_clocks.tcl |
| clock-pin slew at typical | 150 ps | 68.7 ps by sign-off, 71.1 ps by the own check | r18, 341fcbb, sign-off `clocks` and scripts/check_clocks.tcl |
| port register skew | 0.5 ns | 0.275 ns | r13, 822baad |
| hold buffers | under 10% of cell area | passes (564 cells after the tree, 0.60% of cell area) | r18, 341fcbb |
| maximum transition | 1.2 ns (0.8 ns in revision B) | 75 pins over 1.2 ns and 6 over their capacitance limit (missed); revision B 127 over 0.8 ns and 13 over capacitance (missed) | r18, 341fcbb |
| port buffers | one at each switching port | 61 ports without; revision B 60 (missed) | r18, 341fcbb |
| static IR drop | 3% per rail | 0.113% (1.35 mV) | r18, 341fcbb |
| routing, LVS, antennas | no violation | 0 router violations, LVS and antennas pass in both revisions | r18, 341fcbb |
| DRC by the kit's decks | clean | no marker from the main rules; extra rules and density not run | r18, 341fcbb |
| revision B change budget | 3% cells added, 2% moved | 0.24% of cell area added (369 cells), 0.24% of cells moved | r18, 341fcbb and 35d07f4 |
| gate simulation | every run from 3 random starts and all ones | 14 of 14 items | r18, 341fcbb |
| equivalence of layout and synthesis | equal | passes in both revisions | r18, 341fcbb |
| RTL against netlist | equal | passes in both revisions | r18, 341fcbb |
| bench mutants caught | every survivor explained | 28 of 30, control 18 of 20 | r18, 341fcbb; runs/mutants.rst |
| coverage | 90% of lines and branches | 99.4% lines, 98.2% branches | r18, 341fcbb |

Run records are in [runs/](runs/runs.rst). The specification starts at
[doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

## Testing

    make ci

This is what `.ci/run` calls. It runs the model's tests, the four-state Icarus check,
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
| `make unit` | the unit benches of the stream, Jacobi and projection units |
| `make place` | the flow through placement, restarting from the stage whose inputs changed |
| `make flow` | the flow through routing, the routed ECO, fill and GDS (about 1.5 hours on 8 threads) |
| `make congestion` | the global route's congestion map, drawn by the GUI off screen |
| `make revb` | revision B's ECO on revision A's final database, into `build/revb` |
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

Sign-off's `rtl` check passes in both revisions of run r18, after the RTL wrote every needless
register copy once and synthesis kept the copies that split a fanout under their own names
(runs/s9_register_copies.rst). The lockstep
check, `make check-lockstep` (scripts/check_lockstep.sh), stays in CI as well. It runs every
bench run on the RTL and the synthesized netlist side by side from the same zero state and
compares each functional output bit at every clock edge after reset, with no delays and
without the scan outputs.

## Open items

- Setup misses by 0.132 ns on 5 endpoints in revision A (run r18), on the weight projection's
  operand-valid fanout through a chain of repair buffers. Revision B's ECO closes it
  (+0.098 ns). A copy of the accumulator's buffer select per element (run s10) gained 1.06 ns
  on the select's own paths at the tree stage, and is not in the committed flow.
- 75 pins miss the 1.2 ns transition limit and 6 memory outputs of lane 2 their capacitance
  limit at the slow corner (127 over 0.8 ns and 13 over capacitance in revision B), and 61
  ports meet logic with no buffer between (60 in revision B). Port buffers alone (runs b4, b5)
  and with the capture flops (runs r15, r16) missed setup at global route.
- The ingress's vector-buffer clock-gate enables were among the worst paths of most runs
  since b3 (doc/design_review.rst, row 20). They pass in run r18.
- Revision B's ECO was run again by hand in run r18 after the fix of commit 35d07f4, so no
  single `make signoff` has yet built both revisions at one commit with this flow.
- DRC ran without the kit's extra rules (as at a release) and without density.
- The cell count is about 2.6 times the plan's 32,000. At 4, 6 and 8 multipliers synthesis
  gives counts that are all far above it, and 6 is kept (runs/synthesis.rst).
