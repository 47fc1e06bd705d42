Sundog-PCC plan
===============

Sundog-PCC is the point-cloud clustering engine of the central radar processor. It takes one frame of up to 1,024 radar
detections from the DSP, bins them into a 32 x 16 x 4 range-azimuth-Doppler grid, finds the core points and clusters of
DBSCAN, and returns one 128-bit record for each cluster and a frame summary. The block is one flat level on ASAP7
(asap7sc7p5t, 7.5 tracks) with ten fakeram macros, closed at 800 MHz at the aged slow corner, and it is handed to chip
integration as a hard macro.

This document is the specification. The behaviour at the ports, the packet formats and the register map are in
doc/interface.rst, and are not repeated here. The DBSCAN definitions (eps neighborhood, minimum points, core, border and noise points) follow the event-driven
blink tracking system paper (E-BTS, with its hardware-optimized H-DBSCAN), section 3.2.2, *Eye region detection with the
H-DBSCAN module*, which also describes a fixed-time windowed hardware variant. Its eye-tracking application is
background only.

Names
-----

============================ ======================================================
Item                         Name
============================ ======================================================
Top module                   sundog_pcc
Clocks (ports and SDC)       core_clk 1250 ps, dsp_clk 1666.667 ps, scan_clk 10000 ps
Modes                        func, shift
Resets                       core_rst_n, dsp_rst_n, active low
Test pins                    test_mode, scan_en, scan_in[7:0], scan_out[7:0]
Size parameter               DISTANCE_UNITS, 6 to 10, planned 8
Workload figure              the bench prints ``FIGURE frame_cycles N``
============================ ======================================================

Units
-----

============== ======================== ============ ====================================================
Instance       Module                   Clock        Function
============== ======================== ============ ====================================================
u_det_fifo     pcc_async_fifo           dsp to core  66-bit words, 8 deep, Gray pointers, flop storage
u_clu_fifo     pcc_async_fifo           core to dsp  130-bit words, 8 deep
u_link_dsp     pcc_link_dsp             dsp          port gating, frame-open bit, stream side of the flush
u_link_core    pcc_link_core            core         core side of the flush handshake, abort request
u_config       pcc_config               core         configuration registers, status, held requests
u_sequencer    pcc_frame_sequencer      core         phases, frame tag, frame number, cycle report
u_binner       pcc_binner               core         cell index, count, prefix, scatter, table clear
u_range        pcc_range_lookup         core         query range and candidate runs of each column
u_fetch        pcc_candidate_fetch      core         sort-list and bank reads for queries and candidates
u_pairs        pcc_pair_scheduler       core         queries on the lanes, pushes to the queue
u_lane[N]      pcc_distance_unit        core, gated  weighted squared distance and compare, 5 stages
u_marker       pcc_core_marker          core, gated  neighbor counts, core flags, union table set-up
u_queue        pcc_expansion_queue      core, gated  32-entry queue of candidate and lane mask
u_union        pcc_union_find           core, gated  find, link, path compression, border assignment, labels
u_moment       pcc_moment_accumulator   core, gated  count, sums, minimum and maximum of each cluster
u_emit         pcc_emitter              core, gated  division, records, summary, replies
============== ======================== ============ ====================================================

Wrappers keep the kit's cells and macros out of the units: pcc_sram_256x64 and pcc_sram_2048x39 (macro and read-data
register), pcc_clock_gate (ICGx1 with SE on scan_en), pcc_clock_mux (scan_clk under test_mode), pcc_sync (two-stage
synchronizer) and pcc_reset_sync.

Memories
--------

============== ================== ===================================================================
Instance       Macro              Content
============== ================== ===================================================================
u_cell_table   fakeram7_2048x39   per cell: count 10:0, start 21:11, fill 32:22, frame tag 38:33
u_det_bank0..3 fakeram_256x64     detection i in bank i mod 4, row i / 4, as received
u_sort_list    fakeram_256x64     cell-sorted detection indices, four 16-bit entries a row
u_union_table  fakeram_256x64     four 16-bit entries a row (below); the cell index during count and scatter
u_moment0..2   fakeram_256x64     per cluster: count, sums (26 bits each), minimum and maximum
============== ================== ===================================================================

The cell index is ``r*64 + a*4 + d``, Doppler fastest, so the cells (r, a-1, 0) to (r, a+1, 3) of one range row are
consecutive. A union-table entry holds the parent (9:0), the core flag (10), the assigned flag of a border point (11) and
the labeled flag of a numbered root (12), whose bits 9:0 then hold its cluster number. The moment rows of cluster k are
at address k of the three moment macros: count 10:0, range sum 36:11 and azimuth sum 62:37 in u_moment0; Doppler sum
25:0, range minimum 41:26 and azimuth minimum 57:42 in u_moment1; Doppler minimum 15:0, range maximum 31:16, azimuth
maximum 47:32 and Doppler maximum 63:48 in u_moment2.

The macros are single-port and have no write mask, so every write of a 16-bit entry is a read-modify-write of its row.
The kit's simulation models OR new data into the old word and give X on rd_out in a cycle without a read. We keep our own
models in tb/models with plain writes and the same X behaviour, and the RTL uses read data only in the cycle after the
read-data register has taken it (two cycles after the read).

