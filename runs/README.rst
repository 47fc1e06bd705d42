Runs
====

Each row is one run of the flow on the full design. WNS and TNS are setup figures on core_clk at the slow corner
with the aged derate (1.113 late, 1.2243 on the fakeram instances), OCV and uncertainty; hold is the worst hold slack
at the fast corner. Figures before the clock tree use ideal clocks. Area is the standard-cell and macro area that the
flow reports. A dash means the stage did not produce that figure.

=========== ======== ============= ======== ======== ======== ========== ===== ============ ===================================
Run         Commit   Stage         WNS ps   TNS ps   Hold ps  Overflow   DRC   Area um2     Record
=========== ======== ============= ======== ======== ======== ========== ===== ============ ===================================
synth-d10   e572283  synthesis     -        -        -        -          -     20,138       synthesis_distance_units.rst
synth-d8    e572283  synthesis     -        -        -        -          -     19,053       synthesis_distance_units.rst
synth-d6    e572283  synthesis     -        -        -        -          -     18,024       synthesis_distance_units.rst
trial-place e226107  placement     +161     0        -16      -          -     18,337       trial_place.rst
trial-scan  40bb16c  placement     +133     0        -        -          -     19,381       trial_scan_place.rst
trial-grt   6fea443  global route  +16      0        +6.7     0 (1)      -     -            trial_global_route.rst
pass1       9fa2c87  detailed (2)  +78      0        +3.6     0          13514 20,442       first_pass.rst
route2      869cdc8  GDS           +87 (3)  0        +1.2 (3) 0          0     20,393       full_pass.rst
pdn1        8302aa4  floorplan (4) -        -        -        -          0     -            route3.rst
route3      8302aa4  GDS           +44 (5)  0        -12 (5)  0          0     20,366       route3.rst
route3g     c85cb1d  supply ECO    +44 (6)  0        -12 (6)  0          0     20,366       route3.rst
route3x     3b9557f  timing ECO    +46 (7)  0        +7.9 (7) -          0 (8) 20,422       route3y.rst
route3y     7ff0bad  timing ECO    +44 (9)  0        +10 (9)  -          0 (8) 20,424       route3y.rst
release     c9cf047  GDS           +44 (10) 0        -12 (10) 0          0     20,366       release.rst
release_eco c9cf047  timing ECO    +44 (11) 0        -2 (11)  -          0     20,413       release.rst
rel2        b75483a  GDS           +44 (12) 0        -12 (12) 0          0     20,366       release2.rst
rel2_eco    b75483a  timing ECO    +42 (13) 0        -1 (13)  -          0     20,960       release2.rst
rel2_eco2   eb69283  hold ECO      +41 (14) 0        +18 (14) -          0     20,980       release2.rst
rel3        4bb156b  GDS           +43 (15) 0        -12 (15) 0          0     20,366       release3.rst
rel3_eco    4bb156b  timing ECO    +41 (16) 0        -1 (16)  -          0     20,959       release3.rst
rel3_eco2   4bb156b  hold ECO      +43 (17) 0        +18 (17) -          0     20,979       release3.rst
rel4        0cc583d  detailed (18) -        -        -        0          -     -            release4.rst
rel3_clk    7b2e3c7  clock ECO(19) +43 (19) 0        +18 (19) -          10    20,979       clock_layers.rst
rel3_clkt   (20)     clock ECO(20) +43 (20) 0        +18 (20) -          0     20,979       clock_layers.rst
fixed1      aef8fad  clock (21)    -        -        -        -          -     -            clock_layers.rst
rel5        7b977b9  GDS           +43 (22) 0        -12 (22) 0          0     20,366       release5.rst
rel5_eco    7b977b9  timing ECO    +41 (22) 0        -1 (22)  -          0     20,959       release5.rst
rel5_eco2   7b977b9  hold ECO (23) -        -        -        -          -     20,979       release5.rst
rel5_clk    6b2be6e  clock ECO(24) +43 (24) 0        +18 (24) -          0     20,979       release5.rst
rel6        a0958fc  GDS (25)      +43 (25) 0        -12 (25) 0          0     20,366       release6.rst
rel6_eco    a0958fc  timing ECO    +44 (25) 0        -20 (25) -          0     20,550       release6.rst
rel6_eco2   a0958fc  hold ECO (26) -        -        -        -          -     20,558       release6.rst
rel6_clk    f144b37  clock ECO(27) +41 (27) 0        +13 (27) -          0     20,558       release6.rst
rel7        ac83c89  GDS (28)      +52 (28) 0        -2 (28)  0          0     20,329       release7.rst
rel7_eco    ac83c89  timing ECO    +43 (28) 0        +8 (28)  -          0     20,443       release7.rst
rel7_eco2   ac83c89  hold ECO (29) -        -        -        -          -     20,459       release7.rst
rel7_clk    ac83c89  clock ECO(30) +53 (30) 0        +13 (30) -          0     20,459       release7.rst
rel7_fix    c05bc03  swap ECO (31) +53 (31) 0        +13 (31) -          0     20,459       release7.rst
rel8        ddebf2d  GDS (32)      +45 (32) 0        -6 (32)  0          0     20,281       release8.rst
rel8_eco    8896d75  timing (33)   -        -        +7 (33)  -          -     -            release8.rst
rel8_eco2   6c1db92  ECO (34)      -        -        -        -          -     20,439       release8.rst
rel8_clk    6c1db92  clock ECO(35) -        -        -        -          -     20,439       release8.rst
rel8_fix    6c1db92  swap ECO (35) +52 (35) 0        +8 (35)  -          0     20,439       release8.rst
rel9        588f326  GDS (36)      +43 (36) 0        -1 (36)  0          0     20,281       release9.rst
rel9_eco    588f326  timing (37)   +45 (37) 0        +5 (37)  -          0     20,394       release9.rst
rel9_eco2   588f326  ECO (38)      -        -        -        -          -     20,410       release9.rst
rel9_clk    588f326  clock ECO(39) -        -        -        -          -     20,410       release9.rst
rel9_fix    588f326  swap ECO (39) +47 (39) 0        +8 (39)  -          0     20,410       release9.rst
rel10       81ec457  GDS (40)      +43 (40) 0        -1 (40)  0          0     20,281       release10.rst
rel10_eco   81ec457  timing (40)   +45 (40) 0        +5 (40)  -          0     20,394       release10.rst
rel10_eco2  81ec457  ECO (40)      -        -        -        -          -     20,410       release10.rst
rel10_clk   81ec457  clock ECO(40) -        -        -        -          -     20,410       release10.rst
rel10_fix   81ec457  swap ECO (41) +47 (41) 0        +8 (41)  -          0     20,410       release10.rst
rel11       cad0179  GDS (42)      -        -        -        -          -     20,281       release11.rst
rel11_eco   5c4ff53  timing (43)   +46 (43) 0        +5 (43)  -          0     20,407       release11.rst
rel11_eco2  5c4ff53  ECO (43)      -        -        -        -          -     20,421       release11.rst
rel11_clk   2fc6fad  clock (44)    -        -        -        -          -     20,421       release11.rst
rel11_fix   7d63332  swap (44)     +50 (44) 0        +8 (44)  -          0     20,421       release11.rst
=========== ======== ============= ======== ======== ======== ========== ===== ============ ===================================

