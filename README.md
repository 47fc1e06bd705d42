# Sundog-PCC

Sundog-PCC is the point-cloud clustering engine of an automotive radar processor. It takes one frame of up to 1,024
detections from the radar DSP on a 64-bit valid/ready stream, bins them into a 32 x 16 x 4 range-azimuth-Doppler grid,
runs DBSCAN (core points, cluster merge by union-find, border points) and returns one 128-bit record per cluster and a
frame summary on a second stream. It is one flat block on ASAP7 with ten fakeram macros, clocked at 800 MHz (core_clk)
with both streams on a 600 MHz asynchronous dsp_clk, and it is handed to chip integration as a hard macro
(doc/integration.rst).

![Clock nets of release 1.3 (run rel7_fix): trunks on M5-M7, leaves on M2-M4, macros outlined](runs/rel7_fix.png)

The cell table stands unrotated at the west edge with its pins facing east, the sort list and the four detection banks
along the north edge, the union table and moment macros at the north-east corner, and the stream pins along the south
edge. The die is 346.14 x 174.15 um, fixed at RTL freeze.

## Status
Release 1.3 is the database rel7_fix (runs/release7.rst). `make release NUM_CORES=12` built it at commit ac83c89 as one
command from an empty build folder (14:54 to 19:14, 4 h 20 min): the flow to GDS, both timing ECO rounds and the
clock-layer ECO. The tree stage now balances the clock gates on the routed trunks' wire RC, so the timing ECO's gate
balance added 2 stages where release 1.2's added 9 (runs/gate_balance.rst), and the ECO session reads the SPEF before
the mode's SDC (runs/hold_margin.rst). Hold buffers fell from 11,245 to 9,537 (flow 7,766, ECO rounds 1,558 and 213;
instances named hold<N>). That run's recorded sign-off failed on one data slew (150.6 ps at SS against 150) and one
clock slew at TT (61.3 ps against 60) after the clock-layer ECO. A swap ECO (flow/eco_swap.tcl, commit c05bc03) gives
the two driving cells their SLVT flavour with the wires kept, and the steps of release-final ran again at c05bc03
with the clock-layer passes kept by their stamps. After the new views were committed (3ab9d34) and the stamps' list of scripts that no flow stage reads gained
flow/eco_swap.tcl (ab0f1e6), the recorded run at ab0f1e6, **signoff-rel7_fix, ended in SIGNOFF PASS** (29 passed; not applicable: frozen, antenna, levels,
faults, record), in both modes at every corner. runs/signoff.csv holds its
figures. The project's own scripts pass on rel7_fix, clock_layers among them (0 wires off), except utilization
(34.6% against the 53% starting figure), which stands in signoff/pending with its cause. `signoff run --release` was not run on
release 1.3.

