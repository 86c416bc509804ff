Run 021: make signoff with estimates for the ECO's changed nets, and the layer capacitance fit
==============================================================================================

``make signoff`` started at 23:21 UTC on a clean clone of commit 4ab30b7, with the flow at 8 threads. Its
first ECO attempt ran the script of commit 3b402cd (pulled before the stage began), and was stopped in its
first round's detailed route once run 020 had shown that repair_design leaves slew and capacitance misses. The
clone was brought to commit 1af7de0 and ``make signoff`` started again at 01:36 UTC; the flow went on from the
routed database (5_2_route.odb), since nothing that the earlier stages read had changed. Commit ec102d7 was
pulled at 01:50, during the ECO: it puts back the CI target, the four-state checks and the feed-point target,
which the rework of the make signoff target in 4ab30b7 had cut out; the later steps of make signoff call them.
Everything up to the routed database was therefore built from 4ab30b7, the ECO from 1af7de0, and the steps
after it from ec102d7.

Correlation
-----------

The worst path of each class at each stage, slow corner, from ``make stage-timing`` on this run's databases
(placement and tree on placement estimates, global route on its own routes made again, the routed database on
sign-off's extraction):

+-----------------+------------------+------------------+------------------+------------------+
| Class           | Placement        | Tree             | Global route     | Routed (before   |
|                 |                  |                  |                  | the ECO)         |
+=================+==================+==================+==================+==================+
| core register   | +0.127           | +0.038           | -0.041           | -2.991           |
+-----------------+------------------+------------------+------------------+------------------+
| memory read     | +0.965           | +0.585           | +0.537           | +0.703           |
+-----------------+------------------+------------------+------------------+------------------+
| memory input    | +5.351           | +5.195           | +4.086           | +3.163           |
+-----------------+------------------+------------------+------------------+------------------+
| register clock  | +0.367           | +0.104           | +0.162           | +1.075           |
+-----------------+------------------+------------------+------------------+------------------+
| input           | +0.170           | +0.053           | +0.108           | +0.192           |
+-----------------+------------------+------------------+------------------+------------------+
| output          | +2.114           | +2.112           | +2.712           | +2.684           |
+-----------------+------------------+------------------+------------------+------------------+

Global route read -0.041 ns on an argmin path, and the routed database -2.991 ns on a window fetch path
(staging_shift[0][0] into staging[0][153]): a 2.95 ns gap on the worst class, against the aim of 0.3 ns.
The path's four long nets extract 239 to 366 fF at the slow corner. Their routes follow their global routes
(net _078162_: 1,145 um routed, about 1,150 um of guides, around ref_band bank 3 and back over it on Metal5),
so the detour is the global router's own, and the difference lies in the capacitance per micron.

make layer-cap-fit fits each net's extracted capacitance to its routed length by layer and its cut count, on
run 019's final database against its sign-off extraction at the typical corner (75,401 nets):

+---------+-------------------------+---------------------------+
| Layer   | Fit (fF/um)             | Platform value, used by   |
|         |                         | the flow up to this run   |
+=========+=========================+===========================+
| Metal2  | 0.1128                  | 0.1691                    |
+---------+-------------------------+---------------------------+
| Metal3  | 0.1455                  | 0.1828                    |
+---------+-------------------------+---------------------------+
| Metal4  | 0.1449                  | 0.1665                    |
+---------+-------------------------+---------------------------+
| Metal5  | 0.1786                  | 0.0857                    |
+---------+-------------------------+---------------------------+
| cut     | 0.1505 fF a cut         | none                      |
+---------+-------------------------+---------------------------+

Over all nets the platform's values come within 2% of the extraction (705.8 against 721.4 pF), but the 1,152
nets with over 300 um of Metal5, which are the long nets across the macro rows, extract 1.54 times their
estimate, and 1.00 times the fit. Metal5 runs east-west over the macros' own metal here, and the platform's
value leaves that out. Global route timed again on this run's 5_1_grt.odb with the fitted values (commit
fc8831d) reads -1.295 ns on the same window fetch path that the routed database shows, and -0.555 ns on an
input path from rec_tready; the gap on the worst class falls from 2.95 to 1.70 ns. The rest lies in single nets
that extract above the fit (the path's o21ai_1 net: 183 fF by the fit at the slow corner, 239 fF extracted).
flow/parasitics.tcl takes the fitted values from commit fc8831d, for the next run; this run used the
platform's.

ECO
---

+-----------------------------------+----------------------------------------------------------+
| Point                             | Figure (slow corner unless named)                        |
+===================================+==========================================================+
| Routed, before repair             | setup WNS -2.991 ns, TNS -10.27 ns; hold -0.104 ns       |
|                                   | (fast); 20 slew and 24 capacitance pins                  |
+-----------------------------------+----------------------------------------------------------+
| First attempt (3b402cd), round 1  | setup WNS +0.467 ns; 9 slew and 13 capacitance pins      |
| estimate after repair             | left; 209 new or resized cells, 411 nets; stopped        |
+-----------------------------------+----------------------------------------------------------+
| Round 1 (1af7de0), estimate after | setup WNS +0.497 ns; hold +0.050 ns (fast); 0 slew and 0 |
| repair                            | capacitance pins after 12 drivers upsized and 6 buffers  |
|                                   | beside drivers; 222 new or resized cells, 445 nets       |
+-----------------------------------+----------------------------------------------------------+
| Round 1, detailed route           | the changed nets, then two antenna passes, each with its |
|                                   | own detailed route; no antenna violation after them      |
+-----------------------------------+----------------------------------------------------------+
| Round 1, extracted                | setup WNS +0.273 ns, TNS 0; hold +0.035 ns (slow),       |
|                                   | -0.045 ns, TNS -0.569 ns (fast); 0 slew and 3            |
|                                   | capacitance pins (write_address[7] 330 fF, output9771    |
|                                   | 320 fF, hold37608 300 fF against 300 fF)                 |
+-----------------------------------+----------------------------------------------------------+
| Round 2, estimate after repair    | setup WNS +0.386 ns; hold +0.050 ns (fast); 0 slew and 0 |
|                                   | capacitance pins; 38 new or resized cells, 74 nets       |
+-----------------------------------+----------------------------------------------------------+
| Round 2, extracted                | setup WNS +0.398 ns, TNS 0; hold +0.035 ns (slow),       |
|                                   | -0.045 ns, TNS -0.560 ns (fast); 0 slew and 0            |
|                                   | capacitance pins; FLW-0954 (a class still fails)         |
+-----------------------------------+----------------------------------------------------------+

Against run 019's ECO on a database that started 0.752 ns short, this ECO started 2.991 ns short and came out
of its first round at +0.273 ns on sign-off's extraction, with its estimate 0.22 ns above it (+0.497 ns).
The fast corner lost hold on nets that the round routed again, which is why the second round runs. The second round found 43 hold endpoints within its 0.05 ns margin and
added 25 hold buffers, and its estimate read +0.050 ns at the fast corner, yet its extraction reads -0.045 ns
and -0.560 ns in all again, almost the first round's figure. Timed again in a session with the fast corner
alone (the round's result, 5_3_fillcell.odb, extracted as sign-off does and scaled by 0.88, functional mode),
hold passes, worst +0.03 ns at u_prev_ingest.wr_data[15]. The miss is the two-corner session's own: with both
corners loaded, clocks behind a gate take the slow corner's latency up to the gate at the fast corner too, as
'signoff help closing' warns. The second round was therefore started by three real capacitance pins and a
hold miss that sign-off, one corner at a time, does not see; the ECO should judge hold with one corner
loaded. The first
round took about 110 minutes with the machine shared: each of its three detailed routes (the changed nets and
two antenna passes) takes 25 to 40 minutes, because the router's first iteration works over the whole die.

Sign-off
--------

The session that ran make signoff stopped as its sign-off began, after the fill and power-sources steps had
passed. The steps after power-sources ran again from 06:14 UTC in the same clone (ec102d7), from a copy of the
make signoff recipe without its first three steps, which is not committed. The sign-off command read the
final database and the filled GDS that the first start had written. Its verdict (runs/021_signoff.txt)::

    SIGNOFF FAIL ivtc (not signed off): 24 passed; failed: slack, clocks, electrical; open: drc

+----------------------------+------------------------------------------------------------------+
| Check                      | Run 021                                                          |
+============================+==================================================================+
| Setup, slow corner         | +0.398 ns, TNS 0 (the ECO's own extraction read +0.398 ns)       |
+----------------------------+------------------------------------------------------------------+
| Hold, every corner         | +0.032 ns (fast), +0.093 ns (typical), +0.138 ns (slow)          |
+----------------------------+------------------------------------------------------------------+
| Shift mode                 | setup +3.382 ns (slow), hold +0.032 ns (fast)                    |
+----------------------------+------------------------------------------------------------------+
| Slew, capacitance, fanout  | pass at every corner                                             |
+----------------------------+------------------------------------------------------------------+
| Clock-pin slew at typical  | 7 of 8,825 pins over 150 ps, worst 328 ps at                     |
|                            | u_record_store.write_record[28]/CLK                              |
+----------------------------+------------------------------------------------------------------+
| Density                    | Metal2 29.06%, Metal3 31.21%, Metal4 34.88% against 35%; 12      |
|                            | Metal2 windows (worst 20.14%) and 3 Metal3 windows (worst        |
|                            | 22.54%) under 25%                                                |
+----------------------------+------------------------------------------------------------------+
| Static IR drop             | 0.16% on VDD, 0.13% on VSS                                       |
+----------------------------+------------------------------------------------------------------+
| LVS, routing, antennas,    | pass                                                             |
| equivalence, bench,        |                                                                  |
| gate-level simulation,     |                                                                  |
| mutants, coverage, power   |                                                                  |
+----------------------------+------------------------------------------------------------------+

The slack and electrical classes fail only because the pending rows for setup, slew and capacitance found
nothing under them: those three classes pass, and their rows are gone from signoff/pending.

Clock slew. Each of the 7 registers hangs on a net that also drives the next level's clock buffers. On the
worst one (clknet_8_255__leaf_clk_regs) the level 8 buffer stands at (2,428, 915) um and its two leaf
buffers and the register at about (2,800, 1,700) um, so the register sees the far end of 1,150 um of wire
(0.17 ns of wire delay, 328 ps of slew at typical). From ca68732 the tree step moves every register that
sits on such a net to the nearest leaf of its own tree with room under the fanout limit: 84 registers on
this run's tree, after which the placement estimate shows no register clock pin over 150 ps.

Density. The fill of this run is not the project's. The platform's config.mk sets FILL_CONFIG after the
design's own, so density_fill filled with the platform's rules, which also fill TopMetal2 (59,114 shapes,
and the chip_layer item of check_floorplan.tcl now fails on them), and the kit's generator then found little
room (71,288 um2 of Metal2). With the project's rules on this run's routed database, density_fill adds
1.62 mm2 of Metal2 fill against the platform's 0.72 mm2, 1.49 against 0.70 on Metal3 and 2.15 against 1.04 on
Metal4, about 14, 12 and 17 points of density more, and nothing on TopMetal2 (88 s). From a0126e0 the flow
gets the project's rules on the command line. No sign-off has judged them yet.

The project's checks on this run: scan-shift, xcheck and their fault cases pass. check-floorplan-final fails
spare_distance by one cell (hold38324, a delay cell on a spare flop's scan output near the south edge, 170.5
um from a group), so the spare groups cover the rows without logic from 572b672. scan-shift-fault failed
before its simulations, because its netlist editor did not find ref_error_flag$_DFF_PN0_, which the netlist
writer escapes although Verilog would take it plain; the editor now takes both forms. clock-skew fails the
memory balance at the slow corner: prev_band bank 3 A_CLK -0.312 ns and ref_band bank 1 A_CLK +0.309 ns from
the registers around them (0.25 ns allowed), while the tree stage's estimate put every memory pin within
0.16 ns; the fast corner passes.

Revision B
----------

make revb-eco on this run's final database maps the tie-break to 27 spare cells and 17 existing cells with
new inputs, 44 gates against 30 (FAIL, as in runs 017 and 022), and the sticky bit to 9 gates. It routes 89
nets again. The rest of the branch ran on its result:

+-----------------------------------+----------------------------------------------------------+
| Check                             | Figure                                                   |
+===================================+==========================================================+
| Instance list (make               | PASS: 307,253 instances in both, 0 removed, 0 added, 0   |
| revb-instances)                   | changed                                                  |
+-----------------------------------+----------------------------------------------------------+
| GDS XOR, filled GDS of both       | PASS: 12 layers below Metal1 identical, base-layer fill  |
| (make revb-xor)                   | included; 13 routing layers differ                       |
+-----------------------------------+----------------------------------------------------------+
| Vector stage setup slack, slow    | revision A +5.233 ns, revision B +4.001 ns; design WNS   |
| corner (make revb-timing)         | +0.398 ns and +0.395 ns                                  |
+-----------------------------------+----------------------------------------------------------+
| Sign-off of revision B            | equivalence, frozen layers and placement, slack, LVS,    |
|                                   | routing and antennas pass; fanout fails on two nets with |
|                                   | nine loads; clock slew and density fail as in revision A |
+-----------------------------------+----------------------------------------------------------+

Revision B's sign-off is incomplete: make signoff ran it before anything had built the patched RTL in
build/revb, so its design, bench, coverage, mutant, gate-level and RTL checks failed on 23 missing files, and
the power, IR drop and macro checks failed with them. From d7a9638 make signoff builds the patched RTL first.
The two nets over the fanout limit are the tie-break's inverted tie (three forced-bit AND2 and every input of
two AND4) and the status flags' reset buffer, which took both sticky break flops. From bcf2c9c the two AND4
take a second inverter of the cluster, so the tie-break is 45 gates, and the flops take the net of the core
reset tree with room that lies nearest to them (run 024).

Run 024 is make revb-eco of bcf2c9c on this run's final database, in a work folder of its own at 4 threads:
the tie-break maps to 45 gates (FAIL), the sticky bit to 9, the sticky break flops go on reset net net32351
58.1 um from its driver, and 90 nets are routed again. ``signoff run signoff/ivtc_revb.toml --only
parasitics,electrical`` on its final database passes all 19 electrical items, fanout included. Its metal
fill, its full sign-off and the other comparisons were not run.

The hand-off step of make signoff passes on this run's databases: for both revisions the GDS, abstract LEF,
Liberty at three corners, netlists, SPEF and SDC were written and checked (worst clock-to-output 4.777 ns
slow, 2.966 ns typical, 1.959 ns fast), and the check fails on its fault case.
