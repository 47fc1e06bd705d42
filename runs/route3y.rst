Timing ECO on route3 (runs route3x and route3y)
===============================================

Both runs repair route3g (runs/route3.rst) on its routed database with the parasitics of its full sign-off run
signoff-r3g (build/signoff/r3g/parasitics), with flow/eco.tcl on 12 threads. route3x repairs timing only (eco.tcl of
3b9557f); route3y first balances the clock gates on the same parasitics (eco.tcl of 7ff0bad, ECO_BALANCE_GATES=1)
and then repairs. Each was judged by a full sign-off run: signoff-r3x and signoff-r3y (``signoff run
signoff/sundog_pcc.toml -D variant=r3x -j 7`` and ``-D variant=r3y -j 7 --record``), which ran side by side.

Repair
------

The ECO session reads the modes one after the other into a cleared timer, with both corners' SPEF. Its derate is the
flow's envelope (the slow corner's 1.113 on clock cells at FF too), so it sees more hold misses than sign-off does.

==================================== ===================== =====================
Step                                 route3x               route3y
==================================== ===================== =====================
Clock gate balance                   not run               9 x BUFx2 (RVT)
Shift round: worst hold before       -44.2 ps              -67.4 ps
Shift round: endpoints under 10 ps   896                   631
Shift round: hold buffers            545                   560
repair_design (the 157 ps slew pin)  1 buffer              1 buffer
Func round: setup, hold after        +43.7 ps, +10.0 ps    +43.7 ps, +10.0 ps
Func round: further repair           none needed           none needed
Cells new or resized                 546                   570
Largest move in detailed_placement   4.6 um                4.6 um
==================================== ===================== =====================

Shift-mode hold got worse in route3y before the repair because the row gates of u_det_fifo that took a stage sit
behind the stream inputs, whose input delay counts from the mean arrival.

Clock gate balance (route3y)
----------------------------

Mean slow-corner arrivals on signoff-r3g's parasitics, as the session printed them. A stage counts 26 ps, the
slow-corner delay of the same buffer in the shift-mode balance chain.

=========================================== ========== ============ =======
Gate                                        Registers  Mean (ps)    Stages
=========================================== ========== ============ =======
core_clk, ungated flops                     3,338      581.6        -
u_neighbor_gate                             3,322      523.7        2
u_emit_gate                                 451        543.1        1
u_moment_gate                               793        553.5        1
u_clu_fifo.g_row[7] (rows 0 to 6: 581-585)  130        553.6        1
u_union_gate                                1,500      585.6        0
dsp_clk, ungated flops                      45         284.9        -
u_det_fifo.g_row[3], [4], [6], [7]          66 each    250.8-254.9  1 each
u_det_fifo.g_row[0], [1], [2], [5]          66 each    283.0-286.7  0
=========================================== ========== ============ =======

The placement estimate that the tree step balances by had u_neighbor_gate level with the ungated flops (701.5 against
702.5 ps in a trial on r3g with estimated parasitics), so the 58 ps comes from the estimate, not from the tree builder.

Routing
-------

Every net's wires were destroyed and the router laid them out again from the kept guides.

=============================== =============================== ===============================
                                route3x                         route3y
=============================== =============================== ===============================
Nets routed                     79,182                          79,206
Markers after each pass         15,044 1,166 474 11 1 1 0       15,053 1,131 442 13 5 5 0
Detailed route                  53 min, peak 40.0 GB            59 min, peak 40.4 GB
Antenna, filler cells           0, 189,504                      0, 189,482
=============================== =============================== ===============================

A first try of route3x (commit 6872fb2) destroyed only the wires of the changed cells' nets and of their row
neighbours (3,191 nets). The router passed 2,988 and then 370 markers and stopped in its third pass, about 40 minutes in,
with DRT-1231 on u_lane[2].u_distance.cross_product[1][11]/SE, the same pin as route3e. The router takes a pin into a
window through the kept wires that touch it, and then finds none of its new access points inside the window. The retry
in the script could not find the cell, since the router prints escaped names, so the session stopped. Since then the
default is to route everything again (ECO_ROUTE_SCOPE=all).

route3x's session read flow/eco.tcl while it ran, and the file was edited during its detailed route. The old script
ran to its last command (6_1_fill.odb and .sdc written), and then the session read on into the new text and stopped on
a fragment, so make stopped before the final report. The final report and the GDS were run by hand with the recipe's
own commands (``make do-6_report do-gds`` of ORFS for the variant, NUM_CORES=2). make eco now runs a copy of the script.

