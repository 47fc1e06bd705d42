Full pass to GDS (runs route2 and signoff-full1)
================================================

Run route2 is the first run from RTL to GDS: variant base, flow of commit 869cdc8 (fixed outline, clock muxes beside
the west pins, long-wire split after placement, layer adjustments at global route), four threads up to global route and
twelve in detailed route. Run signoff-full1 is ``signoff run signoff/sundog_pcc.toml -j 8`` on its final database, with
the constraints and configuration of that commit. It was stopped after every check but rtl, mutants, goals, drc,
routing and record had reported, to free the machine for the ECO; those were not judged on this database (rtl, mutants
and goals pass in the function runs of CI).

Flow
----

============================ =============== ==================================================
Stage                        Time            Result
============================ =============== ==================================================
Clock tree and repair        9 min           3,892 hold endpoints, 6,843 hold buffers, setup +83.3 ps, hold +9.8 ps
Global route                 23 min          overflow 0, setup +53.6 ps, hold +3.9 ps, 149 more hold buffers
Detailed route               65 min          0 markers after 21 passes, peak 37 GB
Antenna check                -               0 pin and 0 net violations
Final report, GDS            8 min           6_final.odb and 6_final.gds
============================ =============== ==================================================

Pin access found an access point for every connected pin, those of all ten macros included (the router stops with
DRT-0073 on a pin without one), so review finding R9 is closed by the unrotated cell table. The flow figures use the
flow's envelope derate and its own parasitics. The layer adjustments moved wire off M2 (global
route demand 264,693 to 178,489) onto M4 and M5, and the first detailed-route pass ended with 14,993 markers in 20.8
minutes against 18,360 in 33.5 minutes on eight threads in run pass1 (runs/first_pass.rst). The final report stopped
once on the platform's zero M8 and M9 resistance (PSM-0021); flow/final_report_pre.tcl now gives them the extraction
rules' values.

Sign-off
--------

The lines below are the tool's own::

    PASS  design       14 of 14 items passed, 98 s
    FAIL  equiv        6 of 7 items passed, 294 s
    OPEN  crossings    2 of 4 items passed, 447 s
    OPEN  electrical   12 of 13 items passed, 509 s
    OPEN  slack        36 of 42 items passed, 540 s
    PASS  bench        15 of 15 items passed, 642 s
    FAIL  ir           2 of 3 items passed, 1708 s
    FAIL  gatesim      20 of 21 items passed, 1749 s
    OPEN  clocks       11 of 13 items passed, 1233 s
    OPEN  exceptions   2 of 3 items passed, 1232 s

Every FAIL of this run is a pending row under which nothing failed any more (structure, placement, grid, equiv,
antenna, parasitics, corners, lvs, macros, power, constrained, sdc, ir, gatesim:final): the checks themselves passed,
and those rows are gone. The real misses are the OPEN items.

Worst slack from the timing reports (ns):

====== ======== ========= =========
Mode   Corner   Setup     Hold
====== ======== ========= =========
func   SS       +0.0870   +0.0060
func   TT       +0.3966   +0.0147
func   FF       +0.4507   +0.0012
shift  SS       +0.3895   -0.2083
shift  TT       +0.6592   -0.1461
shift  FF       +0.7844   -0.1363
====== ======== ========= =========

Static IR drop was 0.74% on VDD and 0.71% on VSS (limit 2%), fed over the 16 M9 pin shapes of each net.

Causes and fixes
----------------

- Shift hold. Under scan_clk both domains share one clock, and the dsp_clk tree is shorter than the core_clk tree, so
  paths between the domains (link handshake, FIFO pointers and rows) missed hold by up to 208 ps, and det_ready missed
  output hold by 55 ps. In func mode those paths are bounded crossings with no hold check. flow/eco.tcl repairs hold in
  shift mode with the sign-off SPEF. Its run eco1 inserted 1,080 hold buffers (worst shift hold +10 ps in the flow's
  timing) and sent 3,638 nets to be routed again, but detailed_route then laid out every net anew from the guides
  (11 minutes of pin access, then a full first pass), grew to 35 GB beside a CI run and a deck run, and was killed by
  the kernel for lack of memory. No result of the ECO exists. It needs the machine to itself, or a route of the
  touched nets alone.
- Crossings. No [[crossing]] entry existed. Entries with reasons now describe the resets (func), the reset bypass in
  shift mode, the link handshake and Gray pointers (synchroniser) and the FIFO words (qualified); not judged yet.