Each phase owns the macros it uses, so no arbiter sits on a macro port. The top selects each macro's port by phase.

Frame processing
----------------

The sequencer runs these phases for every frame. CLEAR runs after every core reset and after every aborted frame.

========= ============================================================= =====================================
Phase     Work                                                          Owner and macros
========= ============================================================= =====================================
clear     2,048 cell-table rows set to zero                              binner: cell table
count     cell index of each detection, detection to its bank, cell      binner: cell table, banks, union table
          count incremented under the frame tag
prefix    running start of every cell, current tag into every row       binner: cell table
scatter   each detection index written at start + fill of its cell      binner: union table, cell table, sort list
mark      column walk; lanes count neighbors; core flags; union          neighbor engine: cell table, sort list,
          table set up with every detection as its own root              banks; marker: union table
merge     same walk; core pairs within eps go through the queue to       neighbor engine; union-find: union table
          the union-find; border points assigned
label     root of each detection, cluster number on first sight,        moment accumulator: banks, moments;
          moment read-modify-write                                       union-find: union table
emit      centroid division, record packing, summary (held replies      emitter: moments, output FIFO
          follow the phase)
========= ============================================================= =====================================

The frame tag advances at every frame start, aborted frames included, and the first frame after a core reset uses tag
1. The prefix phase writes the current tag into every row, and a clear follows every core reset and every abort, so a
row's tag matches the current frame only if this frame's count phase wrote it.

Column walk. Candidates are looked up per range-azimuth column, not per cell. The queries of column (r, a) are the
sort positions from start(r, a, 0) to the end of cell (r, a, 3). For each existing range row r' from r-1 to r+1 the
candidates are the run from start(r', a-1, 0) to the end of (r', a+1, 3), with a-1 and a+1 dropped outside the grid.
Rows and columns outside the grid are dropped, never clamped, so no run is fetched twice. Up to DISTANCE_UNITS queries
sit in the lanes at once, and every candidate of the three runs is offered to all lanes in one cycle. A column with more
queries is walked again for each further group.

Distance unit. The lane takes the absolute difference of range, azimuth and Doppler. A difference above eps sets an
over-range flag that forces "not a neighbor", since every weight is at least 1. The lane then squares each difference
(two stages), shifts each square left by its weight, adds the three and compares the sum with eps squared. Differences
below eps fit 12 bits, squares 24 bits, shifted squares 27 bits and the sum 29 bits.

Merge. A lane whose query q is a core point sets its bit in the push mask of candidate c when c is a core point within
eps and c < q, so each core pair reaches the union-find once. A lane whose query is not a core point keeps its
lowest-numbered core neighbor and pushes one assignment at the end of its group. The pair scheduler waits until the
queue and the union-find are idle before it loads the next group, so the union-find always reads the lanes' current
queries.

Label. The moment accumulator walks the detections in index order and asks the union-find for each one's root. The
first time a root is reached it gets the next cluster number, which is written into the root's entry with the labeled
flag. Clusters are therefore numbered in the order of their lowest-numbered member, border points included.

Emit. Three restoring dividers compute ``(2*sum + n) div (2*n)`` for the three centroids in parallel. The emitter then
writes each record, the summary and the held status replies into the output FIFO.

Neighbor engine
~~~~~~~~~~~~~~~

MARK and MERGE walk the 512 range-azimuth columns in order, azimuth fastest. The start of column k is the start field
of cell 4k, so column k holds the queries from S(k) to S(k+1), with S(512) = det_count. The range lookup keeps four
consecutive starts and judges column k when S(k+2) arrives, so an empty column costs one cell-table read and one cycle.
For an occupied column it reads both ends of the run in rows r-1 and r+1 (two reads fewer at the first and last range
row), takes the run of row r from its window, passes the job on and resumes the walk (7 port cycles, 5 at an edge row).

The candidate fetch cuts each column into chunks of at most L queries (L = DISTANCE_UNITS). Two engines share the sort
list and the banks:

- The query loader reads the chunk's sort-list rows, then the detections from the banks, and writes them one a cycle
  into the staging registers of the pair scheduler.
- The candidate streamer reads the sort-list rows of the three runs into an eight-entry index queue (up to four indices
  a row), then reads one candidate a cycle from its bank into a four-entry candidate queue.

The loader has the sort list first, because its few reads decide when the next chunk can start. The streamer keeps the
bank of its candidate, and the loader reads a bank that the streamer does not read in that cycle.

The pair scheduler moves the staged queries into the lanes when it issues the first candidate of the next chunk, so in
MARK one chunk follows another without a gap. The core marker carries each candidate's index beside the five lane
stages and keeps a chunk's query indices in one of three query sets until the chunk is retired. In MARK it counts
neighbors, sets the core flags of a finished chunk one a cycle, and after the walk writes ceil(det_count/4) union rows
one a cycle. In MERGE it pushes one union entry per candidate and one assign per border lane at chunk end. A new chunk
waits until the marker has been drained for two cycles and union_idle is high, because a push takes up to two cycles to
show in union_idle. The scheduler stops issuing while queue_almost_full is high, with at most six results in flight.

The figures below come from the neighbor-engine unit test with eight lanes and a union-find stand-in that takes one
queue entry a cycle, so the MERGE figure is the walk alone, in which each chunk adds about 9 cycles of drain and
switch. Candidates is the mean number a detection, and Issued counts the candidates streamed to the lanes in one pass.

