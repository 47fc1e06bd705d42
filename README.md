# Sundog-PCC

Sundog-PCC is the point-cloud clustering engine of an automotive radar processor. It takes one frame of up to 1,024
detections from the radar DSP on a 64-bit valid/ready stream, bins them into a 32 x 16 x 4 range-azimuth-Doppler grid,
runs DBSCAN (core points, cluster merge by union-find, border points) and returns one 128-bit record per cluster and a
frame summary on a second stream. It is one flat block on ASAP7 with ten fakeram macros, clocked at 800 MHz (core_clk)
with both streams on a 600 MHz asynchronous dsp_clk, and it is handed to chip integration as a hard macro
(doc/integration.rst).

![Clock nets of release 1.1 (run rel5_clk): trunks on M5-M7, leaves on M2-M4, macros outlined](runs/rel5_clk.png)

The cell table stands unrotated at the west edge with its pins facing east, the sort list and the four detection banks
along the north edge, the union table and moment macros at the north-east corner, and the stream pins along the south
edge. The die is 346.14 x 174.15 um, fixed at RTL freeze.

## Status
Release 1.1 is the database rel5_clk, built from an empty build folder by `make release-eco NUM_CORES=12` at commit
7b977b9 and `make release-final NUM_CORES=12` at 6b2be6e (runs/release5.rst). Between those commits only the
clock-layer ECO, the release-final recipe, tests and records changed, so no input of the flow stages or of the timing
ECO differs, and the result is the one that `make release` gives at 6b2be6e. The flow and the timing ECOs repeated
release 1.0's figures exactly (12 threads). The clock-layer ECO, with every net that a pass does not route typed
FIXED for the router, put every clock net on its layers in six passes (1 h 46 min) and changed no other net. The
recorded sign-off run **signoff-rel5_clk ended in SIGNOFF PASS** (29 passed, lock, rebuilt, routing and drc among
them; not applicable: frozen, antenna, levels, faults, record), in both modes at every corner, after the views of
this database were committed (6b46295) and the last step of release-final ran again at that commit. runs/signoff.csv
holds its figures. `signoff run signoff/sundog_pcc.toml -D variant=release_clk --release` at 29c59ef, with those
figures committed, also ended in **SIGNOFF PASS** (30 passed, record among them). The project's own scripts pass on rel5_clk, clock_layers among them (0 wires off), except
utilization (35.5% against the 53% starting figure), which stands in signoff/pending with its cause.

