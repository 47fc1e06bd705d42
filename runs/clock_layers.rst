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

The other two classes are the detailed router's choice, against guides that are correct.

Clock nets routed alone
-----------------------

To learn whether the router leaves the guides for want of room, the clock nets were detailed-routed alone on rel3's
global-routed database (5_1_grt.odb), with the guides of every other net set aside, 8 threads, up to 64 passes
(scripts/trials/clock_alone.tcl, TRIAL_NETS=clock, TRIAL_WINDOW=0; the run used a scratch script of the same steps,
not the committed one). It converged to 0 markers in 22 min (peak 27 GB). make check-layout's script on the result
(CHECK_PARASITICS=placement) still found 53 wires off their layers: 50 trunk wires on M2 to M4 of 0.10 to 15.4 um
and 3 leaf stubs on M5 of 0.10 to 0.14 um. With no signal wire in the way, the router still prefers a short step
off its guide to two more vias. Routing the clock nets first is not enough; the layers must be hard for the router.

The router has no layer range per net: it takes one range for all nets from set_routing_layers (``detailed_route
-top_routing_layer`` stops with ``[ERROR DRT-0510] -top_routing_layer is deprecated. Use set_routing_layers command
instead.``). The layers can only be made hard pass by pass, so scripts/trials/clock_preroute.tcl routes the clock nets
in passes of their own before the signal nets:

- Trunk pass: the trunk nets alone, with routing blockages on M2, M3 and M4 over each trunk net's region (its pins'
  box grown by 3 um, overlapping regions merged) except a window round every pin of a trunk net (0.45 um) and round
  every wire that another net already has there (0.1 um). On rel3's global route the blockages number 34,605.
- Repair pass: trunk nets with a wire below M5 farther than 1 um from their own pins lose their wires and are routed
  again, with windows round their own pins only.
- Leaf pass: the leaf nets alone, with the design's routing layers set to M2-M4 for the pass.
- Signal pass: the clock nets give up their guides; the router rips up only nets that have guides, so it routes the
  signal nets around the clock wires. A clock net left in a marker of a clock pass keeps its guides.

A trunk pass on rel3's global route (scratch script of scripts/trials/clock_alone.tcl's steps, TRIAL_NETS=trunk,
TRIAL_WINDOW=0.45; 12 threads, 24 min, 0 markers) left 12 wires of 8 trunk nets off their layers, each within 0.37 um
of another trunk net's pin: single-track M4 jogs of 0.10 um, patches, an M3 run of 0.86 um and an M2 run of 1.48 um.
With 0.2 um windows (make release at 5ff8afb) the pass stood at 89 markers and its eighth router pass was killed at
49 GB, so the windows stayed at 0.45 um and a clock pass stops after 6 router passes.

The passes cannot share a session: the router keeps its own copy of the design from its first call, with that call's
blockages and layer range (runs/release4.rst). make release at 0cc583d ran them in the route stage's hook and its
leaf pass began with 94,640 markers; the flow's route stage is therefore release 1.0's again, and
scripts/trials/clock_passes.tcl runs each pass in a session of its own on a global-routed database, as a trial.
On rel4's global route (runs/release4.rst) its trunk, repair and leaf passes left no clock net off its layers; its
signal pass stood at 86 markers and was killed at 49 GB, so no routed result exists yet.

Clock-layer ECO on the routed block
-----------------------------------