============================== ===== ========== ========== ====== ===========
Scene (1,024 detections)       Cells Candidates Issued     MARK   MERGE walk
============================== ===== ========== ========== ====== ===========
Clustered, 64 clusters         408   13.5       3,116      3,747  5,257
One a cell, even range rows    1,024 11.5       2,944      3,499  4,765
One a cell, every column       1,024 16.9       8,648      9,166  12,259
============================== ===== ========== ========== ====== ===========

Union-find
~~~~~~~~~~

The union table has one port, so we run four tokens in a ring of four register stages. Every token moves one stage a
cycle and owns one port cycle in four. A find step takes four cycles from address to next address.

======== ==========================================================================================
Stage    Work
======== ==========================================================================================
ISSUE    address, write enable and write data registers drive the macro pins
MACRO    the macro reads or writes the row
CAPTURE  read data valid, row merged with the writes presented in ISSUE and MACRO
DECIDE   row merged with the write now in ISSUE, entry select, root test, next address or write
======== ==========================================================================================

A read presented in cycle t misses the writes of t+1, t+2 and t+3, which belong to the other three tokens, so the
bypass is three rows deep. Every write is a whole row built in DECIDE from a row that already holds every earlier write,
and it goes out in the token's own next cycle. Decisions are made one a cycle, so the table behaves as if the tokens
ran one after another in decision order, and no write to another entry of the same row can be lost. A token can also
keep the row of its candidate (merge) or its request (label) for a later write, and that row passes through the same
merges, including the token's own writes.

Every core entry points to a lower index or to itself, so a root is the lowest index of its tree. A union climbs two
cursors, one in each set, and reads the higher one when it knows which it is. It ends when the cursors meet, or when
the entry read is still a root and lies above the other cursor. The link then writes the other cursor into that entry
in the same read-modify-write. The other cursor need not be a root, because it is lower than the linked root and so
cannot lie in its tree. A root found earlier is never written without this test, so a stale root only sends the
climb on.

Each lane keeps a member of its query's set, set to the query at chunk_start and to the query's parent by a read
that follows. A pair is done after one read when the candidate or its parent equals that member. The unmatched lanes
of one candidate are handed to free tokens one lane each, with the candidate's parent as the other cursor. When the
token that read the candidate finishes its lane, it writes the final cursor into the candidate's entry if that is
lower than the entry's parent.

Label requests take tokens in request order with a 3-bit tag, and their results leave an 8-entry buffer in order.
Only a request whose older requests are all resolved may number an unlabeled root, and a younger one reads the root
again. A request that climbed two hops or more writes its cluster number into its own entry as a labeled shortcut,
which keeps the label cost of deep trees near three reads a request.

Clocks, resets and test
-----------------------

core_clk and dsp_clk are asynchronous. The two FIFOs are the only data crossings, constrained by set_max_delay 1250 ps
with -ignore_clock_latency and set_false_path -hold, never by clock groups. Each reset asserts asynchronously in its own
domain and is released through pcc_reset_sync, and every other flop uses the synchronized reset synchronously. The reset
synchronizer flops are the only non-scan flops, because ASAP7 has no scan flop with a reset.

A reset of one domain reaches the other domain only through synchronizers. Both FIFOs are flushed, never reset, by a four-phase handshake between the port logic on dsp_clk (pcc_link_dsp) and
the core side of the link (pcc_link_core). The port raises link_request and the core answers with core_flush, each
through a pcc_sync. A FIFO half is flushed only while the other side flushes too, so no Gray pointer jumps while the
other side reads it.

======== ============ ============= ============================================= ==============
State    link_request Stream halves Left when                                     dsp_clk cycles
======== ============ ============= ============================================= ==============
open     0            running       a core reset is seen
closing  1            kept          8 cycles have passed and core_flush is seen   8
flushing 1            flushed       neither reset is seen                         1 or more
opening  0            flushed       core_flush is seen low                        4 to 5
======== ============ ============= ============================================= ==============

dsp_rst_n closes the port as it falls and holds the stream side in closing. core_rst_n reaches the port through a
synchronizer, so on a core reset alone the port closes at a dsp_clk edge. A word can still move at the first two dsp_clk
edges after core_rst_n falls, or at the first three if the synchronizer's first stage goes metastable, and input words
taken then are flushed with the aborted frame. The port stays closed while either reset is asserted.

On the core side core_flush follows the synchronized link_request, flushes the core halves and is the acknowledge. A
hold flag, set by core_rst and cleared only by a flush after it, also crosses to the port, so a reset pulse shorter than
a dsp_clk period still gets its handshake. The sequencer aborts while link_closed (core_flush or the hold flag) is
high, then clears the cell table for 2,048 core_clk cycles before it reads the input FIFO.

A dsp reset can cut opening short while an old core_flush is still in the synchronizer. Closing therefore waits 8
dsp_clk cycles, which with the two cycles of the reset itself (16.7 ns) exceed the round trip of at most 4 core_clk and
3 dsp_clk cycles (10 ns). The margin holds for core_clk above 345 MHz.

