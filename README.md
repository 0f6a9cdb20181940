# RFI weight engine slice

`rfi_engine` is one slice of the digital back end of a 16-element L-band phased-array feed.
For each of four 1 MHz channels it accumulates the array's 16x16 covariance over an
integration, eigendecomposes it with complex Jacobi rotations, builds a projector that
removes up to three of the strongest interferers, and applies it to four beam weight
vectors, which the beamformer reads on its own clock. It is built flat in IHP SG13G2 with a
136 MHz core clock, fifteen SRAM macros and about 100,000 placed cells.

![Routed layout, runs r9 and r11](runs/r9_routed_small.png)

*Routed layout of runs r9 and r11 (`make signoff` from a clean checkout; both runs drew the same
file): accumulator lanes west, Jacobi engine in the middle, projector, weight projection and
beamformer port east.*

The design is not signed off. Run r11 rebuilt every stage from a clean checkout to GDS with
`make signoff`, including revision B's ECO and the hand-off views, and ran the sign-off of
both revisions' configurations (runs/signoff_r11.rst). Revision A's sign-off ends SIGNOFF OPEN:
DRC with the kit's main rules, LVS, routing, antennas, equivalence, crossings, the gate
simulation, mutants, coverage, power and IR drop pass, and every miss stands in
signoff/pending with its figure. Revision A misses setup by 0.244 ns at the slow corner
(10 endpoints, on the accumulator's sequence-buffer select), which the flow's own timing gives
+0.011 ns because it uses nominal wire capacitance where sign-off uses 1.12 times it. Hold is
met at every corner. The core clock misses its insertion delay and skew targets, five clock
pins miss the typical-corner slew limit, and 155 pins miss the slow-corner transition limit.
Sign-off's `rtl` check cannot pair the registers that synthesis merges, and a lockstep
simulation of the RTL against the synthesized netlist stands in for it (see Tools).

The flow as committed is run r12's (runs/r12_clock_tree.rst). It clones the large clock gates,
gives the registers of each channel between memories a clock buffer of their own, and times
every stage after placement with sign-off's capacitance scale. On its routed database,
sign-off's timing checks alone pass setup (+0.006 ns) and hold (+0.052 ns), `clk` reaches its
registers by 2.682 ns with 0.883 ns of skew, and one clock pin misses the typical-corner slew
limit (163 ps). The whole sign-off, revision B's ECO and the hand-off views have not been run on
this flow yet, so the table below gives run r11's figures.

The RTL is frozen at commit b1c4037. A later RTL change needs a reason from a report, a
review or a failing test.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock `clk`, slow corner | 7.352 ns | WNS -0.244 ns routed, 10 endpoints (sign-off extraction); +0.011 ns with the flow's extraction at nominal capacitance | r11 |
| beamformer clock `bf_clk` | 8.0 ns | no failing path | r11 |
| hold, every corner | 0 ns | met at every corner (sign-off); +0.047 ns fast with the flow's extraction | r11 |
| update of one channel | at most 69,632 cycles | 45,308 cycles | bench `workload` |
| standard cells | about 32,000 planned, 64,000 locked | 82,743 logic cells, 108,084 placed and routed | s1, r11 |
| outline | 3:2 | 2,978.40 x 1,984.50 um | r11 |
| utilization | 52% | 48.4% placed, 51.0% routed | r11 |
| macros | 15, apart | 15, at least 12 um apart | r11 |
| `clk` insertion delay, skew | 3.0 ns, 0.6 ns | 3.279 ns, 1.022 ns routed by scripts/check_clocks.tcl (missed); 3.099 ns, 0.975 ns in the final report; 2.763 ns, 0.683 ns after the tree | r11 |
| `bf_clk` insertion delay, skew | 3.0 ns, 0.6 ns | 0.771 ns, 0.082 ns | r11 |
| memory clock lead | about 0.3 ns | -0.100 to 0.430 ns routed; 0.243 to 0.397 ns after the tree | r11 |
| clock-pin slew at typical | 150 ps | 421 ps on 5 of 10,267 pins | r11 |
| port register skew | 0.5 ns | passes | r11 |
| hold buffers | under 10% of cell area | 1.99% | r11 |
| maximum transition | 1.2 ns (0.8 ns in revision B) | 155 pins over 1.2 ns and 33 over 300 fF at the slow corner | r11 |
| static IR drop | 3% per rail | passes | r11 |
| routing, LVS | no violation | 0 router, 0 antenna violations, no short, LVS passes; revision B also 0 antenna violations | r11 |
| DRC by the kit's decks | clean | no marker from the main rules; extra rules and density not run | r11 |
| revision B change budget | 3% cells added, 2% moved | 0.29% of cell area added (458 cells), 0.32% of cells moved | r11 |
| gate simulation | every run from 3 random starts and all ones | both netlists pass (14 of 14 items) | r11 |
| RTL against netlist | equal | sign-off's `rtl` check open (tool); lockstep simulation: 0 mismatches in 7 runs | r11 |
| synthesized size | 1.5 x 64,000 locked | passes | r1 |
| bench mutants caught | 26 of 30, 14 of 20 in control | passes | r11 |
| coverage | 90% of lines and branches | passes, in CI | r1, CI |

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
| `make handoff` | GDS, abstract LEF, Liberty at three corners, netlist, SPEF and SDC for the chip |
| `make signoff` | all of the above, then `scripts/signoff.sh`: sign-off of revision A, of revision B's limits on revision A's database, and of revision B, and the own checks |
| `make check-clocks`, `make check-hold`, `make check-scan` | insertion delay and skew, hold-buffer area, and the scan shift simulation |
| `make check-lockstep` | the RTL and the synthesized netlist in lockstep on every bench run (in CI); `bash scripts/check_lockstep.sh faults` plants two netlist faults that it must catch |
| `make check-floorplan` | the floorplan and scan check of the placed design |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD,
Yosys (with `read_slang`), Verilator 5, Icarus Verilog, KLayout, the IHP SG13G2 kit under
`$PDK_ROOT`, and Python 3 with NumPy and pytest. Only `SIGNOFF PASS` from `signoff` counts as
signed off. The project's own checks cover what sign-off does not measure: the scan shift
simulation through every chain, the four-state Icarus run, the lockstep comparison of the RTL
with the synthesized netlist, insertion delay and skew by domain, utilization and the outline,
hold-buffer area, and revision B's change budget. The
SDC limits no clock-path slew, so no clock-slew script is needed.

Sign-off's `rtl` check cannot serve this design yet. It leaves the 236 RTL registers that
synthesis merges with registers of equal value without a partner (for example
`u_wproj.mul_a[16]`, which the RTL gives the value of `mul_a[0]`), and reports every register
and SRAM input that reads them as different from the RTL. Its row in signoff/pending starts
with `tool:`. In its place, `make check-lockstep` (scripts/check_lockstep.sh) runs every bench
run on the RTL and the synthesized netlist side by side from the same zero state and compares
each functional output bit at every clock edge after reset. The netlist after layout is held
to the synthesized one by sign-off's `equiv` check. The lockstep check compares outputs only,
with no delays, and leaves the scan outputs out.

## Open items

- The cell count is about 2.6 times the plan's 32,000. At 4, 6 and 8 multipliers synthesis
  gives counts that are all far above it, and 6 is kept (runs/synthesis.rst).
- The core clock misses its insertion delay (3.0 ns) and skew (0.6 ns) targets, and five
  clock pins miss the typical-corner slew limit. Clock nets that cross a memory strip are
  routed round its end, since Metal4 cannot cross the memories, and a chain of delay buffers
  ahead of the register tree matches it to the deep trees behind the clock gates. Cloned
  clock gates and a buffer for each channel's registers (run r12, runs/r12_clock_tree.rst)
  lowered the insertion to 2.682 ns on the routed layout, and the skew (0.883 ns) is still over
  0.6 ns. The latest registers are those left in the die-wide register tree.
- Setup misses by 0.244 ns at sign-off on 10 endpoints of the accumulator's sequence-buffer
  select. The flow's timing gives +0.011 ns because it takes nominal wire capacitance, where
  sign-off takes 1.12 times it at the slow corner and 0.88 times it at the fast corner. Run
  r12 takes the same scale into the flow and passes setup at sign-off's timing checks. 155
  pins miss the 1.2 ns transition limit at the slow corner (82 in r12), and 59 ports meet
  logic with no buffer between.
- Sign-off's `rtl` check reports 785 registers and 28 SRAM inputs as different from the RTL,
  all of them readers of registers that synthesis merged (see Tools). The lockstep check
  stands in for it.
- Revision B after its ECO misses setup by 0.049 ns on 2 endpoints, the 0.8 ns transition
  limit on 427 pins and the capacitance limit on 32 (runs/signoff_r11.rst). Its antenna
  repair now runs with a 30% margin and leaves no net over the ratio.
- The routed ECO keeps the routed database's guides for every unchanged net and routes all
  nets again within them (runs/r7_eco.rst). It takes about 40 minutes.
- DRC ran without the kit's extra rules (as at a release) and without density, and the core
  power grid has Metal5 straps only over the macros.
