Runs
====

Every run takes the block through OpenROAD-flow-scripts with flow/config.mk in build/flow, at the slow and fast
corners with 8 threads. Timing is read at the slow corner (1.08 V, 125 C) with scan flops, clock gates, 5%
derates and 250 ps of setup uncertainty. On a placed database (make timing-place) the clocks are ideal and hold
is shown before any hold repair. From the clock tree on (make timing-cts, make timing-route) the clocks are
propagated, hold has been repaired, and the hold column gives the worse of the two corners. A routed run is
timed on extracted parasitics, and its DRC count is the detailed router's. Cell area is the standard-cell area
with spares, followed by the utilization over the core less the keep-out.

+-----+-----------+-----------+----------+-----------+-----------+------------+---------+------------------+
| Run | Commit    | Stage     | WNS (ns) | TNS (ns)  | Hold (ns) | Overflow   | DRC     | Cell area        |
+=====+===========+===========+==========+===========+===========+============+=========+==================+
| 001 | e76b5ad   | placement | -3.550   | -2,340.3  | -0.568    | not routed | not run | 1.074 mm2, 63.4% |
+-----+-----------+-----------+----------+-----------+-----------+------------+---------+------------------+
| 002 | 01f12c6   | placement | -2.885   | -12,742.8 | -0.544    | not routed | not run | 1.082 mm2, 63.5% |
+-----+-----------+-----------+----------+-----------+-----------+------------+---------+------------------+
| 003 | a6a8859   | placement | +0.179   | 0         | -0.535    | not routed | not run | 1.081 mm2, 63.5% |
+-----+-----------+-----------+----------+-----------+-----------+------------+---------+------------------+
| 004 | 8a7cd29 + | placement | +0.205   | 0         | -0.443    | not routed | not run | 1.089 mm2, 52.9% |
+-----+-----------+-----------+----------+-----------+-----------+------------+---------+------------------+
| 005 | e1bdcb5 + | placement | +0.060   | 0         | -0.396    | not routed | not run | 1.097 mm2, 53.1% |
+-----+-----------+-----------+----------+-----------+-----------+------------+---------+------------------+
| 006 | eadfdfb + | placement | +0.151   | 0         | -0.394    | not routed | not run | 1.097 mm2, 53.1% |
+-----+-----------+-----------+----------+-----------+-----------+------------+---------+------------------+
| 007 | 966b06e   | placement | +0.098   | 0         | -0.407    | not routed | not run | 1.098 mm2, 53.1% |
+-----+-----------+-----------+----------+-----------+-----------+------------+---------+------------------+
| 008 | 716bbf3 + | placement | -0.014   | -0.014    | -0.373    | not routed | not run | 1.099 mm2, 53.1% |
+-----+-----------+-----------+----------+-----------+-----------+------------+---------+------------------+
| 009 | 716bbf3 + | tree      | +0.066   | 0         | +0.050    | not routed | not run | 1.235 mm2, 55.4% |
+-----+-----------+-----------+----------+-----------+-----------+------------+---------+------------------+
| 010 | 716bbf3 + | global    | +0.058   | 0         | +0.037    | 0          | not run | 1.240 mm2, 55.5% |
|     |           | route     |          |           |           |            |         |                  |
+-----+-----------+-----------+----------+-----------+-----------+------------+---------+------------------+
| 011 | 716bbf3 + | detailed  | -1.33    | -1.70     | -0.22     | 0          | 0       | 1.240 mm2, 55.5% |
|     |           | route     |          |           |           |            |         |                  |
+-----+-----------+-----------+----------+-----------+-----------+------------+---------+------------------+
| 012 | dac5f54 + | global    | -0.03    | -0.03     | +0.050    | 0          | not run | not measured     |
|     |           | route     |          |           |           |            |         |                  |
+-----+-----------+-----------+----------+-----------+-----------+------------+---------+------------------+
| 013 | debd9e0 + | routed,   | -1.19    | -18.89    | +0.053    | 0          | 0       | 1.244 mm2, 53.1% |
|     |           | ECO       |          |           |           |            |         |                  |
+-----+-----------+-----------+----------+-----------+-----------+------------+---------+------------------+
| 014 | c1021d2   | detailed  | stopped  |           |           | 0          | not run | not measured     |
|     |           | route     |          |           |           |            |         |                  |
+-----+-----------+-----------+----------+-----------+-----------+------------+---------+------------------+
| 015 | debd9e0 + | fill      | as 013   | as 013    | as 013    | 0          | 0       | 1.244 mm2, 53.1% |
+-----+-----------+-----------+----------+-----------+-----------+------------+---------+------------------+
| 016 | 46011f7   | sign-off  | -1.768   | -29.47    | +0.048    | 0          | 0       | 1.244 mm2, 53.1% |
+-----+-----------+-----------+----------+-----------+-----------+------------+---------+------------------+
| 017 | aba250c   | ECO,      | -1.863   | -42.05    | -0.078    | 0          | stopped | as 016           |
|     |           | stopped   |          |           |           |            |         |                  |
+-----+-----------+-----------+----------+-----------+-----------+------------+---------+------------------+
| 018 | 610d011 + | global    | -0.088   | -0.21     | +0.015    | 0          | not run | not measured     |
|     |           | route     |          |           |           |            |         |                  |
+-----+-----------+-----------+----------+-----------+-----------+------------+---------+------------------+
| 019 | 7cdc04d + | sign-off  | -0.933   | -3.27     | passes    | 0          | 0       | 1.255 mm2, 53.3% |
+-----+-----------+-----------+----------+-----------+-----------+------------+---------+------------------+
| 020 | 3b402cd + | ECO round | -0.048   | -0.048    | +0.008    | 0          | 0       | as 019           |
|     |           | 1         |          |           |           |            |         |                  |
+-----+-----------+-----------+----------+-----------+-----------+------------+---------+------------------+
| 021 | 4ab30b7 + | sign-off  | +0.398   | 0         | +0.032    | 0          | 0       | 1.256 mm2, 53.3% |
+-----+-----------+-----------+----------+-----------+-----------+------------+---------+------------------+
| 022 | fc8831d   | revision  | -0.933   | not       | not       | 0          | 0       | as 019           |
|     |           | B ECO     |          | measured  | measured  |            |         |                  |
+-----+-----------+-----------+----------+-----------+-----------+------------+---------+------------------+
| 023 | ca68732 + | sign-off  | -0.232   | -1.92     | +0.035    | 0          | 0       | 1.269 mm2, 53.5% |
+-----+-----------+-----------+----------+-----------+-----------+------------+---------+------------------+
| 024 | bcf2c9c   | revision  | not      | not       | not       | 0          | not run | as 021           |
|     |           | B ECO     | measured | measured  | measured  |            |         |                  |
+-----+-----------+-----------+----------+-----------+-----------+------------+---------+------------------+
| 025 | 7feb338   | ECO round | +0.200   | 0         | -0.056    | 0          | 0       | not measured     |
|     |           | 1         |          |           |           |            |         |                  |
+-----+-----------+-----------+----------+-----------+-----------+------------+---------+------------------+
| 026 | 0e1f2c2   | placement | -0.275   | -1.06     | not       | not routed | not run | not measured     |
|     |           | trial     |          |           | measured  |            |         |                  |
+-----+-----------+-----------+----------+-----------+-----------+------------+---------+------------------+
| 027 | 3ebf347   | sign-off  | +0.313   | 0         | +0.041    | 0          | 0       | 1.269 mm2, 53.5% |
+-----+-----------+-----------+----------+-----------+-----------+------------+---------+------------------+
| 028 | 8be1f90   | sign-off  | +0.313   | 0         | +0.039    | 0          | 0       | 1.269 mm2, 53.5% |
+-----+-----------+-----------+----------+-----------+-----------+------------+---------+------------------+
| 029 | 90683f7 + | revision  | not      | not       | not       | as 027     | not run | as 027           |
|     |           | B equiv   | measured | measured  | measured  |            |         |                  |
+-----+-----------+-----------+----------+-----------+-----------+------------+---------+------------------+
| 030 | 8be1f90 + | ECO round | +0.310   | 0         | +0.031    | 0          | stopped | not measured     |
|     |           | 1         |          |           |           |            |         |                  |
+-----+-----------+-----------+----------+-----------+-----------+------------+---------+------------------+
| 031 | 8be1f90 + | ECO round | +0.175   | 0         | -0.030    | 0          | not run | not measured     |
|     |           | 1         |          |           |           |            |         |                  |
+-----+-----------+-----------+----------+-----------+-----------+------------+---------+------------------+
| 032 | d596396   | sign-off  | +0.328   | 0         | +0.029    | 0          | 0       | 1.270 mm2, 53.5% |
+-----+-----------+-----------+----------+-----------+-----------+------------+---------+------------------+
| 033 | d596396 + | revision  | not      | not       | not       | as 028     | 0       | as 028           |
|     |           | B ECO     | measured | measured  | measured  |            |         |                  |
+-----+-----------+-----------+----------+-----------+-----------+------------+---------+------------------+
| 034 | 3fff8d4   | sign-off  | +0.328   | 0         | +0.029    | 0          | 0       | 1.270 mm2, 53.5% |
+-----+-----------+-----------+----------+-----------+-----------+------------+---------+------------------+
| 035 | d596396 + | ECO round | +0.317   | 0         | +0.031    | 0          | 0       | as 032           |
|     |           | 1         |          |           |           |            |         |                  |
+-----+-----------+-----------+----------+-----------+-----------+------------+---------+------------------+
| 036 | d596396 + | revision  | not      | not       | not       | as 032     | as 032  | as 032           |
|     |           | B gatesim | measured | measured  | measured  |            |         |                  |
|     |           | fault     |          |           |           |            |         |                  |
+-----+-----------+-----------+----------+-----------+-----------+------------+---------+------------------+
| 037 | e7e0ea2   | sign-off  | +0.332   | 0         | +0.030    | 0          | 0       | 1.270 mm2, 53.5% |
+-----+-----------+-----------+----------+-----------+-----------+------------+---------+------------------+
| 038 | 9df3bd2   | revision  | -1.299   | not       | +0.030    | as 037     | 0       | as 037           |
|     |           | B ECO     |          | measured  |           |            |         |                  |
+-----+-----------+-----------+----------+-----------+-----------+------------+---------+------------------+
| 039 | 4ff1825   | revision  | +0.044   | not       | +0.030    | as 037     | 0       | as 037           |
|     |           | B ECO     |          | measured  |           |            |         |                  |
+-----+-----------+-----------+----------+-----------+-----------+------------+---------+------------------+
| 040 | 8cb5595   | sign-off  | +0.324   | 0         | +0.026    | 0          | 0       | 1.269 mm2, 53.5% |
+-----+-----------+-----------+----------+-----------+-----------+------------+---------+------------------+
| 041 | 3db1d80 + | ECO round | +0.317   | 0         | +0.035    | 0          | 0       | as 037           |
|     |           | 1         |          |           |           |            |         |                  |
+-----+-----------+-----------+----------+-----------+-----------+------------+---------+------------------+
| 042 | 8cb5595   | revision  | +0.332   | not       | +0.030    | as 037     | 0       | as 037           |
|     |           | B ECO     |          | measured  |           |            |         |                  |
+-----+-----------+-----------+----------+-----------+-----------+------------+---------+------------------+
| 043 | f75a209   | global    | not      | not       | not       | not        | not run | not measured     |
|     |           | route,    | measured | measured  | measured  | measured   |         |                  |
|     |           | stopped   |          |           |           |            |         |                  |
+-----+-----------+-----------+----------+-----------+-----------+------------+---------+------------------+
| 044 | a5f492c + | ECO round | -0.379   | -1.884    | -0.006    | 0          | not run | 1.264 mm2, 53.4% |
|     |           | 1, ended  |          |           |           |            |         |                  |
|     |           | in round  |          |           |           |            |         |                  |
|     |           | 2         |          |           |           |            |         |                  |
+-----+-----------+-----------+----------+-----------+-----------+------------+---------+------------------+
| 045 | e6e1156   | bench     | not      | not       | not       | not routed | not run | not measured     |
|     |           | runs      | measured | measured  | measured  |            |         |                  |
+-----+-----------+-----------+----------+-----------+-----------+------------+---------+------------------+
| 046 | 66fc37c,  | ECO round | -0.407   | -1.158    | -0.006    | 0          | 0       | as 044           |
|     | 960b1b9   | 1; round  |          |           |           |            |         |                  |
|     |           | 2 stopped |          |           |           |            |         |                  |
+-----+-----------+-----------+----------+-----------+-----------+------------+---------+------------------+
| 047 | 67e97d2   | routed;   | -0.076   | -0.126    | -0.332    | 0          | 0       | 1.272 mm2, 53.5% |
|     |           | ECO       |          |           |           |            |         |                  |
|     |           | stopped   |          |           |           |            |         |                  |
+-----+-----------+-----------+----------+-----------+-----------+------------+---------+------------------+
| 048 | dfab34d   | sign-off, | +0.353   | 0         | +0.041    | 0          | 0       | 1.273 mm2, 53.6% |
|     |           | both      |          |           |           |            |         |                  |
|     |           | revisions |          |           |           |            |         |                  |
|     |           | FAIL      |          |           |           |            |         |                  |
+-----+-----------+-----------+----------+-----------+-----------+------------+---------+------------------+
| 049 | c106e72,  | ECO round | +0.062   | 0         | +0.053    | 0          | 0       | not measured     |
|     | a7c217a   | 1, GDS;   |          |           |           |            |         |                  |
|     |           | revision  |          |           |           |            |         |                  |
|     |           | B ECO     |          |           |           |            |         |                  |
|     |           | stopped   |          |           |           |            |         |                  |
+-----+-----------+-----------+----------+-----------+-----------+------------+---------+------------------+
| 050 | 6358a5d,  | ECO round | +0.126   | 0         | +0.055    | 0          | 0       | not measured     |
|     | 56d4970   | 1, GDS,   |          |           |           |            |         |                  |
|     |           | sign-off  |          |           |           |            |         |                  |
|     |           | partial;  |          |           |           |            |         |                  |
|     |           | revision  |          |           |           |            |         |                  |
|     |           | B ECO     |          |           |           |            |         |                  |
+-----+-----------+-----------+----------+-----------+-----------+------------+---------+------------------+
| 051 | b4bf0dc   | revision  | not      | not       | not       | not routed | not run | as 050           |
|     |           | B map on  | measured | measured  | measured  |            |         |                  |
|     |           | placement |          |           |           |            |         |                  |
+-----+-----------+-----------+----------+-----------+-----------+------------+---------+------------------+
| 052 | 13a6aac,  | sign-off, | +0.011   | 0         | +0.087    | 0          | 0       | 1.306 mm2, 54.1% |
|     | 892271d   | both      |          |           |           |            |         |                  |
|     |           | revisions |          |           |           |            |         |                  |
|     |           | OPEN      |          |           |           |            |         |                  |
+-----+-----------+-----------+----------+-----------+-----------+------------+---------+------------------+
| 053 | 56a9617   | ECO round | +0.164   | 0         | +0.028    | 0          | 0       | 1.288 mm2, 53.8% |
|     |           | 1, not    |          |           |           |            |         |                  |
|     |           | signed    |          |           |           |            |         |                  |
|     |           | off       |          |           |           |            |         |                  |
+-----+-----------+-----------+----------+-----------+-----------+------------+---------+------------------+

