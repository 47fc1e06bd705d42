Sundog-PCC integration notes
============================

Sundog-PCC is placed in the chip as one hard macro. It is a flat ASAP7 block with ten fakeram macros, its own clock
trees and scan chains, and a supply mesh up to M9. The chip connects the two dsp_clk streams, three clock pins, two
resets, the test controls and the M9 supply straps, and it places the block as it was built.

The block handed off is release 1.6, run rel11_fix, whose recorded sign-off run signoff-rel11_fix ended in SIGNOFF PASS
(runs/release11.rst): setup +49.7 ps, hold +7.9 ps at FF, +20.3 ps at SS (shift) and +21.8 ps at TT, IR drop 1.39% on
the worse rail, 48.95 mW, cell area 10,714 um2. Its pins, outline, supply straps and LEF are those of releases 1.0 to 1.5.
Its clock skew at SS is 68.1 ps (core_clk) and 28.6 ps (dsp_clk), and its Liberty views are within 3.46 ps (SS) and
2.18 ps (FF) of the block's own port timing (make check-layout and make check-views on rel11_fix). Unless
another run is named, the other figures here come from release 1.0 (run rel3_eco2, runs/release3.rst) and have not
been measured again on release 1.6. The block has 66,493 cells
after synthesis and 87,266 logic cells after the timing ECOs of release 1.0 (make check-layout on rel3_eco2).

Outline and placement
---------------------

============== =========================================== ==============================================
Item           Value                                       Source
============== =========================================== ==============================================
Die            0 0 346.14 174.15 um                        flow/config.mk, frozen at RTL freeze
Core           1.08 1.08 345.06 173.07 um                  637 rows of 6,370 sites
Orientation    R0                                          the only orientation built and checked
Signal layers  M2 to M7                                    flow/config.mk, signoff limits (top layer M7)
Clock layers   trunks M5 to M7, leaves M2 to M4            tech/asap7_tightening.tcl
Supply layers  rails M1 and M2, straps M5 to M9            flow/pdn.tcl
============== =========================================== ==============================================

- The block routes signals on every layer that the kit's flow routes on (M2 to M7), so chip signals go round it and
  never over it. M8 and M9 over the block carry only its supply mesh, which the chip grid continues.
- A turn by 90 degrees would put the M4 and M5 pins and the M8 and M9 straps across their preferred directions, so the
  block is not turned. The other orientations (MX, MY, R180) keep the layer directions but have not been checked.
- The pins sit on the kit's tracks in the block's own frame (M4 rows and M5 columns from 0.012 um at a 0.048 um pitch).
  With the kit's track set-up in the chip, an origin on a multiple of 0.048 um keeps them on the chip's tracks.
- Cells, macros and grid stay inside the core, 1.08 um from the die edge, and only the signal pins (0.5 um deep) reach
  the edge. No chip-level keep-out around the block has been derived or checked, so none is recorded here.
- The north edge has no pins. The cell table stands at the west edge, the bank row along the north edge and the union
  and moment macros at the north-east corner (runs/rel3_eco2.png).

Pins
----

flow/io_pins.tcl placed the pins from flow/pin_order.txt in run rel3, and the ECOs of rel3_eco and rel3_eco2 kept them.
Each pin is a rectangle of the layer's width (0.024 um) by 0.5 um on the die edge. Buses run bit-ascending from the
first position. Positions are pin centres in um from the die's south-west corner.

====== ===== ============================================== ==================== ==========
Edge   Layer Pins in order                                  Positions (um)       Pitch (um)
====== ===== ============================================== ==================== ==========
South  M5    det_data[0] to det_data[63]                    x 5.004 to 110.844   1.68
South  M5    det_type[0], det_type[1], det_valid, det_ready x 112.524 to 117.564 1.68
South  M5    clu_data[0] to clu_data[127]                   x 119.244 to 332.604 1.68
South  M5    clu_type[0], clu_type[1], clu_valid, clu_ready x 334.284 to 339.324 1.68
West   M4    core_clk, dsp_clk, scan_clk, test_mode,        y 1.452 to 5.052     0.72
             core_rst_n, dsp_rst_n
