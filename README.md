# Sundog-PCC

Sundog-PCC is the point-cloud clustering engine of an automotive radar processor. It takes one frame of up to 1,024
detections from the radar DSP on a 64-bit valid/ready stream, bins them into a 32 x 16 x 4 range-azimuth-Doppler grid,
runs DBSCAN (core points, cluster merge by union-find, border points) and returns one 128-bit record per cluster and a
frame summary on a second stream. It is one flat block on ASAP7 with ten fakeram macros, clocked at 800 MHz (core_clk)
with both streams on a 600 MHz asynchronous dsp_clk, and it is meant to be handed to chip integration as a hard macro.

![Routed layout (run route3): macros gray, logic blue, clock and hold buffers green, pins red](runs/route3.png)

The picture is the routed database of run route3: the cell table unrotated at the west edge with its pins facing east,
the sort list and the four detection banks along the north edge, the union table and moment macros at the north-east
corner, and the stream pins along the south edge. The die is 346.14 x 174.15 um, fixed at RTL freeze (doc/plan.rst).

## Status

The design is **not signed off**. The RTL is frozen (commit e11ee41). Run route3 (flow of 8302aa4) went from RTL to GDS
with 0 detailed-route markers and 0 antenna violations; route3g is the same layout with the supply pins of twelve late
buffers tied (make eco-supply). Its full sign-off run signoff-r3g passed every check but slack and electrical, among
them rtl (the final netlist proved against the RTL register by register, now that synthesis keeps the flops'
names), equiv, crossings, clocks, grid, IR, LVS, routing, power, the DRC deck (no marker in a judged rule, with the
supply grid rebuilt layer by layer) and every func-mode setup item (+43.7 ps at SS). Shift-mode hold between the
domains, -208 ps on route2, passes. Open: hold at the fast corner on union-table macro inputs (-11.8 ps, 32 endpoints,
both modes), shift-mode input hold at the stream pins at SS (-39.3 ps, 15 endpoints) and one 157 ps slew (limit 150 ps).
The timing ECO meant for them (route3e) stopped in detailed routing and was not judged. signoff/pending lists every open
item with its figure and cause; runs/route3.rst has the runs. runs/signoff.csv holds signoff-r3g's main figures,
written by that run (--record).

| Target | Limit | Measured | Run and commit |
|---|---|---|---|
| Workload frame, clustered scene | at most 40,000 cycles | 26,384 cycles | bench, b479bfe; signoff-r3g |
| Worst measured frame (one detection per cell; dense scene 25,393) | at most 40,000 cycles | 27,528 cycles | bench, b479bfe |
| Bench runs on RTL, synthesized and final netlists | all pass | all pass | signoff-r3g (bench, gatesim) |
| Line and branch coverage | 90% | passed | signoff-r3g |
| Mutants caught, all / control | 85% / 70% | passed (29 of 30 / 16 of 20 at 2176a00) | signoff-r3g |
| Equivalence, synthesized against final netlist | equivalent | passed (scan_en and test_mode held 0) | signoff-r3g |
| Final netlist against the RTL, register by register | equivalent | passed (8 of 34,142 points on 20,000 random cycles) | signoff-r3g |
| Setup, func, SS with aged derate and 5% OCV | at least 0 | +43.7 ps | signoff-r3g |
| Hold, func, every corner | at least 0 | -11.8 ps (FF, union-table inputs), open | signoff-r3g |
| Hold, shift mode | at least 0 | -39.3 ps (SS, stream inputs), open; between the domains met | signoff-r3g |
| Static IR drop | at most 2% | 1.22% VDD, 1.39% VSS (route2: 0.74%, 0.71%) | signoff-r3g |
| DRC deck (no class beyond a stock block's) | none | none in 126 of 630 windows | signoff-r3g |
| Scan shift through all eight chains, final netlist | every chain | passed, 11,013 flops | make scan-sim-final, route3 |
| Clock skew per domain (register arrival spread) | 80 ps | 103.1 ps core_clk at SS, open (dsp_clk 48.8) | make check-layout, route3 |
| Clock trunks on M5-M7, leaves on M2-M4 (routed) | no segment off | 66 wires off, open | make check-layout, route3 |
| SLVT share of cells | at most 25% | 5.4% | make check-layout, route3 |
| Utilization | 53% starting figure | 34.4% in the fixed 2:1 outline | make check-layout, route3 |
| Detailed route markers, antenna violations | 0 | 0, 0 | route3 |
| Synthesized cells against 1.5 x the planned 100,000 | at most 150,000 | 66,187 | signoff-r3g (size) |
| Test command in a fresh clone, bare environment | exit 0 | exit 0 | bash .ci/run, 8302aa4 (NUM_CORES=3) |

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
  corner and adds about 8,000 buffers, most of them on fakeram inputs; and its placement-based estimate still left
  11.8 ps of macro-input hold and 39.3 ps of shift-mode input hold to the sign-off parasitics (route3).
- The clock skew target (80 ps) is missed on core_clk at the slow corner (103.1 ps on route3, 84.1 on route2): the
  macro clock pins are hung on the tree by placement-estimated arrivals, and every macro ended after the flop mean.
  66 routed clock wires leave their layer range; the causes are listed in signoff/pending and runs/route3.rst.
- flow/eco.tcl lets detailed_route lay out the whole block again from its guides, since every cell may move in its
  detailed_placement (new cells alone should move). Run route3e routed for about 75 minutes on six threads at 36 GB
  and then stopped with DRT-1231 on a pin of an untouched cell; the hold and slew misses above stay open until an ECO
  completes.
- make finish re-merges the GDS on every call (ORFS's merge rule has a phony prerequisite), so two make targets that
  both depend on finish must not run at the same time; run them in one make, or with -o finish once it is built.
- A stage reruns when the content of its inputs changes (scripts/stage_stamps.py): the project files that it reads,
  the kit and ORFS's own scripts. The tool binaries and the Makefile's recipe text are not part of the keys, and any
  change to flow/config.mk reruns the flow from synthesis. Variants built before these keys existed have none, and the
  stage targets refuse them rather than rebuild over them.
- The layout checks of sign-off on the routed database judge macros by their abstracts; fakeram timing and power are
  estimates from typical-only views.
