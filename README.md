# RFI weight engine slice

`rfi_engine` is one slice of the digital back end of a 16-element L-band phased-array feed.
For each of four 1 MHz channels it accumulates the array's 16x16 covariance over an
integration, eigendecomposes it with complex Jacobi rotations, builds a projector that
removes up to three of the strongest interferers, and applies it to four beam weight
vectors, which the beamformer reads on its own clock. It is built flat in IHP SG13G2 with a
136 MHz core clock, fifteen SRAM macros and about 108,000 placed and routed cells.

![Routed layout, run r34](runs/r34_routed_small.png)

*Routed layout of revision A, run r34 (commit 2279c99): accumulator lanes west, Jacobi engine
in the middle, projector, weight projection and beamformer port east.*

## Release 1.4

Release 1.4 is the design and flow of commit 2279c99. **It is not signed off.** A core reset
now makes the core wait for the read port to clear before it publishes a first update, so
that a read in flight across the reset never returns a word written after it
(doc/design_review.rst, row 32), and scan stitching keeps every chain in one clock domain.
Run r34 is one `RECORD=1 THREADS=8 JOBS=6 make signoff` on a clean checkout of commit
2279c99 with an empty build folder (runs/signoff_r34.rst). It laid revision A out from
synthesis and signed it off:

- revision A, run r34: `SIGNOFF PASS rfi_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`,
  setup slack +0.277 ns, hold slack +0.041 ns, 145.12 mW at the typical corner
- revision B, run r34: no verdict. The run took 2 h 40 min to revision A's GDS against
  run r31's 1 h 57 min, and it was stopped at 06:30 UTC, after revision B's GDS while its
  views were read back, before revision B's sign-off and the project's own checks
- revision A and B with the release bars: not run

Release 1.3 (commit 8117c5e, runs r31 to r33, runs/signoff_r31.rst) is not signed off
either. Revision A passed in run r31 and revision B in run r33, but revision B's last
stages ran by hand, so no single `make signoff` gave both verdicts, and its read port could
return, for a read in flight while `bf_clk` was stopped, a word written after a core reset.
Release 1.2 (commit 2917b48, runs r29 and r30, runs/signoff_r30.rst) signed off both
revisions of the design before the read port changes, release 1.1 (commit fc43f06, run r21)
revision A only, and release 1.0 (commit fdf0e0d, run r20) neither.

## Targets and results

Each figure names the run that gave it, r31 at commit 2351279 for revision A and r33 at
commit 8117c5e for revision B. Both are runs of release 1.3's design, before the read port's
clear handshake.

| target | limit | measured | run |
|---|---|---|---|
| core clock `clk`, slow corner | 7.352 ns | WNS +0.224 ns; revision B +0.503 ns | r31; r33 |
| beamformer clock `bf_clk` | 8.0 ns | met in both revisions | r31; r33 |
| hold, every corner | 0 ns (40 ps uncertainty, 60 ps in revision B) | +0.032 ns; revision B +0.029 ns (-0.013 ns in run r31) | r31; r33 |
| update of one channel | at most 69,632 cycles | 45,308 cycles | bench `workload`, r31 |
| power at the workload | none | 145.76 mW at the typical corner; revision B 147.10 mW | r31; r33 |
| outline | 3:2, at most 5,800,000 um2 | 2,932.80 x 1,954.26 um, 5,731,454 um2 | r31 |
| utilization | 52% (51.5% to 52.5% routed) | 52.29% routed; 49.52% placed, within 49.0% to 52.5%; revision B 52.76% | r31; r33 |
| macros | 15, apart | 15, sign-off's macro check passes | r31 |
| `clk` insertion delay, skew | 3.0 ns, 0.6 ns | 2.702 ns, 0.352 ns | r31, scripts/check_clocks.tcl |
| `bf_clk` insertion delay, skew | 3.0 ns, 0.6 ns | 0.688 ns, 0.039 ns | r31, scripts/check_clocks.tcl |
| memory clock lead | 0.3 ns, within 0.15 ns | 0.214 to 0.395 ns ahead of the register mean | r31, scripts/check_clocks.tcl |
| clock-pin slew at typical | 150 ps | 58.4 ps by sign-off, 60.4 ps by the own check; revision B 56.8 ps by sign-off | r31; r33 |
| port register skew | 0.5 ns | 0.076 ns; revision B 0.077 ns | r31; r33 |
| hold buffers | under 10% of cell area | 781 cells, 0.81% of cell area | r31 |
| maximum transition | 1.2 ns (0.8 ns in revision B) | every pin within its limit in both revisions, memory inputs within their own 0.5952 ns (revision B of run r32: 3 pins over, 0.937 ns) | r31; r33 |
| capacitance | Liberty's limits | no pin over in either revision | r31; r33 |
| port buffers | one at each switching port | every port buffered in both revisions | r31; r33 |
| static IR drop | 3% per rail | 0.205% (2.45 mV); revision B 0.205% (2.46 mV) | r31; r33 |
| routing, LVS, antennas | no violation | 0 router violations, LVS and antennas pass in both revisions | r31; r33 |
| DRC by the kit's decks | clean | no marker from the main rules in either revision; extra rules and density not run | r31; r33 |
| revision B change budget | 3% cells added, 2% moved | 1.31% of cell area added (1,082 cells), 0.56% of cells moved, 1,148 resized | r33, scripts/check_revb.py |
| gate simulation | every run from 3 random starts and all ones | 14 of 14 items in both revisions | r31; r33 |
| equivalence of layout and synthesis | equal | passes in both revisions | r31; r33 |
| RTL against netlist | equal | passes in both revisions | r31; r33 |
| bench mutants caught | every survivor explained | 28 of 30, control 17 of 20; the same in revision B; survivor 33 equivalent by a proof of its invariant | r31; r33; runs/mutants.rst |
| coverage | 90% of lines and branches | 99.4% lines, 98.2% branches | r31 |

