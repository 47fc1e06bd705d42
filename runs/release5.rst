Release build with the fixed-wire clock-layer ECO (runs rel5, rel5_eco, rel5_eco2, rel5_clk)
==========================================================================================

The build folder of earlier sessions was gone, so every result was built again from committed files in an empty
build folder (/work/rel, a worktree with its own build folder under /var/cache), in two make calls:

- ``make release-eco NUM_CORES=12`` at commit 7b977b9, 02:53 to 05:13 on 2026-12-24: the flow to GDS in the variant
  release, its sign-off run, the timing ECO into release_eco, its sign-off run and the second hold round into
  release_eco2 (``make release`` is release-eco then release-final since 7b977b9).
- ``make release-final NUM_CORES=12`` at commit 6b2be6e, from 05:13: the clock-layer ECO into release_clk with the
  passes below, sign-off's parasitics group alone, the views, and the recorded sign-off run with the project's own
  scripts and view checks.

Between the two commits only the clock-layer ECO, the release-final recipe, a test target and records changed
(``git diff --stat 7b977b9 6b2be6e``: Makefile, README.md, flow/clock_layers.tcl, flow/clock_route.tcl,
scripts/clock_eco_pass.sh, tests/, runs/, and the two trial scripts removed). No input of the flow stages or of the
timing ECO changed (flow/clock_layers.tcl and flow/clock_route.tcl are not stage inputs in scripts/stage_stamps.py,
and the release-eco recipe is the same), so the result is the one that ``make release`` at 6b2be6e gives. This
record calls the variants rel5, rel5_eco, rel5_eco2 and rel5_clk. Figures were read from the make logs, the stage
logs and the sign-off reports, which are not committed.

Flow and timing ECO (rel5, rel5_eco, rel5_eco2)
-----------------------------------------------

================================= =============================================================================
Step                              Result
================================= =============================================================================
Synthesis to GDS (rel5)           02:53 to 03:33; detailed route 19 min 13 s on 12 threads, peak 38.9 GB, 0 markers
signoff-rel5                      SIGNOFF FAIL as the ECO expects: hold -11.9 ps (func, FF) and -37.8 ps (shift,
                                  SS), one slew pin, setup +42.8 ps, cell area 10,659 um2, 48.98 mW
Timing ECO (rel5_eco)             8,123 hold buffers, every net routed again; GDS at 04:21
signoff-rel5_eco                  SIGNOFF FAIL on slack only: hold -1.35 ps at u_det_bank2.u_macro/wd_in[59] (FF),
                                  setup +41.0 ps, cell area 11,252 um2, 49.09 mW
Second hold round (rel5_eco2)     98 hold buffers, every net routed again; GDS at 05:08
================================= =============================================================================

Every figure here equals the one of rel3, rel3_eco and rel3_eco2 (runs/release3.rst): the flow repeats exactly at
12 threads. The SPEF that sign-off's parasitics group wrote alone on rel5 (``signoff run ... -D variant=release
--only parasitics -j 2 --out <scratch>``, 244 s) equals the full run's SS and FF files but for the date line, so
release-final now takes the views' parasitics from that group alone.

Clock-layer ECO (rel5_clk)
--------------------------

Each pass types the wires of every net that it does not route FIXED (flow/clock_route.tcl's fix_wires; a path's
non-default rule is re-encoded with it), keeps a CRC-32 of each such wire, and after the router types them ROUTED
again and compares (unfix_wires). Before the run, on rel5's routed database (2 threads, no router), all 78,565 nets
were typed FIXED and back with every CRC equal, the 90 clock nets with the clock rule among them (40 s, 0.75 GB);
make test-fixed-wires checks the same on a small block and was seen to fail with the CRC comparison removed, with
the wire type left ROUTED, and with a junction's point read twice.

