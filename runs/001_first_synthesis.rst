First synthesis and size
========================

The first synthesis of the full RTL with 33 SAD columns (ABC_AREA, REMOVE_ABC_BUFFERS, scan twins mapped in
synthesis) gave 48,595 logic cells, buffers and ties aside. The synthesis of run 002, a little later, gave
48,253 logic cells and 8,481 flops. The size estimate in the specification is about 23,000 logic cells and
31,000 placed cells, so the design came out about twice as large as planned.

The design was placed at the planned outline (core 2,640 x 1,890 um) to measure it. The floorplan check
reported::

    FAIL utilization  63.4% of the core less the keep-out (target 53%), 62.3% of the whole core as sign-off counts; cells 1074393 um2, macros 2034394 um2
    FAIL spare_share  1240 spare cells in 122 groups, 1.81% of 68669 instances (2 to 3%)
    PASS spare_distance  farthest logic cell 137.7 um from a group (150 um), 0 beyond

Diagnosis
---------

The standard cells take 1.07 mm2 against the 0.6 mm2 that the outline was drawn for. At that outline the block
misses the utilization target by about 10 points. The spare grid follows the area rather than the instance
count, so the spare share falls below 2% for the same reason.

Fix
---

Either the cell count comes down in the RTL or the outline grows at RTL freeze. The outline is now derived
from the measured cell area after placement repair (runs 004 and 005), and the spare pitch from the instance count.

+---------------------------+----------------------+
| Figure                    | Run 001              |
+===========================+======================+
| Logic cells (synthesis)   | 48,595               |
+---------------------------+----------------------+
| Standard-cell area        | 1.074 mm2            |
+---------------------------+----------------------+
| Utilization (planned way) | 63.4%                |
+---------------------------+----------------------+
| Spare share               | 1.81%                |
+---------------------------+----------------------+

Not checked in this run: routing, clock tree and every sign-off check but the early one.
