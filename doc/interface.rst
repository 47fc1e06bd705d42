Sundog-PCC interface
====================

Sundog-PCC takes one radar frame of detections on the input stream, clusters it with DBSCAN and returns one record for
each cluster, then a frame summary, on the output stream. Both streams run on dsp_clk. Everything here is what the radar
DSP sees at the ports, and it is enough to build a bit-exact model of the output stream from the input stream.

Ports
-----

========== ===== ====== ========= ==================================================================
Port       Dir   Bits   Clock     Use
========== ===== ====== ========= ==================================================================
det_data   in    64     dsp_clk   detection or configuration word
det_type   in    2      dsp_clk   kind of det_data (table below)
det_valid  in    1      dsp_clk   word offered
det_ready  out   1      dsp_clk   word accepted when det_valid and det_ready are both high
clu_data   out   128    dsp_clk   cluster record, frame summary or status reply
clu_type   out   2      dsp_clk   kind of clu_data (table below)
clu_valid  out   1      dsp_clk   word offered
clu_ready  in    1      dsp_clk   word accepted when clu_valid and clu_ready are both high
core_clk   in    1                clustering clock, 800 MHz
dsp_clk    in    1                stream clock, 600 MHz, asynchronous to core_clk
scan_clk   in    1                scan shift clock, 100 MHz
core_rst_n in    1      async     core domain reset, active low
dsp_rst_n  in    1      async     stream domain reset, active low
test_mode  in    1      static    1 in scan modes, 0 in functional operation
scan_en    in    1      scan_clk  scan shift enable
scan_in    in    8      scan_clk  scan chain inputs
scan_out   out   8      scan_clk  scan chain outputs
========== ===== ====== ========= ==================================================================

Both streams follow the usual valid/ready rules. Once clu_valid is high, clu_data and clu_type hold until the word is
accepted. While clu_valid is low, clu_type is 0 and clu_data is undefined. det_ready may fall and rise in any cycle, and the DSP may hold or drop det_valid at will. Neither port takes or
gives a word while the logic behind it is in reset. In functional operation test_mode and scan_en are 0.

Input words
-----------

======== ===================== =================================================================
det_type Word                  det_data
======== ===================== =================================================================
0        detection             range 15:0, azimuth 31:16, Doppler 47:32, power 63:48
1        end of frame          ignored
2        configuration write   register address 63:56, value 47:0
3        status request        reply kind 7:0 (1 for the cycle report, any other value for the
                               status reply)
======== ===================== =================================================================

All coordinates are unsigned 16-bit numbers. Power is carried but not used.

A frame starts with the first detection or end-of-frame word taken while no frame is open, and ends with its end-of-frame
word. An end-of-frame word with no detection before it makes an empty frame, which gives a summary and no records.

Configuration registers
-----------------------

A configuration write taken between frames updates the register at once, and the next frame uses it. A configuration
write inside a frame is dropped and counted as dropped, whatever its address. A write between frames to an address not
in the table is ignored and counted as unknown.

======= ============ ======== ======== ===================================================
Address Register     Bits     Reset    Meaning
======= ============ ======== ======== ===================================================
0x00    CELL_SHIFT   3:0      5        range cell size is 2^value
                     7:4      5        azimuth cell size is 2^value
                     11:8     5        Doppler cell size is 2^value
0x01    WEIGHT       1:0      0        range weight is 2^value
                     3:2      0        azimuth weight is 2^value
                     5:4      0        Doppler weight is 2^value
0x02    EPS          11:0     16       neighborhood radius eps
0x03    MIN_POINTS   7:0      4        minimum points of a core point, itself included
0x04    ORIGIN       15:0     0        range of the grid's first cell
                     31:16    0        azimuth of the grid's first cell
                     47:32    0        Doppler of the grid's first cell
======= ============ ======== ======== ===================================================

Value bits that the table does not name, bits 55:48 of a configuration write and bits 63:8 of a status request are
ignored.

Cell-size rule. For each dimension, the square of the cell size times the weight must be at least eps squared, that is
``2^(2*shift + weight) >= eps*eps``. Otherwise the neighborhood of a detection can reach past the adjacent cells, and
the block can miss neighbors. A configuration that breaks the rule is still used; the cell-size error bit is set in the
status reply and in the summary of each frame clustered with it.

