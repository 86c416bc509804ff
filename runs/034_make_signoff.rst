Run 034: make signoff of 3fff8d4
================================

``make signoff`` on a clean clone of 3fff8d4, 285 minutes in all, beside run 035 and run 036 in
scratch folders (up to 17 threads on 15 cores for about an hour, so the times are longer than run 032's).
It is the first full run with revision B's ECO that builds cadence_break as the patched RTL does (run 033).
The commits since d596396 change nothing up to revision A's GDS, and revision A repeats run 032 figure for
figure: the ECO stage's log and the sign-off figures are the same.

+------------------------------------+---------------------------+---------------------------+
| Slow corner unless named           | Run 032 (d596396)         | Run 034 (3fff8d4)         |
+====================================+===========================+===========================+
| Revision A sign-off                | OPEN, 27 passed, drc open | OPEN, 27 passed, drc open |
|                                    | (TM2.c)                   | (TM2.c, 'tool:' row)      |
+------------------------------------+---------------------------+---------------------------+
| Setup, hold (worst corner)         | +0.328 ns, +0.029 ns      | +0.328 ns, +0.029 ns      |
+------------------------------------+---------------------------+---------------------------+
| Power (workload, typical)          | 105.29 mW                 | 105.29 mW                 |
+------------------------------------+---------------------------+---------------------------+
| make clock-skew: register spread   | 0.602 ns (fails)          | 0.602 ns (fails)          |
+------------------------------------+---------------------------+---------------------------+
| Mean insertion, memory clocks      | 2.862 ns, +0.212 ns worst | 2.862 ns, +0.212 ns worst |
+------------------------------------+---------------------------+---------------------------+
| Revision B ECO gates               | tie-break 45, sticky 9    | tie-break 45, sticky 12;  |
|                                    |                           | antenna check 0           |
+------------------------------------+---------------------------+---------------------------+
| Revision B sign-off                | OPEN: equiv, rtl, drc     | OPEN: drc alone (TM2.c,   |
|                                    |                           | 'tool:' row), 28 passed   |
+------------------------------------+---------------------------+---------------------------+
| Revision B equiv, rtl              | open                      | 8,503 of 8,503 and 8,519  |
|                                    |                           | of 8,519 registers proved |
+------------------------------------+---------------------------+---------------------------+
| Revision B setup, hold             | +0.273 ns, +0.029 ns      | +0.275 ns, +0.029 ns      |
+------------------------------------+---------------------------+---------------------------+
| Vector stage, revision A and B     | 4.998 ns, 4.062 ns        | 4.998 ns, 4.105 ns        |
| (make revb-timing)                 |                           |                           |
+------------------------------------+---------------------------+---------------------------+

The failed steps are signoff and revb-signoff (open, not passed), clock-skew, and revb-eco, which fails on
the tie-break's 45 gates against 30 while its database is written and used. Every other project check and
fault case passed: scan-shift, xcheck, floorplan-final (53.5% utilization, 2.70% spares in 208 groups,
farthest logic 118.4 um), clock-skew-fault, and in revision B's branch the timing, instance list and XOR
with their fault cases, the bench runs and their fault case, and the hand-off with its fault case
(STEP_LIST). The revision B gatesim class ran all twelve bench runs from four starts on the synthesis and on
the final netlist, and all pass.

The TopMetal2 rows, retried as 'tool:' rows with signoff 1.6d, still fail: the command still runs TM2.c
on the block. runs/signoff.csv comes from this run.

The verdict lines of both sign-off runs, the verdicts of every step, make clock-skew and the revision B
gate counts are in 034_signoff.txt.
