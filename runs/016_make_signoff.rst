Run 016: make signoff from a clean checkout
===========================================

``make signoff`` ran on a clean clone of commit 46011f7 with an empty build folder, the flow at 8 threads
and the sign-off command at ``-j 8``. It took 156 minutes: 111 to GDS (of which 61 in the routed-database
ECO and 21 in detailed routing), 38 for the sign-off command and 8 for the project's scripts
(016_make_signoff_verdicts.txt). Its inputs up to fill are run 013's, and its figures equal run 013's
wherever both were read: the final WNS and TNS, the ECO's 271 cells and 549 nets, and the clock figures.

Layout
------

+-----------------------------------+----------------------------------------------------------+
| Stage                             | Figure                                                   |
+===================================+==========================================================+
| Global route                      | no overflow, 18.5% of the resources used (Metal2 36.4%,  |
|                                   | Metal3 33.3%, Metal4 11.3%, Metal5 10.0%)                |
+-----------------------------------+----------------------------------------------------------+
| Detailed route                    | 0 violations, 0 antenna violations                       |
+-----------------------------------+----------------------------------------------------------+
| ECO, before repair (slow, scaled  | setup WNS -1.863 ns, TNS -42.05 ns; hold -0.055 (slow),  |
| extraction)                       | -0.078 ns (fast)                                         |
+-----------------------------------+----------------------------------------------------------+
| ECO, changes                      | 271 new or resized cells (183 hold buffers), 549 nets    |
|                                   | routed again, three antenna rounds, 0 violations         |
+-----------------------------------+----------------------------------------------------------+
| Final report (nominal extraction) | setup WNS -1.19 ns, TNS -18.89 ns, fmax 95.7 MHz         |
+-----------------------------------+----------------------------------------------------------+
| Utilization                       | 53.1% of the core less the keep-out, 52.4% of the whole  |
|                                   | core; cells 1,243,933 um2, macros 2,034,394 um2          |
+-----------------------------------+----------------------------------------------------------+
| Spares                            | 1,590 cells in 157 groups, 2.09% of instances, farthest  |
|                                   | logic 141.2 um from a group                              |
+-----------------------------------+----------------------------------------------------------+

The picture ivtc_routed.png is run 016's final routing (make route-image).

Sign-off inside make signoff
----------------------------

The command failed eight checks (016_signoff_in_make_signoff.txt). Four of them had causes in the
configuration, not in the layout, and are mended in commit 071a54a:

* gatesim and equiv: ``[files] synth`` named 1_2_yosys.v, in which synthesis leaves the scan flops' SCE
  and SCD open. Every test of that netlist failed at its first register access, and equivalence found
  8,486 of 8,501 registers different from the final netlist, which passed all ten tests from every seed.
  flow/scan_pins.tcl now writes 1_3_scan_pins.v once it has connected the scan pins, and sign-off reads
  that.
* structure: the reserved outputs dec_data 15:12 and reg_rdata 31, 29 and 28, and the ignored write data
  bits 31:21, are listed under [[allow]].
* crossings: 465 crossings from the bridge's request address registers had no entry; the qualified
  crossing now names u_register_bridge.req_addr beside the other request fields.
* record: runs/signoff.csv did not exist yet.

The other four are the layout's, and stand in signoff/pending: setup at the slow corner -1.768 ns on
39 of 18,123 endpoints (SAD column results into the argmin's stage_sad registers), slew on 13 memory input
pins at the slow corner (worst A_DIN[29] of cur_band bank 0, 0.924 ns against 0.595 ns) and 5 at typical,
capacitance on 4 pins (315.7 fF against 300 fF), and the kit's density rules on Metal2 (28.64% against
35%), Metal3 (31.63%) and Metal4 (34.49%), with 11 windows of 800 um under 25% Metal2 coverage and one
under 25% Metal3 coverage. Hold passed at every corner (+0.048 ns fast, both modes), as did LVS (18
minutes), IR drop (0.16% with the sources of doc/integration.rst), power (105.4 mW on the workload),
routing, antennas, placement, grid, macros and the timing constraints' checks.

Project scripts
---------------

* Scan shift: 9 chains, 8,798 flops, no mismatch and no unknown bit (533 cycles on reg_clk, then 3,605
  on clk, 152 s). The fault case failed: its cut-chain expectation held run 011's count of 593 flops,
  while the scan check rejected the damaged netlist with the right count of 591. The fault case now takes
  the count from the damaged copy and passed on run 016's netlist after commit 071a54a.
* Four-state reset check and its fault case: pass.
* Floorplan check on the final database (016_check_floorplan.txt) and its fault case: pass.
* Clock skew (016_clock_skew.txt): fails at the slow corner on memory balance, ref_band bank 1 A_CLK
  +0.332 ns, bank 1 B_CLK +0.296 ns and bank 2 B_CLK +0.280 ns from the registers around them against
  0.25 ns. Insertion on clk 3.061 to 3.684 ns (skew 0.623 ns) and on reg_clk 0.748 to 0.785 ns at the slow
  corner; the fast corner passes (clk 1.474 to 1.770 ns, worst balance -0.124 ns). The clock tree keeps
  within the fanout limit of 8 on all 2,435 clock nets. The check's fault case passes.
