Run 035: registers of stranded clock leaves move to earlier leaves
==================================================================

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

Final database and sign-off
---------------------------

The scratch folder then ran the flow's final report and GDS (``do-5_route do-finish do-gds``, 4 threads), and
a clone of 1d04a03 ran ``make fill``, ``make clock-skew`` and ``signoff run signoff/ivtc.toml -j 3`` on the
result, beside run 034.

+------------------------------------+---------------------------+---------------------------+
| Slow corner unless named           | Run 034 (= run 032)       | Run 035                   |
+====================================+===========================+===========================+
| make clock-skew: register spread   | 0.602 ns (fails)          | 0.450 ns (passes)         |
+------------------------------------+---------------------------+---------------------------+
| Insertion, registers               | 2.716 to 3.318 ns, mean   | 2.716 to 3.166 ns, mean   |
|                                    | 2.862 ns                  | 2.862 ns                  |
+------------------------------------+---------------------------+---------------------------+
| Memory clocks, worst               | +0.212 ns                 | +0.215 ns                 |
+------------------------------------+---------------------------+---------------------------+
| Fast corner spread                 | 0.385 ns                  | 0.327 ns                  |
+------------------------------------+---------------------------+---------------------------+
| Sign-off verdict                   | OPEN: 27 passed, drc open | OPEN: 28 passed (record   |
|                                    | on TM2.c                  | compared), drc open on    |
|                                    |                           | TM2.c                     |
+------------------------------------+---------------------------+---------------------------+
| Setup, hold (worst corner)         | +0.328 ns, +0.029 ns      | +0.332 ns, +0.030 ns      |
+------------------------------------+---------------------------+---------------------------+
| Port skew clk, clock slew          | 0.192 ns, 49.3 ps         | 0.192 ns, 49.3 ps         |
+------------------------------------+---------------------------+---------------------------+
| Placed cells, power                | 78,272, 105.29 mW         | 78,261, 105.30 mW         |
+------------------------------------+---------------------------+---------------------------+

Every other class of the sign-off passed as in run 034, the electrical, routing, antenna and LVS classes
included. Revision B, the scan shift simulation and the hand-off were not run on this database.

Correlation
-----------

``make stage-timing`` on run 032's databases, which run 034 repeats figure for figure, gives the worst setup
path at the slow corner as +0.119 ns at placement, +0.094 ns at global route (argmin stage_sad) and -0.336
ns on the routed database before the ECO, the same as run 027: the gap from global route to the routed
database stays 0.43 ns against the aim of 0.3 ns.
