Run 020: the ECO stage again on run 019's routed database, with estimates for the nets it changes
=================================================================================================

Run 019's ECO estimated +0.193 ns after its repair, and sign-off then read -0.933 ns on the result. Its log
shows the cause: after repair_design had added buffers, OpenROAD warned "no estimated parasitics. Using wire
load models" (EST-0027). Every net that the repair created or changed was timed with no wire at all, so
repair_timing saw a buffer_1 that drives 265 fF as a light load, and the worst path of run 019's sign-off,
u_search_engine.feed_pixel[0] into u_window_fetch.line[0][50], ran through such nets (an a22oi_1 driving
195 fF with a 2.49 ns slew).

This run took the ECO stage on run 019's own 5_2_route.odb, with 6 threads, in a separate work folder. Its
flow/route_eco.tcl is the one of commit 3b402cd less the report of the pins over a limit, and with up to three
rounds where that commit keeps two. The script now makes a placement estimate of
every net first, with the corner values of flow/parasitics.tcl, and then reads the extracted parasitics over
it, so a net that a repair changes is estimated again instead of falling back to wire load models. It then
works in rounds: each round repairs, routes the changed nets again, extracts its own result and reports it,
and another round follows while any class fails.

+-----------------------------------+----------------------------------------------------------+
| Point                             | Figure (slow corner unless named)                        |
+===================================+==========================================================+
| Routed, before repair (sign-off's | setup WNS -0.752 ns, TNS -3.09 ns; hold -0.039 ns (fast);|
| extraction)                       | 14 slew and 22 capacitance pins, as in run 019           |
+-----------------------------------+----------------------------------------------------------+
| Round 1, estimate after repair    | setup WNS +0.246 ns; hold +0.050 ns (fast); 7 slew and 7 |
|                                   | capacitance pins; 125 new or resized cells (57 buffers,  |
|                                   | 28 resized by design repair, 5 hold buffers), 250 nets   |
+-----------------------------------+----------------------------------------------------------+
| Round 1, detailed route           | 40 minutes, then one antenna pass (9 nets) with its own  |
|                                   | detailed route of 30 minutes                             |
+-----------------------------------+----------------------------------------------------------+
| Round 1, extracted                | setup WNS -0.048 ns, TNS -0.048 ns (line[0][50] alone);  |
|                                   | hold +0.008 ns (fast); 5 slew and 7 capacitance pins     |
+-----------------------------------+----------------------------------------------------------+
| Round 2, estimate after repair    | setup WNS +0.185 ns; 15 new or resized cells, 28 nets;   |
|                                   | still 5 slew and 7 capacitance pins                      |
+-----------------------------------+----------------------------------------------------------+
| Round 2                           | stopped in its detailed route, to free the cores for a   |
|                                   | CI rehearsal                                             |
+-----------------------------------+----------------------------------------------------------+

Findings
--------

* The gap between the ECO's estimate and the extraction of its result fell from 1.13 ns (run 019: +0.193
  against -0.933 at sign-off) to 0.29 ns (+0.246 against -0.048). The rest comes from the reroute of the
  changed nets, which the placement estimate does not see. The setup margin of the repair is therefore
  0.3 ns from commit 1af7de0 on.
* repair_design leaves the same slew and capacitance misses in both rounds. It judges a net by its Steiner
  tree, so a net that the router took around a macro column keeps a miss that its estimate does not show.
  The misses are memory address pins of record store bank 1 (an o21ai_1 with no stronger size drives them),
  a nor2_2 driving 380 fF, buffer_1 and inverter_1 drivers of long nets, and one memory data output. From
  commit 1af7de0 the ECO upsizes the drivers of what still misses on the extracted figures, up to four times
  their drive, and puts a buffer_4 beside each driver that has no stronger size. Tried on run 019's final
  database with run 019's sign-off parasitics, this cleared all 7 slew pins and 8 of the 10 capacitance
  pins before any reroute; the two left were nets whose buffer had just been inserted and whose old
  parasitics were still annotated in that trial.
* Each detailed route on the routed database takes 20 to 40 minutes at 6 threads, however few nets change,
  because the router's first iteration works over the whole die. A round with one antenna pass costs about
  80 minutes, so the ECO stage keeps at most two rounds.
