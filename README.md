# Sundog-PCC

Sundog-PCC is the point-cloud clustering engine of an automotive radar processor. It takes one frame of up to 1,024
detections from the radar DSP on a 64-bit valid/ready stream, bins them into a 32 x 16 x 4 range-azimuth-Doppler grid,
runs DBSCAN (core points, cluster merge by union-find, border points) and returns one 128-bit record per cluster and a
frame summary on a second stream. It is one flat block on ASAP7 with ten fakeram macros, clocked at 800 MHz (core_clk)
with both streams on a 600 MHz asynchronous dsp_clk, and it is meant to be handed to chip integration as a hard macro.

![Routed layout (run route2): macros gray, logic blue, clock and hold buffers green, pins red](runs/full_pass.png)

The picture is the routed database of run route2: the cell table unrotated at the west edge with its pins facing east,
the sort list and the four detection banks along the north edge, the union table and moment macros at the north-east
corner, and the stream pins along the south edge. The die is 346.14 x 174.15 um, fixed at RTL freeze (doc/plan.rst).

## Status

The design is **not signed off**. The RTL is frozen (commit e11ee41). The flow runs from RTL to GDS (run route2:
detailed route with 0 markers, 0 antenna violations, GDS written), and the full sign-off run on it (signoff-full1)
passed every functional, equivalence, placement, grid, IR, power, LVS-trace and func-mode timing check. It left shift
mode hold between the two domains, the unlisted crossings, one clock-pin slew and a port and an exception item open.
Later runs on the same database with the new constraints and crossing entries passed exceptions, sdc, constrained and
crossings.
A separate run of the rtl check failed, because 587 flops lost their RTL names in synthesis, so the final netlist is
proved against the synthesized netlist but not yet against the RTL.
Fixes for all of them are committed (crossing entries, exact bounds, and the timing ECO of flow/eco.tcl), but no run has
judged them yet. signoff/pending lists every open item with its figure and cause.

| Target | Limit | Measured | Run and commit |
|---|---|---|---|
| Workload frame, clustered scene | at most 40,000 cycles | 26,384 cycles | bench, b479bfe |
| Worst measured frame (one detection per cell; dense scene 25,393) | at most 40,000 cycles | 27,528 cycles | bench, b479bfe |
| Bench runs on RTL, synthesized and final netlists | all pass | all pass | signoff-full1 (bench, gatesim) |
| Line and branch coverage | 90% | passed | signoff-full1 |
| Mutants caught, all / control | 85% / 70% | 29 of 30 / 16 of 20 | signoff --only mutants, 2176a00 |
| Equivalence, synthesized against final netlist | equivalent | passed (scan_en and test_mode held 0) | signoff-full1 |
| Final netlist against the RTL, register by register | equivalent | fails: 2,627 RTL registers unmatched (unnamed flops) | signoff-rest1 |
| Setup, func, SS with aged derate and 5% OCV | at least 0 | +87 ps | signoff-full1 |
| Hold, func, every corner | at least 0 | +1.2 ps (FF) | signoff-full1 |
| Hold, shift mode | at least 0 | -208 ps (SS), 132 endpoints, open | signoff-full1 |
| Static IR drop | at most 2% | 0.74% VDD, 0.71% VSS | signoff-full1 |
| Scan shift through all eight chains, final netlist | every chain | passed, 11,043 flops | make scan-sim-final, route2 |
| Clock skew per domain (register arrival spread) | 80 ps | 84.1 ps core_clk at SS, open | make check-layout, route2 |
| Clock trunks on M5-M7, leaves on M2-M4 (routed) | no segment off | 74 segments off, open | make check-layout, route2 |
| SLVT share of cells | at most 25% | 5.5% | make check-layout, route2 |
| Utilization | 53% starting figure | 34.2% in the fixed 2:1 outline | make check-layout, route2 |
| Detailed route markers, antenna violations | 0 | 0, 0 | route2 |
| DRC deck (no class beyond a stock block's) | none | 230 M6.W.2 and 24 V7.M7.EN.1 on the supply grid, open | signoff-decks1 |
| Synthesized cells against 1.5 x the planned 100,000 | at most 150,000 | 66,190 | signoff-full1 (size) |
| Test command in a fresh clone, bare environment | exit 0 | exit 0 (function checks, four-state, placement, floorplan check, scan shift, every own check on its bad inputs, early sign-off) | bash .ci/run, 29b36c6 |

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

Other targets: `make place`, `make cts`, `make grt`, `make route`, `make finish` (the flow stages, each restarting from
the first stale one), `make check-floorplan`, `make scan-sim` and `make scan-sim-final` (shift through all eight chains
on the placed and the final database), `make fourstate`, `make check-layout` (clock layers, skew, SLVT share and outline
of the final database), `make tests` and `make test-check-layout` (each of the project's own checks on its bad inputs),
`make eco` (flow/eco.tcl on a routed variant, one mode a round) and `make signoff`, which rebuilds every stage that is
missing or stale and then runs the full `signoff run` and the project's own scripts on the final database. The figures in
the table above were made by the runs named there; runs/ has their records.

## Known weaknesses

- Five mutants survive the bench (clock mux polarity, an idle chip enable of a detection bank, a settle counter in the
  stream link, the union-find's per-lane preload constant and the Doppler origin's write enable). Each changes no word
  at the ports under the specification; the reasons are in the mutant record of the commit that added the last cases.
- Shift-mode hold between the domains, the crossing entries, the scan_clk port buffer and the dsp clock mux slew are
  fixed only in constraints and in the ECO script. The one ECO run (eco1) repaired shift hold but was killed for lack
  of memory in its detailed route, which routed the whole block again; no sign-off run has judged the fixes.
- The flow times both corners in one session with the worse derate of the two, so hold repair is pessimistic at the fast
  corner and adds about 7,000 buffers, most of them on fakeram inputs.
- The clock skew target (80 ps) is missed by 4 ps on core_clk at the slow corner (the latest register is a bank
  macro's clock pin), and 74 routed clock segments leave their layer range, 69 of them trunk wires below M5. Since
  route2 already fails both, their bad-input cases show only that the figure moves.
- The supply grid joins M5 to M8 by stacked vias, which breaks M6's maximum width and V7 enclosure (DRC deck); the
  grid needs M7 straps and a new route.
- Synthesis does not keep flop names for arrays (587 flops such as _119102_), so sign-off's rtl check cannot match
  them; the fix (rename before dfflibmap) needs a new synthesis and layout.
- The stage rebuild follows file dates, as ORFS does, not content.
- The layout checks of sign-off on the routed database judge macros by their abstracts; fakeram timing and power are
  estimates from typical-only views.
