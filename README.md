# RFI weight engine slice

`rfi_engine` is one slice of the digital back end of a 16-element L-band phased-array feed.
For each of four 1 MHz channels it accumulates the array's 16x16 covariance over an
integration, eigendecomposes it with complex Jacobi rotations, builds a projector that
removes up to three of the strongest interferers, and applies it to four beam weight
vectors, which the beamformer reads on its own clock. It is built flat in IHP SG13G2 with a
136 MHz core clock, fifteen SRAM macros and about 108,000 placed and routed cells.

![Routed layout, run r20](runs/r20_routed_small.png)

*Routed layout of revision A, run r20 (release 1.0, commit 3963259): accumulator lanes
west, Jacobi engine in the middle, projector, weight projection and beamformer port east.*

## Release 1.0

Release 1.0 is the design and flow of commit fdf0e0d, built and taken through sign-off by run
r20 (runs/signoff_r20.rst). **The design is not signed off.** The verdicts of run r20:

- revision A: `SIGNOFF FAIL rfi_engine (not signed off): 27 passed; failed: slack; open: electrical`
- revision B: no verdict recorded; its sign-off had passed 18 checks, among them `slack`, `equiv`,
  `frozen`, LVS and DRC, and held `electrical` open on two pins when this release was recorded

Run r20 was `RECORD=1 make signoff` on a clean checkout of commit 3963259, with its build
folder started from run r19's databases through the routed ECO, whose stage inputs are the
same at that commit. Revision A was built, viewed and taken through sign-off there. Revision B's
design-rule ECO stopped on a name clash with revision A's cells, which commit fdf0e0d
removes without changing revision A, and revision B's stages from that ECO on, its views
and its sign-off were then run by hand in the same checkout. `signoff run --release` was
not run, because misses remain in signoff/pending.

Revision A misses on one pin: lane 2's `u_ram_re` `B_DIN[10]` reaches 0.698 ns against the
memory's own 0.595 ns slew limit. Its `slack` check failed only on a pending row that had
nothing left to hold, since setup now passes (+0.409 ns), and the row is gone.
Revision B meets setup (+0.406 ns) and hold with 60 ps (+0.019 ns) at sign-off, and two pins
miss its 0.8 ns slew limit: the port `scan_out[4]` (0.828 ns) and `u_ram_v` `B_DIN[22]`
(0.6005 ns against 0.5952 ns). The figures below come from run r20 unless a row names another run.

## Targets and results

Each figure names the run and commit that gave it.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock `clk`, slow corner | 7.352 ns | WNS +0.409 ns; revision B +0.406 ns | r20, 3963259 and fdf0e0d |
| beamformer clock `bf_clk` | 8.0 ns | met | r20, 3963259 |
| hold, every corner | 0 ns (40 ps uncertainty, 60 ps in revision B) | +0.035 ns; revision B +0.019 ns | r20, 3963259 and fdf0e0d |
| update of one channel | at most 69,632 cycles | 45,308 cycles | bench `workload`, r20 |
| power at the workload | none | 145.32 mW at the typical corner | r20, 3963259 |
| outline | 3:2, at most 5,800,000 um2 | 2,932.80 x 1,954.26 um, 5,731,454 um2 | r20, 3963259 |
| utilization | 52% (51.5% to 52.5% routed) | 52.30% routed; 49.53% placed, within 49.0% to 52.5% | r20, 3963259 |
| macros | 15, apart | 15, at least 12 um apart | r20, 3963259 |
| `clk` insertion delay, skew | 3.0 ns, 0.6 ns | 2.632 ns, 0.310 ns | r20, 3963259, scripts/check_clocks.tcl |
| `bf_clk` insertion delay, skew | 3.0 ns, 0.6 ns | 0.689 ns, 0.024 ns | r20, 3963259, scripts/check_clocks.tcl |
| memory clock lead | 0.3 ns, within 0.15 ns | 0.267 to 0.393 ns ahead of the register mean | r20, 3963259, scripts/check_clocks.tcl |
| clock-pin slew at typical | 150 ps | 68.0 ps by sign-off, 70.3 ps by the own check | r20, 3963259, sign-off `clocks` and scripts/check_clocks.tcl |
| port register skew | 0.5 ns | 0.071 ns | r20, 3963259 |
| hold buffers | under 10% of cell area | 715 cells, 0.74% of cell area | r20, 3963259 |
| maximum transition | 1.2 ns (0.8 ns in revision B) | 1 memory input over its own 0.595 ns, every other pin within 1.2 ns (missed); revision B 2 pins over 0.8 ns or their own limit (missed) | r20, 3963259 and fdf0e0d |
| capacitance | Liberty's limits | no pin over in either revision | r20, 3963259 and fdf0e0d |
| port buffers | one at each switching port | every port buffered in both revisions | r20, 3963259 and fdf0e0d |
| static IR drop | 3% per rail | 0.112% (1.35 mV) | r20, 3963259 |
| routing, LVS, antennas | no violation | 0 router violations, LVS and antennas pass in both revisions | r20, 3963259 and fdf0e0d |
| DRC by the kit's decks | clean | no marker from the main rules; extra rules and density not run | r20, 3963259 |
| revision B change budget | 3% cells added, 2% moved | 0.23% of cell area added (326 cells), 0.24% of cells moved | r20, fdf0e0d |
| gate simulation | every run from 3 random starts and all ones | 14 of 14 items | r20, 3963259 |
| equivalence of layout and synthesis | equal | passes in both revisions | r20, 3963259 and fdf0e0d |
| RTL against netlist | equal | passes in both revisions | r20, 3963259 and fdf0e0d |
| bench mutants caught | every survivor explained | 28 of 30, control 18 of 20 | r20, 3963259; runs/mutants.rst |
| coverage | 90% of lines and branches | 99.4% lines, 98.2% branches | r20, 3963259 |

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

