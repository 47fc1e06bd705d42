Release build with the stream-port reset fix (runs rel8, rel8_eco, rel8_eco2, rel8_clk, rel8_fix)
==================================================================================================

The stream ports took and gave a word at the first dsp_clk edge after dsp_rst_n fell, because port_open waited for
the state register while the stream side's reset was already asserted. ddebf2d closes the port from that reset as
well (rtl/pcc_link_dsp.sv), so det_ready and clu_valid fall as dsp_rst_n falls. The change gives a path from dsp_rst_n
through the clear pin of the synchronizer's second flop to det_ready and clu_valid. OpenSTA follows preset and clear
arcs only when told to, so constraints/func.sdc sets sta_preset_clear_arcs_enabled and the existing 1,250 ps reset
bound covers the path. In shift mode the tester holds both resets released, and constraints/shift.sdc drops the
resets' paths to the tester outputs (on the synthesized netlist the new path read -1,938 ps there against the
3,000 ps output budget). The bench now checks both ports from the fall of dsp_rst_n with a status request offered and
clu_ready high (cfbb5cf); with the port fix reverted it fails reset_dsp, and at ddebf2d all 10 runs pass.

The build folder of the earlier releases was not on this machine, so the release was built from an empty build folder
in a fresh worktree. This record calls its variants rel8 (the flow, FLOW_VARIANT release), rel8_eco, rel8_eco2,
rel8_clk and rel8_fix. Figures were read from the make logs, the stage logs and the sign-off reports, which are not
committed.

Synthesized netlist, before the flow
------------------------------------

A timing session on ddebf2d's synthesized netlist (slow libraries, no wires) read, in func mode::

    Startpoint: dsp_rst_n (input port clocked by dsp_clk)
    Endpoint: det_ready (output port clocked by dsp_clk)
       5.4    5.4 v dsp_rst_n (in)
      80.1   85.5 ^ u_dsp_reset_sync.sync_stage2$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)
      ...
      67.2  266.6 v det_ready (out)
    1250.0 1250.0   max_delay
    -660.0  590.0   output external delay
             323.4   slack (MET)

Without the arc setting the same session found no path from dsp_rst_n to either port. signoff --early on rel8's
placed database passed constrained, sdc and exceptions with the new SDC.

Flow and first sign-off run (rel8)
----------------------------------

``make release NUM_CORES=12`` started at ddebf2d at 02:51 in the worktree's empty build folder. The flow reached GDS
at about 03:46 (detailed route 27 min 32 s, peak 37.8 GB). The tree step's hold repair inserted 6,215 buffers by its
own message, global route 115, with overflow 0, and the database holds 7,303 hold buffers (rel7: 7,766).

signoff-rel8 (the first sign-off run of make release) failed as the ECO expects on hold, and on two slews::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 2 pins over; worst clkbuf_0_neighbor_clk/A 0.1551 ns (at most 0.15), u_neighbor_gate.u_icg/GCLK 0.1534 ns (at most 0.15)
    FAIL  slack        39 of 42 items passed
            fail hold/func/FF: -0.006012 ns (at least 0), u_binner.bank0_wdata[55]$_DFFE_PP_/QN to u_det_bank1.u_macro/wd_in[55]; 5 of 22747 endpoints miss
            fail hold/shift/SS: -0.022528 ns (at least 0), det_data[2] to u_det_fifo.g_row[2].row_data[2]$_DFF_P_/D; 44 of 33791 endpoints miss
    FAIL  clocks       11 of 13 items passed
            fail slew/func/TT: 98.943 ps (at most 60), u_clu_fifo.u_write_gray_sync.sync_stage1[1]$_SDFF_PP0_/CLK; 16 of 11017 pins over

Setup was +45.3 ps, cell area 10,574 um2 and power 48.93 mW; bench, gatesim, equiv, crossings, constrained, sdc,
exceptions, routing, lvs and ir passed.

The clock slew is new. The tree step left the leaf buffer clkbuf_2_2__f_dsp_domain_clk_regs at its tree tap (172.31,
24.03 um), 42 um west of 15 of its 17 flops (the output FIFO's read pointers and write-pointer synchronizer, near
217, 18 um). The leaf wire ran north on M3 to the two link synchronizer flops at y = 41 um, east on M2 and back south
on M3, 73 um of M2 and M3 wire before the 15 flops, with 4.1 kOhm in all in the TT SPEF. The flops read 10.9 ps at the
buffer and 96 to 99 ps at their clock pins. No swap mends that, since the wire makes the slew.

