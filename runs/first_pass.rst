First routed pass (run pass1)
=============================

Commit 9fa2c87, variant base, eight threads. The first run with the unrotated cell table and the fixed 346.14 x 174.15
um die went through the clock tree and global route, and was stopped in the second pass of detailed routing.

Clock tree
----------

The clock tree hooks took three tries on the placed database (scratch studies of the tree stage, no repair, four
threads). With each macro's clock pin joined to the leaf that clocks most of its read-data register, the hold repair
did not converge: 4,645 buffers in, TNS stayed near -17 ns and the worst endpoint sat at -75 ps on
``u_cell_table.u_macro/wd_in[9]``, so the run was stopped. The hold path showed why::

    clkbuf_leaf_0_clk_regs/Y (BUFx12_ASAP7_75t_L)          407.01
    u_cell_table.u_macro/clk (fakeram7_2048x39)    176.74   484.85    (wire 77.8 ps)
    u_binner.cell_wdata[18]$_SDFFCE_PP0P_/CLK               329.41
    slack (VIOLATED)                                       -114.97

The chosen leaf stood far from the cell table's clock pin, so the macro was clocked 155 ps after the flop that drives
its write data, at the fast corner. With each macro on the ungated leaf whose buffer stands nearest its clock pin
(6 to 35 um away), the macros' fast-corner arrivals fell to 337 to 365 ps, inside the flops' 298 to 361 ps.

The tree builder also hangs every clock gate near the root. The post-tree hook now moves each gate to the net of the
ungated tree at which its subtree ends at the mean arrival of the ungated flops (12 gates on core_clk, 8 on
dsp_clk). ``report_clock_skew`` still reads 317 ps on core_clk, because it measures to the gates' own clock pins;
the project's layout check measures the spread at the registers instead.

The figures below are the flow's own, with placement parasitics and the envelope derate.

============================ ====================== ==========================
Figure                       Macro on majority leaf Nearest leaf, gates moved
============================ ====================== ==========================
Hold endpoints after tree    3,956                  4,117
Hold buffers                 4,645, stopped         7,294, converged
Setup after repair           -                      +102.5 ps
Hold after repair            -75 ps                 +8.0 ps
============================ ====================== ==========================

The flow times both corners in one session with the worse derate of the two (1.113 late, 0.95 early), so the hold
repair is pessimistic at the fast corner, where sign-off uses 1.0815 on the clock. Most hold buffers sit on the
fakeram inputs, which need 50 ps of hold at every corner, and on scan inputs.

Global route
------------

Global route had no overflow, 532,767 um of wire, setup +77.8 ps on core_clk (slow corner, global-route parasitics)
and hold +3.6 ps after 311 more hold buffers. Design area 20,442 um2, 35% of the core. Pin access took 462 s. The
clock-layer hook routed 291 trunk nets on M5 to M7 and 1,122 leaf nets on M2 to M4.

Thirteen pins broke the 150 ps transition limit, which the flow's repair_design left alone::

    u_core_clock_mux.u_mux/A2             150.0  899.8 -749.8 (VIOLATED)
    u_core_clock_mux.u_mux/B1             150.0  505.3 -355.3 (VIOLATED)
    scan_out[6]                           150.0  374.6 -224.6 (VIOLATED)
    scan_clk                              150.0  311.4 -161.4 (VIOLATED)

The placer had put the clock muxes near the middle of the core, about 175 um from scan_clk's pin, and test_mode came
from the east edge. Those nets are under case analysis in the functional SDC, so no repair buffers them. The scan_out
pins hang at the end of 230 um wires from a buffer that repair_design considers strong enough. A repair of this
database with ``-max_wire_length 100`` and the test controls' case analysis lifted inserted 26 buffers in 14 nets and
left no transition miss. The next pass therefore fixes the muxes beside the west clock pins, moves test_mode to the
west edge, and splits long wires after detailed placement.

Detailed route
--------------

The first pass of detailed routing took 33.5 minutes (peak 34.5 GB) and ended with 18,360 markers, mostly on M2::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4
    EOL                  0      0   1026      0    147      0     33
    Recheck             11      0   3896      0   2083      0    268
    Short                0      1   1849     68    304      8     25
    eolKeepOut           0      0   6234      0    473      0    159

Global route had put 80% of the signal wire on M2 and M3 (usage 19.9% and 16.7%, M5 to M7 under 3%). The second pass
was at 13,514 markers after 12 minutes and 40% when the run was stopped, in favour of the next pass. That pass offers
less of M2 and M3 to global route (adjustments 0.6 and 0.45, 0.2 above), so that more wire rises to M4 to M7.

Not run: antenna repair, fill, GDS and sign-off on this database.