(1) With pin access skipped by a scratch hook: no pin of the rotated cell table has an access point, so the route is
not valid and went no further.

(2) Stopped in the second pass of detailed routing; WNS and hold are the global-route figures of the flow, and DRC is
the router's marker count when it was stopped.

(3) From the sign-off run signoff-full1 on the final database (func mode; shift-mode hold was -208 ps). Area is the
flow's figure at global route; DRC is the router's marker count, since the sign-off deck did not run in that run.

(4) The supply grid alone: route2's netlist through floorplan with the new grid, unplaced cells removed, GDS judged by
``signoff run --only drc``; DRC counts markers in judged rules.

(5) From the sign-off run signoff-r3 on the final database. Hold is func at FF (macro inputs); shift-mode hold at SS
was -39 ps at the stream inputs. DRC is the sign-off deck's count in judged rules; area is the sign-off's cell area
(10,659 um2) plus the macros (9,707 um2).

(6) route3 with the supply pins of the twelve balance-chain buffers tied (make eco-supply ECO_SOURCE=r3
ECO_VARIANT=r3g); cells and wires are route3's. Figures from its full sign-off run signoff-r3g.

(7) From the sign-off run signoff-r3x, in which every timing item passed; its electrical check found two pins over the
slew limit, and its DRC deck did not finish. Area is the sign-off's cell area (10,715 um2) plus the macros.

