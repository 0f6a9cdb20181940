# RFI weight engine slice

`rfi_engine` is one slice of the digital back end of a 16-element L-band phased-array feed.
For each of four 1 MHz channels it accumulates the array's 16x16 covariance over an
integration, eigendecomposes it with complex Jacobi rotations, builds a projector that
removes up to three of the strongest interferers, and applies it to four beam weight
vectors, which the beamformer reads on its own clock. It is built flat in IHP SG13G2 with a
136 MHz core clock, fifteen SRAM macros and about 108,000 placed and routed cells.

![Routed layout, run r13](runs/r13_routed_small.png)

*Routed layout of run r13 (`RECORD=1 make signoff` from a clean checkout of commit 822baad):
accumulator lanes west, Jacobi engine in the middle, projector, weight projection and
beamformer port east.*

The design is not signed off. Run r13 rebuilt every stage from a clean checkout of commit
822baad to GDS, with revision B's ECO and the hand-off views, and ran the sign-off of both
revisions (runs/signoff_r13.rst). Both verdicts are SIGNOFF FAIL. It is the last run that
reached sign-off, and the targets table below gives its figures unless a row names another
run. Every other miss stands in signoff/pending with its figure.

Run r17 took the committed flow at c2d0ecc from a clean checkout (runs/r17_baseline.rst). It
routed at 52.16% utilization, inside the 51.5% to 52.5% window on the new outline, and
stopped at the hand-off read-back before sign-off: the routed ECO had moved three
`out_data` ports to the nets of new buffers, and the extracted parasitics no longer matched
the netlist. Commit 341fcbb fixes that. On r17's routed database the tree builder's `clk`
tree had 0.952 ns of skew, and the flow's own timing missed setup by 1.121 ns at an ingress
clock-gate enable whose net took a 2,000 um detour at lane 2's channel mouth.

Since run r17 the committed flow has:

- a `clk` distribution drawn from the floorplan: a trunk from the pin to a spine at the
  core's centre, padded branches to a driver in each of 31 regions, a copy of each clock gate
  in every region that holds its registers, and the tree builder only below the regions
  (runs/k9_clock_distribution.rst);
- routability-driven placement, against the detours at the lane channels' mouths
  (runs/p3_congestion.rst);
- removal of chains of setup-repair buffers at global route;
- the port-net fix of the ECO's driver strengthening.

With these, run k10 met setup at global route within 0.001 ns on one endpoint, with no hold
miss, and `clk` at 2.271 to 2.691 ns with 0.420 ns of skew. No run has taken this flow through
detailed routing and sign-off yet.

