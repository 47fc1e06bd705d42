# Sundog-PCC

Sundog-PCC is the point-cloud clustering engine of an automotive radar processor. It takes one frame of up to 1,024
detections from the radar DSP on a 64-bit valid/ready stream, bins them into a 32 x 16 x 4 range-azimuth-Doppler grid,
runs DBSCAN (core points, cluster merge by union-find, border points) and returns one 128-bit record per cluster and a
frame summary on a second stream. It is one flat block on ASAP7 with ten fakeram macros, clocked at 800 MHz (core_clk)
with both streams on a 600 MHz asynchronous dsp_clk, and it is handed to chip integration as a hard macro
(doc/integration.rst).

![Clock nets of release 1.6 (run rel11_fix): trunks on M5-M7, leaves on M2-M4, macros outlined](runs/rel11_fix.png)

The cell table stands unrotated at the west edge with its pins facing east, the sort list and the four detection banks
along the north edge, the union table and moment macros at the north-east corner, and the stream pins along the south
edge. The die is 346.14 x 174.15 um, fixed at RTL freeze.

## Status
Release 1.6 is the database rel11_fix (runs/release11.rst). It mends release 1.5's misses of the SDC's 75 ps limit on
clock-path transitions at u_neighbor_gate's clock gate (Open items): the release chain's first timing ECO gives that
gate an ICGx4 (5c4ff53), and `make check-layout` judges every clock-tree pin against the SDC's clock-path limit at SS,
TT and FF in both modes. The chain ran on this machine from an empty build folder at 5c4ff53 (flow at cad0179, whose
flow inputs equal 5c4ff53's in content) through the second hold round, and at 2fc6fad (the same inputs) through the
clock-layer ECO, the swap step (its list now empty), sign-off's parasitics and the views; the views were committed
(7d63332), and the recorded run at 7d63332, **signoff-rel11_fix, ended in SIGNOFF PASS** (29 passed; not applicable: frozen, antenna, levels, faults, record; setup +49.7 ps, hold +7.9 ps at FF). In the same make call
scan-sim-final, fourstate and check-views passed, and check-layout passed but for utilization (listed): its worst
clock-tree pin is clkbuf_leaf_67_moment_clk/A at 74.48 ps at SS, 0.52 ps under the limit (Open items). runs/signoff.csv
holds its figures. Release 1.6 is therefore, like 1.5, not the product of one make call at one commit. Rows of the
table below that name signoff-rel9_fix were not read again on rel11_fix.

`make signoff` from a clean checkout judges the hand-off database: with no FLOW_VARIANT it runs the release chain to
release_fix with its views (81ec457; before that commit it judged the flow's own variant, the database before the
ECOs). One such `make signoff` at 81ec457 in an empty build folder (runs rel10 to rel10_fix, runs/release10.rst, 12:55
to 19:41) gave release 1.5's database again by every measure compared (the GDS was not compared): every figure in runs/signoff.csv came out equal, and the LEF and the FF
Liberty view equal the committed ones byte for byte. Its sign-off run, signoff-rel10_fix, failed only the rebuilt
check (29 passed): the SS view listed the core_clk and dsp_clk timing groups of 131 pins in the other order, which
write_timing_model does not keep from one session to the next. The view writer now sorts them (cb7100d); with views so written
and committed (7bf40f7), the full sign-off run on rel10_fix at 7bf40f7 ended in SIGNOFF PASS (30 passed; not applicable: frozen, antenna, levels, faults) (runs/release10.rst).

Release 1.5 is the database rel9_fix (runs/release9.rst). It mends the two own checks that release 1.4 (rel8_fix,
runs/release8.rst) failed, with the same RTL, constraints, floorplan and placement. The tree step now balances each
leaf against its branch (588f326): on rel8 ten u_moment registers hung on a tap 160 um away came 62 ps after their
branch, and with the first timing ECO's gate balance by mean arrivals set core_clk's skew at 102.2 ps; the gate
balance now chooses its stages for the domain's arrival window (one stage on rel9, eight on rel8). The Liberty view
writer bakes the XOR and XNOR arcs' derates per input edge (75e4f01), and the view check times its wrapper with
func.sdc's reset constraints and compares the reset bound's slack at det_ready, clu_valid and clu_type (40cee8a).
`make release NUM_CORES=12` at 588f326 kept rel8's synthesis, floorplan and placement by their stamps (same inputs in
content) and ran from the tree step through both ECO rounds and the first clock-layer pass; the second pass at 12
threads passed the machine's 48 GB and was killed, so the passes from it on ran at 8 threads by a script of
release-final's own commands (the Makefile now sets CLOCK_ECO_THREADS=8), followed by the swap ECO and sign-off's
parasitics. The views were written at cd72a64 and committed at 026422d, and the recorded run at 026422d,
**signoff-rel9_fix, ended in SIGNOFF PASS** (29 passed; not applicable: frozen, antenna, levels, faults, record), in
both modes at every corner. In the same make call scan-sim-final, fourstate and check-views passed, and check-layout
passed but for utilization (listed). Release 1.5 is therefore not the product of
one make call at one commit.