- Exceptions. The status bound named both clocks into every status synchroniser, and each FIFO pointer reached both
  sides' synchronisers, so some false hold paths fell inside one clock. Each bound now names one synchroniser from the
  other clock, with a reason at each call.
- Electrical and clocks. scan_clk has no buffer at its port, and the dsp clock mux output crosses the core to its reset
  synchroniser with 108 ps at TT (limit 60 ps). The ECO adds a port buffer and a BUFx12f after each clock mux.

A separate run of rtl and goals on route2 (signoff-rest1) failed rtl: 587 flops of the final netlist carry no RTL
name (for example ``_119102_``, from arrays such as u_queue.storage), so 2,627 RTL registers stay unmatched, and 31
registers of u_union.current and 35 union-table macro inputs that they feed differ or stay undecided::

    fail registers: 2658 of 10938 registers' next states differ from the RTL: u_union.current[1][0], ...
    fail macros: 35 of 728 macro inputs differ from the RTL: u_union_table.u_macro/addr_in[7], ...

equiv, which compares the final netlist with the synthesized one, passes, and every bench run passes on the final
netlist, but neither is a proof against the RTL. Synthesis must keep the flops' names (rename before dfflibmap) for
this check to close; that needs a new synthesis and layout. goals failed in that run only because bench was not in it.

Project's own checks on route2
------------------------------

======================== ================================================================ ==========
Check                    Figure                                                           Result
======================== ================================================================ ==========
make scan-sim-final      11,043 flops in 8 chains shifted 1,528 cycles                    pass
make check-layout        clock layers: 74 segments off (287 trunk, 1,110 leaf nets)       fail
make check-layout        skew: 84.1 ps on core_clk at the slow corner                     fail
make check-layout        SLVT: 5.5% of 77,298 cells                                       pass
make check-layout        outline as frozen, utilization 34.2%                             pass
======================== ================================================================ ==========

make test-check-layout refused all five bad copies of the route2 database (leaf wire added on M5 and trunk wire on
M3: 75 segments off instead of 74; one leaf driven by a slow buffer: skew 144.2 ps; die moved by 2 um; 30% SLVT).
Because the good database already fails the clock-layer and skew checks, those two cases show that the figure moves,
not that a pass turns into a fail. A trunk wire below M5 counts as pin access if it lies within 1 um of a pin of its
net; 99% of the 6,667 such wires do, and the other 69 reach up to 37 um. Two nets drive both tree buffers and a scan
flop and are failed as neither trunk nor leaf. The latest core_clk arrival at the slow corner is the clock pin of
u_det_bank0.u_macro (542.2 ps against 458.2 ps earliest); dsp_clk spreads 41.5 ps.

Later runs on the same database
-------------------------------

- signoff-decks1 (``--only drc,routing``): the routing check passed (no router marker, open, short or wire outside the
  die; its only failing item was a stale pending row). The DRC deck ran for 114 minutes on 126 of the die's 630
  windows and found two rules broken, both on the supply grid::

      fail rule/M6.W.2: 230 of 'Max. vertical width of M6 : 640nm' at (260.58, 133.38) ... stock blocks have none
      fail rule/V7.M7.EN.1: 24 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...

  The markers stand on the 5.4 um pitch of the M5 straps where they cross the M8 straps: flow/pdn.tcl joins M5 to M8
  directly, so pdngen stacks vias through M6 and M7 with the 1.6 um footprint of the M8 strap, which leaves M6 shapes
  1.6 um tall. The fix is M7 straps and connections layer by layer (M5 to M6, M6 to M7, M7 to M8), which changes the
  floorplan stage and needs a new route.
- signoff-sdc1 (``--only crossings,exceptions,sdc,constrained``, with the crossing entries and the new bounds):
  crossings passed 10 of 11 items. The Gray pointer synchronisers are cleared by each side's flush, which the entry
  did not name under gated_by::

      fail synchroniser/u_det_fifo.write_gray: u_clu_fifo.read_gray[0] to u_clu_fifo.u_read_gray_sync.sync_stage1[0]:
      logic between stage 1 ... and u_clu_fifo.u_read_gray_sync.q[0] takes u_link_core.core_flush (a clear or an
      enable goes under gated_by)

  The entry now names both flushes (u_link_core.core_flush, u_link_dsp.state[0]), and a further run on route2
  (signoff-cdc2, ``--only crossings``) passed every crossing item. In signoff-sdc1
  exceptions, sdc and constrained passed with the new crossing bounds (their only failing item was the stale
  exceptions pending row, now removed).

The four-state simulation runs on the RTL only and passes in CI.