The port reopens within 20 dsp_clk cycles and 8 core_clk cycles after both resets have been released. The bound allows
for a cut opening, the eight-cycle closing wait and two synchronizers each way. The measured figures below come from an
RTL simulation of the link, both FIFOs and the reset synchronizers (random traffic, 300 random resets, jittered clocks,
Verilator, seed 1). A long core reset reopens sooner, as the stream side waits in flushing.

=========================== ======================================= ================================
Reset                       dsp_clk edges from release to both open core_clk cycles with link_closed
=========================== ======================================= ================================
core_rst_n for 1 ns         15 to 17                                16 to 19
core_rst_n for 3 to 300 ns  8 to 13                                 17 to 247
dsp_rst_n for 1 ns          15 to 16                                13 to 16
dsp_rst_n for 3 to 300 ns   15 to 16                                17 to 237
=========================== ======================================= ================================

Words taken in the dsp_clk cycles between core_rst_n falling and the port closing are flushed with the aborted frame.
The dsp side keeps a frame-open bit, reset only by dsp_rst_n, and after a core-only reset inside an open frame it drops
the rest of that frame through its end-of-frame word. A core reset restores the configuration defaults. A dsp reset alone
keeps them.

Every clock gate is held open while its domain's reset or an abort is active, and each unit clears its valid bits, find
slots and pending writes on abort, so no gated unit keeps a stale state.

In shift mode test_mode and scan_en are 1, and scan_clk clocks both domains through the clock muxes. Eight chains stay
inside one domain each (seven on core_clk and one on dsp_clk), balanced within a domain, and none ends on a
synchronizer's first stage. ASAP7 has no scan twin for DFFHQx4, and SDFHx1 has only QN, so synthesis keeps DFFHQx4 out,
an odb script (flow/scan_swap.tcl) swaps DFFHQN for SDFH of the same size and Vt after floorplan, and
flow/scan_stitch.tcl stitches by placement after global placement: seven chains of 1,496 flops on core_clk and one of
571 on dsp_clk, with the 4 reset synchronizer flops and 20 clock gates left out. The chain list is written beside the
database, and the scan shift simulation (scripts/scan_shift_sim.py) follows the inversions of the QN-only flops. Capture mode is outside the requirement, and its timing is not signed off.

Under scan_clk the paths between the domains are timed for hold, and the dsp_clk tree is much shorter than the
core_clk tree (on route2 shift hold missed by 208 ps there). After the tree, make cts runs flow/shift_hold.tcl in a
session of its own with constraints/shift.sdc: a chain of BUFx2 (RVT) on the dsp clock mux's scan_clk input delays the
dsp domain in shift mode alone until the two domains' mean arrivals meet, and repair_timing -hold mends what is left.
In functional mode test_mode is 0 and the chain clocks nothing.

Technology set-up
-----------------

A build-time script writes a run-time copy of the asap7 platform under build/ and changes only by tightening: every
Liberty max_transition at most 150 ps, a derate file that every SDC sources by corner role, and the clock routing
layers. Cell derates are 1.05 x 1.06 = 1.113 late at SS (aging on top of OCV) and 1.03 x 1.05 = 1.0815 late on clock
cells at FF. Early derates are 0.95 and net derates 1.05 and 0.95 everywhere. The fakeram instances, which have one
typical view, get a further 10%. Every SDC sets a maximum transition of 150 ps on data and 75 ps on clock paths.
Non-leaf clock nets route on M5 to M7 and leaf nets on M2 to M4.

