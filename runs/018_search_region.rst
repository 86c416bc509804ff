Run 018: corner parasitics, the search region and the clock tree, judged at global route
========================================================================================

Two trial runs at 8 threads took run 017's synthesis through global route. Trial A changed only the
parasitics that every stage estimates with (flow/parasitics.tcl: the platform's layer values, wire capacitance
scaled by 1.12 at the slow corner and 0.88 at the fast one as sign-off scales its extraction, and the LEF's 20
ohm cuts). Trial B added the search region (flow/search_region.tcl), the clock tree settings of commit 7cdc04d
(buffers every 200 um instead of 100, obstruction-aware, level-balanced), the memory clock balance step of
flow/cts.tcl, and 20% slew and capacitance margins in every repair. Trial B's settings are those of run 019,
which repeats it through global route.

Cause
-----

Run 017's placement shows where the SAD columns went. The search engine takes about 0.74 mm2 of cells
(window fetch 0.36, block fetch 0.16, columns 0.15, argmin 0.05), twice the plan's figure, and the window
fetch fills the SAD band. The columns' pass-result registers spread over x 913 to 2,217 um and y 817 to
1,465 um (core coordinates), from the main corridor into the ref2 and ref3 row and the back band, and the
argmin sat in the main corridor at y 1,000 to 1,100 um. The tree's first levels then reach up to about
1,900 um of Manhattan distance in one cycle, partly around macros on Metal5.

Trial B's region holds the columns, the argmin and the vector stage (12,573 cells, 44% of 572 x 743 um) in
the main corridor's north part during global placement. The pass-result registers then lie within x 1,725 to
2,370 um and y 1,106 to 1,903 um, and the argmin at the region's south end. The first attempt failed in
detailed placement (DPL-0008, 11 cells outside the region after the improvement passes), so
flow/detail_place.tcl now releases the region first. Global placement took 834 s against 699 s without it.

Figures
-------

+---------------------------------------+------------------+------------------+------------------+
| Slow corner, setup WNS (ns)           | Run 017          | Trial A          | Trial B          |
+=======================================+==================+==================+==================+
| Placement, after repair               | +0.20            | +0.14            | +0.11            |
+---------------------------------------+------------------+------------------+------------------+
| After the tree and its repair         | -0.165           | -0.081           | +0.044           |
+---------------------------------------+------------------+------------------+------------------+
| Global route, after its repair        | -0.79            | +0.05            | -0.04            |
+---------------------------------------+------------------+------------------+------------------+
| Global route, timed again             | -0.788           | -0.310           | -0.088           |
| (make stage-timing)                   |                  |                  |                  |
+---------------------------------------+------------------+------------------+------------------+
| Hold buffers added at global route    | 201              | 481              | 687              |
+---------------------------------------+------------------+------------------+------------------+

Timing again re-runs the global router, which lands some nets differently, so it reads a little worse than
the stage's own report. With the corner parasitics the global-route repair sees the misses that sign-off
sees and mends most of them. The worst path at every stage of trial B is still a column's pass result into
the argmin's stage_sad[0][36] (-0.088 ns at global route). Global route has no overflow (20.3% of the
resources, Metal2 38.0%, Metal3 35.2%).

The clock tree of trial B has 14 buffers on its shortest path against 20, and at the tree stage its
functional registers arrive between 3.23 and 3.72 ns (1% to 99%: 3.33 to 3.70 ns, mean 3.45 ns, estimated
parasitics). Spare flops at the die's edges reach 4.04 ns. Every memory clock pin is within 0.152 ns of the
registers around it, where trial A's stock tree had four write ports late by 0.27 to 0.39 ns.

ivtc_placed.png shows run 019, which repeats trial B, after detailed placement.
