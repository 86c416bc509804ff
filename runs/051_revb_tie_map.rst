Run 051: revision B's tie-break mapped on the present netlist
=============================================================

Revision B's ECO stopped on run 049's database with ``FLW-0914 0 inverters on
u_search_engine.u_argmin.stage_sad[0][28]``: the synthesis of c106e72 maps the bit 0 terms of the argmin's
last two compares differently from release 1.1's. Run 050's synthesis, from the same RTL and flow settings,
gives the same netlist, which reads (stage_sad[0][28] is S0[0] of group 0 to 15, [14] is S1[0] of group
16 to 31, [0] is S2[0] of column 32)::

    group compare, S1 < S0:  _125770_ NAND3 (bit 1 term _046024_, S0[0], inverted S1[0]) -> _125772_/B1
    group SAD mux:           _125854_ O21AI (inverted S1[0], select _046095_, NAND2 of select and S0[0])
    pass SAD mux:            _126147_ O21AI (inverted S2[0], select _046293_, NAND2 of select and lane bit)
                             output pass_sad[0], no longer inverted
    merge compare, P < B:    _126151_ NOR3 (inverted best_sad[0], pass_sad[0], bit 1 term) -> _126153_/B1

Commits c843557 and cedae48 map the rule onto these gates with the spare groups' own kinds (INV, NAND2,
NOR2, XNOR2, AND4, MUX2, A21OI):

* Group compare: the bit 0 term is S0[0] where the two bits differ and the center where they are equal, a
  MUX2 selected by their XNOR2, which the NAND3 takes in place of S0[0], with its bit 1 term in place of
  the inverted S1[0]. The NAND3 keeps its output wire into the chain.
* Merge compare: as in release 1.1, pass_sad[0] selects between a NOR2 and a NAND2 of best_sad[0] and the
  merge's center term, on both bit 0 inputs of the NOR3. c843557 first put a MUX2 after the NOR3, the form
  that cost 0.9 ns in run 039, and cedae48 replaced it before any routing.
* Loads, readers and mux selects are followed through repair buffers and compared at the roots of their
  trees.

Run 051 is the ECO script up to its routing (flow/revb_eco.tcl with the global route calls left out) on
run 050's 3_4_place_resized.odb, 4 threads, and ``signoff run signoff/ivtc_revb.toml --only equiv`` with its
results and synthesis paths pointed at that database and at ``make revb-synth`` of the patched RTL:

+--------------------------------------------+------------------------------------------------------------+
| Figure                                     | Run 051                                                    |
+============================================+============================================================+
| Tie-break gates (cedae48)                  | 12 spares (2 NOR2, 1 A21OI, 2 AND4, 3 INV, 1 XNOR2, 2      |
|                                            | MUX2, 1 NAND2) and 2 existing gates with new inputs, 14    |
+--------------------------------------------+------------------------------------------------------------+
| Sticky break gates                         | 12 spares and 1 existing gate, 13                          |
+--------------------------------------------+------------------------------------------------------------+
| equiv, the rewired database                | PASS, 6 of 6 items (c843557 and cedae48 alike)             |
+--------------------------------------------+------------------------------------------------------------+
| equiv, revision A's database unchanged     | FAIL: 10 of 8,551 registers differ (best_row, best_column, |
|                                            | best_sad); cadence_break and its flag have no partner      |
+--------------------------------------------+------------------------------------------------------------+

Timing, routing and the rest of revision B's sign-off were not run here; run 050 runs them on its final
database.
