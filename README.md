# ivtc: motion-compensated inverse telecine analyzer

`ivtc` is the inverse telecine analyzer of a broadcast film-to-file transcoder. It takes the scaler's
decimated luma (480 x 270 per field) and the two previous fields from the frame store, matches every
16 x 4 block of field n against field n-2 with a 33-column SAD engine, compares the block with field n-1
at zero displacement and at half the vector, and decides per field whether the field pairs with the
previous one, the next one or neither. It reports the 3:2 or 2:2 phase and lock, streams one record per
block to the deinterlacer and sends one decision word per field. The block is one flat level in IHP SG13G2
with a 108 MHz core clock, a 50 MHz register clock and twelve kit SRAMs.

![Floorplan of run 019 after placement: macros blue, search engine orange, residual unit green, record store purple, statistics and cadence teal, registers brown, spares red, pins by interface, keep-out hatched](runs/ivtc_placed.png)

The picture shows run 019 after detailed placement (`make place-image`); the routed layout of run 016 is
[runs/ivtc_routed.png](runs/ivtc_routed.png). The specification is [doc/plan.rst](doc/plan.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), the unit interfaces in
[doc/units.rst](doc/units.rst), the review of the plan is [doc/design_review.rst](doc/design_review.rst), and
the notes for chip integration are [doc/integration.rst](doc/integration.rst).

## Targets and results

Revision A is routed to GDS and **not signed off**; revision B is written as scripts and patches and has not
been built on a final database yet. The RTL is frozen at commit 2f60385. The last full sign-off is run 016
(`make signoff` on commit 46011f7, SIGNOFF OPEN). Run 019 is `make signoff` on a clean clone of commit
7cdc04d, the closure flow (corner parasitics at every stage, the search region, the new clock tree and memory
clock balance); its clone was brought to commit 6fe1017 before its routed-database ECO started, for the ECO
fix of that commit ([runs/019_make_signoff.rst](runs/019_make_signoff.rst)). When this README was written, run 019's sign-off command had passed design, size, structure, antenna, crossings, equiv, placement, parasitics, grid and corners, and failed slack and electrical; its other checks and the project's scripts had not finished, and those rows hold the flow's own figures.

| Target | Specification | Run 016 (sign-off) | Run 019 |
|---|---|---|---|
| Core clock, slow corner | 108 MHz (9.259 ns) | setup WNS -1.768 ns on 39 endpoints, TNS -29.47 ns | sign-off: setup WNS -0.933 ns on 16 of 18,139 endpoints, TNS -3.27 ns, worst from the engine's feed_pixel register into a window fetch line register; the flow's final report read -0.17 ns (fmax 106.1 MHz) |
| Hold, all corners and modes | no violation | worst +0.048 ns | passes at every corner in both modes (sign-off) |
| Shift mode | both clocks at 25 MHz | setup +2.619 ns | setup and hold pass (sign-off) |
| Throughput | at most 352 cycles a block | 328 cycles a block | 328 (bench on RTL, CI) |
| Size | about 31,000 placed cells | 51,152 logic cells, 76,374 placed | 77,168 placed instances |
| Die | 1.4:1, 53% utilization, locked at 6,366,100 um2 | 2,980.80 x 2,135.70 um = 6,366,094.56 um2 | same outline |
| Utilization | 53%, spares included | 53.1% (52.4% of the whole core) | 53.3% (52.6% of the whole core), `make check-floorplan-final` |
| Spares | 2 to 3%, at most 150 um from any logic | 2.09%, 141.2 um | 2.16%, but 10 cells 188.5 um from a group (fails); commit ce7e51e adds groups along long port wires (CI passes) |
| Clock tree | fanout at most 8; memory clocks within 0.25 ns of the registers around them | slow corner fails, +0.332 ns | every memory pin within 0.152 ns at the tree stage (estimated parasitics); `make clock-skew` not in yet |
| Static IR drop | at most 3% a rail | 0.16% | sign-off not in yet |
| Slew and capacitance | Liberty limits | 13 slew and 4 capacitance pins over | 7 slew pins over at the slow corner (worst cur_band bank 1 B_ADDR[6] 1.059 ns against 0.595 ns) and 10 capacitance pins (worst 382.9 fF against 300 fF), after the ECO repaired 43 slew and 67 capacitance misses on its own extraction (sign-off) |
| DRC | the kit's rules, density included | 15 density violations | the fill stage of mk/fill.mk came after this run's commit; density is expected to fail as in run 016 |
| Routing, antennas, LVS | clean | clean | 0 router violations, no antenna violation after one round |
| Scan | 9 chains, shift through every chain | 8,798 flops, passes | 9 chains through 8,814 flops (core chains 1,093 to 1,094, register chain 67), floorplan check |
| Coverage, mutants | 90% lines and branches; 26 of 30 mutants, 14 of 20 in control | 99.6%, 98.7%; 100%, 95% | CI on this commit |
| Revision B changes | at most 30 gates each, metal only | tie-break 38 as synthesized | tie-break 44 and sticky bit 9 as mapped by `make revb-eco` on run 017's routed database |

