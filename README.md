# Sundog-PCC

Sundog-PCC is the point-cloud clustering engine of an automotive radar processor. It takes one frame of up to 1,024
detections from the radar DSP on a 64-bit valid/ready stream, bins them into a 32 x 16 x 4 range-azimuth-Doppler grid,
runs DBSCAN (core points, cluster merge by union-find, border points) and returns one 128-bit record per cluster and a
frame summary on a second stream. It is one flat block on ASAP7 with ten fakeram macros, clocked at 800 MHz (core_clk)
with both streams on a 600 MHz asynchronous dsp_clk, and it is handed to chip integration as a hard macro
(doc/integration.rst).

![Clock nets of release 1.2 (run rel6_clk): trunks on M5-M7, leaves on M2-M4, macros outlined](runs/rel6_clk.png)

The cell table stands unrotated at the west edge with its pins facing east, the sort list and the four detection banks
along the north edge, the union table and moment macros at the north-east corner, and the stream pins along the south
edge. The die is 346.14 x 174.15 um, fixed at RTL freeze.

## Status
Release 1.2 is the database rel6_clk, built by `make release NUM_CORES=12` at commit a0958fc (runs/release6.rst). The
flow stages were rel5's, kept because their inputs are unchanged in content; the sign-off runs, both timing ECO
rounds and the clock-layer ECO ran again. The timing ECO now times the nets that it changes on placement estimates and
holds hold at 13 ps instead of 20 ps, and its two rounds added 2,620 hold buffers where release 1.1's added 8,396
(instances named hold<N> in the databases; runs/scan_chain_order.rst). The recorded
run failed only rebuilt against release 1.1's views; the new views were committed (f144b37) and the last step of
release-final ran again there on the same database: **signoff-rel6_clk ended in SIGNOFF PASS** (29 passed; not
applicable: frozen, antenna, levels, faults, record), in both modes at every corner. runs/signoff.csv holds its
figures. The project's own scripts pass on rel6_clk, clock_layers among them (0 wires off), except utilization
(34.7% against the 53% starting figure), which stands in signoff/pending with its cause. `signoff run --release` was
not run on release 1.2.

Release 1.1 (tag v1.1, rel5_clk, runs/release5.rst) and 1.0 (rel3_eco2, runs/release3.rst) had the 20 ps margin.
The trials that led to the clock-layer ECO are in runs/clock_layers.rst; those of the ECO session's hold view and the
clock gate arrivals in runs/hold_margin.rst and runs/gate_balance.rst.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Workload frame, clustered scene | at most 40,000 cycles | 26,384 cycles | signoff-rel6_clk (bench) |
| Worst measured frame (one detection per cell) | at most 40,000 cycles | 27,528 cycles | signoff-rel6_clk (bench) |
| Bench runs on RTL, synthesized and final netlists | all pass | all pass | signoff-rel6_clk (bench, gatesim) |
| Line and branch coverage | 90% | 99.8% lines, 99.5% branches | signoff-rel6_clk |
| Mutants caught, all / control | 85% / 70% | 96.7% / 80% (29 of 30, 16 of 20) | signoff-rel6_clk |
| Equivalence, synthesized against final netlist | equivalent | 11,017 of 11,017 registers proved | signoff-rel6_clk |
| Setup, func, SS with aged derate and 5% OCV | at least 0 | +41.3 ps | signoff-rel6_clk |
| Hold, func and shift, every corner | at least 0 | +14.6 ps (SS), +21.3 ps (TT), +13.2 ps (FF) | signoff-rel6_clk |
| Transition, data / clock pins | 150 / 60 ps | passed | signoff-rel6_clk |
| Static IR drop | at most 2% | 1.22% VDD, 1.39% VSS | signoff-rel6_clk |
| DRC deck, LVS (no class beyond a stock block's) | none | passed | signoff-rel6_clk |
| Die area | at most 60,281 um2 | 60,280 um2 | signoff-rel6_clk (goals) |
| Scan shift through all eight chains, final netlist | every chain | passed, 11,013 flops | make scan-sim-final, rel6_clk |
| Clock skew per domain (register arrival spread) | 80 ps | core_clk 61.1 ps, dsp_clk 19.2 ps at SS | make check-layout, rel6_clk |
| Clock trunks on M5-M7, leaves on M2-M4 | no wire off | 0 wires off (rel3_eco2, release 1.0: 58) | make check-layout, rel6_clk |
| SLVT share of cells | at most 25% | 5.2% | make check-layout, rel6_clk |
| Utilization | 53% starting figure | 34.7%, open (frozen 2:1 outline) | make check-layout, rel6_clk |
| Liberty views against the block's port timing | within 5 ps | 3.16 ps (SS), 1.23 ps (FF) | make check-views, rel6_clk |
| Synthesized cells against 1.5 x the planned 100,000 | at most 150,000 | 66,187 | signoff-rel6_clk (size) |
| Test command in a fresh clone, bare environment | exit 0, about 20 min | exit 0 in 866 s (NUM_CORES=4) | bash .ci/run in a fresh clone of f144b37, env -i, empty HOME |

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
`release_eco` (13 ps hold margin, then make hold-gap) and its sign-off run, and a second hold round into `release_eco2`; then `make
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
`make check-layout`, `make scan-sim-final`, `make fourstate`, `make check-views`, and `make hold-gap` (the timing ECO's hold view against sign-off's), `make tests` (with `make test-fixed-wires` and `make test-hold-gap`),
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
| views/ | the committed LEF and Liberty views of release 1.2, rel6_clk (generated by `make views`) |
| runs/ | the runs table and a record of each run that decided something |

## Open items
- Utilization stays at 35.5% in the frozen outline (doc/plan.rst, RTL freeze).
- Hold repair costs 11,245 buffers on rel6_clk: 8,625 in the flow and 2,620 in the two ECO rounds (rel5: 8,396).
  7,929 of them stand on scan links whose two flops hang on different clock leaves; a chain order that follows the
  leaves would save about 6,000 (an estimate, runs/scan_chain_order.rst). make hold-gap on rel6_eco found the held endpoints within 6.6 ps of sign-off (one at
  14.8 ps), but shift-mode input paths up to 45 ps off: the session picks another reference register than sign-off
  for the input delays, and estimates the clock nets that balance buffers split with the kit's clock RC. The second
  round mended the 9 misses. Both fixes are written but have not run (runs/hold_margin.rst).
- The clock gates are still balanced in the timing ECO. The tree step's estimate puts u_neighbor_gate 40 ps off
  sign-off; with the routed trunk wires' RC (15.5 ohm/um, 0.105 fF/um) every gate comes within 10 ps on rel5's data
  (runs/gate_balance.rst). That change needs a full flow run and has not had one.
- Five mutants survive; doc/plan.rst (Verification, Mutants) gives each with its argument.
- make release takes about five hours on 12 threads from an empty folder (rel5: 2 h 20 min to release_eco2, 1 h 53 min
  for the clock-layer ECO, then views and sign-off; rel6 with the flow kept: 3 h 14 min), and the clock-layer passes peak at 44 to 47 GB by the router's own
  figure, near the machine's 48 GiB: nothing that needs memory may run beside them. make finish re-merges the GDS on every call, so two targets that depend on finish must not
  run at the same time.
- fakeram timing, power and IR figures rest on the typical-only views and are estimates; the layout checks judge the
  macros by their abstracts.
