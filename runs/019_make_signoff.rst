Run 019: make signoff with the closure flow
===========================================

``make signoff`` ran on a clean clone of commit 7cdc04d (corner parasitics at every stage, the search region,
buffers every 200 um in the clock tree, the memory clock balance step, 20% slew and capacitance margins) with
the flow at 8 threads, started 18:28 UTC. Run 017 showed that antenna diodes placed ahead of the ECO's
detailed route stop it (DRT-1231), so the clone was brought to commit 6fe1017, which puts them back after the
route, before this run's ECO stage started. Nothing else that the run reads changed: the other files of that
commit are documents and revision B's. Up to global route the run repeats run 018's trial B.

Layout
------

+-----------------------------------+----------------------------------------------------------+
| Stage                             | Figure                                                   |
+===================================+==========================================================+
| Placement, after repair           | setup WNS +0.11 ns (ideal clocks)                        |
+-----------------------------------+----------------------------------------------------------+
| Tree and its repair               | setup WNS +0.044 ns, hold +0.059 ns (slow), +0.050 (fast)|
+-----------------------------------+----------------------------------------------------------+
| Global route, after its repair    | setup WNS -0.04 ns, TNS -0.07 ns; 687 hold buffers; no   |
|                                   | overflow (20.3% of the resources)                        |
+-----------------------------------+----------------------------------------------------------+
| Detailed route                    | 0 violations, 46 minutes                                 |
+-----------------------------------+----------------------------------------------------------+
| ECO, extracted before its repair  | setup WNS -0.752 ns, TNS -3.09 ns; hold +0.007 ns (slow),|
| (sign-off's extraction)           | -0.039 ns (fast); 14 slew and 22 capacitance pins        |
+-----------------------------------+----------------------------------------------------------+
| ECO, its estimate after repair    | setup WNS +0.193 ns after slew and capacitance repair;   |
|                                   | 136 new or resized cells (57 hold buffers), 276 nets     |
|                                   | routed again, one antenna round, 0 violations            |
+-----------------------------------+----------------------------------------------------------+
| ECO stage run time                | 78 minutes                                               |
+-----------------------------------+----------------------------------------------------------+

Against run 016, the routed database before the ECO misses by 0.752 ns instead of 1.863 ns, and the worst
paths at that point are long nets over their slew and capacitance limits, which the ECO's design repair mends
before its timing repair. The ECO changes half as many cells (136 against 271) and needs one antenna round
instead of three, but it still took 78 minutes: each detailed route on the routed database takes about 15
minutes however small the change, detailed routing itself took 46 minutes against 21 in run 016, and both ran
while a CI rehearsal and other jobs shared the machine.

Sign-off
--------

The flow reached GDS after 208 minutes (flow-to-gds), against 111 in run 016, with the machine shared, and
the feed points matched the committed ones. Its final report, on the flow's nominal extraction, reads setup
WNS -0.17 ns, TNS -0.17 ns, fmax 106.1 MHz (run 016: -1.19 ns, 95.7 MHz). The floorplan check on the final
database passes everything except the spare distance: 10 cells lie up to 188.5 um from a spare group, against
150 um (spare share 2.16%, utilization 53.3%, chains of 1,093 to 1,094 flops and 67). The sign-off command
started at 21:59 UTC. After 16 minutes it had passed design, size, structure, antenna, crossings, equiv,
placement, parasitics, grid and corners, and failed two checks::

    fail setup/func/slow_1p08V_125C: -0.93291 ns (at least 0), u_search_engine.feed_pixel[0]$_DFFE_PN0N_/Q to
      u_search_engine.u_window_fetch.line[0][50]$_DFFE_PP_/D; 16 of 18139 endpoints miss, by 3.268 ns in all
    fail slew/func/slow_1p08V_125C: 7 pins over; worst u_cur_band.g_bank[1].u_sram.u_macro/B_ADDR[6] 1.059 ns
    fail capacitance/func/slow_1p08V_125C: 10 pins over; worst _166090_/Y 382.9 fF (at most 300)

Hold and every shift-mode item passed (35 of 36 slack items). The argmin paths, run 016's worst, no longer
miss. The worst path now starts at the engine's feed_pixel register, which the search region does not hold,
and ends in the window fetch's line registers. The ECO had estimated +0.193 ns on sign-off's own extraction
after its repair, so the 1.1 ns between them comes from the nets that it buffered and then routed again. The
remaining checks (bench on the netlists, power, IR drop, DRC, LVS) and the project's scripts had not finished
when this record was written.

+------------------------------+-------------------+-------------------+
| Slow corner                  | Run 016           | Run 019           |
+==============================+===================+===================+
| Setup WNS, sign-off          | -1.768 ns         | -0.933 ns         |
+------------------------------+-------------------+-------------------+
| Failing endpoints, TNS       | 39, -29.47 ns     | 16, -3.27 ns      |
+------------------------------+-------------------+-------------------+
| Slew pins over               | 13                | 7                 |
+------------------------------+-------------------+-------------------+
| Capacitance pins over        | 4                 | 10                |
+------------------------------+-------------------+-------------------+