Synthesis (flow/synth.tcl, the flow's script with two changes) keeps the RTL's register names on the flops, so that the
final netlist can be matched to the RTL register by register: register arrays are mapped word by word before the coarse
script, whose memory passes had packed several words into one (u_union.current[0] held four lanes' roots), and each flop
is named after the net that it drives before flops are mapped to cells. On route2, 587 flops carried names that the RTL
does not have.

Budgets
-------

Cycles. The frame budget is 40,000 core_clk cycles from the first detection taken, or from the previous frame's summary
taken if that is later, to the summary taken. The count phase is limited by the input stream: 1,024 words at 600 MHz
take at least 1,366 core_clk cycles. The prefix phase costs two cycle-table accesses for each of the 2,048 cells (about
4,100 cycles), scatter up to three cycles for each detection and label about two. The column walk costs about one
cell-table read for an empty column and a few reads plus one cycle for each candidate of an occupied one. The merge
phase is limited by the union-find port.

The bench measures every phase through the cycle report. These are the figures of the bench at DISTANCE_UNITS 6 (signoff
--only lock,design,bench at commit b479bfe), against the plan's figures for eight lanes:

========= ============= ============= ============= ================ ==============
Phase     Clustered     One per cell  Dense         Plan, clustered  Plan, worst
========= ============= ============= ============= ================ ==============
count     2,058         2,058         2,058         2,100            2,100
prefix    4,103         4,103         4,103         4,100            4,100
scatter   2,061         2,061         2,061         2,100            2,100
mark      4,353         3,502         2,697         2,500            3,000
merge     10,478        8,461         10,793        6,000            10,500
label     2,194         2,976         2,220         2,300            2,300
emit      1,131         4,361         1,454         1,300            5,100
frame     26,384        27,528        25,393        about 20,400     about 29,200
========= ============= ============= ============= ================ ==============

The frame figure runs from the first detection taken to the summary taken, so it also holds the few cycles between
phases and the crossing of the output FIFO. The count phase takes two core_clk cycles a detection, more than the 1.33 at
which the DSP can deliver them, so the input FIFO fills and det_ready throttles the DSP. Every scene stays below 28,000
cycles, 30% inside the limit. Merge is the
largest phase in every scene: the union-find serves about one pair every two cycles and the pair scheduler waits for it
to drain at every group of queries.

Area. The macros take 9,707 um2 (nine 16.72 x 42 um banks and one 20.33 x 166.6 um cell table). The placed design has
about 9,800 um2 of standard cells with scan. The cell table can stand only unrotated (see Floorplan), so the core must be
at least 166.6 um tall, and the fixed 2:1 shape then sets the outline below at about 33% utilization. At the 53% starting
figure the core would be about 271 x 136 um, which cannot hold the cell table.

Timing. At 1250 ps with 35 ps of setup uncertainty and the 1.113 late derate, a path has about 1,090 ps of undereated
cell and wire delay. The fakeram's 218 ps clock-to-output becomes 267 ps with the aged and typical-view derates, so a
macro read goes straight into the wrapper's read-data register and the compare of the union-find step starts in the
next cycle. The stream ports have 660 ps of outside delay in a 1,667 ps period, which leaves about 950 ps for the path
from a pin to its first flop or from the last flop to a pin, so both streams are registered at the FIFOs.

Clocks. The clock trees must keep skew within 80 ps in each domain and transitions within 75 ps at every corner. The
trunks run on M5 to M7, where the resistance is a third of the lower layers', and the leaves on M2 to M4. The tree
is built of BUFx12 (LVT) and sized for M5 wires. A buffer stands at the scan_clk pin, and a BUFx12f beside each clock
mux drives its tree, whose root buffers the tree builder puts near the middle of the sinks. The tree builder would give
the macros a tree of their own, clocked well ahead of the flops around them, so their clock pins are taken off before the
tree and joined afterwards. Each macro takes, of nine ways (the six nearest ungated leaves, or a BUFx12 of its own beside
the pin on the net that feeds one of the three nearest leaf drivers), the one whose slow-corner arrival comes closest to
the mean arrival of its tree's ungated flops; the nearest leaf alone clocked a bank 84 ps after the earliest flop. Each clock gate is then moved to the depth of the ungated tree at
which its own subtree ends at the mean arrival of the ungated flops. Those arrivals are estimated with the routed
trunks' own wire figures (15.5 ohm/um and 0.105 fF/um on rel5's SPEF), because M5's layer values put the weak ICGx1
gates up to 38 ps late (runs/gate_balance.rst). Last, each leaf whose registers' mean arrival lies more than 20 ps
from its branch's mean (the ungated tree of a mux, or one gate's subtree) has the buffer chain that feeds it alone hung
on another net of the same branch, the best of three tried on the same estimates: the tree builder can hang a few
distant registers on a tap by the rest of their branch, and on rel8 such a leaf of u_moment's subtree, behind two wire
repair buffers, set core_clk's skew (runs/release9.rst). Every fakeram input needs 50 ps of hold at every corner, but most
hold buffers stand on scan links between flops of different clock leaves, since the chains are stitched in
placement order before the tree exists (runs/scan_chain_order.rst).

Timing ECO. The flow repairs hold on placement estimates with one derate for both corners, and on route3 that left
11.8 ps of macro-input hold at FF and 39.3 ps of shift-mode input hold at SS to the sign-off parasitics. make eco
(flow/eco.tcl) therefore repairs the routed database again, timed with the sign-off run's SPEF of each corner: a
shift-mode round (repair_design, hold repair) and then a func-mode round (hold with scan_en free, then setup), in one
session with the timer cleared between modes. Only new and resized cells move in detailed_placement. Every net's wires
are then destroyed and the router lays them out again from the kept global-route guides, because on a partial re-route
the router stopped twice on a pin of an untouched cell whose kept wire met the pin away from its new access points. The
same session can first balance the clock gates on the sign-off parasitics (ECO_BALANCE_GATES): on route3 the
u_neighbor_gate subtree arrived 55 ps before the ungated core_clk flops, although the placement estimate had them level.
Each gate may take up to three BUFx2 stages of about 33 ps on its clock input, chosen for the narrowest spread of the
domain's register arrivals, the figure that the skew target bounds, rather than for the branches' mean arrivals.
Before the balance, the clock gates named in ECO_GATE_SIZES take a stronger ICG of the same pins (replace_cell), so that
the balance and the hold repair see the new gate delay. The tree step leaves every gate at the synthesised ICGx1 and
repair_design does not touch clock nets, and u_neighbor_gate's gate drives its subtree's root buffer over about 90 um of
trunk wire: as an ICGx1 it reached 153.5 ps at that buffer's input at SS on rel11's flow database (make check-layout),
against the 75 ps clock transition limit. make release gives it an ICGx4 (LVT).
The session reads the SPEF before the mode's SDC, because the input delays count from a reference register that
the SDC picks at the mean clock arrival when it is read. Nets that the session creates or splits get placement
estimates, since the SPEF gives a new net no wires and a split net the old whole net's, except clock nets, which keep
the SPEF's wires. Measured against sign-off's view of the routed result (make hold-gap, runs/hold_margin.rst), the
endpoints that the session held moved by at most 6.6 ps in func mode and 14.8 ps once in shift mode on rel6_eco. make
release therefore runs the ECO with a 13 ps hold margin, a full sign-off run, make hold-gap, and a second hold-only
round on that run's parasitics.

