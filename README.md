# Sundog-PCC

Sundog-PCC is the point-cloud clustering engine of an automotive radar processor. It takes one frame of up to 1,024
detections from the radar DSP on a 64-bit valid/ready stream, bins them into a 32 x 16 x 4 range-azimuth-Doppler grid,
runs DBSCAN (core points, cluster merge by union-find, border points) and returns one 128-bit record per cluster and a
frame summary on a second stream. It is one flat block on ASAP7 with ten fakeram macros, clocked at 800 MHz (core_clk)
with both streams on a 600 MHz asynchronous dsp_clk, and it is handed to chip integration as a hard macro
(doc/integration.rst).

![Clock nets of release 1.4 (run rel8_fix): trunks on M5-M7, leaves on M2-M4, macros outlined](runs/rel8_fix.png)

The cell table stands unrotated at the west edge with its pins facing east, the sort list and the four detection banks
along the north edge, the union table and moment macros at the north-east corner, and the stream pins along the south
edge. The die is 346.14 x 174.15 um, fixed at RTL freeze.

## Status
Release 1.4 is the database rel8_fix (runs/release8.rst). It carries the stream-port fix of ddebf2d: det_ready and
clu_valid close as dsp_rst_n falls, and sign-off times the new path from dsp_rst_n through the synchronizer's clear
pin to both ports (func.sdc follows preset and clear arcs). The build folder started empty in a fresh worktree.
`make release NUM_CORES=12` at ddebf2d built the flow (02:51 to about 03:46); its sign-off run failed the TT clock
slew on one dsp_clk leaf (98.9 ps against 60), whose buffer stood 42 um from most of its flops. The first timing ECO
round now moves that buffer to its flops (RELEASE_LEAF_MOVES, f5dc2e1 and 8896d75), and the second round repairs
slew with a 3% margin as well as hold (728fb27, 6c1db92). make release at f5dc2e1 kept the flow stages by their
stamps and stopped in the first ECO round; the remaining steps of release-eco ran by hand as make release runs them
(first round at 8896d75, second at 6c1db92), and release-final ran at 6c1db92 (the clock-layer ECO, the swap ECO of
u_neighbor_gate's clock gate, sign-off's parasitics). The view writer's check was narrowed to the port figures
(a60f97a), the views were committed (918d074), and the recorded run at 918d074, **signoff-rel8_fix, ended in SIGNOFF
PASS** (29 passed; not applicable: frozen, antenna, levels, faults, record), in both modes at every corner.
runs/signoff.csv holds its figures. Release 1.4 is therefore not the product of one make call at one commit; make
release at 918d074 runs the same steps in one call, and has not been run so.