Earlier flow changes, first built whole in run r17: the outline of run p2, the RTL of run s9
(sign-off's `rtl` check passes on its synthesized netlist), Metal5 straps across the core rows
(runs/g1_power_grid.rst), each memory clock pin on its own gate's tree, and the ECOs' driver
strengthening from extracted parasitics. `make handoff` builds and reads back the views of
both revisions.

## Targets and results

Each figure names the run and commit that gave it. Run r13 is the last whole sign-off.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock `clk`, slow corner | 7.352 ns | WNS +0.006 ns (sign-off), met; revision B +0.226 ns | r13, 822baad |
| beamformer clock `bf_clk` | 8.0 ns | met | r13, 822baad |
| hold, every corner | 0 ns (40 ps uncertainty, 60 ps in revision B) | +0.052 ns; revision B +0.036 ns | r13, 822baad |
| update of one channel | at most 69,632 cycles | 45,308 cycles | bench `workload`, r13 |
| power at the workload | none | 141.29 mW at the typical corner | r13, 822baad |
| outline | 3:2, at most 5,800,000 um2 | 2,978.40 x 1,984.50 um, 5,910,635 um2 (missed); 2,932.80 x 1,954.26 um, 5,731,454 um2 at placement | r13, 822baad; CI placement, be4630e |
| utilization | 52% (51.5% to 52.5% routed) | 50.9% routed (missed); 49.5% placed, within 49.0% to 52.5%; 52.16% routed on the new outline | r13, 822baad; CI placement, be4630e; r14, 3555ea5 |
| macros | 15, apart | 15, at least 12 um apart | r13, 822baad |
| `clk` insertion delay, skew | 3.0 ns, 0.6 ns | 2.682 ns, 0.883 ns (skew missed); 2.831 ns, 0.952 ns routed (skew missed); 2.890 ns, 0.454 ns at global route with the distribution | r13, 822baad; r17, c2d0ecc; k9, a630761; all by scripts/check_clocks.tcl |
| `bf_clk` insertion delay, skew | 3.0 ns, 0.6 ns | 0.720 ns, 0.077 ns | r13, 822baad |
| memory clock lead | about 0.3 ns | -0.008 to 0.512 ns ahead of the register mean (missed) | r13, 822baad, scripts/check_clocks.tcl |
| clock-pin slew at typical | 150 ps | 163 ps on 1 of 10,267 pins (missed) | r13, 822baad |
| port register skew | 0.5 ns | 0.275 ns | r13, 822baad |
| hold buffers | under 10% of cell area | passes | r13, 822baad |
| maximum transition | 1.2 ns (0.8 ns in revision B) | 82 pins over 1.2 ns and 14 over their capacitance limit (missed); revision B 283 over 0.8 ns and 17 over capacitance (missed) | r13, 822baad |
| port buffers | one at each switching port | 59 ports without (missed) | r13, 822baad |
| static IR drop | 3% per rail | 0.209% | r13, 822baad |
| routing, LVS, antennas | no violation | 0 router violations, LVS and antennas pass in both revisions | r13, 822baad |
| DRC by the kit's decks | clean | no marker from the main rules; extra rules and density not run | r13, 822baad |
| revision B change budget | 3% cells added, 2% moved | 0.32% of cell area added (493 cells), 0.36% of cells moved | r13, 822baad |
| gate simulation | every run from 3 random starts and all ones | 14 of 14 items | r13, 822baad |
| equivalence of layout and synthesis | equal | revision A fails on 4 memory clock pins below a gate copy; revision B undecided on 3 registers (missed) | r13, 822baad |
| RTL against netlist | equal | passes on the synthesized netlist; open in r13 | s9, d72e35d; r13 |
| bench mutants caught | every survivor explained | 28 of 30, control 17 of 20 | r13, 822baad; runs/mutants.rst |
| coverage | 90% of lines and branches | 99.4% lines, 98.2% branches | s9, d72e35d |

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

Sign-off's `rtl` check passes on run s9's synthesized netlist, after the RTL wrote every
needless register copy once and synthesis kept the copies that split a fanout under their own
names (runs/s9_register_copies.rst). It failed in run r13, whose RTL was older. The lockstep
check, `make check-lockstep` (scripts/check_lockstep.sh), stays in CI as well. It runs every
bench run on the RTL and the synthesized netlist side by side from the same zero state and
compares each functional output bit at every clock edge after reset, with no delays and
without the scan outputs.

## Open items

- The committed flow has not been through detailed routing and sign-off. Run r18, its
  `RECORD=1 make signoff` from a clean checkout of 341fcbb, is the next record.
- The `clk` distribution meets insertion and skew at global route (run k9: 2.436 to 2.890 ns,
  0.454 ns), but its region drivers spread over 0.30 ns against about 0.15 ns, and `u_lane3`'s
  memory clock pins lead the register mean by 0.16 ns more than planned (tolerance 0.15 ns).
- 82 pins miss the 1.2 ns transition limit and 14 memory outputs their capacitance limit at
  the slow corner, and 59 ports meet logic with no buffer between (run r13). Port buffers
  alone (run b4) and with the capture flops (runs r15 and r16) missed setup at global route
  and are not in the committed flow.
- The ingress's vector-buffer clock-gate enables were among the worst paths of most runs
  since b3 (r17: -1.121 ns after the ECO). They pass at global route in run k10.
- Revision B after its ECO misses the 0.8 ns transition limit on 283 pins and the capacitance
  limit on 17 (run r13). Its ECO now strengthens drivers from the extracted parasitics, which
  has not been through a whole run.
- DRC ran without the kit's extra rules (as at a release) and without density.
- The cell count is about 2.6 times the plan's 32,000. At 4, 6 and 8 multipliers synthesis
  gives counts that are all far above it, and 6 is kept (runs/synthesis.rst).
