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
keep-out for the chip's fuse bank is hatched at the south-east corner. The routed layout of run 052 (revision A
of the present RTL, after its ECO) is [runs/ivtc_routed.png](runs/ivtc_routed.png). The specification is [doc/plan.rst](doc/plan.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), the unit interfaces in
[doc/units.rst](doc/units.rst), the review of the plan is [doc/design_review.rst](doc/design_review.rst), and
the notes for chip integration are [doc/integration.rst](doc/integration.rst).

## Targets and results

**The RTL changed after release 1.1, and no layout of it is signed off.** From commit a5f492c
the residual unit rounds the half vector half away from zero, so that a film panning left is classed like its
mirror image, and the cadence unit classes each field from the verdict counts and the blocks' verdict
histories (class V for video, video blocks left out of a film's class). The bench runs `pan` and `overlay`
cover both and fail on release 1.1's RTL. From commit c106e72 the cadence unit locks to 3:2 only on a run
of at least two matches and to 2:2 on at least three, whatever LOCK_FIELDS says, so that at LOCK_FIELDS 1
and 2 clean film of one cadence no longer locks to the other and breaks. The `lock_short` sections at the
end of the `cadence` run cover it and fail on the RTL before c106e72.

**No layout of the present flow has finished sign-off.** From commit 56a9617 the flow places the memories'
antenna diodes before the clock tree is built, gives each memory clock pin's diode room on its register leaf
under the fanout limit of 8, and lets a memory input's own standard-cell driver within 60 um (mostly a tie
cell) protect it in place of a diode. Run 053 ([runs/053_diodes_before_tree.rst](runs/053_diodes_before_tree.rst))
took that flow from synthesis through routing and the routed-database ECO in a copy of the work tree at
56a9617, not by `make signoff` on a clean clone: 1,064 memory diodes in place of run 052's 4,073, utilization
53.8% at global route, no clock net over 8 loads, and a register spread of 0.675 ns on the routed database
before the ECO. After the ECO's one round, on its own extraction: setup +0.164 ns (slow), hold +0.028 ns
(fast), register spread 0.420 ns, memory clocks within +0.096 ns, utilization 53.8% with every item of the
floorplan check passing. `make signoff` has not run on this flow, so its sign-off, the project's checks on
its final database, revision B's ECO on it and the hand-offs are not done.

