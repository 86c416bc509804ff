Detailed route and first extracted timing
=========================================

Run 011 routes run 010 in detail (make route, 8 threads), places filler cells and writes the final database
and its parasitics (make gds). The layout routes clean, but the extracted timing misses by 1.33 ns, so the
design is not closed at this stage.

Routing
-------

Detailed routing took 29 minutes, 17 of them in the first pass::

    [INFO DRT-0199]   Number of violations = 18494.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 4067.      (iteration 1)
    [INFO DRT-0199]   Number of violations = 54.        (iteration 3)
    [INFO DRT-0199]   Number of violations = 0.         (iteration 6)
    Total wire length = 4235455 um.
    Total number of vias = 495459.

The antenna check then found 20 nets, which repair_antennas fixed with 35 diodes and one more round for the
last net, each round with a short reroute. The final database has no routing violation and no antenna
violation by the technology LEF's rules::

    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

Wire length per layer is 1.02 m on Metal2, 1.58 m on Metal3, 0.73 m on Metal4 and 0.89 m on Metal5. Fill
takes sg13g2_fill_1 and sg13g2_fill_2 only (FILL_CELLS), because decap cells dropped in after routing can
break spacing to the wires. Metal density fill is off (USE_FILL), so 6_1_fill.odb is a copy of the routed
database. make gds then merged the kit's cell and memory layouts into 6_final.gds (no DRC or LVS was run on
it). ivtc_routed.png shows this run (make route-image).

Extracted timing
----------------

The final report extracts the routed wires with the kit's RCX rules and times both corners:

+----------------------------------+--------------------+--------------------+
| Figure                           | Run 010 (global)   | Run 011 (extracted)|
+==================================+====================+====================+
| Setup WNS, slow corner           | +0.058 ns          | -1.33 ns           |
+----------------------------------+--------------------+--------------------+
| Setup TNS, slow corner           | 0                  | -1.70 ns           |
+----------------------------------+--------------------+--------------------+
| Core clock fmax                  | 108.64 MHz         | 94.47 MHz          |
+----------------------------------+--------------------+--------------------+
| Worst hold                       | +0.037 ns          | -0.22 ns (slow)    |
+----------------------------------+--------------------+--------------------+
| Slew, capacitance, fanout        | none reported      | 22, 9 and 17 pins  |
| violations                       |                    |                    |
+----------------------------------+--------------------+--------------------+

The extraction itself agrees with the flow's wire model. The SPEF holds 663 pF of wire capacitance, and the
routed length on each layer times the layer capacitance of the platform's setRC.tcl gives 659 pF. The miss comes
from a few nets that detailed routing made much longer than their placement suggests, because they cross a
row of memories where only Metal5 is free:

+-----------------------------------+-------------------+-------------------+-------------------------------+
| Net                               | Pins apart        | Routed length     | Driver                        |
+===================================+===================+===================+===============================+
| line clock gate enable (_024328_) | 491 um            | 886 um            | sg13g2_a22oi_1, 2.47 ns slew  |
+-----------------------------------+-------------------+-------------------+-------------------------------+
| u_search_engine.align             | about 950 um      | 1,270 um          | the flop itself, 1.66 ns slew |
+-----------------------------------+-------------------+-------------------+-------------------------------+
| its buffer's net (net34812)       | about 620 um      | 1,436 um          | sg13g2_buf_1, 1.78 ns slew    |
+-----------------------------------+-------------------+-------------------+-------------------------------+

The worst path runs from u_search_engine.align (placed south of the ref2 and ref3 row, near the current
block fetch) through these nets to the enable of u_search_engine.u_line_gate in the SAD band::

    u_search_engine.align$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)    cap 0.26 pF  slew 1.66  arrival 4.44
    _203594_/Y (sg13g2_a22oi_1)                             cap 0.19 pF  slew 2.47  arrival 11.21
    u_search_engine.u_line_gate.u_cell/GATE                 required 9.96           slack -1.33

The same gate enable was already the worst endpoint at global route (-0.016 ns in make timing-route), so the
global routes underestimate these detours by about 1.3 ns.

Of the 22 slew violations, eight are the memories' write clocks (A_CLK, 0.89 to 1.79 ns against the memory's limit
of 0.6 ns). Each write clock gate (sg13g2_slgcp_1) drives its memory's clock pin alone, the tree builder
skips a net with one sink (CTS-0041), and repair does not touch clock nets, so the weakest gate drives a long
wire. The hold miss is a write port (u_ref_band.g_bank[2] A_DIN against that slow write clock, -0.22 ns at
the slow corner). Three are write data pins of u_cur_band.g_bank[1] (0.66 to 0.69 ns), and the rest
are long nets like those above. The 9 capacitance violations are
at most 0.07 pF over, and the 17 fanout violations (up to 17 loads) appeared after routing, so the antenna
diodes may account for them. That was not checked.

Next steps
----------

* Buffer each memory write clock at the gate's output in flow/cts.tcl, or place each write clock gate beside
  its memory, so that the write clock's slew stays under 0.6 ns.
* Keep the line clock gate's enable cone on one side of the ref2 and ref3 row, or repair again on
  extracted parasitics after detailed routing, which the flow does not do yet.
* Run signoff on the routed database, which this run did not do.

SPEF reading logs STA-1652 for the spare groups' tie nets, because each tie net has the same name as its tie
cell, and the reader takes the net's inner nodes for cell pins. These nets carry constants only.
