Run 023: make signoff with the fitted layer values, judged at global route and on the routed database
=====================================================================================================

``make signoff`` started at 06:29 UTC on a clean clone of commit 572b672: the fitted layer values of
flow/parasitics.tcl (fc8831d), the project's fill rules on the command line (a0126e0), fast hold judged with
the fast corner alone in the ECO (1b69708) and spare groups over the rows without logic (572b672). Run 021's
sign-off then showed registers hanging on trunk nets of the clock tree, so the run was stopped in its
detailed route at 08:15, the clone brought to ca68732, and ``make signoff`` started again. The flow kept its
synthesis, floorplan and placement and went on from the tree stage, whose script had changed. The flow runs
at 8 threads beside other runs, so its stage times are longer than on a free machine (tree 7 minutes, global
route 26, detailed route 57).

The tree stage moved 85 registers from trunk nets to leaves (FLW-0945). Placement holds 207 spare groups
with 2,100 cells (run 021: 168 groups, 1,700 cells). Global routing has no overflow, and the detailed route
ends with no violation.

Correlation
-----------

The worst setup path at the slow corner at each stage. Placement and tree are timed on placement estimates
and global route on its own routes made again (``make stage-timing``), with the fitted values in run 023 and
the platform's in run 021; the routed database is timed on sign-off's extraction by the ECO stage before its
repair.

+----------------+-------------------------------+-------------------------------+
| Stage          | Run 021 (platform values)     | Run 023 (fitted values)       |
+================+===============================+===============================+
| Placement      | +0.127 ns                     | +0.119 ns (argmin stage_sad)  |
+----------------+-------------------------------+-------------------------------+
| Tree           | +0.038 ns                     | +0.019 ns (argmin stage_sad)  |
+----------------+-------------------------------+-------------------------------+
| Global route   | -0.041 ns                     | +0.059 ns (rec_tready input)  |
+----------------+-------------------------------+-------------------------------+
| Routed         | -2.991 ns, TNS -10.27 ns      | -0.276 ns, TNS -0.309 ns, 2   |
|                |                               | endpoints (window fetch       |
|                |                               | staging[0][177])              |
+----------------+-------------------------------+-------------------------------+
| Gap, global    | 2.95 ns                       | 0.335 ns                      |
| route to       |                               |                               |
| routed         |                               |                               |
+----------------+-------------------------------+-------------------------------+

With the capacitance per micron fitted to the kit's extraction, global route comes within 0.335 ns of the
extracted routed database on the worst path, against 2.95 ns with the platform's values, and close to the aim
of 0.3 ns. The worst routed path is again a window fetch staging register, as in run 021, now 0.28 ns short
instead of 2.99. The routed database also shows hold at -0.074 ns (slow corner) and -0.056 ns (fast corner,
timed alone as well), 0 slew and 2 capacitance pins over, all for the ECO to repair.

ECO
---

The ECO stage (flow/route_eco.tcl of ca68732) ran two rounds in 2 h 34 min and ended with setup still failing:

+-------------------------------+---------------------------+---------------------------+
| Slow corner, setup            | Round 1                   | Round 2                   |
+===============================+===========================+===========================+
| Estimated after repair        | +0.221 ns                 | +0.355 ns                 |
+-------------------------------+---------------------------+---------------------------+
| Extracted                     | -0.515 ns, TNS -12.29 ns, | -0.232 ns, TNS -1.92 ns,  |
|                               | 185 endpoints             | 22 endpoints              |
+-------------------------------+---------------------------+---------------------------+
| Cells changed, nets rerouted  | 118, 217                  | 12, 22                    |
+-------------------------------+---------------------------+---------------------------+

Hold passes after both rounds (+0.008 ns fast, timed alone), with no slew or capacitance pin over.

Cause. The worst endpoints after the ECO are the window fetch staging registers behind the barrel shifter's
select bit staging_shift[0][0]. An extraction of the routed database and of the ECO's result, timed the same
way, shows the path to staging[0][341] at -0.033 ns before the ECO and -0.232 ns after it, and the whole
difference sits in one new buffer: fanout38934 (sg13g2_buf_2) now follows place33765, which still drives its
detoured 0.200 pF wire (1.045 ns) and then adds 0.819 ns of its own. repair_design put it there because
place33765 drove 9 loads. Every one of the 32 nets over the fanout limit of 8 on the routed database is over
it by antenna diodes alone: the placement and tree stages leave no net over the limit, global route's antenna
repair leaves 25 (net34128 has 7 loads and 16 diodes) and the detailed router's 32. A diode's pin is an input
with the library's default fanout load of 1, which the resizer counts; sign-off counts diodes as capacitance
and not as fanout (its electrical class passes and says so). repair_design times the new buffer on a Steiner estimate that
does not see the detour, so its estimate was 0.59 to 0.74 ns better than the extraction in both rounds.
The select bit itself reaches its 668 loads through a chain of 13 buffers that placement's repair_design
built, 6.3 ns of the 9.26 ns period; this is why these registers are the worst paths of every run.