Leaf move in the first timing ECO round
---------------------------------------

flow/eco.tcl gained ECO_LEAF_MOVES (f5dc2e1): each named leaf buffer moves to the mean location of its flops before
the hold repair, and its two nets are timed on placement estimates with the routed trunks' RC until they are routed;
the clock-layer ECO then puts both nets on their layers. make release passes RELEASE_LEAF_MOVES
(clkbuf_2_2__f_dsp_domain_clk_regs) to the first round. The move refuses a cell that is not a buffer and a buffer that
drives anything but flop clock pins (tried with u_neighbor_gate.u_icg and clkbuf_1_1_0_dsp_domain_clk_regs). A trial
on rel8 with ECO_STOP_AFTER_PLACEMENT found that est::estimate_parasitic_net stops with a segmentation fault until
estimate_parasitics has run once in the session, so the step runs it once; the session's first shift-mode view then
read -22.58 ps of hold against sign-off's -22.53 ps, so the SPEF still stands over that estimate.

make release at f5dc2e1 kept the flow stages by their stamps (02:51's run, same inputs in content), ran the first
sign-off run again (same figures) and stopped in the first ECO round, whose gate balance timed the design before the
leaf step had set its list (8896d75 mends that). The remaining steps of release-eco then ran by hand in the same
worktree, as make release runs them, from the first ECO round at 8896d75 and from the second round at 6c1db92
(the two commits below); release-final followed in the same call.

Timing ECO (rel8_eco, rel8_eco2)
--------------------------------

================================= =============================================================================
Step                              Result
================================= =============================================================================
Timing ECO (rel8_eco), 8896d75    04:49 to 05:21. 8 gate balance buffers (rel7: 2; u_union_gate, u_moment_gate,
                                  u_emit_gate and five output FIFO row gates, each one stage); leaf buffer moved
                                  from 172.31 24.03 to 216.00 21.03 um; shift hold repair found 1,910 endpoints
                                  under the 13 ps margin, func 12; 1,870 hold buffers (rel7: 1,558); every net
                                  routed again, 0 violations after the fifth iteration (22 min 50 s, peak 40.2 GB)
signoff-rel8_eco                  SIGNOFF FAIL on electrical only (stopped after ir, routing, lvs and mutants had
                                  passed; drc not run): 8 pins over 150 ps at SS, two at u_neighbor_gate's ICG
                                  (152.6 ps) and six on u_moment2.rdata[46]'s net (151.8 ps at its QN, a net that
                                  signoff-rel8 passed). Slack passed in both modes at every corner, and clocks
                                  passed: the moved leaf's flops read at most 26.1 ps at TT
make hold-gap                     held endpoints within 4.84 ps of sign-off; shift-mode stream inputs at SS up
                                  to 16.7 ps off (rel7: 36.1 ps); "margin covers the held endpoints' gap: yes"
Second round (rel8_eco2), 6c1db92 repair_design with a 3% slew margin (ECO_SLEW_MARGIN, 6c1db92) found 1 net and
                                  inserted 2 buffers; hold repair found 314 endpoints (shift) and 13 (func);
                                  289 hold buffers; every net routed again, 0 violations (22 min 9 s, peak
                                  39.5 GB); GDS at 06:15
================================= =============================================================================

The second round repaired hold only until 728fb27, which gave it repair_design, since the hold repair does not touch
a net over the slew limit; 6c1db92 added the margin, because every net is routed again after the repair.

Clock-layer ECO and swap ECO (rel8_clk, rel8_fix)
-------------------------------------------------

release-final ran from about 06:20 at 6c1db92 with the same six passes as rel7. 29 trunk nets were off their layers
after the second ECO round (rel7: 36), 2 after the first trunk pass (1,252 s), 1 after the second (1,278 s) and none
after the third (1,223 s). No leaf net had a wire above M4, so the leaf pass routed nothing. The clean pass found no
signal net in a marker with a routed clock net (1,167 s), and the repair pass routed one signal net again (_004479_,
664 s); after it no clock net was off its layers and no pass had changed a net it did not route. Memory stood at
44 GB of 48 during the trunk passes (free), and nothing else ran beside them. The swap ECO gave u_neighbor_gate.u_icg
its SLVT flavour (RELEASE_SWAPS now names it alone). The chain, the swap and sign-off's parasitics group ended by
08:05, 2 h 23 min after the second round started.

Hand-off views
--------------

