# RFI weight engine slice

`rfi_engine` is one slice of the digital back end of a 16-element L-band phased-array feed.
For each of four 1 MHz channels it accumulates the array's 16x16 covariance over an
integration, eigendecomposes it with complex Jacobi rotations, builds a projector that
removes up to three of the strongest interferers, and applies it to four beam weight
vectors, which the beamformer reads on its own clock. It is built flat in IHP SG13G2 with a
136 MHz core clock, fifteen SRAM macros and about 108,000 placed and routed cells.

![Routed layout, run r21](runs/r21_routed_small.png)

*Routed layout of revision A, run r21 (release 1.1, commit 24403b2): accumulator lanes
west, Jacobi engine in the middle, projector, weight projection and beamformer port east.*

## Release 1.1

Release 1.1 is the design and flow of commit fc43f06, built and taken through sign-off by
run r21 (runs/signoff_r21.rst), one `RECORD=1 make signoff` that built both revisions and
ran all three sign-off runs at that commit. **Revision A is signed off; revision B is not.**
The verdicts of run r21:

- revision A: `SIGNOFF PASS rfi_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`
- revision A with the release bars (`signoff run signoff/rfi_engine.toml --release` on run
  r21's database, from a checkout of commit a54a16a, whose sign-off configuration and
  revision A flow are those of fc43f06): `SIGNOFF PASS rfi_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults`
- revision B: `SIGNOFF OPEN rfi_engine_revb (not signed off): 29 passed; open: electrical; not applicable: rebuilt, levels, faults, record`

Run r21 started on a clean checkout of commit 24403b2, whose build folder held run r20's
databases through the routed ECO (the stages compare their inputs' content, and those were
the same), so make ran from the design-rule ECO on. The checkout was moved to commit fc43f06,
which only removes revision A's electrical row from `signoff/pending`, before its sign-off
runs began.

Revision B misses its 0.8 ns transition limit on one net of run r21 (11 pins, worst 1.048 ns
at sign-off), a buffer that feeds a multiplexer in each of three accumulator lanes up to 775
um away. Commits a54a16a and 788d2ea, after the release, give revision B's long nets
repeaters in the design-rule ECO. Runs r22 and r23 ran revision B's design-rule ECO and later
stages by hand on run r21's databases with that change, and run r23 is the best attempt:
6 pins over 0.8 ns on three nets in the flow's extraction (worst 0.89 ns), where
two repeaters were moved far off their line by legalization (runs/signoff_r21.rst).
Run r23's sign-off reads the same six pins, worst 0.892 ns:
`SIGNOFF OPEN rfi_engine_revb (not signed off): 29 passed; open: electrical; not applicable: rebuilt, levels, faults, record`.

Release 1.0 (commit fdf0e0d, run r20, runs/signoff_r20.rst) was not signed off in either
revision. The figures below come from run r21 unless a row names another run.

## Targets and results