Fixes. flow/diode_fanout.tcl (454df19, 7feb338) mends a net that its diodes take over the limit by moving the
loads with most setup slack, each with the diodes within 10 um of it, behind buffers of at most 8 loads,
and leaves the driver's wire as it is. On this routed database it buffers the 32 nets with 41 buffers, and
repair_design then finds no fanout violation and adds 10 buffers where it added 67. The ECO also reads its
figures from the path search, since ``sta::worst_slack`` kept a stale -9.07 ns on a clock gate's SCE pin
after insert_buffer. From 83e3778 global route mends such nets too, before detailed routing
(flow/global_route_post.tcl: on this run's 5_1_grt.odb, 25 nets with 33 buffers in 131 s, and the second
pass finds none). Run 025 repeats the ECO on this run's routed database with these fixes.

Sign-off
--------

The session that ran the ECO ended while the fill step wrote its database, so the fill step's output was
removed and ``make signoff`` resumed at 15:16 UTC on the same clone, brought to 91a96c9 (whose changes since
ca68732 are the ECO's memory clock balance, revision B's ECO script, the clock-skew targets and documents;
the routed database and its ECO are ca68732's), with 4 threads for the flow's last steps and for the sign-off,
and 3 for revision B. Fill, report and GDS took 23 minutes, and the sign-off 2 h 58 min.
runs/023_signoff.txt holds its class lines; runs/signoff.csv is its record.

Verdict: SIGNOFF FAIL, 25 classes passed; drc, slack and clocks failed.

+-----------------------------+----------------------------------+----------------------------------+
| Class                       | Run 021                          | Run 023                          |
+=============================+==================================+==================================+
| Setup, slow corner          | +0.398 ns                        | -0.232 ns, TNS -1.92 ns, 22      |
|                             |                                  | endpoints (fails)                |
+-----------------------------+----------------------------------+----------------------------------+
| Hold                        | +0.032 ns (fast)                 | +0.035 ns (fast)                 |
+-----------------------------+----------------------------------+----------------------------------+
| Shift mode setup            | +3.382 ns                        | +3.254 ns                        |
+-----------------------------+----------------------------------+----------------------------------+
| Clock-pin slew, typical     | 328 ps on 7 pins (fails)         | 43.2 ps, 0 of 8,905 pins over    |
+-----------------------------+----------------------------------+----------------------------------+
| Port skew, clk, slow        | not recorded here                | 0.482 ns (at most 0.5)           |
+-----------------------------+----------------------------------+----------------------------------+
| Metal2 to Metal4 density,   | 29.06%, 31.21%, 34.88%; 15       | pass                             |
| windows                     | windows (fail)                   |                                  |
+-----------------------------+----------------------------------+----------------------------------+
| TopMetal2 density (TM2.c)   | pass (59,114 platform fill       | fails: no TopMetal2 in the block |
|                             | shapes on the chip's layer)      |                                  |
+-----------------------------+----------------------------------+----------------------------------+
| Static IR drop              | 0.16% VDD, 0.13% VSS             | 0.198% VDD, 0.145% VSS           |
+-----------------------------+----------------------------------+----------------------------------+
| Power (workload, typical)   | 104.1 mW                         | 105.3 mW                         |
+-----------------------------+----------------------------------+----------------------------------+
| Slew, capacitance, fanout   | pass                             | pass                             |
+-----------------------------+----------------------------------+----------------------------------+
| LVS, routing, antennas,     | pass                             | pass                             |
| equivalence, bench, gatesim |                                  |                                  |
+-----------------------------+----------------------------------+----------------------------------+

The clocks class and the density rules fail in run 023 only on pending rows that nothing fails under any
more: the trunk register move (ca68732) and the project's fill rules (a0126e0) fixed them. TopMetal2 density
now fails, because TopMetal2 belongs to the chip (requirements, section 6) and the block holds none of it; it
is the chip's to meet over the block (doc/integration.rst). Setup fails for the ECO's cause analysed above.

Project checks: scan-shift and its fault case, xcheck and its fault case, and check-floorplan-final pass,
with chip_layer at 0 TopMetal2 shapes, spare_distance at 118.4 um (208 groups, 2,100 spare cells, 2.70%) and
utilization 53.5%, and the floorplan fault case fails as it must. make clock-skew fails at the slow corner:
the mean register insertion of 2.893 ns passes its 3.5 ns, the register spread is 0.714 ns against 0.5 ns,
and five memory clock pins are 0.264 to 0.394 ns from their registers, against 0.25 ns; the ECO had no memory
clock balance in this run. The clock-skew fault case fails as it must.

Revision B: revb-eco builds revision B on this database and fails, as the tie-break maps to 45 gates against
30 (sticky bit 9); its metal fill and patched RTL pass. Its sign-off, comparisons, bench runs and the hand-off
had not ended when this record was written.