Release 1.4 (tag v1.4, rel8_fix), 1.3 (tag v1.3, rel7_fix, runs/release7.rst), 1.2 (tag v1.2, rel6_clk), 1.1 (tag
v1.1, rel5_clk) and 1.0 (rel3_eco2) came before; 1.3 and earlier came before the stream-port fix. The trials that led
to the clock-layer ECO are in runs/clock_layers.rst, and the scan chain order that would remove most of the remaining
hold buffers in runs/scan_chain_order.rst.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Workload frame, clustered scene | at most 40,000 cycles | 26,384 cycles | signoff-rel11_fix (bench) |
| Worst measured frame (one detection per cell) | at most 40,000 cycles | 27,528 cycles | signoff-rel9_fix (bench) |
| Bench runs on RTL, synthesized and final netlists | all pass | all pass | signoff-rel11_fix (bench, gatesim) |
| Line and branch coverage | 90% | 99.8% lines, 99.5% branches | signoff-rel9_fix |
| Mutants caught, all / control | 85% / 70% | 96.7% / 80% | signoff-rel9_fix |
| Equivalence, synthesized against final netlist | equivalent | passed, 11,017 registers | signoff-rel9_fix |
| Setup, func, SS with aged derate and 5% OCV | at least 0 | +49.7 ps | signoff-rel11_fix |
| Hold, func and shift, every corner | at least 0 | +7.9 ps (FF), +20.3 ps (SS, shift), +21.8 ps (TT) | signoff-rel11_fix |
| dsp_rst_n to det_ready, clu_valid, clu_type[0] and clu_type[1], SS | within the 1,250 ps reset bound | +172.1, +139.6, +135.6 and +113.0 ps of slack | make check-views on rel9_fix, block side (runs/release9.rst) |
| Transition, data / clock pins | 150 / 60 ps | passed; clock 44.5 ps at TT | signoff-rel9_fix |
| Transition on clock paths (SDC), every clock-tree pin, SS, TT and FF, both modes | 75 ps | 74.48 ps at SS (clkbuf_leaf_67_moment_clk/A), 67.33 ps at TT, 65.04 ps at FF | make check-layout, rel11_fix |
| Static IR drop | at most 2% | 1.39% on the worse rail (9.75 mV) | signoff-rel11_fix |
| DRC deck, LVS (no class beyond a stock block's) | none | passed | signoff-rel11_fix |
| Die area | at most 60,281 um2 | 60,280 um2 | signoff-rel11_fix (goals) |
| Scan shift through all eight chains, final netlist | every chain | passed, 11,013 flops | make scan-sim-final, rel11_fix |
| Clock skew per domain (register arrival spread) | 80 ps | core_clk 68.1 ps at SS, 43.2 ps at FF; dsp_clk 28.6 ps at SS, 7.6 ps at FF | make check-layout, rel11_fix |
| Clock trunks on M5-M7, leaves on M2-M4 | no wire off | 0 wires off | make check-layout, rel11_fix |
| SLVT share of cells | at most 25% | 5.3% | make check-layout, rel11_fix |
| Utilization | 53% starting figure | 34.5%, open (frozen 2:1 outline) | make check-layout, rel11_fix |
| Liberty views against the block's port timing | within 5 ps | 3.46 ps (SS, clu_data[79] late rise), 2.18 ps (FF, clu_data[0] early fall) | make check-views, rel11_fix |
| Synthesized cells against 1.5 x the planned 100,000 | at most 150,000 | 66,493 | signoff-rel11_fix (size) |
| Test command in a fresh clone, bare environment | exit 0, about 20 min | exit 0 in 2,424 s (NUM_CORES=3, beside a sign-off run) | bash .ci/run in a fresh clone of 7d63332, env -i, empty HOME |

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It checks the generated cases, runs the model's unit tests, the sign-off command's function groups
(`signoff run signoff/sundog_pcc.toml --only lock,design,bench,coverage,mutants`) and the four-state simulation, then
the flow through placement, the floorplan check, the scan shift simulation, the tests of the project's own scripts on
their bad inputs, and `signoff run --early` on the placed database.

The sign-off of the hand-off database, from a clean checkout:

    make signoff

With no FLOW_VARIANT given, it runs the release chain below to `release_fix`, with its views, and ends in the full
sign-off run and the project's own scripts on that database, unrecorded. The flow's own variant (`base`, what `make
place` and `make finish` build) is the database before the ECOs, and sign-off fails it on the hold, slew and clock
slew misses that the ECOs repair; `make signoff FLOW_VARIANT=NAME` judges a named variant's database as it stands.
`signoff run signoff/sundog_pcc.toml` without `-D variant=` also judges `release_fix`.

To rebuild every result from the committed files in an empty build folder and record the sign-off run (on 12 threads
about 2 h 15 min to release_eco2, then the clock-layer ECO, six passes of up to about 25 minutes at
CLOCK_ECO_THREADS=8, since the router passed the machine's 48 GB at 12 threads on rel9, and the sign-off runs; 4 h 20
min for rel7):

    make release

The chain runs its flow stages and ECO rounds at RELEASE_THREADS (12) whatever NUM_CORES says, and its clock-layer
passes at CLOCK_ECO_THREADS (8): the flow's results repeat exactly only at one thread count, so only these counts make
the database of the committed views. The thread count is one of the stage stamps' settings. The clock-layer passes need
about 47 GB of memory. It runs `make release-eco`: the flow to GDS in the variant `release`, its sign-off run, the timing ECO into
`release_eco` (13 ps hold margin; first the clock gates in RELEASE_GATE_SIZES take a stronger ICG, now
u_neighbor_gate's an ICGx4, and the leaf buffers in RELEASE_LEAF_MOVES move to their flops; then make hold-gap) and its sign-off run, and a second round (slew with a 3% margin, and hold) into `release_eco2`; then `make
release-final`: the clock-layer ECO into `release_clk` (flow/clock_layers.tcl: clock nets off their layers routed
again alone under hard layers with every other net's wires typed FIXED, then a clean and a repair pass on the
router's markers; one openroad session a pass, six passes of up to about 25 minutes and 45 GB; a pass whose inputs
are unchanged in content is not run again), the swap ECO into `release_fix` (flow/eco_swap.tcl: the cells in
RELEASE_SWAPS take another flavour of the same outline, wires kept; the list is now empty, so the database passes
unchanged), sign-off's parasitics group alone, the hand-off views into
build/views/release_fix/, and the full sign-off run (recorded in runs/signoff.csv) with the project's own scripts and
the view checks on that database. `make release-final` alone restarts from the clock-layer ECO. When the new views
differ from the committed ones, the recorded run fails on rebuilt; `make views-commit FLOW_VARIANT=release_fix`, a
commit, and the last step of release-final again at that commit (`make -k -o finish signoff check-views
FLOW_VARIANT=release_fix SIGNOFF_FLAGS=--record`) close it, as for rel8_fix and rel9_fix.

Other targets: the flow stages `make synth`, `place`, `cts`, `grt`, `route`, `finish` (each restarts from the first
stage whose inputs changed in content), `make signoff FLOW_VARIANT=NAME` (sign-off and own scripts on that variant's final database), `make eco`, `make clock-eco`, `make eco-swap`,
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
| views/ | the committed LEF and Liberty views of release 1.6 (generated by `make views` on rel11_fix at 2fc6fad; the LEF is unchanged since release 1.5) |
| runs/ | the runs table and a record of each run that decided something |

## Open items
The first four are release 1.5's misses of the SDC's 75 ps limit on clock-path transitions, as a build of cad0179 from
a clean checkout reported them (not run here); the same two pins in func and shift mode. Release 1.6 (rel11_fix)
gives that gate an ICGx4: make check-layout on rel11_fix passes clock_slew at every corner in both modes, and a
scratch timing session on rel11_fix with sign-off's parasitics (func mode) read u_neighbor_gate.u_icg/GCLK at 44.92 ps
and clkbuf_0_neighbor_clk/A at 50.54 ps at SS, 29.98 and 38.01 ps at TT (runs/release11.rst).
- sundog_pcc:electrical:slew/func/SS: release 1.5 clkbuf_0_neighbor_clk/A 134.8 ps, u_neighbor_gate.u_icg/GCLK 132.9 ps (limit 75 ps).
- sundog_pcc:electrical:slew/func/TT: release 1.5 clkbuf_0_neighbor_clk/A 93.82 ps, u_neighbor_gate.u_icg/GCLK 90.86 ps (limit 75 ps).
- sundog_pcc:electrical:slew/shift/SS: release 1.5 clkbuf_0_neighbor_clk/A 134.8 ps, u_neighbor_gate.u_icg/GCLK 132.9 ps (limit 75 ps).
- sundog_pcc:electrical:slew/shift/TT: release 1.5 clkbuf_0_neighbor_clk/A 93.82 ps, u_neighbor_gate.u_icg/GCLK 90.86 ps (limit 75 ps).
- The worst clock-tree pin of release 1.6, clkbuf_leaf_67_moment_clk/A, stands 0.52 ps under the 75 ps limit at SS
  (74.48 ps, make check-layout on rel11_fix). Its transition comes mostly from the 115 um of trunk wire from its driver
  clkbuf_3_2_0_moment_clk; nothing in the chain holds it below the limit by a margin, and another placement or route
  can put it over. The driver's SLVT flavour read 71.24 ps in a scratch session but moved five leaves 9 ps earlier at
  SS after the hold rounds, and was not made (runs/release11.rst).
- On this machine the release chain took 2 h 5 min for the flow, about an hour for each full detailed route and
  4 h 24 min for the clock-layer ECO; it ran in parts over two sessions (runs/release11.rst), not as one make call.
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
- The clock-layer passes of rel10 (8 threads) held up to 46.1 GiB resident, with 46.9 GiB of the machine's 47 GiB in
  use (sampled once a minute); a 16 GB swap file had been added for the run and no sample found it in use. A machine
  with less memory will not finish `make signoff` or `make release`.
- Release 1.5 came from make release at 588f326 (synthesis, floorplan and placement of rel8 kept by their stamps) up to
  the first clock-layer pass, the remaining passes, the swap ECO and the parasitics by a script of release-final's
  commands at 588f326 (8 threads for the passes), the views at cd72a64 and the recorded run at 026422d. The same chain
  as one make call (`make signoff`, unrecorded) from an empty folder at 81ec457 remade it (runs/release10.rst); a
  recorded `make release` from an empty folder has not run. On 12 threads the flow from the tree step took about
  55 minutes, each ECO round about 30 minutes; the clock-layer passes took up to 33 minutes each, and the router held
  41 to 47 GB of the machine's 48 at 8 or 12 threads: nothing that needs memory may run beside them. make finish
  re-merges the GDS on every call, so two targets that depend on finish must not run at the same time.
- The tree step's leaf balance moves a leaf only where a candidate net brings it 5 ps nearer its branch's mean; on
  rel9 two ungated leaves (5 and 2 registers) stayed 20.4 and 24.1 ps after their branch's mean at the tree step
  (runs/release9.rst).
- `signoff run signoff/sundog_pcc.toml -D variant=release_fix --release -j 3` on rel9_fix at 026422d (own --out, beside
  the recorded run and CI) ended in SIGNOFF PASS (30 passed; not applicable: frozen, antenna, levels, faults); it has
  not run on rel11_fix.
- fakeram timing, power and IR figures rest on the typical-only views and are estimates; the layout checks judge the
  macros by their abstracts.