Since a pre-route before the signal nets cannot finish in memory, the wires are now moved where they are found: on
the routed, timing-closed database, the clock nets that ``make check-layout``'s rule finds off their layers are routed
again alone, every other net kept (its guides set aside, so the router does not rip it up), one openroad session a
pass (flow/clock_layers.tcl, ``make clock-eco``; ``make release-final`` runs it on the last timing ECO's result).

Trials on rel3_eco2 (43 nets off: 39 trunk, 4 leaf), each read from the router's log and DRC report:

- Layer range M5-M7 for the trunk nets' session (no blockages): the router found no path to the M1 pins
  (``[ERROR DRT-0255] Maze Route cannot find path of net clknet_5_20__leaf_neighbor_clk in worker of routeBox ...``,
  45 such lines) at 39 GB; stopped.
- Trunk nets under M2-M4 blockages over the region round each wire that was off (3 um), pin windows 0.45 um, windows
  of 0.1 um round the other nets' wires, two router iterations, 14 threads: 197,411 blockages, 1,058 s, peak 46.3 GB;
  8 of the 39 nets still off. Of its 1,047 markers, 803 name a blockage (the blockages against other nets' wires;
  they go with the blockages), 232 lie between other clock nets, which the pass did not route, and the rails on M1
  and M2 (wires that rel3_eco2's DRC deck run passed), and 12 name a net that the pass routed (5 V5 cut spacing, 5 M5
  end-of-line and spacing, 2 M6 spacing).
- At a 5 um margin the blockages numbered 485,174 and the router was killed at 46.5 GB (12 threads). Rectangles of
  one x span are now merged across bands: the 3 um pass then has 28,687 blockages and peaks at about 41 GB.
- A third router iteration rips up nets that have no guides and stopped on a pin of one of them (``[ERROR DRT-1231]
  Pin u_clu_fifo.u_write_gray_sync.sync_stage1\[0\]$_SDFF_PP0_/SE does not have access point``); a pass therefore
  runs two iterations.
- A second pass round the new wires off took 8 nets to 7: with windows of 0.1 um round the other nets' wires, the
  next track beside a wire stays open inside the window, and outside the 3 um regions M4 is open. The windows are now
  40 nm from the centre line (clear of the wire, over the next track on M2 to M4), and a third trunk pass blocks the
  whole box of each remaining net's pins grown by 3 um (174,513 blockages for the 7 nets).
- Layer range M2-M4 for the leaf nets' session on the routed block stopped the router at once (``[ERROR DRT-0415]
  Net clu_data[0] already has routes.``). The leaf pass now blocks M5 over each leaf net's pin box grown by 3 um,
  with windows round the other nets' M5 wires only (451 blockages for the 4 nets).

Run rel3_clk: ``make clock-eco ECO_SOURCE=release_eco2 ECO_VARIANT=release_clk`` on rel3_eco2 (the release 1.0
database). It did not run as one command: the two trunk passes ran at 5d0c0f7 (windows of 0.1 um round the other nets'
wires, 12 threads); the leaf pass of that commit stopped on DRT-0415, and the leaf pass, the third trunk pass and the
clean pass then ran with the scripts of 7b2e3c7 (8 threads), as that commit's recipe orders them, followed by the
recipe's final report and GDS. From the passes' logs (build/flow/logs/.../release_clk/clock_*.log):

=========== ======================== ============ ============ ========= ===============
Pass        Nets routed              Nets off     Blockages    Time s    Router peak GB
=========== ======================== ============ ============ ========= ===============
trunk1      39 trunk (round wires)   8            28,687       1,128     42.9
trunk2      8 trunk (round wires)    7            4,768        1,280     42.2
leaf        4 leaf (M5 blocked)      0            451          1,595     40.4
trunk3      7 trunk (pin boxes)      0            174,513      2,028     44.0
clean       1 signal net             0 (all)      none         1,629     40.3
=========== ======================== ============ ============ ========= ===============

Nets off is the count after the pass, from its own listing (clock_route.tcl's layer_misses, the check's rule). Peak is
the router's own ``peak =`` figure; /usr/bin/time gave 41.3 GB for the leaf pass and 45.0 GB for trunk3, so a pass
must not share the machine with anything that needs memory.

make check-layout on release_clk: **clock_layers passes**, 324 trunk and 1,119 leaf nets, no wire off its layers
(trunk wire M5 4,765.6 um, M6 6,746.2, M7 14.8; access wire within 1 um of a pin M2 47.5, M3 205.0, M4 238.1; leaf
wire M2 10,484.9, M3 7,960.9, M4 900.7). Clock skew stands as on rel3_eco2 (core_clk 62.2 ps at SS, dsp_clk 19.2 ps).