Clustering rules
----------------

The detections of a frame are numbered 0, 1, 2 and so on in arrival order. Only the first 1,024 are taken. Later ones are
dropped and counted, and the summary flags the overflow.

Grid. Each detection falls in one cell of a 32 x 16 x 4 grid of range, azimuth and Doppler. In each dimension, with
coordinate ``x``, origin ``o``, shift ``s`` and ``n`` cells, the cell coordinate is 0 when ``x < o``, and otherwise
``min((x - o) >> s, n - 1)``. A coordinate outside the grid is therefore clamped into the edge cell.

Candidates. Detection j is a candidate of detection i when their range cells differ by at most 1 and their azimuth cells
differ by at most 1, in any Doppler cell. Every detection is its own candidate. With a configuration that keeps the
cell-size rule, every neighbor within eps is a candidate.

Distance. With the absolute differences ``dr``, ``da`` and ``dd`` of the three coordinates and weight shifts ``wr``,
``wa`` and ``wd``, detection j is within eps of detection i when all three differences are at most eps and
``(dr*dr << wr) + (da*da << wa) + (dd*dd << wd) <= eps*eps``. The test is exact integer arithmetic.

Neighbors and core points. The neighbors of i are its candidates within eps, i itself included. Detection i is a core
point when its number of neighbors is at least MIN_POINTS. With MIN_POINTS 0 or 1 every detection is a core point.

Clusters. Two core points that are neighbors belong to the same cluster, and clusters are the connected groups of core
points under that relation. A detection that is not a core point but has a core neighbor is a border point, and joins the
cluster of its lowest-numbered core neighbor. Any other detection is noise.

Cluster numbers. Clusters are numbered 0, 1, 2 and so on in the order of each cluster's lowest-numbered member, border
points included. Only clusters 0 to 255 are reported. Clusters numbered 256 and above are counted in the summary, and
their points are reported as unclustered.

Output words
------------

======== ================ ==============================================
clu_type Word             When
======== ================ ==============================================
0        cluster record   one for each reported cluster, in number order
1        frame summary    after the frame's records
2        status reply     one for each status request (status or cycle report)
3        never sent
======== ================ ==============================================

Cluster record. Sums, minimum and maximum run over the cluster's points, cores and borders.

========= ======================================================================
Bits      Field
========= ======================================================================
15:0      range centroid, ``(2*sum + n) div (2*n)`` for n points (half rounds up)
31:16     azimuth centroid, same rounding
47:32     Doppler centroid, same rounding
63:48     range extent, maximum minus minimum
79:64     azimuth extent
95:80     Doppler extent
106:96    point count n
111:107   0
119:112   cluster number
127:120   frame number
========= ======================================================================

Frame summary.

========= ======================================================================
Bits      Field
========= ======================================================================
10:0      detections taken (at most 1,024)
15:11     0
31:16     detections dropped past the 1,024th, saturating at 65,535
42:32     clusters found, reported or not
47:43     0
56:48     clusters reported (at most 256)
63:57     0
74:64     unclustered points: noise and the points of unreported clusters
79:75     0
90:80     core points
95:91     0
96        detection overflow (some detection was dropped)
97        cluster overflow (more than 256 clusters)
98        cell-size error of the frame's configuration
119:99    0
127:120   frame number
========= ======================================================================

Core points count every core point of the frame, in reported clusters or not. The frame number counts frame summaries
written since the core reset, from 0, modulo 256. The records of a frame carry the
same number as its summary.

Status reply. The figures are those when the reply is formed. A held reply is formed after its frame's summary, so it
counts that frame as completed.

========= ======================================================================
Bits      Field
========= ======================================================================
15:0      configuration writes dropped inside frames, and status requests
          dropped, saturating at 65,535
31:16     configuration writes to unknown addresses, saturating at 65,535
47:32     frames completed (summaries written into the output FIFO), modulo 65,536
63:48     frames aborted by a stream reset, modulo 65,536
67:64     CELL_SHIFT range
71:68     CELL_SHIFT azimuth
75:72     CELL_SHIFT Doppler
77:76     WEIGHT range
79:78     WEIGHT azimuth
81:80     WEIGHT Doppler
93:82     EPS
101:94    MIN_POINTS
102       cell-size error of the current configuration
119:103   0
127:120   reply kind, 0x00
========= ======================================================================

