Release 1.0 build (runs rel3, rel3_eco, rel3_eco2 and their sign-off runs)
==========================================================================

``make release NUM_CORES=12`` ran in a fresh worktree with an empty build folder, first at commit b0e176f from 23:09
on 2026-12-22. That run stopped at 01:04, after the first ECO, because the make target of the ECO variant's sign-off
run depended on ``finish``, whose stage stamps an ECO variant does not have::

    stage_stamps: ERROR: .../results/asap7/sundog_pcc/release_eco holds results (1_2_yosys.v, ...) but no stamps, so their inputs are unknown
    make[1]: *** [Makefile:64: cts] Error 2

Commit 4bb156b makes that sign-off run with ``-o finish``. ``make release NUM_CORES=12`` then ran again at 4bb156b in
the same build folder from 01:16 as one command. The flow stages were kept, since their inputs' content is the same
at both commits (``synth: kept`` to ``finish: kept``), and every later step ran again. This record calls the variants
release, release_eco and release_eco2 rel3, rel3_eco and rel3_eco2, and their sign-off runs signoff-rel3,
signoff-rel3_eco and signoff-rel3_eco2. The commands and figures were read from the make log and the stage logs,
which are not committed.

What changed from rel2
----------------------

- flow/global_route_pre.tcl classes the 14 nets from the scan_clk port to the clock muxes as clock nets, so that they
  take the trunk route (runs/clock_layers.rst).
- flow/eco.tcl classes the gate balance links as clock nets. They were clock nets already, so this changes nothing.
- scripts/check_layout.tcl judges utilization under its own key against 53%.
- signoff/sundog_pcc.limits.toml has the die area goal (at most 60,281 um2).

Flow (rel3)
-----------

========================== ========= ==========================================================================
Stage                      Ended     Result
========================== ========= ==========================================================================
Synthesis                  23:11     66,187 cells
Floorplan and placement    23:18
Clock tree, shift step     23:27     7,995 hold buffers at the tree, 372 in the shift step
Global route               23:33     0 overflow, 258 hold buffers; 315 trunk and 1,119 leaf clock nets
Detailed route             00:00     0 markers; 26 min 44 s on 12 threads, peak 38.8 GB
Fill, report, GDS          00:06
========================== ========= ==========================================================================

signoff-rel3 (00:06 to 00:27, and again 01:16 to 01:38 at 4bb156b with the same verdict) failed as the ECO expects::

    fail hold/func/FF: -0.011871 ns, u_marker.union_addr[4]$_DFF_P_/QN to u_union_table.u_macro/addr_in[4]; 32 of 22747 endpoints miss
    fail hold/shift/SS: -0.037845 ns, det_data[16] to u_det_fifo.g_row[7].row_data[16]$_DFF_P_/D; 14 of 33791 endpoints miss
    fail slew/func/SS: 1 pins over; worst _071729_/A2 0.1572 ns (at most 0.15)

Setup was +42.8 ps. make check-layout on rel3 found 56 clock wires off their layers, none of them on a scan_clk net
(rel2_eco2: 59, 6 of them on scan_clk nets), and 103.1 ps of core_clk skew at SS, which the ECO's gate balance mends.

Timing ECO (rel3_eco)
---------------------

The session balanced the clock gates with 9 x BUFx2 (func mode, slow corner, signoff-rel3 parasitics):

======================================= ========= ================ ======
Gate                                    Registers Mean arrival ps  Stages
======================================= ========= ================ ======
core_clk ungated flops                  3,338     582.2            -
u_neighbor_gate                         3,322     524.4            2
u_moment_gate                           793       554.1            1
u_emit_gate                             451       543.8            1
u_clu_fifo row 7 gate                   130       554.1            1
u_union_gate, u_clu_fifo rows 0 to 6    130-1,500 581.6 to 586.2   0
dsp_clk ungated flops                   45        285.7            -
u_det_fifo rows 3, 4, 6, 7 gates        66 each   250.6 to 255.7   1
u_det_fifo rows 0, 1, 2, 5 gates        66 each   283.7 to 287.4   0
======================================= ========= ================ ======

It then inserted 1 buffer for the slew pin and 8,123 hold buffers (8,328 endpoints under the 20 ps margin, session
worst -65.9 ps in shift mode before and +20.0 ps after), moved or resized 8,133 cells in all, and routed all 86,769
nets again to 0 markers with 0 antenna violations. The ECO ran 01:38 to 02:12 at 4bb156b and gave the same log as at
b0e176f.

signoff-rel3_eco (02:17 to 02:35) passed every group but slack::

    fail hold/func/FF: -0.001353 ns (at least 0), u_binner.bank0_wdata[59]$_DFFE_PP_/QN to u_det_bank2.u_macro/wd_in[59]; 1 of 22747 endpoints miss
    SIGNOFF FAIL sundog_pcc (not signed off): 27 passed; failed: slack

