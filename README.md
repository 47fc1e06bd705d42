# Sundog-PCC

Sundog-PCC is the point-cloud clustering engine of an automotive radar processor. It takes one frame of up to 1,024
detections from the radar DSP on a 64-bit valid/ready stream, bins them into a 32 x 16 x 4 range-azimuth-Doppler grid,
runs DBSCAN (core points, cluster merge by union-find, border points) and returns one 128-bit record per cluster and a
frame summary on a second stream. It is one flat block on ASAP7 with ten fakeram macros, clocked at 800 MHz (core_clk)
with both streams on a 600 MHz asynchronous dsp_clk, and it is meant to be handed to chip integration as a hard macro.

![Routed layout (run release_eco): macros gray, logic blue, clock and hold buffers green, pins red](runs/release_eco.png)

The picture is the routed database of run release_eco: the cell table unrotated at the west edge with its pins facing east,
the sort list and the four detection banks along the north edge, the union table and moment macros at the north-east
corner, and the stream pins along the south edge. The die is 346.14 x 174.15 um, fixed at RTL freeze (doc/plan.rst).

## Status

The design is **not signed off**. The RTL is frozen (commit e11ee41). `make release` rebuilt every result from the
committed files in an empty build folder on a new machine (commit c9cf047, 1 h 53 min on 12 threads; runs/release.rst):
the flow to GDS (release, the same design as route3), its full sign-off run, the timing ECO (release_eco: gate balance
and hold repair on the sign-off parasitics, the whole block routed again with 0 markers) and the full sign-off run
signoff-release_eco, recorded in runs/signoff.csv. signoff-release_eco passed every group but slack: hold misses by
0.5 ps at SS on three scan shift paths and by 2.2 ps at FF on two fakeram inputs, five endpoints that the ECO session had
held at 10 ps before the re-route; setup is +43.7 ps and every slew pin passes. Its verdict line is FAIL only because
the pending row for electrical had nothing left to fail; that row is now removed. A second hold round with a 20 ps
margin (release_eco2) stopped twice before routing (RSZ-0074, then GRT-0116). The clock-layer check still finds 61
wires off their layers. signoff/pending lists every open item. Earlier runs: runs/route3.rst and runs/route3y.rst.

| Target | Limit | Measured | Run and commit |
|---|---|---|---|
| Workload frame, clustered scene | at most 40,000 cycles | 26,384 cycles | bench, b479bfe; signoff-r3g |
| Worst measured frame (one detection per cell; dense scene 25,393) | at most 40,000 cycles | 27,528 cycles | bench, b479bfe |
| Bench runs on RTL, synthesized and final netlists | all pass | all pass | signoff-r3g (bench, gatesim) |
| Line and branch coverage | 90% | passed | signoff-r3g |
| Mutants caught, all / control | 85% / 70% | passed (29 of 30 / 16 of 20 at 2176a00) | signoff-r3g |
| Equivalence, synthesized against final netlist | equivalent | passed (scan_en and test_mode held 0) | signoff-r3g |
| Final netlist against the RTL, register by register | equivalent | passed (8 of 34,142 points on 20,000 random cycles) | signoff-r3g |
| Setup, func, SS with aged derate and 5% OCV | at least 0 | +43.7 ps | signoff-release_eco, c9cf047 |
| Hold, func, every corner | at least 0 | -2.2 ps (FF, 2 endpoints), -0.5 ps (SS, 3), open | signoff-release_eco, c9cf047 |
| Hold, shift mode | at least 0 | -2.2 ps (FF), -0.5 ps (SS), the same endpoints, open | signoff-release_eco, c9cf047 |
| Transition, data pins | at most 150 ps | passed | signoff-release_eco, c9cf047 |
| Static IR drop | at most 2% | 1.22% VDD, 1.39% VSS (route2: 0.74%, 0.71%) | signoff-r3g |
| DRC deck (no class beyond a stock block's) | none | none in 126 of 630 windows | signoff-r3g |
| Scan shift through all eight chains, final netlist | every chain | passed, 11,013 flops | make scan-sim-final, release_eco |
| Clock skew per domain (register arrival spread) | 80 ps | 60.4 ps core_clk at SS, dsp_clk 19.2 ps | make check-layout, release_eco |
| Clock trunks on M5-M7, leaves on M2-M4 (routed) | no segment off | 61 wires off, open | make check-layout, release_eco |
| SLVT share of cells | at most 25% | 5.4% | make check-layout, release_eco |
| Utilization | 53% starting figure | 34.5% in the fixed 2:1 outline | make check-layout, release_eco |
| Detailed route markers, antenna violations | 0 | 0, 0; DRC deck passed | release_eco (router), signoff-release_eco |
| Synthesized cells against 1.5 x the planned 100,000 | at most 150,000 | 66,187 | signoff-r3g (size) |
| Test command in a fresh clone, bare environment | exit 0 | exit 0 | bash .ci/run, c9cf047 (NUM_CORES=3) |

## Layout of the repository

| Path | Content |
|---|---|
| doc/plan.rst | the specification: units, memories, phases, clocking, budgets, floorplan |
| doc/interface.rst | what is seen at the ports and registers, enough to verify from |
| doc/design_review.rst | review findings, their fixes and the runs that cover them |
| rtl/ | the SystemVerilog RTL, one module per file; top sundog_pcc |
| tb/ | the self-checking testbench and the project's macro models |
| model/ | the Python reference model and the generator of tests/cases/ |
| constraints/ | SDC for the func and shift modes and the derate file |
| tech/ | the technology set-up script that writes the run-time platform copy |
| flow/ | the OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| scripts/ | the floorplan and layout checks, the scan shift simulation and the layout picture |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| runs/ | the runs table and a record of each run that decided something |

## Tools

The project needs the machine's installed tools and nothing else: `signoff` (the project's sign-off command; only SIGNOFF
PASS is signed off), OpenROAD and OpenROAD-flow-scripts in /opt/orfs, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout with its Python module, Python 3 and tclsh. Sign-off is never wrapped or re-implemented here.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It checks the generated cases against their generator, runs the model's unit tests, runs
`signoff run signoff/sundog_pcc.toml --only lock,design,bench,coverage,mutants` and the four-state simulation, then the
flow through placement (which stops on an unconstrained endpoint, an unclocked register, a supply pin on no net or a
misplaced macro), the floorplan check, the scan shift simulation, the tests of the project's own scripts, and
`signoff run --early` on the placed database.