East   M4    scan_en, scan_in[0] to scan_in[7],             y 8.316 to 79.740    4.464
             scan_out[0] to scan_out[7]
====== ===== ============================================== ==================== ==========

The script takes each pitch as the largest multiple of the 0.048 um track pitch that spreads an edge's pins over its
stretch. The south stretch is the die width less 5 um at each corner. The west stretch lies between the core's corner
and the cell table's 1 um halo, so all six west pins sit within 5.1 um of the south-west corner, beside the clock muxes.
The east stretch runs from 5 um above the core's corner to 5 um below the east macro group.

Supplies
--------

The grid (flow/pdn.tcl) is defined with its M9 straps as the block's pins. VDD and VSS reach the chip on M9 only.

======= ============ ============= =========== ================================================
Layer   Width (um)   Pitch (um)    Direction   Role
======= ============ ============= =========== ================================================
M1, M2  0.018        0.54          rows        cell rails
M5      0.12         5.4           vertical    straps over the cells and the macros' M4 stripes
M6      0.288        5.4           horizontal  straps
M7      0.544        21.6          vertical    straps joining M6 to the top mesh
M8      1.6          21.6          horizontal  top mesh, offset 2.7 um from the core's south edge
M9      1.6          21.6          vertical    top mesh and pins, offset 5.4 um from the core's west edge
======= ============ ============= =========== ================================================

On M8 and M9 the VDD and VSS straps stand 3.8 um apart. Each pair of neighbouring strap layers is joined where they
cross. The chip grid joins the block on these M9 straps, either by continuing them at the same pitch and offset or by
coming down onto them from above. The LEF abstract gives the net of each strap.

The static IR limit is 2% of 0.70 V (14 mV) on each rail, shared with the chip grid above the block's M9 pins. The
block keeps 1.5% (10.5 mV) below its M9 pins (doc/plan.rst), which leaves 0.5% (3.5 mV) to the chip grid down to
those pins.

============ ========================= ================= ==========================
Rail         Static IR drop            Block share       Left in the block share
============ ========================= ================= ==========================
VDD          1.2157% (8.5 mV)          1.5% (10.5 mV)    0.28% (2.0 mV)
VSS          1.3873% (9.7 mV)          1.5% (10.5 mV)    0.11% (0.8 mV)
============ ========================= ================= ==========================

The drops are signoff-rel3_eco2's (ir group), whose power figure was 49.09 mW.

Clocks
------

================= ============ ====== ================= ================= ===============
Port              Period (ps)  Mode   Uncertainty (ps)  Skew SS / FF (ps) Insertion delay
                                      setup / hold
================= ============ ====== ================= ================= ===============
core_clk          1,250        func   35 / 8            62.2 / 46.9       533.8 / 317.7
dsp_clk           1,666.667    func   50 / 8            19.2 / 27.5       259.2 / 151.4
scan_clk          10,000       shift  50 / 8            not measured      551.5 / 325.5
================= ============ ====== ================= ================= ===============

Periods and uncertainties are those of constraints/func.sdc and constraints/shift.sdc. The skew figures (SS / FF, ps)
are make check-layout's on rel3_eco2, as the spread of late register clock arrivals at each corner, against a limit of
80 ps. The insertion delay (SS / FF, ps) is sign-off's mean clock arrival at the registers in signoff-rel3_eco2, which
is also the reference that the stream budgets count from. Every SDC limits clock transitions to 75 ps; release 1.6
meets it with 0.52 ps to spare at its worst pin (Known weaknesses).

- Each domain's clock passes a clock mux (pcc_clock_mux, an AO22x2 with an INVx1 on test_mode). u_core_clock_mux and
  u_dsp_clock_mux pass core_clk and dsp_clk while test_mode is 0 and scan_clk while it is 1.
- A BUFx4f stands at the scan_clk pin, and a BUFx12f after each mux drives that domain's tree of BUFx12 (LVT)
  (flow/cts_pre.tcl).
- In shift mode a chain of BUFx2 (RVT) on the dsp mux's scan_clk input delays the dsp domain to the core domain's mean
  arrival (flow/shift_hold.tcl). It had 12 stages on route3, whose cells rel3 repeats apart from the scan clock routing. In functional mode it clocks
  nothing.
