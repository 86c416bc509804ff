# ivtc: motion-compensated inverse telecine analyzer

`ivtc` is the inverse telecine analyzer of a broadcast film-to-file transcoder. It takes the scaler's
decimated luma (480 x 270 per field) and the two previous fields from the frame store, matches every
16 x 4 block of field n against field n-2 with a 33-column SAD engine, compares the block with field n-1
at zero displacement and at half the vector, and decides per field whether the field pairs with the
previous one, the next one or neither. It reports the 3:2 or 2:2 phase and lock, streams one record per
block to the deinterlacer and sends one decision word per field. The block is one flat level in IHP SG13G2
with a 108 MHz core clock, a 50 MHz register clock and twelve kit SRAMs.

![Placed layout, run 007](runs/ivtc_placed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the unit interfaces in [doc/units.rst](doc/units.rst), and the
review of the plan is [doc/design_review.rst](doc/design_review.rst).

## Targets and results

The design is at the trial-netlist stage: synthesized, placed with its scan chains and timed at placement.
A first clock tree and routing exist as trials (runs 009 to 012), and nothing is signed off. Placement figures are from run 007 (commit 966b06e), described in
[runs/README.rst](runs/README.rst); the later RTL commit 2f60385 changes only how three buffer writes are
written, not the logic.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, slow corner at placement | 108 MHz, WNS no worse than -0.46 ns | WNS +0.098 ns, TNS 0 (hold -0.407 ns, not yet repaired) | run 007 |
| Vector-forming stage reserve | at least 3 ns of setup slack | +5.749 ns | run 007 |
| Throughput | at most 352 cycles a block | 328 cycles a block | bench `test=workload`, sign-off run on 2f60385 |
| Size | about 31,000 placed cells (limit 62,000) | 51,388 logic cells after synthesis, 71,808 placed instances | run 007 |
| SAD columns | legal value nearest 31,000 cells | 33 | [runs/sad_columns.rst](runs/sad_columns.rst) |
| Utilization | 53%, spares included | 53.1% of the core less the keep-out (52.3% of the whole core) | run 007 |
| Spares | 2 to 3% of instances, at most 150 um from any logic | 2.33%, 127.2 um | run 007 |
| Revision B changes | at most 30 gates each | tie-break 38 gates as synthesized (29 mapped by hand), sticky bit 16 | [runs/revision_b_cones.rst](runs/revision_b_cones.rst) |
| Coverage | 90% of lines and branches | 99.6% of lines, 98.7% of branches | sign-off coverage on 1797c6b |
| Mutants | 26 of 30 overall, 14 of 20 in control | 30 of 30, 19 of 20 (one survivor that no port shows) | [runs/mutants_first.rst](runs/mutants_first.rst), bench at b1b2f18 |
| Four-state reset check | no unknown control output after reset | passes, 4 records and 1 decision known | `make xcheck` |
| Routed timing, slow corner | 108 MHz | WNS -1.33 ns extracted (trial) | run 011 |
| Port budgets, IR drop, DRC, LVS, both modes | as locked | not run | |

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

Other targets: `make synth`, `make place`, `make timing-place`, `make endpoint-summary`,
`make eco-count` (revision B cone counts), `make place-image`.

## Tools

The project needs the installed `signoff` command, which makes the sign-off checks (only SIGNOFF PASS is
signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.

## Closed and open

Closed: the specification, interface and review table, the reference model and the self-checking bench
(ten runs, all passing, with coverage and mutants in CI), the RTL at 33 columns with all twelve macros behind
their wrappers, the loop and band-collision assertions, constraints by mode, the flow through detailed
placement on the derived outline with the scan chains stitched, the floorplan and scan check, the four-state
check, and the revision B patches with their cone counts.

Open:

- The revision B tie-break synthesizes to 38 gates, over the limit of 30. Mapped by hand onto the spare
  cell types it is 29 gates, which the metal-only ECO will use.
- The layout beyond placement is a trial. The nine scan chains are stitched in the placement stage (8,814
  scan flops, core chains of 1,093 to 1,094 flops, run 008), but no shift simulation has run through them.
  Runs 009 to 012 build the clock tree, route with no overflow, no routing violation and no antenna
  violation, and write a GDS, but the extracted slow-corner WNS is -1.33 ns (run 011), so timing is not
  closed there. No full sign-off run, IR drop, DRC or LVS has been made yet.
- The design is about twice the planned cell count. The outline was derived from the measured cell area
  at 53% (core 2,894.4 x 2,067.66 um) and is derived again at RTL freeze.
- A missing `tuser` on a stream that is still discarding an abandoned field cannot be detected, because the
  streams carry no field number. The specification says so.
- The RTL is not frozen yet.