Release 1.0 (tag v1.0, rel3_eco2, runs/release3.rst) had the same flow and timing ECO and 58 clock wires off their
layers. The trials that led to the clock-layer ECO are in runs/clock_layers.rst; those of the pre-route, the ECO
session's hold view and the clock gate arrivals in runs/release4.rst, runs/hold_margin.rst and runs/gate_balance.rst.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Workload frame, clustered scene | at most 40,000 cycles | 26,384 cycles | signoff-rel5_clk (bench) |
| Worst measured frame (one detection per cell) | at most 40,000 cycles | 27,528 cycles | signoff-rel5_clk (bench) |
| Bench runs on RTL, synthesized and final netlists | all pass | all pass | signoff-rel5_clk (bench, gatesim) |
| Line and branch coverage | 90% | 99.8% lines, 99.5% branches | signoff-rel5_clk |
| Mutants caught, all / control | 85% / 70% | 96.7% / 80% (29 of 30, 16 of 20) | signoff-rel5_clk |
| Equivalence, synthesized against final netlist | equivalent | 11,017 of 11,017 registers proved | signoff-rel5_clk |
| Setup, func, SS with aged derate and 5% OCV | at least 0 | +42.5 ps | signoff-rel5_clk |
| Hold, func and shift, every corner | at least 0 | +17.7 ps (SS), +29.6 ps (TT), +19.5 ps (FF) | signoff-rel5_clk |
| Transition, data / clock pins | 150 / 60 ps | passed; clock 59.1 ps at TT | signoff-rel5_clk |
| Static IR drop | at most 2% | 1.22% VDD, 1.39% VSS | signoff-rel5_clk |
| DRC deck, LVS (no class beyond a stock block's) | none | passed | signoff-rel5_clk |
| Die area | at most 60,281 um2 | 60,280 um2 | signoff-rel5_clk (goals) |
| Scan shift through all eight chains, final netlist | every chain | passed, 11,013 flops | make scan-sim-final, rel5_clk |
| Clock skew per domain (register arrival spread) | 80 ps | core_clk 62.3 ps, dsp_clk 19.2 ps at SS | make check-layout, rel5_clk |
| Clock trunks on M5-M7, leaves on M2-M4 | no wire off | 0 wires off (rel3_eco2, release 1.0: 58) | make check-layout, rel5_clk |
| SLVT share of cells | at most 25% | 4.9% | make check-layout, rel5_clk |
| Utilization | 53% starting figure | 35.5%, open (frozen 2:1 outline) | make check-layout, rel5_clk |
| Liberty views against the block's port timing | within 5 ps | 3.11 ps (SS), 1.30 ps (FF) | make check-views, rel5_clk |
| Synthesized cells against 1.5 x the planned 100,000 | at most 150,000 | 66,187 | signoff-rel5_clk (size) |
| Test command in a fresh clone, bare environment | exit 0, about 20 min | exit 0 in 904 s (NUM_CORES=4) | bash .ci/run in a fresh clone of 5296e52, env -i, empty HOME |

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It checks the generated cases, runs the model's unit tests, the sign-off command's function groups
(`signoff run signoff/sundog_pcc.toml --only lock,design,bench,coverage,mutants`) and the four-state simulation, then
the flow through placement, the floorplan check, the scan shift simulation, the tests of the project's own scripts on
their bad inputs, and `signoff run --early` on the placed database.

To rebuild every result from the committed files in an empty build folder (on 12 threads about 2 h 20 min to
release_eco2, then the clock-layer ECO, six passes of up to about 25 minutes, and the sign-off runs):

    make release NUM_CORES=12

It runs `make release-eco`: the flow to GDS in the variant `release`, its sign-off run, the timing ECO into
`release_eco` (20 ps hold margin) and its sign-off run, and a second hold round into `release_eco2`; then `make
release-final`: the clock-layer ECO into `release_clk` (flow/clock_layers.tcl: clock nets off their layers routed
again alone under hard layers with every other net's wires typed FIXED, then a clean and a repair pass on the
router's markers; one openroad session a pass, six passes of up to about 25 minutes and 45 GB; a pass whose inputs
are unchanged in content is not run again), sign-off's parasitics group alone, the hand-off views into
build/views/release_clk/, and the full sign-off run (recorded in runs/signoff.csv) with the project's own scripts and
the view checks on that database. `make release-final` alone restarts from the clock-layer ECO. When the new views
differ from the committed ones, the recorded run fails on rebuilt; `make views-commit FLOW_VARIANT=release_clk`, a
commit, and the last step of release-final again at that commit (`make -k -o finish signoff check-views
FLOW_VARIANT=release_clk SIGNOFF_FLAGS=--record`) close it, as for rel5_clk.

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
| views/ | the committed LEF and Liberty views of release 1.1, rel5_clk (generated by `make views`) |
| runs/ | the runs table and a record of each run that decided something |

## Open items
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
- make release takes about five hours on 12 threads (rel5: 2 h 20 min to release_eco2, 1 h 53 min for the
  clock-layer ECO, then views and sign-off), and the clock-layer passes peak at 44 to 47 GB by the router's own
  figure, near the machine's 48 GiB: nothing that needs memory may run beside them. make finish re-merges the GDS on every call, so two targets that depend on finish must not
  run at the same time.
- fakeram timing, power and IR figures rest on the typical-only views and are estimates; the layout checks judge the
  macros by their abstracts.
