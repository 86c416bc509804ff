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

Run 051 is the ECO script up to its routing (flow/revb_eco.tcl with the global route calls left out, 4
threads) on run 050's 3_4_place_resized.odb and 4_cts.odb; ``signoff run signoff/ivtc_revb.toml --only
equiv`` with its results and synthesis paths pointed at the rewired database and at ``make revb-synth`` of
the patched RTL; and flow/revb_timing.tcl (the script of ``make revb-timing``) on 4_cts.odb and on each
rewired copy, slow corner, placement estimate. Each map uses only the spare groups' own kinds (INV, NAND2,
NOR2, XNOR2, AND4, MUX2, A21OI; an A21OI with both A inputs on one net is a NOR2, and an XNOR2 whose B input
stays on its tie-low an inverter).

+------------+--------------------------------------------------------------+-------+---------+---------------+
| Map        | Form                                                         | Gates | equiv   | Setup slack   |
|            |                                                              |       |         | to best_sad   |
+============+==============================================================+=======+=========+===============+
| revision A | no change                                                    |       | FAIL    | +1.273 ns     |
+------------+--------------------------------------------------------------+-------+---------+---------------+
| c843557    | group: MUX2 of S0[0] and the center by the bits' XNOR2 into  | 14    | PASS    | not timed     |
|            | the NAND3; merge: MUX2 after the NOR3                        |       |         |               |
+------------+--------------------------------------------------------------+-------+---------+---------------+
| cedae48    | group as above; merge: MUX2 selected by pass_sad[0] on both  | 14    | PASS    | -0.029 ns     |
|            | NOR3 bit 0 inputs (release 1.1's majority form)              |       |         |               |
+------------+--------------------------------------------------------------+-------+---------+---------------+
| trial      | merge inputs made again from the lane bit and the pass       | 16    | PASS    | -0.038 ns     |
|            | select; the lane bit's O21AI drove two long wires            |       |         |               |
+------------+--------------------------------------------------------------+-------+---------+---------------+
| trial      | merge inputs made again from the registers; the pass select  | 15    | PASS    | +0.335 ns     |
|            | tap fell behind two buffers                                  |       |         |               |
+------------+--------------------------------------------------------------+-------+---------+---------------+
| trial      | group: product form on the NAND3, decode and compare in two  | 21    | PASS    | +0.273 ns     |
|            | groups; merge inputs from the registers, pass select at its  |       |         |               |
|            | root                                                         |       |         |               |
+------------+--------------------------------------------------------------+-------+---------+---------------+
| trial      | group as c843557 in one group; merge as above                | 18    | PASS    | +0.411 ns     |
+------------+--------------------------------------------------------------+-------+---------+---------------+
| b4bf0dc    | as above, S0[0] to the merge through a spare inverter beside | 19    | PASS    | +0.581 ns     |
|            | the group compare                                            |       |         |               |
+------------+--------------------------------------------------------------+-------+---------+---------------+

The revision A row's equiv is its unchanged database against the same synthesis: 10 of 8,551 registers
differ (best_row, best_column, best_sad), and cadence_break and its flag have no partner. One trial with a
second pool of the same spare group took one MUX2 twice and failed equiv; from b4bf0dc ``take`` skips a cell
that is no longer free. The sticky break maps in 13 gates throughout.

The map of b4bf0dc (19 gates: 17 spares and 2 existing gates):

* Center decode and group compare in the group nearest the row, column and bit 0 registers: NOR2 and A21OI
  of the column bits, AND4 with the row bit, an inverter that carries it to the merge, an XNOR2 of S0[0] and
  S1[0] that selects in a MUX2 between S0[0] and the center, which the NAND3 takes in place of S0[0], with
  its bit 1 term in place of the inverted S1[0]; an inverter takes S0[0] to the merge.
* Merge compare in the group nearest the NOR3: with K the center and the group won, the NOR3's inputs become
  not (best_sad[0] or K), and pass select ? (group won ? S1[0] and not (K and best_sad[0]) : S0[0]) :
  S2[0] or (K and not best_sad[0]), the last MUX2 (in the next group) selected by the pass select at the
  root of its tree. pass_sad[0] and the lane's SAD bit, whose O21AI drivers lie on the argmin's longest path,
  take no load.

What costs the 0.69 ns left is the center decode (AND4 at 4.015 ns) and the MUX2 ahead of the NAND3. The
route ECO keeps 1.3 ns of setup on the argmin's pass and best registers for it (643f00c, from 0.4 ns),
applied in run 050's ECO. Routing, extraction and the rest of revision B's sign-off were not run here; run
050 runs them on its final database.
