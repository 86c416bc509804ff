Run 029: revision B's equivalence, trials on run 027's databases
===============================================================

Revision B's rtl class failed in run 027 with registers that found no partner in units that neither patch
touches, and with a different count when run again. These trials run single classes of the sign-off command
(``signoff run ... --only rtl`` or ``--only equiv``, 2 or 3 threads) on run 027's databases of both revisions,
with ``-D`` settings or a trial copy of signoff/ivtc_revb.toml, in a scratch clone of 90683f7. Trials A to F
use seed 1.

+-------+--------------------------------------------+-------------------------------------------------------+
| Trial | Compared                                   | Result                                                |
+=======+============================================+=======================================================+
| A     | rtl: patched RTL, revision B's layout      | fails: 4,995 of 8,327 registers' next states; 178 and |
|       | (the configuration as committed)           | 153 registers without a partner. Run twice: the same  |
+-------+--------------------------------------------+-------------------------------------------------------+
| B     | rtl: patched RTL, revision A's layout      | fails: 5,767 of 8,322; 190 and 161 without a partner; |
|       |                                            | 12 memory inputs                                      |
+-------+--------------------------------------------+-------------------------------------------------------+
| C     | rtl: revision A's RTL, revision B's layout | fails: 4,994 of 8,325; 174 and 151 without a partner  |
+-------+--------------------------------------------+-------------------------------------------------------+
| D     | rtl: revision A's RTL and layout, under    | passes                                                |
|       | signoff/ivtc_revb.toml                     |                                                       |
+-------+--------------------------------------------+-------------------------------------------------------+
| E, F  | as A, with [[inserted]] stage "layout", or | as A                                                  |
|       | with revision A's synthesis as files.synth |                                                       |
+-------+--------------------------------------------+-------------------------------------------------------+
| G     | equiv: revision B's layout against a       | fails: 1 of 8,501 registers (u_register_file.rdata    |
|       | synthesis of the patched RTL (make         | [15]); the RTL's cadence_break and cadence_break_flag |
|       | revb-synth)                                | and the two spare flops find no partner               |
+-------+--------------------------------------------+-------------------------------------------------------+
| H     | as G, with the spare flops' outputs named  | fails: 1 of 8,503 registers, cadence_break            |
|       | cadence_break and                          |                                                       |
|       | u_register_file.cadence_break_flag         |                                                       |
+-------+--------------------------------------------+-------------------------------------------------------+
| I     | rtl on the database of H                   | as A: 4,994 of 8,327                                  |
+-------+--------------------------------------------+-------------------------------------------------------+
| J     | equiv and rtl as committed from this run,  | equiv: 1 of 8,503 registers, cadence_break; rtl:      |
|       | on revision B built again by make revb-eco | 5,718 of 8,356, 141 and 116 without a partner         |
|       | from run 027's final database              |                                                       |
+-------+--------------------------------------------+-------------------------------------------------------+

Trial A gives the same result twice with one seed, so the two counts of run 027 come from two seeds. Trials
B and C differ only in the two patches, yet they fail in the same way as A, far from the changes: the rtl
class pairs the registers whose names synthesis changed (the RTL's cur_rd_addr, kept in the netlist as
u_cur_ingest.line, for example) by their behaviour, so any difference between the two designs breaks that
pairing across the block, and the count of failing registers says nothing about where the difference lies.
Trial D passes, so the configuration is not the cause.

equiv against a synthesis of the patched RTL pairs registers by name and proves every one of them but one.
The tie-break is proved: vector_x and vector_y of the ECO's netlist equal those of the patched RTL. With the
spare flops' outputs named after the RTL's signals (trial H), the sticky flag and rdata[15] are proved too,
and only cadence_break's next state differs. The ECO takes it as lock and not the next state of lock; the
RTL loads field_abort ? lock : (dec_load && mismatch), which is the same function of the RTL's binary state.
Both syntheses recode the detector's state machine one-hot (state[0] to state[2]). A likely cause, not shown,
is a state with more than one of those bits set, where the lock register follows the case statement's branch
and the RTL's cadence_break follows dec_load alone. The rtl class would then fail for the same difference.

From this run the ECO names the two flops' outputs after the RTL's signals, and signoff/ivtc_revb.toml holds
the layout to the synthesis of the patched RTL in equiv (trial J: the ECO built again with the new names keeps
its gate counts, 45 and 9). On the same databases the size and gatesim classes pass with the new netlist
(109,630 cells in the synthesis; gate simulation 24 of 24). Before, equiv compared the ECO's netlist with itself. Both classes stay open under
pending rows.
