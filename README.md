# ivtc: motion-compensated inverse telecine analyzer

`ivtc` is the inverse telecine analyzer of a broadcast film-to-file transcoder. It takes the scaler's
decimated luma (480 x 270 per field) and the two previous fields from the frame store, matches every
16 x 4 block of field n against field n-2 with a 33-column SAD engine, compares the block with field n-1
at zero displacement and at half the vector, and decides per field whether the field pairs with the
previous one, the next one or neither. It reports the 3:2 or 2:2 phase and lock, streams one record per
block to the deinterlacer and sends one decision word per field. The block is one flat level in IHP SG13G2
with a 108 MHz core clock, a 50 MHz register clock and twelve kit SRAMs.

![Floorplan of run 021 after placement: macros blue, search engine orange, residual unit green, record store purple, statistics and cadence teal, registers brown, spares red, pins by interface, keep-out hatched](runs/ivtc_placed.png)

The picture shows run 021 after detailed placement (`make place-image`); the routed layout of run 021 (after its ECO) is
[runs/ivtc_routed.png](runs/ivtc_routed.png). The specification is [doc/plan.rst](doc/plan.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), the unit interfaces in
[doc/units.rst](doc/units.rst), the review of the plan is [doc/design_review.rst](doc/design_review.rst), and
the notes for chip integration are [doc/integration.rst](doc/integration.rst).

## Targets and results

Revision A is routed to GDS and **not signed off**; revision B is **not signed off** either. The RTL is frozen
at commit 2f60385. The latest full sign-off is run 021: `make signoff` on a clean clone of 4ab30b7,
restarted from its routed database at 1af7de0 for the ECO of that commit, brought to ec102d7 during its ECO,
and resumed after its fill step, since the session that ran it stopped as its sign-off began
([runs/021_make_signoff.rst](runs/021_make_signoff.rst)). Its verdict is SIGNOFF FAIL: setup, hold, slew,
capacitance, IR drop, LVS and the rest pass, and clock-pin slew at typical and metal density fail. Run 023,
`make signoff` on a clean clone of ca68732 with the fixes that followed, was in its ECO stage when this README
was written ([runs/023_make_signoff.rst](runs/023_make_signoff.rst)): global route read +0.059 ns and the
routed database -0.276 ns on sign-off's extraction, before the ECO. The figures below are the sign-off command's unless the row names a project check.

| Target | Specification | Run 016 (sign-off) | Run 021 (sign-off) |
|---|---|---|---|
| Core clock, slow corner | 108 MHz (9.259 ns) | setup WNS -1.768 ns on 39 endpoints | setup WNS +0.398 ns, TNS 0 |
| Hold, all corners and modes | no violation | worst +0.048 ns | worst +0.032 ns (fast corner) |
| Shift mode | both clocks at 25 MHz | setup +2.619 ns | setup +3.382 ns, hold +0.032 ns |
| Throughput | at most 352 cycles a block | 328 cycles a block | 328 cycles a block |
| Size | about 31,000 placed cells | 51,152 logic cells, 76,374 placed | 110,237 cells in the netlist, 77,121 placed instances (`make check-floorplan-final`) |
| Die | 1.4:1, 53% utilization, locked at 6,366,100 um2 | 2,980.80 x 2,135.70 um = 6,366,094.56 um2 | same outline |
| Utilization | 53%, spares included | 53.1% | 53.3% (`make check-floorplan-final`) |
| Spares | 2 to 3%, at most 150 um from any logic | 2.09%, 141.2 um | 2.20%, but one hold delay cell 170.5 um from a group (fails) |
| Clock tree | fanout at most 8; clock-pin slew at most 150 ps at typical; memory clocks within 0.25 ns of the registers around them; the plan's mean insertion at most 3.5 ns and register spread at most 0.5 ns (slow) | passes; memory balance +0.332 ns at the slow corner (fails) | fanout passes; slew 328 ps on 7 of 8,825 pins (fails); memory balance -0.312 and +0.309 ns, insertion mean 2.863 ns, spread 0.789 ns (fails) at the slow corner (`make clock-skew`) |
| Static IR drop | at most 3% a rail | 0.16% | 0.16% VDD, 0.13% VSS |
| Slew, capacitance, fanout | Liberty limits, fanout 8 | 13 slew and 4 capacitance pins over | pass at every corner |
| DRC | the kit's rules, density included | 15 density violations | Metal2 29.06%, Metal3 31.21%, Metal4 34.88% against 35%; 15 windows under 25% (open) |
| Routing, antennas, LVS | clean | clean | clean |
| TopMetal2 | left to the chip | not checked | 59,114 fill shapes (fails, `make check-floorplan-final`) |
| Scan | 9 chains, shift through every chain | 8,798 flops, passes | 9 chains through 8,820 flops, `make scan-shift` passes |
| Coverage, mutants | 90% lines and branches; 26 of 30 mutants, 14 of 20 in control | 99.6%, 98.7%; 100%, 95% | pass |
| Revision B changes | at most 30 gates each, metal only | tie-break 38 as synthesized | tie-break 44 (fails), sticky bit 9 |