(8) The router's marker count; the sign-off deck has not judged these layouts.

(9) The ECO session's own figures before routing (func setup and hold with the sign-off parasitics of signoff-r3g and
the flow's envelope derate); no full sign-off run of route3y finished. Area is make check-layout's cell area
(10,717 um2) plus the macros.

(10) make release from an empty build folder: the flow's own result, judged by the full sign-off run signoff-release
(hold at FF, func mode; shift-mode hold at SS was -39 ps). Same cells and figures as route3.

(11) From the full sign-off run signoff-release_eco; hold -2.2 ps at FF (func and shift), -0.5 ps at SS on three scan shift
paths. DRC is the sign-off deck's count in judged rules; area is the sign-off's cell area (10,706 um2) plus the macros.

(12) make release at b75483a from an empty build folder (variant release): the flow's own result, judged by the full
sign-off run signoff-rel2. The same cells and figures as release.

(13) make release at b75483a, variant release_eco (ECO hold margin 20 ps, 8,137 hold buffers), judged by the full
sign-off run signoff-rel2_eco: hold -1.4 ps at FF on one fakeram input, every other group passed. Area is the sign-off's
cell area (11,253 um2) plus the macros.

(14) Second hold round on signoff-rel2_eco's parasitics (82 hold buffers, every net routed again), flow and
flow/eco.tcl of b75483a; judged by the full sign-off run signoff-rel2_eco2: SIGNOFF PASS. Hold is the worst of both
modes and all corners (+18.2 ps at SS; +18.8 ps at FF). Area is the sign-off's cell area (11,273 um2) plus the macros.

(15) make release at b0e176f from an empty build folder, then again at 4bb156b with the flow stages kept (variant
release): the flow's own result, judged by signoff-rel3. Hold is at FF, func mode; shift-mode hold at SS was -37.8 ps.
The scan_clk nets are routed as clock nets; otherwise the same cells as rel2.

(16) make release at 4bb156b, variant release_eco (9 gate balance and 8,123 hold buffers), judged by signoff-rel3_eco:
hold -1.4 ps at FF on the same fakeram input as rel2_eco, every other group passed. Area is the sign-off's cell area
(11,252 um2) plus the macros.

(17) make release at 4bb156b, variant release_eco2 (98 hold buffers, every net routed again), judged by
signoff-rel3_eco2: SIGNOFF PASS. Hold is the worst of both modes and all corners (+17.5 ps at SS; +19.5 ps at FF).
Area is the sign-off's cell area (11,272 um2) plus the macros. This is release 1.0.

(18) make release at 0cc583d (route stage with the clock pre-route in its hook), stopped in the leaf pass with
94,640 markers: the router keeps the first call's blockages in its own copy of the design. The trial of one session a
pass on the same global route put every clock net on its layers before the signal pass, whose router was killed at
49 GB with 86 markers. No timing figures; the flow was set back to release 1.0's route stage.

(19) make clock-eco on rel3_eco2 into release_clk: the two trunk passes at 5d0c0f7, the leaf, third trunk and clean
passes with the scripts of 7b2e3c7 (runs/clock_layers.rst), then the final report and GDS; no cell changed, 50 clock
nets and one signal net routed again. Judged by signoff-release_clk: SIGNOFF FAIL on drc (10 deck markers: 8
M4.S.2, 2 V5.S.1-2-3), routing (40 router-rule markers) and rebuilt (no views for this variant); setup +42.5 ps,
hold +17.7 ps, every other group passed. make check-layout: clock_layers passes (0 wires off), utilization 35.5%.

