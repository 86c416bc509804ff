# ivtc: motion-compensated inverse telecine analyzer

`ivtc` is the inverse telecine analyzer of a broadcast film-to-file transcoder. It takes the scaler's
decimated luma (480 x 270 per field) and the two previous fields from the frame store, matches every
16 x 4 block of field n against field n-2 with a 33-column SAD engine, compares the block with field n-1
at zero displacement and at half the vector, and decides per field whether the field pairs with the
previous one, the next one or neither. It reports the 3:2 or 2:2 phase and lock, streams one record per
block to the deinterlacer and sends one decision word per field. The block is one flat level in IHP SG13G2
with a 108 MHz core clock, a 50 MHz register clock and twelve kit SRAMs.

![Placement of run 044, the layout of the present RTL: macros blue, search engine orange, residual unit green, record store purple, statistics and cadence teal, registers brown, memory ingests yellow, spares red, pins by interface, keep-out hatched](runs/ivtc_placed.png)

The picture shows run 044 (commit a5f492c) after detailed placement (`make place-image`), with the twelve macros in three
columns of four, the units in their bands and corridors, and the pins on their sides: the current field on the west
(blue), the DMA streams on the north (green), the record and decision links on the east north of the keep-out
(purple) and the register port on the south west of it (brown). Clock and test pins are black, and the
keep-out for the chip's fuse bank is hatched at the south-east corner. The routed layout of run 040 (release 1.1,
after its ECO) is [runs/ivtc_routed.png](runs/ivtc_routed.png). The specification is [doc/plan.rst](doc/plan.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), the unit interfaces in
[doc/units.rst](doc/units.rst), the review of the plan is [doc/design_review.rst](doc/design_review.rst), and
the notes for chip integration are [doc/integration.rst](doc/integration.rst).

## Targets and results

**The RTL changed after release 1.1, and its new layout is not complete.** From commit a5f492c the residual
unit rounds the half vector half away from zero, so that a film panning left is classed like its mirror
image, and the cadence unit classes each field from the verdict counts and the blocks' verdict histories
(class V for video, video blocks left out of a film's class); the bench runs `pan` and `overlay` cover both
and fail on release 1.1's RTL. Runs 044 and 046, `make signoff` of a5f492c and later commits, ended in
the second round of the routed-database ECO ([runs/044_make_signoff.rst](runs/044_make_signoff.rst),
[runs/046_make_signoff.rst](runs/046_make_signoff.rst)): the window fetch paths read -1.224 ns on the routed
database and still -0.407 ns after the first round, so no sign-off of either revision of the new RTL has
run. Run 047 repeats the flow from global route with slews held to 0.75 ns there (commit 67e97d2): its routed
database reads -0.076 ns of setup, and hold misses by 0.182 ns at the fast corner and 0.332 ns at the slow one
([runs/047_global_route_slew.rst](runs/047_global_route_slew.rst)), and its ECO stopped in the first round's
setup repair with a global router error (GRT-0703) whose cause is not yet found.
**The table below is still release 1.1's: run 040's figures, of the RTL before a5f492c and its layout.** No
release is marked on the new RTL.

**Release 1.1 is commit 8cb5595**, the commit that run 040 was made on: `make signoff` on a clean clone of
8cb5595 in 224 min ([runs/040_make_signoff.rst](runs/040_make_signoff.rst), verdict lines in
[runs/040_signoff.txt](runs/040_signoff.txt)), and `runs/signoff.csv` was recorded by it. Release 1.0 was
commit e7e0ea2 (run 037). Release 1.1 maps revision B's tie-break in 14 gates and removes the clock buffers
that drove nothing. Its revision B ECO script, which its synthesis needs, stays in eco/release-1.1 and runs
at 8cb5595. Both releases ship with their open items: **neither revision is signed off** (neither ends
SIGNOFF PASS), and the one item open in either is the TopMetal2 density 'tool:' row.

In release 1.1, revision A is routed to GDS with the RTL of commit 2f60385. Its sign-off ends SIGNOFF OPEN: 27
classes pass, and drc stays open on TopMetal2 density alone under a 'tool:' row, because the command runs
the kit's density rules on every layer of the block while TopMetal2 belongs to the chip (requirements,
section 6); `make check-floorplan-final` stands in (no TopMetal2 shape in the block). Every project check
and its fault case passes, among them the clock spread of `make clock-skew` (0.441 ns) and `make
idle-clock-buffers` (no clock buffer drives nothing).