Run 052 is the last finished layout of the present RTL, made by the flow before 56a9617 (`make signoff` on
a clean clone, the flow at 13a6aac and the routed-database ECO onward at 892271d,
[runs/052_make_signoff.rst](runs/052_make_signoff.rst), verdict lines in
[runs/052_signoff.txt](runs/052_signoff.txt)), with a diode beside every memory input and every gate that a
memory drives and two spare diodes in every spare group. Revision A's sign-off ends **SIGNOFF OPEN** on the
TopMetal2 'tool:' row alone: 27 classes pass, among them slack (setup +0.011 ns, hold +0.087 ns),
electrical, antenna, lvs, drc's other rules, bench, gatesim and mutants. `make antenna-gds` on its filled
GDS passes: no memory pin is marked, and one register input behind a memory output reads 201.1 on Metal3,
within the strict deck's 220. Three of the project's checks fail on it: `make check-floorplan-final` on
utilization (54.1% against 52 to 54%), and `make clock-skew` on the register spread of `clk` (0.552 ns
against the plan's 0.5 ns) and on a clock leaf with 9 pins, `clknet_leaf_185_clk_regs`, whose ninth is the
diode beside ref_band bank 2's read clock pin. `make scan-shift-fault` failed in that run on its cut-chain
case and passes on the same netlist from 6a57ba7. Revision B's ECO maps the tie-break in 19 gates and the
sticky bit in 13, routes 69 nets to 0 violations with no antenna violation, so no spare diode was needed,
and passes `make revb-timing`, the instance and GDS comparisons and its bench runs; its sign-off ends
**SIGNOFF OPEN** on the same 'tool:' row alone (28 classes pass, antenna among them; setup +0.013 ns, hold
+0.090 ns), and `make antenna-gds` on its filled GDS gives revision A's result. `make handoff` and `make
handoff-fault` pass for both revisions.

The last release is 1.1 (commit 8cb5595, run 040, [runs/040_make_signoff.rst](runs/040_make_signoff.rst)),
on the RTL before a5f492c, which still has the three faults that a5f492c and c106e72 mend (film panning
left by 1 or 3 pixels a frame never classed as film, no use of the blocks' verdict histories, and a lock to
the wrong cadence at LOCK_FIELDS 1 and 2). Both of its revisions end SIGNOFF OPEN on the TopMetal2 'tool:' row alone, with
every project check passing. Release 1.0 was commit e7e0ea2 (run 037). Release 1.1's revision B ECO script,
which its synthesis needs, stays in eco/release-1.1 and runs at 8cb5595. Run 048's revision B ECO script,
whose tie-break map fits that netlist alone, stays in eco/run-048 and runs at dfab34d; neither is part of
the build or CI. No release is marked on the present RTL, since no layout of it passes every check.

The table gives run 052's figures. They are the sign-off command's unless the row names a project check.

| Target | Specification | Run 052 (`make signoff`, flow at 13a6aac, ECO on at 892271d) |
|---|---|---|
| Core clock, slow corner | 108 MHz (9.259 ns) | setup WNS +0.011 ns, TNS 0 |
| Hold, all corners and modes | no violation | worst +0.087 ns (fast corner) |
| Shift mode | both clocks at 25 MHz | setup +3.829 ns (slow corner), hold +0.087 ns (fast corner) |
| Throughput | at most 352 cycles a block | 328 cycles a block |
| Size | about 31,000 placed cells | 110,440 cells in the netlist; 78,504 placed instances (`make check-floorplan-final`) |
| Die | 1.4:1, 53% utilization, locked at 6,366,100 um2 | 2,980.8 x 2,135.7 um, 6,366,095 um2 |
| Utilization | 53%, spares included | **`make check-floorplan-final` fails**: 54.1% of the core less the keep-out against 52 to 54%, 53.4% of the whole core |
| Spares | 2 to 3%, at most 150 um from any logic | 2.65% in 206 groups, farthest logic 133.9 um (`make check-floorplan-final`) |
| Clock tree | fanout at most 8; clock-pin slew at most 150 ps at typical; memory clocks within 0.25 ns of the registers around them; the plan's mean insertion at most 3.5 ns and register spread at most 0.5 ns (slow) | sign-off's clocks class passes; **`make clock-skew` fails**: spread 0.552 ns (slow), `clknet_leaf_185_clk_regs` with 9 pins, one a diode; memory clocks within +0.222 ns, mean 2.435 ns (pass); fast corner spread 0.353 ns; `make idle-clock-buffers`: 0 clock buffers drive nothing |
| Static IR drop | at most 3% a rail | passes (`ir`, 2 of 2 items) |
| Slew, capacitance, fanout | Liberty limits, fanout 8 | 0 misses (`electrical`, 19 of 19 items); sign-off counts diodes as capacitance, not fanout |
| DRC | the kit's rules, density included | TopMetal2 density 0% against 25% (TM2.c, 'tool:' pending row); every other rule passes |
| Routing, antennas, LVS | clean | routing, antenna and lvs pass; `make antenna-gds` on the GDS: 0 fail, 2 gate shapes of one register input at 201.1 (at most 220 stands) |
| TopMetal2 | left to the chip | none (`make check-floorplan-final`: 0 fill and 0 supply shapes) |
| Scan | 9 chains, shift through every chain | 8 chains of 1,109 to 1,110 flops and one of 67; `make scan-shift` passes; its fault case: see above |
| Coverage, mutants | 90% lines and branches; 26 of 30 mutants, 14 of 20 in control | coverage and mutants pass; one control survivor, listed below |
| Power | reported | 103.59 mW (workload, typical) |
| Revision B changes | at most 30 gates each, metal only | tie-break 19, sticky bit 13 (`make revb-eco` passes); instance list unchanged and no layer below Metal1 changed (`make revb-instances`, `make revb-xor`, each with its fault case) |
| Revision B sign-off | same limits, proved against the changed RTL | **SIGNOFF OPEN** on the TopMetal2 'tool:' row alone: 28 classes pass (antenna, frozen, equiv, lvs, slack with setup +0.013 ns and hold +0.090 ns, electrical, bench, gatesim, mutants among them); `make revb-timing`, `make revb-bench` and `make revb-gatesim-fault` pass; `make antenna-gds` on its GDS: 0 fail, the same 2 gate shapes at 201.1 |

## Test command

    make ci

CI calls it through `.ci/run`, which checks that the tools are installed first. It runs the sign-off
command on the sources (`lock`, `design`, `bench`, and `coverage` with `mutants` beside the flow), the flow
through global and detailed placement with a check of its logs (`scripts/check_flow_logs.sh`),
`signoff run --early` on the placed database, the floorplan and scan check (`scripts/check_floorplan.tcl`)
on the placed database and on a deliberately damaged copy, where it must fail, and the four-state check
(`scripts/xcheck.sh`, Icarus) on the RTL and on a copy with a flop's reset removed, where it must fail, and
the GDS antenna check's fault case (`make antenna-gds-fault`, which has not yet run through `.ci/run`). Its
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
the patched RTL (`make revb-synth`), and then runs `signoff run signoff/ivtc_revb.toml --record` beside
the vector stage timing of both revisions, the instance list and GDS comparisons with their fault cases,
revision B's bench runs and their fault case, and `make handoff` and `make handoff-fault` for both
revisions. Each branch ends with the antenna check on its revision's filled GDS (`make antenna-gds`, and
in the first branch its fault case `make antenna-gds-fault`). Every step writes one verdict line to
`build/signoff-verdicts.txt`, and the last lines give each revision's verdict and the count of failed steps.

Antennas at the memories: the SRAMs' LEFs give each pin's gate area but not the metal inside the macro, and
a memory's output driver joins its pin only through the macro's own upper metal, so OpenROAD's
check_antennas and sign-off's antenna class, which read the LEF, pass nets that break the kit's antenna
rule in the GDS. The flow protects every memory input and every gate that a memory output drives with an
`sg13g2_antennanp` beside it, or for a memory input with its driver (flow/macro_diodes.tcl), in passes: in the detailed placement stage, so that the diodes are
legalized before the clock tree is built; in the tree stage, beside each memory clock pin once it hangs on
its register leaf (each such leaf keeps room for the pin and its diode under the fanout limit of 8) and
beside any gate that the tree stage's repairs put on a memory's net; after the global-route repairs; and
after each routed-database ECO round. A pass adds a diode only where no diode on the net stands within
60 um of the memory pin or 25 um of the gate. A memory input whose standard-cell driver stands within 60 um
(mostly the tie cells of its fixed inputs) gets none, since that driver's own diffusion protects the net
from its Metal1 pin up, as a diode does. `make antenna-gds` measures the whole filled GDS,
macros included, with a strict copy of the kit's antenna deck, made in build/ at run time, in which a net's
metal on a layer counts unless a diode or driver is joined to the gate through the layers up to that one
(the kit's own deck counts a driver that only a higher metal joins). It fails on any gate whose cumulative
ratio is over 220 against the limit of 200, since the strict deck is known to overstate by up to that
margin ('signoff help closing', ihp-sg13g2), and on every other antenna rule's marker; gates between 200
and 220 are listed as standing. It names the cell under each marker (scripts/antenna_gds_names.tcl). Its
fault case (tests/cases/antenna_gate.py) draws one gate with a Metal2 strip of 100, 54 and 10 um, and the
verdict must fail the first (ratio 387.8), list the second as standing (210.8) and pass the third, and fail
a missing report. A full run takes over half an hour.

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
ns from global route to routing (from 67e97d2, first used in run 047). Nets whose clock pins moved are timed on their placement estimate, which has the wire to each new pin,
until the round's own extraction. From 960b1b9 they were left out of the extraction that is read again
after the moves, but read_spef drops the parasitics of every net that its file leaves out, so they had no
wire at all; from a7c217a the estimator's own SPEF gives their sections in the copy of the extraction (on
run 049's routed database the moves' spread read 0.544 ns without the wire and 0.482 ns with it,
[runs/049_make_signoff.rst](runs/049_make_signoff.rst)). After the moves of each round, every clock buffer or inverter that drives nothing goes,
and the search repeats for the buffers above it (from 3db1d80; 19 buffers in runs 040 and 041,
[runs/041_idle_clock_buffers.rst](runs/041_idle_clock_buffers.rst)). The resizer counts
antenna diodes as fanout, and sign-off does not: a net that its diodes take over the limit of 8 moves its
loads with the most setup slack behind buffers of its own (flow/diode_fanout.tcl), at global route
(flow/global_route_post.tcl, from 83e3778, first used in run 027) and again in each ECO round, so that
repair_design does not split it on a Steiner estimate, which cost run 023 its setup. Each round routes the
changed nets again, extracts its own result, and judges it, fast hold with the fast corner timed alone; a
second round follows while any class fails. The setup repair on the routed database sizes and adds buffers
but removes none, because removing a buffer merges the global routes of its two nets, and on routes read
from the detailed wiring that merge stopped run 047 with GRT-0703 (from dfab34d, first used in run 048).
The ECO's slew and capacitance pins come from the limit and load that OpenSTA's verbose report prints for
the 400 worst pins of each check, because its violation count and violator list left out the SRAM output
that failed sign-off in run 048 (64.95 fF against 64 fF). A round fails on any pin over its limit, and
every pin within 10% of it is upsized or, where no stronger size exists, as for an SRAM output, buffered
beside its driver (from d039c0b). Setup repair holds the argmin's pass and best registers to 1.3 ns more
uncertainty for revision B's tie-break (from 643f00c; 0.4 ns from e31c275), because revision B's map costs
those paths 0.69 ns on run 050's clock tree database ([runs/051_revb_tie_map.rst](runs/051_revb_tie_map.rst)),
and hold repair keeps 0.1 ns (from 32a5dd2).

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

`signoff/pending` holds two rows, the TopMetal2 density rule of each revision, with its figure and cause.
They start with 'tool:': the sign-off command runs the kit's density rules on every layer of the block and
offers no way to leave TopMetal2 to the chip, so `make check-floorplan-final` stands in for them (no
TopMetal2 shape, fill included, with its fault case). Design faults are mended, never put in pending
rows. `runs/signoff.csv` holds the figures that the sign-off runs of `make signoff` write: run 052's for
revision A and for revision B.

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
reads every net where its buffer tree has room under the fanout limit of 8, routes the changed nets again, prints the gate count of each change and fails over 30.
A changed net that then breaks OpenROAD's antenna check takes a spare diode: every spare group holds two
`sg13g2_antennanp` cells and the tie-break cluster four, tied low like the spare gates' inputs (from
8c774e1), and each spare gate on such a net gets the nearest one still tied low within 40 um, which counts
as a gate of its change; the net and the tie net are routed again, up to three times.
The tie-break's map keeps the argmin's longest path free of new loads: the merge compare's bit 0 inputs are
made again from the registers, with the pass select taken at the root of its tree
([runs/051_revb_tie_map.rst](runs/051_revb_tie_map.rst)). `make revb-instances`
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
class, row 33 for the cadence lock), the reference model and the self-checking bench (twelve runs for
revision A, twelve for revision B), the RTL changes of a5f492c with their bench runs `pan` and `overlay`,
which fail on release 1.1's RTL, the RTL change of c106e72 with the `lock_short` sections of the `cadence`
run, which fail on the RTL before it (on that RTL, the bench's twelve runs of each revision pass, and
`signoff run --only coverage,mutants` gives 99.58% of lines, 98.74% of branches, 30 of 30 mutants and 19 of
20 in control),
the constraints by mode, the flow from synthesis to GDS with the routed-database ECO, the fill stage, `make
signoff` with both revisions and the hand-off (run 052 builds both revisions of the present RTL to GDS), the memories' antenna
diodes and the GDS antenna check with its fault case (run 052: no memory pin marked), the revision B patches, bench runs, ECO script (its
tie-break map fits the present netlist, run 051) and comparisons, the hand-off views and their check, and releases 1.0 (e7e0ea2) and 1.1 (8cb5595) with the open
items below. On a clean clone of 76ad46e with an empty HOME, `.ci/run` gave 10 passed, 0 failed in 36
minutes beside run 044 (coverage 99.58% of lines and 98.73% of branches, 30 of 30 mutants and 19 of 20 in
control).

Open:

- The present RTL is neither signed off nor released. `make signoff` has not run on the flow of 56a9617,
  which places the memories' diodes before the clock tree; run 053 took that flow through the routed-database ECO only
  (runs/053_diodes_before_tree.rst). Run 052, the last finished layout, fails `make check-floorplan-final`
  (54.1%) and `make clock-skew` (0.552 ns, and a clock leaf with 9 pins), from its diodes placed after the
  tree. Until `make signoff` passes on a clean clone at one commit, the three RTL mends of a5f492c and
  c106e72 are in no signed-off layout.
- A memory input counts as protected when its own standard-cell driver stands within 60 um, as a diode
  would; that rule rests on the driver's diffusion protecting the net from its Metal1 pin up. `make
  antenna-gds` on run 053's routed database before its ECO, unfilled, marks no memory pin (one register input
  stands at 201.5 on Metal4); no filled GDS of this flow has been checked.
- In run 053 the ECO's fast-corner hold margin was +0.028 ns on its own extraction (run 052: +0.087 ns),
  thin for sign-off's fast corner. A memory clock pin that the ECO moves to another leaf leaves its old
  diode on the old leaf (a load with no purpose there, within the fanout limit in run 053) and takes a new
  one beside it.
- `make antenna-gds` passes run 052 with one register input, `u_cur_band.g_bank[0].capture[16]`'s data
  input behind a memory output, at a cumulative Metal3 ratio of 201.1 against the kit's 200 (two gate
  shapes); the check lets a ratio up to 220 stand, the strict deck's known overstatement, so this gate is
  over the kit's figure in that deck and is not mended.
- Revision B's spare-diode repair took no diode in run 052, since no changed net broke the antenna rule, so
  that path of flow/revb_eco.tcl has not run on this block, and no test of the project exercises it.
- Sign-off's antenna class reads the memories' LEFs, which leave out the metal inside each macro, so it
  does not see the antenna faults at the memories' pins that the GDS shows; `make antenna-gds` stands in
  for that measurement (it is the project's own check, not the sign-off command's).
- Revision B's tie-break costs the compares' chain inputs 1.149 ns (`_125772_/B1`, +2.046 to +0.897 ns)
  and 0.778 ns (`_126153_/B1`, +1.693 to +0.915 ns) of setup at the slow corner on run 052's extracted
  databases (`make revb-timing`), within the route ECO's reserve of 1.3 ns on those registers.
- Release 1.1 is not signed off in either revision. Run 040's sign-off is open on TopMetal2 density alone (a 'tool:' pending
  row, retried with signoff 1.6d in runs 034, 037, 040, 048, 049 and 052): the block holds no TopMetal2, which belongs to the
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
- One control mutant survives in the CI rehearsal of 76ad46e and in the sign-offs of runs 048 and 052: `!field_abort` stuck at 1 in the record store's
  memory write enable (`push && !field_abort`). No bench run pushes a record in the cycle of an abort, so
  the bench never reaches the mutant's difference. A directed framing case that does reach it (an abort one
  cycle before, on and after a push) passed on the mutant too, and a lockstep simulation of the mutated and
  the original RTL over the twelve runs and that case found no difference at any port: the stray record goes
  into the current field's bank, and every block of it is written again by the next complete field before
  the banks swap, while a smaller field's stale blocks lie beyond any field that reads them, since a new
  size clears the histories. No test at the ports kills it. The case is not in the bench, because the
  bench runs already take 42 s in all (run 048), over the 40 s above which the command notes that its
  netlist and mutant runs slow down.
- The host cannot see n_video or n_film: VERDICT_COUNT's n_new includes the video blocks, so a V field can
  only be explained from the records.
- A picture and its mirror image are classed alike only where each block has one best candidate (a grating of
  a period of 32 pixels or less can differ), and 3:2 film locks only while it moves at most 16 pixels and 2
  lines a film frame (the plan states both).
