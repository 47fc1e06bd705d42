Release build with the tree-stage gate balance (runs rel7, rel7_eco, rel7_eco2, rel7_clk)
=========================================================================================

Three changes to the tree stage and the timing ECO came in at ac83c89 (runs/gate_balance.rst, runs/hold_margin.rst).
flow/cts_post.tcl balances the clock gates on the routed trunks' wire RC (15.5 ohm/um, 0.105 fF/um) instead of M5's
layer values. The timing ECO session reads the SPEF before the mode's SDC, so that the input delays' reference
register is picked on the routed view as sign-off picks it. Changed clock nets keep the SPEF's wires instead of a
placement estimate with the kit's clock RC. ``make release NUM_CORES=12`` ran at ac83c89 as one command in a fresh
worktree whose build folder was empty, from 14:54 on 2026-12-24. This record calls the variants rel7, rel7_eco,
rel7_eco2 and rel7_clk. Figures were read from the make log, the stage logs and the sign-off reports, which are not
committed. Hold buffers are the instances named hold<N> that each database gained over its source
(scripts/scan_link_leaves.tcl).

Flow and timing ECO (rel7, rel7_eco, rel7_eco2)
-----------------------------------------------

================================= =============================================================================
Step                              Result
================================= =============================================================================
Flow to GDS (rel7)                14:54 to 15:36, every stage run. The tree step moved u_neighbor_gate from 229.2
                                  to 280.2 ps and nine other gates (runs/gate_balance.rst); its hold repair inserted
                                  6,415 buffers by its own message (rel6: 7,995). 7,766 hold buffers in the flow's
                                  database (rel6: 8,625). Global route overflow 0; detailed route peak 38 GB
signoff-rel7                      to 15:51; SIGNOFF FAIL as the ECO expects: hold -2.1 ps (func and shift, FF, 4
                                  endpoints at u_union_table's wd_in[58]) and -45.2 ps (shift, SS, 125 stream inputs
                                  into the detection FIFO rows); setup +51.6 ps, cell area 10,622 um2, 49.01 mW
Timing ECO (rel7_eco)             2 gate balance buffers (u_union_gate, u_emit_gate; rel6: 9), 1,558 hold buffers
                                  (rel6: 2,511); every net routed again, 0 violations after the third repair
                                  iteration (19 min 8 s, peak 40.3 GB); GDS at 16:22
signoff-rel7_eco                  to 16:37; SIGNOFF FAIL on slack only: 14 shift-mode endpoints at SS, worst -7.5 ps
                                  (det_data[24] into u_det_fifo.g_row[4].row_data[24]); func mode, TT and FF pass;
                                  setup +42.9 ps, hold +8.2 ps at FF, cell area 10,736 um2, 49.03 mW
make hold-gap                     16:38 (runs/hold_margin.rst): held endpoints within 6.6 ps of sign-off in func mode
                                  and at FF; shift-mode stream inputs at SS up to 36.1 ps off, "margin covers ... no"
