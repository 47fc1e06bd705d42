Release build with the clock tree's leaf balance (runs rel9, rel9_eco, rel9_eco2, rel9_clk, rel9_fix)
=====================================================================================================

Release 1.4 (rel8_fix, runs/release8.rst) passed sign-off but failed two of the project's own checks that release 1.3
passed: core_clk's register arrival spread at SS was 102.2 ps against the 80 ps target, and make check-views failed on
both Liberty views. This record gives the causes, the changes, and the release built with them. Figures were read from
the make logs, the stage logs, the sign-off reports and scripts/gate_arrivals.tcl, none of which are committed.

Cause of the core_clk skew
--------------------------

scripts/gate_arrivals.tcl (func mode, slow corner, sign-off derates) now gives each branch's earliest and latest register
and the leaves more than 20 ps from their branch's mean. On rel8 (before the timing ECO) with signoff-rel8's SS
parasitics, the domain's window was 557.6 to 642.0 ps (84.4 ps). Its latest registers were the ten of
clknet_leaf_69_moment_clk (u_moment's bank registers wait_bank, fetch_bank, read_bank and bank_ce_reg), 62.0 ps after
the mean of u_moment_gate's 793 registers. The leaf buffer and its ten registers stand at x = 121 um, near the detection
banks they drive; the tree builder hung the leaf on clkbuf_3_4_0_moment_clk at x = 280 um, beside the rest of the
subtree, and its own repair of that 160 um wire put two buffers on the way (load_slew18931, wire18930). The same leaf
read +61.7 ps on rel8's 4_cts.odb with the trunk wires' RC, so the tree step could see it.

The first timing ECO round then balanced the clock gates by their branches' mean arrivals. u_moment_gate's mean was
18.3 ps before the ungated flops', so it got one stage, which moved its whole branch 33.8 ps later and the late leaf
to 677.2 ps; seven other gates took a stage each, and the stages moved their branches 31.0 to 36.4 ps (mean 33.2 ps)
where the script counted 26 ps. The u_neighbor_gate clock gate's swap to SLVT in the swap ECO moved that branch 18 ps
earlier. rel8_fix's window was 575.1 to 677.2 ps.

Changes
-------

- flow/cts_post.tcl (588f326), leaf balance: after the clock gates are moved, each leaf whose registers' mean arrival
  lies more than 20 ps from its branch's mean (the ungated tree of a clock mux, or the subtree of one clock gate) has
  the chain of buffers that feeds it alone hung on another net of the same branch. Three candidate nets are tried,
  one timing update each on the tree step's own estimate, and the best is kept if it brings the leaf at least 5 ps
  nearer. On rel8's 4_1_cts.odb it moved leaf 69's feed wire18930 to clknet_1_0_0_moment_clk (+51.3 ps to 7.7 ps off).
- flow/eco.tcl (588f326), gate balance: the stage counts are chosen for the narrowest window of the domain's register
  arrivals, the figure that the skew target bounds; within 2 ps of the narrowest, the fewest stages; at most three a
  gate. A stage counts 33 ps. On rel8's figures it gives u_union_gate one stage (84.4 to 78.1 ps expected).

Cause of the Liberty view failures
----------------------------------

- FF: in check_liberty_view.tcl's wrapper, dsp_rst_n had no input delay, so its unclocked arrival through the view's
  dsp_rst_n arcs became the early arrival at clu_valid and clu_type (241.32 ps at clu_valid's fall), while the block
  drops the resets' hold paths (set_false_path -hold -from the resets) and reads the dsp_clk path (261.09 ps). The
  wrapper now keeps func.sdc's reset constraints (40cee8a), as the chip should time the reset (doc/integration.rst,
  Resets), and at SS each stream output's setup slack from dsp_clk is compared as well: at det_ready, clu_valid and
  clu_type that is the reset bound's slack, so the view's dsp_rst_n arcs are judged. A new bad case removes those arcs
  from the SS view, and the check refuses it.
- SS: the kit's XOR2 and XNOR2 cells have one conditional arc per input edge, and bake_derates.py merged them into one
  IOPATH per pin pair, putting the larger late delay on both input edges (XNOR2x2 _110113_ B to Y fall: 57.33 ps
  against the timer's 43.41 ps), which moved clu_ready's setup slack 5.39 ps. The writer now lists those arcs with the
  timer's delays and the baking writes one IOPATH per input edge (75e4f01); on rel8_fix the baked delays then timed
  every port figure within 0.001 ps of the derated ones, and the pessimism bound went from 6 ps to 0.5 ps.

On views written from rel8_fix with these scripts, make check-views passed: largest difference -3.44 ps at SS
(clu_data[91] late rise; clu_ready -0.45 ps) and -2.18 ps at FF (clu_data[0] early fall). SS reset bound slacks on the
block side: det_ready +172.75, clu_valid +140.80, clu_type[0] +136.72, clu_type[1] +114.21 ps.

Flow and timing ECO (rel9, rel9_eco, rel9_eco2)
-----------------------------------------------

The build folder of rel8 was kept on this machine. A new worktree at 588f326 took a copy of rel8's platform and flow
results; stage_stamps.py found synthesis, floorplan and placement current in content and the tree stage changed, so
``make release NUM_CORES=12`` (started 09:40) ran the flow from the tree step on.

================================= =============================================================================
Step                              Result
================================= =============================================================================
Tree step (rel9)                  6 min 37 s; leaf balance: three leaves more than 20 ps from their branch
                                  (clknet_leaf_319_clk_regs +20.4, clknet_leaf_318_clk_regs +24.1,
                                  clknet_leaf_69_moment_clk +52.1 ps); leaf 69's feed moved to
                                  clknet_1_0_0_moment_clk (8.0 ps off), the two others left (no way 5 ps nearer)
Global and detailed route         6 min 40 s and 30 min 49 s (peak 38.2 GB); GDS at 10:36
signoff-rel9                      SIGNOFF FAIL as the ECO expects: hold -1.1 ps (FF, 3 endpoints), -11.0 ps
                                  (shift SS, 11 endpoints); TT clock slew 98.9 ps on the dsp_clk leaf of rel8
                                  (same tree, RELEASE_LEAF_MOVES); 2 pins at u_neighbor_gate's ICG over 150 ps
                                  at SS. Setup +42.7 ps, IR 1.39%, 48.93 mW
Arrival window, rel9              core_clk 557.9 to 624.5 ps (66.6 ps; rel8: 84.4 ps), u_moment_gate's branch
                                  563.5 to 614.3 ps (rel8: 563.9 to 642.0 ps)
Timing ECO (rel9_eco)             gate balance: one stage on u_union_gate (66.6 ps window, 61.1 ps expected);
                                  leaf buffer clkbuf_2_2__f_dsp_domain_clk_regs moved as in rel8
signoff-rel9_eco                  SIGNOFF FAIL on electrical only: 8 pins over 150 ps at SS, worst
                                  clkbuf_0_neighbor_clk/A 156.2 ps. Setup +45.0 ps, hold +5.0 ps (FF),
                                  +10.5 ps (shift SS), TT clock slew 44.5 ps; clocks, drc and the rest passed
Arrival window, rel9_eco          core_clk 561.9 to 624.5 ps (62.6 ps); u_union_gate's branch 594.6 to 613.4 ps
make hold-gap                     "margin covers the held endpoints' gap: yes"
Second round (rel9_eco2)          repair_design with the 3% slew margin found 1 net and inserted 2 buffers;
                                  hold repair found 261 endpoints and inserted 41 hold buffers; every net
                                  routed again (24 min 48 s, peak 39.8 GB); GDS at 12:47
================================= =============================================================================

Clock-layer ECO (rel9_clk)
--------------------------

release-final started at 12:48 at 588f326 on 12 threads. 28 trunk nets were off their layers after the second ECO
round, and one (clknet_2_1_0_neighbor_clk) after the first trunk pass (1,321 s, peak 43.4 GB); no leaf net had a wire
off its layers. The second trunk pass (the remaining net and the nets sharing its markers, under blockages over their
pin boxes) passed 47 GB of the machine's 48 in its first router iteration and was killed by the kernel (13:59), which
ended make release. No other process needing memory ran beside it. The Makefile now runs the passes at
CLOCK_ECO_THREADS=8. The remaining passes (second and third trunk, clean, repair) were started again at 14:04 by a
script that runs release-final's commands as make prints them, the first two passes kept by their stamps (12 threads)
and the rest at 8 threads, followed by the swap ECO and sign-off's parasitics group.

At 8 threads the second trunk pass took 1,986 s and still stood at 46 to 47 GB of router memory (48.3 GB in use on
the machine at its peak), so the thread count barely changes the peak; it left no clock net off its layers. The
third trunk pass had nothing to route (1 s). The clean pass (1,716 s, 40.7 GB) found no signal net in a marker with
a routed clock net; the repair pass (1,722 s, 41.2 GB) routed three signal nets again (net12578, net13782,
_004479_), after which no clock net was off its layers. The swap ECO gave u_neighbor_gate.u_icg its SLVT flavour, and
sign-off's parasitics group ran on rel9_fix by 15:50. A make release with CLOCK_ECO_THREADS=8 runs every pass at 8
threads; rel9_clk's first two passes ran at 12, so such a run would route them again and need not repeat rel9_clk to
the wire.

Hand-off views
--------------

The rel9 worktree was then moved to cd72a64 (the view scripts of 40cee8a and 75e4f01, the Makefile above), and
``make views FLOW_VARIANT=release_fix`` wrote the views of rel9_fix (15:50 to 15:56). The baked delays timed the
block's port figures within 0.0012 ps of the derated ones at both corners. make check-views: LEF VIEW PASS; LIBERTY
VIEW SS PASS, largest difference -3.49 ps (clu_data[79] late rise), and at det_ready, clu_valid and clu_type the
reset bound's slack from dsp_rst_n within +1.23 to +1.38 ps of the block's; LIBERTY VIEW FF PASS, largest difference
-2.18 ps (clu_data[0] early fall). The block side read the reset bound's slack at SS as +172.13 ps (det_ready),
+139.62 ps (clu_valid), +135.55 ps (clu_type[0]) and +113.03 ps (clu_type[1]). The LEF came out as release 1.4's; the
Liberty views were committed at 026422d.

Sign-off (signoff-rel9_fix)
---------------------------

``make -k -o finish signoff check-views FLOW_VARIANT=release_fix NUM_CORES=12 SIGNOFF_FLAGS=--record`` at 026422d in
the rel9 worktree (15:57 to about 16:27); runs/signoff.csv is from it::

    PASS  rebuilt      3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       13 of 13 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS sundog_pcc: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup +46.8 ps; hold +8.1 ps (FF), +17.6 ps (shift SS), +32.0 ps (func SS), +20.2 ps (TT); worst clock-pin slew at TT
44.5 ps; IR drop 1.39% (9.7 mV); cell area 10,703 um2; 48.95 mW.

Own scripts in the same make call: scan-sim-final ``PASS: 11013 flops in 8 chains shifted 1524 cycles``; fourstate
PASS; check-layout::

    ok: clock_layers: 245 trunk and 1116 leaf nets: trunks on M5 and above, leaves on M4 and below
    ok: clock_skew: core_clk slow skew 70.3 ps over 10454 register clock pins, 560.8 ps at u_moment.mom0_wdata[42]$_DFFE_PP_/CLK to 631.1 ps at u_moment2.u_macro/clk
    ok: clock_skew: dsp_clk slow skew 29.4 ps over 573 register clock pins
    ok: clock_skew: core_clk fast skew 44.6 ps over 10454 register clock pins
    ok: clock_skew: dsp_clk fast skew 8.3 ps over 573 register clock pins
    ok: slvt_share: SLVT is 5.3% of 79403 logic cells
    FAIL: utilization: utilization 34.5% (cells 10703 um2, macros 9707 um2, core 59161 um2), below the 53.0% starting figure

check-views: LEF VIEW PASS, LIBERTY VIEW SS PASS, LIBERTY VIEW FF PASS (figures as above). The utilization failure is
listed in signoff/pending, as for every earlier release.

=============================== =============== ===============
Figure                          rel8 (1.4)      rel9 (1.5)
=============================== =============== ===============
Gate balance stages in the ECO  8               1
Setup, func SS                  +52.3 ps        +46.8 ps
Worst hold at sign-off          +8.2 ps (FF)    +8.1 ps (FF)
core_clk skew at SS / FF        102.2 / 66.4 ps 70.3 / 44.6 ps
Liberty view check, SS / FF     5.85 / 19.77 ps 3.49 / 2.18 ps
=============================== =============== ===============

rel9's ECO rounds reported 80 and 41 hold buffers by the resizer's RSZ-0032 message in eco.log (the first round found
1,625 endpoints under the 13 ps margin, and 1,547 cells were new, resized or moved in all). rel8's figures in
runs/release8.rst were counted otherwise, and rel9's hold buffers were not counted in the database with
scripts/scan_link_leaves.tcl, so the two are not compared here.

``signoff run signoff/sundog_pcc.toml -D variant=release_fix --release -j 3`` at 026422d, with its own --out, beside
the recorded run and CI (about 16:00 to 17:02): SIGNOFF PASS (30 passed; not applicable: frozen, antenna, levels,
faults).

What was not done
-----------------

The release is not one make call at one commit: make release at 588f326 with rel8's first three stages kept by their
stamps, stopped in the clock-layer ECO; the rest of release-final's steps by a script at 588f326, with the passes
after the first two at 8 threads; the views at cd72a64; the recorded run at 026422d. No stage or ECO input differs
between those commits but the Makefile's CLOCK_ECO_THREADS and the view scripts. CI: bash .ci/run in a fresh clone of
eae821f (NUM_CORES=3, beside the timing ECO) ended with exit 0 in 1,444 s, and in a fresh clone of 6ee7751 (the records
of this release; NUM_CORES=6, beside the --release run below) with exit 0 in 1,281 s.
