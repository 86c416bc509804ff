Run 048: make signoff of the new RTL, through both revisions
=============================================================

Run 047's clone moved to dfab34d and ran ``make signoff`` again from the routed-database ECO, on run 047's
routed database (8 flow threads, started 06:39 UTC). The only change is in flow/route_eco.tcl: the ECO's setup
repair no longer removes buffers.

GRT-0703
--------

Run 047's first round stopped in its setup repair with ``[ERROR GRT-0703] No segment was found in the routing
that connects to the pin position``. The ECO stage alone on run 047's routed database, stopped after the
repair, repeated the stop. The same stage with ``repair_timing -skip_buffer_removal`` ran through
(estimate after the repair: setup +0.304 ns, hold +0.052 ns at the fast corner). Removing a buffer merges the
global routes of its input and output nets, and on a routed database those routes come from the detailed
wiring, where the merge finds no segment ending at the buffer's pin. Setup repair on a routed database now
sizes and adds buffers only.

The ECO rounds
--------------

Both rounds ran through, 70 and 84 new or resized cells, 153 and 173 nets routed again, with one antenna pass
in the first round (8 diodes). The stage took 3 hours 5 minutes::

  Routed, corner slow: setup WNS -0.076 ns, TNS -0.126 ns, hold WNS -0.332 ns, TNS -1.474 ns
  Round 1, extracted, corner slow: setup WNS 0.326 ns, TNS 0.000 ns, hold WNS 0.149 ns, TNS 0.000 ns
  Round 1, extracted, corner fast timed alone: hold WNS -0.026 ns, TNS -0.039 ns
  Round 2, extracted, corner slow: setup WNS 0.352 ns, TNS 0.000 ns, hold WNS 0.149 ns, TNS 0.000 ns
  Round 2, extracted, corner fast timed alone: hold WNS 0.041 ns, TNS 0.000 ns
  [WARNING FLW-0954] Timing or electrical violations remain after the ECO rounds.

