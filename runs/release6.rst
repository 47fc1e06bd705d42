Release build with estimated parasitics in the timing ECO (runs rel6, rel6_eco, rel6_eco2, rel6_clk)
=====================================================================================================

The timing ECO now times every net whose pins it changed on a placement estimate instead of the source's SPEF, and
holds hold at 13 ps instead of 20 ps (commit a0958fc, runs/hold_margin.rst). ``make release NUM_CORES=12`` ran at
a0958fc as one command in the release worktree, from 09:08 on 2026-12-24. Its build folder held the flow stages of
rel5 (runs/release5.rst), whose inputs a0958fc leaves unchanged in content (scripts/stage_stamps.py kept all eight
stages), so the flow was not run again. Every later step ran again: the sign-off run of the flow's result, both
timing ECO rounds with their sign-off run and make hold-gap, and release-final. This record calls the variants rel6,
rel6_eco, rel6_eco2 and rel6_clk. Figures were read from the make log, the stage logs and the sign-off reports, which
are not committed.

Flow and timing ECO (rel6, rel6_eco, rel6_eco2)
-----------------------------------------------

================================= =============================================================================
Step                              Result
================================= =============================================================================
Flow stages                       kept (rel5's, inputs equal in content)
signoff-rel6                      09:08 to 09:22; SIGNOFF FAIL as the ECO expects, with rel5's figures: hold -11.9 ps
                                  (func, FF) and -37.8 ps (shift, SS), one slew pin, setup +42.8 ps, cell area
                                  10,659 um2, 48.98 mW
Timing ECO (rel6_eco)             9 gate balance buffers, 2 slew buffers, 2,511 hold buffers in shift mode (2,115
                                  endpoints under 13 ps), none in func mode (3 endpoints under 13 ps, mended in
                                  place); every net routed again, 0 markers (18 min 56 s, peak 41.1 GB); GDS at 09:53
signoff-rel6_eco                  SIGNOFF FAIL on slack only: 9 shift-mode endpoints, worst -19.6 ps at SS
                                  (det_data[16] to u_det_fifo.g_row[7].row_data[16]); func mode and the fast corner
                                  pass; setup +44.3 ps, cell area 10,843 um2, 49.02 mW
make hold-gap                     10:07, 30 s (runs/hold_margin.rst): held endpoints within 6.6 ps of sign-off
                                  but one at 14.8 ps; shift-mode input paths up to 45 ps off; "margin covers ... no"
Second hold round (rel6_eco2)     on signoff-rel6_eco's parasitics: 109 hold buffers (func and shift mode)
                                  (the session saw -24.89 ps at SS where sign-off saw -19.6 ps, since it picks
                                  another reference register); every net routed again, 0 markers
                                  (16 min 6 s, peak 40.1 GB); GDS at 10:32
================================= =============================================================================

Clock-layer ECO (rel6_clk)
--------------------------

release-final ran from 10:32 with the same six passes as rel5 (flow/clock_layers.tcl, every net that a pass does not
route typed FIXED). The ECO's placement changes moved the trunks that the router leaves off their layers: 37 trunk
nets were off after detailed routing (rel5: 39), 3 after the first trunk pass and none after the second; the leaf
pass routed 3 leaf nets again. In every pass the router changed none of the 81,156 to 81,193 fixed nets. The clean
pass routed the clock nets of the earlier passes with their guides, and the repair pass routed one signal net
(_010186_) and mended 5 clock nets in place; after it no clock net was off its layers. Router peaks were 42.5 to
44.0 GB. The passes ended at 12:05, and the views and the recorded sign-off run followed by 12:22.

Sign-off (signoff-rel6_clk)
---------------------------

The recorded run of make release failed only rebuilt, since the committed views were release 1.1's and the new
Liberty files differ (225 entries at SS and 993 at FF, the block's area among them: 20,804.9 against 20,387.7 um2);
the LEF was unchanged and make check-views passed on the new views. They were committed (f144b37) and the last step
of release-final ran again at that commit, with no flow or ECO input changed since a0958fc (``git diff a0958fc
f144b37`` touches only views/ and runs/).

``make -k -o finish signoff check-views FLOW_VARIANT=release_clk NUM_CORES=10 SIGNOFF_FLAGS=--record`` at f144b37,
14:06 to 14:26::

    PASS  rebuilt      3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS sundog_pcc: 29 passed; not applicable: frozen, antenna, levels, faults, record

============================================ ======================================= ===============================
Figure                                       signoff-rel6_clk                        signoff-rel5_clk (release 1.1)
============================================ ======================================= ===============================
Setup, func SS                               +41.3 ps                                +42.5 ps
Hold, worst of func and shift                +14.6 ps SS, +21.3 ps TT, +13.2 ps FF   +17.7 SS, +29.6 TT, +19.5 FF
Static IR drop                               1.22% VDD, 1.39% VSS                    1.22%, 1.39%
Cell area                                    10,851 um2                              11,272 um2
Power (workload activity)                    49.02 mW                                49.09 mW
============================================ ======================================= ===============================

Own scripts in the same make call: scan-sim-final ``PASS: 11013 flops in 8 chains shifted 1524 cycles``; fourstate
PASS; check-views LEF VIEW PASS and LIBERTY VIEW SS and FF PASS (largest difference 3.16 ps at SS, 1.23 ps at FF,
tolerance 5 ps); check-layout clock_layers passes (0 wires off), clock_skew passes (core_clk 61.1 ps SS, 46.4 ps FF;
dsp_clk 19.2 ps SS, 27.1 ps FF), slvt_share 5.2%, outline passes, utilization fails at 34.7% (the listed row), so the
target ended with an error, as written.

Hold buffers, area and power
----------------------------

=============================== ============== ==============
Figure                          rel5 (20 ps)   rel6 (13 ps)
=============================== ============== ==============
Hold buffers in the flow        8,625          8,625
Hold buffers, first ECO round   8,123          2,511
Hold buffers, second round      273            109
Cell area after the ECO rounds  11,272 um2     10,851 um2
Power                           49.09 mW       49.02 mW
Worst hold at sign-off          +17.7 ps       +13.2 ps
=============================== ============== ==============

Cell area and power are signoff-rel5_clk's and signoff-rel6_clk's. Hold buffers are the instances named hold<N> that
each database gained over its source (scripts/scan_link_leaves.tcl, runs/scan_chain_order.rst). repair_timing's own
message (RSZ-0032) reported fewer in three of the four rounds: 912 and 91 plus 4 for rel6, 98 for rel5's second
round, which the first draft of this record quoted. The cell area agrees with the database counts (rel6_eco gained
184 um2 of cell area over rel6, about 2,511 BUFx2). The margin's basis and the gap that make
hold-gap measured are in runs/hold_margin.rst.

What was not done
-----------------

- The two fixes of the session's view that the measurement points to (changed clock nets on the SPEF's parasitics,
  parasitics read before the SDC so that the input delays' reference register is picked on the routed view) are
  written but not run.
- The gate balance in the tree stage (runs/gate_balance.rst) is written and its tree step was run once on rel5's
  placement (the gates moved as expected, u_neighbor_gate 51 ps later); no routed run judged it.
- signoff run --release was not run on rel6_clk, and no sign-off run was made of rel6_eco2 alone.
