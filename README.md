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

Revision A is routed to GDS and **not signed off**; revision B's ECO has been built on a final database (run
019's, run 022) but not signed off. The RTL is frozen at commit 2f60385. The last full sign-off is run 016
(`make signoff` on commit 46011f7, SIGNOFF OPEN); run 019's sign-off (clean clone of 7cdc04d, brought to
6fe1017 before its ECO) was stopped part way, and its figures are the sign-off command's for the checks that
had finished ([runs/019_make_signoff.rst](runs/019_make_signoff.rst)). Run 021 is `make signoff` on a clean
clone of 4ab30b7, restarted from its routed database at 1af7de0 for the ECO of that commit and brought to
ec102d7 during its ECO ([runs/021_make_signoff.rst](runs/021_make_signoff.rst)). When this README was
written, run 021 had finished its ECO stage and was writing its final database: its figures are the ECO's own,
on sign-off's extraction, and its sign-off had not started.

| Target | Specification | Run 016 (sign-off) | Run 019 (sign-off, partial) | Run 021 (ECO, sign-off's extraction) |
|---|---|---|---|---|
| Core clock, slow corner | 108 MHz (9.259 ns) | setup WNS -1.768 ns on 39 endpoints | setup WNS -0.933 ns on 16 endpoints, TNS -3.27 ns | routed -2.991 ns before the ECO; +0.273 ns after its first round, +0.398 ns after its second |
| Hold, all corners and modes | no violation | worst +0.048 ns | passes at every corner in both modes | +0.03 ns at the fast corner timed alone; -0.045 ns in the ECO's two-corner session |
| Shift mode | both clocks at 25 MHz | setup +2.619 ns | setup and hold pass | not yet run |
| Throughput | at most 352 cycles a block | 328 cycles a block | 328 (bench on RTL, CI) | 328 (CI) |
| Size | about 31,000 placed cells | 51,152 logic cells, 76,374 placed | 77,168 placed instances | not yet counted |
| Die | 1.4:1, 53% utilization, locked at 6,366,100 um2 | 2,980.80 x 2,135.70 um = 6,366,094.56 um2 | same outline | same outline |
| Utilization | 53%, spares included | 53.1% | 53.3%, `make check-floorplan-final` | not yet checked on the final database |
| Spares | 2 to 3%, at most 150 um from any logic | 2.09%, 141.2 um | 2.16%, but 188.5 um (fails) | groups along long port wires (ce7e51e); CI's placed check passes |
| Clock tree | fanout at most 8; memory clocks within 0.25 ns of the registers around them | slow corner fails, +0.332 ns | every memory pin within 0.152 ns at the tree stage | `make clock-skew` not yet run |
| Static IR drop | at most 3% a rail | 0.16% | not finished | not yet run |
| Slew and capacitance | Liberty limits | 13 slew and 4 capacitance pins over | 7 slew and 10 capacitance pins over | 20 slew and 24 capacitance pins before the ECO; 0 and 3 after its first round; 0 and 0 after its second |
| DRC | the kit's rules, density included | 15 density violations | not finished | fill stage in make signoff, not yet run |
| Routing, antennas, LVS | clean | clean | 0 router violations, no antenna violation | 0 antenna violations after each round's antenna passes |
| Scan | 9 chains, shift through every chain | 8,798 flops, passes | 9 chains through 8,814 flops | not yet run |
| Coverage, mutants | 90% lines and branches; 26 of 30 mutants, 14 of 20 in control | 99.6%, 98.7%; 100%, 95% | CI | CI on fc8831d passes |
| Revision B changes | at most 30 gates each, metal only | tie-break 38 as synthesized | tie-break 44, sticky bit 9 (run 017's routed database) | tie-break 44, sticky bit 9 on run 019's final database (run 022) |

## Test command

    make ci

CI calls it through `.ci/run`, which checks that the tools are installed first. It runs the sign-off
command on the sources (`lock`, `design`, `bench`, and `coverage` with `mutants` beside the flow), the flow
through global and detailed placement with a check of its logs (`scripts/check_flow_logs.sh`),
`signoff run --early` on the placed database, the floorplan and scan check (`scripts/check_floorplan.tcl`)
on the placed database and on a deliberately damaged copy, where it must fail, and the four-state check
(`scripts/xcheck.sh`, Icarus) on the RTL and on a copy with a flop's reset removed, where it must fail. Its
last line is `ci: N passed, M failed`. It took 42 minutes on a clean clone of commit fc8831d, with an empty
HOME, beside a flow run (10 passed, 0 failed).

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
keeps 0.3 ns for the reroute. Each round routes the changed nets again, extracts its own result, and a second
round follows while any class fails.

The scan shift simulation shifts both domains together at 25 MHz (`reg_clk` half a period after `clk`) and
checks every flop against the position in its chain that the stitching wrote into 3_3_place_gp.odb, and the
pattern again at `scan_out`. Its fault cases are a cut chain, a held reset, a swapped pair of flops and a flop
on the other clock.

`make stage-timing STAGE=place|cts|grt|route|final` gives the worst path of each class at a stage, on the
parasitics that the stage has (global routes made again, or sign-off's extraction). Every stage estimates
with flow/parasitics.tcl, which scales wire capacitance by corner as sign-off does. `make layer-cap-fit`
fits the capacitance per micron of each layer to an extraction of a routed database; from commit fc8831d
flow/parasitics.tcl carries that fit (Metal5 0.179 fF/um where the platform gives 0.086), which no full run
has used yet ([runs/021_make_signoff.rst](runs/021_make_signoff.rst)).

What still fails stands in `signoff/pending`, one row each with its figure and cause. No row is a fault of
the sign-off command. `runs/signoff.csv` is run 016's; make signoff writes it from run 021 on.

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

- Revision A is not signed off. The best sign-off figure is run 019's setup miss of 0.933 ns on 16 endpoints
  (run 016: 1.768 ns on 39), with 7 slew and 10 capacitance pins over. Run 021's ECO, on sign-off's
  extraction, ends at setup +0.398 ns with no slew or capacitance miss, and with a fast-corner hold miss of
  0.045 ns (TNS -0.560 ns) in its two-corner session that the fast corner alone does not show (worst +0.03 ns
  there); run 021's sign-off had not run when this README was written.
- Correlation: global route read -0.041 ns and the routed database -2.991 ns in run 021 (2.95 ns on the worst
  class, against an aim of 0.3 ns). The cause is the platform's Metal5 capacitance, half what the kit's
  extraction gives over the macros; with the fitted values of fc8831d, global route on the same database reads
  -1.295 ns on the routed database's worst path, and 1.70 ns remain on single nets above the fit. No full run
  has used the fit yet.
- The ECO stage costs about 110 minutes a round (run 021), since each detailed route on the routed database
  works over the whole die, and the antenna passes after it add a detailed route each. Diodes placed ahead of
  its route stopped it in run 017 (DRT-1231). It judges hold with both corners loaded, which shows a fast-corner
  miss (-0.045 ns in run 021) that the fast corner alone does not, and so starts rounds that are not needed.
- Spare distance: commit ce7e51e covers long port wires with groups and passes the placed check in CI; run
  021's final database has not been checked yet.
- Density: the fill stage reaches every metal minimum on a trial GDS of run 017 and has not yet been judged by
  a sign-off run. TopMetal2 is empty by the specification; the kit's TM2 density rule has not been seen to fail.
- Revision B: on run 019's final database (run 022) the tie-break maps to 44 gates against the limit of 30
  (`signoff/pending`, row revb_tie_break) and the sticky bit to 9; the instance list is unchanged (307,260
  instances), every layer below Metal1 is identical in the XOR, the vector stage keeps +4.044 ns (revision A +4.155 ns), and two nets (lock, best_column[2])
  break the antenna rule, which a metal-only ECO cannot mend without spare diodes. Its sign-off has not been
  run on a final database.
- TopMetal2: the GDS of run 019 (and revision B's of run 022) holds 59,114 TopMetal2 fill shapes (134/22);
  flow/fill.json names no TopMetal2 and the memories hold none, so another step of the GDS build adds them. The
  specification leaves TopMetal2 to the chip; the step is not yet traced.
- Hand-off: `make handoff` has been run only on run 017's routed database before its ECO; the figures in
  doc/integration.rst are run 016's and run 017's.
- Clock tree: `make clock-skew` has not been run since run 016, whose ref_band memory clocks missed the 0.25 ns
  balance at the slow corner.
- The scan shift check runs without delays and with one clock phase (`reg_clk` half a period after `clk`),
  shifts only (no capture cycle), passes only buffers and delay cells between flops, and needs
  3_3_place_gp.odb beside the final netlist.
- Revision B's new bench runs are shown to fail on revision A's RTL, not on revision A's netlist.
- A missing `tuser` on a stream that is still discarding an abandoned field cannot be detected, because the
  streams carry no field number. The specification says so.
- Release 1.0 is not marked.
