Run 027: make signoff of 3ebf347 from a clean clone, with the antenna diode fanout repair at global route
=======================================================================================================

``make signoff`` started at 21:17 UTC on a clean clone of commit 3ebf347, with no other run on the machine.
It is the first full run with the diode fanout repair at global route (flow/global_route_post.tcl), in
every ECO round (flow/diode_fanout.tcl) and with the ECO's memory clock balance. The flow kept its 8
threads. The database reached GDS in 2 h 30 min: synthesis and floorplan 2 minutes, placement 10, the tree
4.5, global route 17, detailed route 33 and the ECO stage 70.

Correlation
-----------

The worst setup path at the slow corner at each stage (``make stage-timing``), against run 023, whose
placement and tree are the same databases:

+----------------+-------------------------------+--------------------------------------+
| Stage          | Run 023                       | Run 027                              |
+================+===============================+======================================+
| Placement      | +0.119 ns (argmin stage_sad)  | +0.119 ns (argmin stage_sad)         |
+----------------+-------------------------------+--------------------------------------+
| Tree           | +0.019 ns (argmin stage_sad)  | +0.019 ns (argmin stage_sad)         |
+----------------+-------------------------------+--------------------------------------+
| Global route   | +0.059 ns (rec_tready input)  | +0.094 ns (argmin stage_sad)         |
+----------------+-------------------------------+--------------------------------------+
| Routed         | -0.276 ns, TNS -0.309 ns      | -0.336 ns, TNS -0.336 ns, 1 endpoint |
|                | (window fetch staging[0][177])| (window fetch staging[0][177])       |
+----------------+-------------------------------+--------------------------------------+
| Gap, global    | 0.335 ns                      | 0.430 ns                             |
| route to routed|                               |                                      |
+----------------+-------------------------------+--------------------------------------+

Global route had no overflow. Its repair hook buffered 33 nets that antenna diodes took over the fanout
limit of 8 in its first pass and 1 in its second (FLW-0969), and the detailed route ended with no violation.
The detailed router's own diodes still left 6 nets over the limit on the routed database (run 023: 32),
which the ECO's first round mended the same way.

The worst routed path is the same window fetch staging register as in run 023. Its capture clock arrives
0.40 ns before its launch clock, and four of its nets are driven by sg13g2_buf_1 or a21oi_1 into 0.16 to
0.27 pF, which the ECO resizes.

ECO
---

+-------------------------------+---------------------------+---------------------------+
| Slow corner unless named      | Round 1                   | Round 2                   |
+===============================+===========================+===========================+
| Estimated after repair, setup | +0.335 ns                 | +0.317 ns                 |
+-------------------------------+---------------------------+---------------------------+
| Extracted setup               | +0.317 ns, TNS 0          | +0.317 ns, TNS 0          |
+-------------------------------+---------------------------+---------------------------+
| Extracted hold, slow          | -0.015 ns                 | +0.082 ns                 |
+-------------------------------+---------------------------+---------------------------+
| Extracted hold, fast corner   | -0.046 ns, TNS -0.125 ns  | +0.009 ns, TNS 0          |
| timed alone                   |                           |                           |
+-------------------------------+---------------------------+---------------------------+
| Memory clocks from their      | at most +0.284 ns         | at most +0.285 ns         |
| registers                     |                           |                           |
+-------------------------------+---------------------------+---------------------------+
| Slew, capacitance             | 1, 0                      | 0, 0                      |
+-------------------------------+---------------------------+---------------------------+
| Cells changed, nets rerouted  | 59, 144                   | 9, 22                     |
+-------------------------------+---------------------------+---------------------------+

Setup now holds through the extraction: the first round's estimate and its extraction agree within 0.018
ns, against 0.736 ns in run 023. The stage took 70 minutes for two rounds (run 023: 2 h 34 min on a shared
machine). One memory clock stays over 0.25 ns: ref_band bank 1's write clock, whose clock gate adds 0.18 ns
and for which no net of the tree within 400 um is early enough (FLW-0946). The ECO warns that this miss
remains (FLW-0954).