Passes of ``make release-final`` (logs build/flow/logs/.../release_clk/clock_*.log; peak is the router's own figure):

========= =========================================== =========== ======= ======= ======================= =============================================
Pass      Nets routed                                 Blockages   Time s  Peak GB Other nets changed      Router's markers after the pass
========= =========================================== =========== ======= ======= ======================= =============================================
trunk1    39 trunk nets off (round their wires)       72,339      1,414   46.6    0 of 86,932 (all FIXED) 4: 3 V5 own-cut, 1 M6 on one of those nets;
                                                                                                          3 trunk nets still off
leaf      4 leaf nets off (M5 blocked)                445         1,255   44.9    0 of 86,967             none
trunk2    3 trunk nets off and 3 with own-cut markers 98,135 and  1,374   46.0    0 of 86,965             2 V5 cuts in the via blockages (Cut Short
          (their pin boxes grown by 3 um)             3 on V5                                             against a blockage); 0 trunk nets off
trunk3    none (no net off, no own-cut marker)        none        0       -       -                       -
clean     43 clock nets of the passes, with guides    none        1,150   44.1    0 of 86,928             73: 69 between clock wires and the rails on
                                                                                                          M1 and M2, 2 between nets on M2 (one with
                                                                                                          signal net _038038_), 1 between a cell and
                                                                                                          a clock net on M1, 1 at a grid via on M3
repair    1 signal net (_038038_), 3 clock nets mended    none        1,171   44.0    0 of 86,967             14: 11 between clock wires and the rails on
          in place                                                                                        M1 and M2, 1 at a grid via on M3, 1 on M2
                                                                                                          between two clock nets, 1 between a clock
                                                                                                          gate cell and a balance net on M1
========= =========================================== =========== ======= ======= ======================= =============================================

Blockages are routing obstructions (M2-M4 for trunk passes, M5 for the leaf pass, V5 over own-cut markers). "Other
nets changed" is unfix_wires's count: in every pass the router left every fixed wire as it was, so no clean or repair
round was needed for collateral changes, and the six passes took 6,364 s (1 h 46 min) where the twelve-pass chain of
rel3_clkt took about 4.6 hours. After the repair pass every clock net is on its layers (the pass's own check).

After the passes make clock-eco wrote the final report and GDS (by 07:06). Sign-off's parasitics group alone (183 s on
12 threads) gave the parasitics, make views wrote the views (07:06 to 07:10), and the recorded sign-off run
(signoff-rel5_clk, first try) and the project's own scripts followed. That run failed only rebuilt: the committed views
were release 1.0's, and the new Liberty files differ from them (752 entries in SS and 803 in FF, among them the order
of the related_pin groups of the clu_data outputs; the LEF is the same byte for byte). make check-views passed on the
new views (LEF equal to the database and the pin order; Liberty within 3.11 ps at SS and 1.30 ps at FF of the
block's port timing, tolerance 5 ps). The new views were committed (6b46295) and the last step of release-final ran
again at that commit on the same database.

Sign-off (signoff-rel5_clk)
---------------------------

``make -k -o finish signoff check-views FLOW_VARIANT=release_clk NUM_CORES=12 SIGNOFF_FLAGS=--record`` at 6b46295,
07:30 to 07:45 (sign-off) and to 07:50 (own scripts)::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sundog_pcc: 29 passed; not applicable: frozen, antenna, levels, faults, record

============================================ ==================================================================
Figure                                       signoff-rel5_clk
============================================ ==================================================================
Setup, func SS                               +42.5 ps (shift SS +406.9 ps)
Hold, func and shift                         +17.7 ps SS, +29.6 ps TT, +19.5 ps FF
Static IR drop                               1.2156% VDD (8.51 mV), 1.3873% VSS (9.71 mV)
Clock skew (sign-off), clock slew TT         58.7 ps; 59.1 ps (at most 60)
Router markers, DRC deck                     0; 0 judged markers (the deck's sample of windows)
Cell area, cells                             11,272 um2, 87,266 placed cells
Power (workload activity)                    49.09 mW, 35.65 mW of it in the macros
Equivalence with the synthesized netlist     11,017 of 11,017 registers proved
============================================ ==================================================================

Own scripts, in the same make call:

- scan-sim-final: ``PASS: 11013 flops in 8 chains shifted 1524 cycles``.
- fourstate: ``FOURSTATE PASS: control outputs known over 1651 dsp_clk edges, status reply known and as reset``.
- check-layout: **clock_layers passes** (``324 trunk and 1119 leaf nets: trunks on M5 and above, leaves on M4 and
  below``); clock_skew passes (core_clk 62.3 ps SS, 47.0 ps FF; dsp_clk 19.2 ps SS, 27.3 ps FF); slvt_share 4.9%;
  outline passes; utilization fails at 35.5% against 53% (the row in signoff/pending). The target therefore ended
  with an error, as written.
- check-views: LEF VIEW PASS, LIBERTY VIEW SS PASS, LIBERTY VIEW FF PASS.

Release run of the sign-off command
-----------------------------------

``signoff run signoff/sundog_pcc.toml -D variant=release_clk --release -j 12 --out build/signoff/release_clk_release``
ran on rel5_clk at commit 29c59ef (the recorded figures committed), 07:51 to 08:05::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      3 of 3 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS sundog_pcc: 30 passed; not applicable: frozen, antenna, levels, faults

The release bars do not read the project's own pending rows, so the utilization row stands beside that verdict.

Clock layers before and after
-----------------------------

========================= ============ ===================================================================
Database                  Wires off    Check
========================= ============ ===================================================================
rel3_eco2 (release 1.0)   58           make check-layout at 4bb156b (runs/release3.rst)
rel5_clk                  0            make check-layout at 6b46295, this run
========================= ============ ===================================================================

rel5_eco2 was not judged by make check-layout in this run; its flow and ECO figures equal rel3_eco2's (above).

Hold buffers, area and power
----------------------------

The flow and the timing ECO are those of release 1.0, and so are their figures: 8,625 hold buffers in the flow, 8,123
in the ECO and 98 in the second round; cell area 10,659, 11,252 and 11,272 um2; power 48.98, 49.09 and 49.09 mW
(signoff-rel5, signoff-rel5_eco, signoff-rel5_clk). The clock-layer ECO changed no cell. The hold margin is still 20
ps (runs/hold_margin.rst) and the gate balance is still done in the timing ECO (runs/gate_balance.rst).

What was not done
-----------------

- Hold margin from measurement with estimated parasitics for new and split nets, and gate balance in the tree stage
  (both open; the flow and ECO were not changed in this run so that the release repeats release 1.0's stages).
- make check-layout was not run on rel5_eco2 and no sign-off run was made of rel5_eco2 alone; release-eco does not
  make one.
- The router's M1/M2 rail markers and the one grid-via marker on M3 that the repair pass's report still lists were
  not judged by this project's scripts; sign-off's routing check and the DRC deck passed the database.
