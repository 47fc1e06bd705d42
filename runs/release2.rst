Second rebuild from committed files (runs rel2, signoff-rel2, rel2_eco, signoff-rel2_eco, rel2_eco2, signoff-rel2_eco2)
========================================================================================================================

``make release NUM_CORES=12`` ran once more from an empty build folder, at commit b75483a, from 17:28 to 19:48 on
2026-12-22 (2 h 20 min). The one change from the run of c9cf047 (runs/release.rst) is the ECO's hold margin: 20 ps
(RELEASE_HOLD_MARGIN) in place of the flow's 10 ps, since the full re-route of that run moved hold slack by up to
12.2 ps. The target builds the variants release and release_eco; this record calls them rel2 and rel2_eco, and their
sign-off runs signoff-rel2 and signoff-rel2_eco (build/signoff/release and build/signoff/release_eco). The second
hold round (rel2_eco2) and its sign-off run (signoff-rel2_eco2) were then run by hand with make eco and make signoff;
make release now runs those steps too, but has not run from start to end in that form; ``make -n release`` in a fresh
clone of 09d0811 lists the same make eco settings and sign-off commands as were run by hand. The commands and figures were
read from the make logs and the stage logs of the runs; logs are not committed.

Flow (rel2)
-----------

========================== ============= ===================================================================
Stage                      Ended         Result
========================== ============= ===================================================================
Synthesis                  17:31         66,187 cells (as route3 and the release run of c9cf047)
Floorplan and placement    17:38
Clock tree, shift step     17:46
Global route               17:53
Detailed route             18:17         0 markers; 24 min 31 s on 12 threads, peak 37.1 GB (router)
Fill, report, GDS          18:23         6_final.odb, 6_final.gds
========================== ============= ===================================================================

The flow gave the same design as the release run of c9cf047: the same slew pin (_071729_/A2, 157.2 ps), the same
worst setup (+43.7 ps), the same hold misses and the same clock gate plan in the ECO.

Sign-off of the flow's result (signoff-rel2)
--------------------------------------------

The tool's lines (``signoff run signoff/sundog_pcc.toml -D variant=release -j 12``, 18:23 to 18:45)::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst _071729_/A2 0.1572 ns (at most 0.15)
            fail slew/shift/SS: 1 pins over; worst _071729_/A2 0.1572 ns (at most 0.15)
    OPEN  slack        39 of 42 items passed
            fail hold/func/FF: -0.011817 ns, u_marker.union_addr[4]$_DFF_P_/QN to u_union_table.u_macro/addr_in[4];
                 32 of 22747 endpoints miss
            fail hold/shift/SS: -0.039308 ns, det_data[16] to u_det_fifo.g_row[7].row_data[16]$_DFF_P_/D;
                 15 of 33791 endpoints miss
            fail hold/shift/FF: -0.011817 ns, the func/FF path; 32 of 33791 endpoints miss
    FAIL  record       15 of 16 items passed
            fail hold_slack_ns: -0.039308, recorded as -0.002243 (within 0.025)
    SIGNOFF FAIL sundog_pcc (not signed off): 26 passed; failed: electrical, record; open: slack

The record item compares with runs/signoff.csv, which held signoff-release_eco's figures (c9cf047); this pre-ECO run is
not the one that the record describes. The make target goes on past this verdict, as it is written to.

Timing ECO (rel2_eco)
---------------------

The session (eco.log, 18:45 to 19:15) balanced the clock gates with the same 9 x BUFx2 as before, then in shift mode
inserted 1 buffer for the slew pin and 8,137 hold buffers (8,349 endpoints under the 20 ps margin, final worst
+20.0 ps, cell area +2.9%), and found func mode with no hold endpoint under the margin and no setup violation.
8,147 cells were new, resized or moved; all 86,783 nets were routed again: 14,977 markers in the first pass, 0 after
the fourth, 0 antenna violations; 24 min 57 s on 12 threads, peak 40.1 GB.