(20) Trial: repair, fourth and fifth trunk, clean and repair passes on release_clk's clean database (13 passes in
all, at five commits from 5d0c0f7 to aef8fad, runs/clock_layers.rst), written as variants release_clkt (after
repair3) and release_clkr (after repair4). signoff-release_clkt failed drc (2 M4.S.1) and routing (1 M4 spacing),
both at net12788 beside a grid via pad; signoff-release_clkr: SIGNOFF FAIL with 29 groups passed, drc and routing
among them, failed only rebuilt (no views written for the variant); setup +42.5 ps, hold +17.7 ps. make check-layout
on release_clkr: clock_layers passes (0 wires off), utilization 35.5%. DRC is the deck's count in judged rules on its
sample of 126 windows. Not a release: not one commit.

(21) Trial: the first trunk pass of make clock-eco on rel3_eco2 with every net that it does not route given wires of
type FIXED (scripts/trials/fixed_trial.sh at 8c34eed): the router changed none of the 86,854 fixed nets; 3 of 39 trunk nets
stayed off their layers. One pass only; no sign-off run.

(22) make release-eco at 7b977b9 in an empty build folder (runs/release5.rst), judged by its sign-off runs signoff-rel5
and signoff-rel5_eco; every figure equals rel3's and rel3_eco's.

(23) The second hold round of make release-eco at 7b977b9 (98 hold buffers); release-eco makes no sign-off run of it.
Area is rel5_clk's, whose cells it has.

(24) make release-final at 6b2be6e on rel5_eco2: the clock-layer ECO with every other net's wires typed FIXED (six
passes, no cell changed), then views and the recorded sign-off run at 6b46295 (the committed views of this run; same
database): signoff-rel5_clk, SIGNOFF PASS with 29 passed. make check-layout: clock_layers passes (0 wires off),
utilization 35.5% (listed). DRC is the deck's count in judged rules.