+------------------------------+---------------+---------------+---------------+---------------+---------------+
| Figure (ECO's extraction)    | Routed        | Round 1,      | Round 1,      | Round 2,      | Round 2,      |
|                              |               | estimated     | extracted     | estimated     | extracted     |
+==============================+===============+===============+===============+===============+===============+
| Setup WNS, slow              | -0.076 ns     | +0.304 ns     | +0.326 ns     | +0.331 ns     | +0.352 ns     |
+------------------------------+---------------+---------------+---------------+---------------+---------------+
| Hold WNS, fast               | -0.182 ns     | +0.052 ns     | -0.026 ns     | +0.050 ns     | +0.041 ns     |
+------------------------------+---------------+---------------+---------------+---------------+---------------+
| Hold WNS, slow               | -0.332 ns     | +0.149 ns     | +0.149 ns     | +0.149 ns     | +0.149 ns     |
+------------------------------+---------------+---------------+---------------+---------------+---------------+
| Register spread              | 0.688 ns      | 0.413 ns      | 0.507 ns      | 0.622 ns      | 0.534 ns      |
+------------------------------+---------------+---------------+---------------+---------------+---------------+
| Memory clocks                | +0.546 ns     | -0.248 ns     | -0.346 ns     | +0.391 ns     | +0.311 ns     |
+------------------------------+---------------+---------------+---------------+---------------+---------------+

Setup and hold close, and the ECO's estimates came within 0.08 ns of its extractions on both. The clocks do
not. The first round's moves took the spread from 0.688 to 0.507 ns and the memory clocks from +0.546 to
-0.346 ns (ref_band bank 0, which was within 0.15 ns before the round and so was not moved in it). The second
round moved the write gates of ref_band banks 0 and 2 and the B clock of bank 3 onto register leaves. That
emptied the delay chain of 16 buffers that the tree builder had put ahead of those two write gates (and of
cur_band bank 0's, which the first round moved), and the round removed it. ref_band bank 1's write clock
found no leaf within reach (+0.286 ns). Its memory balance then extracted +0.311 ns and its spread 0.534 ns, both over the plan's
limits of 0.25 and 0.5 ns. The round's own estimate, 0.622 ns and +0.391 ns, already failed them.

SRAM output load
----------------

The flow went on to GDS, and the sign-off of revision A fails electrical on one pin, at the slow corner of
both modes::

  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_prev_band.g_bank[0].u_sram.u_macro/B_DOUT[10] 64.95 fF (at most 64)

The net has one load, the bank's capture register, and extracts 55.6 fF of wire before the corner's scale,
the same in the ECO's extraction and in sign-off's (fill does not change it). OpenSTA reports the pin as
violated in ``report_check_types -max_capacitance -verbose`` (64.9 fF against 64 fF), but leaves it out of
``-violators`` and out of ``sta::max_capacitance_violation_count``, which the ECO reads. So the ECO reported 0
capacitance misses, and its own buffering of limit misses (buffer_violators) never saw the net. The second
round's repair_design found 9 capacitance misses within its 20% margin and changed none of them: the drivers
are SRAM outputs, which it neither sizes nor buffers.

Sign-off
--------

Revision A's sign-off (``signoff run signoff/ivtc.toml --record``, 85 minutes)::

  FAIL  electrical   17 of 19 items passed, 726 s
  PASS  slack        36 of 36 items passed, 730 s
  OPEN  drc          3 of 4 items passed, 4809 s
  SIGNOFF FAIL ivtc (not signed off): 26 passed; failed: electrical; open: drc; not applicable: lock, frozen, rebuilt, levels, faults, record

+------------------------------------+---------------------------+---------------------------+
| Figure                             | Run 040 (release 1.1)     | Run 048                   |
+====================================+===========================+===========================+
| Setup, slow corner                 | +0.324 ns                 | +0.353 ns                 |
+------------------------------------+---------------------------+---------------------------+
| Hold, worst corner                 | +0.026 ns                 | +0.041 ns (fast)          |
+------------------------------------+---------------------------+---------------------------+
| Shift mode setup                   | +3.283 ns                 | +3.862 ns                 |
+------------------------------------+---------------------------+---------------------------+
| Port skew, clk, slow               | 0.192 ns                  | 0.315 ns (at most 0.5)    |
+------------------------------------+---------------------------+---------------------------+
| Worst slew                         | 0.523 ns (SRAM A_DIN)     | 0.397 ns (SRAM A_DIN)     |
+------------------------------------+---------------------------+---------------------------+
| Worst load                         | under 64 fF               | 64.95 fF (SRAM B_DOUT)    |
+------------------------------------+---------------------------+---------------------------+
| Static IR drop, VDD and VSS        | 0.198%, 0.145%            | 0.138%, 0.094%            |
+------------------------------------+---------------------------+---------------------------+
| Cells in the netlist, logic cells  | 110,237, 51,152           | 110,409, 51,250           |
+------------------------------------+---------------------------+---------------------------+
| Cell area                          | 1.269 mm2                 | 1.273 mm2                 |
+------------------------------------+---------------------------+---------------------------+
| Power (workload, typical)          | 104.92 mW                 | 104.20 mW                 |
+------------------------------------+---------------------------+---------------------------+
| Coverage, lines and branches       | 99.57%, 98.71%            | 99.58%, 98.73%            |
+------------------------------------+---------------------------+---------------------------+
| Mutants, all and control           | 30 of 30, 19 of 20        | 30 of 30, 19 of 20        |
+------------------------------------+---------------------------+---------------------------+

Equivalence proves 8,551 registers against the synthesis and 8,567 against the RTL. The bench passes in 42 s
in all, which the command notes as over the 40 s above which its netlist and mutant runs slow down.

Revision B's ECO (``make revb-eco``, 69 minutes) maps the tie-break in 14 gates (11 spare cells, 3 existing
cells with new inputs) and the sticky bit in 12 (11 spare cells, 1 existing cell). Its sign-off fails on
three items beyond revision A's pin::

  fail fanout/func/slow_1p08V_125C: 2 pins over; worst place30495/X 9 (at most 8), u_cadence_detector.lock$_DFFE_PN0P_/Q 9 (at most 8)
  fail setup/func/slow_1p08V_125C: -0.054589 ns (at least 0), u_search_engine.u_argmin.pass_winner_row[2]$_DFFE_PN0P_/Q to u_search_engine.u_argmin.best_sad[9]$_DFFE_PP_/D; 6 of 18325 endpoints miss, by 0.1811 ns in all

The classes design, size, structure, crossings, placement, equiv, frozen, antenna, parasitics, corners,
grid, clocks, constrained, exceptions, sdc and lvs pass. The rest of revision B's sign-off, ``make
revb-timing``, the instance and GDS comparisons, revision B's bench runs and the hand-off had not ended when
this record was written, and are not recorded. ``make revb-gatesim-fault`` passes in the first branch.

The ECO adds a load to two nets that already drive eight, and it does not check the fanout. The failing path
leaves ``pass_winner_row[2]`` with 75 fF and 0.48 ns of slew on four loads, the spare AND4 among them, and
passes that AND4 (0.47 ns) and a spare MUX2 at the head of the compare chain and a second spare MUX2 (0.38
ns) at its end. In run
040 the same compares kept 0.640 and 0.461 ns; the new layout's argmin path has 0.353 ns to start from.


The project's own checks on revision A's final database and netlist:

+-------------------------------+--------+-------------------------------------------------------------------+
| Check                         | Result | Figure                                                            |
+===============================+========+===================================================================+
| make scan-shift, its fault    | pass   | 9 chains (8 of 1,110 to 1,111 flops, one of 67), 0 mismatches     |
+-------------------------------+--------+-------------------------------------------------------------------+
| make xcheck, its fault        | pass   |                                                                   |
+-------------------------------+--------+-------------------------------------------------------------------+
| make check-floorplan-final,   | pass   | 53.6% of the core less the keep-out, spares 2.68% in 207 groups,  |
| its fault                     |        | farthest logic 119.2 um, no TopMetal2 shape                       |
+-------------------------------+--------+-------------------------------------------------------------------+
| make clock-skew               | fail   | slow: spread 0.528 ns (at most 0.5), ref_band bank 1 A_CLK        |
|                               |        | +0.307 ns (at most 0.25), mean 2.791 ns; fast: spread 0.342 ns,   |
|                               |        | memory -0.127 ns                                                  |
+-------------------------------+--------+-------------------------------------------------------------------+
| make clock-skew-fault         | pass   |                                                                   |
+-------------------------------+--------+-------------------------------------------------------------------+
| make idle-clock-buffers, its  | pass   | 0 clock buffers drive nothing                                     |
| fault                         |        |                                                                   |
+-------------------------------+--------+-------------------------------------------------------------------+


What failed or was not checked
------------------------------

- Revision A: electrical, one SRAM output 0.95 fF over its 64 fF limit, and ``make clock-skew`` (spread
  0.528 ns, ref_band bank 1's write clock +0.307 ns). drc stays open on the TopMetal2 'tool:' row.
- Revision B: the same pin, two fanouts of 9 and setup -0.055 ns.
- Next: judge loads and slews in the ECO per driver against the Liberty limits with a margin, and buffer SRAM
  outputs beside the macro; keep the second round's memory clock moves only where the round's estimate
  improves the balance; let the revision B ECO tap no net at the fanout limit, and take the tie-break's spares
  nearer its compare chain.
