Clock gate balance before routing
=================================

The tree step (flow/cts_post.tcl) moves each clock gate to the net of the ungated tree whose arrival, plus the gate's
own subtree, meets the ungated flops' mean arrival, on placement-estimated parasitics. On rel3 that left
u_neighbor_gate's 3,322 registers 57.8 ps before core_clk's ungated flops on sign-off parasitics (runs/release3.rst),
and only the ECO's gate balance mended it. To move the balance into the tree stage, its estimate must see what
sign-off sees. This record compares the estimates that exist before detailed routing with sign-off's view.

What was run
------------

scripts/gate_arrivals.tcl (func mode, slow corner, the sign-off derates of func.sdc) on rel3's databases (make release
at 4bb156b), with its new GATES_RC input instead of a SPEF:

- ``kit``: 4_cts.odb on placement estimates with the kit's clock wire RC (0.0514 ohm/um, 0.1445 fF/um);
- ``trunk``: the same with the clock wire RC of M5 and M6 (``set_wire_rc -clock -layers {M5 M6}``), the layers that
  the trunks are routed on, and the nearest to the tree step's own estimate (flow/cts_pre.tcl sets the clock wire RC
  of M5 before the tree is built, and flow/cts_post.tcl balances on it);
- ``route``: 5_1_grt.odb on the global router's estimate (``estimate_parasitics -global_routing``), after the clock
  nets' class routes.

The sign-off column is the same script on rel3's final database with signoff-rel3's SS parasitics
(runs/release3.rst). Figures are each gate's registers' mean arrival less the ungated flops' mean, in ps.

=============================== ========= ============= ============= ============= =============
Gate                            Registers kit           trunk         route         sign-off
=============================== ========= ============= ============= ============= =============
core_clk ungated (mean, ps)     3,338     702.5         630.1         642.5         582.2
u_neighbor_gate                 3,322     -1.0          -17.2         -19.9         -57.8
u_moment_gate                   793       -11.7         -18.0         -20.1         -28.1
u_emit_gate                     451       +0.8          -10.6         -14.2         -38.4
u_union_gate                    1,500     -9.3          +5.4          +6.5          +4.0
u_clu_fifo row gates            130 each  -26.8..+5.5   -18.5..+14.2  -21.2..+15.7  -28.1..+3.4
dsp_clk ungated (mean, ps)      45        386.5         324.3         335.2         285.7
u_det_fifo row gates            66 each   -36.9..-0.3   -25.7..+9.6   -29.9..+8.6   -35.2..+1.7
=============================== ========= ============= ============= ============= =============

Finding
-------

No estimate before detailed routing reproduces the sign-off offsets. The closest, the global router's, puts
u_neighbor_gate 19.9 ps early where sign-off finds 57.8 ps, and u_emit_gate 14.2 ps where sign-off finds 38.4 ps.
Balancing on the trunk-layer RC or on the global route would move these gates by about a third of what they need,
and move the u_clu_fifo rows, which sign-off finds balanced, by up to 15 ps the other way. The cause of the gap
was not isolated; what every estimate lacks is the detailed clock wiring (via stacks, pin links, the leaf wires
and their coupling), the likely source.

So the balance stays where the wired clock is: the ECO's gate balance on sign-off parasitics. If the clock nets were
routed before the signal nets (the clock pre-route trial, runs/clock_layers.rst), a balance on their wires,
extracted before the signal pass, would see the wired clock before the ECO; that is not built. Item 3 of the closure
plan (the ECO's balance finding nothing to do) is therefore not met.

Where the estimates part from sign-off (rel5)
---------------------------------------------

We walked single clock paths pin by pin on rel5's databases (make release-eco at 7b977b9, runs/release5.rst), in the
same set-up as scripts/gate_arrivals.tcl (func mode, slow corner, sign-off derates): 6_final.odb with signoff-rel5's
SS parasitics, 5_1_grt.odb on the global router's estimate, and 4_cts.odb on placement estimates. The walk reproduces
the table above to 0.1 ps, and the clock tree (every buffer, gate and register with its input net) is the same in
the three databases. Two registers behind u_neighbor_gate and u_emit_gate were walked, each beside an ungated flop,
and the SPEF totals of all 1,418 clock nets were set against their routed lengths in 6_final.def.

Path to a register behind u_neighbor_gate, estimate less sign-off, ps:

=============================================================== ============ ============
Stages                                                          Global route Placement
=============================================================== ============ ============
Clock mux                                                       +1.0         +0.2
Three trunk stages on 80 to 94 um M6 nets                       +22.9        +75.5
clkbuf_0_clk, clkbuf_1_1__f_clk                                 +8.0         +17.8
Leaf buffer into the gate's CLK (94 um on M6)                   +4.4         +21.3
u_neighbor_gate.u_icg (ICGx1) into neighbor_clk (92 um on M6)   +36.7        +38.5
First buffer under the gate (slower input slew)                 +10.8        +10.5
Four lower stages to the register                               +11.7        +10.7
Total at the register's CLK                                     +95.5        +174.5
=============================================================== ============ ============

The ungated path beside it is +66.1 ps on the global route, spread over 19 stages of BUFx12 at 1 to 8 ps each.
The placement column is the kit's clock RC (51.4 ohm/um, 0.1445 fF/um), not the tree step's M5 values.

The long clock nets on M5 and M6 extract at 15.2 to 15.6 ohm/um and 0.09 to 0.13 fF/um, with almost no coupling
(0% on the trunk nets clk and net19448, 1% on neighbor_clk), since they carry the double-spaced clock rule. The global
route gives them 1.3 to 1.9 times that capacitance, in line with the platform's M5 and M6 layer values (0.172 and
0.176 fF/um), which are fitted to signal wires with neighbours. Routed length equals the Steiner length on these
nets, so length is not the cause. The excess reaches the gated registers harder because every clock gate is an
ICGx1, the weakest driver in the tree, and drives a long M6 net. Its delay and output slew follow the load closely
(GCLK slew 147.8 ps at sign-off, 222.2 ps on the global route). The kit's near-zero offset for u_neighbor_gate
comes from errors that cancel: it is 115 to 120 ps late on the gated and ungated paths alike, because its 51.4
ohm/um shields the gate from its load.

