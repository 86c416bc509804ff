Run 028: make signoff of 8be1f90 from a clean clone
==================================================

``make signoff`` started at 03:05 UTC on a clean clone of commit 8be1f90, with 8 threads for the flow. Its
flow differs from run 027's (3ebf347) only in the ECO's memory clock balance, which from d74773b may use the
tree's open delay chains as taps. Trials of runs 029 to 031 ran beside it on 2 to 4 threads from 03:10 on, so
its times are those of a shared machine.

The database reached GDS in 2 h 34 min: synthesis and floorplan 2 minutes, placement 8, the tree 4.6, global
route 17.6, detailed route 30.4, the ECO 73 and the final report 9. Up to the ECO every figure equals run
027's, so the flow repeats exactly at its pinned thread count: the routed database reads -0.336 ns of setup,
and the ECO's first round +0.317 ns, hold -0.015 ns (fast corner alone -0.046 ns) and one memory clock at
+0.284 ns.

ECO
---

+-------------------------------+---------------------------+---------------------------+
| Slow corner unless named      | Round 1                   | Round 2                   |
+===============================+===========================+===========================+
| Extracted setup               | +0.317 ns, TNS 0          | +0.317 ns, TNS 0          |
+-------------------------------+---------------------------+---------------------------+
| Extracted hold, fast corner   | -0.046 ns, TNS -0.125 ns  | +0.007 ns, TNS 0          |
| timed alone                   |                           |                           |
+-------------------------------+---------------------------+---------------------------+
| Memory clocks from their      | at most +0.284 ns         | at most -0.150 ns         |
| registers                     |                           |                           |
+-------------------------------+---------------------------+---------------------------+
| Slew, capacitance             | 1, 0                      | 0, 0                      |
+-------------------------------+---------------------------+---------------------------+
| Cells changed, nets rerouted  | 59, 144                   | 9, 24                     |
+-------------------------------+---------------------------+---------------------------+

In the second round ref_band bank 1's write clock gate, which no net of the tree within 400 um could serve in
run 027 (FLW-0946), moved to the open delay chain net delaynet_4_clk, predicted 0.020 ns from its registers,
and ref_band bank 3's to delaynet_5_clk. Every memory clock then lies within 0.25 ns of its registers.

Sign-off and project checks
---------------------------

Verdict of revision A: SIGNOFF OPEN, 27 classes passed, drc open on TM2.c alone under its pending row (57
minutes at 8 threads). make signoff counts that step as failed, since only SIGNOFF PASS passes.

+-----------------------------+----------------------------------+----------------------------------+
| Class                       | Run 027                          | Run 028                          |
+=============================+==================================+==================================+
| Setup, slow corner          | +0.313 ns, TNS 0                 | +0.313 ns, TNS 0                 |
+-----------------------------+----------------------------------+----------------------------------+
| Hold                        | +0.041 ns (fast)                 | +0.039 ns (fast)                 |
+-----------------------------+----------------------------------+----------------------------------+
| Shift mode setup            | +3.283 ns                        | +3.283 ns                        |
+-----------------------------+----------------------------------+----------------------------------+
| Clock-pin slew, typical     | 43.5 ps                          | 41.7 ps                          |
+-----------------------------+----------------------------------+----------------------------------+
| Port skew, clk, slow        | 0.487 ns (at most 0.5)           | 0.486 ns (at most 0.5)           |
+-----------------------------+----------------------------------+----------------------------------+
| Static IR drop, VDD         | 0.198%                           | 0.198%                           |
+-----------------------------+----------------------------------+----------------------------------+
| Power (workload, typical)   | 105.3 mW                         | 105.3 mW                         |
+-----------------------------+----------------------------------+----------------------------------+
| make clock-skew, slow       | spread 0.738 ns, one memory pin  | spread 0.737 ns, memory pins     |
|                             | at +0.284 ns                     | within -0.147 to +0.096 ns       |
+-----------------------------+----------------------------------+----------------------------------+

make clock-skew now fails on the register spread alone (0.737 ns against 0.5 ns); the memory balance passes at
both corners (worst -0.147 ns slow, -0.080 ns fast) and the mean insertion is 2.890 ns. scan-shift, xcheck and
check-floorplan-final pass with their fault cases.

Revision B
----------

The ECO mapped the same cones as in run 027 (tie-break 45 gates, failing its limit of 30; sticky bit 9), and
the vector stage's slack went from 4.986 ns in revision A to 4.129 ns. Its sign-off, with 8be1f90's
configuration, ends SIGNOFF OPEN, 27 classes passed: setup +0.273 ns and hold +0.039 ns at their worst
corners, the instance goals and the frozen layers pass, drc is open on TM2.c and rtl on its register pairing
(4,992 of 8,332 registers' next states with seed-dependent pairing, run 029). At that commit equiv still held
the ECO's netlist to its own database; from fba8a48 it holds it to a synthesis of the patched RTL, which no
full run has used yet. The instance and XOR comparisons, the bench runs, the hand-off views and every fault
case pass.

The whole make signoff took 289 minutes, with four steps failed: revb-eco (the tie-break's gate count),
clock-skew (the spread), and the two sign-off steps, which pass only on SIGNOFF PASS. runs/028_signoff.txt
holds the class lines and the step verdicts; runs/signoff.csv is this run's record of both revisions.
