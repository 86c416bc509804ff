Run 025: the routed-database ECO again on run 023's routed database, with the antenna diode fanout repair
=========================================================================================================

A clone of 7feb338 took run 023's databases up to 5_2_route.odb unchanged and ran the ECO stage
(``make route``, flow/route_eco.tcl) at 8 threads beside run 023's sign-off, from 16:42 UTC. It is the first
run with the diode fanout repair (flow/diode_fanout.tcl) and the first with the memory clock balance
(a627c9b). The clone's scripts for the earlier stages were given an old date, so that the flow kept run 023's
databases.

A first attempt on 454df19 stopped before its first repair: the memory clock balance moves clock pins with
odb while the extracted parasitics are loaded, and repair_design then stopped with EST-0104 (inconsistent
parasitics state). A session on the same database showed the same stop after one such move, with odb or with
the timer's own connect_pin, and none once the placement estimate was made again and the extraction read over
it; 7feb338 does that after the moves.

+-------------------------------+---------------------------+---------------------------+
| Slow corner unless named      | Run 023, first round      | Run 025, first round      |
+===============================+===========================+===========================+
| Routed, before the ECO        | -0.276 ns, TNS -0.309 ns  | the same database         |
+-------------------------------+---------------------------+---------------------------+
| Nets over the resizer's       | 32, split by repair_design| 32, 41 buffers of         |
| fanout limit by diodes        | (67 buffers in 75 nets    | diode_fanout.tcl; then    |
|                               | with the slew and         | repair_design 10 buffers  |
|                               | capacitance repairs)      | in 44 nets                |
+-------------------------------+---------------------------+---------------------------+
| Memory clock moves            | none (not in ca68732)     | 11 pins or gates          |
+-------------------------------+---------------------------+---------------------------+
| Estimated after repair        | +0.221 ns                 | +0.221 ns                 |
+-------------------------------+---------------------------+---------------------------+
| Cells changed, nets rerouted  | 118, 217                  | 99, 210                   |
+-------------------------------+---------------------------+---------------------------+
| Antenna passes                | 1                         | 2                         |
+-------------------------------+---------------------------+---------------------------+
| Extracted setup               | -0.515 ns, TNS -12.29 ns  | +0.200 ns, TNS 0          |
+-------------------------------+---------------------------+---------------------------+
| Extracted hold, fast corner   | +0.008 ns                 | -0.056 ns, TNS -0.117 ns  |
| timed alone                   |                           | (fails)                   |
+-------------------------------+---------------------------+---------------------------+
| Memory clocks from their      | not measured              | at most +0.287 ns         |
| registers, slow corner        |                           | (against 0.25 ns)         |
+-------------------------------+---------------------------+---------------------------+
| Slew, capacitance             | 0, 0                      | 0, 0                      |
+-------------------------------+---------------------------+---------------------------+

With the diode fanout repair the first round's extraction comes within 0.021 ns of its estimate (run 023:
0.736 ns), and setup passes at the slow corner with no endpoint failing. The memory clock moves brought the
routed database's worst memory pin from +0.418 ns to +0.287 ns (u_ref_band bank 1 A_CLK, for which no leaf
within reach comes nearer, FLW-0946), and they cost fast hold on the moved memories' inputs: ref_band bank 3
B_REN -0.056 ns and B_MEN -0.04 ns, cur_band bank 1 A_ADDR[3] -0.02 ns, whose clocks now arrive later. The
round took about 2 h 15 min with the machine shared, most of it in its three detailed routes over the whole
die (the changed nets and two antenna passes).

Hold failing, a second round began at about 19:05 UTC (5 buffers and 2 resized cells for limits, 1 hold
buffer). It was still running when this record was written, so the run has no final database, no fill and no
sign-off.