Cycle report. A status request with reply kind 1 returns the core_clk cycles that each phase of the last completed frame
took, each saturating at 65,535, and zeros before the first frame after a core reset. The phases are described in the
plan. Each figure runs from the first to the last cycle of its phase. Count starts when the core reads the frame's first
word and ends with its end-of-frame word, so pauses of the DSP inside a frame count. Emit ends when the summary enters
the output FIFO, so output stalls count, and held replies follow it. A held cycle report shows its own frame. The
figures depend on timing, so a model of the output stream predicts only bits 127:112 of this word.

========= ======================================================================
Bits      Field
========= ======================================================================
15:0      count phase
31:16     prefix phase
47:32     scatter phase
63:48     mark phase
79:64     merge phase
95:80     label phase
111:96    emit phase
119:112   0
127:120   reply kind, 0x01
========= ======================================================================

Ordering
--------

The output stream keeps the order of the input stream. Each frame's records and summary leave after every word that
answers an earlier input word.

- A status request between frames is answered after the summary of every earlier frame.
- A status request inside a frame is held and answered right after that frame's summary, in arrival order. Up to 15 are
  held in one frame; a 16th and later are dropped and counted with the dropped configuration writes.
- A configuration write inside a frame is dropped and counted, and changes nothing.
- A configuration write between frames takes effect for the next frame. A status request after it reads the new value.

The block processes one frame at a time. While it clusters a frame it does not read the input stream, so det_ready falls
once 9 words wait (the 8-word input FIFO and one input register). The output FIFO holds 8 words. Back-pressure on
either stream, in any phase, changes no output word.

Resets
------

Each domain has its own reset. det_ready and clu_valid are 0 while dsp_rst_n is low, from the moment it falls. A core
reset reaches the stream side through a two-stage synchronizer, so on a core reset alone the ports close at a dsp_clk
edge and never change between edges. A word can still move at the first two dsp_clk edges after core_rst_n falls, or at
the first three if the synchronizer's first stage goes metastable. Input words taken then go into the input FIFO, whose
write side is not in reset, and are flushed with the aborted frame. The ports stay closed while either reset is
asserted, and the link handshake reopens them within 20 dsp_clk cycles and 8 core_clk cycles after both resets have
been released.

============================== ===================================================================
Event                          Effect
============================== ===================================================================
core_rst_n alone               the frame in progress is aborted with no records and no summary;
                               words not yet sent, held status requests and both FIFOs are
                               discarded; configuration registers return to their reset values and
                               every counter and the frame number return to 0
dsp_rst_n alone                the frame in progress is aborted with no records and no summary, and
                               counted as aborted; words not yet sent, held status requests and both
                               FIFOs are discarded; configuration and counters are kept
both                           as core_rst_n alone
============================== ===================================================================

A frame is in progress in the core from the cycle in which the core reads the word that opened it until its summary has
been written into the output FIFO. After a reset of either domain the core spends 2,048 core_clk cycles clearing the
cell table before it reads the input stream, so det_ready returns before the first word is processed, and up to
9 words (the 8-word input FIFO and one input register) are taken during the clear.

Frame open at the DSP side. The port logic keeps its own frame-open bit, set by a detection word taken and cleared by an
end-of-frame word taken, and reset only by dsp_rst_n. When the port closes on a core reset alone while that bit is set,
counting the words taken in the cycles before it closes, the rest of that frame is discarded. Every input word taken
after the reset, up to and including the next end-of-frame word, is dropped without being counted. A core reset between
frames discards nothing. After dsp_rst_n the DSP starts afresh, so nothing is discarded.

A reset asserts at once in its own domain. It reaches the other domain's logic only through a synchronizer, so that
domain sees it at a clock edge of its own.

Throughput
----------

At every DISTANCE_UNITS setting from 6 to 10, a frame of 1,024 detections with about 12 candidates a detection clusters
in at most 40,000 core_clk cycles, with no back-pressure on the output stream and the input words offered in every
dsp_clk cycle. The time is counted from the first detection taken, or from the previous frame's summary taken if that
is later, to the frame summary taken.