Release 1.1's revision B, the metal-only ECO on revision A's final database, ends SIGNOFF OPEN with 28 classes passed and
drc open on the same TopMetal2 'tool:' row; equiv and rtl prove every register, and the frozen class and the
instance goals pass. `make revb-eco` passes: the tie-break takes 14 gates and the sticky bit 12, against the
limit of 30 each, which the sign-off command does not judge. The figures are the sign-off command's unless
the row names a project check.

| Target | Specification | Run 040 (`make signoff` of 8cb5595) |
|---|---|---|
| Core clock, slow corner | 108 MHz (9.259 ns) | setup WNS +0.324 ns, TNS 0 |
| Hold, all corners and modes | no violation | worst +0.026 ns (fast corner) |
| Shift mode | both clocks at 25 MHz | setup +3.283 ns, hold +0.026 ns |
| Throughput | at most 352 cycles a block | 328 cycles a block |
| Size | about 31,000 placed cells | 110,237 cells in the netlist, 51,152 logic cells without buffers and ties, 78,241 placed cells |
| Die | 1.4:1, 53% utilization, locked at 6,366,100 um2 | 2,980.8 x 2,135.7 um, 6,366,095 um2 |
| Utilization | 53%, spares included | 53.5% of the core less the keep-out (`make check-floorplan-final`), 52.8% of the whole core |
| Spares | 2 to 3%, at most 150 um from any logic | 2.70% in 208 groups, farthest logic 118.4 um (`make check-floorplan-final`) |
| Clock tree | fanout at most 8; clock-pin slew at most 150 ps at typical; memory clocks within 0.25 ns of the registers around them; the plan's mean insertion at most 3.5 ns and register spread at most 0.5 ns (slow) | slew 49.3 ps; port skew 0.192 ns against 0.5 ns; `make clock-skew`: spread 0.441 ns, mean 2.858 ns, memory clocks within +0.213 ns (passes); fast corner spread 0.319 ns (passes); `make idle-clock-buffers`: 0 clock buffers drive nothing |
| Static IR drop | at most 3% a rail | 0.198% VDD, 0.145% VSS |
| Slew, capacitance, fanout | Liberty limits, fanout 8 | 0 pins over at every corner; worst slew 0.523 ns against 0.595 ns (SRAM A_DIN) |
| DRC | the kit's rules, density included | TopMetal2 density 0% against 25% (TM2.c, 'tool:' pending row); every other rule passes |
| Routing, antennas, LVS | clean | 0 violations, 0 opens, 0 shorts, 0 antenna nets, LVS passes |
| TopMetal2 | left to the chip | none (`make check-floorplan-final` passes) |
| Scan | 9 chains, shift through every chain | 8 chains of 1,104 to 1,105 flops and one of 67; `make scan-shift` and its fault case pass |
| Coverage, mutants | 90% lines and branches; 26 of 30 mutants, 14 of 20 in control | 99.57% lines, 98.71% branches; 30 of 30 mutants, 19 of 20 in control |
| Power | reported | 104.92 mW (workload, typical) |
| Revision B changes | at most 30 gates each, metal only | tie-break 14, sticky bit 12 (`make revb-eco` passes); no cell added, removed, moved or resized |
| Revision B sign-off | same limits, proved against the changed RTL | SIGNOFF OPEN, drc alone (TM2.c): setup +0.325 ns, hold +0.027 ns; equiv 8,503 of 8,503 and rtl 8,519 of 8,519 registers proved; frozen and instance goals pass; through the two changed compares setup 0.640 and 0.461 ns in B against 1.590 and 1.557 ns in A (slow), hold 0.582 ns or more in both (fast), vector stage 4.995 ns in B and 4.994 ns in A (`make revb-timing`); 104.86 mW |
| Revision B checks | bench, XOR, instance list, hand-off | revb-bench, revb-gatesim-fault (ties in each of its nine differing cases), revb-xor, revb-instances, idle-clock-buffers, handoff and their fault cases pass |

## Test command

    make ci

CI calls it through `.ci/run`, which checks that the tools are installed first. It runs the sign-off
command on the sources (`lock`, `design`, `bench`, and `coverage` with `mutants` beside the flow), the flow
through global and detailed placement with a check of its logs (`scripts/check_flow_logs.sh`),
`signoff run --early` on the placed database, the floorplan and scan check (`scripts/check_floorplan.tcl`)
on the placed database and on a deliberately damaged copy, where it must fail, and the four-state check
(`scripts/xcheck.sh`, Icarus) on the RTL and on a copy with a flop's reset removed, where it must fail. Its
last line is `ci: N passed, M failed`. It took 36 minutes through `.ci/run` on a clean clone of commit
76ad46e with an empty HOME, beside the flow of run 044 (10 passed, 0 failed).