Second hold round (rel7_eco2)     on signoff-rel7_eco's parasitics: the session saw -7.21 ps at SS in shift mode
                                  (sign-off -7.46 ps); 213 hold buffers (99 by repair_timing's messages); every net
                                  routed again, 0 violations (18 min 25 s, peak 39.6 GB); GDS at 17:07
================================= =============================================================================

Clock-layer ECO (rel7_clk)
--------------------------

release-final ran from 17:07 with the same six passes as rel6. 36 trunk nets were off their layers after detailed
routing (rel6: 37), 4 after the first trunk pass and none after the second; the leaf pass routed 4 leaf nets again.
In every pass the router changed none of the other nets (79,447 to 79,483, every one typed FIXED). The repair pass
routed 4 signal nets and mended 6 clock nets in place, and after it no clock net was off its layers. Router peaks
reached 45.5 GB. The passes ended at 18:49, and the views and the recorded sign-off run followed by 19:14.

signoff-rel7_clk (``make -k -o finish signoff check-views FLOW_VARIANT=release_clk SIGNOFF_FLAGS=--record`` at
ac83c89) ended in SIGNOFF FAIL with 26 passed::

    FAIL  rebuilt      0 of 3 items passed
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst clkbuf_0_neighbor_clk/A 0.1506 ns (at most 0.15)
    PASS  slack        42 of 42 items passed
    FAIL  clocks       11 of 13 items passed
            fail slew/func/TT: 61.298 ps (at most 60), u_dsp_reset_sync.sync_stage1$_DFF_PN0_/CLK; 2 of 11017 pins over

rebuilt failed as expected, since the committed views were release 1.2's. The other two are new. signoff-rel7_eco
passed both groups. Between the two runs the second hold round routed every net again and the clock-layer passes
routed 36 trunk nets again, clknet_0_dsp_domain_clk_regs among them; which of the two moved these pins was not
determined, since rel7_eco2 had no sign-off run of its own. u_neighbor_gate.u_icg, an ICGx1 (LVT) that the tree
step now hangs on a later tree net, drives its subtree's root buffer clkbuf_0_neighbor_clk. The leaf buffer
clkbuf_2_1__f_dsp_domain_clk_regs leaves at 19.7 ps of slew at TT, and its leaf wire brings the two reset
synchronizer flops to 61.3 ps. Timing passed in both modes at every corner: setup +52.5 ps, hold +12.8 ps at SS,
+21.2 ps at TT, +12.9 ps at FF. Cell area 10,752 um2, 49.03 mW. make check-layout passed but utilization (34.6%).

Swap ECO (rel7_fix)
-------------------

Both cells have an SLVT flavour of the same outline and pin shapes, so the wires can stay. A timing session on
rel7_clk's database and SPEF with the two cells swapped (a scratch script, not committed; it read 61.2977 ps at the
flop before the swap, sign-off's figure) read 130.3 ps at clkbuf_0_neighbor_clk/A at SS and 59.88 ps at the
synchronizer's CLK at TT. Swapping clkbuf_1_0_0_dsp_domain_clk_regs as well gave 59.87 ps, so it was left out. The
TT clock slew then passes by 0.12 ps only, because the leaf wire, not the buffer, makes most of it.

flow/eco_swap.tcl (make eco-swap) swaps named cells after checking outline and pin shapes, reconnects supplies, and
writes the variant's database, whose final report and GDS follow. It refused a BUFx16f (another outline), a missing
instance and an odd list. release-final now runs it after the clock-layer ECO, with the two cells in RELEASE_SWAPS,
into release_fix (commit c05bc03). At c05bc03 the steps of release-final ran again in the same worktree from
19:31: the clock-layer passes were kept by their stamps (their inputs unchanged), then the swap ECO, sign-off's
parasitics and the views.

A ``make release`` from an empty folder at c05bc03 or 3ab9d34 would have stopped at the place stage, whose stamp
check refuses a flow script that no stage lists (bash .ci/run in a fresh clone of 3ab9d34 failed so after 195 s).
ab0f1e6 lists flow/eco_swap.tcl as read by no flow stage, and changes nothing else.

Sign-off (signoff-rel7_fix)
---------------------------

The views of rel7_fix were committed (3ab9d34). ``make -k -o finish signoff check-views FLOW_VARIANT=release_fix
NUM_CORES=11 SIGNOFF_FLAGS=--record`` passed sign-off there, and ran again at ab0f1e6 (NUM_CORES=10, 20:12 to 20:30)
with the same figures; runs/signoff.csv is from the second::

    PASS  rebuilt      3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       13 of 13 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS sundog_pcc: 29 passed; not applicable: frozen, antenna, levels, faults, record

Own scripts in the same make call: scan-sim-final ``PASS: 11013 flops in 8 chains shifted 1524 cycles``; fourstate
PASS; check-views LEF VIEW PASS and LIBERTY VIEW SS and FF PASS (largest difference 3.11 ps at SS, 1.23 ps at FF,
tolerance 5 ps); check-layout clock_layers passes (0 wires off), clock_skew passes (core_clk 69.2 ps SS, 55.8 ps FF;
dsp_clk 22.6 ps SS, 17.0 ps FF), slvt_share 5.4%, outline passes, utilization fails at 34.6% (the listed row), so
the target ended with an error, as written. The SLVT clock gate brings u_neighbor_gate's registers earlier, which
raised core_clk's skew at SS from 60.9 ps (rel7_clk) to 69.2 ps and its worst hold from +12.8 to +9.7 ps (shift,
SS). bash .ci/run in a fresh clone of ab0f1e6 (env -i, empty HOME, NUM_CORES=4) ended with exit 0 in 782 s.

Hold buffers, area and power
----------------------------

=============================== =============== ===============
Figure                          rel6 (1.2)      rel7 (1.3)
=============================== =============== ===============
Hold buffers in the flow        8,625           7,766
Hold buffers, first ECO round   2,511           1,558
Hold buffers, second round      109             213
Hold buffers in all             11,245          9,537
Gate balance buffers in the ECO 9               2
Cell area, final                10,851 um2      10,752 um2
Power (workload activity)       49.02 mW        49.04 mW
Setup, func SS                  +41.3 ps        +52.5 ps
Worst hold at sign-off          +13.2 ps (FF)   +9.7 ps (SS)
=============================== =============== ===============

Hold buffers are counted in each database by scripts/scan_link_leaves.tcl; cell area and power are
signoff-rel6_clk's and signoff-rel7_fix's. Of rel7_eco2's 9,537 hold buffers, 6,415 stand on scan links whose two
flops hang on different clock leaves (runs/scan_chain_order.rst).

What was not done
-----------------

The tree-stage balance did not leave the ECO's balance with nothing to do (two gates, runs/gate_balance.rst). The
first ECO round's view of the shift-mode stream inputs stays up to 36 ps off sign-off's (runs/hold_margin.rst). The
TT clock slew at u_dsp_reset_sync passes by 0.12 ps. ``signoff run --release`` was not run on this release.
