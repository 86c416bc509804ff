Clock tree
==========

Run 009 builds the clock tree on run 008's placed database (make cts, 8 threads, about 4 minutes). The tree
step uses the kit's fanout limit of 8 at the leaves (CTS_CLUSTER_SIZE 8) and a buffer every 100 um
(CTS_BUF_DISTANCE). flow/cts.tcl then reads the SDC again with the tree built, repairs setup with the vector
stage reserve, and repairs hold at both corners.

Memory clocks
-------------

The tree builder gives every sink on clk that is not a register a tree of its own and balances it only
coarsely against the registers' tree. Ten read clocks (B_CLK) and the two record memories' A_CLK sit directly
on clk. flow/cts_memories.tcl (PRE_CTS_TCL) takes these twelve pins off the net before the tree is built, and
flow/cts.tcl hangs each one on the nearest leaf of the ungated register tree that has fewer than 8 sinks::

    [INFO FLW-0940] 12 memory clock pins off the clock port net until the tree is built.
    [INFO FLW-0942] u_prev_band.g_bank\[0\].u_sram.u_macro/B_CLK on leaf clknet_leaf_12_clk_regs, 42 um from its buffer.
    [INFO FLW-0942] u_record_store.g_bank\[0\].u_sram.u_macro/A_CLK on leaf clknet_leaf_360_clk_regs, 91 um from its buffer.

The ten write clocks stay behind their clock gates. The tree builder still puts those gates and the two search
engine gates on the non-register tree (its "12 sinks for macros" are the twelve gates' clock pins)::

    [INFO CTS-0011]  Clock net "clk" for macros has 12 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 5129 sinks.
    [INFO CTS-0010]  Clock net "u_search_engine.array_clk" has 3236 sinks.

It balanced them well enough here, as the latencies below show.

Tree
----

The tree has 2,385 buffers, all sg13g2_buf_16, and 20 or 21 of them between clk and an ungated register. The
tree builder also added 877 dummy loads (clkload) to even out its leaves. The
latencies at the slow corner (rising edge, from scripts/tree_timing.tcl) are:

+------------------------------------+-----------+-----------------+---------+
| Branch                             | Registers | Latency (ns)    | Mean    |
+====================================+===========+=================+=========+
| clk, ungated                       | 5,129     | 3.336 to 3.835  | 3.500   |
+------------------------------------+-----------+-----------------+---------+
| clk, search array gate             | 3,236     | 3.153 to 3.528  | 3.298   |
+------------------------------------+-----------+-----------------+---------+
| clk, line register gate            | 384       | 3.315 to 3.469  | 3.443   |
+------------------------------------+-----------+-----------------+---------+
| reg_clk                            | 70        | 0.894 to 0.921  | 0.901   |
+------------------------------------+-----------+-----------------+---------+
| Memory read clocks (B_CLK, 10)     |           | 3.450 to 3.692  |         |
+------------------------------------+-----------+-----------------+---------+
| Memory write clocks (A_CLK, 12)    |           | 3.353 to 3.641  |         |
+------------------------------------+-----------+-----------------+---------+

So the core registers spread over 0.68 ns, and every memory clock pin lies within that range. OpenROAD's
report_clock_skew gives 2.48 ns for clk, but it compares a register with the search array gate's own clock pin
(about 1.3 ns), which is not a register.

Timing after the tree
---------------------

With propagated clocks and placement parasitics:

+----------------------------------+--------------------+--------------------+
| Figure                           | Run 008 (placed)   | Run 009 (tree)     |
+==================================+====================+====================+
| Setup WNS, slow corner           | -0.014 ns          | +0.066 ns          |
+----------------------------------+--------------------+--------------------+
| Setup TNS, slow corner           | -0.014 ns          | 0                  |
+----------------------------------+--------------------+--------------------+
| Hold WNS, slow corner            | -0.373 ns          | +0.055 ns          |
+----------------------------------+--------------------+--------------------+
| Setup WNS, fast corner           | +2.610 ns          | +2.434 ns          |
+----------------------------------+--------------------+--------------------+
| Hold WNS, fast corner            | -0.154 ns          | +0.050 ns          |
+----------------------------------+--------------------+--------------------+
| Vector stage slack               | +5.731 ns          | +5.612 ns          |
+----------------------------------+--------------------+--------------------+
| Cell area                        | 1.099 mm2          | 1.235 mm2          |
+----------------------------------+--------------------+--------------------+

The setup repair started from 126 failing endpoints, the worst scan_en into the register bridge (-3.18 ns
before resizing the scan_en tree), and ended at +0.066 ns with 29 cells resized and 2 buffers. Hold repair
found 832 endpoints and inserted 681 hold buffers, and then both corners met with the 0.05 ns margin. Tree and
repair raise utilization from 53.1% to about 55.4%.

The latency is long (3.5 ns for a 9.26 ns clock), because the H-tree puts a buffer every 100 um across a
2.9 mm core. A longer buffer distance would cut it, and is not tried yet. The spread at the port registers has
not been compared with sign-off's clock rule, which allows 500 ps from the mean in a block with macros.