(25) make release at a0958fc (runs/release6.rst); the flow stages are rel5's, kept by their stamps. Judged by
signoff-rel6 (rel5's figures) and signoff-rel6_eco, whose hold figure is its shift-mode SS miss; func mode and the
fast corner passed there.

(26) The second hold round of make release at a0958fc (109 hold buffers); no sign-off run of it alone.

(27) make release-final at a0958fc on rel6_eco2 (the clock-layer ECO), then the recorded sign-off run at f144b37 (the
committed views of this run; same database): signoff-rel6_clk, SIGNOFF PASS with 29 passed. make check-layout:
clock_layers passes (0 wires off), utilization 34.7% (listed).

(28) make release at ac83c89 from an empty build folder (runs/release7.rst): the tree stage balances the clock gates
on the routed trunks' wire RC. Judged by signoff-rel7 (hold misses at FF and in shift mode at SS, as the ECO expects)
and signoff-rel7_eco, whose only miss was shift-mode hold at SS (-7.5 ps); its hold figure here is the FF one.

(29) The second hold round of make release at ac83c89 (213 hold buffers); no sign-off run of it alone. Area is
rel7_clk's, whose cells are the same.

(30) The clock-layer ECO of make release at ac83c89; signoff-rel7_clk failed on one data slew (150.6 ps at SS against
150) and a clock slew at TT (61.3 ps against 60), besides rebuilt; slack passed in both modes at every corner.

(31) release-final's steps again at c05bc03 with the swap ECO (two clock cells to SLVT, wires kept), then the
recorded sign-off run at ab0f1e6: signoff-rel7_fix, SIGNOFF PASS with 29 passed. Its worst hold, +9.7 ps, is in
shift mode at SS; make check-layout: clock_layers passes, utilization 34.6% (listed).

(32) make release at ddebf2d from an empty build folder (runs/release8.rst), with the stream-port reset fix. Judged
by signoff-rel8, which failed hold (as the ECO expects), two data slews at u_neighbor_gate's ICG and the TT clock slew
of one dsp_clk leaf (98.9 ps against 60); the same database was judged again, with the same figures, by make release
at f5dc2e1.

(33) The first ECO round at 8896d75, with the leaf buffer clkbuf_2_2__f_dsp_domain_clk_regs moved to its flops.
signoff-rel8_eco was stopped after every group but drc had run: slack and clocks passed, electrical failed (8 pins at
151 to 153 ps at SS). Its hold figure is the FF one from the timing reports; WNS and area were not read.

(34) The second round at 6c1db92: repair_design with a 3% slew margin (2 buffers) and hold (289 hold buffers); no
sign-off run of it alone. Area is rel8_fix's, whose cells are the same but for one clock gate's flavour.

(35) release-final's clock-layer ECO and swap ECO at 6c1db92, the views at a60f97a, and the recorded sign-off run at
918d074: signoff-rel8_fix, SIGNOFF PASS with 29 passed. make check-layout: clock_layers passes, clock_skew fails
(core_clk 102.2 ps at SS), utilization 34.5% (listed); make check-views fails on both Liberty views (listed).

(36) make release at 588f326 (leaf balance in the tree step), with rel8's synthesis, floorplan and placement kept by
their stamps. signoff-rel9 failed hold (as the ECO expects), the dsp_clk leaf's TT clock slew (98.9 ps, as rel8) and
two slews at u_neighbor_gate's ICG.

(37) The first ECO round (gate balance on the arrival window: one stage). signoff-rel9_eco failed on electrical only
(8 pins at SS, worst 156.2 ps); slack, clocks and drc passed.

(38) The second round (slew with a 3% margin, hold); no sign-off run of it alone. Area is rel9_fix's, whose cells are
the same but for one clock gate's flavour.

(39) The clock-layer ECO of make release at 588f326 (first two passes at 12 threads; make release stopped when the
second trunk pass was killed at 47 GB), its remaining passes, the swap ECO and the parasitics by a script of
release-final's commands at 8 threads, the views at cd72a64 and the recorded sign-off run at 026422d:
signoff-rel9_fix, SIGNOFF PASS with 29 passed. make check-layout: clock_skew passes (core_clk 70.3 ps at SS),
clock_layers passes, utilization 34.5% (listed); make check-views passes on both Liberty views.

(40) One make signoff at 81ec457 (the release chain as one make call, unrecorded) in an empty build folder. Each step
gave rel9's figures: signoff-rel10 failed on the items that the ECOs repair, signoff-rel10_eco on electrical (and
rebuilt, since the variant has no views).

(41) signoff-rel10_fix at 81ec457 failed only the rebuilt check, on the order of the SS Liberty view's timing groups (29 passed);
every figure of runs/signoff.csv equal. Own scripts as on rel9_fix (utilization 34.5%, listed). With the views written
in sorted order and committed (7bf40f7), the sign-off run on rel10_fix at 7bf40f7 ended in SIGNOFF PASS, 30 passed.

(42) The release chain's flow in an empty build folder on a new machine (2 h 5 min at 12 threads), with sign-off's
parasitics group alone in place of the full run; no sign-off figures. Area from make check-layout (cells and macros),
whose new clock_slew check failed on it (153.51 ps at clkbuf_0_neighbor_clk/A at SS, limit 75 ps).

(43) The first timing ECO with u_neighbor_gate.u_icg as an ICGx4 (RELEASE_GATE_SIZES). signoff-rel11_eco failed only
rebuilt (no views of this variant; 29 passed); electrical passed. make check-layout: clock_slew passed, worst 72.73 ps
at SS. rel11_eco2, the second hold round, has no sign-off run (area from make check-layout).

(44) The clock-layer ECO at 2fc6fad on rel11_eco2 (inputs equal 5c4ff53's in content), the swap step with an empty
list, views committed at 7d63332; the recorded run signoff-rel11_fix at 7d63332, SIGNOFF PASS with 29 passed. Area is
make check-layout's (cells 10,714 um2, macros 9,707 um2); clock_slew passed, worst 74.48 ps at SS.

runs/signoff.csv is written by the sign-off command (``signoff run ... --record``), not by hand; its figures are those of
run signoff-rel11_fix, the last run with --record.
