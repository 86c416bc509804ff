Run 047: slews held to 0.75 ns at global route
==============================================

Run 046's clone moved to 67e97d2 and ran ``make signoff`` again from global route, with run 046's
placement and tree (the same as run 044's). The only change is a repair in flow/global_route_post.tcl, ahead
of the antenna diode passes: ``repair_design -slew_margin 70`` on global-route parasitics, which holds every
slew to 0.75 ns against the Liberty limit of 2.5 ns (run 046 record for the cause)::

  [INFO RSZ-0034] Found 972 slew violations.
  [INFO RSZ-0035] Found 26 fanout violations.
  [INFO RSZ-0039] Resized 691 instances.
  [INFO RSZ-0038] Inserted 491 buffers in 354 nets.

The hook took 8 minutes, and detailed routing 30 minutes to 0 violations, with one antenna pass. On the
routed database, extracted as the ECO extracts it:

+---------------------------------------+---------------------------+---------------------------+
| Routed database, before the ECO       | Run 046 (66fc37c)         | Run 047 (67e97d2)         |
+=======================================+===========================+===========================+
| Setup WNS, TNS (slow)                 | -1.224 ns, -25.848 ns     | -0.076 ns, -0.126 ns      |
+---------------------------------------+---------------------------+---------------------------+
| Hold WNS, TNS (slow)                  | +0.057 ns, 0              | -0.332 ns, -1.474 ns      |
+---------------------------------------+---------------------------+---------------------------+
| Hold WNS, TNS (fast, timed alone)     | -0.014 ns, -0.019 ns      | -0.182 ns, -2.194 ns      |
+---------------------------------------+---------------------------+---------------------------+
| Register spread                       | 0.647 ns                  | 0.688 ns                  |
+---------------------------------------+---------------------------+---------------------------+
| Memory clocks                         | +0.530 ns                 | +0.546 ns                 |
+---------------------------------------+---------------------------+---------------------------+
| Slew and capacitance misses           | 4 and 3                   | 0 and 0                   |
+---------------------------------------+---------------------------+---------------------------+
| Cell area (no fill)                   | 1.264 mm2                 | 1.272 mm2                 |
+---------------------------------------+---------------------------+---------------------------+

The window fetch paths no longer lead: the worst setup endpoints are now a SAD column's pass result and sum
(-0.08 and -0.05 ns), and the window fetch's line registers follow at +0.17 ns. Hold now misses, because the
repair runs after the stage's own hold repair and the sharper slews speed up short paths. The worst hold
endpoints at the fast corner are the data inputs of the prev band's banks 1 and 2 (A_DIN, -0.18 ns), whose
clocks arrive up to 0.55 ns after the registers around them; the slow corner's worst hold endpoint was not
reported.

The ECO's first round stopped 5 minutes in, after its clock moves (the same seven buffers as in run 046,
four memory clock pins, 16 idle buffers removed), in its setup repair, with the global router's incremental
update::

  10* |  0 |  2 |  0 |  0 |  0 | +0.0% | 0.245 | -105.2 | 0.0 | 22 | u_search_engine.vector_x\[4\]$_DFFE_PN0P_/RESET_B
  [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
  Error: fillcell.tcl, 16 GRT-0703

Runs 044 and 046 passed the same point on a routed database without the new buffers. Which net the router
failed on is not reported, and the cause is not yet found, so the run has no ECO figure, no GDS and no
sign-off result.

Next: find the net behind GRT-0703 on this routed database and run the ECO stage from it, and add a hold
repair after the slew repair at global route if the ECO's first round does not close hold.