## Test command

    make ci

CI calls it through `.ci/run`, which checks that the tools are installed first. It runs the sign-off
command on the sources (`lock`, `design`, `bench`, and `coverage` with `mutants` beside the flow), the flow
through global and detailed placement with a check of its logs (`scripts/check_flow_logs.sh`),
`signoff run --early` on the placed database, the floorplan and scan check (`scripts/check_floorplan.tcl`)
on the placed database and on a deliberately damaged copy, where it must fail, and the four-state check
(`scripts/xcheck.sh`, Icarus) on the RTL and on a copy with a flop's reset removed, where it must fail. Its
last line is `ci: N passed, M failed`. It took 45 minutes on a clean clone of commit a627c9b, with an empty
HOME, beside two flow runs (10 passed, 0 failed).

## Sign-off

    make signoff

rebuilds the block from the checkout to GDS (`make gds`), adds the base-layer and metal fill of the kit's
generators to the GDS (`make fill`, mk/fill.mk), and checks that the supply feed points (`make power-sources`)
equal the committed `signoff/ivtc.sources.toml`. Two branches then run side by side. The first runs
`signoff run signoff/ivtc.toml --record` in full (a step passes only on SIGNOFF PASS) and the project's own
checks, each beside its fault case: the scan shift simulation (`make scan-shift`, `make scan-shift-fault`),
the four-state reset check (`make xcheck`, `make xcheck-fault`), utilization, spares, pin sides, keep-out and
macro orientation (`make check-floorplan-final`, `make check-floorplan-fault`), and clock skew and insertion
delay at each corner (`make clock-skew`, `make clock-skew-fault`). The second builds revision B on revision
A's final database (`make revb-eco`), fills its metals again over revision A's base-layer fill, runs
`signoff run signoff/ivtc_revb.toml --record`, the vector stage timing of both revisions, the instance list
and GDS comparisons with their fault cases, revision B's bench runs and their fault case, and then
`make handoff` and `make handoff-fault` for both revisions. Every step writes one verdict line to
`build/signoff-verdicts.txt`, and the last lines give each revision's verdict and the count of failed steps.

The routed-database ECO (flow/route_eco.tcl) repairs on sign-off's own extraction. A net that it changes is
estimated from placement with the corner values of flow/parasitics.tcl, never by wire load models, which
had hidden 1.1 ns in run 019 ([runs/020_eco_rounds.rst](runs/020_eco_rounds.rst)). Drivers of the slew and
capacitance misses that repair_design leaves are upsized, or buffered where no stronger size exists; setup
keeps 0.3 ns for the reroute. A memory clock pin, or its write clock gate, that misses its registers by more
than 0.15 ns moves to a clock net of its tree that brings it nearer (from a627c9b, not yet used by a run). Each
round routes the changed nets again, extracts its own result, and judges it, fast hold with the fast corner
timed alone; a second round follows while any class fails.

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

What still fails stands in `signoff/pending`, one row each with its figure and cause. No row is a fault of
the sign-off command. `runs/signoff.csv` holds run 021's figures, written by its sign-off run.

## Revision B

Revision B is built from the same checkout. `make revb` copies `rtl/`, `model/` and `tb/` to `build/revb` and
applies the RTL changes in `eco/` and the model and bench changes in `eco/bench/`; the bench's `+revision=B`
switches the model. `make revb-bench` runs the twelve bench runs of `design_revb.json` (the ten of revision A
and `ties` and `sticky`) through `signoff run signoff/ivtc_revb.toml --only lock,design,bench`, and
`make revb-bench-fault` checks that `ties` and `sticky` fail on revision A's RTL and that `sticky` fails on a
copy whose STATUS read wins over a lock drop. `make revb-eco` is the metal-only ECO (flow/revb_eco.tcl) on
revision A's final database: it rewires spares and existing cells, routes the changed nets again, prints
the gate count of each change and fails over 30. `make revb-instances` and `make revb-xor` compare the two
databases' instance lists and the two GDS files layer by layer (no difference allowed below Metal1), each
with a fault case (`-fault`), and `make revb-timing` gives the vector stage's slack before and after.
Revision B's full sign-off is `signoff run signoff/ivtc_revb.toml`, with a `[frozen]` table against revision
A's final database.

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

