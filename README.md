# Sundog-PCC

Sundog-PCC is the point-cloud clustering engine of an automotive radar processor. It takes one frame of up to 1,024
detections from the radar DSP on a 64-bit valid/ready stream, bins them into a 32 x 16 x 4 range-azimuth-Doppler grid,
runs DBSCAN (core points, cluster merge by union-find, border points) and returns one 128-bit record per cluster and a
frame summary on a second stream. It is one flat block on ASAP7 with ten fakeram macros, clocked at 800 MHz (core_clk)
with both streams on a 600 MHz asynchronous dsp_clk, and it is meant to be handed to chip integration as a hard macro.

![Routed layout (run rel2_eco2): macros gray, logic blue, clock and hold buffers green, pins red](runs/rel2_eco2.png)

The picture is the routed database of run rel2_eco2: the cell table unrotated at the west edge with its pins facing east,
the sort list and the four detection banks along the north edge, the union table and moment macros at the north-east
corner, and the stream pins along the south edge. The die is 346.14 x 174.15 um, fixed at RTL freeze (doc/plan.rst).

## Status

The sign-off command passes: `signoff run signoff/sundog_pcc.toml` on run rel2_eco2 ended in **SIGNOFF PASS** (28
groups passed; not applicable: frozen, antenna, rebuilt, levels, faults, record), recorded in runs/signoff.csv. One of
the project's own checks, the clock-layer report, is still open (below). The RTL is
frozen (commit e11ee41). `make release` at commit b75483a rebuilt every result from the committed files in an empty
build folder (runs/release2.rst): the flow to GDS (rel2, the same design as route3), its full sign-off run, the timing
ECO with a 20 ps hold margin (rel2_eco: gate balance, 8,137 hold buffers, the whole block routed again with 0 markers)
and its full sign-off run, which passed every group but one fakeram input 1.4 ps short of hold at FF. A second hold
round on those sign-off parasitics (rel2_eco2: 82 hold buffers, the whole block routed again with 0 markers, by the
make eco command that make release now runs as its second round, run by hand at commit eb69283 with the flow and
flow/eco.tcl of b75483a) closed it: setup +41.0 ps, hold
at least +18.2 ps in both modes at every corner. The project's own clock-layer check still fails (59 wires off their layers);
every other own check passes. signoff/pending lists the open item. make release in its present form, with the second
round, has not yet run from start to end as one command; its steps ran one after another as recorded in
runs/release2.rst. Earlier runs: runs/release.rst, runs/route3.rst.