## Sign-off

    make signoff

rebuilds the block from the checkout to GDS (`make gds`), adds the base-layer and metal fill of the kit's
generators to the GDS (`make fill`, mk/fill.mk), and checks that the supply feed points (`make power-sources`)
equal the committed `signoff/ivtc.sources.toml`. Two branches then run side by side. The first runs
`signoff run signoff/ivtc.toml --record` in full (a step passes only on SIGNOFF PASS) and the project's own
checks, each beside its fault case: the scan shift simulation (`make scan-shift`, `make scan-shift-fault`),
the four-state reset check (`make xcheck`, `make xcheck-fault`), utilization, spares, pin sides, keep-out and
macro orientation (`make check-floorplan-final`, `make check-floorplan-fault`), and clock skew and insertion
delay at each corner (`make clock-skew`, `make clock-skew-fault`), clock buffers that drive nothing (`make
idle-clock-buffers`, `make idle-clock-buffers-fault`), and revision B's new bench runs on revision A's
netlists, where they must fail (`make revb-gatesim-fault`). The second builds revision B on revision A's
final database (`make revb-eco`), fills its metals again over revision A's base-layer fill, synthesizes
the patched RTL (`make revb-synth`), runs `signoff run signoff/ivtc_revb.toml --record`, the vector stage timing of both revisions, the instance list
and GDS comparisons with their fault cases, revision B's bench runs and their fault case, and then
`make handoff` and `make handoff-fault` for both revisions. Every step writes one verdict line to
`build/signoff-verdicts.txt`, and the last lines give each revision's verdict and the count of failed steps.

The routed-database ECO (flow/route_eco.tcl) repairs on sign-off's own extraction. A net that it changes is
estimated from placement with the corner values of flow/parasitics.tcl, never by wire load models, which
had hidden 1.1 ns in run 019 ([runs/020_eco_rounds.rst](runs/020_eco_rounds.rst)). Drivers of the slew and
capacitance misses that repair_design leaves are upsized, or buffered where no stronger size exists; setup
keeps 0.3 ns for the reroute. A memory clock pin, or its write clock gate, that misses its registers by more
than 0.15 ns moves to a clock net of its tree that brings it nearer (first used in run 025). In the first round
a buffer of the tree whose registers arrive more than 0.43 ns after the earliest moves to an earlier net of
its own tree within 400 um; on run 027's routed database that took the register spread from 0.796 to 0.615
ns on the ECO's scaled extraction (runs 030 and 031,
[runs/030_eco_clock_spread.rst](runs/030_eco_clock_spread.rst)), and run 032 was its first full run. The
registers of a leaf that no tap brings nearer then move one by one to the nearest register net of the same
tree within 200 um that arrives early enough; on run 032's routed database that took the ECO's spread from
0.615 to 0.448 ns (run 035, [runs/035_eco_sink_moves.rst](runs/035_eco_sink_moves.rst)), and run 037 is its first full run
(spread 0.450 ns). At global route, flow/global_route_post.tcl holds slews to 0.75 ns (a 70% margin on the Liberty limit of
2.5 ns) before the antenna diode passes, because the window fetch's long nets across the ref3 macro,
driven at 1.1 to 1.6 ns of slew, extract 1.2 to 1.6 times their global-route capacitance and cost run 046 1.7
ns from global route to routing (from 67e97d2, first used in run 047). Nets whose clock pins moved keep the placement estimate, which has the wire to each new pin, until the
round's own extraction (from 960b1b9; on the routed database of runs 044 and 046 the moves' register
spread read 0.438 ns on the old extraction and 0.373 ns estimated, and the memory clocks +0.214 and -0.248
ns, [runs/046_make_signoff.rst](runs/046_make_signoff.rst)). After the moves of each round, every clock buffer or inverter that drives nothing goes,
and the search repeats for the buffers above it (from 3db1d80; 19 buffers in runs 040 and 041,
[runs/041_idle_clock_buffers.rst](runs/041_idle_clock_buffers.rst)). The resizer counts
antenna diodes as fanout, and sign-off does not: a net that its diodes take over the limit of 8 moves its
loads with the most setup slack behind buffers of its own (flow/diode_fanout.tcl), at global route
(flow/global_route_post.tcl, from 83e3778, first used in run 027) and again in each ECO round, so that
repair_design does not split it on a Steiner estimate, which cost run 023 its setup. Each round routes the
changed nets again, extracts its own result, and judges it, fast hold with the fast corner timed alone; a
second round follows while any class fails.