Most of the 8,137 buffers sit on scan shift paths (flop output to the next flop's SI), which the 20 ps margin reaches
in great number where the 10 ps margin of c9cf047's run reached 631 endpoints.

Sign-off of the ECO (signoff-rel2_eco)
--------------------------------------

The tool's lines (``signoff run ... -D variant=release_eco -j 12 --record``, 19:20 to 19:40)::

    OPEN  slack        40 of 42 items passed
            fail hold/func/FF: -0.001423 ns (at least 0), u_binner.bank0_wdata[59]$_DFFE_PP_/QN to
                 u_det_bank2.u_macro/wd_in[59]; 1 of 22747 endpoints miss, by 0.001423 ns in all
            fail hold/shift/FF: the same path; 1 of 33791 endpoints miss
    figures: ... cell_area_um2=11253 wire_length_um=4.1471e+05 power_mw=49.09 period_ns=1.25 setup_slack_ns=0.042225
             hold_slack_ns=-0.001423 ...
    SIGNOFF OPEN sundog_pcc (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

Every other group passed: lock, size, placement, structure, bench, design, grid, coverage, equiv, crossings,
electrical, parasitics, corners, macros, lvs, power, exceptions, constrained, clocks, sdc, ir, gatesim, mutants,
routing, drc, rtl and goals. runs/signoff.csv is this run's record (--record).

The one miss is a fakeram data input behind a shared inverter (_064113_, INVx4, driving wd_in[59] of the four
detection banks) after two of the ECO's hold buffers: arrival 364.6 ps against a required 366.0 ps (library hold
50.0 ps, clock reconvergence pessimism -45.1 ps). The ECO session had held this endpoint at 20 ps; the new hold nets had
no parasitics in the session and the split nets kept the sign-off SPEF of their old shape, so the session's view of
these paths was not the routed one. On the routed database's own parasitics the next session sees -2.1 ps here (below),
within 0.7 ps of the sign-off figure.

Project's own checks on rel2_eco (make check-layout, scan-sim-final, fourstate)::

    PASS: 11013 flops in 8 chains shifted 1524 cycles
    FOURSTATE PASS: control outputs known over 1651 dsp_clk edges, status reply known and as reset
    FAIL: clock_layers: 59 clock wires off their layers
      trunk  wire by layer (um): M2 15.9, M3 8.1, M4 61.1, M5 4753.1, M6 6668.3, M7 9.2
      leaf   wire by layer (um): M2 10504.0, M3 7958.5, M4 891.6, M5 0.3
    ok: clock_skew: core_clk slow skew 62.3 ps, dsp_clk slow skew 19.2 ps, core_clk fast 46.7 ps, dsp_clk fast 27.1 ps
    ok: slvt_share: SLVT is 4.9% of 87007 logic cells
    ok: outline: utilization 35.4% (cells 11253 um2, macros 9707 um2, core 59161 um2)

The make exited 2 on check-layout (clock_layers).

Second hold round, changed nets only (rel2_eco2, first try)
-----------------------------------------------------------

``make eco NUM_CORES=12 ECO_SOURCE=release_eco ECO_VARIANT=release_eco2 ECO_BALANCE_GATES=0 ECO_MODES='func shift'
ECO_STEPS=hold ECO_HOLD_MARGIN=20 ECO_ROUTE_SCOPE=changed`` on signoff-rel2_eco's parasitics, 19:51 to 20:41.

Two probes with ECO_STOP_AFTER_PLACEMENT=1 went first (eco2p: func round only; eco2q: func then shift). Both saw the
worst func hold at -2.11 ps on u_det_bank2.u_macro/wd_in[59] (sign-off: -1.42 ps), 309 endpoints under 20 ps, and
inserted 82 hold buffers (final worst +20.0 ps, +0.1% area); the shift round of eco2q found 4 endpoints under the margin
and inserted none. detailed_placement moved cells by 8.2 um at most; 277 cells were new or moved. The 7,069 moves of
the earlier second round (runs/release.rst) did not recur.

The round then routed 1,817 nets again (the changed cells' nets and those of 530 neighbouring cells). The router's
markers by pass were 1,954 and 354; its third pass stopped on DRT-1231 (no access point for
u_clu_fifo.u_write_gray_sync.sync_stage1[0]/SE), the script destroyed that pin's net and ran the router again:
2,295, 696, 671, then 340 from the sixth pass to the 64th. The 340 markers (307 metal spacing, 21 end-of-line
keep-out, 6 shorts, 2 end-of-line spacing, 4 rechecks) lie between clock nets of the neighbouring flops and the M1/M2
rails, for example clknet_0_u_det_fifo.g_row[2].row_clk against VSS. The wires of those clock nets had been destroyed
because their flops abut a changed cell. The result was not judged further; the round was run again with every net
routed again (ECO_ROUTE_SCOPE=all, the scope that reached 0 markers in every earlier ECO), and make release takes
that scope.

Second hold round, every net routed again (rel2_eco2)
-----------------------------------------------------

``make eco NUM_CORES=12 ECO_SOURCE=release_eco ECO_VARIANT=release_eco2 ECO_BALANCE_GATES=0 ECO_MODES='func shift'
ECO_STEPS=hold ECO_HOLD_MARGIN=20`` (every net routed again, the default scope), at eb69283 with flow/eco.tcl unchanged
since b75483a, 20:42 to 21:20. The repair was the same as in the first try: 82 hold buffers in the func round, none in
the shift round, 277 new or moved cells. 87,060 nets were routed again: markers by pass 15,047, 1,330, 461, 4, 0;
0 antenna violations; 26 min 57 s on 12 threads, peak 40.3 GB.

Sign-off of the second round (signoff-rel2_eco2)
------------------------------------------------

``make -k -o finish signoff NUM_CORES=12 FLOW_VARIANT=release_eco2 SIGNOFF_FLAGS=--record``, 21:23 to 21:52, with
the pending row for slack removed from signoff/pending before the run. The tool's lines::

    PASS  slack        42 of 42 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 126 of the die's 630 windows; --seed draws others
    PASS  ir           2 of 2 items passed   (1.2157 % VDD, 1.3873 % VSS, at most 2)
    PASS  mutants      2 of 2 items passed   (29 of 30 all, 16 of 20 control)
    figures: bench_frame_cycles=26384 synth_cells=66187 die_area_um2=60280 core_area_um2=59161 cell_area_um2=11273
             wire_length_um=4.1489e+05 power_mw=49.094 period_ns=1.25 setup_slack_ns=0.041026 hold_slack_ns=0.018157
             timed_endpoints=56825 exceptions=20 excepted_endpoints=2472 max_delays_ns=1.25
    SIGNOFF PASS sundog_pcc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every group passed: lock, size, placement, structure, design, bench, grid, coverage (99.8% lines, 99.5% branches),
equiv, macros, crossings, electrical, parasitics, corners, slack, lvs, power, constrained, clocks, exceptions, sdc,
gatesim, ir, mutants, routing, drc, rtl and goals. runs/signoff.csv is this run's record (--record).

Worst path per mode and corner, from the run's timing reports (slack in ns)::

    func  SS setup  0.0410  u_moment.fetch_bank[1]$_DFF_P_ -> u_moment.add_minimum[34]$_DFF_P_
    func  SS hold   0.0182  u_binner.det_count[0]$_SDFFE_PP0P_ -> u_marker.stage_first[2]$_DFF_P_
    func  TT setup  0.3962  u_moment.fetch_bank[1]$_DFF_P_ -> u_moment.add_minimum[33]$_DFF_P_
    func  TT hold   0.0296  u_lane[0].u_distance.partial_sum[15]$_DFF_P_ -> u_lane[0].u_distance.partial_carry[17]$_DFF_P_
    func  FF setup  0.4536  u_clu_fifo.g_row[0].row_data[34]$_DFF_P_ -> clu_data[34]
    func  FF hold   0.0188  u_fetch.bank_read[2]$_SDFF_PP0_ -> u_det_bank2.u_macro
    shift SS setup  0.4044  core_rst_n -> u_sequencer.cycle_report[102]$_SDFFE_PP0P_
    shift SS hold   0.0182  u_binner.det_count[0]$_SDFFE_PP0P_ -> u_marker.stage_first[2]$_DFF_P_
    shift TT setup  0.6577  core_rst_n -> u_sequencer.cycle_report[102]$_SDFFE_PP0P_
    shift TT hold   0.0296  u_lane[0].u_distance.partial_sum[15]$_DFF_P_ -> u_lane[0].u_distance.partial_carry[17]$_DFF_P_
    shift FF setup  0.7759  core_rst_n -> u_sequencer.cycle_report[102]$_SDFFE_PP0P_
    shift FF hold   0.0188  u_fetch.bank_read[2]$_SDFF_PP0_ -> u_det_bank2.u_macro

Project's own checks on rel2_eco2 (the same make signoff)::

    PASS: 11013 flops in 8 chains shifted 1524 cycles
    FOURSTATE PASS: control outputs known over 1651 dsp_clk edges, status reply known and as reset
    FAIL: clock_layers: 59 clock wires off their layers (3 on a scan_clk net, 2 on gate balance links)
      trunk  wire by layer (um): M2 15.9, M3 4.3, M4 54.3, M5 4753.8, M6 6673.5, M7 9.9
      leaf   wire by layer (um): M2 10490.0, M3 7955.4, M4 900.9, M5 0.4
    ok: clock_skew: core_clk slow skew 62.3 ps, dsp_clk slow skew 19.2 ps, core_clk fast 47.2 ps, dsp_clk fast 27.2 ps
    ok: slvt_share: SLVT is 4.9% of 87284 logic cells
    ok: outline: utilization 35.5% (cells 11273 um2, macros 9707 um2, core 59161 um2)

The make exited 2 on check-layout (clock_layers). Pending list after this run: one row, clock_layers (own check); no
row under a sign-off key.

Layout picture: runs/rel2_eco2.png (macros gray, logic blue, clock and hold buffers green, pins red), drawn by
scripts/layout_dump.tcl and scripts/layout_image.py from rel2_eco2's 6_final.odb.