Where a row gives no figure for revision B, it is revision A's alone.

Run records are in [runs/](runs/runs.rst). The specification starts at
[doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

## Testing

    make ci

This is what `.ci/run` calls. It runs the model's tests, the four-state Icarus check, every
bench run built with `--assert` (`reset_stop` included), the read port's core reset bench,
the proof of the Jacobi control's pivot read phase (with SBY and Yices), the planted faults
(each fault of `tests/planted/plant.py`, written into a copy of the RTL, must fail its bench
run, and an equivalent rewrite of the same line must pass),
`signoff run signoff/rfi_engine.toml --only lock,design,bench,coverage,mutants`, the flow through
placement with its constraint, macro, supply and floorplan checks, and `signoff run --early`
on the placed database, the lockstep comparison of the RTL with the synthesized netlist, and
the scan shift simulation of the placed netlist. It prints `N passed, N failed` and takes
about 25 minutes.

Other targets:

| target | what it does |
|---|---|
| `make bench` | every bench run with Verilator, as sign-off builds them, and `reset_stop` (a core reset while `bf_clk` is stopped), which is outside sign-off's list |
| `make bench-assert` | the same runs built with `--assert`, so that the RTL's assertions run (in CI) |
| `make planted` | the planted faults: the lane magnitude OR of `rtl/cov_accum.sv` with lanes 0 and 1 ANDed must fail the `element` run, and the same OR in another order must pass it (in CI) |
| `make bench-long` | the 65,532-snapshot run, about a minute, outside the sign-off list |
| `make unit` | the unit benches of the stream, read port, Jacobi and projection units and the pivot read phase proof; the read port bench, which asserts `rst_n` at random offsets from `bf_clk` during reads and stops `bf_clk` across core resets, also while `clear_ack` still answers the previous one, with a model of the core's clear handshake, also runs in CI |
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
Yosys (with `read_slang`), SBY with Yices, Verilator 5, Icarus Verilog, KLayout, the IHP SG13G2 kit under
`$PDK_ROOT`, and Python 3 with NumPy and pytest. Only `SIGNOFF PASS` from `signoff` counts as
signed off. The project's own checks cover what sign-off does not measure: the scan shift
simulation through every chain, the four-state Icarus run, the lockstep comparison of the RTL
with the synthesized netlist, insertion delay, skew and each memory clock pin's lead by domain,
utilization and the outline, hold-buffer area, and revision B's change budget.
`scripts/check_clocks.tcl` also reports clock-pin slew at the typical corner, which sign-off's
`clocks` check judges as well.

Sign-off's `rtl` check passes in both revisions of runs r21, r27 and r30, in revision A of run r31 and in revision B of run r33, after the RTL
wrote every needless register copy once and synthesis kept the copies that split a fanout under their own names
(runs/s9_register_copies.rst). The lockstep
check, `make check-lockstep` (scripts/check_lockstep.sh), stays in CI as well. It runs every
bench run on the RTL and the synthesized netlist side by side from the same zero state and
compares each functional output bit at every clock edge after reset, with no delays and
without the scan outputs.

## Open items

- Release 1.4 is not signed off. Run r34 signed revision A off and was stopped in revision
  B's layout, so revision B, its views and the project's own checks of a whole `make
  signoff` are still to run at commit 2279c99 or later. By run r34's stage times, a whole
  run from an empty build folder takes about 6 hours at eight threads (2 h 40 min to revision A's GDS in run
  r34, then revision B's layout beside revision A's sign-off, then revision B's sign-off of
  about 70 minutes). Release 1.3's revision B stages after its last repair ran by hand in
  runs r32 and r33.
- The run `reset_stop`, which covers a core reset while `bf_clk` is stopped with reads in
  flight, runs in `make bench` and in CI but not in sign-off's bench list, because sign-off
  asks for all its runs to take under 40 s together and this one takes about 28 s. Sign-off's
  eight runs already take 55 s, which its bench check notes (runs/mutants.rst). Sign-off's bench,
  mutant and gate-level checks therefore do not run `reset_stop`. It covers one 10.7 us stop, reads of
  channel 0 only, `ROT_MULTS` = 6, and restarts of `bf_clk` 3,000 cycles before, 400 cycles
  before and 1,000 cycles after the first update's publish time, not a restart inside the
  clear handshake or a release of `rst_n` off the input timing.
- If `bf_clk` stops within one edge of `clear_ack` falling and a core reset comes and goes
  while it is stopped, the core takes the old acknowledgement as the read port's answer.
  The clear that it answered had acted and nothing can have been published since. The read
  port bench runs this case in 120 of its 960 trials, with its model of the core's handshake
  rather than `u_wproj`, and the main bench does not run it.
- A first update that falls due before the read port has answered a core reset, for example
  while `bf_clk` is stopped, is dropped as the interface states, and the channel then reads
  0 for one more integration. In the read port bench the clear's `pub_live` term is seen
  only on the internal clear net, because with a core that follows the handshake the
  retimed core reset clears at the same edges.
- In a trial scene of the `element` case, channel 3 with a local interferer of amplitude 60
  on element 7 (table 0) or 14 (table 1) and a far one of amplitude 25 at 40 degrees, the
  direction of beam 3, the model's beam 3 reached -34.8 and -28.7 dB toward the local
  interferer and -24.5 dB toward the far one, against the 35 dB that `model/gen_cases.py`
  asks of a case; the exact projector reached -46.9, -56.9 and -38.4 dB. The committed case
  puts the far interferer at -40 degrees and passes. The RTL follows the model bit for bit in
  the cases that were run, but it was not run on that scene, and the specification sets no
  null depth.
- The flow's timer and sign-off's differ in hold at the fast corner by about 17 to 20 ps:
  revision A +0.015 ns in the flow against +0.032 ns at sign-off in run r31, revision B
  -0.030 against -0.013 ns in run r31, and a scan shift path 20 ps apart in trace t2
  (runs/signoff_r29.rst).
- The clock distribution's nets have no spacing rule. Revision B's ECO routed a long signal
  net that had run on Metal5 beside a clock branch again on Metal3, and the branch's
  capacitance fell from 0.201 to 0.153 pF, which clocks `u_egress/out_data[14]` 72 ps
  earlier and moved the mean `clk` arrival at the port registers from 2.324 ns (revision
  A) to 2.285 ns (revision B) at the slow corner (trace t1, runs/signoff_r27.rst;
  doc/design_review.rst, row 30). Sign-off's clock checks pass in both revisions.
- The routed ECO repairs setup on the placement estimate only: a setup repair on the
  extraction crashed in OpenROAD's resizer (probe e1, runs/r19_routed_eco.rst).
- The ingress's vector-buffer clock-gate enables were among the worst paths of most runs
  since b3 (doc/design_review.rst, row 20). They pass in runs r18 to r21, and in run r31
  they missed by 0.424 ns at global route until the routed ECO's driver strengthening
  cleared them.
- The control-logic mutant that holds `queue_pop` at 1 in `jacobi_ctrl.sv` survives in runs
  r24, r29, r30, r31 and r33 and was set aside in runs r26 and r27, so the control figure is 17 or 18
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
- Survivor 33 of run r31's mutant draw, which holds `pivot_phase[1]` at 1 in the Jacobi
  control's `feed_pair` logic, is equivalent: `tests/unit/jacobi/pivot_phase/run.sh` proves
  by k-induction that `pivot_phase` is 1 or 2 while the pivot read runs, the only time the
  test is read. That the test is read only then was read from the RTL, not proved, and no
  equivalence check of the mutated netlist was run (runs/mutants.rst).
- The testbench's core reset check accepts 0 or the old word for any read sampled from 4.5
  `bf_clk` periods before `rst_n` falls to 1.5 after, which is looser than the interface's
  rule (a read sampled before the fall returns its word). The read port bench
  (`tests/unit/bfport`) checks the rule exactly.
- A beamformer reset clears `read_en` at once, so port B's enable of the output buffer in use
  can fall between `bf_clk` edges when `bf_rst_n` asserts. Port B only reads, and
  `bf_rd_data` stays 0 while the beamformer reset is low. This was reasoned about, not
  simulated with timing.