Per-gate offsets with the clock wire RC of the long nets, ``set_wire_rc -clock -resistance 0.0155 -capacitance
C`` on 4_cts.odb (placement estimate), against sign-off (ps):

======================== ============ ============ ============ ============
Gate                     sign-off     M5 (tree)    C 0.105      C 0.110
======================== ============ ============ ============ ============
core_clk ungated (mean)  582.2        630.1        573.6        577.3
u_neighbor_gate          -57.8        -17.2        -59.1        -55.4
u_moment_gate            -28.1        -18.0        -36.0        -34.4
u_emit_gate              -38.4        -10.6        -29.7        -28.2
u_union_gate             +4.0         +5.4         +3.2         +3.3
u_clu_fifo rows 0 to 6   -0.6..+3.4   (a)          +8.8..+11.2  +9.1..+11.7
u_clu_fifo row 7         -28.1        (a)          -22.1        -21.5
dsp_clk ungated (mean)   285.7        324.3        291.7        294.2
u_det_fifo rows          -35.2..+1.7  -25.7..+9.6  -38.3..-5.8  -37.4..-4.6
======================== ============ ============ ============ ============

The "M5 (tree)" column is the trunk estimate of the first table (M5 and M6 clock RC), the closest to the tree step's
``set_wire_rc -clock -layer M5``; (a) it gives the eight u_clu_fifo rows only as one range, -18.5 to +14.2 ps. With the long nets' own figures every gate's offset and both domains' mean
arrivals come within 10 ps of sign-off's, against up to 40 ps before, and 10 ps is under half of the ECO's 26 ps
balance stage. The values were fitted on this run's own SPEF and have not been checked on another run.

The tree step balancing on these figures ran in make release at ac83c89; its result is in the next section. A
larger clock gate (ICGx2 or more) would also make the tree less sensitive to the estimate; it was not tried.

Tree step on the trunks' RC (rel7)
----------------------------------

flow/cts_post.tcl now sets ``set_wire_rc -clock -resistance 0.0155 -capacitance 0.105`` before its estimates. In make
release at ac83c89 (runs/release7.rst) the tree step moved u_neighbor_gate from 229.2 ps to 280.2 ps (target
285.4 ps), u_moment_gate and u_emit_gate 22 to 27 ps later, and seven u_clu_fifo rows 12 to 38 ps earlier. A gate
whose estimate lies within 10 ps of its target stays where the tree builder put it.

The table gives each gate's offset from its domain's ungated flops as the timing ECO measures it before it edits
anything (eco.log of each run, func mode, SS, on the flow output's own sign-off parasitics), and the balance stages
(BUFx2, counted at 26 ps, added to a gate at least 13 ps early) that the ECO then added. rel6 is the flow of rel5
(tree step on M5's clock RC), rel7 the new one.

========================== ========= ============ ========= ============ =========
Gate                       Registers rel6 offset  Stages    rel7 offset  Stages
========================== ========= ============ ========= ============ =========
core_clk ungated (mean)    3,338     582.2 ps     -         587.6 ps     -
u_neighbor_gate            3,322     -57.8        2         -3.7         0
u_union_gate               1,500     +4.0         0         -19.4        1
u_moment_gate              793       -28.1        1         -11.9        0
u_emit_gate                451       -38.4        1         -15.6        1
u_clu_fifo rows 0 to 6     130 each  -0.6..+3.4   0         -7.0..-3.8   0
u_clu_fifo row 7           130       -28.1        1         +2.6         0
dsp_clk ungated (mean)     45        285.7 ps     -         271.5 ps     -
u_det_fifo rows 0, 1, 2, 5 66 each   -2.0..+1.7   0         +4.0..+6.8   0
u_det_fifo rows 3, 4, 6, 7 66 each   -35.1..-30.0 1 each    +5.1..+10.2  0
Balance buffers            -         -            9         -            2
========================== ========= ============ ========= ============ =========

The largest offset fell from 57.8 ps to 19.4 ps and the ECO's balance from 9 stages to 2, so most of the balance now
happens in the tree stage. It did not reach nothing to do. u_union_gate was left in place because its estimate was
within 10 ps of its target, and sign-off puts it 19.4 ps early. u_emit_gate was moved to 3.4 ps of its target by the
estimate and stands 15.6 ps early at sign-off. On these two gates the estimate is 12 ps (u_emit_gate) and 9 to 29 ps
(u_union_gate) off, against the 10 ps that the fit on rel5's SPEF gave on the data that it was fitted to. A balance
after the first global route, on the router's estimate, was not tried.