IR drop. The limit is 2% of 0.70 V, 14 mV, on each rail, shared with the chip grid above the block's M9 pins. We keep
1.5% (10.5 mV) for the block. We estimate 12.8 mW for the macros (1.2 mW for each 256x64 and 2.0 mW for the 2048x39,
which are estimates because the SRAM models are abstract) and 20 to 30 mW of logic at TT, about 60 mA.

Floorplan
---------

The floorplan follows the data flow. The die is 346.14 x 174.15 um and the core 343.98 x 171.99 um (637 rows of 6,370
sites), 1.08 um from the die edge on every side. Coordinates are from the core's south-west corner.

- The stream pins fill the south edge in the DSP's order: det_data bit 0 nearest the west corner up to bit 63,
  det_type, det_valid, det_ready, then clu_data bit 0 to 127, clu_type, clu_valid and clu_ready, on M5 at about 1.1 um
  pitch. Clocks, resets and test_mode are on the west edge below the cell table, beside the clock muxes that they
  feed. scan_en and the scan data pins are on the east edge.
- The cell table stands unrotated and mirrored (MY) in the north-west corner, flush with the west and north edges, its
  pins facing east. A 15 um channel in front of it holds its pin registers and the binner.
- The sort list and the four detection banks form a row along the north edge east of that channel. The sort list faces
  west into the cell table's channel, and the banks follow in facing pairs (MY and R0) with a 15 um channel between the
  two banks of a pair.
- The union table and the three moment macros form the east group: two columns of two at the north-east corner, pins
  facing west, with a 15 um channel in front of each column.
- The lanes and pair scheduler sit under the bank row, the union-find and moment accumulator beside the east group, the
  input FIFO at the south-west by its pins and the output FIFO under the east group by its pins.
- Channels in front of macro pins are at least 15 um, since shorter rows beside a macro get no taps and each macro input
  needs room for about five hold buffers. Macros sit flush with the core edge where they meet it.

The architecture first turned the cell table R90 along the north edge. With the kit's abstract none of its 92 pins then
has an access point in any rotation, because the M4 pins lie on a horizontal face and the via enclosure reaches into the
macro's M4 obstruction (runs/trial_global_route.rst). Unrotated, every pin of all ten macros is reached.

RTL freeze
----------

The RTL was frozen at commit e11ee41. It changed once after that, at ddebf2d, where the stream ports close as dsp_rst_n
falls (rtl/pcc_link_dsp.sv). Later RTL changes need a reason from a report, a review or a failing test.

The frozen outline joins the limits:

=============== ===================================== ============================================
Item            Outline (um)                          Note
=============== ===================================== ============================================
Die             0 0 346.14 174.15                     2:1 within 0.6%
Core            1.08 1.08 345.06 173.07               637 rows of 6,370 sites, 343.98 x 171.99 um
=============== ===================================== ============================================

At the 53% starting figure, the placed netlist (about 9,800 um2 of cells with scan and 9,707 um2 of macros) would give
a 2:1 core of about 271 x 136 um. That core is lower than the unturned cell table (166.6 um), so the frozen outline is
the smallest 2:1 core that holds it, at about 33% utilization after placement. We keep the outline as frozen. make
check-layout judges utilization against 53% and fails, and the miss stands in signoff/pending with its cause. 53% would
need a 1.24:1 outline, or a portrait 2:1 outline whose long edges run north-south and so leave no west corner for the
stream pins to count from.

Power
-----

M1 and M2 carry the rails. M5 and M6 straps (5.4 um pitch) cross the cells and the macros' M4 supply stripes, M7 straps
of 0.544 um at a 21.6 um pitch join M6 to the top mesh, and M8 and M9 straps of 1.6 um form the top mesh that the chip
grid joins. Each pair of neighbouring strap layers is joined where they cross, with the V6 and V8 cut pitches that the
kit's deck needs (flow/pdn.tcl). A first grid joined M5 straight to M8; its via stacks drew M6 and M7 landing pads as
wide as the M8 strap, and the deck found 230 M6 width and 24 V7 enclosure markers on route2. The layer-by-layer grid
passed the deck on a floorplan-only layout (run pdn1, runs/route3.rst) and on route3. M7 also carries signals and clock trunks.

Clock wiring
------------

Trunk nets route on M5 to M7 and leaf nets on M2 to M4, and make check-layout reads every routed wire of the nets
reached from the three clock ports. A trunk meets a buffer's M1 pin through a via stack, which needs no wire on M2 to
M4 beyond the landing pad of each via. M5 runs north-south across the pin, so the trunk can drop from the M5 track above
it. If that track is taken, the next is one M5 pitch (48 nm) away and the step to it on M4 is 48 nm long. A legal pin
link therefore stays within about 0.1 um of its pin. The check counts a trunk wire below M5 as pin access only within
1 um of a pin of its own net, which is wider than that and still a little under two gcells (0.57 um), so it does not
pass a link that runs out of the pin's gcell. runs/clock_layers.rst records where the remaining wires are.