Clock tree
----------

The flow's extraction of the final database (6_final.spef), with its capacitance scaled by 1.12 as the ECO
scales it for the slow corner, puts the core clock's 8,835 registers between 2.792 and 3.570 ns, a spread of
0.778 ns against the plan's 0.5 ns (make clock-skew, which reads the same file unscaled: 0.738 ns; run 023:
0.714 ns). The earliest are
the SAD columns on leaves of the search array's gated branch (2.79 ns), which reaches its leaves in 10
buffer stages after its gate. The latest are on leaves of the ungated tree: the two flops of spare group 143
at 3.57 ns, then the record store's write registers near (2,550, 1,690) um and the ref_band capture
registers near (1,300, 1,800) um at 3.46 to 3.48 ns. About 240 registers lie more than 0.5 ns after the
earliest.
The ungated tree passes 15 buffers, four of them a delay chain ahead of its root, and in the east its lower
levels run back and forth: the leaf buffer of spare group 143 at (2,744, 1,247) um hangs from a level 8
buffer at (2,750, 1,682) um, which hangs from a level 7 buffer 400 um away, and these two stages alone take
0.50 ns where a level elsewhere takes 0.12 to 0.13 ns. With placement parasitics the tree stage showed the
ungated tree at 3.276 to 3.739 ns and the gated ones inside it, a spread of 0.463 ns, so the estimate at the
tree stage does not predict the routed spread. A fix has to start at the tree stage: the east branch points
placed beside their sinks, and the gated branches and the ungated tree balanced on wire delay as well as on
levels. It is not tried in this run.

Fourteen delay buffers of the tree (delaybuf_0 to delaybuf_9 among them, sg13g2_buf_16) drive nothing: the
tree builder made them for the memory clock pins that flow/cts.tcl then moves to register leaves. From d74773b
the ECO's memory clock balance may use their nets as taps 0.1 ns apart, since no other net within 400 um is
early enough for ref_band bank 1's write clock gate. Tried alone on this run's final database it moves that
gate to delaynet_4_clk and predicts 0.033 ns from its registers (the run itself left +0.285 ns); it has not
been in a full run.

Sign-off
--------

Fill took 78 seconds and the sign-off of revision A 61 minutes at 8 threads, beside revision B's branch at
6. runs/027_signoff.txt holds the class lines and the step verdicts; runs/signoff.csv is this run's record of
both revisions.

Verdict: SIGNOFF FAIL, 26 classes passed; slack failed and drc is open. Setup passes at every corner and mode
(+0.313 ns at the slow corner, TNS 0), so the one slack item that fails is the pending setup row, which
nothing fails under any more. drc fails on TM2.c alone, under its pending row. The setup row was removed from
1ca9720, and the same sign-off on the same databases, run again from a clone of that commit, gave
SIGNOFF OPEN, 27 classes passed, with drc open on TM2.c alone (48 minutes, from 00:58 UTC).

