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
with the library's default fanout load of 1. repair_design times the new buffer on a Steiner estimate that
does not see the detour, so its estimate was 0.59 to 0.74 ns better than the extraction in both rounds.
The select bit itself reaches its 668 loads through a chain of 13 buffers that placement's repair_design
built, 6.3 ns of the 9.26 ns period; this is why these registers are the worst paths of every run.

Fixes. flow/diode_fanout.tcl (454df19, 7feb338) mends a net that its diodes take over the limit by moving the
loads with most setup slack, each with the diodes within 10 um of it, behind buffers of at most 8 loads,
and leaves the driver's wire as it is. On this routed database it buffers the 32 nets with 41 buffers, and
repair_design then finds no fanout violation and adds 10 buffers where it added 67. The ECO also reads its
figures from the path search, since ``sta::worst_slack`` kept a stale -9.07 ns on a clock gate's SCE pin
after insert_buffer. Run 025 repeats the ECO on this run's routed database with these fixes.

Not yet run
-----------

The ECO stage used flow/route_eco.tcl of ca68732, without the memory clock balance of a627c9b. Fill,
sign-off and the project's checks had not run when this record was written. The
trunk register move, the project's fill rules and the spare groups over empty rows are therefore not yet
judged by sign-off.
