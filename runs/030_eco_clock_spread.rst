Runs 030 and 031: the ECO's register clock balance on run 027's routed database
================================================================================

Run 027's routed tree put the core clock's registers 0.738 ns apart at the slow corner (make clock-skew),
against the plan's 0.5 ns. Its latest branches hang from level buffers that the tree builder had to place
hundreds of microns from their sinks: on the way to the record store's write registers, a level 5 net runs
563 um to the next buffer and takes 0.238 ns of wire and input slew, and a level 8 net runs 626 um to a leaf
buffer, which then takes 0.25 ns instead of its usual 0.12 ns. The earliest registers are the SAD columns
behind the search array's clock gate.

flow/route_eco.tcl now balances the registers' clock in the ECO, on the extracted database (procedure
leaf_balance). A buffer of the tree whose latest register is more than 0.43 ns after the earliest moves to
another net of the same tree, within 400 um, with no register on it and room under the fanout limit, and
behind the same clock gate. The new arrival is predicted from the tap's own arrival and the wire length, with
wire and buffer delay per 100 um taken from run 027's routed tree (a buffer 0.122 ns with a short input wire,
0.168 ns beyond 400 um). Buffers nearest the root go first, so that one move takes a whole late branch.

Run 030 is the ECO stage alone (``do-5_3_fillcell``, 4 threads) on run 027's 5_2_route.odb, beside run 028,
with the first version of the procedure: one pass, moves in every round, and the spread as a cause for
another round. Figures are the ECO's own, on its extraction with the capacitance scaled by 1.12 for the slow
corner, so the spread reads 0.796 ns where make clock-skew reads 0.738 ns.

+------------------------------------+---------------------------+---------------------------+
| Slow corner unless named           | Run 027, round 1          | Run 030, round 1          |
+====================================+===========================+===========================+
| Routed, before the ECO             | spread 0.796 ns, memory   | the same database         |
|                                    | clocks +0.413 ns          |                           |
+------------------------------------+---------------------------+---------------------------+
| Tree buffers moved                 | none                      | 29, 19 of them in the     |
|                                    |                           | search engine's line      |
|                                    |                           | clock tree; 6 leaves      |
|                                    |                           | found no tap              |
+------------------------------------+---------------------------+---------------------------+
| Extracted register spread          | not measured              | 0.615 ns                  |
+------------------------------------+---------------------------+---------------------------+
| Extracted memory clocks            | at most +0.284 ns         | at most +0.242 ns         |
+------------------------------------+---------------------------+---------------------------+
| Extracted setup                    | +0.317 ns                 | +0.310 ns                 |
+------------------------------------+---------------------------+---------------------------+
| Extracted hold, slow; fast alone   | -0.015 ns; -0.046 ns      | +0.089 ns; +0.031 ns      |
+------------------------------------+---------------------------+---------------------------+
| Cells changed, nets rerouted       | 59, 144                   | 125, 288                  |
+------------------------------------+---------------------------+---------------------------+

The first round brought the spread from 0.796 to 0.615 ns and every other class passed, but the spread called
for a second round. That round moved three more buffers of the line clock tree and two memory clock gates,
and its hold repair stopped with GRT-0232 (routing congestion too high) in the incremental global route, so
the stage failed and wrote no database. The cause of the congestion was not found.

What stays late is two leaves of the line clock tree, whose parent level buffer sits 290 to 450 um from its
six leaves: no net of that gated tree within 400 um has room and an early enough arrival for them or for the
parent.

Run 031 took the same stage again with the moves made in the first round alone, in up to three passes on the
arrivals that the earlier moves predict, and the spread reported but no cause for a round. Its first pass made
the same 29 moves; its second moved the level 5 buffer of the east branch (clkbuf_5_31_0_clk_regs, registers
predicted 0.429 to 0.580 ns after the earliest) 0.291 ns earlier. The first round's extraction then read a
spread of 0.884 ns, setup +0.175 ns and fast hold -0.030 ns, so the prediction failed for a branch of that size.
Its second round, without moves of the tree, ran to the end without the stop of run 030: setup +0.311 ns,
hold -0.015 ns at the fast corner timed alone (the ECO warns that it remains, FLW-0954), memory clocks at most
-0.195 ns and the spread still 0.884 ns. The stage took 2 h 48 min on the shared machine.

+------------------------------------+---------------------------+---------------------------+
| Round 1, extracted                 | Run 030 (one pass)        | Run 031 (second pass)     |
+====================================+===========================+===========================+
| Register spread                    | 0.615 ns                  | 0.884 ns                  |
+------------------------------------+---------------------------+---------------------------+
| Setup, slow                        | +0.310 ns                 | +0.175 ns                 |
+------------------------------------+---------------------------+---------------------------+
| Hold, fast corner alone            | +0.031 ns                 | -0.030 ns                 |
+------------------------------------+---------------------------+---------------------------+
| Memory clocks                      | at most +0.242 ns         | at most +0.245 ns         |
+------------------------------------+---------------------------+---------------------------+

The flow keeps run 030's first round: one pass, in the first round alone, with the spread reported and no
cause for a round. With run 030's figures after that round, every class that calls for a round passes, so the
stage would have ended there. That version has not been through a whole run: neither trial wrote a final
database, so make clock-skew and sign-off did not read one, and the spread stays over the plan's 0.5 ns.
