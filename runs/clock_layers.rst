Clock layers
============

The specification puts clock trunks on M5 to M7 and leaf nets on M2 to M4. ``make check-layout`` reads every wire of
every net reached from the three clock ports in the routed database. A trunk wire below M5 passes only as pin access,
within 1 um of a pin of its own net; any leaf wire above M4 fails. rel2_eco2 failed with 59 wires.

Where the wires are
-------------------

We set each wire of the rel2_eco2 listing against the route guides of its net with scripts/clock_layer_guides.tcl,
which samples the wire every 20 nm along its layer's direction. The guide file (flow/global_route_post.tcl) gives a
trunk net its M5 and M6 (and M7) route plus one 0.57 um gcell on M1 to M4 at each pin, for the via stack. No wire of
the listing lies wholly inside its guides::

    clock_layer_guides:   6 wires,  11.00 um: trunk, signal net
    clock_layer_guides:  18 wires,  40.83 um: trunk, partly within its guides on M4
    clock_layer_guides:   3 wires,   5.85 um: trunk, partly within its guides on M2
    clock_layer_guides:  26 wires,  13.56 um: trunk, no guide on M4
    clock_layer_guides:   4 wires,   0.44 um: leaf, no guide on M5
    clock_layer_guides:   1 wires,   0.53 um: trunk, no guide on M3
    clock_layer_guides:   1 wires,   2.85 um: trunk, partly within its guides on M3

The classes, by cause:

- Scan clock nets (6 wires, 11.0 um). The flow's SDC holds scan_clk at 0, so the port net, the port buffer's net and
  the shift-mode balance chain (flow/shift_hold.tcl) were signal nets to both routers.
- Horizontal links on M4 that start in a pin's gcell and run 1 to 6 um out of it (22 wires, 49.5 um, of them the two
  gate balance links of the ECO, which were clock nets already). The trunk arrives on M5, which runs north-south, and
  the horizontal step to the pin should be on M6. The router leaves the guide and takes M4, which is free over the
  standard-cell rows. 17 of these wires lie under M5 and M6 guides.
- Short off-guide stubs (26 trunk wires on M4 of 0.07 to 0.5 um, 4 leaf wires on M5 of 0.10 to 0.14 um). They are
  single-track jogs where the net changes track between two via stacks.

The gate balance links (gate_balance_0_*_out) were classed as clock nets in rel2_eco2 already, so the setSigType line
that flow/eco.tcl gained in b0e176f changes nothing; their two wires belong to the second class.

Fixes
-----

In b0e176f, flow/global_route_pre.tcl classes every net reached from the scan_clk port through buffers, up to the two
clock muxes, as a clock net before global routing, so that they take the trunk route of global_route_post.tcl. In rel3
the global router's log shows 14 such nets::

    global_route_pre: 14 scan_clk nets classed as clock nets: scan_clk, scan_clk_buffered19444, shift_balance_0_out27444, ...
    clock layers: 315 trunk nets on M5-M7, 1119 leaf nets on M2-M4

make check-layout on the release database rel3_eco2 (make release at 4bb156b, runs/release3.rst) still finds 58
wires off their layers, none of them on a scan_clk net. The same script classes them::

    clock_layer_guides:  17 wires,  39.35 um: trunk, partly within its guides on M4
    clock_layer_guides:   3 wires,   5.85 um: trunk, partly within its guides on M2
    clock_layer_guides:  31 wires,  16.50 um: trunk, no guide on M4
    clock_layer_guides:   4 wires,   0.44 um: leaf, no guide on M5
    clock_layer_guides:   2 wires,   0.63 um: trunk, no guide on M3
    clock_layer_guides:   1 wires,   2.85 um: trunk, partly within its guides on M3

======================== ========= ====== ============================================================
Run                      Wires off Scan   Wire off layer (um)
======================== ========= ====== ============================================================
rel2_eco2                59        6      trunk M2 15.9, M3 4.3, M4 54.3; leaf M5 0.4
rel3 (flow)              56        0      trunk M2 5.3, M3 2.9, M4 51.4; leaf M5 0.5
rel3_eco2                58        0      trunk M2 5.9, M3 3.5, M4 55.8; leaf M5 0.4
======================== ========= ====== ============================================================

The other two classes are the detailed router's choice, against guides that are correct. They are not fixed yet. The
next steps are:

- Read the router's own guide coverage (``detailed_route -output_guide_coverage``) for the clock nets, to see whether
  it leaves the M6 guide because the M6 straps (0.288 um, a VDD and VSS pair every 5.4 um at 0.513 um offset,
  flow/pdn.tcl) cover the tracks that the step needs.
- Route the trunk nets in a detailed-route pass of their own, before the rest of the nets, so that no signal wire
  competes for their M6 steps. A first try on rel2_eco2's database (its 35 trunk nets with misses unrouted, the rest
  kept, ``set_routing_layers -signal M5-M7 -clock M5-M7``, then ``detailed_route`` on 3 threads) does not serve as it
  stands: the router then reaches no M1 pin (``[ERROR DRT-0255] Maze Route cannot find path of net
  clknet_5_29__leaf_clk_regs``) and took 34 GB. The pass needs the pin layers in its range and the trunk layers in
  the guides alone.
- Move the M6 strap offset or pitch clear of the trunk steps if the coverage report shows the straps as the cause,
  and judge the grid again with sign-off's ir and drc groups.

Pin access reach
----------------

A via stack from an M1 pin to M5 needs no wire on M2 to M4, only the landing pads of each via. M5 runs north-south
across the pin, so a trunk can drop onto the pin from the M5 track above it. If that track is taken, the next one is
one M5 pitch (48 nm) away, and the step to it on M4 is 48 nm long. A legal link therefore stays within about 0.1 um of
its pin, which is a fifth of the 0.57 um gcell. The check's reach of 1 um is wider than that and does not hide a link
that runs out of the gcell. It was not widened.
