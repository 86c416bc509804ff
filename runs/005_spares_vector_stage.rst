Spare pitch, vector stage reserve and clean check_setup
=======================================================

Run 005 changes three things against run 004.

Spare pitch
-----------

The spare grid pitch went from 185 to 160 um (flow/spares.tcl). The share now lands inside the target and the
groups sit closer to the logic::

    PASS spare_share     1720 spare cells in 170 groups, 2.42% of 71197 instances (2 to 3%), and 685 ties for their inputs
    PASS spare_distance  farthest logic cell 120.4 um from a group (150 um), 0 beyond

The share counts spare cells without their ties over every instance but the macros, as the floorplan check
does. The extra groups added 8,400 um2 of cells, and utilization moved from 52.9% to 53.1%, within a point of
the target, so the outline was kept.

Vector stage reserve
--------------------

Revision B's tie-break is added to the vector registers by a metal ECO, so their stage must keep 3 ns of setup
slack, and the normal repair stops at its 0.1 ns margin. For the placement repair only, flow/place_repair.tcl
gives the clock pins of u_search_engine.vector_x and vector_y 3.1 ns more setup uncertainty, repairs, and then
removes it again, so no SDC carries it. In run 005 the stage came out at +5.775 ns, against +2.895 ns in run
004. The placement also changed between the two runs, and the repair log does not show whether the vector pins
were among the 85 endpoints that it repaired.

Floorplan check_setup
---------------------

The flow log check failed on run 004 with::

    2_1_floorplan.log:Warning: There are 16944 unconstrained endpoints.

These were the SCD and SCE pins of the 8,472 scan flops, which synthesis leaves open and which the floorplan
hook connected only after ORFS had run check_setup. The connection now runs as a PRE_FLOORPLAN hook
(flow/scan_pins.tcl), and check_setup is clean.

The log check (scripts/check_flow_logs.sh) was also shown to fail on logs with one fault each: an
unconstrained endpoint, a port that an SDC command does not find, an open supply pin (FLW-0910 and PSM
"Unconnected instance"), and a real macro placement run with the keep-out set to 1,000 um and the halo to
150 um, in which macro_place.tcl reported::

    [WARNING FLW-0904] Illegal macro u_prev_band.g_bank\[2\].u_sram.u_macro: inside the keep-out.
    FAIL flow logs: constraints that match nothing, untimed paths, illegal macros or open supplies (above)

Results
-------

+----------------------------------+--------------------+--------------------+
| Figure                           | Run 004            | Run 005            |
+==================================+====================+====================+
| Logic cells after synthesis      | 50,902             | 50,662             |
+----------------------------------+--------------------+--------------------+
| Setup WNS, slow corner           | +0.205 ns          | +0.060 ns          |
+----------------------------------+--------------------+--------------------+
| Setup TNS, slow corner           | 0                  | 0                  |
+----------------------------------+--------------------+--------------------+
| Hold WNS, slow corner            | -0.443 ns          | -0.396 ns          |
+----------------------------------+--------------------+--------------------+
| Setup WNS, fast corner           | +2.541 ns          | +2.491 ns          |
+----------------------------------+--------------------+--------------------+
| Vector stage slack               | +2.895 ns          | +5.775 ns          |
+----------------------------------+--------------------+--------------------+
| Utilization, core less keep-out  | 52.9%              | 53.1%              |
+----------------------------------+--------------------+--------------------+
| Utilization, whole core          | 52.2%              | 52.3%              |
+----------------------------------+--------------------+--------------------+
| Spare share                      | 1.93%              | 2.42%              |
+----------------------------------+--------------------+--------------------+
| Farthest logic from a spare      | 133.1 um           | 120.4 um           |
+----------------------------------+--------------------+--------------------+

Before the placement repair the worst path was scan_en into the register bridge (-1.569 ns against its
one-core-period bound), and after it the worst endpoints are the ingest line counters
(u_cur_ingest.lines_done, u_prev_ingest.line and beat, +0.06 to +0.07 ns). In the functional view, with
scan_en and test_mode held at 0, no endpoint fails (make endpoint-summary). Report excerpts are in
005_place_timing.txt and 005_check_floorplan.txt.

Open points
-----------

* The placer puts search engine and residual logic into the south band under column A, which the plan keeps
  for the register bridge and test logic. The bands are not fenced.
* Hold is not repaired before the clock tree (-0.396 ns at the slow corner).
* The scan chains are not stitched, so the floorplan check lists them as open.
* The RTL was taken from the working tree while the window fetch and register file changes were still being
  made, so the run is not tied to one commit.
* The clock tree, routing, IR drop and the full sign-off were not run.