make views stopped on rel8_fix in the slow corner: with the derates baked into the SDF, the worst setup slack read
25.9 ps against 52.3 ps. The worst baked path took the other output edge of an XNOR arc (write_sdf keeps one input
transition's delay of a non-unate arc). Internal slacks are not part of the view, so a60f97a reports them and judges
the port figures only, with the pessimism bound at 6 ps. At SS the largest port move was clu_ready's setup slack,
5.4 ps more pessimistic at 577.4 ps of slack (the read pointer's Gray code XORs), and at FF clu_valid's early arrival,
1.6 ps; no figure moved by more than 0.001 ps the optimistic way. The views were committed at 918d074. The new
Liberty views carry dsp_rst_n arcs on det_ready and clu_valid (four in the SS view, none in release 1.3's).

A timing session on rel8_fix's database with sign-off's SS parasitics and constraints/func.sdc read dsp_rst_n to
clu_valid at 449.2 ps and to det_ready at 417.2 ps, against the 590 ps that the 1,250 ps bound leaves after the
660 ps output budget (slack +140.8 and +172.8 ps); core_rst_n has no path to either port, and shift.sdc leaves no
path from the resets to them.

Sign-off (signoff-rel8_fix)
---------------------------

``make -k -o finish signoff check-views FLOW_VARIANT=release_fix NUM_CORES=12 SIGNOFF_FLAGS=--record`` at 918d074
(08:28 to 08:54); runs/signoff.csv is from it::

    PASS  rebuilt      3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       13 of 13 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS sundog_pcc: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup +52.3 ps; hold +31.6 ps (func SS), +10.5 ps (shift SS), +21.6 ps (TT), +8.2 ps (FF); worst clock-pin slew at TT
44.2 ps (rel7_fix: 59.9 ps); IR drop 1.39% (9.7 mV); cell area 10,732 um2; 48.96 mW.

Own scripts in the same make call: scan-sim-final ``PASS: 11013 flops in 8 chains shifted 1524 cycles``; fourstate
PASS; check-layout clock_layers passes (252 trunk and 1,116 leaf nets), slvt_share 5.3%, outline passes; two
failures::

    FAIL: clock_skew: core_clk slow skew 102.2 ps over 10454 register clock pins, 575.1 ps at u_clu_fifo.g_row[5].row_data[63]$_DFF_P_/CLK to 677.2 ps at u_moment.fetch_bank[0]$_DFF_P_/CLK, above 80.0 ps
    FAIL: utilization: utilization 34.5% (cells 10732 um2, macros 9707 um2, core 59161 um2), below the 53.0% starting figure

core_clk's skew at FF is 66.4 ps, dsp_clk's 30.3 ps (SS) and 8.4 ps (FF). check-views: LEF VIEW PASS; ``LIBERTY VIEW
SS FAIL: 1 failures`` (clu_ready slack_max, view minus block -5.85 ps, tolerance 5 ps), which stopped the target
before the FF view. The FF half, run by hand with the same commands, failed 3 figures: clu_valid and clu_type
arrival_min_fall up to -19.77 ps (the view earlier). Neither cause was isolated in this session.

Hold buffers and gate balance
-----------------------------

=============================== =============== ===============
Figure                          rel7 (1.3)      rel8 (1.4)
=============================== =============== ===============
Hold buffers in the flow        7,766           7,303
Hold buffers, first ECO round   1,558           1,870
Hold buffers, second round      213             289
Hold buffers in all             9,537           9,462
Gate balance buffers in the ECO 2               8
Setup, func SS                  +52.5 ps        +52.3 ps
Worst hold at sign-off          +9.7 ps (SS)    +8.2 ps (FF)
core_clk skew at SS             69.2 ps         102.2 ps
=============================== =============== ===============

Hold buffers are counted in each database by scripts/scan_link_leaves.tcl.

What was not done
-----------------

The release is not one make call at one commit: the flow stages come from the run at ddebf2d, kept by their stamps at
f5dc2e1; the ECO rounds ran by hand at 8896d75 and 6c1db92; release-final at 6c1db92; the views at a60f97a; the
recorded run at 918d074. The stage and ECO inputs of those commits differ only by the changes described above.
The core_clk skew and the two Liberty view checks fail and are listed in signoff/pending. signoff-rel8_eco's drc group
did not run. ``signoff run --release`` was not run. CI: bash .ci/run in a fresh clone of 51ea80a (NUM_CORES=3, beside
the flow) ended with exit 0 in 1,312 s, and in a fresh clone of 6c1db92 with exit 0 in 1,149 s.
