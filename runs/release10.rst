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
                                  (0 signal nets in a marker with a routed clock net); repair pass 2,161 s,
                                  the three signal nets that rel9_clk's routed again (net12578, net13782,
                                  _004479_); no clock net off its layers
================================= =============================================================================

Memory of the clock-layer passes, sampled once a minute (ps and free): the second trunk pass's openroad held up to
46.1 GiB resident with 46.9 GiB of the machine's 47 GiB in use (17:22), the first 42.1 GiB, the clean pass 40.6 GiB.
No sample found swap in use.

After the repair pass (2,161 s, ended 18:36) the swap ECO gave u_neighbor_gate.u_icg its SLVT flavour, sign-off's
parasitics group ran on rel10_fix (18:53), and make views wrote the views (18:56 to 19:03).

Sign-off (signoff-rel10_fix)
----------------------------

The last step of the same make call, ``make -k -o finish signoff check-views FLOW_VARIANT=release_fix
SIGNOFF_FLAGS=''`` (19:03 to 19:41)::

    FAIL  rebuilt      2 of 3 items passed, 0 s
            fail views/sundog_pcc_SS.lib: 766 entries differ from build/views/release_fix/sundog_pcc_SS.lib:
            sundog_pcc/core_rst_n/timing/(its groups), ... sundog_pcc/bus/clu_data[127]/timing/related_pin
            (dsp_clk against core_clk), ... and 761 more
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF FAIL sundog_pcc (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

Setup +46.8 ps; hold +8.1 ps (FF), +17.6 ps (shift SS), +32.0 ps (func SS), +20.2 ps (TT); worst clock-pin slew at TT
44.52 ps; IR drop 1.39% (9.746 mV); cell area 10,702.8 um2; 48.95 mW. All 14 figures of runs/signoff.csv
(signoff-rel9_fix) came out equal at the file's precision.

The LEF and the FF Liberty view equal the committed views (release 1.5, rel9_fix) byte for byte. The SS view has the
same lines, but the core_clk and dsp_clk timing groups of 131 pins (core_rst_n, clu_data[0..127], clu_type[0..1])
stand in the other order, and the rebuilt check compares them in order. OpenSTA's write_timing_model does not keep
that order from one session to the next. scripts/liberty_order.tcl (cb7100d) sorts each pin's timing groups by related
pin, timing type, timing sense and text, and make views now writes the sorted model; sorted by it, the committed views
and rel10_fix's built ones are identical at both corners (tclsh scripts/liberty_order.tcl on each, then cmp).

Own scripts in the same make call: scan-sim-final ``PASS: 11013 flops in 8 chains shifted 1524 cycles``; fourstate
PASS; check-layout as on rel9_fix (clock_layers 0 off; core_clk skew 70.3 ps SS / 44.6 ps FF, dsp_clk 29.4 / 8.3 ps;
SLVT 5.3%; ``FAIL: utilization: utilization 34.5%``, listed in signoff/pending); check-views LEF VIEW PASS, LIBERTY VIEW
SS PASS (largest difference -3.49 ps, clu_data[79] late rise), LIBERTY VIEW FF PASS (-2.18 ps, clu_data[0] early
fall); reset bound slack at SS on the block side det_ready +172.13 ps, clu_type[1] +113.03 ps, as rel9_fix. make
signoff exited with status 2 (the rebuilt check and check-layout's utilization).

Views and sign-off at 7bf40f7
-----------------------------

``make views FLOW_VARIANT=release_fix`` at cb7100d on rel10_fix (19:42 to 19:54) wrote SS and FF views equal byte for
byte to the sorted rel10_fix views above; ``make views-commit`` (check-views: LEF VIEW PASS; LIBERTY VIEW SS PASS,
-3.49 ps; LIBERTY VIEW FF PASS, -2.18 ps) put them under views/, committed at 7bf40f7. The LEF is unchanged.

``make -o finish signoff-run FLOW_VARIANT=release_fix NUM_CORES=12`` at 7bf40f7 on rel10_fix (19:57 to 20:23), unrecorded::

    SIGNOFF PASS sundog_pcc: 30 passed; not applicable: frozen, antenna, levels, faults

The own scripts were not run again at 7bf40f7: the database is the one that they passed (but for utilization) in the
make signoff call above, and only the views changed.