Setup +41.0 ps, hold at SS +9.0 ps, core_clk skew 58.2 ps (sign-off's figure), cell area 11,252 um2, power 49.09 mW.
The session had held this endpoint at 20 ps or more, so its view stood at least 21.4 ps from sign-off's there. This
is the margin measurement that the hold work needs (below).

Second hold round (rel3_eco2)
-----------------------------

The make eco step on signoff-rel3_eco's parasitics (hold only, func then shift, margin 20 ps, no gate balance) ran
from 02:36 to 03:01 (GDS at 03:06). The session saw the same endpoint at -2.04 ps (sign-off -1.35 ps), found 304 func endpoints under
the margin and inserted 98 hold buffers (final +20.0 ps), then found 5 shift endpoints that the func round had already
mended. 273 cells were new or moved (largest move 8.2 um), all 87,042 nets were routed again, 6 markers after the
first passes and 0 at the end, 0 antenna violations.

Sign-off (signoff-rel3_eco2)
----------------------------

``make -k -o finish signoff FLOW_VARIANT=release_eco2 SIGNOFF_FLAGS=--record`` (sign-off 03:06 to 03:27, own scripts to 03:35)::

    PASS  slack        42 of 42 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sundog_pcc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock group is not applicable in the worktree, which has no locked copy beside it; ``signoff run --only lock`` in
the main checkout passed at the same limits file.

============================================ ==================================================================
Figure                                       signoff-rel3_eco2
============================================ ==================================================================
Setup, func SS                               +42.6 ps (shift SS +406.9 ps)
Hold, func and shift                         +17.5 ps SS, +29.6 ps TT, +19.5 ps FF
Static IR drop                               1.2157% VDD (8.51 mV), 1.3873% VSS (9.71 mV)
Clock arrival, func SS (mean)                core_clk 533.8 ps, dsp_clk 259.2 ps; scan_clk 551.5 ps in shift
Clock skew (sign-off), port skew             59.0 ps; port skew at most 10.3 ps (core_clk SS)
Clock slew, TT                               59.1 ps (at most 60)
Cell area, cells                             11,272 um2, 87,266 placed cells
Power (workload activity)                    49.09 mW, 35.65 mW of it in the macros
Coverage, mutants                            99.8% lines, 99.5% branches; 29 of 30, 16 of 20
Equivalence with the RTL                     11,194 of 11,202 registers proved, 0 differences in 64 random runs
============================================ ==================================================================

Own scripts
-----------

In the same make call, at 4bb156b:

- scan-sim-final: ``PASS: 11013 flops in 8 chains shifted 1524 cycles``.
- fourstate: ``FOURSTATE PASS: control outputs known over 1651 dsp_clk edges``.
- check-layout: clock_skew passes (core_clk 62.2 ps SS, 46.9 ps FF; dsp_clk 19.2 ps SS, 27.5 ps FF), slvt_share
  passes (4.9%), outline passes; clock_layers fails with 58 wires (runs/clock_layers.rst) and utilization fails at
  35.5% against 53%. Both stand in signoff/pending. The make target therefore ended with an error, as written.

The hand-off views were written afterwards from this database with ``make views FLOW_VARIANT=release_eco2`` at commit
4a61666, whose view scripts 4bb156b does not have, and committed at 57eb068. ``make test-views`` there passed both
checks (LEF equal to the database and the pin order; Liberty within 3.11 ps at SS and 1.30 ps at FF of the block's own
port timing, tolerance 5 ps) and refused all nine bad cases. make release now writes the views before its recorded
sign-off run.

Arrivals by clock gate
----------------------

scripts/gate_arrivals.tcl times each database at the slow corner on its own sign-off parasitics (func.sdc) and prints
the mean clock arrival of each gate's registers against its domain's ungated flops. Before is rel3 on signoff-rel3's
SS parasitics (the view that the ECO balanced on), after is rel3_eco2 on signoff-rel3_eco2's.

======================================= ========= ================ ================
Gate                                    Registers Before, ps       After, ps
======================================= ========= ================ ================
core_clk ungated flops (mean)           3,338     582.2            582.2
u_neighbor_gate                         3,322     -57.8            +4.9
u_moment_gate                           793       -28.1            +3.3
u_emit_gate                             451       -38.4            -3.9
u_union_gate                            1,500     +4.0             +4.2
u_clu_fifo row gates 0 to 7             130 each  -28.1 to +3.4    -1.9 to +6.0
dsp_clk ungated flops (mean)            45        285.7            286.1
u_det_fifo row gates 0 to 7             66 each   -35.2 to +1.7    -3.5 to +2.9
======================================= ========= ================ ================

The ECO's 9 balance stages bring every gate within 6 ps of its domain. The tree stage itself still leaves
u_neighbor_gate 57.8 ps early, so the fix has not moved into the tree stage.

Hold buffers, area and power
----------------------------

========================== ========== ========== ==========
Run                        Hold bufs  Cell um2   Power mW
========================== ========== ========== ==========
rel3 (flow)                8,625      10,659     48.98
rel3_eco                   +8,123     11,252     49.09
rel3_eco2                  +98      11,272    49.09
========================== ========== ========== ==========

The flow's 8,625 are 7,995 at the tree, 372 in the shift step and 258 at global route, most of them on fakeram inputs.
The ECO's are mostly on scan shift paths. The session times its new nets without wires and the nets that it splits
with their old parasitics; on this run it stood at least 21.4 ps from sign-off's view at one fakeram input, which is
why the 20 ps margin still needs the second round. Giving the new and split nets estimated parasitics from a global
route before hold is judged, and ordering the chains so that a flop's next scan input shares its leaf buffer, have not
been tried.

Release run of the sign-off command
-----------------------------------

``signoff run signoff/sundog_pcc.toml -D variant=release_eco2 --release -j 12`` ran on rel3_eco2 in the main checkout
at commit 57eb068 (03:46 to 04:12), with the committed views under [[rebuilt]]::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      3 of 3 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS sundog_pcc: 30 passed; not applicable: frozen, antenna, levels, faults

What was not done
-----------------

- The clock gate balance is still done in the ECO, not in the tree stage.
- The clock-layer misses of the detailed router are diagnosed (runs/clock_layers.rst) but not fixed.
- No other variant of the flow was run in this session.
