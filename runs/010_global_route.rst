Global route
============

Run 010 routes run 009's tree globally (make global-route, 8 threads, 9.6 minutes with the repairs).

Layer adjustments
-----------------

The tracks already sit on the cells' own grid, 0.48 um apart in x on the vertical layers (Metal2, Metal4) and
0.42 um in y on the horizontal ones (Metal3, Metal5), which are the kit's pitches (flow/tracks.tcl). The
placer keeps the floorplan's flat adjustment of 0.3 (flow/fastroute.tcl). For the router alone,
flow/global_route.tcl (PRE_GLOBAL_ROUTE_TCL) sets 0.65 on Metal2 and 0.5 on Metal3, where the cells' pins and
short connections are, so that detailed routing has room to reach the pins, and 0.15 on Metal4 and Metal5,
which carry the long wires and, on Metal5, everything that crosses a memory::

    Layer     Direction    Resources     Resources    Reduction (%)
    Metal2     Vertical      1018311        337104          66.90%
    Metal3     Horizontal    1287901        615815          52.18%
    Metal4     Vertical      1031837        824869          20.06%
    Metal5     Horizontal    1317410       1080085          18.01%

The reductions on Metal4 and Metal5 include the memories and the keep-out.

Congestion
----------

The router needed 16 extra iterations and then left no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          337104        131482           39.00%             0 /  0 /  0
    Metal3          615815        221413           35.95%             0 /  0 /  0
    Metal4          824869        102447           12.42%             0 /  0 /  0
    Metal5         1080085        124020           11.48%             0 /  0 /  0
    Total          2857873        579362           20.27%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 5554252 um

Metal4 and Metal5 are used lightly, so the adjustment on Metal2 could come down if detailed routing finds
Metal2 easy. The congestion map was not inspected as a picture. With no overflow anywhere, it has no hot spot
to show.

Timing
------

The flow repairs again on global-route parasitics. Setup started from 203 failing endpoints (-0.371 ns, the
search engine's block fetch and the argmin tree), and hold from 230 (-0.386 ns, write addresses and data into
the memories at the fast corner). The repair resized 32 cells and added 25 buffers for setup and 186 hold
buffers, and ended at +0.058 ns of setup slack and +0.037 ns of hold slack, just under the 0.05 ns hold margin
(RSZ-0064). The flow's report then gives::

    worst slack max 0.05
    clk period_min = 9.20 fmax = 108.64

make timing-route reads the database in a new session and has to route it globally again, because the
database keeps no global routes and the router estimates nothing from a guide file (GRT-0008). Its routes
differ a little from the flow's:

+----------------------------------+--------------------+--------------------+--------------------+
| Figure                           | Run 009 (tree)     | Run 010 (flow)     | Run 010 (again)    |
+==================================+====================+====================+====================+
| Setup WNS, slow corner           | +0.066 ns          | +0.058 ns          | -0.016 ns          |
+----------------------------------+--------------------+--------------------+--------------------+
| Hold WNS, slow corner            | +0.055 ns          |                    | +0.030 ns          |
+----------------------------------+--------------------+--------------------+--------------------+
| Hold WNS, fast corner            | +0.050 ns          | +0.037 ns (worse   | -0.083 ns          |
|                                  |                    | of the two)        |                    |
+----------------------------------+--------------------+--------------------+--------------------+
| Vector stage slack               | +5.612 ns          |                    | +5.310 ns          |
+----------------------------------+--------------------+--------------------+--------------------+
| Core register latency, slow      | 3.15 to 3.84 ns    |                    | 3.19 to 4.28 ns    |
+----------------------------------+--------------------+--------------------+--------------------+
| Cell area                        | 1.235 mm2          | 1.240 mm2          |                    |
+----------------------------------+--------------------+--------------------+--------------------+

In the second session the worst setup endpoint is the line register clock gate's enable
(u_search_engine.u_line_gate, -0.016 ns), and the hold misses are record store registers
(u_record_store.spare_data and rec_tdata, -0.05 to -0.08 ns at the fast corner). With routed wires the memory
clock pins spread from 2.98 to 4.04 ns, wider than with placement parasitics, because the leaf wires to them
are 40 to 90 um long.

With no overflow and timing within a few tens of picoseconds, detailed routing was started on this database.
