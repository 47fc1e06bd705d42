Scan chain order and shift-mode hold buffers
============================================

The chains are stitched after global placement (flow/scan_stitch.tcl, sourced by flow/global_place_post.tcl). Each
domain's SDFH flops are taken in bands of ten rows, west to east in even bands and east to west in odd ones, and the
list is cut into seven chains on core_clk and one on dsp_clk. The order follows placement only, since the clock tree
is built later. This note asks how many hold buffers sit on the scan links, whether they sit on links whose two flops
share a leaf clock net, and how many a chain order that visits each leaf's flops together would save.

What was run
------------

scripts/scan_link_leaves.tcl walks the netlist of one database with no timing. From the SI pin of every SDFH flop it
goes back through buffers to the launching flop's QN or to a scan_in port, and records whether the two flops' CLK pins
share a net, the buffers on the way and the Manhattan distance between the flops' centres. Hold buffers are the
instances named ``hold<N>``, the names that repair_timing -hold gives them in the flow and in the timing ECO. The
other buffers on links are 108 ``wire<N>`` and 9 ``load_slew<N>`` cells (rel6_clk), which are not counted as hold
buffers. We ran it with HEAD at cdba3a9 and the script not yet committed, once per database::

    SCAN_DB=<database> SCAN_OUT=<summary> openroad -no_init -threads 2 -exit scripts/scan_link_leaves.tcl

on the final database of rel6_clk (release_clk/6_final.odb), on those of rel6_eco and rel6_eco2, and on the flow's
own databases of rel6 (release/4_1_cts.odb, 4_cts.odb, 5_1_grt.odb and 6_final.odb). The summaries and a file of one
line a link are in /var/cache/sundog/scratch/chainorder/, which is not committed.

Results
-------

Every database holds 11,013 scan flops in 8 chains and 11,005 links between flops. The links from the scan_in ports
are not counted. The tree's leaves are the same in all of them. 5,440 links (49.4%) join flops on the same leaf net
and 5,565 cross leaves. Both classes are short, with means of 1.47 um and 3.06 um.

================================== ============ ============ ============ ============ ===================
Database                           Hold buffers On links     Same leaf    Cross leaf   Per cross-leaf link
================================== ============ ============ ============ ============ ===================
release 4_1_cts.odb (tree repair)  7,995        5,602        0            5,602        1.007
release 4_cts.odb (shift_hold)     8,367        5,617        0            5,617        1.009
release 5_1_grt.odb                8,625        5,811        0            5,811        1.044
release 6_final.odb (rel6)         8,625        5,811        0            5,811        1.044
release_eco 6_final.odb (rel6_eco) 11,136       7,851        1            7,850        1.411
release_eco2 6_final.odb           11,245       7,929        1            7,928        1.425
release_clk 6_final.odb (rel6_clk) 11,245       7,929        1            7,928        1.425
================================== ============ ============ ============ ============ ===================

On rel6_clk, 70% of the design's hold buffers stand on scan links, and all but one of them on links that cross
leaves. Same-leaf links carry none. Distance does not explain the split. Among links under 5 um, 5,408 same-leaf
links carry no hold buffer and 5,219 cross-leaf links carry 1.44 each. We did not time the links, so the clock skew
between leaves, the likely cause, was not measured.

Most of these buffers come from the flow. On rel6's flow output 5,811 stand on links, 5,602 of them from the tree
stage's repair (flow/cts_post.tcl, func SDC with scan_en free), 15 from shift_hold and 194 from the repair after
global routing. The timing ECO added 2,040 more in its first round (rel6_eco) and 78 in the second (rel6_eco2). No
link lost a buffer between rel6 and rel6_clk. The first ECO round's log reports 912 hold buffers inserted
(RSZ-0032), while rel6_eco holds 2,511 more hold instances than rel6. Its log also counts 2,522 new, resized or
moved cells, which matches the database with the 9 gate balance and 2 slew buffers, so the database counts are
used here. We did not look into why the message is lower.

Chain 7 (dsp_clk) and chain 0 are the worst. Chain 7 crosses a leaf on 535 of its 570 links and carries 1,249 hold
buffers, and chain 0 crosses on 1,200 of 1,490 and carries 2,178 (rel6_clk).

Estimate
--------

A chain that visited each leaf's flops in one run would cross leaves once less than its number of distinct leaves.
Summed over the chains this bound is 1,320 cross-leaf links on rel6_clk, against 5,565 today. The chains now enter
a leaf 4.2 times on average (5,573 leaf runs over 1,328 pairs of chain and leaf), because the bands cut each leaf's
cluster of flops. 217 of the 1,110 leaf nets feed more than one chain, so if whole leaves could move between
chains the bound would fall to 1,102. Chains of equal length may still have to split some leaves, and the bound
says nothing about the wire between clusters or the skew between consecutive leaves.

We assume that the cross-leaf links left after such an order keep today's rate and that the links which become
same-leaf take the same-leaf rate of zero. On rel6_clk that saves about (5,565 - 1,320) x 1.425, or 6,047 of the
7,929 hold buffers on links (6,357 with whole leaves moved between chains). That is about 440 um2 of buffer area
at the 0.073 um2 mean of the hold buffers on links. On rel6's flow output alone the same estimate gives 4,433. It
is an estimate. A new order moves the repair's inputs, and 260 of the buffers on cross-leaf links also drive pins
off the link, which functional paths may still need.

The leaves do not exist when the chains are stitched. A leaf-by-leaf order would need the chains stitched again
after the tree is built and before the tree stage's hold repair.

What was not measured
---------------------

No chain was reordered and no flow or ECO was run. The skew between leaves, the hold slack of the links and the
hold buffers that a new order would really need were not measured. The estimate rests on the rates above. The wire
length of a leaf-by-leaf order, and the area and power it would save at sign-off, were not measured either.