Hand-off views
--------------

make views writes the views of the signed-off database into build/views/VARIANT/, and the LEF and both Liberty views
are committed under views/.

================== ==================================================================================================
View               Content
================== ==================================================================================================
GDS                the flow's final stream, fakerams as empty cells
LEF                outline, signal pins, VDD and VSS as the 16 M9 straps each, obstructions on M1 to M8
Liberty SS         SS 0.63 V 100 C, slow role (1.113 late, fakeram 1.2243), SS sign-off parasitics, for setup
Liberty FF         FF 0.77 V 0 C, fast role (clock cells 1.0815 late), FF sign-off parasitics, for hold
Netlist            logic netlist (sundog_pcc.v) and one with supplies, taps and fillers for chip LVS (sundog_pcc.pg.v)
SPEF, SDC          the sign-off extraction of SS and FF; func.sdc, shift.sdc and derate.tcl as signed off
Pin order          every pin's edge, layer, order and position from the database, checked against flow/pin_order.txt
Technology set-up  tech/make_platform.tcl, tech/asap7_tightening.tcl and the run's derate file and routing layers
================== ==================================================================================================

Each Liberty view is written in an openroad session of its own with one corner loaded, since with several corners the
fast view takes the slow clock-to-output. write_timing_model leaves out the SDC's derates, so the script scales an SDF
of the derated delays, reads it back and then writes the model. An SDF IOPATH holds one delay per output edge, so the
XOR and XNOR pin pairs, whose delay differs by input edge, get one IOPATH per input edge with the timer's own delays.
The view's SDC has no driving cell and no output load,
because the model would count them into every arc and the chip's own drivers and loads come on top. Each input gets
instead the transition that its BUFx2 driver gave in the signed-off timing. The fast view's clock-to-output tables take
the early clock arrival.

make check-views times each view in a one-instance wrapper with the sign-off drivers and loads, and with func.sdc's
reset constraints (the reset bound, and no hold check from the resets, as in the block), and compares setup and hold
slack at every stream port and the output arrivals with the block's own timing at that corner; at SS also each stream
output's setup slack from dsp_clk, which at det_ready, clu_valid and clu_type is the slack of the reset bound from
dsp_rst_n. The tolerance is 5 ps, made up as follows at SS, the worst corner:

- Baking the derates into the SDF: at most 0.5 ps either way, bounded by the writer's own check.
- The 5 fF output load at the library's underated slope: about 1.6 ps early on the BUFx2 output buffers.
- The load placed at its driver, ahead of the port wire's resistance: up to about 1.5 ps.
- The wrapper's input driver sees the port wire as one capacitance: 1.3 ps on rel2_eco2 and 4.0 ps on rel3, measured
  rather than derived.

Outputs thus stay within 3.6 ps and inputs within 4.5 ps. The LEF check compares the abstract's outline, pins, layers
and supply pins with the database and the pin order with flow/pin_order.txt.

Verification
------------

The testbench (tb/sundog_pcc_tb.sv) is written from doc/interface.rst and this plan, not from the RTL. It plays each run's
script from tests/cases/, compares every output word with the model's, checks the port protocol with assertions and
prints the measured frame cycles and the cycle report of each phase.

Bench scenes
~~~~~~~~~~~~

The reference model (model/pcc_model.py) is written from doc/interface.rst and predicts every output word from the
input stream. model/make_cases.py builds the script of each bench run from fixed seeds, runs the model over it and
writes tests/cases/<run>.hex. ``python3 model/make_cases.py --check`` fails when a committed case differs from what the
generator makes, and ``python3 model/test_model.py`` runs the unit tests of the model's rules.

Two scenes set the frame time, and the bench measures both:

- The clustered scene places 66 targets of 9 to 15 detections on alternate range-azimuth columns and fills the rest of
  the 1,024 detections with clutter, mostly in columns without a target. It runs with the reset configuration.
- The one-per-cell scene is the worst legal frame. Every even range row holds four detections in each of its 16
  columns, one in each Doppler cell, so 1,024 cells are occupied. Doppler cells are 16 wide (CELL_SHIFT 0x455) and the
  four detections of a column are chained within eps, so with MIN_POINTS 2 each column is one cluster.
- The dense scene packs 85 groups of 12 detections, each group inside one cell and all within eps of each other, and
  4 lone detections. With MIN_POINTS 12 each group member is a core point with exactly 12 neighbors.

The figures below come from ``python3 model/make_cases.py --stats``. Candidates are counted as the interface defines
them, every detection being its own candidate.

============== ========== ========== ========== ======== ===== ========
Scene          Run        Detections Candidates Clusters Core  Occupied
                                     each                      cells
============== ========== ========== ========== ======== ===== ========
clustered      workload   1,024      12.25      66       802   293
one per cell   worst      1,024      11.50      256      1,024 1,024
dense          worst      1,024      11.96      85       1,020 89
full frame     sizes      1,024      11.46      66       762   295
overflow       sizes      1,025      18.03      902      1,024 802
one cell       sizes      256        256.00     12       157   1
256 clusters   clusters   521        9.90       256      512   291
257 clusters   clusters   523        9.50       257      514   281
============== ========== ========== ========== ======== ===== ========

