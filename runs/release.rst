Rebuild from committed files (runs release, signoff-release, release_eco, signoff-release_eco, release_eco2)
=============================================================================================================

``make release NUM_CORES=12`` ran once from an empty build folder on a new machine, at commit c9cf047, from 10:42
to 12:35 (1 h 53 min). It ran the flow to GDS in the variant release, the full sign-off run signoff-release, the timing
ECO into release_eco (flow/eco.tcl with the default settings: gate balance, shift then func round, 10 ps hold margin,
every net routed again), the full sign-off run signoff-release_eco with ``--record`` (runs/signoff.csv), the scan
shift simulation, the four-state simulation and the layout checks. The make exited 2: the sign-off verdict and
check-layout failed (below). Then release_eco2, a second hold round on release_eco, was tried twice and stopped before
routing both times. The commands and logs were read from the make log of the run; logs are not committed.

Flow (release)
--------------

========================== ========== =====================================================================
Stage                      Time       Result
========================== ========== =====================================================================
Platform, synthesis        2 min      66,187 cells (as route3)
Floorplan and placement    6 min
Clock tree, shift step     7 min
Global route               5 min
Detailed route             21 min     0 markers after the 6th pass (14,804 in the 0th), 0 antenna; 410,300 um,
                                      peak 37.7 GB, 18 min 29 s elapsed on 12 threads
Fill, report, GDS          4 min      6_final.odb, 6_final.gds
========================== ========== =====================================================================

The flow gave the same design as route3: the same slew pin (_071729_/A2, 157.2 ps), the same worst setup (+43.7 ps)
and the same clock gate plan in the ECO below. The stage times are shorter than route3's on the earlier machine.

Sign-off of the flow's result (signoff-release)
-----------------------------------------------

The tool's lines (``signoff run signoff/sundog_pcc.toml -D variant=release -j 12``, 17 min)::

    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst _071729_/A2 0.1572 ns (at most 0.15)
    OPEN  slack        39 of 42 items passed
            fail hold/func/FF: -0.011817 ns, u_marker.union_addr[4]$_DFF_P_/QN to u_union_table.u_macro/addr_in[4];
                 32 of 22747 endpoints miss
            fail hold/shift/SS: -0.039308 ns, det_data[16] to u_det_fifo.g_row[7].row_data[16]$_DFF_P_/D;
                 15 of 33791 endpoints miss
    SIGNOFF OPEN sundog_pcc (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna,
    rebuilt, levels, faults

Every other group passed, among them drc, lvs, ir, grid, clocks, routing, gatesim, rtl and mutants.

Timing ECO (release_eco)
------------------------

The session (eco.log) balanced the clock gates with 9 x BUFx2 (2 stages on u_neighbor_gate, 1 on u_moment_gate,
u_emit_gate, u_clu_fifo row 7 and u_det_fifo rows 3, 4, 6, 7), found the worst shift-mode hold at -67.4 ps, inserted
1 buffer for the slew pin and 637 hold buffers (631 endpoints under its 10 ps margin), and then saw func mode at
setup +43.7 ps and hold +10.0 ps with nothing left to repair. 647 cells were new, resized or moved; all 79,283 nets
were routed again with 0 markers and 0 antenna violations. 25 min, then 5 min for the report and GDS.

Sign-off of the ECO (signoff-release_eco)
-----------------------------------------

The tool's lines (``signoff run ... -D variant=release_eco -j 12 --record``, 17 min)::

    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row sundog_pcc:electrical: remove the row
    OPEN  slack        38 of 42 items passed
            fail hold/func/SS: -0.000497 ns, u_pairs.eps_squared[22]$_SDFFCE_PP0P_/QN to
                 u_lane[3].u_distance.partial_sum[13]$_DFF_P_/SI; 3 of 22747 endpoints miss, by 0.000718 ns in all
            fail hold/func/FF: -0.002243 ns, u_binner.bank0_wdata[41]$_DFFE_PP_/QN to u_det_bank0.u_macro/wd_in[41];
                 2 of 22747 endpoints miss, by 0.00382 ns in all
            (the same two in shift mode)
    SIGNOFF FAIL sundog_pcc (not signed off): 26 passed; failed: electrical; open: slack; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

Every slew pin now passes (the don't-use list in the ECO session), so the electrical row is gone from signoff/pending.
Setup is +43.7 ps. Hold misses by 0.5 ps (SS) and 2.2 ps (FF) on five endpoints that the ECO session had held at 10 ps
before the whole block was routed again; the new wires took the rest.

Project's own checks on release_eco::

    PASS: 11013 flops in 8 chains shifted 1524 cycles                    (make scan-sim-final)
    FOURSTATE PASS: control outputs known over 1651 dsp_clk edges         (make fourstate)
    FAIL: clock_layers: 61 clock wires off their layers                    (make check-layout)
    ok: clock_skew: core_clk slow skew 60.4 ps, dsp_clk slow skew 19.2 ps, core_clk fast 46.5 ps, dsp_clk fast 27.2 ps
    ok: slvt_share: SLVT is 5.4% of 79507 logic cells
    ok: outline: die 346.140 x 174.150, core 1.080 1.080 345.060 173.070, utilization 34.5%

Of the 61 wires off their layers, 3 lie on a scan_clk net and 2 on the links of the gate balance buffers.

Layout picture: runs/release_eco.png (macros gray, logic blue, clock and hold buffers green, pins red), drawn by
scripts/layout_dump.tcl and scripts/layout_image.py from release_eco's 6_final.odb.

Second hold round (release_eco2), stopped twice
-----------------------------------------------

``make eco ECO_SOURCE=release_eco ECO_VARIANT=release_eco2 ECO_BALANCE_GATES=0 ECO_HOLD_MARGIN=20`` on
signoff-release_eco's parasitics (ECO_HOLD_MARGIN is new in flow/eco.tcl: a wider hold margin for a round after a full
re-route).

- Try 1 (modes shift, func; steps design, hold, setup): the shift round found the worst hold at -3.0 ps
  (u_det_bank0.u_macro/wd_in[41]) and 7,563 endpoints under 20 ps, and inserted 36 hold buffers (final worst
  +19.8 ps, RSZ-0064: not every check reached the margin). The func round's repair_design then stopped on RSZ-0074
  (no global-route tree for net17574, driven by load_slew17583, that reaches its 8 pins).
- Try 2 (modes func, shift; step hold): the func round inserted 36 hold buffers (+19.8 ps), the shift round 14
  (+20.0 ps). detailed_placement then moved 7,069 cells (max 18 um), and the incremental global route stopped on
  GRT-0116 (congestion).

Neither try reached routing, and neither cause was looked into further in this run: the tree error points at guides of
nets that the first ECO changed, and the 7,069 moves at the area the session reported (+2.5 % for 36 buffers), which
was not read further. release_eco stays the best routed result.
