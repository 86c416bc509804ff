# ivtc: motion-compensated inverse telecine analyzer

`ivtc` is the inverse telecine analyzer of a broadcast film-to-file transcoder. It takes the scaler's
decimated luma (480 x 270 per field) and the two previous fields from the frame store, matches every
16 x 4 block of field n against field n-2 with a 33-column SAD engine, compares the block with field n-1
at zero displacement and at half the vector, and decides per field whether the field pairs with the
previous one, the next one or neither. It reports the 3:2 or 2:2 phase and lock, streams one record per
block to the deinterlacer and sends one decision word per field. The block is one flat level in IHP SG13G2
with a 108 MHz core clock, a 50 MHz register clock and twelve kit SRAMs.

![Routed layout, run 016](runs/ivtc_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the unit interfaces in [doc/units.rst](doc/units.rst), and the
review of the plan is [doc/design_review.rst](doc/design_review.rst).

## Targets and results

The block is routed to GDS and has had its first full sign-off run in both modes (`func` and `shift`), at
the slow, typical and fast corners; it is **not signed off**. The RTL is frozen at commit 2f60385
([doc/plan.rst](doc/plan.rst)). Layout figures are from run 016, `make signoff` on a clean checkout of
commit 46011f7 ([runs/016_make_signoff.rst](runs/016_make_signoff.rst)); the sign-off command's figures
there are from the full run below, on the same database, after commit 071a54a mended the four failures
of the run inside `make signoff` that lay in the configuration.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, slow corner | 108 MHz (9.259 ns) | setup WNS -1.768 ns, 39 of 18,123 endpoints, TNS -29.47 ns (sign-off); -1.19 ns, fmax 95.7 MHz on nominal extraction | run 016 |
| Hold, all corners and modes | no violation | worst +0.048 ns (fast corner) | run 016, sign-off |
| Shift mode | both clocks at 25 MHz | setup +2.619 ns, hold +0.048 ns | run 016, sign-off |
| Throughput | at most 352 cycles a block | 328 cycles a block | run 016, sign-off bench |
| Size | about 31,000 placed cells (limit 62,000) | 51,152 logic cells after synthesis, 76,374 placed cells | run 016, sign-off |
| Die | 1.4:1, 53% utilization | core 2,960.64 x 2,113.02 um, die 2,980.80 x 2,135.70 um = 6,366,094.56 um2 | [doc/plan.rst](doc/plan.rst), run 016 |
| Utilization | 53%, spares included | 53.1% of the core less the keep-out, 52.4% of the whole core (sign-off's figure) | run 016, `make check-floorplan-final` |
| Spares | 2 to 3% of instances, at most 150 um from any logic | 2.09% (1,590 cells in 157 groups), 141.2 um | run 016 |
| Clock tree | fanout at most 8, memory clocks balanced to the registers around them (0.25 ns) | fanout passes on 2,435 nets; slow corner fails, ref_band bank 1 A_CLK +0.332 ns; fast corner passes | run 016, `make clock-skew` |
| Static IR drop | at most 3% a rail | 0.16% (1.94 mV) with the sources of [doc/integration.rst](doc/integration.rst) | run 016, sign-off |
| Power | from the workload's activity | 105.4 mW | run 016, sign-off |
| Routing, antennas, LVS | clean | 0 router violations, antennas pass, LVS passes | run 016, sign-off |
| DRC | the kit's rules, density included | 15 violations, all density: Metal2 28.64%, Metal3 31.63%, Metal4 34.49% against 35%, and 12 windows of 800 um | run 016, sign-off |
| Slew and capacitance | Liberty limits | 13 slew pins over at slow (worst 0.924 ns against 0.595 ns, memory inputs), 4 capacitance pins (315.7 fF against 300 fF) | run 016, sign-off |
| Scan | 9 chains, shift through every chain | 8,798 flops, core chains 1,091 to 1,092, register chain 67; shift simulation passes | run 016, `make scan-shift` |
| Four-state reset check | no unknown control output after reset | passes | `make xcheck` |
| Coverage | 90% of lines and branches | 99.6% of lines, 98.7% of branches | run 016, sign-off |
| Mutants | 26 of 30 overall, 14 of 20 in control | 100%, 95% in control | run 016, sign-off |
| Revision B changes | at most 30 gates each | tie-break 38 gates as synthesized (29 mapped by hand), sticky bit 16 | [runs/revision_b_cones.rst](runs/revision_b_cones.rst) |

## Test command

    make ci

CI calls it through `.ci/run`, which checks that the tools are installed first. It runs the sign-off
command on the sources (`lock`, `design`, `bench`, and `coverage` with `mutants` beside the flow), the flow
through global and detailed placement with a check of its logs (`scripts/check_flow_logs.sh`),
`signoff run --early` on the placed database, and the floorplan and scan check
(`scripts/check_floorplan.tcl`) once on the placed database and once on a deliberately damaged copy, where
it must fail, and the four-state check (`scripts/xcheck.sh`, Icarus) once on the RTL and once on a copy with
a flop's reset removed, where it must fail. Its last line is `ci: N passed, M failed`. It takes about 30
minutes on 15 cores.

## Sign-off

    make signoff

rebuilds the block from the checkout to GDS (`make gds`), checks that the supply feed points
(`make power-sources`) equal the committed `signoff/ivtc.sources.toml`, runs `signoff run signoff/ivtc.toml`
in full (a step passes only on SIGNOFF PASS), and then the project's own checks on the final database and
netlist, each beside its fault case: the scan shift simulation through every chain (`make scan-shift`,
`make scan-shift-fault`), the four-state reset check (`make xcheck`, `make xcheck-fault`), utilization,
spares, pin sides, keep-out and macro orientation (`make check-floorplan-final`,
`make check-floorplan-fault`), and clock skew and insertion delay at each corner (`make clock-skew`,
`make clock-skew-fault`). It writes one verdict line a step to `build/signoff-verdicts.txt`. On run 016
(commit 46011f7) it took 156 minutes: 111 to GDS, 38 for the sign-off command and 8 for the scripts, and
three steps failed: the sign-off command, the clock skew and the scan shift fault case
([runs/016_make_signoff_verdicts.txt](runs/016_make_signoff_verdicts.txt)). The fault case failed on its
own fixed expectation, and commit 071a54a mends it.

What still fails stands in `signoff/pending`, one row each with its figure: setup at the slow corner,
slew and capacitance, the kit's Metal2 to Metal4 density rules, and, as the project's own row, the
slow-corner memory clock balance. No row is a fault of the sign-off command.

The full run that stands with this pending list ran on run 016's database after commit 071a54a, with
`--record` (the only way to write `runs/signoff.csv`), and ended **SIGNOFF OPEN**: 26 checks passed, and
drc, slack and electrical failed only on pending items
([runs/016_signoff_full.txt](runs/016_signoff_full.txt)). Its synthesis netlist, 1_3_scan_pins.v, was
written by flow/scan_pins.tcl from run 016's synthesis database, since run 016's flow predates that file;
gate simulation passed all 20 runs on it and on the final netlist, and equivalence, structure and crossings
passed. A clean `make signoff` at or after 071a54a has not been run yet.

Other targets: `make synth`, `make place`, `make timing-place`, `make timing-cts`, `make timing-route`,
`make endpoint-summary`, `make eco-count` (revision B cone counts), `make place-image`, `make route-image`.

## Tools

The project needs the installed `signoff` command, which makes the sign-off checks (only SIGNOFF PASS is
signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.

## Closed and open

Closed: the specification, interface and review table, the reference model and the self-checking bench
(ten tests, all passing at RTL and on the final netlist, with coverage and mutants in CI), the RTL at 33
columns with all twelve macros behind their wrappers, frozen at 2f60385, the constraints by mode, the flow
from synthesis to GDS on the outline derived at RTL freeze (scan chains, clock tree, global and detailed
routing, the routed-database ECO with antenna repair, decap and filler cells, metal fill, GDS), `make
signoff` with the project's scripts and their fault cases, and the revision B patches with their cone counts.
Passed in run 016's sign-off run, though nothing is signed off while other checks fail: hold in both modes at every corner, shift-mode setup, LVS, routing, antennas,
IR drop, power, placement, grid, macros, clocks, the SDC checks, coverage and mutants.

Open:

- Setup at the slow corner misses by 1.768 ns (run 016) on paths from the SAD columns' results into the
  argmin's stage_sad registers. The placer spreads the argmin cells across the current-field memory row,
  so these nets cross it; the routed-database ECO takes its own estimate from -1.863 to -1.41 ns but cannot
  mend placement. The next run has to hold the argmin beside the columns.
- Slew on 13 memory input pins and capacitance on 4 nets at the slow corner, left after the ECO's repair
  with a 20% margin on the flow's own extraction.
- Memory clock balance at the slow corner: ref_band bank 1 and 2 clock pins arrive up to 0.332 ns after
  the registers around them (limit 0.25 ns).
- The kit's global density rules on Metal2 to Metal4 (28.64 to 34.49% against 35%) and 12 windows of
  800 um under 25% coverage; the metal fill of flow/fill.json does not reach them, and the windows are not
  yet analysed.
- The ECO stage takes about an hour (61 minutes in run 016), with three rounds of antenna repair, each
  with a detailed route of its own.
- The revision B tie-break synthesizes to 38 gates, over the limit of 30. Mapped by hand onto the spare
  cell types it is 29 gates, which the metal-only ECO will use.
- The scan shift check does not check the order of the flops within a chain, simulates without delays,
  shifts the two domains one after the other, and passes only buffers and delay cells between flops.
- `runs/signoff.csv`, the record of the main figures, comes from the full run below, on layout that does
  not meet timing yet, so it is to be recorded again once the figures move.
- A missing `tuser` on a stream that is still discarding an abandoned field cannot be detected, because the
  streams carry no field number. The specification says so.
