Run 026: balanced buffer trees for the resizer's fanout chains, judged at placement
===================================================================================

The worst setup paths of runs 021 and 023 end at the window fetch staging registers. Their select bit
u_window_fetch.staging_shift[0][0] drives 668 loads through a chain of 13 buffers that placement's
repair_design built (run 023's 3_place.odb), 6.3 ns of the 9.26 ns period. A scan of that database found 121
nets whose resizer buffers form chains at least 4 deep, 20 of them 8 to 16 deep.

flow/fanout_trees.tcl (0e1f2c2) removes the resizer's buffers under such a net and builds a balanced tree:
recursive bisection into groups of at most 7 loads, a buffer at each group's centroid, level by level.
scripts/fanout_trees_trial.tcl ran it on run 023's global placement (3_3_place_gp.odb), between the resize
step's repair_design and the project's placement repair, with 1 thread, and timed the result and run 023's own
3_4_place_resized.odb on placement estimates.

+----------------------------------+--------------------------+--------------------------+
| Slow corner, setup               | Run 023 (chains)         | Run 026 (trees)          |
+==================================+==========================+==========================+
| Worst path                       | +0.106 ns (argmin        | -0.275 ns, TNS -1.06 ns  |
|                                  | stage_sad)               | (argmin stage_sad)       |
+----------------------------------+--------------------------+--------------------------+
| window_fetch staging[0][341]     | +1.429 ns                | +2.280 ns                |
+----------------------------------+--------------------------+--------------------------+
| window_fetch staging[0][177]     | +2.093 ns                | +0.644 ns                |
+----------------------------------+--------------------------+--------------------------+
| window_fetch staging[0][195]     | +1.495 ns                | +1.630 ns                |
+----------------------------------+--------------------------+--------------------------+
| Cells                            | 73,030                   | 73,160                   |
+----------------------------------+--------------------------+--------------------------+

The trees rebuilt 82 nets with 5,476 buffers in 27 minutes; by the log, most of that went on the tree of the
8,486 loads behind one input port. They did not pay at placement: the argmin lost 0.38 ns, and of the three staging registers one gained
0.85 ns and one lost 1.45 ns, since the trees take no account of the loads' required times and give every
leaf a buf_2 and every upper level a buf_4. The flow does not source the script. Sizing and placing the tree
for timing (or repair_design's -buffer_gain) is the next step for these paths.

The database was not taken further than placement, and detailed placement was not run on it.
