First mutant runs
=================

The first ``signoff run signoff/ivtc.toml --only mutants`` (at 5f43952)
stopped before it drew a mutant, because the bench failed on the RTL as
Yosys reads it, with no mutant on::

    ERROR mutants      0 of 1 items passed, 254 s
            error run: with no mutant on, run test=workload of ivtc_tb does not
            pass on the RTL as Yosys reads it: BENCH FAIL, after: ERROR: field
            set 0 block 0 (row 0 column 0): record 00026f00, expected 0000008a

Every run failed at block 0 with vector (0,-2) in place of (10,1).

Diagnosis
---------

Three registers in the search engine were written through a part-select
whose position is a signal (the block buffer in ``block_fetch`` and the
staging and prefetch lines in ``window_fetch``). Yosys reads such a write
as a masked shift and ``write_verilog`` prints it as a 512-bit select of
the read data from a negative offset, which Verilator evaluates as zero.
In the netlist simulation every pixel group but the first was therefore
written as zeros. The shift cell inside Yosys is correct, and the block
fetch through ``synth`` to generic gates matched its RTL over 6,094
launches, so synthesis was not affected. Clocking every engine flop from
``clk`` instead of its gated clock gave the same mismatch, which ruled out
a race between the gated and the free clock.

Fix
---

Commit 2f60385 decodes the group index and writes each group through a
constant part-select. The search engine against its own Yosys netlist then
matched over three runs of 300,000 random cycles, and the bench passed all
runs at 328 cycles a block.

Result
------

The second run (at 2f60385, 602 s on 6 cores) passed both bars::

    PASS  mutants      2 of 2 items passed, 602 s

Five mutants survived:

+----------+----------------------------------------------------------+
| Mutant   | Place and change                                         |
+==========+==========================================================+
| 8        | cadence_detector.sv:128, bit 0 of the 3:2 match phase    |
|          | stuck at 1                                               |
+----------+----------------------------------------------------------+
| 9        | predictor.sv:77, vector_x bit 1 stuck at 1 in the median |
|          | comparison                                               |
+----------+----------------------------------------------------------+
| 94       | register_file.sv:242, CLASS_MIN latched every cycle, not |
|          | at the field start                                       |
+----------+----------------------------------------------------------+
| 96       | residual_unit.sv:450, the result's best-SAD copy loaded  |
|          | on the inverted strobe                                   |
+----------+----------------------------------------------------------+
| 103      | record_store.sv:256, a record written in the cycle of an |
|          | abandon                                                  |
+----------+----------------------------------------------------------+

They show gaps in the bench: 3:2 lock at one phase parity only, too few
orderings of the predictor's inputs, and no register write during a field.
The tests that answer them are the next work on the bench.

Better tests
------------

Commit b1b2f18 answers four of the five survivors with bench changes alone:
the cadence run now locks 3:2 at each of the phases 0 to 4 and writes
CADENCE_CONFIG and FLAT_LIMIT in the middle of a field (mutants 8 and 94),
the edges run plants per-block vectors so that the predictor's median sees
every order of its inputs (mutant 9), and the backpressure run stalls
``rec_tready`` for 2,000 to 3,500 cycles on noise fields whose consecutive
blocks have different SADs (mutant 96). The ten runs take 25.3 s of CPU
together. The third mutant run (481 s) caught 30 of 30 mutants overall and
19 of 20 in control logic.

Mutant 103 survives and no port-level test can catch it. The record written
in the abandon cycle lands in the current-field memory of the abandoned
field, which is never swapped in. The next complete field writes every
block index that a following field of the same size reads before that
memory becomes the previous-field memory, and a size change leaves the
history invalid, so the extra write never reaches a port.