+-----------------------------+----------------------------------+----------------------------------+
| Class                       | Run 023                          | Run 027                          |
+=============================+==================================+==================================+
| Setup, slow corner          | -0.232 ns, TNS -1.92 ns, 22      | +0.313 ns, TNS 0                 |
|                             | endpoints (fails)                |                                  |
+-----------------------------+----------------------------------+----------------------------------+
| Hold                        | +0.035 ns (fast)                 | +0.041 ns (fast)                 |
+-----------------------------+----------------------------------+----------------------------------+
| Shift mode setup            | +3.254 ns                        | +3.283 ns                        |
+-----------------------------+----------------------------------+----------------------------------+
| Clock-pin slew, typical     | 43.2 ps                          | 43.5 ps                          |
+-----------------------------+----------------------------------+----------------------------------+
| Port skew, clk, slow        | 0.482 ns (at most 0.5)           | 0.487 ns (at most 0.5)           |
+-----------------------------+----------------------------------+----------------------------------+
| TopMetal2 density (TM2.c)   | fails (pending)                  | fails (pending)                  |
+-----------------------------+----------------------------------+----------------------------------+
| Static IR drop              | 0.198% VDD, 0.145% VSS           | 0.198% VDD, 0.145% VSS           |
+-----------------------------+----------------------------------+----------------------------------+
| Power (workload, typical)   | 105.3 mW                         | 105.3 mW                         |
+-----------------------------+----------------------------------+----------------------------------+
| Slew, capacitance, fanout,  | pass                             | pass                             |
| LVS, routing, antennas,     |                                  |                                  |
| equivalence, bench, gatesim |                                  |                                  |
+-----------------------------+----------------------------------+----------------------------------+

Project checks: scan-shift, xcheck and check-floorplan-final pass, each with its fault case, with 9 chains
through 8,900 flops, chip_layer at 0 TopMetal2 shapes, spare_distance 118.4 um (208 groups, 2,100 spare cells,
2.70% of 77,842 instances) and utilization 53.5%. make clock-skew fails at the slow corner on the register
spread (0.738 ns against 0.5 ns) and on ref_band bank 1 A_CLK (+0.284 ns against 0.25 ns); the mean insertion
of 2.891 ns passes, and the fast corner passes. Its fault case fails as it must.

Revision B
----------

revb-eco maps the tie-break to 45 gates (28 spares and 17 existing cells) against 30 and fails, as in run 023;
the sticky bit takes 9. Its database is written either way, and the rest of the branch runs on it. The vector
stage keeps 4.172 ns of setup slack in revision B against 4.986 ns in revision A (make revb-timing, slow
corner, extracted), above the 3 ns that the plan reserves for the tie-break. make revb-instances passes (0
removed, 0 added, 0 changed of 307,228) and its fault case fails as it must. make revb-xor
passes (12 layers below Metal1 identical, 13 routing layers differ) and fails on its Activ fault case as it
must. revb-bench and its fault case pass, and make handoff writes and checks the views of both revisions,
with its fault case failing as it must. The whole make signoff took 274 minutes; 4 steps failed: revb-eco,
signoff, clock-skew and revb-signoff.

Revision B's sign-off (SIGNOFF FAIL, 26 classes passed) meets setup (+0.282 ns), hold (+0.041 ns), the frozen
table, the instance goals, LVS, routing, antennas, bench and gatesim (24 runs on the netlist, ties and sticky
among them). It fails three classes. clocks and drc fail on rows of run 021 that nothing fails under any more
(clock slew and metal density), and drc also on TM2.c, which had no revision B row. rtl fails: 4,980 of 8,313
registers' next states differ from the patched RTL, and 12 memory address inputs. The pairing fails first:
197 registers of the patched RTL (cur_rd_addr[0], ref_wr_bank[0] and more) and 165 of the netlist
(u_cur_ingest.line[0] to [8] and more) find no partner, in units that neither patch touches, and the 30
registers reported as differing are argmin, vector and window fetch registers beside the tie-break. Revision
A's rtl class passes on the same netlist names. The equiv class holds the ECO's netlist only to its own
database, so revision B is not proved against the patched RTL; the cause is not found. The stale rows were
removed and rows for TM2.c and the rtl items added from 90683f7, and the sign-off run again on the same
databases from a clone of that commit, without --record, gave SIGNOFF FAIL with 27 classes passed and drc open
on TM2.c. Its rtl class came out differently on the same inputs: 5,008 of 8,348 registers differ, 141 and 111
registers find no partner, and the memory inputs pass, so the pending row for them had nothing under it. Its
record class failed only because that clone's runs/signoff.csv had no revision B rows yet. The pending rtl row
now gives both results.
