Hold margin of the timing ECO, measured
=======================================

The ECO (flow/eco.tcl) repairs hold on the sign-off parasitics of its source database. Nets that it leaves alone keep
their parasitics; a net that it splits keeps the parasitics of the whole old net under its name, and a new net has
none. make release holds every endpoint at RELEASE_HOLD_MARGIN = 20 ps in that view, and a second hold round follows
on the first round's own sign-off parasitics. This record measures, endpoint by endpoint, how far that view stands
from sign-off's.

What was run
------------

scripts/hold_view.tcl (then scripts/trials/hold_view.tcl) times rel3_eco's final database (the first ECO round of make release at 4bb156b, runs/
release3.rst) at one corner and mode, and lists every endpoint with less than 60 ps of hold slack. It ran four times
on 2 threads: func at FF and shift at SS, each once with signoff-rel3's parasitics (the view that the ECO session
read; old nets keep theirs by name, new nets have none) and once with signoff-rel3_eco's (sign-off's view of the
same database). The first view reproduces the session's result: worst +20.00 ps at FF in func and +20.01 ps at SS in
shift, the margin. The second reproduces signoff-rel3_eco: worst -1.35 ps at FF on u_det_bank2.u_macro/wd_in[59].
The gap is the session's slack less sign-off's, over the endpoints in both lists.

================================ =============== ===============
Figure                           func, FF        shift, SS
================================ =============== ===============
Endpoints under 60 ps (sign-off) 20,292          4,059
Endpoints in both lists          20,064          3,628
Largest gap                      27.7 ps         24.7 ps
99.9th percentile of the gap     15.8 ps         18.4 ps
99th percentile                  10.8 ps         12.0 ps
Median                           +0.35 ps        +0.06 ps
Endpoints with a gap over 15 ps  26              6
Session slack 20 to 25 ps        2,825           35
  largest gap among them         7.3 ps          12.3 ps
  worst sign-off slack           +16.97 ps       +9.05 ps
================================ =============== ===============

Finding
-------

The endpoints that the ECO held at the margin moved by at most 7.3 ps (func) and 12.3 ps (shift): a margin of about
13 ps would have held them. The large gaps are elsewhere, on endpoints that the session saw well above the margin.
The eight largest in func, 23.0 to 27.7 ps, are the write-data inputs wd_in[54] and wd_in[59] of the four detection
banks, which the session saw at 26 to 41 ps; the only sign-off miss, u_det_bank2.u_macro/wd_in[59] (-1.35 ps), is
one of them, seen at +26.2 ps. Their nets fan out to all four banks and were split by the ECO's hold buffers, so the
session timed them on the old nets' parasitics. The 20 ps margin thus does not guard against the case that broke it.
How many of the first round's 8,123 hold buffers a 13 ps margin would save was not measured.