To rebuild every result from the committed files in an empty build folder (several hours):

    make release

It runs the flow to GDS in the variant `release`, its full sign-off run (whose parasitics the timing ECO reads), the
timing ECO into `release_eco`, and then the full sign-off run, recorded in runs/signoff.csv, and the project's own
scripts on the ECO's database.

Other targets: `make place`, `make cts`, `make grt`, `make route`, `make finish` (the flow stages, each restarting from
the first stage whose inputs changed in content; `make cts` also runs the shift-mode step of flow/shift_hold.tcl), `make check-floorplan`, `make scan-sim` and `make scan-sim-final` (shift through all eight chains
on the placed and the final database), `make fourstate`, `make check-layout` (clock layers, skew, SLVT share and outline
of the final database), `make tests` and `make test-check-layout` (each of the project's own checks on its bad inputs),
`make eco` (flow/eco.tcl on a routed variant: clock gate balance, then shift-mode and func-mode repair on the
sign-off parasitics, and a new detailed route), `make eco-supply` (ties supply pins left on no net
in a routed variant, with no change to cells or wires) and `make signoff`, which rebuilds every stage that is
missing or stale and then runs the full `signoff run` and the project's own scripts on the final database. The figures in
the table above were made by the runs named there; runs/ has their records.

## Known weaknesses

- Five mutants survive the bench (clock mux polarity, an idle chip enable of a detection bank, a settle counter in the
  stream link, the union-find's per-lane preload constant and the Doppler origin's write enable). Each changes no word
  at the ports under the specification; the reasons are in the mutant record of the commit that added the last cases.
- The flow times both corners in one session with the worse derate of the two, so hold repair is pessimistic at the fast
  corner and adds about 8,000 buffers, most of them on fakeram inputs; its placement-based estimate still left 11.8 ps of
  macro-input hold and 39.3 ps of shift-mode input hold to the sign-off parasitics (route3), which the timing ECO repairs.
- The tree step balances the clock gates by placement-estimated arrivals, which put u_neighbor_gate's 3,322 flops 58 ps
  early on the sign-off parasitics; the ECO's gate balance mends it (route3y), not the tree step itself.
- 61 routed clock wires leave their layer range (release_eco); the causes are listed in signoff/pending and runs/route3.rst.
- The timing ECO routes the whole block again (about 55 minutes and 40 GB on 12 threads): a partial re-route stopped
  twice on DRT-1231. Nothing else that needs memory may run beside it; the kernel ended one ECO's routing that ran beside
  a sign-off run.
- The timing ECO holds hold at its 10 ps margin on the old wires, and routing the whole block again takes up to about
  12 ps of it (release_eco: five endpoints 0.5 to 2.2 ps short). ECO_HOLD_MARGIN widens the margin, but its one use
  (release_eco2) stopped before routing on RSZ-0074 and then GRT-0116, not yet understood.
- make finish re-merges the GDS on every call (ORFS's merge rule has a phony prerequisite), so two make targets that
  both depend on finish must not run at the same time; run them in one make, or with -o finish once it is built.
- A stage reruns when the content of its inputs changes (scripts/stage_stamps.py): the project files that it reads,
  the kit and ORFS's own scripts. The tool binaries and the Makefile's recipe text are not part of the keys, and any
  change to flow/config.mk reruns the flow from synthesis. Variants built before these keys existed have none, and the
  stage targets refuse them rather than rebuild over them.
- The layout checks of sign-off on the routed database judge macros by their abstracts; fakeram timing and power are
  estimates from typical-only views.
