make signoff from a clean checkout (runs rel10, rel10_eco, rel10_eco2, rel10_clk, rel10_fix)
==========================================================================================

At fd6bdd4, ``make signoff`` with no FLOW_VARIANT judged the flow's own variant (base), the database before the timing,
clock-layer and swap ECOs, so a clean checkout's sign-off failed on the misses that those ECOs repair. Since 81ec457,
``make signoff`` with no FLOW_VARIANT runs the release chain to release_fix, writes its views, and ends in the full
sign-off run and the project's own scripts on that database, unrecorded (Makefile, SIGN-OFF and RELEASE). The chain
runs at RELEASE_THREADS=12 whatever NUM_CORES says, and the thread count is a stage-stamp setting. This record is of one
``make signoff`` at 81ec457 in a fresh worktree with an empty build folder, on this machine (15 cores, 48 GB, a 16 GB
swap file added for the run). Figures were read from the make log, the stage logs and the sign-off reports
(report.json), none of which are committed.

Run
---

``make signoff`` (no other arguments; NUM_CORES stayed at its default of 8, so only the sign-off runs' -j differed from
release 1.5's chain) started at 12:55.

================================= =============================================================================
Step                              Result
================================= =============================================================================
Flow (rel10)                      synthesis to GDS in 61 min (GDS at 13:56); detailed route 1,557 s, peak
                                  37.7 GB; tree step: the same three leaves more than 20 ps from their branch
                                  as rel9 (+20.4, +24.1, +52.1 ps), leaf 69's feed moved, 8.0 ps off
signoff-rel10                     SIGNOFF FAIL (26 passed; failed: slack, clocks, electrical, rebuilt): slew
                                  at SS 153.5 ps at clkbuf_0_neighbor_clk/A and 151.9 ps at
                                  u_neighbor_gate.u_icg/GCLK; hold -1.1 ps (FF, 3 endpoints) and -11.0 ps
                                  (shift SS, 11 endpoints); TT clock slew 98.943 ps (16 pins of the dsp_clk
                                  leaf); rebuilt (no views of this variant). Setup +42.7 ps, IR 1.39%,
                                  48.93 mW. These are the items that a clean checkout's make signoff reported
                                  at fd6bdd4, figure for figure, and rel9's
Timing ECO (rel10_eco)            one gate balance stage (u_core_clock_mux window 66.6 ps, 61.1 expected);
                                  clkbuf_2_2__f_dsp_domain_clk_regs moved to its flops; RSZ-0032 80 hold
                                  buffers, 1,547 new, resized or moved cells (as rel9_eco)
signoff-rel10_eco                 SIGNOFF FAIL on electrical (8 pins over 150 ps at SS, worst
                                  clkbuf_0_neighbor_clk/A 156.2 ps) and rebuilt; setup +45.0 ps, hold +5.0 ps
                                  (FF), +10.5 ps (shift SS), TT clock slew 44.52 ps (as rel9_eco)
make hold-gap                     "margin covers the held endpoints' gap: yes"
Second round (rel10_eco2)         RSZ-0032 41 hold buffers (as rel9_eco2); GDS at 16:05
Clock-layer ECO (rel10_clk)       at 8 threads: first trunk pass 2,052 s (28 nets off their layers before it,
                                  clknet_2_1_0_neighbor_clk after it, as rel9_clk); leaf pass 2 s; second
                                  trunk pass 2,202 s (0 nets off after it); third 1 s; clean pass 2,113 s
                                  (0 signal nets in a marker with a routed clock net); the repair pass routed
                                  again the three signal nets that rel9_clk's did (net12578, net13782,
                                  _004479_)
================================= =============================================================================

Memory of the clock-layer passes, sampled once a minute (ps and free): the second trunk pass's openroad held up to
46.1 GiB resident with 46.9 GiB of the machine's 47 GiB in use (17:22), the first 42.1 GiB, the clean pass 40.6 GiB.
No sample found swap in use.

The repair pass, the swap ECO, the parasitics, the views and the final sign-off run of this make call had not ended
when this part of the record was written.
