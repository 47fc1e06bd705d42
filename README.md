# Sundog-PCC

Sundog-PCC is the point-cloud clustering engine of an automotive radar processor. It takes one frame of up to 1,024
detections from the radar DSP on a 64-bit valid/ready stream, bins them into a 32 x 16 x 4 range-azimuth-Doppler grid,
runs DBSCAN (core points, cluster merge by union-find, border points) and returns one 128-bit record per cluster and a
frame summary on a second stream. It is one flat block on ASAP7 with ten fakeram macros, clocked at 800 MHz (core_clk)
with both streams on a 600 MHz asynchronous dsp_clk, and it is handed to chip integration as a hard macro
(doc/integration.rst).

![Routed layout of release 1.0 (run rel3_eco2): macros gray, logic blue, clock and hold buffers green, pins red](runs/rel3_eco2.png)

The cell table stands unrotated at the west edge with its pins facing east, the sort list and the four detection banks
along the north edge, the union table and moment macros at the north-east corner, and the stream pins along the south
edge. The die is 346.14 x 174.15 um, fixed at RTL freeze.

## Status
Release 1.0 (tag v1.0) is the database rel3_eco2, built by `make release NUM_CORES=12` at commit 4bb156b in a fresh worktree
(runs/release3.rst). The command ran from an empty build folder at b0e176f and stopped after the first ECO on a make
rule that 4bb156b fixes; it then ran again at 4bb156b as one command, keeping the flow stages, whose inputs were
unchanged in content, and running every later step again. Its recorded sign-off run **signoff-rel3_eco2 ended in
SIGNOFF PASS** (27 groups passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record), in both
modes at every corner; runs/signoff.csv holds its figures. The lock group is not applicable in the worktree and passed
in this checkout on the same limits file. The hand-off views were written from rel3_eco2 by `make views` at commit
4a61666 and are committed under views/ (57eb068), and `signoff run --only rebuilt,lock` passed on them.

Work after the tag left the flow's stages, the timing ECO and the checks as they were (flow files of the stages,
constraints/ and scripts/stage_stamps.py as at 38c941a) and added a clock-layer ECO after them (make clock-eco,
flow/clock_layers.tcl, flow/clock_route.tcl; make release now ends with it through make release-final). Run on
rel3_eco2 into release_clk (runs/clock_layers.rst, run rel3_clk; passes at 5d0c0f7 and 7b2e3c7, not one command),
it put every clock net on its layers: make check-layout's clock_layers passes there with 0 wires off. Its sign-off
run signoff-release_clk ended in **SIGNOFF FAIL** on drc (10 deck markers, M4 spacing and V5 spacing), routing (40
router-rule markers) and rebuilt (no views for that variant), with setup +42.5 ps and hold +17.7 ps; release_clk is
therefore not signed off and release 1.0 stays rel3_eco2. The markers that failed were found at their cause
(runs/clock_layers.rst, section "Repair passes on release_clk"): a pass under blockages rewrites nets that have no
guides beside its blockages and does not report what it leaves there, and the router does not cost a trunk net's
cuts against its own. New repair passes route the signal nets of the markers of a pass without blockages again, and
trunk passes route trunk nets with markers of their own cuts again with the via layer blocked there. Run as a trial
on release_clk (trial rel3_clkt, thirteen passes at five commits, so not a release), they left a database (variant
release_clkr) on which make check-layout's clock_layers passes with 0 wires off and whose sign-off run
signoff-release_clkr passed 29 groups, drc and routing among them, with setup +42.5 ps and hold +17.7 ps, and failed
only rebuilt (no views for that variant): **SIGNOFF FAIL**, so it is not signed off. Trials and records of the earlier pre-route, the ECO
session's hold view and the clock gate arrivals are in runs/release4.rst, runs/hold_margin.rst and
runs/gate_balance.rst.

The project's own scripts pass on rel3_eco2 except two, which stand in signoff/pending with figure and cause, so the
block is not fully closed: the clock-layer report finds 58 clock wires off their layers (runs/clock_layers.rst), and
utilization is 35.5% against the 53% starting figure, which the frozen outline cannot reach. `signoff run
signoff/sundog_pcc.toml -D variant=release_eco2 --release` on rel3_eco2 at commit 57eb068 also ended in **SIGNOFF
PASS** (30 passed, lock, rebuilt and record among them; not applicable: frozen, antenna, levels, faults). The release
bars do not read the project's own pending rows, so the two open items above stand beside that verdict.