The scan shift simulation shifts both domains together at 25 MHz (`reg_clk` half a period after `clk`) and
checks every flop against the position in its chain that the stitching wrote into 3_3_place_gp.odb, and the
pattern again at `scan_out`. Its fault cases are a cut chain, a held reset, a swapped pair of flops and a flop
on the other clock.

`make stage-timing STAGE=place|cts|grt|route|final` gives the worst path of each class at a stage, on the
parasitics that the stage has (global routes made again, or sign-off's extraction). Every stage estimates
with flow/parasitics.tcl, which scales wire capacitance by corner as sign-off does. `make layer-cap-fit`
fits the capacitance per micron of each layer to an extraction of a routed database; from commit fc8831d
flow/parasitics.tcl carries that fit (Metal5 0.179 fF/um where the platform gives 0.086), which run 023 is
the first full run to use ([runs/021_make_signoff.rst](runs/021_make_signoff.rst)).

What still fails stands in `signoff/pending`, one row each with its figure and cause: the two TopMetal2
density rows, one for each revision. They start with 'tool:': the sign-off command runs the kit's density rules on every layer of the
block and offers no way to leave TopMetal2 to the chip, so `make check-floorplan-final` stands in for them
(no TopMetal2 shape, fill included, with its fault case). `runs/signoff.csv` holds run 040's figures of
both revisions, written by the sign-off runs of its `make signoff`.

## Revision B

Revision B is built from the same checkout. `make revb` copies `rtl/`, `model/` and `tb/` to `build/revb` and
applies the RTL changes in `eco/` and the model and bench changes in `eco/bench/`; the bench's `+revision=B`
switches the model. `make revb-bench` runs the twelve bench runs of `design_revb.json` (the first ten of revision A's
twelve, and `ties` and `sticky`; the command takes at most twelve runs, so `pan` and `overlay` are in
revision A's list alone) through `signoff run signoff/ivtc_revb.toml --only lock,design,bench`, and
`make revb-bench-fault` checks that `ties` and `sticky` fail on revision A's RTL, `ties` with a record
mismatch in each of its tie cases that differ between the revisions, and that `sticky` fails on a copy whose
STATUS read wins over a lock drop. `make revb-gatesim-fault` runs `ties` and `sticky` through the gatesim
class (`signoff run signoff/ivtc_revb.toml --only gatesim`, revision B's bench and model) on revision A's
synthesis and final netlist, and checks that all sixteen runs (two runs, two netlists, four starts) fail
with the missed change's message, every `ties` run in each tie case that differs. `make revb-eco` is the
metal-only ECO (flow/revb_eco.tcl) on revision A's final database: it finds the gates that it changes by
query from the registers, stops on any structure that it does not expect, rewires spares and existing cells,
routes the changed nets again, prints the gate count of each change and fails over 30. `make revb-instances`
and `make revb-xor` compare the two databases' instance lists and the two GDS files layer by layer (no
difference allowed below Metal1), each with a fault case (`-fault`), and `make revb-timing` gives the vector
stage's setup slack and the setup and hold slack through the two compares that the tie-break changes, before
and after, each corner in a session of its own. Revision B's full sign-off is `signoff run signoff/ivtc_revb.toml`, with a
`[frozen]` table against revision A's final database. Its equiv class holds the layout to a synthesis of the
patched RTL (`make revb-synth`, the flow's own synthesis with the scan pins connected), and its rtl class to
the patched RTL itself.

## Hand-off

`make handoff` writes, for each revision, the GDS, an abstract LEF (keep-out free of pins and obstruction,
supply pins on TopMetal1), Liberty models at the slow, typical and fast corners (one corner per session),
the netlist with and without supply pins, SPEF per corner and the SDC per mode, checks every view, and
copies the revision B ECO script beside revision B's views; `make handoff-fault` shows the check failing on
a LEF with a pin in the keep-out. The views stay in build/handoff.

## Tools

The project needs the installed `signoff` command, which makes the sign-off checks (only SIGNOFF PASS is
signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.

## Closed and open

Closed: the specification, interface and review table (rows 26 to 32 for the half vector and the field
class), the reference model and the self-checking bench (twelve runs for revision A, twelve for revision
B), the RTL changes of a5f492c with their bench runs `pan` and `overlay`, which fail on release 1.1's RTL,
the constraints by mode, the flow from synthesis to GDS with the routed-database ECO, the fill stage, `make
signoff` with both revisions and the hand-off, the revision B patches, bench runs, ECO script and
comparisons, the hand-off views and their check, and releases 1.0 (e7e0ea2) and 1.1 (8cb5595) with the open
items below. On a clean clone of 76ad46e with an empty HOME, `.ci/run` gave 10 passed, 0 failed in 36
minutes beside run 044 (coverage 99.58% of lines and 98.73% of branches, 30 of 30 mutants and 19 of 20 in
control).

Open:

- The present RTL has no complete layout and no sign-off result in either revision. Runs 044 and 046
  reached the second round of the routed-database ECO: no GDS, no sign-off run, no project check on a final
  database, and no revision B ECO on one. Their routed database read -1.224 ns (window fetch staging) and the
  first round -0.379 and -0.407 ns extracted against +0.313 and +0.321 ns estimated. The worst paths cross
  the ref3 macro on nets of 700 to 1,200 um, routed at about twice their half-perimeter by both routers and
  driven by drive 1 cells at 1.1 to 1.6 ns of slew, and their routed wires extract 1.2 to 1.6 times the
  global route's capacitance (run 046 record). The ECO's first round also moves the register tree's first
  level onto delay chain taps and removes the tree's root buffers as idle, and its second round estimated a
  register spread of 0.613 ns and a memory balance of +0.365 ns before its reroute. Revision B's ECO was
  mapped on the new synthesis (14 and 12 gates) only in a dry run on run 044's placement, and the ties run
  passed on that netlist; its routing, timing and equivalence have not run. Run 047 takes the flow again
  from global route with slews held to 0.75 ns (67e97d2): setup on its routed database reads -0.076 ns
  (SAD column 30), but hold now misses (-0.182 ns fast, at the prev band's data inputs, and -0.332 ns slow),
  and its ECO, which repairs both, stopped 5 minutes into the first round's setup repair with GRT-0703 ('No
  segment was found in the routing that connects to the pin position') from the incremental global route.
  The register spread (0.688 ns) and the memory clocks (+0.546 ns) still need the ECO's moves.
- Release 1.1 is not signed off in either revision. Run 040's sign-off is open on TopMetal2 density alone (a 'tool:' pending
  row, retried with signoff 1.6d in runs 034, 037 and 040): the block holds no TopMetal2, which belongs to the
  chip (requirements, section 6), so the rule is the chip's to meet with its straps and fill over the block
  (doc/integration.rst). The locked limits set the kit's density rules to run (`density = true`), which for
  TopMetal2 a block cannot meet without breaking that section. Release 1.1's revision B is open on the same
  row alone.
- Correlation: global route read +0.094 ns and the routed database before the ECO -0.336 ns in run 027, and
  the same on run 032's databases (`make stage-timing`, run 035 record), which runs 037 and 040 repeat up to the ECO
  (the same routed database), a gap of 0.43 ns against the aim of 0.3 ns (run 023: 0.335 ns). The ECO's
  estimate and its extraction agreed within 0.018 ns.
- The window fetch staging registers are the worst routed paths of every run: their select bit reaches 668
  loads through 13 buffers in series. Balanced trees in their place (flow/fanout_trees.tcl) did not pay at
  placement (run 026) and are not in the flow.
- The scan shift check runs without delays and with one clock phase (`reg_clk` half a period after `clk`),
  shifts only (no capture cycle), passes only buffers and delay cells between flops, and needs
  3_3_place_gp.odb beside the final netlist.
- A missing `tuser` on a stream that is still discarding an abandoned field cannot be detected, because the
  streams carry no field number. The specification says so.
- One control mutant survives in the CI rehearsal of 76ad46e: `!field_abort` stuck at 1 in the record store's
  memory write enable (`push && !field_abort`). No bench run pushes a record in the cycle of an abort, so
  the bench never reaches the mutant's difference. A directed framing case that does reach it (an abort one
  cycle before, on and after a push) passed on the mutant too, and a lockstep simulation of the mutated and
  the original RTL over the twelve runs and that case found no difference at any port: the stray record goes
  into the current field's bank, and every block of it is written again by the next complete field before
  the banks swap, while a smaller field's stale blocks lie beyond any field that reads them, since a new
  size clears the histories. No test at the ports kills it; the case is not in the bench, because it brings
  the runs to the command's 40 seconds.
- The host cannot see n_video or n_film: VERDICT_COUNT's n_new includes the video blocks, so a V field can
  only be explained from the records.
- A picture and its mirror image are classed alike only where each block has one best candidate (a grating of
  a period of 32 pixels or less can differ), and 3:2 film locks only while it moves at most 16 pixels and 2
  lines a film frame (the plan states both).