After the clean pass the router's report holds 346 markers: 302 between clock wires and the rails on M1 and M2 (of the
kind that rel3_eco2's router report did not have and its DRC deck run passed), 38 on M4 between nets that no pass
routed, and 6 on nets that a pass routed (4 V5 cut spacing, one M6 and one M3 spacing). Sign-off's drc, which runs
the kit's deck on the GDS, and its routing check judge the result.

signoff-release_clk (``signoff run signoff/sundog_pcc.toml -D variant=release_clk``, at 7b2e3c7's working tree) ended
in SIGNOFF FAIL: 27 groups passed, among them slack (setup +42.5 ps, hold +17.7 ps, the same as rel3_eco2 within 0.2
ps), corners, ir, lvs and gatesim; failed drc, routing and rebuilt (no views written for this variant). Its lines::

    FAIL  drc          3 of 5 items passed
        fail rule/M4.S.2: 8 of 'Min. horizontal spacing between M4 : 40nm' at (262.16, 126.83) ... and 5 more
        fail rule/V5.S.1-2-3: 2 of 'Min. spacing between V5 : 33nm' at (102.01, 44.14), (130.79, 130.26)
    FAIL  routing      5 of 9 items passed
        fail rules/Lef58CutSpacingTable/V5: 4 ... clknet_0_u_det_fifo.g_row[1].row_clk at 102.012 44.144 um, ...
        fail rules/Lef58EolKeepOut/M4: 30 ... _002327_ and clknet_0_moment_clk at 252.775 118.896 um, ...
        fail rules/Lef58SpacingEndOfLine/M4: 5 ... _025470_ and net12788 at 261.067 126.156 um, ...
        fail rules/Metal_Spacing/M4: 1 ... _025470_ and net12788 at 261.067 126.156 um

The 302 rail markers of the router's report are not among them: the sign-off routing check and the deck both pass
those wires, so they are the router's reading of wires written in an earlier session, not layout errors. What fails
is of two kinds:

- V5 cut spacing on four trunk nets of the first pass (two of them also in the deck, V5.S.1-2-3). The router marked
  them after its second iteration, and no later pass routed those nets again.
- 36 M4 markers between nets that no pass routed (for example _025470_ and net12788, both signal nets) near the
  regions of the third trunk pass (x 252 to 262 um, y 117 to 127 um) and at x 213 um. rel3_eco2 had none, so a pass
  changed wires of nets that had no guides: their guides being set aside does not keep the router from rewriting
  them within a worker. The clean pass looked only at nets that share a marker with a routed clock net, and the
  router's own report of these M4 spacings named nets of neither pass, so it routed none of them.

Next: the clean pass must take its nets from a DRC check of the result, not only from the passes' reports, and route
the signal nets in it again; clock nets with their own cut-spacing markers go through a trunk pass once more.
release_clk is therefore not signed off, and release 1.0 (rel3_eco2, 58 wires off) stands.

The layout picture of the clock nets of release_clk is runs/rel3_clk.png (``make layout-picture FLOW_VARIANT=release_clk
LAYOUT_PICTURE=rel3_clk``).

Repair passes on release_clk (trial rel3_clkt)
----------------------------------------------

The 40 markers of signoff-release_clk's routing check are exactly the router's own markers after the clean pass that
name no supply net: 30 M4 EOL keep-out, 5 M4 EOL spacing, 1 M4 spacing and 4 V5 cut spacings. Wires of the nets in
the M4 markers were read from rel3_eco2, from the database after the third trunk pass and from the clean pass's
(scripts in /tmp, not kept): ten signal nets in them (_002327_, _006901_, _007698_, _025540_, net12788, _054571_,
_063613_, net16669, net16737, net31619) had other wires after the trunk and leaf passes than on rel3_eco2, and the
clean pass changed none of them. So a pass under blockages rewrites nets that have no guides beside its blockages,
and its report does not show what it left there (the third trunk pass's report names none of those M4 markers); only
a pass without blockages reports them. The V5 markers are pairs of one trunk net's own cuts on adjacent tracks (64 nm
apart on M6 tracks, or 48 nm on M5 tracks, both under the deck's 33 nm minimum between cut edges), where a trunk
steps by one track through the other layer under the M2-M4 blockages: the router does not cost a net's cuts against
its own (OpenROAD issue 3113, "via constraints to the same net are ignored"), and two iterations do not mend them.

New passes (flow/clock_layers.tcl):

- repair: the signal nets named in a marker of the pass before that names no blockage and is not a supply marker on
  M1 or M2 lose their wires and are routed again on their guides, with no blockage; clock nets in the remaining
  markers keep their wires and get their guides back. The router left those clock nets as they were: the four V5
  markers stood at the same places afterwards.
- trunk with CLOCK_MARKERS: trunk nets named alone in a via-layer marker of the last listed report are routed again
  like the third trunk pass (M2-M4 blocked over their pin box grown by 3 um), with their via layer blocked over their
  markers of every listed report, grown by cut_margin.
- clean: the clock nets that the passes before routed keep their wires and get their guides back, so the router
  always runs after a blockage pass and its report is a report without blockages.

drt::check_drc on the database (a rule check without routing) was tried as the report without blockages: 220 s, but
45.9 GB, and 856 markers, among them minimum width and corner spacing on M2 and M3, kinds that sign-off's routing
check did not report on release_clk. It is not used.

Run rel3_clkt: the passes below, one after another on release_clk's clean database (6_1_clock_clean.odb), in the
scratch folder /var/cache/sundog/s10trial through scripts/clock_eco_pass.sh at 12 threads; repair, trunk4, clean2 and
repair2 with the scripts of cc14e5e (trunk4 with a 50 nm via margin and its net list fixed for escaped names), trunk5,
clean3 and repair3 with adef1ef's scripts plus a check mode that no pass used. Time and peak are /usr/bin/time's wall
clock and maximum resident set.

========= ========================================== ========== ======== ========= ============================================
Pass      Nets routed                                Blockages  Time s   Peak GB   Router's markers after, besides M1/M2 rails
========= ========================================== ========== ======== ========= ============================================
repair    22 signal nets (37 M4 and 6 M2 markers)    none       1,388    42.9      4 V5 own-cut, 18 on M1, M2 and M6
trunk4    3 trunk nets with own V5 markers           74,756     1,441    44.9      1 V5 own-cut (new place, 128 nm off)
clean2    (3 trunk nets kept in place)               none       1,274    42.4      6 M4 EOL keep-out, 1 V5, 2 at grid vias
repair2   6 signal nets                              none       1,498    42.8      1 V5 own-cut, 17 on M1 and M2
trunk5    1 trunk net (200 nm via blockages)         23,551     1,364    42.9      no own-cut marker
clean3    (1 trunk net kept in place)                none       1,319    42.6      2 M4 and 1 M3 at grid vias, 17 on M1, M2
repair3   3 signal nets                              none       1,232    42.3      17 on M1 and M2; 2 M4 and 1 M3 at grid vias
========= ========================================== ========== ======== ========= ============================================

The M1 and M2 markers that stay (17 between clock nets or a clock and a signal net, beside some 250 between wires and
the rails) are of the kind that sign-off's routing check did not report on release_clk; the grid-via markers are
spacings on M3 and M4 between a wire and a via pad of the supply grid (two clock nets and net12788).

Results of rel3_clkt after repair3, on the database written as the variant release_clkt (final report and GDS by
ORFS's do-6_report and do-gds, as make clock-eco does):

- ``make -o finish check-layout FLOW_VARIANT=release_clkt``: **clock_layers passes** (324 trunk, 1,119 leaf nets, no
  wire off), clock skew 62.3 ps core_clk and 19.2 ps dsp_clk at SS, SLVT 4.9%, outline passes; utilization fails at
  35.5% (the listed row).
- ``signoff run signoff/sundog_pcc.toml -D variant=release_clkt -j 12`` (signoff-release_clkt, at adef1ef's checkout,
  scripts unchanged by it): SIGNOFF FAIL, 27 passed; failed routing, drc and rebuilt (no views for this variant).
  Slack passed with setup +42.5 ps and hold +17.7 ps (figures of the run: setup_slack_ns 0.042469, hold_slack_ns
  0.017676). Its failing lines::

      FAIL  drc          3 of 4 items passed, 1122 s
          fail rule/M4.S.1: 2 of 'Min. vertical spacing between M4 : 24nm' at (266.17, 125.57) in sundog_pcc, (266.17, 125.56) in sundog_pcc; stock blocks have none
      FAIL  routing      5 of 6 items passed, 1362 s
          fail rules/Metal_Spacing/M4: 1 in .../signoff/release_clkt/routing/violations.txt: VDD and net12788 at 266.172 125.565 um

  So of the 40 routing markers and 10 deck markers of release_clk, none is left; what is left is one spacing between
  net12788 (a signal net that the first repair pass routed again) and a grid via pad on M4, which the router's report
  had named since repair2 and which repair2 and repair3 routed back to the same place. The router's other two
  grid-via markers (on clock nets, M3 and M4) are in neither result. The deck notes that it ran on 126 of the die's
  630 windows (its own sample), so the deck's pass elsewhere covers those windows only; the routing check covers the
  whole block.
- Fix (aef8fad): the repair pass blocks the layer of such a supply marker, 50 nm round it, while the signal net is
  routed again. Pass repair4 ran it on repair3's database (CLOCK_MARKERS = repair3's report, 3 signal nets, one
  blockage; 1,392 s, 42.8 GB): net12788's marker is gone from the router's report. The report lists 4 markers
  between the blockage and other nets' M4 wires beside it (the 50 nm margin reaches the next M4 track, 48 nm away),
  which go with the blockage; the two clock-net grid-via markers stay.

Results of rel3_clkt after repair4, written as the variant release_clkr the same way:

- make check-layout: **clock_layers passes** (324 trunk, 1,119 leaf nets, no wire off); skew 62.3 ps (core_clk) and
  19.2 ps (dsp_clk) at SS; utilization 35.5% fails (the listed row).
- signoff-release_clkr (``signoff run signoff/sundog_pcc.toml -D variant=release_clkr -j 12``, at aef8fad): SIGNOFF
  FAIL, **29 passed**, among them routing (6 of 6), drc (3 of 3; the deck's sample of 126 of 630 windows), slack
  (setup +42.5 ps, hold +17.7 ps), corners, ir, lvs, gatesim, electrical; failed only rebuilt ("there is no file
  build/views/release_clkr/sundog_pcc.lef": the committed views are release 1.0's and none were written for this
  variant).

rel3_clkt is a trial, not a release: its database went through passes of five commits (trunk1 and trunk2 at 5d0c0f7;
leaf, trunk3 and clean at 7b2e3c7; repair, trunk4, clean2 and repair2 at cc14e5e's scripts; trunk5, clean3 and
repair3 at adef1ef's; repair4 at aef8fad's), in thirteen passes where the committed make clock-eco has twelve (its
first repair pass already blocks grid-via markers). release 1.0 (rel3_eco2) stays the release; the clock-layer row
stays in signoff/pending until a make release of one commit ends in SIGNOFF PASS with clock_layers passing.

Time. Each pass took 20 to 25 minutes, whatever the number of nets: the router's two iterations go over every worker
of the die. make clock-eco with all twelve passes at work takes about 4.6 hours, and make release then about eight
hours, longer than a working session. Every round of a trunk pass needs a clean and a repair pass after it because
the router rewrites nets without guides beside the blockages. The router's reader marks a net fixed when its wire is
of type FIXED (OpenROAD's drt io.cpp), and a fixed net is not ripped up; marking every net that a pass does not route
as fixed for that pass leaves the blockage passes nothing to rewrite (trial below); it is not in the flow yet.

``make release-final RELEASE_FINAL=release_clk2 NUM_CORES=12`` was started at aef8fad on release_eco2 and stopped in
its first pass to free the machine for the trial below; no pass of it finished.

Trial: the other nets' wires of type FIXED
------------------------------------------

scripts/trials/fixed_wires.tcl (at 8c34eed; its procedures are now in flow/clock_route.tcl) re-encodes a net's wire with every path of type FIXED or ROUTED (ODB has no call that
changes a wire's type) and compares the new encoding with the old one entry by entry. On rel3_eco2's final database
(2 threads, no router) it re-encoded 86,877 nets as FIXED in 29 s and back as ROUTED in 36 s, every encoding equal
to the old one but for the wire-type bits; 94 wires with an operation that it does not re-encode (rules, shorts) were
left as they were. Its comparison was seen to fail while its opcode mask was wrong (``opcode 96 became 64``: the wire
type is in the high three bits); it was not tried on a corrupted wire.

scripts/trials/fixed_trial.sh (at 8c34eed) ran the first trunk pass of make clock-eco (aef8fad's scripts, patched in a copy so
that every net the pass does not route is FIXED for the pass and compared after it) on rel3_eco2 at 12 threads:

- ``fixed_trial: 86854 nets fixed, 78 left routed``; after the router ``fixed_trial: 0 of 86854 fixed nets changed
  by the router``. Without the types, the passes of rel3_clkt rewrote nets beside their blockages (above).
- 39 trunk nets routed under 72,339 blockages; 3 still off their layers after the pass (clknet_3_5_0_moment_clk,
  clknet_0_u_det_fifo.g_row[5].row_clk, clknet_0_u_det_fifo.g_row[2].row_clk). rel3_clk's first pass, at 5d0c0f7
  with 0.1 um windows and 28,687 blockages, left 8.
- Router report: 1,789 markers, 1,554 of them against the blockages, 212 rail markers on M1 and M2, 2 V5 own-cut
  markers on routed nets, 21 others on M1, M2, M6 and V5 between nets the pass did not route.
- 1,620 s for the pass, 1,629 s wall clock; maximum resident set 48.1 GB by /usr/bin/time (the kept encodings of all fixed nets add to the router's
  about 45 GB), at the machine's limit.

So a pass under blockages can leave every other net as it was, and the clean and repair rounds after each blockage
pass that the committed make clock-eco needs would then have only the routed nets' own markers to mend. Not yet in the
flow: keeping a checksum instead of the whole encoding of each fixed net (memory), and the chain built on it.

The layout picture of the clock nets of release_clkr is runs/rel3_clkt.png (``make layout-picture
FLOW_VARIANT=release_clkr LAYOUT_PICTURE=rel3_clkt``).


FIXED wires in the flow (release rel5_clk)
------------------------------------------

Since acb65b6 every clock-layer pass types the other nets' wires FIXED (flow/clock_route.tcl's fix_wires, with a
CRC-32 of each wire compared after the router) and the chain is six passes: trunk1, leaf, trunk2 and trunk3 (pin
boxes, with via blockages over own-cut markers), clean, repair. In make release-final at 6b2be6e on rel5_eco2 the
router changed no fixed wire in any pass; trunk2 left no trunk net off and no own-cut marker (its report lists two V5
cuts inside its via blockages, and the clean pass's report, made without blockages, lists no V5 marker); trunk3 had
nothing to route; the six passes took 1 h 46 min. The recorded sign-off run on the result, signoff-rel5_clk, ended in
SIGNOFF PASS, and make check-layout's clock_layers passes there (runs/release5.rst).

Pin access reach
----------------

A via stack from an M1 pin to M5 needs no wire on M2 to M4, only the landing pads of each via. M5 runs north-south
across the pin, so a trunk can drop onto the pin from the M5 track above it. If that track is taken, the next one is
one M5 pitch (48 nm) away, and the step to it on M4 is 48 nm long. A legal link therefore stays within about 0.1 um of
its pin, which is a fifth of the 0.57 um gcell. The check's reach of 1 um is wider than that and does not hide a link
that runs out of the gcell. It was not widened.
