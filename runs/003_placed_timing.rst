Placed timing: test controls and placement repair
=================================================

Run 002 was the first full run, and its placed timing at the slow corner, with scan flops, clock gates, 5%
derates and 250 ps of uncertainty and before any repair, was::

    corner slow: setup WNS -2.885 ns, TNS -12742.793 ns, hold WNS -0.544 ns
    corner fast: setup WNS 2.378 ns, TNS 0.000 ns, hold WNS -0.226 ns

    u_search_engine.u_sad_array.g_column[31].u_column.pass_result[3]$_DFFE_PP_/SCE (sg13g2_sdfrbpq_1)    8.57   11.45   -2.88 (VIOLATED)

Diagnosis
---------

The flow reads the SDC as mode "flow", with scan_en and test_mode free, so that shift paths get hold repair.
Both ports were then timed as single-cycle inputs of the 108 MHz clock. scan_en reaches about 8,700 SCE pins
through buffer trees, and test_mode reaches every reset pin through the reset synchronizers' bypass, so these
paths set the WNS and, through the timing-driven placer, the net weights. With both ports held at 0, as in
func, the same database read -1.392 ns, all in u_search_engine.u_window_fetch.line (684 endpoints) and
u_register_file.count (-0.077 ns). The flow had no setup repair before the clock tree.

Fix
---

In the flow mode only, paths from scan_en and test_mode into the core clock get a multicycle of 4 for setup
and 3 for hold (constraints/ivtc.sdc). In func both ports are held at 0 by case analysis, so no such path
exists there. In shift they change between edges of the 25 MHz shift clock and have 40 ns to settle, which is
more than the 37.0 ns of four core periods. Sign-off holds both ports constant in func and in shift and never
reads the flow mode. The hold check stays on the launch edge, so hold from these ports is still repaired.

A POST_RESIZE hook (flow/place_repair.tcl) now runs repair_timing -setup with a 0.1 ns margin and then
repair_design, so the detailed placement step legalizes the repaired netlist and 3_place.odb is the repaired,
legal placed database. At the start of the repair the tool reported::

    [INFO RSZ-0094] Found 505 endpoints with setup violations.
       0* | ... |   -0.799 | ... | u_register_bridge.req_addr\[0\]$_DFFE_PP_/SCE
    final | ... |    0.139 | ... |      0 | u_register_file.count\[15\]$_DFFE_PN0P_/SCD

The worst path before repair was scan_en into the register bridge, which keeps its one-core-period bound
(set_max_delay -ignore_clock_latency) in the flow mode. The window fetch was no longer among the worst paths
after global placement. We take it that the placer, no longer weighted by the scan_en nets, now places the line
register and its alignment mux closer together, but this was not measured separately.

Results
-------

Placed database after detailed placement (make timing-place), slow corner unless noted.

+----------------------------------------+--------------------+--------------------+
| Figure                                 | Run 002            | Run 003            |
+========================================+====================+====================+
| Setup WNS                              | -2.885 ns          | +0.179 ns          |
+----------------------------------------+--------------------+--------------------+
| Setup TNS                              | -12,742.8 ns       | 0                  |
+----------------------------------------+--------------------+--------------------+
| Hold WNS (before the clock tree)       | -0.544 ns          | -0.535 ns          |
+----------------------------------------+--------------------+--------------------+
| Setup WNS, fast corner                 | +2.378 ns          | +2.414 ns          |
+----------------------------------------+--------------------+--------------------+
| Worst vector_x/vector_y data pin       | +5.18 ns           | +5.20 ns           |
+----------------------------------------+--------------------+--------------------+

The worst endpoints left are u_register_file.count[15] (+0.18 ns) and u_prev_ingest.lines_done and line
(+0.20 ns). Hold is not repaired before the clock tree, so the hold figures are for information only.

Run 003 used the outline of the specification (2,640 x 1,890 um) and the RTL as synthesized for run 002. The
clock tree, routing and the full sign-off timing were not run.
