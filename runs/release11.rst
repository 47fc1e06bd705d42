Clock gate transition: a stronger gate in the first timing ECO (runs rel11, rel11_eco)
=====================================================================================

Every SDC limits the transition on clock paths to 75 ps (set_max_transition 75 -clock_path), at every corner and in
both modes. Release 1.5 (rel9_fix, remade as rel10_fix) misses it at one clock gate: a build of cad0179 from a clean
checkout (not run here) reported clkbuf_0_neighbor_clk/A at 134.8 ps and u_neighbor_gate.u_icg/GCLK at 132.9 ps at SS,
and 93.8 and 90.9 ps at TT, in func and shift mode alike. Sign-off's runs of this project did not report it (signoff-rel10_fix
passed electrical and clocks, runs/release10.rst), and none of the project's own checks read the SDC's clock-path
limit. This record gives the cause, the change, and how far the release chain ran
with it. Figures were read from the make logs, the stage logs, make check-layout's output and sign-off's report, none
of which are committed.

Cause
-----

The tree step leaves every clock gate at the ICGx1 that synthesis maps (pcc_clock_gate), and repair_design leaves clock
nets alone. u_neighbor_gate.u_icg drives its subtree's root buffer clkbuf_0_neighbor_clk over about 90 um of trunk wire
(runs/gate_balance.rst). At SS an ICGx1 (LVT) gives 136 ps of output transition into 11.5 fF and an ICGx4 (LVT) 39 ps
(the kit's SEQ Liberty tables at SS, GCLK rise, third input-slew index). The swap of the gate to its SLVT flavour after the
clock-layer ECO (RELEASE_SWAPS, since rel7_fix) brought it under the 150 ps data limit only.

Change (5c4ff53)
----------------

- flow/eco.tcl: ECO_GATE_SIZES, pairs of instance and master; each named gate takes the named ICG (replace_cell) before
  the gate balance, so that the balance and the hold repair time the new gate. It refuses an instance or master that is
  not an ICG, and a master with other pins. The wider cell (ICGx4 is 1.134 um against 0.972 um) is legalised with the
  other changed cells, and its nets are routed again with every other net.
- Makefile: RELEASE_GATE_SIZES = u_neighbor_gate.u_icg ICGx4_ASAP7_75t_L goes to the first timing ECO of the release
  chain. RELEASE_SWAPS is now empty, and flow/eco_swap.tcl writes the database unchanged for an empty list.
- scripts/check_layout.tcl: a new check, clock_slew. One timing session per corner (SS, TT, FF, each with its derates)
  and mode (func.sdc, shift.sdc) on the variant's SPEF reads the late rising and falling transition at every pin of the
  clock tree from the three clock ports (tree cells, clock gates, muxes, register and macro clock pins) and judges it
  against the value of the mode SDC's set_max_transition -clock_path. tests/cases/layout_clock_slew_gate_x1.tcl puts
  the gate back to an ICGx1 in a copy of the final database.

Machine
-------

This machine came with an empty /var/cache, so the chain started from nothing. Its flow took 2 h 5 min at 12 threads
(detailed route 1:04:15 with a peak of 38.5 GB, against 1,557 s on the machine of rel10) and the first timing ECO's
detailed route 54 min. At that pace the chain to release_fix takes well over the working day that was left, so it was
run only as far as below.

Runs
----

================================= =============================================================================
Step                              Result
================================= =============================================================================
Flow (rel11)                      the release chain's first step (make signoff-run FLOW_VARIANT=release at
                                  cad0179, NUM_CORES=12, whose flow inputs equal 5c4ff53's in content), 09:31
                                  to 11:36; stopped before its full sign-off run. Tree step as rel9 and rel10
                                  (macro hang-ups, leaf balance)
Parasitics of rel11               ``signoff run ... -D variant=release -j 12 --only parasitics`` at 5c4ff53, in
                                  place of the full sign-off run of release-eco, to save its time; so there are
                                  no signoff-rel11 figures
make check-layout, rel11          clock_slew FAIL: 153.51 ps at clkbuf_0_neighbor_clk/A and 151.90 ps at
(5c4ff53)                         u_neighbor_gate.u_icg/GCLK at SS, 102.89 and 100.30 ps at TT, and 16 flops
                                  of the dsp_clk leaf that RELEASE_LEAF_MOVES moves at about 100 ps at every
                                  corner (18 pins over at SS and TT, 17 at FF); clock_layers FAIL (41 wires off,
                                  as before any clock-layer ECO); clock_skew 73.3 ps (core_clk, SS);
                                  utilization 34.3%; 9 min 36 s
First timing ECO (rel11_eco)      at 5c4ff53 (make eco as in release-eco): ``eco: clock gate
                                  u_neighbor_gate.u_icg from ICGx1_ASAP7_75t_L to ICGx4_ASAP7_75t_L``; gate
                                  balance: u_neighbor_gate's 3,322 registers mean 550.1 ps against the ungated
                                  flops' 598.0 ps, one stage; u_union_gate one stage (window 81.8 ps, 61.0 ps
                                  expected); leaf buffer moved; 82 hold buffers; 1,728 new, resized or moved
                                  cells; every net routed again (detailed route 54 min, 0 antenna nets)