Sign-off
--------

signoff-r3x (``-D variant=r3x -j 7``) ran beside route3y's routing and signoff-r3y. Its own lines::

    PASS  lock, size, design, structure, placement, grid, equiv, parasitics, corners, coverage, lvs, crossings,
          macros, bench, power, gatesim, ir, routing, mutants, rtl, goals
    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 2 pins over; worst _071729_/A2 0.2171 ns (at most 0.15), wire28120/Y 0.2158 ns
    FAIL  slack        42 of 43 items passed
            fail pending/*: nothing fails under the pending row sundog_pcc:slack: remove the row
    SIGNOFF FAIL sundog_pcc (not signed off): 21 passed; failed: drc, slack, clocks, sdc, constrained, exceptions,
          record; open: electrical

drc, clocks, sdc, constrained and exceptions did not judge anything: their tools were ended by hand (SIGTERM) when
the run was stopped to free memory for route3z, and record failed because the run had no --record. Every timing item
passed, so the slack row of signoff/pending is removed:

====== ========================= =========================
Mode   Worst setup (ns)          Worst hold (ns)
====== ========================= =========================
func   +0.0457 (SS)              +0.0079 (FF)
shift  +0.4101 (SS)              +0.0079 (FF), +0.0158 (SS)
====== ========================= =========================

Figures of the run: setup 45.7 ps, hold 7.9 ps, power 48.99 mW, cell area 10,715 um2, wire length 410,700 um.

The slew miss came from the ECO itself: its session had no don't-use list, and repair_design took an HB1xp67 as the
repeater of the 48 um net into _071729_/A2 (157 ps before the ECO). flow/eco.tcl now sets the flow's DONT_USE_CELLS
(360794e).

signoff-r3y (``-D variant=r3y -j 7 --record``) and route3z (repair_design alone on route3y, with signoff-r3y's
parasitics and the don't-use list: one cell resized and one buffer added, 10 nets to route) were run side by side, and
the kernel's out-of-memory killer ended route3z's detailed route; signoff-r3y ended with it before any verdict (7
checks passed: lock, size, structure, design, placement, grid, equiv). A second try of route3z was stopped at the end of
the session before its routing. A timing-only run on route3y, signoff-r3y-timing (``--only slack,electrical,clocks -j 14``,
out build/signoff/r3y_timing), then gave::

    PASS  clocks       13 of 13 items passed
    OPEN  electrical   slew/func/SS and slew/shift/SS: _071729_/A2 0.1785 ns, wire28129/Y 0.1772 ns (at most 0.15)
    OPEN  slack        40 of 42 items passed
            fail hold/func/SS: -0.001797 ns, u_pairs.eps_squared[22] QN to u_lane[3].u_distance.partial_sum[13] SI;
                 3 of 22747 endpoints miss (the same in shift mode)

Setup was +51.0 ps. The gate balance cost three scan shift paths their hold margin at SS; the ECO session had seen
them above its 10 ps margin. The next round is hold repair on route3y's own parasitics with the don't-use list
(``make eco ECO_SOURCE=r3y ECO_STEPS='design hold' ECO_BALANCE_GATES=0``) and a full sign-off run with the machine to
itself.

Project's own checks
--------------------

======================== ======================================== ========================================
Check                    route3x                                  route3y
======================== ======================================== ========================================
Clock skew, core_clk     103.3 ps SS (fail), 76.8 ps FF           60.2 ps SS, 45.8 ps FF
Clock skew, dsp_clk      48.9 ps SS, 41.9 ps FF                   19.2 ps SS, 27.2 ps FF
Clock wires off layer    58 (fail)                                66 (fail)
SLVT share               5.4%                                     5.4%
Utilization              34.5%                                    34.5%
Scan shift, final        not run                                  11,013 flops pass
======================== ======================================== ========================================

On route3y the earliest core_clk register is u_binner.range_difference[0] at 561.8 ps and the latest
u_moment.fetch_bank[1] at 622.0 ps (slow corner, 6_final.spef). Of the 66 clock wires off their layers, 49 are trunk
wires on M4, 8 on M2, 4 on M3 and 5 leaf wires on M5; two are the short links from a new balance buffer into its gate,
and the rest are of the kinds listed for route3.

Layout picture: runs/route3y.png (macros gray, logic blue, clock and hold buffers green, pins red).
