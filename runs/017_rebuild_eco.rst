Run 017: run 016's layout rebuilt, and the ECO stage with diodes ahead of its route
===================================================================================

The build folder of run 016 was gone, so run 017 rebuilt the block from commit aba250c (flow as in 46011f7)
with 8 threads, to serve as the database for the fill, hand-off and revision B scripts and to time its stages
on their own parasitics. Up to detailed routing it repeats run 016: the routed-database ECO read the same
-1.863 ns from its extraction and chose the same 271 cells and 549 nets.

Timing by stage
---------------

``make stage-timing`` (scripts/stage_timing.tcl) times a stage's database with the parasitics that the stage
has, and gives the worst path of each class. On run 017 the flow's own reports read:

+--------------------------------+----------------+------------------------------------------------+
| Stage                          | Setup WNS (ns) | Source                                         |
+================================+================+================================================+
| Placement (ideal clocks)       | +0.20          | 3_resizer report                               |
+--------------------------------+----------------+------------------------------------------------+
| Global route, after its repair | -0.79          | 5_global_route report, platform parasitics     |
+--------------------------------+----------------+------------------------------------------------+
| Global route, timed again      | -0.788         | make stage-timing STAGE=grt (TNS -14.02 ns)    |
+--------------------------------+----------------+------------------------------------------------+
| Detailed route, extracted      | -1.863         | the ECO's extraction, slow corner              |
+--------------------------------+----------------+------------------------------------------------+
| Sign-off (run 016)             | -1.768         | after the ECO's repair                         |
+--------------------------------+----------------+------------------------------------------------+

So global route already saw about 0.8 ns of the miss on the SAD column to argmin paths. The rest came
with detailed routing, on nets that go around the ref2, ref3 and cur macros. The ECO stage now extracts
with the technology LEF's 20 ohm cuts, as sign-off does, and its figures did not move, so the cut resistance
is not what separates the flow from sign-off here.

ECO with diodes ahead of the route
----------------------------------

To save the two later antenna rounds of run 016 (61 minutes for the stage), flow/route_eco.tcl put antenna
diodes on the new global routes before its one detailed route. repair_antennas found 16 violations and
inserted 31 diodes, and the detailed route then stopped 3 minutes in::

    [ERROR DRT-1231] Pin u_search_engine.u_window_fetch.line\[0\]\[347\]$_DFFE_PP_/SCD does not have access point
    [ERROR DRT-1231] Pin u_cur_band.g_bank\[1\].capture\[28\]$_DFF_P_/SCD does not have access point

Both pins belong to untouched scan nets. Commit 6fe1017 put the diodes back after the detailed route, with at
most three rounds, and run 017 was not taken further. The ECO stage's run time therefore stays open; the
stage's own cause (the number of cells it changes) is smaller in run 019.
