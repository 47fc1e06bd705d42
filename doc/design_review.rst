Design review
=============

The plan was read against the requirements, and concrete cases were worked through it. Each row gives the failing case,
its severity, the fix now in the specification, and the bench run or flow run that covers it. Bench runs are named by
their +test plusarg (tb/sundog_pcc_tb.sv, cases in tests/cases/). Rows R1 to R10 come from a first pass of this kind
over the architecture, rows S1 to S5 from a second pass over the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A root kept from the start of a query is stale at link time. Cores 5 and 9 in one cell within eps with minimum
       points 2 can end pointing at each other, and cores 5, 9, 12 with core 20 next to 9 only can come out as two
       clusters.
     - critical
     - A link re-reads both roots and writes only if both are still roots, always the higher root under the lower one;
       otherwise the finds resume.
     - unionfind (both cases, interleaved queries of one cell)
   * - R2
     - The cell table's frame tags alias: at power-up random rows carry the first frame's tag, after a core reset the
       tag counter restarts, and a row untouched for 64 frames matches again.
     - critical
     - The core clears all 2,048 rows after every core reset; prefix writes the current tag into every row.
     - meminit (random macro contents with matching tags, more than 64 frames); reset_core; gatesim from random starts
   * - R3
     - A one-domain reset tears FIFO pointers and lets the DSP complete transfers that are then lost or replayed.
     - critical
     - The port closes as dsp_rst_n falls, and at a dsp_clk edge on a core reset alone; FIFO halves flush through a
       handshake between the domains.
     - reset_core, reset_dsp (short and long pulses, both streams, a word in the first cycle after release)
   * - R4
     - Clock-gated units miss reset and abort and keep stale slots or pending writes.
     - critical
     - Every gate is open during reset and abort; every unit clears its valid bits on abort.
     - reset_core, reset_dsp (abort in each phase, then a clean frame); gatesim; four-state simulation
   * - R5
     - Frame time grows with occupied cells (18 table reads per cell) and misses 40,000 cycles.
     - critical
     - Candidates are looked up per column, two reads per existing range row, one read for an empty column.
     - workload and worst (FIGURE frame_cycles, cycle report of each phase)
   * - R6
     - Clamping a difference at the largest eps passes a candidate 1.5 eps away.
     - major
     - A difference above eps forces "not a neighbor"; weights are left shifts only.
     - edges (pairs at eps, eps + 1 and far beyond, largest eps, each weight)
   * - R7
     - Neighbor rows clamped at the grid edge are fetched twice and double the neighbor count.
     - major
     - Rows and columns outside the grid are dropped, never clamped.
     - edges (two detections alone in cell (0, 5, 1), minimum points 3, faces, edges and corners)
   * - R8
     - The floorplan leaves no room for the FIFOs by their pins.
     - major
     - Banks in a row under the cell table's channel, the east group from y about 37 up, FIFOs in the south strip.
     - trial floorplan and placement with the floorplan check and the congestion map (runs/)
   * - R9
     - The rotated cell table's M4 supply stripes run parallel to M5 and its pins are reached across the M4 direction.
     - minor
     - An M6 macro grid with M4 to M6 connections over the cell table; pin access proved at the trial route. The trial
       route disproved it: no pin of the rotated cell table has an access point (0 of 92, every rotation), because its
       M4 pins then lie on a horizontal face. The cell table now stands unrotated (MY) at the west edge, pins east, on
       the taller fixed outline, and its M4 stripes run under the M5 straps like the other macros'.
     - trial global route (runs/trial_global_route.rst); pin access of every macro pin in the routed pass
       (runs/full_pass.rst); signoff macros and grid checks in the full sign-off run
   * - R10
     - With a register at the macro pins the find loop grows, and a third write in flight is missing from the row read.
     - minor
     - The bypass covers every write between a row's read and its use.
     - unionfind (back-to-back writes to one row, a border assignment and a link in the same row)
   * - S1
     - Dense groups (85 groups of 12 mutually neighboring cores) send about 5,600 core pairs to the union-find, several
       times the merge budget of the plan's worst scene.
     - critical
     - Each pair goes to the union-find once (candidate below query); each lane's current root is kept in a register so
       a pair already in the set ends after one read.
     - worst (dense scene with its own measured frame)
   * - S2
     - A link that holds its first row while another operation writes a second entry of the same row restores the old
       entry when it writes.
     - critical
     - Every row write merges the pending writes to that row; see the union-find section of the plan.
     - unionfind (border assignment to 69 and link of 70 in row 17)
   * - S3
     - A reset of one domain reaches the other, running domain asynchronously: det_ready and clu_valid fall inside the
       DSP's setup window, and dsp_rst_n reaches core-side FIFO pointers.
     - critical
     - The other domain's reset enters only through synchronizers; on a core reset the port closes at a dsp_clk edge,
       and the FIFO halves flush through the handshake.
     - reset_core, reset_dsp (the bench checks that the ports are closed from the fall of dsp_rst_n and from the third
       dsp_clk edge after core_rst_n falls); crossings check of signoff
   * - S4
     - After a core-only reset in mid-frame the rest of that frame is clustered as a complete frame.
     - major
     - A frame-open bit on the dsp side, reset only by dsp_rst_n; after a core-only reset inside an open frame the rest of
       the frame is dropped through its end-of-frame word.
     - reset_core (reset during input, rest of the frame sent, then a normal frame)
   * - S5
     - Aborted frames advance the tag without a prefix, so after 64 aborts the tag aliases and old counts come back.
     - critical
     - The sequencer clears the cell table after every abort, not only after a core reset.
     - reset_dsp (65 aborted frames, then a frame on the same cells)