Closed: the specification, interface and review table, the reference model and the self-checking bench (ten
runs for revision A, twelve for revision B), the RTL frozen at 2f60385, the constraints by mode, the flow
from synthesis to GDS with the routed-database ECO, the fill stage, `make signoff` with both revisions and the
hand-off, the revision B patches, bench runs, ECO script and comparisons, and the hand-off views and their
check.

Open:

- Revision A is not signed off. Run 021's sign-off passes setup (+0.398 ns), hold, slew, capacitance and
  fanout, and fails clock-pin slew at typical (7 registers on trunk nets of the tree, moved to leaves from
  ca68732) and metal density (the platform's fill rules replaced the project's, given on the command line
  from a0126e0). Neither fix has been through a sign-off run.
- Run 023 (`make signoff` on a clean clone of ca68732, started again at 08:15 UTC from its tree stage on the
  clone's own placement) was in its second ECO round when this README was written; its first round extracted
  -0.515 ns (TNS -12.29 ns), worse than its routed -0.276 ns, for a cause not yet analysed. It is the first full run with the
  fitted layer values, the project's fill rules, the spare groups over empty rows and the trunk register
  move; none of these has been judged by sign-off yet.
- Correlation: with the fitted layer values, global route read +0.059 ns and the routed database -0.276 ns in
  run 023, a gap of 0.335 ns against the aim of 0.3 ns (run 021, platform values: 2.95 ns). The ECO on
  sign-off's extraction closes the rest; in run 021 its extraction and sign-off's agreed exactly (+0.398 ns).
- The ECO stage costs about 110 minutes a round (run 021): each detailed route on the routed database works
  over the whole die, and each antenna pass after it adds one. Jumpers on the global routes of the changed nets
  were tried and find no violation there, so they would not save a pass.
- Memory clock balance (`make clock-skew`): -0.312 and +0.309 ns at the slow corner in run 021, where the tree
  stage's estimate gave at most 0.16 ns. The ECO moves such pins from a627c9b; on run 021's final database it
  would move 10 pins or gates and expects each within 0.16 ns, and no ECO run has used it yet.
- Spare distance: one hold delay cell 170.5 um from a group in run 021; the groups cover rows without logic from
  572b672 (207 groups in run 023's placement), not yet judged on a final database.
- TopMetal2: run 021's GDS holds 59,114 TopMetal2 fill shapes of the platform's fill rules; the project's
  rules (a0126e0) put none there, and check_floorplan.tcl's chip_layer item fails on any.
- Revision B: the tie-break maps to 44 gates against the limit of 30 (`signoff/pending`, row revb_tie_break)
  and the sticky bit to 9. On run 021's final database the instance list and the XOR below Metal1 pass, and its
  sign-off failed fanout on two nets with nine loads, fixed in bcf2c9c (run 024: electrical passes, the
  tie-break is then 45 gates); it shares revision A's clock slew and density misses, and its sign-off ran
  before its patched RTL existed, which d7a9638 fixes. Two nets break the antenna rule after its reroute on run 019's database (run 022), which a
  metal-only ECO cannot mend without spare diodes.
- Hand-off: `make handoff` passes on run 021's databases for both revisions, and doc/integration.rst gives
  run 021's insertion delays, drop and chains; its pin positions are still those placed in run 017.
- The scan shift check runs without delays and with one clock phase (`reg_clk` half a period after `clk`),
  shifts only (no capture cycle), passes only buffers and delay cells between flops, and needs
  3_3_place_gp.odb beside the final netlist. Its fault case stopped on run 021's netlist at a name that the
  netlist writer escapes, and takes both forms from this commit on.
- Revision B's new bench runs are shown to fail on revision A's RTL, not on revision A's netlist.
- A missing `tuser` on a stream that is still discarding an abandoned field cannot be detected, because the
  streams carry no field number. The specification says so.
- Release 1.0 is not marked.