| Target | Limit | Measured | Run and commit |
|---|---|---|---|
| Workload frame, clustered scene | at most 40,000 cycles | 26,384 cycles | bench, b479bfe; signoff-rel2_eco2 |
| Worst measured frame (one detection per cell; dense scene 25,393) | at most 40,000 cycles | 27,528 cycles | bench, b479bfe |
| Bench runs on RTL, synthesized and final netlists | all pass | all pass | signoff-rel2_eco2 (bench, gatesim) |
| Line and branch coverage | 90% | 99.8% lines, 99.5% branches | signoff-rel2_eco2 |
| Mutants caught, all / control | 85% / 70% | 96.7% / 80% (29 of 30 / 16 of 20) | signoff-rel2_eco2 |
| Equivalence, synthesized against final netlist | equivalent | passed (scan_en and test_mode held 0) | signoff-rel2_eco2 |
| Final netlist against the RTL, register by register | equivalent | passed (8 of 34,142 points on 20,000 random cycles) | signoff-rel2_eco2 |
| Setup, func, SS with aged derate and 5% OCV | at least 0 | +41.0 ps | signoff-rel2_eco2, eb69283 |
| Hold, func, every corner | at least 0 | +18.2 ps (SS), +29.6 ps (TT), +18.8 ps (FF) | signoff-rel2_eco2, eb69283 |
| Hold, shift mode | at least 0 | +18.2 ps (SS), +18.8 ps (FF) | signoff-rel2_eco2, eb69283 |
| Transition, data pins | at most 150 ps | passed | signoff-rel2_eco2, eb69283 |
| Static IR drop | at most 2% | 1.22% VDD, 1.39% VSS | signoff-rel2_eco2 |
| DRC deck (no class beyond a stock block's) | none | none in 126 of 630 windows | signoff-rel2_eco2 |
| Scan shift through all eight chains, final netlist | every chain | passed, 11,013 flops | make scan-sim-final, rel2_eco2 |
| Clock skew per domain (register arrival spread) | 80 ps | 62.3 ps core_clk at SS, dsp_clk 19.2 ps | make check-layout, rel2_eco2 |
| Clock trunks on M5-M7, leaves on M2-M4 (routed) | no segment off | 59 wires off, open | make check-layout, rel2_eco2 |
| SLVT share of cells | at most 25% | 4.9% | make check-layout, rel2_eco2 |
| Utilization | 53% starting figure | 35.5% in the fixed 2:1 outline | make check-layout, rel2_eco2 |
| Detailed route markers, antenna violations | 0 | 0, 0; DRC deck passed | rel2_eco2 (router), signoff-rel2_eco2 |
| Synthesized cells against 1.5 x the planned 100,000 | at most 150,000 | 66,187 | signoff-rel2_eco2 (size) |
| Test command in a fresh clone, bare environment | exit 0 | exit 0 | bash .ci/run, 848693a (NUM_CORES=12, 25 min) |

## Layout of the repository

| Path | Content |
|---|---|
| doc/plan.rst | the specification: units, memories, phases, clocking, budgets, floorplan |
| doc/interface.rst | what is seen at the ports and registers, enough to verify from |
| doc/design_review.rst | failing cases worked through the plan, their fixes and the runs that cover them |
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
timing ECO into `release_eco` (20 ps hold margin) and its full sign-off run, a second hold round on those parasitics
into `release_eco2`, and then the full sign-off run, recorded in runs/signoff.csv, and the project's own scripts on that
database. runs/release2.rst records these variants as rel2, rel2_eco and rel2_eco2.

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
  stream link, the chunk-start write of one union-find lane and the Doppler origin's write enable). Each changes no
  word at the ports under the specification. doc/plan.rst (Verification, Mutants) gives the place, the change and the
  reason of each.
- The flow times both corners in one session with the worse derate of the two, so hold repair is pessimistic at the fast
  corner and adds about 8,000 buffers, most of them on fakeram inputs; its placement-based estimate still left 11.8 ps of
  macro-input hold and 39.3 ps of shift-mode input hold to the sign-off parasitics (route3), which the timing ECO repairs.
- The tree step balances the clock gates by placement-estimated arrivals, which put u_neighbor_gate's 3,322 flops 58 ps
  early on the sign-off parasitics; the ECO's gate balance mends it (route3y), not the tree step itself.
- 59 routed clock wires leave their layer range (rel2_eco2); the causes are listed in signoff/pending and runs/route3.rst.
- The timing ECO routes the whole block again (about 55 minutes and 40 GB on 12 threads): a partial re-route stopped
  twice on DRT-1231. Nothing else that needs memory may run beside it; the kernel ended one ECO's routing that ran beside
  a sign-off run.
- The timing ECO's session times the nets that it creates without wires and the nets that it splits with their old
  sign-off parasitics. With the 10 ps margin five endpoints ended 0.5 to 2.2 ps short once routed (release_eco of
  c9cf047); with 20 ps one fakeram input held at 20 ps in the session ended 1.4 ps short (rel2_eco). make release
  therefore runs a second hold round on the first ECO's sign-off parasitics, which costs a further sign-off run and a
  whole re-route (about 50 minutes). The earlier second rounds of c9cf047 (RSZ-0074, then 7,069 moved cells and
  GRT-0116) were not understood; at b75483a the same command moved 277 cells and routed cleanly.
- A second hold round that routed only the changed nets (ECO_ROUTE_SCOPE=changed) left 340 markers between clock
  wires of the neighbouring flops and the rails (runs/release2.rst); make release routes every net again.
- make finish re-merges the GDS on every call (ORFS's merge rule has a phony prerequisite), so two make targets that
  both depend on finish must not run at the same time; run them in one make, or with -o finish once it is built.
- A stage reruns when the content of its inputs changes (scripts/stage_stamps.py): the project files that it reads,
  the kit and ORFS's own scripts. The tool binaries and the Makefile's recipe text are not part of the keys, and any
  change to flow/config.mk reruns the flow from synthesis. Variants built before these keys existed have none, and the
  stage targets refuse them rather than rebuild over them.
- The layout checks of sign-off on the routed database judge macros by their abstracts; fakeram timing and power are
  estimates from typical-only views.