The overflow frame takes 1,024 of its 1,025 detections, and its figures are for those.

========== ==================================================================================================
Run        Contents
========== ==================================================================================================
workload   clustered scene, measured, then a cycle report
worst      one-per-cell and dense scenes, each measured and followed by a cycle report
edges      grid corners, faces and clamped coordinates, a nonzero origin, pairs at eps, eps + 1 and beyond in each
           dimension at eps 0, 16 and 4095 with weights 1 and 8, the cell-size rule at its limit and broken,
           MIN_POINTS 0, 2, 3 and 255, two detections alone in cell (0, 5, 1)
sizes      frames of 0, 1, 1,024 and 1,025 detections, 256 detections in one cell
clusters   exactly 256 and 257 clusters
unionfind  cores 5 and 9 in one cell, cores 5, 9, 12 and 20, interleaved queries of one cell, a border and links on
           the union-table row of detections 68 to 71, links of 64 to 67, chains of 40 in falling, rising and
           alternating index order, a border between two clusters that numbers its cluster
reset_core core reset in the input phase (2 cycles, rest of the frame discarded), between frames, and in the output
           phase under 90% output back-pressure (200 cycles)
reset_dsp  dsp reset in the input phase (2 and 200 cycles), 65 frames aborted in the count phase and a frame on the
           cells of the first, dsp resets in the output phase (2 and 200 cycles)
traffic    back-pressure of 30% and 50% on both streams, writes inside frames and to unknown addresses, held status
           requests (20 in one frame), a configuration change between two frames of the same detections
meminit    66 frames of up to 4 detections, run with random macro contents at start
========== ==================================================================================================

Mutants
~~~~~~~

The mutants group of signoff draws 30 mutants over all modules and 20 in control logic. The bench catches 29 of 30
and 16 of 20, both in the full run signoff-rel2_eco2 and in the function groups alone (``signoff run
signoff/sundog_pcc.toml --only lock,design,bench,coverage,mutants -j 2``) at commit b0e176f. The five survivors
below change no output word that doc/interface.rst defines, so a run checked against the model cannot catch them.
None of them acts in shift mode. Numbers are those of signoff's draw (mutants/mutants.csv).

=== ======================== ================================ =========================================================
No. Place                    Change                           Why no run catches it
=== ======================== ================================ =========================================================
21  pcc_clock_mux.sv:16,     core_clk inverted at pin A1 of   Unobservable at the ports. Every core flop takes the
    u_core_clock_mux         the AO22 cell                    inverted clock, so the core domain only moves by half a
                                                              core_clk period against dsp_clk. The two clocks are
                                                              asynchronous and the core reaches the ports only through
                                                              synchronizers and the Gray-coded FIFOs. In shift mode the
                                                              cell passes scan_clk and pin A1 is masked.
92  sundog_pcc.sv:926,       chip enable of detection bank 3  Unobservable at the ports. The branch holds the write
    u_det_bank3              stuck at 1 in the label branch   enable at 0, so the bank is also read in cycles without
                             of the port selection            a request and its contents do not change. The moment
                                                              accumulator uses bank data two cycles after its own read
                                                              of that bank, at the same address, and no other unit
                                                              reads the banks then.
94  pcc_link_dsp.sv:107,     bit 2 of settle_count + 1        Timing only. The count runs 0, 5, 2, 7, so CLOSING may
    u_link_dsp.settle_count  inverted                         trust core_flush after three counts instead of seven. The
                                                              reset synchronizer keeps the count at 0 for the first two
                                                              dsp_clk edges of CLOSING after a stream reset, so the
                                                              core_flush sample is still taken at least 5.0 ns after
                                                              link_request rises, later than the three core_clk cycles
                                                              (3.75 ns) in which the core answers, and a core_flush
                                                              left from a cut OPENING cannot be taken for the answer.
                                                              What changes is the cycle in which det_ready and
                                                              clu_valid return after a reset, by four dsp_clk cycles
                                                              either way. The interface bounds that cycle only from
                                                              above, and the bench at b0e176f does not time the
                                                              reopening.
97  pcc_union_find.sv:589,   at chunk_start lane 1 takes      Equivalent. The chunk-start value of a lane is never
    u_union.current          current_value instead of its     read. Preload tokens go before every other item and write
                             query index (the constant that   the parent of each lane's query, lane 0 first. Lane 1's
                             keeps the second write port off  preload writes four cycles after it is taken, and the
                             is inverted)                     first union item of the chunk is taken only after the
                                                              preloads of lanes 2 to 5, so it first reads current
                                                              three cycles after that write at the earliest.
102 pcc_config.sv:191,       config_write stuck at 1 in the   Equivalent under the interface. Any word in the head
    u_config.                enable of the Doppler origin     register with 0x04 in bits 63:56 (a detection with that
    cfg_origin_doppler                                        power byte, a dropped ORIGIN write, an ignored status or
                                                              end-of-frame field) loads its bits 47:32 into the Doppler
                                                              origin. The Doppler cell decides no candidate, neighbor
                                                              or cluster, the status reply does not carry the origin
                                                              and the cell-size rule does not use it, so the model gives
                                                              the same words for any Doppler origin. Only the phase
                                                              figures of the cycle report may move.
=== ======================== ================================ =========================================================