make check-layout, rel11_eco      clock_slew pass: worst 72.73 ps at SS, 65.70 ps at TT, 63.46 ps at FF, each at
                                  clkbuf_leaf_67_moment_clk/A, in both modes (14,739 clock pins); clock_skew
                                  core_clk 67.7 ps SS / 42.5 ps FF, dsp_clk 29.8 / 8.5 ps; clock_layers FAIL
                                  (37 wires off; the clock-layer ECO comes later in the chain); SLVT 5.3%;
                                  utilization 34.5%; 10 min 36 s
The gate's net on rel11_eco       a scratch timing session (func mode, the flow's SPEF; not committed):
                                  u_neighbor_gate.u_icg/GCLK 45.20 ps and clkbuf_0_neighbor_clk/A 50.90 ps at
                                  SS, 30.16 and 38.29 ps at TT (rising; falling is lower)
Bad case on rel11_eco             tests/cases/layout_clock_slew_gate_x1.tcl, then check_layout.tcl on the copy
                                  with rel11_eco's SPEF: exit 1, ``FAIL: clock_slew: slow func: worst 154.88 ps
                                  at clkbuf_0_neighbor_clk/A ... 2 pins over``, 103.76 ps at TT, 76.98 ps at FF
signoff-rel11_eco (5c4ff53)       make -o finish signoff-run FLOW_VARIANT=release_eco NUM_CORES=12: SIGNOFF FAIL
                                  (29 passed; failed: rebuilt, since the variant has no views; not applicable:
                                  frozen, antenna, levels, faults). electrical passed (worst 149.6 ps at SS,
                                  a data pin), where signoff-rel10_eco failed on clkbuf_0_neighbor_clk/A at
                                  156.2 ps; clocks passed (TT clock-pin slew 44.25 ps). Setup +45.5 ps (func SS);
                                  hold +4.7 ps (FF), +9.8 ps (shift SS), +14.0 ps (func SS), +15.4 ps (TT);
                                  IR drop 1.39%; 48.95 mW; cell area 10,700 um2; record passed (16 of 16)
make hold-gap, rel11_eco          "margin covers the held endpoints' gap: yes"; largest gap +17.04 ps at SS in
                                  both modes (4 endpoints a mode over the 13 ps margin, none of them held by the
                                  session), +11.71 ps at FF; no sign-off hold miss
================================= =============================================================================

Second hold round (rel11_eco2)
------------------------------

make eco as in release-eco's last step, at 5c4ff53 on signoff-rel11_eco's parasitics (13:46 to 15:01): repair_design
mended one slew miss; the func round inserted 102 hold buffers (worst hold before it +1.36 ps against the 13 ps
margin), the shift round none; 196 new, resized or moved cells; every net routed again (detailed route 52 min, 0
antenna nets). make check-layout on rel11_eco2 (7 min 53 s): clock_slew passed, worst 74.49 ps at
SS, 67.34 ps at TT and 65.04 ps at FF, again at clkbuf_leaf_67_moment_clk/A in both modes; clock_skew 68.2 ps
(core_clk, SS); clock_layers FAIL (33 wires off, before the clock-layer ECO); SLVT 5.3%; utilization 34.5%. No sign-off run of rel11_eco2 was made, as in the chain.

The worst clock pin stands 2.27 ps under the limit at SS on rel11_eco and 0.51 ps under it on rel11_eco2, at the input
of a moment_clk leaf buffer, clkbuf_leaf_67_moment_clk, whose transition comes mostly from its trunk wire (65.04 ps at
FF against 74.49 ps at SS on rel11_eco2). The clock-layer ECO routes the trunk nets again, so that pin can pass the
limit on release_fix; nothing in the chain mends it yet.

Clock-layer ECO (rel11_clk)
---------------------------

``make NUM_CORES=12 clock-eco ECO_SOURCE=release_eco2 ECO_VARIANT=release_clk`` at 2fc6fad (its inputs equal 5c4ff53's
in content), in the build folder of the runs above, which this machine kept: 15:55 to 20:19 on
2026-12-27, the passes at 8 threads (CLOCK_ECO_THREADS). Figures from the pass logs:

================================= =============================================================================
Pass                              Result
================================= =============================================================================
First trunk pass                  26 trunk nets off their layers before it, 1 after (clknet_5_20_0_clk_regs);
                                  3,822 s; detailed route peak 43.1 GB
Leaf pass                         0 leaf nets off their layers; 4 s
Second trunk pass                 5 nets under via blockages routed again; 0 trunk nets off after it; 4,032 s;
                                  peak 47.7 GB, with about 1 GB of the 16 GB swap file in use at one sample
Third trunk pass                  nothing to route; 1 s
Clean pass                        0 signal nets share a marker with a routed clock net; 3,899 s; peak 41.7 GB
Repair pass                       3 signal nets routed again (_010189_, net16052, _004479_); 0 clock nets off
                                  their layers; 3,524 s; peak 42.5 GB
================================= =============================================================================

The trunk net into clkbuf_leaf_67_moment_clk (clknet_3_2_0_moment_clk, 115 um from its driver clkbuf_3_2_0_moment_clk
to the two far leaves) lay on the trunk layers before the ECO and was not routed again. A scratch timing session
(func mode, SS, the flow's SPEF; not committed) read 74.48 ps at clkbuf_leaf_67_moment_clk/A on rel11_clk against 74.49 ps on
rel11_eco2. In the same kind of session on rel11_eco2, the net's driver as BUFx12_ASAP7_75t_SL (the SLVT flavour that
the swap step could give it) read 71.24 ps there but brought the five leaves of that net 9 ps earlier at SS, after
the hold rounds; that swap was not made.

Swap, views and sign-off (rel11_fix)
------------------------------------

By a script of release-final's own commands at 2fc6fad: make eco-swap with the empty RELEASE_SWAPS (``eco_swap: no
swaps``; 20:19 to 20:28), sign-off's parasitics group on release_fix (3 of 3 passed, 291 s), make views (to 20:45) and
make views-commit (check-views: LEF VIEW PASS; SS largest difference -3.46 ps at clu_data[79], FF -2.18 ps at
clu_data[0], tolerance 5 ps). The LEF equals release 1.5's; both Liberty views changed and were committed (7d63332).

The recorded run at 7d63332, ``make -k -j2 -o finish signoff check-views FLOW_VARIANT=release_fix NUM_CORES=10
SIGNOFF_FLAGS=--record`` (20:49 to 21:33): **signoff-rel11_fix, SIGNOFF PASS** (29 passed; not applicable: frozen,
antenna, levels, faults, record). Setup +49.7 ps (func SS); hold +7.9 ps (FF, both modes), +20.3 ps (shift SS),
+32.1 ps (func SS), +21.8 ps (TT) (hold.rpt of each mode and corner); IR drop 1.39% (VSS, 9.75 mV); 48.95 mW; cell
area 10,714 um2; five mutants survive, as before. In the same make call scan-sim-final passed (11,013 flops in 8
chains), fourstate passed, check-views passed, and make check-layout passed every check but utilization (34.5%,
listed): clock_slew worst 74.48 ps at SS, 67.33 ps at TT and 65.04 ps at FF, each at clkbuf_leaf_67_moment_clk/A in
both modes (14,739 clock pins); clock_skew core_clk 68.1 ps SS / 43.2 ps FF, dsp_clk 28.6 / 7.6 ps; clock_layers 0
off (246 trunk and 1,116 leaf nets); SLVT 5.3%. make exits non-zero on the utilization check.

Scratch timing sessions on rel11_fix with sign-off's parasitics (SS.spef, TT.spef; func mode; scripts not committed):
u_neighbor_gate.u_icg/GCLK 44.92 ps and clkbuf_0_neighbor_clk/A 50.54 ps at SS, 29.98 and 38.01 ps at TT (rising; the
named pins of release 1.5's misses); clkbuf_leaf_67_moment_clk/A 74.48 ps at SS and 67.33 ps at TT, as make
check-layout read it on the flow's SPEF.

CI: bash .ci/run in a fresh clone of 7d63332 (env -i, empty HOME, NUM_CORES=3, beside the recorded run): exit 0 in
40 min 24 s.

Not run
-------

A sign-off run of the second hold round (rel11_eco2) and of rel11_clk (rel11_fix's database is the same), make
test-check-layout as a whole (the new case was run by hand as above), and ``signoff run ... --release`` on rel11_fix.
The scratch sessions below ran in func mode only; make check-layout covers shift mode.
