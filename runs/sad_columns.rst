SAD column count from trial synthesis
=====================================

The three legal column counts were synthesized from the same RTL with one
script (build/columns/synth.tcl: Yosys ``synth``, ``dfflibmap`` and ``abc``
on the slow Liberty, no scan, no buffering), so the figures compare like
with like. The flow's own synthesis of the 33-column RTL, with scan flops and
the area script, gave 48,253 logic cells, buffers and ties aside, about 1.2
times this script's figure.

+---------+----------------------+-----------------+----------------------+
| Columns | Cells (trial script) | Cycles a block  | Meets 352 cycles     |
+=========+======================+=================+======================+
| 17      | 31,691               | about 646       | no                   |
+---------+----------------------+-----------------+----------------------+
| 33      | 40,258               | 326             | yes                  |
+---------+----------------------+-----------------+----------------------+
| 66      | 64,491               | about 198       | yes                  |
+---------+----------------------+-----------------+----------------------+

Cycles a block are from the engine's unit testbench on a 480 x 270 field
(33 columns) and on small fields (17 and 66), and 327 at 33 columns from
the top-level workload run.

Only 33 and 66 columns meet the throughput limit of 352 cycles a block, so
those are the legal values. Of the two, 33 lies nearest to 31,000 placed
cells, and SAD_COLUMNS stays at 33. No legal value comes near 31,000. The
flow's 48,253 logic cells at 33 columns are about twice the plan's 24,500
(its 31,000 less 6,000 buffers and 700 spares), so the planned size is
corrected to the measured one. The engine's flops explain most of
the difference. The block buffers (three of 512 bits in the engine and one
in the residual unit), the prefetch buffer (three lines of 64 pixels) and
the double-buffered line register hold about 5,000 of the 8,481 flops,
where the plan's estimate counted about half of that.

The limit in the specification (62,000 cells, twice the estimate) is not
at risk. The outline follows the measured area at 53% utilization.