Sign-off's `rtl` check passes in both revisions of run r20, after the RTL wrote every needless
register copy once and synthesis kept the copies that split a fanout under their own names
(runs/s9_register_copies.rst). The lockstep
check, `make check-lockstep` (scripts/check_lockstep.sh), stays in CI as well. It runs every
bench run on the RTL and the synthesized netlist side by side from the same zero state and
compares each functional output bit at every clock edge after reset, with no delays and
without the scan outputs.

## Open items

- Revision A's one slew miss, lane 2's `u_ram_re` `B_DIN[10]` (0.698 ns against 0.595 ns),
  is driven by a drive-1 placement buffer over about 270 um. Both routed ECOs strengthen
  drivers from 30% below the 1.2 ns design limit and give a memory pin's own lower limit no
  margin, so a marginal memory input flips with each routing (0.711 ns in run r18, under its
  limit in r19). The next step is that margin on every memory input pin. Attempts on the
  electrical misses: port buffers with the capture flops before placement (runs r15, r16),
  port buffers before placement (b4, b5), the routed ECO at the causes (r19: setup, capacitance
  and port buffers closed) and the design-rule ECO (r20).
- Revision B misses its 0.8 ns slew limit on `scan_out[4]` (0.828 ns) and on `u_ram_v`
  `B_DIN[22]` (0.6005 ns against its own 0.5952 ns). The routed ECO leaves a port alone when a
  buffer already drives it, and the buffers of `scan_out[7:0]` and `out_valid` lie up to
  1,418 um from their pins. Revision B's flow report gives hold -0.008 ns at the fast corner
  where sign-off gives +0.019 ns; the difference was not traced. Its sign-off had not ended when the
  release was recorded, so its verdict, IR drop, gate simulation and mutants are not recorded.
- The routed ECO repairs setup on the placement estimate only: a setup repair on the
  extraction crashed in OpenROAD's resizer (probe e1, runs/r19_routed_eco.rst).
- The ingress's vector-buffer clock-gate enables were among the worst paths of most runs
  since b3 (doc/design_review.rst, row 20). They pass in runs r18 to r20.
- No single `make signoff` has built both revisions at one commit with this flow: revision
  B's stages after its ECO were run by hand in run r20 (as in run r18), and run r20 started
  from run r19's routed ECO database.
- DRC ran without the kit's extra rules (as at a release) and without density.
- The cell count is about 2.6 times the plan's 32,000. At 4, 6 and 8 multipliers synthesis
  gives counts that are all far above it, and 6 is kept (runs/synthesis.rst).