The swap ECO of release 1.3 (c05bc03) also gave clkbuf_2_1__f_dsp_domain_clk_regs its SLVT flavour, for the reset
synchronizer's leaf; on release 1.4 that leaf is not over the limit, and RELEASE_SWAPS no longer names it.
Release 1.3 (tag v1.3, rel7_fix, runs/release7.rst), 1.2 (tag v1.2, rel6_clk), 1.1 (tag v1.1, rel5_clk) and 1.0
(rel3_eco2) came before the port fix. The trials that led to the clock-layer ECO are in runs/clock_layers.rst, and the
scan chain order that would remove most of the remaining hold buffers in runs/scan_chain_order.rst.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Workload frame, clustered scene | at most 40,000 cycles | 26,384 cycles | signoff-rel8_fix (bench) |
| Worst measured frame (one detection per cell) | at most 40,000 cycles | 27,528 cycles | signoff-rel8_fix (bench) |
| Bench runs on RTL, synthesized and final netlists | all pass | all pass | signoff-rel8_fix (bench, gatesim) |
| Line and branch coverage | 90% | 99.8% lines, 99.5% branches | signoff-rel8_fix |
| Mutants caught, all / control | 85% / 70% | 96.7% / 80% (29 of 30, 16 of 20) | signoff-rel8_fix |
| Equivalence, synthesized against final netlist | equivalent | passed, 11,017 registers | signoff-rel8_fix |
| Setup, func, SS with aged derate and 5% OCV | at least 0 | +52.3 ps | signoff-rel8_fix |
| Hold, func and shift, every corner | at least 0 | +8.2 ps (FF), +10.5 ps (SS, shift), +21.6 ps (TT) | signoff-rel8_fix |
| dsp_rst_n to det_ready and clu_valid, SS | within the 1,250 ps reset bound | +172.8 ps and +140.8 ps of slack | timing session on rel8_fix, sign-off SS parasitics (runs/release8.rst) |
| Transition, data / clock pins | 150 / 60 ps | passed; clock 44.2 ps at TT | signoff-rel8_fix |
| Static IR drop | at most 2% | 1.39% on the worse rail (9.7 mV) | signoff-rel8_fix |
| DRC deck, LVS (no class beyond a stock block's) | none | passed | signoff-rel8_fix |
| Die area | at most 60,281 um2 | 60,280 um2 | signoff-rel8_fix (goals) |
| Scan shift through all eight chains, final netlist | every chain | passed, 11,013 flops | make scan-sim-final, rel8_fix |
| Clock skew per domain (register arrival spread) | 80 ps | core_clk 102.2 ps at SS (open), 66.4 ps at FF; dsp_clk 30.3 ps at SS | make check-layout, rel8_fix |
| Clock trunks on M5-M7, leaves on M2-M4 | no wire off | 0 wires off | make check-layout, rel8_fix |
| SLVT share of cells | at most 25% | 5.3% | make check-layout, rel8_fix |
| Utilization | 53% starting figure | 34.5%, open (frozen 2:1 outline) | make check-layout, rel8_fix |
| Liberty views against the block's port timing | within 5 ps | open: 5.85 ps (SS, clu_ready setup), 19.77 ps (FF, clu_valid early fall) | make check-views, rel8_fix |
| Synthesized cells against 1.5 x the planned 100,000 | at most 150,000 | 66,493 | signoff-rel8_fix (size) |
| Test command in a fresh clone, bare environment | exit 0, about 20 min | exit 0 in 1,149 s (NUM_CORES=3, beside the ECO) | bash .ci/run in a fresh clone of 6c1db92, env -i, empty HOME |

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It checks the generated cases, runs the model's unit tests, the sign-off command's function groups
(`signoff run signoff/sundog_pcc.toml --only lock,design,bench,coverage,mutants`) and the four-state simulation, then
the flow through placement, the floorplan check, the scan shift simulation, the tests of the project's own scripts on
their bad inputs, and `signoff run --early` on the placed database.

To rebuild every result from the committed files in an empty build folder (on 12 threads about 2 h 15 min to
release_eco2, then the clock-layer ECO, six passes of up to about 25 minutes at CLOCK_ECO_THREADS=8, since the router
passed the machine's 48 GB at 12 threads on rel9, and the sign-off runs; 4 h 20 min for rel7):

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
FLOW_VARIANT=release_fix SIGNOFF_FLAGS=--record`) close it, as for rel8_fix.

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
| views/ | the committed LEF and Liberty views of release 1.4, rel8_fix (generated by `make views`) |
| runs/ | the runs table and a record of each run that decided something |

## Open items
- The project's own scripts pass on rel8_fix but for three checks. make check-layout's clock_skew fails at SS: core_clk
  spreads 102.2 ps against the 80 ps target (release 1.3: 69.2 ps), and make check-views fails on both Liberty views
  (5.85 ps at SS, 19.77 ps at FF, tolerance 5 ps). The causes are found and mended in the scripts (runs/release9.rst):
  the tree step hung ten u_moment registers 160 um from their tap (+62 ps), and the ECO's gate balance by means moved
  them later still (588f326: leaf balance in the tree step, gate balance on the arrival window); the view check's
  wrapper left dsp_rst_n unconstrained, and the derate baking merged the XOR arcs' two input edges (40cee8a, 75e4f01).
  The release built with them, rel9, is in runs/release9.rst; until it is signed off, release 1.4 (rel8_fix) with
  its committed views stands.
- Utilization stays at 34.5% in the frozen outline (doc/plan.rst, RTL freeze).
- Hold repair costs 9,462 buffers on rel8_fix: 7,303 in the flow and 2,159 in the two ECO rounds (scripts/scan_link_leaves.tcl).
  6,406 of them stand on scan links whose two flops hang on different clock leaves, because the chains are stitched
  before the tree exists (runs/scan_chain_order.rst). A restitch by leaf after the tree was tried on rel7's placement
  but was not kept in the repository, and has not been routed or signed off.
- The first timing ECO round misjudges the shift-mode stream inputs into the detection FIFO rows by up to 16.7 ps on
  rel8_eco (36 ps on rel7_eco); the held endpoints were within 4.84 ps, and signoff-rel8_eco had no hold miss
  (runs/hold_margin.rst, runs/release8.rst).
- The tree step leaves leaf buffers at their tree taps; one was 42 um from most of its flops on rel8 and is moved by
  name in the first ECO round (RELEASE_LEAF_MOVES). Another placement can leave another leaf so, and its name would
  have to be listed.
- Five mutants survive; doc/plan.rst (Verification, Mutants) gives each with its argument.
- Release 1.4 came from make release at f5dc2e1 (flow stages of the run at ddebf2d kept by their stamps), the ECO steps
  by hand at 8896d75 and 6c1db92, and views at a60f97a; one make release from an empty folder at the final commit has
  not run. On 12 threads the flow took about 55 minutes, each ECO round about 30 minutes, and the six clock-layer
  passes 1 h 33 min, at up to 44 GB of the machine's 48: nothing that needs memory may run beside them. make finish
  re-merges the GDS on every call, so two targets that depend on finish must not run at the same time.
- `signoff run --release` was not run on release 1.4.
- fakeram timing, power and IR figures rest on the typical-only views and are estimates; the layout checks judge the
  macros by their abstracts.
