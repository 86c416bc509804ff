Run 044: make signoff of a5f492c, the first layout of the new RTL
==================================================================

``make signoff`` on a clean clone of a5f492c, started 19:06 UTC, 8 flow threads. a5f492c changes revision
A's RTL for the first time since 2f60385: the residual unit rounds the half vector half away from zero, and
the cadence unit classes each field from the verdict counts and the blocks' verdict histories (n_video,
n_film, class V). Synthesis, placement, the tree and routing therefore start afresh, and nothing of run
040's database carries over.

Revision B's ECO on the new synthesis
-------------------------------------

A dry run of flow/revb_eco.tcl on the run's 3_place.odb, stopped before routing, failed on the merge
compare::

  [ERROR FLW-0918] 0 NOR2 take column 32's bit 0 into best_sad[0]'s mux, expected one.

The new synthesis maps the argmin's pass SAD mux for bit 0 as an O21AI that gives the inverted pass_sad[0]
(select high: the inverted group bit, select low: the inverted column 32 bit), and the merge compare's bit
0 term as a NAND2 of that net and best_sad[0], where run 040's synthesis had a NOR2 and a NOR3. The group
compare is mapped as before. Commit dca7663 finds the new form by query and checks its polarity (FLW-0927
stops the ECO otherwise): the NAND2 moves its pass input onto the merge center decode, and a MUX2 selected
by the inverted pass_sad[0] chooses between it and a NOR2 of best_sad[0] and the center, into the chain's
next gate. On the placed database the mapping took 14 gates (11 spares, 3 existing cells with new inputs)
and the sticky bit 12, and the ties run passed on the netlist of that dry run (sign-off's gatesim class,
four starts). The run's clone took flow/revb_eco.tcl, flow/revb_timing.tcl, mk/revb_eco.mk and
eco/bench/testbench.patch from dca7663 before its revision B steps began. The same commit moves the sticky
run's lock sequence to S, S, N, S, N, S, because three N fields in a row now give a V field and the old
sequence no longer locked after an abandoned field ("scenario not reached: no lock before the core reset" on
the dry netlist, and the same on the RTL).

Revision A
----------

The routed database before the ECO reads far worse than run 040's. Global route gave -0.20 ns (worst path
window fetch tag to staging), and the routed database -1.224 ns, TNS -25.8 ns, on the same path, whose
NAND2 and buffers of drive 1 carry 0.18 to 0.30 pF with 1.5 ns slews::

  Routed, corner slow: setup WNS -1.224 ns, TNS -25.848 ns, hold WNS 0.057 ns, TNS 0.000 ns
  Routed: core clock registers 0.647 ns apart
  Routed: memory clocks at most +0.530 ns from their registers
  Round 1, estimated after repair, corner slow: setup WNS 0.313 ns, TNS 0.000 ns, hold WNS 0.095 ns
  Round 1, extracted, corner slow: setup WNS -0.379 ns, TNS -1.884 ns, hold WNS 0.168 ns, TNS 0.000 ns
  Round 1, extracted: core clock registers 0.503 ns apart
  Round 1, extracted: memory clocks at most -0.328 ns from their registers
  Round 2, estimated after repair, corner slow: setup WNS 0.315 ns, TNS 0.000 ns, hold WNS 0.168 ns
  Round 2, estimated after repair: core clock registers 0.511 ns apart

Unlike runs 035 to 040, where the ECO's estimate and its extraction agreed within 0.018 ns, round 1's
estimate was 0.69 ns better than its extraction. Round 1 also moved six buffers of the register and line
clock trees to earlier nets and removed 32 clock buffers that then drove nothing, among them the register
tree's root (clkbuf_regs_0_clk, clkbuf_0_clk_regs) and a chain of nine delay buffers, so its first-level
subtrees now hang from the root's delay chain. Nets that change in the round are estimated from placement,
and the clock nets that moved are among them; that is the likeliest cause of the gap, and it is not yet
shown.

Where the run ended
------------------

The session ended with the run in round 2's antenna pass, 4.5 hours in (round 2's first detailed route of
80 nets took 40 minutes, its antenna pass more). The table row gives round 1's extracted figures; the cell
area is the routed database's before the ECO (3,298,631 um2 with the macros). Nothing after the ECO ran:
no GDS, fill, sign-off, project check, revision B ECO or hand-off. Run 040's flow reached GDS in 99
minutes; this one had not after 270, mostly in the ECO's detailed routes and antenna passes.

Open from this run: the estimate-to-extraction gap of round 1, the register tree's root removed as idle,
the window fetch staging paths (-1.224 ns routed, against -0.336 ns in run 027), and every sign-off figure
of both revisions of the new RTL.