## Test command

    make ci

CI calls it through `.ci/run`, which checks that the tools are installed first. It runs the sign-off
command on the sources (`lock`, `design`, `bench`, and `coverage` with `mutants` beside the flow), the flow
through global and detailed placement with a check of its logs (`scripts/check_flow_logs.sh`),
`signoff run --early` on the placed database, the floorplan and scan check (`scripts/check_floorplan.tcl`)
on the placed database and on a deliberately damaged copy, where it must fail, and the four-state check
(`scripts/xcheck.sh`, Icarus) on the RTL and on a copy with a flop's reset removed, where it must fail. Its
last line is `ci: N passed, M failed`. It took 40 minutes on a clean clone of commit ce7e51e beside a flow run (10 passed, 0 failed).

## Sign-off

    make signoff

rebuilds the block from the checkout to GDS (`make gds`), adds the base-layer and metal fill of the kit's
generators to the GDS (`make fill`, mk/fill.mk), checks that the supply feed points (`make power-sources`)
equal the committed `signoff/ivtc.sources.toml`, runs `signoff run signoff/ivtc.toml` in full (a step passes
only on SIGNOFF PASS), and then the project's own checks, each beside its fault case: the scan shift
simulation (`make scan-shift`, `make scan-shift-fault`), the four-state reset check (`make xcheck`,
`make xcheck-fault`), utilization, spares, pin sides, keep-out and macro orientation
(`make check-floorplan-final`, `make check-floorplan-fault`), and clock skew and insertion delay at each
corner (`make clock-skew`, `make clock-skew-fault`). It writes one verdict line a step to
`build/signoff-verdicts.txt`. Revision B's steps are not in it yet.

The scan shift simulation shifts both domains together at 25 MHz (`reg_clk` half a period after `clk`) and
checks every flop against the position in its chain that the stitching wrote into 3_3_place_gp.odb, and the
pattern again at `scan_out`. Its fault cases are a cut chain, a held reset, a swapped pair of flops and a flop
on the other clock.

`make stage-timing STAGE=place|cts|grt|route|final` gives the worst path of each class at a stage, on the
parasitics that the stage has (global routes made again, or sign-off's extraction). Every stage estimates
with flow/parasitics.tcl, which scales wire capacitance by corner as sign-off does.

What still fails stands in `signoff/pending`, one row each with its figure and cause. No row is a fault of
the sign-off command. `runs/signoff.csv` is run 016's.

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
from synthesis to GDS with the routed-database ECO, the fill stage, `make signoff`, the revision B patches,
bench runs, ECO script and comparisons, and the hand-off views and their check.

Open:

- Revision A is not signed off. Run 019's sign-off misses setup by 0.933 ns on 16 endpoints (run 016: 1.768 ns
  on 39). The argmin paths now pass; the worst path runs from the engine's feed_pixel register, which the
  search region does not hold, to the window fetch's line registers in the SAD band. Its slew and
  capacitance misses are on memory address pins and two long nets.
- Correlation: run 019's global route read -0.04 ns and the ECO, on sign-off's own extraction, +0.193 ns after
  its repair, while sign-off read -0.933 ns on the routed result. The gap lies between the ECO's repair and
  the routes it makes afterwards (nets that it buffered and routed again), and the stage table against
  sign-off for every class is still to be made.
- Spare distance: run 019 has 10 cells 188.5 um from a spare group; in the CI rehearsal of the same settings
  they were port buffers of the register read data strung along the south edge. Commit
  ce7e51e covers long port wires with groups and passes the placed check in CI; it has not been routed.
- Density: the fill stage (mk/fill.mk, [runs/017_density.rst](runs/017_density.rst)) and the denser flow fill
  reach every metal minimum on a trial GDS of run 017, but not yet in a sign-off run. TopMetal2 is empty by the
  specification, and the kit's TM2 density rule has not been seen to fail; if it does, it stands against the
  specification's rule that TopMetal2 belongs to the chip.
- The routed-database ECO stage took 78 minutes in run 019 with one antenna round (61 in run 016 with three).
  Diodes placed ahead of its route stopped it in run 017 (DRT-1231), so the diodes still come after it.
- Revision B: the tie-break maps to 44 gates against the limit of 30 (`signoff/pending`, row revb_tie_break);
  two antenna violations remain after its route on the rehearsal database; it has not been built on a final
  database, so its sign-off, XOR and instance list have not been run on one.
- Hand-off: `make handoff` has been run only on run 017's routed database before its ECO; the figures in
  doc/integration.rst are run 016's and run 017's.
- The clock tree keeps the stock H-tree of the tree builder with the settings of the plan; the review table
  (rows 15 to 17) lists its weak points, and `make clock-skew` has not been run on run 019 yet.
- The scan shift check runs without delays and with one clock phase (`reg_clk` half a period after `clk`),
  shifts only (no capture cycle), passes only buffers and delay cells between flops, and needs
  3_3_place_gp.odb beside the final netlist.
- A missing `tuser` on a stream that is still discarding an abandoned field cannot be detected, because the
  streams carry no field number. The specification says so.
