Run 035: registers of stranded clock leaves move to earlier leaves
=================================================================

Run 032's register spread (make clock-skew, slow corner) was 0.602 ns against the plan's 0.5 ns. Six registers
of the search engine's line clock, u_search_engine.u_window_fetch.line[0][265] to [290] on leaves 83 and 84,
arrived at 3.316 to 3.318 ns, while all other registers arrived between 2.716 and 3.166 ns. The ECO's leaf
balance had found no tap within 400 um for those two leaf buffers (FLW-0948), nor for four leaves of the
register tree on the record store (291, 292, 296 and 310). Without the six registers the spread would have
been 0.450 ns; their setup slack in was 1.40 ns or more and their hold slack out 0.51 ns or more.

flow/route_eco.tcl now goes one step further in the first round. The registers of each leaf that no tap
brings nearer move one by one to the nearest register net of the same tree (same clock gate or clock port),
within 200 um, with at most seven loads, whose registers the moves above predict 0.02 to 0.40 ns after the
earliest, with 6 ps per 100 um for the new wire (FLW-0950; FLW-0959 where none qualifies). The round's
repair then takes setup and hold as before.

Run 035 is the ECO stage alone (``do-5_3_fillcell``, 4 threads, 92.5 minutes) on run 032's 5_2_route.odb,
with this change before it was committed. Run 032's make signoff of d596396 made that database, and the
commits since change nothing before the ECO stage. Figures are the ECO's own, on its extraction with the
capacitance scaled for the slow corner.

+------------------------------------+---------------------------+---------------------------+
| Slow corner unless named           | Run 032, round 1          | Run 035, round 1          |
+====================================+===========================+===========================+
| Routed, before the ECO             | spread 0.796 ns           | the same database         |
+------------------------------------+---------------------------+---------------------------+
| Tree buffers moved                 | 29; 6 leaves without a    | the same 29 and 6         |
|                                    | tap                       |                           |
+------------------------------------+---------------------------+---------------------------+
| Registers moved                    | none                      | 28 (6 on the line clock,  |
|                                    |                           | 20 on the record store    |
|                                    |                           | and two spare flops); 4   |
|                                    |                           | record store registers    |
|                                    |                           | found no net              |
+------------------------------------+---------------------------+---------------------------+
| Estimated spread after repair      | 0.745 ns                  | 0.637 ns                  |
+------------------------------------+---------------------------+---------------------------+
| Extracted register spread          | 0.615 ns                  | 0.448 ns                  |
+------------------------------------+---------------------------+---------------------------+
| Extracted memory clocks            | at most +0.242 ns         | at most +0.245 ns         |
+------------------------------------+---------------------------+---------------------------+
| Extracted setup                    | +0.310 ns                 | +0.317 ns                 |
+------------------------------------+---------------------------+---------------------------+
| Extracted hold, slow; fast alone   | +0.089 ns; +0.031 ns      | +0.089 ns; +0.031 ns      |
+------------------------------------+---------------------------+---------------------------+
| Slew and capacitance misses        | 0 and 0                   | 0 and 0                   |
+------------------------------------+---------------------------+---------------------------+
| Cells changed, nets rerouted       | 125, 288                  | 120, 294                  |
+------------------------------------+---------------------------+---------------------------+
| Antenna passes after routing       | none                      | 1; the check then finds 0 |
+------------------------------------+---------------------------+---------------------------+

One round was enough: every class passed on the first round's extraction. The memory clocks stand 0.005 ns
inside their limit of 0.25 ns on this extraction (make clock-skew read +0.212 ns where the ECO read +0.242
ns in run 032).