Each figure names the run and commit that gave it. Revision A's figures are from its
sign-off; "flow" marks the flow's own extraction.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock `clk`, slow corner | 7.352 ns | WNS +0.397 ns; revision B +0.404 ns | r21, 24403b2 |
| beamformer clock `bf_clk` | 8.0 ns | met | r21, 24403b2 |
| hold, every corner | 0 ns (40 ps uncertainty, 60 ps in revision B) | +0.035 ns; revision B +0.012 ns | r21, 24403b2 |
| update of one channel | at most 69,632 cycles | 45,308 cycles | bench `workload`, r21 |
| power at the workload | none | 145.39 mW at the typical corner | r21, 24403b2 |
| outline | 3:2, at most 5,800,000 um2 | 2,932.80 x 1,954.26 um, 5,731,454 um2 | r21, 24403b2 |
| utilization | 52% (51.5% to 52.5% routed) | 52.31% routed; 49.53% placed, within 49.0% to 52.5% | r21, 24403b2 |
| macros | 15, apart | 15, at least 12 um apart | r21, 24403b2 |
| `clk` insertion delay, skew | 3.0 ns, 0.6 ns | 2.635 ns, 0.310 ns | r21, 24403b2, scripts/check_clocks.tcl |
| `bf_clk` insertion delay, skew | 3.0 ns, 0.6 ns | 0.688 ns, 0.021 ns | r21, 24403b2, scripts/check_clocks.tcl |
| memory clock lead | 0.3 ns, within 0.15 ns | 0.274 to 0.393 ns ahead of the register mean | r21, 24403b2, scripts/check_clocks.tcl |
| clock-pin slew at typical | 150 ps | 67.4 ps by sign-off, 69.7 ps by the own check | r21, 24403b2, sign-off `clocks` and scripts/check_clocks.tcl |
| port register skew | 0.5 ns | 0.065 ns | r21, 24403b2 |
| hold buffers | under 10% of cell area | 766 cells, 0.79% of cell area | r21, 24403b2 |
| maximum transition | 1.2 ns (0.8 ns in revision B) | every pin within its limit, memory inputs within their own 0.5952 ns; revision B 11 pins over 0.8 ns on one net (missed), 6 pins over 0.8 ns in run r23, worst 0.892 ns (missed) | r21, 24403b2; r23, 788d2ea |
| capacitance | Liberty's limits | no pin over in either revision | r21, 24403b2 |
| port buffers | one at each switching port | every port buffered in both revisions | r21, 24403b2 |
| static IR drop | 3% per rail | 0.113% (1.35 mV) | r21, 24403b2 |
| routing, LVS, antennas | no violation | 0 router violations, LVS and antennas pass in both revisions | r21, 24403b2 |
| DRC by the kit's decks | clean | no marker from the main rules; extra rules and density not run | r21, 24403b2 |
| revision B change budget | 3% cells added, 2% moved | 0.23% of cell area added (340 cells), 0.24% of cells moved; run r23 0.68% (835 cells), 0.24% | r21, 24403b2; r23, 788d2ea |
| gate simulation | every run from 3 random starts and all ones | 14 of 14 items | r21, 24403b2 |
| equivalence of layout and synthesis | equal | passes in both revisions | r21, 24403b2 |
| RTL against netlist | equal | passes in both revisions | r21, 24403b2 |
| bench mutants caught | every survivor explained | 28 of 30, control 18 of 20 | r21, 24403b2; runs/mutants.rst |
| coverage | 90% of lines and branches | 99.4% lines, 98.2% branches | r21, 24403b2 |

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
| `make flow` | the flow through routing, the routed ECO, the design-rule ECO, fill and GDS (about 2 hours on 8 threads) |
| `make congestion` | the global route's congestion map, drawn by the GUI off screen |
| `make revb` | revision B's ECO and design-rule ECO on revision A's final database, into `build/revb` |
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

Sign-off's `rtl` check passes in both revisions of run r21, after the RTL wrote every needless
register copy once and synthesis kept the copies that split a fanout under their own names
(runs/s9_register_copies.rst). The lockstep
check, `make check-lockstep` (scripts/check_lockstep.sh), stays in CI as well. It runs every
bench run on the RTL and the synthesized netlist side by side from the same zero state and
compares each functional output bit at every clock edge after reset, with no delays and
without the scan outputs.

## Open items

- Revision B misses its 0.8 ns transition limit (`signoff/pending`). Run r21 had 11 pins
  over it at sign-off, all on one net (worst 1.048 ns): a buffer that the design-rule ECO put
  beside the driver of `u_accum/net34369`, which feeds one multiplexer in each of three
  accumulator lanes 378 to 775 um away, a wire-limited net that a stronger driver does not
  cure. Repeaters on long nets from 15% below the limit (run r22) left another unchanged net
  at 0.860 ns in the flow's extraction, because the design-rule ECO routes every net again
  inside its guides and that net came out 32% slower; from 30% below the limit (run r23)
  6 pins on three nets stay over 0.8 ns in the flow's extraction (worst 0.89 ns), two of them
  behind repeaters that legalization moved up to 151 um off their line, out of a hard
  placement blockage between two stacked memories.
  Attempts: revision B's ECO (run r18), with the design-rule ECO (r20), with the memory-pin
  and port repair (r21), with repeaters on long nets (r22, r23). The next steps are a keep-out
  aware place for each repeater, a stronger driver for a chain's first segment, and a second
  design-rule pass on the first one's extraction.
- Revision B's flow report gives hold -0.016 ns at the fast corner in run r21 where
  sign-off passes hold with 60 ps; on run r20's worst such path the flow is 33 ps more
  pessimistic than sign-off, not from its several corners (runs/signoff_r21.rst).
- The routed ECO repairs setup on the placement estimate only: a setup repair on the
  extraction crashed in OpenROAD's resizer (probe e1, runs/r19_routed_eco.rst).
- The ingress's vector-buffer clock-gate enables were among the worst paths of most runs
  since b3 (doc/design_review.rst, row 20). They pass in runs r18 to r21.
- Run r21 started from run r20's databases through the routed ECO, which runs r18 and r19
  built from the same stage inputs; no run has built both revisions from an empty build
  folder with this flow.
- DRC ran without the kit's extra rules (as at a release) and without density.
- The cell count is about 2.6 times the plan's 32,000. At 4, 6 and 8 multipliers synthesis
  gives counts that are all far above it, and 6 is kept (runs/synthesis.rst).