- core_clk and dsp_clk are asynchronous. core_clk may run at 345 to 800 MHz and dsp_clk at up to 600 MHz, in any
  phase relation, as long as 4 core_clk periods are shorter than 7 dsp_clk periods (the link's closing wait). The
  crossings are bounded inside the block.
- Sign-off drives every clock, reset and test_mode pin from a BUFx2_ASAP7_75t_L (signoff/sundog_pcc.toml). The chip's
  drivers should be no weaker.

Resets
------

core_rst_n and dsp_rst_n are active low and asynchronous. Each asserts at once in its own domain and is released
through a two-flop synchronizer (pcc_reset_sync), and it reaches the other domain only through synchronizers. The SDC
bounds each reset pin's paths to 1,250 ps and drops their hold and removal checks. det_ready, clu_valid and clu_type
have a combinational path from dsp_rst_n, through the asynchronous clear of the stream side's reset synchronizer, so
the chip must time dsp_rst_n to those outputs. Both Liberty views carry the arc. The chip bounds it as the block
does (a delay bound from the reset pin) and sets no hold check from dsp_rst_n, since its assertion is asynchronous;
with a hold check, the fast view's dsp_rst_n arc would read as the earliest change of clu_valid and clu_type, about
20 ps before their dsp_clk arcs (FF view of release 1.4, rel8_fix). make check-views times the views with these constraints.
core_rst_n reaches the ports only through a synchronizer. Either reset
may be asserted alone at any time.

====================== =================================================================================
Reset                  Effect at the ports (doc/interface.rst, Resets)
====================== =================================================================================
core_rst_n alone       frame in progress aborted with no records and no summary, unsent words, held status
                       requests and both FIFOs discarded, configuration and counters back to reset values
dsp_rst_n alone        frame in progress aborted and counted as aborted, unsent words, held status
                       requests and both FIFOs discarded, configuration and counters kept
both                   as core_rst_n alone
====================== =================================================================================

det_ready and clu_valid fall as dsp_rst_n falls. On a core reset alone they close at a dsp_clk edge, and a word can
still move at the first two dsp_clk edges after core_rst_n falls, or at the first three if the synchronizer's first
stage goes metastable.
After either reset the core clears its cell table for 2,048 core_clk cycles before it reads the input stream. In scan
modes test_mode bypasses the synchronizers, and both resets must be held released during shift.

Streams
-------

Both streams run on dsp_clk and follow the valid/ready rules of doc/interface.rst, section Ports. Word order, the
effect of back-pressure and the frame budget are in the sections Ordering and Throughput. A frame of 1,024 detections
takes at most 40,000 core_clk cycles. The bench measured 26,384 on the workload frame (signoff-rel3_eco2) and 27,528
on the worst frame (bench at b479bfe).

The chip side of each stream port gets 660 ps of the 1,666.667 ps period, with a minimum of 0 ps, each counted from the
mean arrival of dsp_clk at the block's registers (func.sdc). That mean arrival is the block's dsp_clk insertion delay,
so the chip's tree should clock the DSP-side flops at that same arrival. Sign-off drives the inputs from a
BUFx2_ASAP7_75t_L and loads the outputs with 5 fF. Both streams are registered at the block's FIFOs. The flow holds a
10 ps hold margin (flow/config.mk) because hold across the block's edge reads a few ps worse in flat timing at the
chip level.

Test
----

In shift mode test_mode and scan_en are 1, core_clk and dsp_clk are held low, and scan_clk clocks both domains through
the muxes at up to 100 MHz (constraints/shift.sdc, 10,000 ps). Input and output delays of 3,000 ps (30% of the period)
on scan_in, scan_en, scan_out and the quiet stream ports are left to the tester, counted from the mean scan_clk
arrival. In signoff-rel3_eco2 shift hold was +17.5 ps at SS and +19.5 ps at FF, and shift setup +406.9 ps at SS.
Capture mode is outside the requirement and its timing is not signed off. In functional mode test_mode, scan_en,
scan_clk and scan_in are held low, and scan_out has no receiver.

- Eight chains run from scan_in[k] to scan_out[k]. Chains 0 to 6 hold core_clk flops and chain 7 holds dsp_clk flops.
- rel3_eco2 has 11,013 scan flops in the eight chains (make scan-sim-final, PASS, 1,524 shift cycles). Chains 0 and 3
  hold 1,491 flops, chains 1, 2, 4, 5 and 6 hold 1,492 and chain 7 holds 571 (its scan_chains.txt).
- flow/scan_stitch.tcl stitches each domain after global placement in serpentine order (bands of ten rows, west to east
  in even bands and east to west in odd ones) and cuts it into chains of equal length. No chain ends on a
  synchronizer's first stage. The 4 reset synchronizer flops and the 20 clock gates are on no chain.
- Every link inverts, because SDFH has only QN. scan_out[k] gives scan_in[k] delayed by the chain length, inverted when
  that length is odd.
- The chain list is scan_chains.txt in the variant's flow results (build/flow/results/asap7/sundog_pcc/<variant>/). It
  is written by flow/scan_stitch.tcl and copied into each ECO variant by make eco. It has one line a flop in shift
  order with the columns chain, domain, position, instance and inverted (its parity against scan_in).
  scripts/scan_shift_sim.py shifts the final netlist against it.

Aging set-up
------------

The block is closed under an aging and OCV set-up in constraints/derate.tcl. Every SDC sources it, and the role is
chosen per corner by SIGNOFF_ROLE (slow, typical or fast). The fakeram instances, whose views are typical only, get a
further 10% both ways.

========= ========== ========== ===== =========== =============== ==========================================
Role      Data late  Clock late Early Nets        fakeram         Corner and use
                                      late/early  late / early
========= ========== ========== ===== =========== =============== ==========================================
slow      1.113      1.113      0.95  1.05 / 0.95 1.2243 / 0.855  SS 0.63 V 100 C, setup
typical   1.05       1.05       0.95  1.05 / 0.95 1.155 / 0.855   TT 0.70 V 25 C
fast      1.05       1.0815     0.95  1.05 / 0.95 1.155 / 0.855   FF 0.77 V 0 C, hold
envelope  1.113      1.113      0.95  1.05 / 0.95 1.2243 / 0.855  flow only, SS and FF in one session
========= ========== ========== ===== =========== =============== ==========================================

The slow factor is 1.05 of OCV times 1.06 of aging, and the fast clock factor 1.05 times 1.03. Corner voltages and
temperatures are those of the kit's Liberty headers.

- In each corner's timing session, set SIGNOFF_ROLE and source constraints/derate.tcl after the clocks are defined.
  The file stops when no fakeram library cell is loaded.
- At chip level the block comes as its Liberty views, which already carry these factors. The chip applies the global
  factors to its own cells and sets the block's library cell to 1.0, as derate.tcl does per cell for the fakerams.

Views
-----

``make views FLOW_VARIANT=release_fix`` writes the views of the signed-off database into build/views/release_fix/,
and ``make check-views`` checks them. The LEF and both Liberty views of release 1.6 are committed under views/, written
from rel11_fix with each pin's timing groups in a sorted order.
doc/plan.rst (Hand-off views) gives how they are written and the 5 ps tolerance of the Liberty check.

============================ ========================================================================================
View                         What it stands for
============================ ========================================================================================
sundog_pcc.gds               final layout with the kit's cells merged; the ten fakeram macros are empty cells, since
                             the kit has no fakeram layout
sundog_pcc.lef               outline, 225 signal pins, VDD and VSS as 16 M9 straps each, obstructions on M1 to M8
sundog_pcc_SS.lib            SS 0.63 V 100 C, slow role (1.113 late, fakeram 1.2243), SS sign-off parasitics, setup
sundog_pcc_FF.lib            FF 0.77 V 0 C, fast role (clock cells 1.0815 late), FF sign-off parasitics, hold; its
                             clock-to-output tables take the early clock arrival
sundog_pcc.v                 logic netlist, for timing and simulation
sundog_pcc.pg.v              netlist with supply ports, taps, fillers and decaps, for chip LVS
spef/SS.spef, spef/FF.spef   the sign-off extraction of each corner
constraints/                 func.sdc, shift.sdc and derate.tcl as signed off
pin_order.txt                edge, layer, order and position of every pin, from the database
tech/                        the technology set-up script, its tightening settings, the run's derate file and
                             routing layers
============================ ========================================================================================

- The Liberty views carry the block's derates in their delays. The chip applies its own factors to its cells and
  leaves the block's library cell at 1.0.
- The views were written from an SDC without driving cells or output loads. The chip's drivers and loads come on top.
- The models keep core_clk to clu_data arcs. They are the output FIFO's storage rows, written on core_clk and read on
  dsp_clk only after the write pointer has passed a synchronizer, which constraints/func.sdc bounds to 1,250 ps
  without clock latency. The chip should treat core_clk and dsp_clk as asynchronous, so that these arcs are not timed
  as a core_clk launch into a dsp_clk capture.
- func.sdc and shift.sdc source constraints/derate.tcl and the installed sign-off tool's sdc.tcl (at_mean_arrival),
  which gives the mean clock arrival that the port delays count from. A chip-level session needs both files.

Estimates from the typical-only fakeram views
---------------------------------------------

The kit's fakeram macros have one typical Liberty view and no layout. These figures rest on them and are estimates:

- The timing of every path to or from a macro pin at SS and FF, taken from the typical tables with the extra 10%. This
  includes the worst func hold at FF, +19.5 ps (signoff-rel3_eco2), the 50 ps library hold of
  every macro input, and the 218 ps clock-to-output, which becomes 267 ps with the derates (doc/plan.rst).
- The macros' power, set at 1.2 mW for each 256x64 and 2.0 mW for the 2048x39 (signoff/sundog_pcc.limits.toml), and
  with it the power figure (49.09 mW) and the static IR drops of signoff-rel3_eco2.
- The macros' geometry. DRC, LVS and the layout checks judge them by their abstracts.

Known weaknesses
----------------

- Release 1.5 missed the SDC's 75 ps limit on clock-path transitions at u_neighbor_gate's clock gate, an ICGx1 that
  drives its subtree's root buffer over about 90 um of trunk wire: 134.8 ps at clkbuf_0_neighbor_clk/A and 132.9 ps at
  the gate's GCLK at SS, 93.8 and 90.9 ps at TT, in both modes (a build of cad0179 from a clean checkout). Release 1.6
  gives the gate an ICGx4; its worst clock-tree pin, clkbuf_leaf_67_moment_clk/A, reads 74.48 ps at SS, 0.52 ps under
  the limit (make check-layout on rel11_fix, runs/release11.rst).

- In release 1.0, 58 routed clock wires left their layer ranges (make check-layout on rel3_eco2): the detailed router
  leaves the trunks' M5 and M6 guides for short M4 steps (runs/clock_layers.rst). Release 1.1 routes those nets again
  in a clock-layer ECO after the timing ECO, and make check-layout on rel5_clk finds none off. The fix is an ECO on
  the routed block, not a change of the router's own pass.
- Utilization is 35.5% (make check-layout on rel3_eco2) against the 53% starting figure. A turned cell table has no pin
  access with the kit's abstract, so it stands unturned, and the 2:1 core that holds it is the frozen outline.
- Hold repair adds many buffers. In rel3 the flow inserted 7,995 at the tree, 372 in the shift step and 258 at global
  route, most of them on fakeram inputs. The ECO of rel3_eco added 8,123, most on scan shift paths, and rel3_eco2 added
  98. The cell area grew from 10,659 um2 (signoff-rel3) to 11,272 um2 (signoff-rel3_eco2). Hold is +17.5 ps at worst.
- The clock gates are balanced in the ECO, not by the tree step, which balances by placement estimates. On sign-off
  parasitics those estimates put u_neighbor_gate's 3,322 flops 58 ps early (route3y). The ECO of rel3_eco added 9 x
  BUFx2 (RVT) on the gate clocks; before it, make check-layout found 103.1 ps of core_clk skew at SS on rel3, and
  after both rounds 62.2 ps on rel3_eco2. The skew figures above rely on it.
- Sign-off's clock slew at TT is 59.1 ps against its 60 ps limit (signoff-rel3_eco2).