Runs 001 to 003 used the specification's outline of 2,640 x 1,890 um, and runs 004 to 012 the derived
outline of 2,894.4 x 2,067.66 um. A commit marked + means that the run also had changes that were not yet
committed: the window fetch and register file rework in runs 004 to 006, and the scan stitching in run 008,
which ran on run 007's RTL. Runs 009 to 012 continue from run 008's
database with the tree and routing hooks, before they were committed. Run 013 is the first run on the
outline derived at RTL freeze (core 2,960.64 x 2,113.02 um), through the routed-database ECO to GDS, with
the ECO and fill changes that commits fcc5bdb to 964e0dc then committed; its
figures are the flow's final report, on nominal extraction. Its build folder is gone, and run 016 rebuilt
it with equal figures. Run 015 took run 013's routed database through fill again with flow/fill_keepout.tcl
before it was committed. Run 017 rebuilt run 016's layout and stopped in its ECO stage. Run 018 is two trials to global route on
run 017's synthesis (610d011 with the settings of 7cdc04d; its row is trial B, timed again by make stage-timing).
Run 019 is make signoff on a clean clone of 7cdc04d, brought to 6fe1017 before its ECO; its WNS, TNS and hold
are sign-off's, whose other checks had not finished when the row was written. Run 020 is the ECO stage alone on run 019's routed database, with estimates for the nets it changes; its
row is the extraction after the first round (sign-off's extraction, 020_eco_rounds.rst). Run 021 is make signoff on a clean clone of 4ab30b7, restarted from its routed database at 1af7de0, brought
to ec102d7 during its ECO and resumed after its fill step; its row is its sign-off, whose kit deck finds 18
density violations and no other (021_make_signoff.rst). Run 022 is revision B's
ECO on run 019's final database (022_revb_on_final.rst). Run 023 is make signoff on a clean clone of 572b672,
brought to ca68732 and started again from its tree stage, and resumed at 91a96c9 after its ECO; its row is
its sign-off, whose kit deck finds one violation, TopMetal2 density (023_make_signoff.rst). Run 024 is revision B's ECO of bcf2c9c on run 021's final
database, in a work folder of its own, checked for fanout by the sign-off command (021_make_signoff.rst). Run 025
is the ECO stage of 7feb338 on run 023's routed database; its row is its first round's extraction, and its
second round was running when the row was written (025_eco_diode_fanout.rst). Run 026 is a placement trial of
buffer trees on run 023's global placement, timed on placement estimates before detailed placement
(026_fanout_trees.rst). Run 028 is make signoff on a clean clone of 8be1f90, on a machine shared with runs 029
to 031; its row is its sign-off (028_make_signoff.rst). Run 029 is single sign-off classes on run 027's databases, with trial copies of the
revision B configuration and the ECO's new flop names before they were committed (029_revb_equivalence.rst).
Runs 030 and 031 are the ECO stage alone on run 027's routed database with two versions of the register clock
balance before it was committed; their rows are the first round's extraction, run 030's second round stopped
in global routing, and run 031's second round ended with setup +0.311 ns and fast hold -0.015 ns
(030_eco_clock_spread.rst). Run 035 is the ECO stage alone on run 032's routed database with the register moves of stranded clock leaves
before they were committed; its row is the first round's extraction (035_eco_sink_moves.rst). Run 036 is make revb-gatesim-fault on run 032's databases before the target was
committed (036_revb_gatesim_fault.rst).
Run 016 is make signoff on a clean checkout; its WNS, TNS and hold are sign-off's
(slow corner for setup, the worst corner for hold), and its DRC column is the detailed router's, while the
kit's deck finds 15 density violations (016_make_signoff.rst). Run 044's clone took four revision B files from dca7663 for its revision B steps, which it did not
reach. Run 047 ran in run 046's clone and build folder, from its tree database. Run 049 is make signoff on a
clean clone of c106e72, brought to b382899 before its ECO and restarted from the ECO at a7c217a; its row is
the ECO's extraction after its one round (fast hold timed alone), which sign-off's slack class repeats
(+0.062 and +0.053 ns), and the flow's DRC count.

Records
-------

* :doc:`sad_columns`: the SAD column count from trial synthesis.
* :doc:`mutants_first`: the first mutant runs, a netlist-simulation mismatch and five survivors.
* :doc:`001_first_synthesis`: the design is twice the planned size.
* :doc:`001_keepout_grid`: keep-out blockages, row cutting and supply connections.
* :doc:`002_scan_swap`: scan flops from synthesis, and the crossings named by register.
* :doc:`003_placed_timing`: the test controls' multicycle in the flow mode and the placement repair.
* :doc:`004_outline`: the outline derived from the placed cell area.
* :doc:`005_spares_vector_stage`: spare pitch, vector stage reserve and a clean check_setup.
* :doc:`007_committed_rtl`: the CI target's duration (run 006) and the committed RTL (run 007).
* :doc:`008_scan_chains`: nine scan chains stitched by location after global placement, and their check.
* :doc:`009_clock_tree`: the clock tree, memory clocks on register leaves, and the repair after it.
* :doc:`010_global_route`: layer adjustments for the router, no overflow, and timing at global route.
* :doc:`011_detailed_route`: a clean detailed route, and extracted timing 1.33 ns short on long nets across a
  memory row and slow memory write clocks.
* :doc:`012_write_clock_gates`: write clock gates moved beside their memories before the tree.
* :doc:`013_first_signoff_trial`: the first sign-off trial on run 011, the routed-database ECO, and the
  outline derived again.
* :doc:`014_decap_before_route`: decap cells before detailed routing left no room for antenna diodes.
* :doc:`015_fill_keepout`: metal fill taken out of the keep-out.
* :doc:`016_make_signoff`: make signoff from a clean checkout, 156 minutes, the sign-off command's eight
  failures and what each needs.
* :doc:`017_rebuild_eco`: run 016's layout rebuilt, its timing by stage, and the ECO stage stopped by diodes
  placed ahead of its route (DRT-1231).
* :doc:`017_density`: where the density windows lie, and the fill stage.
* :doc:`018_search_region`: corner parasitics, the search region and the clock tree, judged at global route.
* :doc:`019_make_signoff`: make signoff with the closure flow, to GDS.
* :doc:`020_eco_rounds`: the ECO's changed nets on wire load models, its estimates, and its rounds.
* :doc:`021_make_signoff`: the stage table, the layer capacitance fit, and the ECO in two rounds.
* :doc:`022_revb_on_final`: revision B's ECO on a final database, its gate counts, instance list and timing.
* :doc:`023_make_signoff`: the fitted layer values bring global route within 0.335 ns of the routed database;
  the ECO loses setup to antenna diode fanout; sign-off passes density and clock slew and fails setup and
  TopMetal2 density.
* :doc:`025_eco_diode_fanout`: the ECO with the diode fanout repair extracts +0.200 ns after one round.
* :doc:`026_fanout_trees`: balanced buffer trees for the resizer's fanout chains, not adopted.
* :doc:`027_make_signoff`: make signoff from a clean clone with the diode fanout repair at global route and
  in the ECO: setup passes at sign-off (+0.313 ns); TopMetal2 density, the clock tree's spread and one memory
  clock stay open, and revision B's rtl class fails.
* :doc:`028_make_signoff`: make signoff of 8be1f90 repeats run 027 up to the ECO; the ECO's open delay chains
  bring every memory clock within 0.25 ns, and both revisions end SIGNOFF OPEN.
* :doc:`029_revb_equivalence`: revision B's rtl and equiv classes on run 027's databases; the rtl class's
  pairing breaks at any difference, and equiv against a synthesis of the patched RTL proves every register
  but cadence_break.
* :doc:`030_eco_clock_spread`: the ECO moves late branches of the clock tree to earlier nets; one pass brings
  the register spread from 0.796 to 0.615 ns (scaled extraction), a second pass makes it worse.
* :doc:`032_make_signoff`: make signoff of d596396 with the ECO's leaf balance: the register spread falls
  from 0.737 to 0.602 ns, behind six registers of two line clock leaves.
* :doc:`033_revb_cadence_break`: cadence_break differs only in states with two one-hot bits set; with the
  ECO's new function equiv and rtl prove every register, and the pulse moves beside the lock register for
  the antenna rule.
* :doc:`034_make_signoff`: make signoff of 3fff8d4 repeats run 032's revision A; revision B's sign-off, with
  the new cadence_break, is open on TopMetal2 density alone.
* :doc:`035_eco_sink_moves`: the registers of clock leaves that no tap brings nearer move to earlier leaves
  of their tree; on run 032's routed database the ECO's register spread falls from 0.615 to 0.448 ns.
* :doc:`036_revb_gatesim_fault`: revision B's runs ties and sticky fail on revision A's synthesis and final
  netlist of run 032 from every start, and the check fails on revision B's netlists.
* :doc:`037_make_signoff`: make signoff of e7e0ea2, the release run: with the ECO's register moves make
  clock-skew passes (0.450 ns), both sign-offs are open on TopMetal2 density alone, and the tie-break takes
  45 gates against 30.
* :doc:`038_revb_tie_compares`: revision B's tie rule moves into the argmin's last two compares; the first
  mapping takes 14 gates and proves every register, but misses setup by 1.30 ns on wires between three
  spare groups.
* :doc:`039_revb_tie_mux`: a MUX2 after each existing bit 0 term, with each compare's spares in one group,
  passes setup by 0.044 ns; the merge compare's NOR3 now drives a long wire.
* :doc:`040_make_signoff`: make signoff of 8cb5595, the release 1.1 run: the tie-break takes 14 gates and
  make revb-eco passes, no clock buffer drives nothing, and both sign-offs are open on TopMetal2 density
  alone.
* :doc:`041_idle_clock_buffers`: the ECO removes 19 clock buffers that drive nothing on run 037's routed
  database, with setup, hold and the clock spread kept.
* :doc:`042_revb_tie_majority`: the merge compare in majority form keeps revision B's setup at +0.332 ns on
  run 037's database; the compares keep 0.46 ns or more.
* :doc:`043_stopped_for_class_v`: make signoff of f75a209, stopped at global route when a review of the new
  class rule showed that video blocks left out keep a lock on video; revision B's ECO still mapped on its
  synthesis.
* :doc:`044_make_signoff`: make signoff of a5f492c, the new RTL: revision B's ECO needs the new synthesis's
  form of the merge compare; the routed database reads -1.224 ns and the ECO's first round -0.379 ns
  extracted against +0.313 ns estimated; the run ended in its second round.
* :doc:`045_pan_overlay_runs`: the bench runs pan and overlay fail on release 1.1's RTL and pass on the new
  one.
* :doc:`046_make_signoff`: make signoff of the new RTL, restarted at the ECO with the moved clock nets
  estimated: the first round extracts within 0.03 ns of run 044's, the second cannot pass, and the window
  fetch paths lose 1.7 ns from global route to routing on weak drivers of long nets across the ref3 macro.
* :doc:`047_global_route_slew`: slews held to 0.75 ns at global route take the routed database from -1.224 to
  -0.076 ns of setup, and leave hold misses of up to 0.332 ns; the ECO stops with GRT-0703 in its first round.
* :doc:`048_make_signoff`: the ECO's setup repair without buffer removal runs through both rounds and closes
  setup and hold; the first layout of the new RTL fails sign-off in revision A on one SRAM output's load,
  which the ECO's limit count misses, and in revision B on that load, two fanouts and the tie-break's setup.
* :doc:`049_make_signoff`: make signoff of the cadence lock change; the ECO's own limit check finds six pins
  that OpenSTA's count calls clean, and the clock nets that the ECO moves had been timed with no wire.
* :doc:`050_make_signoff`: make signoff of the present RTL repeats run 049 to the routed database; the ECO
  closes in one round with 1.3 ns held for revision B on the argmin, and revision B's new map runs on the
  final database in 19 and 13 gates; both sign-offs were unfinished at landing.
* :doc:`051_revb_tie_map`: revision B's tie-break mapped on the present netlist's NAND3 and NOR3 compares;
  with the merge compare's inputs made from the registers, 19 gates lose 0.69 ns at best_sad on the clock
  tree database where release 1.1's form lost 1.30; equiv passes on each rewired copy and fails on revision A.
* :doc:`052_make_signoff`: make signoff with a diode beside every memory input and every gate that a memory
  drives, and spare diodes for revision B; both revisions end SIGNOFF OPEN on the TopMetal2 row alone and the
  GDS antenna check marks no memory pin, but utilization, the register spread and one clock leaf fail the
  project's checks.
* :doc:`053_diodes_before_tree`: the flow with the memories' diodes placed before the clock tree and a
  memory input's own nearby driver counted as its protection: 1,064 diodes, 53.8% from global route to the
  ECO, no clock net over 8 loads, the spread 0.675 ns before the ECO and 0.420 ns after it, and the strict
  GDS antenna check clean at the memories on the routed database; not a make signoff run.
* :doc:`revision_b_cones`: the gate counts of the two revision B changes.

The picture ivtc_placed.png shows run 044 after detailed placement, with the macros in blue, the search engine
in orange, the residual unit in green, the record store in purple, statistics and cadence in teal, registers
in brown, the ingests and bands in yellow, spares in red, the pins by interface (current field blue, DMA green,
records and decisions purple, registers brown, clocks and test black) and the keep-out hatched. Unnamed gates
take the colour of the named cells on their nets. It is made by make place-image. ivtc_routed.png shows run
052 (revision A) after its ECO and the flow's fill, as the flow's final report draws it (make route-image).