What follows from it, not yet built: give split nets estimated parasitics in the session (or extract again after
the ECO's routing) so that the outliers are seen, and then set the margin from the near-margin figure (about 13 ps)
with that run's measurement in the record. RELEASE_HOLD_MARGIN stays at 20 ps until that run exists.

Session view with estimated parasitics (rel6_eco)
-------------------------------------------------

flow/eco.tcl now gives every net whose pins differ from the source database a placement estimate in place of the
SPEF's (``est::set_parasitics_src placement`` and ``est::estimate_parasitic_net`` after each ``read_spef``, so the
resizer's own updates are estimated too), and writes its hold view after placement (eco_hold_MODE_CORNER.txt).
make hold-gap times the routed result one corner a session on its sign-off parasitics (scripts/hold_view.tcl) and
sets the two lists side by side (scripts/hold_gap.py). The figures below are from make release at a0958fc (runs/
release6.rst), whose first ECO round held hold at RELEASE_HOLD_MARGIN = 13 ps: build/hold_gap/release_eco/
summary.txt, gap = session slack less sign-off slack, "held" = session slack 13 to 18 ps.

========================== =========== =========== =========== ===========
Figure                     func, FF    func, SS    shift, SS   shift, FF
========================== =========== =========== =========== ===========
Endpoints in both lists    20,041      9,151       9,282       19,981
Largest gap                +20.0 ps    +18.8 ps    +45.1 ps    +49.4 ps
99th percentile            +18.1 ps    +1.7 ps     +24.1 ps    +18.6 ps
Median                     -0.1 ps     0.0 ps      0.0 ps      -0.1 ps
Held endpoints             4,354       0           2           4,355
Largest gap among them     +6.6 ps     -           +41.8 ps    +38.5 ps
Sign-off misses            0           0           10          11
========================== =========== =========== =========== ===========

The split nets are now seen. The write-data inputs wd_in[54] and wd_in[59] of the four detection banks, 23 to 28 ps
off on rel3_eco, are within 2.0 ps of sign-off, and no fakeram input is more than 12.2 ps off. In func mode the held
endpoints moved by at most 6.6 ps, within the 13 ps margin.

Shift mode is covered for the paths between registers and not for the input ports. Among the 4,355 held endpoints
at FF and the 2 at SS, three moved by more than 7 ps: u_lane[2].u_distance.low_square[0][2] (scan input, 14.8 ps,
sign-off +1.9 ps) and two paths from input ports, scan_in[0] into u_clu_fifo.g_row[7].row_data[8] (38.5 ps) and
det_data[16] into u_det_fifo.g_row[7].row_data[16] (41.8 ps). Every sign-off miss of rel6_eco is a stream input
into a detection FIFO row (worst -19.6 ps at row 7's row_data[16], shift SS).

In shift mode the input ports are timed against the clock arrival at a reference register that constraints/
shift.sdc picks at the mean arrival when it is read (at_mean_arrival). Sign-off's effective SDC of rel6_eco names
u_clu_fifo.g_row[1].row_data[98] at SS and u_clu_fifo.g_row[5].row_data[41] at FF. The ECO session and
scripts/hold_view.tcl read the SDC before the SPEF, and a session on the routed database that did the same chose
u_emit.mom0_addr[0] in each of four loads (with and without the estimate source set), behind u_emit_gate, which
the ECO had given a balance stage. So make hold-gap's sign-off side is not sign-off's view on input paths:
hold_view.tcl gives -24.9 ps at SS where sign-off gives -19.6 ps, and -24.8 ps at FF on the scan_in[0] path where
sign-off gives +1.7 ps. On top of that the session's own parasitics moved these paths: on the same reference,
u_det_fifo.g_row[4].row_data[26] reads +26.9 ps in the session, -18.2 ps on sign-off's SPEF and -32.3 ps on the
source's SPEF without estimates. The changed nets of that path include the clock nets that the balance buffers
split, which the session estimated with the kit's clock wire RC (51 ohm/um, runs/gate_balance.rst); that is the
likely cause and it was not isolated (a session that estimated those nets alone stopped with a segmentation fault
in ``est::estimate_parasitic_net``).

The second hold round, on rel6_eco's own sign-off parasitics and with the same reference register as hold_view.tcl,
saw -24.89 ps at SS and mended the shift-mode misses (4 buffers in shift mode and 91 in func mode by repair_timing's message; the
database gained 109 hold instances). The margin of 13 ps is
therefore measured for the paths between registers and macros (largest held gap 6.6 ps in func, 14.8 ps once in
shift), not for the input ports in shift mode. Two changes follow and have not run: changed clock nets keep the
SPEF's parasitics (a balance buffer stands 2 um from its gate, so the split net's old wire is right but for that
stub), and the ECO session and hold_view.tcl read the parasitics before the mode's SDC, so that the reference
register is picked on the routed view.

Reference register picked on the routed view (rel6_eco, again)
--------------------------------------------------------------

scripts/hold_view.tcl at ac83c89 reads the SPEF before the mode's SDC. It ran twice on 2 threads on rel6_eco's final
database and signoff-rel6_eco's parasitics, shift mode at SS and at FF, and its lists were set against those of the
earlier order (build/hold_gap/release_eco of make release at a0958fc), endpoint by endpoint:

=================================== =========== ===========
Figure                              shift, SS   shift, FF
=================================== =========== ===========
Worst hold slack, SDC before SPEF   -24.89 ps   -24.75 ps
Worst hold slack, SPEF before SDC   -19.60 ps   +1.66 ps
signoff-rel6_eco's worst            -19.6 ps    +1.7 ps
Endpoints that moved by over 0.5 ps 325         330
Largest move                        +5.3 ps     +26.4 ps
=================================== =========== ===========

Both worst figures now equal sign-off's, and the same endpoints lead (u_det_fifo.g_row[7].row_data[16] at SS,
scan_in[0] into u_clu_fifo.g_row[7].row_data[8]/SI at FF). No endpoint moved the other way. So the order was the
cause of the input-port offsets on sign-off's side, and make hold-gap's sign-off side is sign-off's view with it.
The ECO session (flow/eco.tcl load_mode) reads the parasitics before the SDC in the same way from ac83c89, and
keeps the SPEF's wires on changed clock nets; its own gap on input paths is measured by the next make release.

Session view with the SPEF before the SDC (rel7_eco)
----------------------------------------------------

make release at ac83c89 (runs/release7.rst) is the first run whose ECO session reads the parasitics before the mode's
SDC and keeps the SPEF's wires on changed clock nets. build/hold_gap/release_eco/summary.txt of that run, "held" =
session slack 13 to 18 ps:

========================== =========== =========== =========== ===========
Figure                     func, FF    func, SS    shift, SS   shift, FF
========================== =========== =========== =========== ===========
Endpoints in both lists    19,771      9,105       9,368       19,828
Largest gap                +14.6 ps    +18.0 ps    +36.1 ps    +9.7 ps
99th percentile            +3.2 ps     +6.5 ps     +12.6 ps    +2.8 ps
Median                     -0.2 ps     0.0 ps      0.0 ps      -0.2 ps
Held endpoints             4,548       0           16          4,557
Largest gap among them     +6.6 ps     -           +20.6 ps    +6.6 ps
Sign-off misses            0           0           14          0
========================== =========== =========== =========== ===========

In func mode and in shift mode at FF the held endpoints moved by at most 6.6 ps, as on rel6_eco. The largest gaps
in shift mode at SS are stream inputs into the detection FIFO rows (u_det_fifo.g_row[4].row_data[20] at +36.1 ps),
and the 14 sign-off misses are all such inputs (worst -7.5 ps at g_row[4].row_data[24], from det_data[24]); rel6_eco
had 9 misses, worst -19.6 ps. The reference register does not explain this gap. Sign-off's effective SDC picks
u_marker.query_index[27] on the flow's result and a u_clu_fifo row 4 register on rel7_eco, but a session on rel7_eco
with the source's effective SDC put g_row[4].row_data[24] 5.2 ps lower than with its own, not higher (a scratch
script, not committed). That session read the effective SDC files, not constraints/shift.sdc, and gave +0.5 ps
where sign-off gives -7.5 ps, so only its difference between the two files is used here.
The second round's session, which starts from rel7_eco's own SPEF, saw -7.21 ps at SS in shift mode, within 0.3 ps
of sign-off. So the gap comes from the first round's estimates of the nets that it changed on these input paths
(hold buffers on the det_data fan-out to eight rows). The cause within those estimates was not isolated. The second
hold round mends what the first round's estimate misses, and the 13 ps margin stays as measured for the paths
between registers and macros.
