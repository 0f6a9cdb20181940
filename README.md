# RFI weight engine slice

`rfi_engine` is one slice of the digital back end of a 16-element L-band phased-array feed.
For each of four 1 MHz channels it accumulates the array's 16x16 covariance over an
integration, eigendecomposes it with complex Jacobi rotations, builds a projector that
removes up to three of the strongest interferers, and applies it to four beam weight
vectors, which the beamformer reads on its own clock. It is built flat in IHP SG13G2 with a
136 MHz core clock, fifteen SRAM macros and about 100,000 placed cells.

![Routed layout, run r1](runs/r1_routed_small.png)

*Routed layout of run r1 (commit 42718a0): accumulator lanes west, Jacobi engine in the
middle, projector, weight projection and beamformer port east.*

The design is not signed off. It is routed to GDS with no router violation, but the core
clock misses its insertion-delay and skew targets, and the whole sign-off run has not been
made yet.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock `clk`, slow corner | 7.352 ns | WNS -1.104 ns routed (sign-off extraction), -0.020 ns placed | r1, p1 |
| beamformer clock `bf_clk` | 8.0 ns | no failing path (placed, ideal clocks) | p1 |
| update of one channel | at most 69,632 cycles | 45,308 cycles | bench `workload` |
| standard cells | about 32,000 planned, 64,000 locked | 82,743 logic cells, 500 buffers, 11,327 ties | s1 |
| outline | 3:2 | 2,976.96 x 1,984.50 um | p1 |
| utilization | 52% | 48.4% before the tree and repair | p1 |
| macros | 15 | 15, 1,391,049 um2 | p1 |
| `clk` insertion delay, skew | 3.0 ns, 0.6 ns | 3.52 ns, 1.04 ns (missed; 2.72 ns and 0.47 ns after the tree) | r1 |
| `bf_clk` insertion delay, skew | 3.0 ns, 0.6 ns | 0.88 ns, 0.18 ns | r1 |
| hold, fast corner | 0 ns | -0.100 ns routed (sign-off extraction) | r1 |
| clock-pin slew at typical | 150 ps | 375 ps on 7 of 10,232 pins | r1 |
| hold buffers | under 10% of cell area | 2.43% | r1 |
| maximum transition | 1.2 ns (0.8 ns in revision B) | not judged yet | |
| static IR drop | 3% per rail | not run yet | |
| routing | no violation | 0 router, 0 antenna violations, 0 overflow | r1 |
| DRC, LVS by the kit's decks | clean | not run yet | |
| revision B change budget | 3% cells added, 2% moved | not started | |
| gate simulation, synthesized netlist | every run from 3 random starts and all ones | all 7 runs pass | s1 |
| synthesized size | 1.5 x 64,000 locked | 82,743 (sign-off `size` passes) | s1 |
| bench mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | sign-off |

Run records are in [runs/](runs/runs.rst). The specification starts at
[doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

## Testing

    make ci

This is what `.ci/run` calls. It runs the model's tests, the four-state Icarus check,
`signoff run signoff/rfi_engine.toml --only lock,design,bench,coverage,mutants`, the flow through
placement with its constraint, macro, supply and floorplan checks, and `signoff run --early`
on the placed database, and the scan shift simulation of the placed netlist. It prints
`N passed, N failed` and takes about 15 minutes.

Other targets:

| target | what it does |
|---|---|
| `make bench` | every bench run with Verilator, as sign-off builds them |
| `make bench-long` | the 65,532-snapshot run, about a minute, outside the sign-off list |
| `make unit` | the unit benches of the stream, Jacobi and projection units |
| `make place` | the flow through placement, restarting from the stage whose inputs changed |
| `make flow` | the flow through routing, fill and GDS (about 80 minutes on 8 threads) |
| `make check-clocks`, `make check-hold`, `make check-scan` | insertion delay and skew, hold-buffer area, and the scan shift simulation |
| `make check-floorplan` | the floorplan and scan check of the placed design |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD,
Yosys (with `read_slang`), Verilator 5, Icarus Verilog, KLayout, the IHP SG13G2 kit under
`$PDK_ROOT`, and Python 3 with NumPy and pytest. Only `SIGNOFF PASS` from `signoff` counts as
signed off.

## Open items

- The cell count is about 2.6 times the plan's 32,000. At 4, 6 and 8 multipliers synthesis
  gives counts that are all far above it, and 6 is kept (runs/synthesis.rst).
- The core power grid has Metal5 straps only over the macros.
- The core clock misses 3.0 ns insertion and 0.6 ns skew after routing (runs/routing.rst).
- Routed timing, DRC and LVS by the kit's decks, IR drop, the whole sign-off run and
  revision B are not done.
- Coverage runs in CI: 99.4% of lines and 98.2% of branches.
