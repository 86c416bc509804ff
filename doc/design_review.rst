=====================
IVTC design review
=====================

The plan was reviewed from the requirements and the plan alone, by working
concrete cases through it: ordinary operation, limits, errors and mode
changes, and its own budgets. Each fault below was shown with a failing
case and fixed in the plan before design work. The last column names the
test or run that covers the fix. Bench runs are named by their plusargs
(``test=workload`` and so on) and are described in ``tb/README.rst``.

Rows 20 to 25 come from a second review, of revision B's tie rule, made
from the requirements, the tie rule of ``doc/interface.rst`` and the
netlist mapping alone. Its cases were worked through the rule and the
mapping exhaustively at SAD widths of 2 to 4 bits, by a SAT proof of the
next state at 14 bits and by random runs. Timing, fanout and antennas were
judged by reasoning there and are measured by the runs named.

Rows 26, 27 and 33 are faults against requirement 1 that were found after
layout and mended in the plan, the model and the RTL. Rows 28 to 32 come
from a review of those mends, made from the requirements and the plan
alone, by working cases through a model of the plan's rules at small sizes
(636 film runs in both directions of each pan, gratings, video, crawls,
wipes, dissolves and the search limits).

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - One SRAM read cannot start the next block. The first accumulation needs 33 window pixels in nine 4-pixel words, so one ref macro is read three times and the first pixel arrives in cycle 9 or 10, past the limit of 8.
     - High
     - The SRAM leaves the loop. The next block's first window line is prefetched during the center-row pass for every center the median can give. The loop is 7 cycles with 1 spare, after the alignment got a cycle of its own for timing.
     - Loop-length assertion in ``search_engine``, active in every bench run; ``test=workload`` throughput
   * - 2
     - A single line register stalls at every line change: 19 changes of 3 or 4 reads cost about 76 cycles against a margin of 24.
     - Medium
     - The line register is double-buffered and each later line is read while the previous one is in use.
     - ``test=workload`` throughput figure (at most 352 cycles a block)
   * - 3
     - An asynchronous reset assertion changes ``tready``, ``tvalid``, ``dec_valid`` and ``reg_ack`` between clock edges. A reset falling 4.5 ns into a cycle drops ``cur_tready`` inside the scaler's setup window.
     - High
     - Both resets assert and release through a synchronizer on their own clock, and the clocks run during reset.
     - ``test=resets``: each reset alone in mid-traffic and an access in the first cycle after each reset
   * - 4
     - The register crossing is not reset-safe. A register reset during a STATUS read loses data after its bits were cleared, and a core reset after the answer lets the bridge complete with zeros.
     - Medium
     - A transfer in flight closes through the handshake. An answered read completes with its data, an unanswered request waits for the core reset to end, and a register reset drains the transfer. Data holding registers have no reset.
     - ``test=resets``: a reset at every phase of the handshake
   * - 5
     - After a reset the previous-field record memory was never written, so fields 1 to 4 carry invented histories and unknowns reach the lock and phase state.
     - Medium
     - A previous-field valid flag gives zero co-located vectors and "no data" history until a whole field is written, and the first two fields after a core reset are "no data".
     - ``test=resets`` (core reset mid-field, records checked against the model)
   * - 6
     - Parity from a register start value goes out of step after a core reset or a discarded field, so every interpolation lands one line off and 3:2 lock is lost without notice.
     - Medium
     - The start parity is loaded at the first field start after a reset or a write, toggles at every field start, discarded fields included, and is reported in STATUS and the decision.
     - ``test=parity``: bottom-field start and a discarded field
   * - 7
     - A histogram read that spans the field-end swap comes back torn.
     - Low
     - A field count beside the histograms shows a swap during the reads.
     - ``test=histogram``
   * - 8
     - The SAD band cannot hold the search engine: about 0.27 mm2 of cells before the prefetch buffer in a 220 um band, while the south band sat at 6% density.
     - High
     - Band heights follow each unit's area at about 60% local density. The SAD band is 360 um tall and spreads into the corridors.
     - Placement density and cell area at the first placements (``runs/001_first_synthesis.rst``, ``runs/004_outline.rst``, ``runs/ivtc_placed.png``). Congestion is judged at the first global route, which is not run yet
   * - 9
     - A spare grid of 15-cell groups at 200 um needs about 75 groups, 3.6% of the instances.
     - Medium
     - General groups of about 10 cells, more at the corridors' north ends, and one tie-break cluster of about 30 cells.
     - Spare share and distance in ``scripts/check_floorplan.tcl`` on the placed design
   * - 10
     - Revision B's tie-break needs 31 gates on an 11-bit vector and adds about 2 ns to the loop, using the whole reserve.
     - Medium
     - The best register holds offset indices, so the override forces 9 bits (about 29 gates). The vector stage keeps 3 ns of setup slack.
     - Revision B cone counts (``runs/revision_b_cones.rst``) and the vector stage's slack at placement (``runs/007_committed_rtl.rst``)
   * - 11
     - The outline was sized to a utilization that sign-off does not measure (52% on the whole core), and the keep-out was given in core coordinates.
     - Low
     - The definition stays, because the keep-out is the fuse bank's area. The script reports both figures and the keep-out is in die coordinates.
     - Utilization and keep-out items of ``scripts/check_floorplan.tcl``
   * - 12
     - A core reset between fields leaves the streams on different fields for good: prev and ref had already taken the ``tuser`` of the next field while cur had not, so after the reset the search matches opposite-parity fields.
     - High
     - A field starts on all three streams in the same cycle, once all three hold their ``tuser`` beat, so no stream runs ahead. After a reset each stream discards to its next ``tuser``, which is the same set.
     - ``test=resets`` (core reset in vertical blanking with the DMA streams ahead)
   * - 13
     - A framing error on one stream hangs the block: the other streams stay in mid-field with full bands, and the record memory is left with two fields mixed.
     - High
     - A framing error abandons the field in every unit. The other streams discard to the matching ``tuser``, the bands empty and the next field reads zero vectors and "no data" history. A missing ``tuser`` makes the other two streams skip one field.
     - ``test=framing``
   * - 14
     - A core reset clears the acknowledge, so a register access already answered is performed again after the reset, with the read data overwritten by defaults.
     - Medium
     - The core's acknowledge and its request synchronizer have no reset, and the acknowledge falls only after the synchronized request falls. The bridge's request clears at once only while both domains are in reset.
     - ``test=resets`` (core reset one and two cycles after the core answered a STATUS read and a write)
   * - 15
     - Floorplan change (search region and clock tree). The tree's center falls over cur1 and prev3, so with buffers kept off the macros a span of about 550 um over cur1 runs on Metal5 without a buffer, and the two halves come out unequal.
     - High
     - No change to the settings. The tree builder places its own branch points, and the figure that matters is the arrival spread, which ``make clock-skew`` measures at both corners. The trial of run 018 gave 3.23 to 3.72 ns across the functional registers at the tree stage, within the 0.5 ns target.
     - ``make clock-skew`` on run 019; on run 027 the spread was 0.738 ns and failed; on run 037, after the ECO's moves of tree buffers and registers to earlier nets, it is 0.450 ns and passes at both corners
   * - 16
     - Floorplan change. Gated branches are balanced by level count, not by delay, so a clock gate of about 0.3 ns against a buffer level of about 0.11 ns leaves up to 0.3 ns between the gated SAD-band registers and the free ones, and costs hold margin on paths from free to gated registers.
     - Medium
     - No change yet. The spread between all functional registers is the target (0.5 ns) and is measured, and hold is repaired at both corners and signed off.
     - ``make clock-skew`` (registers alone) and sign-off hold on run 019, on run 027 (spread 0.738 ns, fails; hold +0.041 ns, passes), and on run 037 (spread 0.450 ns, passes; hold +0.030 ns, passes)
   * - 17
     - Floorplan change. Moving a late memory pin one buffer up gains about 0.11 ns, so a write port 0.30 ns late can still end over 0.25 ns, and the flow does not check the result.
     - Medium
     - The step moves a pin up to three levels while it stays more than 0.1 ns late, and logs each pin's final offset (FLW-0944). The 0.25 ns check itself is ``make clock-skew`` on the final database. A failing flow step on a miss is not added.
     - FLW-0944 lines of the tree step, ``make clock-skew`` on run 019, and on run 027, where one memory pin is +0.284 ns off and fails (run 023: five pins); FLW-0947 lines of the ECO from run 028, and ``make clock-skew`` on run 037, where every memory clock is within +0.215 ns and passes
   * - 18
     - Revision B's tie-break comes to 30 or 31 gates once the nine forced offset bits and their loads are counted, over the limit of 30.
     - High
     - Confirmed, and the tie-break was moved. Forcing the offset bits took 44 and then 45 gates on the tie-break cluster (runs 023, 027 and 037). The rule now sits in the argmin's last two compares, where the center is the later operand, and each compare's least significant borrow stage gets a "greater or equal" term beside its existing one, selected while the center is the operand. From release 1.2 that takes 11 spares and 3 existing gates whose inputs change.
     - ``make revb-eco`` (prints the count and fails over 30), revision B's equiv and rtl classes
   * - 19
     - The spare share may count the tie cells of the spare inputs, which would hide a share under 2%.
     - Low
     - No change. The check counts spare cells without their ties and reports the ties apart (1,670 spares and 665 ties, 2.31%, in the CI rehearsal of commit 6fe1017).
     - Spare share in ``scripts/check_floorplan.tcl``
   * - 20
     - Revision B's tie rule in the compares. A rule in the merge that forgets that the pass winner must be the center (the group select) takes a column of 0 to 15 in the center pass that ties an earlier minimum while column 16 wins columns 16 to 31 but is larger.
     - Medium
     - The center-pass condition of the merge is the center decode and the pass select and the group select together.
     - ``test=ties`` case 3c, revision B's equiv class
   * - 21
     - An XOR of bit 0 taken from an XNOR2 on the true operands gives 4 of the 8 rows of the new bit 0 term wrong, and after a pin swap by repair, moving the "A and B" inputs of the merge's NOR3 would cut the bit 1 term out of the chain.
     - Medium
     - The new terms are built on named nets. In the group compare a MUX2 follows the existing term, and in the merge compare the existing NAND2 takes the center and a MUX2 selected by the inverted pass SAD bit follows it. Every pin is found by its net and checked by query, and the ECO stops on any unexpected structure.
     - ``test=ties`` cases 1a to 2b and 6a to 7b, revision B's equiv class
   * - 22
     - The center-row test reads the row's bit 2 alone in the netlist, while a test of row 4 in the RTL differs for the row indices 5 to 7 that never occur. The bench cannot show this, because those rows never occur.
     - Low
     - The patched RTL marks the center row by bit 2 as well, because row indices 4 to 7 all give the center row's offset in the search engine.
     - Revision B's equiv class (every register proved)
   * - 23
     - The netlist leaves out the constant column bits (columns 0 to 15 have bits 5 and 4 at 00, columns 16 to 31 at 01, column 32 is 32). A proof that treats them as free finds a difference at once.
     - Low
     - No change. Revision A's proof already relies on the same constants, and revision B's equiv class runs the same way on the patched RTL.
     - Revision B's equiv class
   * - 24
     - Timing. The new terms sit at the head of the argmin's longest one-cycle path, from the stage registers through both compare chains to the enables of the 23 best registers, so every added stage and wire counts in full.
     - High
     - Each compare's spares come from one group near its chain head, the group compare's MUX2 follows its existing term, and the merge compare's NOR3 keeps its short wire into the chain. The first mapping, with its cells spread over three groups, missed setup by 1.30 ns (run 038). In run 040 the compares keep 0.640 and 0.461 ns at the slow corner. On the layout of the present RTL (run 048) the tie-break misses setup by 0.055 ns through two spare MUX2 cells and a spare AND4, which is open.
     - ``make revb-timing`` (setup and hold through both compares at both corners), revision B's sign-off
   * - 25
     - A search with every candidate masked would give the center at SAD 0x3FFF in revision B and column 0 of row 0 in revision A.
     - Low
     - No change. At 33 columns every column is enabled in every pass, so no candidate of the product is masked. A real SAD is at most 16,320, below the masked value.
     - None (no such search occurs)
   * - 26
     - A 3:2 film of a smooth picture panning left by 3 pixels a frame (vectors +3) is never classed N, while its mirror image (vectors -3) locks from field 15. With the half vector rounded down, +3 gives hx = +1, so the first field of a new frame sees displacements of 3 and 2 (ratio about 3/5, bin 9, flat), and +1 gives hx = 0 (ratio 1/2). At 2:2 a 32 x 128 film that locks moving right never locks in its mirror image.
     - High
     - The half vector rounds half away from zero, so ±3 gives ±2 and ±1 gives ±1, and both signs give the same ratio.
     - ``test=pan`` (both directions at 1 and 3 pixels a frame, 3:2 and 2:2)
   * - 27
     - Requirement 1 has the cadence decision use each block's verdict history, but the class read only n_same and n_new, so two fields with equal counts got the same decision whatever their blocks' histories. Film with a video crawl over more than a quarter of its moving blocks is U in every field that repeats a frame and never locks.
     - Medium
     - A block with a new instant in this field and the two before counts as video (n_video), which film never gives, and the class uses n_new less n_video.
     - ``test=overlay`` (a locking decision that the counts alone would not give)
   * - 28
     - With video blocks left out of the class (row 27), a wipe or a dissolve from locked 3:2 film to video keeps the lock for good: once its blocks have three new instants, every field is U, and U keeps the lock, so video is woven.
     - High
     - A block with a same-frame verdict among its last three counts as film (n_film). A field whose video blocks reach CLASS_MIN and outnumber its film blocks is V, which matches no place and breaks the lock.
     - ``test=overlay`` (film to video breaks the lock)
   * - 29
     - With video blocks left out of the class (row 27), a field that is three quarters video panning 2 pixels a field with a 3:2 film inset of CLASS_MIN blocks locks to 3:2 on the inset, and the video is woven.
     - High
     - As row 28: such fields are V and never lock.
     - ``test=overlay`` (mostly video with a film inset never locks)
   * - 30
     - On a vertically uniform grating of 12 pixels' period panning 3 pixels a film frame, several candidates tie, the first minimum in scan order is kept, and the left pan never locks while its mirror image does.
     - Low
     - No change to the search, whose tie rule requirement 9a fixes. The plan limits the mirror rule to blocks with one best candidate.
     - None (a limit stated in the plan's Residual unit)
   * - 31
     - 3:2 film moving 3 or 4 field lines a film frame does not lock. The field after phase 4 has zero co-located vectors, so its search is centered on zero and reaches only 2 lines.
     - Low
     - No change. The plan states the range over which 3:2 film locks (16 pixels and 2 lines a film frame).
     - None (a limit stated in the plan's Phase and lock)
   * - 32
     - The plan did not say whether an abandoned field's statistics reach the next field. If they did, n_new could wrap its 12 bits while n_video does not.
     - Low
     - The working copy clears at every field start, as the RTL does, and the plan says so.
     - ``test=framing`` (decisions after abandoned fields)
   * - 33
     - At LOCK_FIELDS 1, clean 2:2 film locks to 3:2 in every S field (the history S, N, S, N, S matches 3:2 at phase 3) and breaks in the next N field, and at LOCK_FIELDS 1 and 2, 3:2 film starting on phase 4 locks to 2:2 first (two 2:2 matches in a row) and then breaks. The priority argument holds only from LOCK_FIELDS 3 on.
     - Medium
     - A 3:2 lock needs a run count of at least 2 and a 2:2 lock at least 3, whatever LOCK_FIELDS says. The plan's Phase and lock and the CADENCE_CONFIG row say so.
     - ``test=cadence``, its ``lock_short`` sections (both cadences at every start phase and LOCK_FIELDS 1 to 4)
