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

The first ECO round (118 new or resized cells, 217 nets routed again, one antenna pass) estimated +0.221 ns
and extracted -0.515 ns, TNS -12.29 ns, at the slow corner: worse than the routed database it started from
(-0.276 ns), while hold passes at both corners (+0.008 ns fast, timed alone) and no slew or capacitance pin is
over. The reroute of the changed nets cost 0.74 ns against the estimate, far beyond the 0.3 ns margin; its
cause is not yet analysed. The second round (12 cells, 22 nets) was routing when this record was written.

Not yet run
-----------

The ECO stage used flow/route_eco.tcl of ca68732, without the memory clock balance of a627c9b. Fill,
sign-off and the project's checks had not run when this record was written. The
trunk register move, the project's fill rules and the spare groups over empty rows are therefore not yet
judged by sign-off.