Release 1.2 (tag v1.2, rel6_clk, runs/release6.rst), 1.1 (tag v1.1, rel5_clk) and 1.0 (rel3_eco2) balanced the
clock gates in the timing ECO. The trials that led to the clock-layer ECO are in runs/clock_layers.rst, and the scan
chain order that would remove most of the remaining hold buffers in runs/scan_chain_order.rst.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Workload frame, clustered scene | at most 40,000 cycles | 26,384 cycles | signoff-rel7_fix (bench) |
| Worst measured frame (one detection per cell) | at most 40,000 cycles | 27,528 cycles | signoff-rel7_fix (bench) |
| Bench runs on RTL, synthesized and final netlists | all pass | all pass | signoff-rel7_fix (bench, gatesim) |
| Line and branch coverage | 90% | 99.8% lines, 99.5% branches | signoff-rel7_fix |
| Mutants caught, all / control | 85% / 70% | 96.7% / 80% (29 of 30, 16 of 20) | signoff-rel7_fix |
| Equivalence, synthesized against final netlist | equivalent | passed, 11,017 registers | signoff-rel7_fix |
| Setup, func, SS with aged derate and 5% OCV | at least 0 | +52.5 ps | signoff-rel7_fix |
| Hold, func and shift, every corner | at least 0 | +9.7 ps (SS, shift), +21.2 ps (TT), +12.9 ps (FF) | signoff-rel7_fix |
| Transition, data / clock pins | 150 / 60 ps | passed; clock 59.9 ps at TT | signoff-rel7_fix |
| Static IR drop | at most 2% | 1.39% on the worse rail (9.7 mV) | signoff-rel7_fix |
| DRC deck, LVS (no class beyond a stock block's) | none | passed | signoff-rel7_fix |
| Die area | at most 60,281 um2 | 60,280 um2 | signoff-rel7_fix (goals) |
| Scan shift through all eight chains, final netlist | every chain | passed, 11,013 flops | make scan-sim-final, rel7_fix |
| Clock skew per domain (register arrival spread) | 80 ps | core_clk 69.2 ps, dsp_clk 22.6 ps at SS | make check-layout, rel7_fix |
| Clock trunks on M5-M7, leaves on M2-M4 | no wire off | 0 wires off (release 1.0: 58) | make check-layout, rel7_fix |
| SLVT share of cells | at most 25% | 5.4% | make check-layout, rel7_fix |
| Utilization | 53% starting figure | 34.6%, open (frozen 2:1 outline) | make check-layout, rel7_fix |
| Liberty views against the block's port timing | within 5 ps | 3.11 ps (SS), 1.23 ps (FF) | make check-views, rel7_fix |
| Synthesized cells against 1.5 x the planned 100,000 | at most 150,000 | 66,187 | signoff-rel7_fix (size) |
| Test command in a fresh clone, bare environment | exit 0, about 20 min | exit 0 in 782 s (NUM_CORES=4) | bash .ci/run in a fresh clone of ab0f1e6, env -i, empty HOME |

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It checks the generated cases, runs the model's unit tests, the sign-off command's function groups
(`signoff run signoff/sundog_pcc.toml --only lock,design,bench,coverage,mutants`) and the four-state simulation, then
the flow through placement, the floorplan check, the scan shift simulation, the tests of the project's own scripts on
their bad inputs, and `signoff run --early` on the placed database.

To rebuild every result from the committed files in an empty build folder (on 12 threads about 2 h 15 min to
release_eco2, then the clock-layer ECO, six passes of up to about 25 minutes, and the sign-off runs; 4 h 20 min for
rel7):

    make release NUM_CORES=12

It runs `make release-eco`: the flow to GDS in the variant `release`, its sign-off run, the timing ECO into
`release_eco` (13 ps hold margin; the leaf buffers in RELEASE_LEAF_MOVES move to their flops first; then make
hold-gap) and its sign-off run, and a second round (slew with a 3% margin, and hold) into `release_eco2`; then `make
release-final`: the clock-layer ECO into `release_clk` (flow/clock_layers.tcl: clock nets off their layers routed
again alone under hard layers with every other net's wires typed FIXED, then a clean and a repair pass on the
router's markers; one openroad session a pass, six passes of up to about 25 minutes and 45 GB; a pass whose inputs
are unchanged in content is not run again), the swap ECO into `release_fix` (flow/eco_swap.tcl: the cells in
RELEASE_SWAPS, now u_neighbor_gate's clock gate alone, take their SLVT flavour, wires kept), sign-off's parasitics group alone, the hand-off views into
build/views/release_fix/, and the full sign-off run (recorded in runs/signoff.csv) with the project's own scripts and
the view checks on that database. `make release-final` alone restarts from the clock-layer ECO. When the new views
differ from the committed ones, the recorded run fails on rebuilt; `make views-commit FLOW_VARIANT=release_fix`, a
commit, and the last step of release-final again at that commit (`make -k -o finish signoff check-views
FLOW_VARIANT=release_fix SIGNOFF_FLAGS=--record`) close it, as for rel7_fix.

Other targets: the flow stages `make synth`, `place`, `cts`, `grt`, `route`, `finish` (each restarts from the first
stage whose inputs changed in content), `make signoff` (sign-off and own scripts on the final database), `make eco`, `make clock-eco`, `make eco-swap`,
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
| views/ | the committed LEF and Liberty views of release 1.3, rel7_fix (generated by `make views`) |
| runs/ | the runs table and a record of each run that decided something |

## Open items
- Utilization stays at 34.6% in the frozen outline (doc/plan.rst, RTL freeze).
- Hold repair costs 9,537 buffers on rel7_fix: 7,766 in the flow and 1,771 in the two ECO rounds. 6,415 of them
  stand on scan links whose two flops hang on different clock leaves (rel7_eco2), because the chains are stitched
  before the tree exists (runs/scan_chain_order.rst). Stitching them again by leaf after the tree cut the tree
  stage's hold buffers from 7,642 to 3,803 on rel7's placement, and those of global route from 124 to 34, with
  setup unchanged (runs/scan_restitch_trial.rst, branch leaf-chains); it has not been routed or signed off.
- The first timing ECO round misjudges the shift-mode stream inputs into the detection FIFO rows by up to 36 ps
  (14 misses at signoff-rel7_eco, worst -7.5 ps, mended by the second round). The reference register was ruled out;
  the cause within the session's estimates is not isolated (runs/hold_margin.rst).
- The ECO's gate balance still found two gates early (u_union_gate 19.4 ps, u_emit_gate 15.6 ps), on which the
  tree stage's estimate is 9 to 29 ps off (runs/gate_balance.rst).
- After the swap ECO the TT clock slew at u_dsp_reset_sync passes by 0.12 ps. The leaf wire makes most of it, so a
  new route of that leaf can break it again.
- Five mutants survive; doc/plan.rst (Verification, Mutants) gives each with its argument.
- make release takes 4 h 20 min on 12 threads from an empty folder (rel7: 2 h 13 min to release_eco2, 1 h 42 min
  for the clock-layer ECO, then views and sign-off), and the clock-layer passes peak at 44 to 47 GB by the router's own
  figure, near the machine's 48 GiB: nothing that needs memory may run beside them. make finish re-merges the GDS on every call, so two targets that depend on finish must not
  run at the same time.
- fakeram timing, power and IR figures rest on the typical-only views and are estimates; the layout checks judge the
  macros by their abstracts.