| Target | Limit | Measured | Run |
|---|---|---|---|
| Workload frame, clustered scene | at most 40,000 cycles | 26,384 cycles | signoff-rel3_eco2 (bench) |
| Worst measured frame (one detection per cell) | at most 40,000 cycles | 27,528 cycles | signoff-rel3_eco2 (bench) |
| Bench runs on RTL, synthesized and final netlists | all pass | all pass | signoff-rel3_eco2 (bench, gatesim) |
| Line and branch coverage | 90% | 99.8% lines, 99.5% branches | signoff-rel3_eco2 |
| Mutants caught, all / control | 85% / 70% | 96.7% / 80% (29 of 30, 16 of 20) | signoff-rel3_eco2 |
| Equivalence, synthesized against final netlist | equivalent | 11,017 of 11,017 registers proved | signoff-rel3_eco2 |
| Setup, func, SS with aged derate and 5% OCV | at least 0 | +42.6 ps | signoff-rel3_eco2 |
| Hold, func and shift, every corner | at least 0 | +17.5 ps (SS), +29.6 ps (TT), +19.5 ps (FF) | signoff-rel3_eco2 |
| Transition, data / clock pins | 150 / 60 ps | passed; clock 59.1 ps at TT | signoff-rel3_eco2 |
| Static IR drop | at most 2% | 1.22% VDD, 1.39% VSS | signoff-rel3_eco2 |
| DRC deck, LVS (no class beyond a stock block's) | none | passed | signoff-rel3_eco2 |
| Die area | at most 60,281 um2 | 60,280 um2 | signoff-rel3_eco2 (goals) |
| Scan shift through all eight chains, final netlist | every chain | passed, 11,013 flops | make scan-sim-final, rel3_eco2 |
| Clock skew per domain (register arrival spread) | 80 ps | core_clk 62.2 ps, dsp_clk 19.2 ps at SS | make check-layout, rel3_eco2 |
| Clock trunks on M5-M7, leaves on M2-M4 | no wire off | 58 wires off, open; 0 on the trial rel3_clkt (release_clkr: every sign-off group but rebuilt passed; not one commit, not a release) | make check-layout, rel3_eco2 and rel3_clkt |
| SLVT share of cells | at most 25% | 4.9% | make check-layout, rel3_eco2 |
| Utilization | 53% starting figure | 35.5%, open (frozen 2:1 outline) | make check-layout, rel3_eco2 |
| Liberty views against the block's port timing | within 5 ps | 3.11 ps (SS), 1.30 ps (FF) | make check-views, rel3_eco2 |
| Synthesized cells against 1.5 x the planned 100,000 | at most 150,000 | 66,187 | signoff-rel3_eco2 (size) |
| Test command in a fresh clone, bare environment | exit 0, about 20 min | exit 0 in 1,028 s (NUM_CORES=4) | bash .ci/run in a fresh clone of 8c34eed, env -i, empty HOME |

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It checks the generated cases, runs the model's unit tests, the sign-off command's function groups
(`signoff run signoff/sundog_pcc.toml --only lock,design,bench,coverage,mutants`) and the four-state simulation, then
the flow through placement, the floorplan check, the scan shift simulation, the tests of the project's own scripts on
their bad inputs, and `signoff run --early` on the placed database.

To rebuild every result from the committed files in an empty build folder (on 12 threads about three hours to
release_eco2, then the clock-layer ECO, six passes of about 25 minutes at most, and the sign-off runs):

    make release NUM_CORES=12

It runs `make release-eco`: the flow to GDS in the variant `release`, its sign-off run, the timing ECO into
`release_eco` (20 ps hold margin) and its sign-off run, and a second hold round into `release_eco2`; then `make
release-final`: the clock-layer ECO into `release_clk` (flow/clock_layers.tcl: clock nets off their layers routed
again alone under hard layers with every other net's wires typed FIXED, then a clean and a repair pass on the
router's markers; one openroad session a pass, six passes of up to about 25 minutes and 45 GB; a pass whose inputs
are unchanged in content is not run again), sign-off's parasitics group alone, the hand-off views into
build/views/release_clk/, and the full sign-off run (recorded in runs/signoff.csv) with the project's own scripts and
the view checks on that database. `make release-final` alone restarts from the clock-layer ECO.

Other targets: the flow stages `make synth`, `place`, `cts`, `grt`, `route`, `finish` (each restarts from the first
stage whose inputs changed in content), `make signoff` (sign-off and own scripts on the final database), `make eco`, `make clock-eco`,
`make layout-picture` (runs/ picture from the flow's final clock picture, with ImageMagick),
`make check-layout`, `make scan-sim-final`, `make fourstate`, `make check-views`, and `make tests` (with `make test-fixed-wires`),
`make test-check-layout` and `make test-views` (each own check on its bad inputs).

## Tools

The project needs the machine's installed tools and nothing else: `signoff` (the project's sign-off command; only
SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts in /opt/orfs, Yosys with read_slang, Verilator, Icarus
Verilog, KLayout with its Python module, Python 3, tclsh, and ImageMagick's convert for `make layout-picture`.

## Repository

| Path | Content |
|---|---|
| doc/plan.rst | the specification: units, memories, phases, clocking, budgets, floorplan, verification |
| doc/interface.rst | what is seen at the ports and registers, enough to verify from |
| doc/integration.rst | notes for chip integration: outline, pins, supplies, clocks, resets, test, views |
| doc/design_review.rst | failing cases worked through the plan, their fixes and the runs that cover them |
| rtl/, tb/, model/ | the SystemVerilog RTL, the self-checking testbench, the Python reference model |
| constraints/, tech/ | SDC by mode with the derate file; the technology set-up script |
| flow/, scripts/ | the flow configuration and hooks; own checks, view writers, scan simulation |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| views/ | the committed LEF and Liberty views of release 1.0 (generated by `make views`) |
| runs/ | the runs table and a record of each run that decided something |

## Open items
- Clock layers: rel3_eco2, the release, has 58 clock wires off their layers. The clock-layer ECO puts every clock net
  on its layers; on release_clk its repair passes (trial rel3_clkt, runs/clock_layers.rst) left no routing or deck
  marker (signoff-release_clkr: every group but rebuilt passed). No make release of one commit has run with them,
  and with twelve passes of about 23 minutes the command is longer than a session: a blockage pass rewrites nets without guides beside its blockages, so each pass under blockages
  needs a clean and a repair pass after it. Keeping every other net's wires out of the router's reach (the router's
  reader marks a net fixed when its wire is of type FIXED: OpenROAD's drt io.cpp, read, not tried) would remove
  those rounds: in a trial of the first trunk pass with every other net FIXED, the router changed none of 86,854
  such nets (runs/clock_layers.rst, scripts/trials/fixed_trial.sh). It is not in the flow yet.
- Utilization stays at 35.5% in the frozen outline (doc/plan.rst, RTL freeze).
- Hold repair costs about 16,800 buffers: 8,625 in the flow, most on fakeram inputs, and 8,221 in the two ECO rounds,
  most on scan shift paths. Measured on rel3_eco (runs/hold_margin.rst), the endpoints that the ECO held at its 20 ps
  margin moved by at most 7.3 ps (func, FF) and 12.3 ps (shift, SS) at sign-off; the larger moves, up to 27.7 ps, are
  on nets that the ECO split (the detection banks' wd_in[54] and wd_in[59]), which the session times with the old
  nets' parasitics. Estimated parasitics for split nets and a margin of about 13 ps are the next step; the margin
  stays at 20 ps until a run shows them.
- The clock gates are balanced in the timing ECO, not in the tree stage: no estimate before routing sees sign-off's
  57.8 ps offset of u_neighbor_gate (global route 19.9 ps, placement 1.0 to 17.2 ps; runs/gate_balance.rst).
- Five mutants survive; doc/plan.rst (Verification, Mutants) gives each with its argument.
- make release takes about four hours on 12 threads, and its ECO routing peaks near 40 GB: nothing that needs
  memory may run beside it. make finish re-merges the GDS on every call, so two targets that depend on finish must not
  run at the same time.
- fakeram timing, power and IR figures rest on the typical-only views and are estimates; the layout checks judge the
  macros by their abstracts.
