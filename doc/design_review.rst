=====================
IVTC design review
=====================

The plan was reviewed from the requirements and the plan alone, by working
concrete cases through it: ordinary operation, limits, errors and mode
changes, and its own budgets. Each fault below was shown with a failing
case and fixed in the plan before design work. The last column names the
test or run that covers the fix. Bench runs are named by their plusargs
(``test=workload`` and so on) and are described in ``tb/README.rst``.

+----+-----------------------------------------+----------+-------------------------------------+----------------------------------+
| #  | Failing case                            | Severity | Fix                                 | Covered by                       |
+====+=========================================+==========+=====================================+==================================+
| 1  | One SRAM read cannot start the next     | High     | The SRAM leaves the loop. The next  | Loop-length assertion in         |
|    | block. The first accumulation needs 33  |          | block's first window line is        | ``search_engine``, active in     |
|    | window pixels in nine 4-pixel words, so |          | prefetched during the center-row    | every bench run;                 |
|    | one ref macro is read three times and   |          | pass for every center the median    | ``test=workload`` throughput     |
|    | the first pixel arrives in cycle 9 or   |          | can give. The loop is 6 cycles with |                                  |
|    | 10, past the limit of 8.                |          | 2 spare.                            |                                  |
+----+-----------------------------------------+----------+-------------------------------------+----------------------------------+
| 2  | A single line register stalls at every  | Medium   | The line register is double-        | ``test=workload`` throughput     |
|    | line change: 19 changes of 3 or 4 reads |          | buffered and each later line is     | figure (at most 352 cycles a     |
|    | cost about 76 cycles against a margin of|          | read while the previous one is in   | block)                           |
|    | 24.                                     |          | use.                                |                                  |
+----+-----------------------------------------+----------+-------------------------------------+----------------------------------+
| 3  | An asynchronous reset assertion changes | High     | Both resets assert and release      | ``test=resets``: each reset      |
|    | ``tready``, ``tvalid``, ``dec_valid``   |          | through a synchronizer on their own | alone in mid-traffic and an      |
|    | and ``reg_ack`` between clock edges.    |          | clock, and the clocks run during    | access in the first cycle after  |
|    | A reset falling 4.5 ns into a cycle     |          | reset.                              | each reset                       |
|    | drops ``cur_tready`` inside the         |          |                                     |                                  |
|    | scaler's setup window.                  |          |                                     |                                  |
+----+-----------------------------------------+----------+-------------------------------------+----------------------------------+
| 4  | The register crossing is not reset-safe.| Medium   | A transfer in flight closes through | ``test=resets``: a reset at      |
|    | A register reset during a STATUS read   |          | the handshake. An answered read     | every phase of the handshake     |
|    | loses data after its bits were cleared, |          | completes with its data, an         |                                  |
|    | and a core reset after the answer lets  |          | unanswered request waits for the    |                                  |
|    | the bridge complete with zeros.         |          | core reset to end, and a register   |                                  |
|    |                                         |          | reset drains the transfer. Data     |                                  |
|    |                                         |          | holding registers have no reset.    |                                  |
+----+-----------------------------------------+----------+-------------------------------------+----------------------------------+
| 5  | After a reset the previous-field record | Medium   | A previous-field valid flag gives   | ``test=resets`` (core reset      |
|    | memory was never written, so fields 1 to|          | zero co-located vectors and "no     | mid-field, records checked       |
|    | 4 carry invented histories and unknowns |          | data" history until a whole field   | against the model)               |
|    | reach the lock and phase state.         |          | is written, and the first two fields|                                  |
|    |                                         |          | after a core reset are "no data".   |                                  |
+----+-----------------------------------------+----------+-------------------------------------+----------------------------------+
| 6  | Parity from a register start value goes | Medium   | The start parity is loaded at the   | ``test=parity``: bottom-field    |
|    | out of step after a core reset or a     |          | first field start after a reset or a| start and a discarded field      |
|    | discarded field, so every interpolation |          | write, toggles at every field start,|                                  |
|    | lands one line off and 3:2 lock is lost |          | discarded fields included, and is   |                                  |
|    | without notice.                         |          | reported in STATUS and the decision.|                                  |
+----+-----------------------------------------+----------+-------------------------------------+----------------------------------+
| 7  | A histogram read that spans the         | Low      | A field count beside the histograms | ``test=histogram``               |
|    | field-end swap comes back torn.         |          | shows a swap during the reads.      |                                  |
+----+-----------------------------------------+----------+-------------------------------------+----------------------------------+
| 8  | The SAD band cannot hold the search     | High     | Band heights follow each unit's area| Density and congestion at the    |
|    | engine: about 0.27 mm2 of cells before  |          | at about 60% local density. The SAD | first placement (run record in   |
|    | the prefetch buffer in a 220 um band,   |          | band is 360 um tall and spreads into| ``runs/``)                       |
|    | while the south band sat at 6% density. |          | the corridors.                      |                                  |
+----+-----------------------------------------+----------+-------------------------------------+----------------------------------+
| 9  | A spare grid of 15-cell groups at 200 um| Medium   | General groups of about 10 cells,   | Spare share and distance in      |
|    | needs about 75 groups, 3.6% of the      |          | more at the corridors' north ends,  | ``scripts/check_floorplan.tcl``  |
|    | instances.                              |          | and one tie-break cluster of about  | on the placed design             |
|    |                                         |          | 30 cells.                           |                                  |
+----+-----------------------------------------+----------+-------------------------------------+----------------------------------+
| 10 | Revision B's tie-break needs 31 gates on| Medium   | The best register holds offset      | Revision B cone count in         |
|    | an 11-bit vector and adds about 2 ns to |          | indices, so the override forces 9   | ``runs/`` and the slack of the   |
|    | the loop, using the whole reserve.      |          | bits (about 29 gates). The vector   | vector stage at placement        |
|    |                                         |          | stage keeps 3 ns of setup slack.    |                                  |
+----+-----------------------------------------+----------+-------------------------------------+----------------------------------+
| 11 | The outline was sized to a utilization  | Low      | The definition stays, because the   | Utilization and keep-out items   |
|    | that sign-off does not measure (52% on  |          | keep-out is the fuse bank's area.   | of ``scripts/check_floorplan.tcl``|
|    | the whole core), and the keep-out was   |          | The script reports both figures and |                                  |
|    | given in core coordinates.              |          | the keep-out is in die coordinates. |                                  |
+----+-----------------------------------------+----------+-------------------------------------+----------------------------------+
| 12 | A core reset between fields leaves the  | High     | A field starts on all three streams | ``test=resets`` (core reset in   |
|    | streams on different fields for good:   |          | in the same cycle, once all three   | vertical blanking with the DMA   |
|    | prev and ref had already taken the      |          | hold their ``tuser`` beat, so no    | streams ahead)                   |
|    | ``tuser`` of the next field while cur   |          | stream runs ahead. After a reset    |                                  |
|    | had not, so after the reset the search  |          | each stream discards to its next    |                                  |
|    | matches opposite-parity fields.         |          | ``tuser``, which is the same set.   |                                  |
+----+-----------------------------------------+----------+-------------------------------------+----------------------------------+
| 13 | A framing error on one stream hangs the | High     | A framing error abandons the field  | ``test=framing``                 |
|    | block: the other streams stay in mid-   |          | in every unit. The other streams    |                                  |
|    | field with full bands, and the record   |          | discard to the matching ``tuser``,  |                                  |
|    | memory is left with two fields mixed.   |          | the bands empty and the next field  |                                  |
|    |                                         |          | reads zero vectors and "no data"    |                                  |
|    |                                         |          | history. A missing ``tuser`` makes  |                                  |
|    |                                         |          | the other two streams skip one      |                                  |
|    |                                         |          | field.                              |                                  |
+----+-----------------------------------------+----------+-------------------------------------+----------------------------------+
| 14 | A core reset clears the acknowledge, so | Medium   | The core's acknowledge and its      | ``test=resets`` (core reset one  |
|    | a register access already answered is   |          | request synchronizer have no reset, |  and two cycles after the core   |
|    | performed again after the reset, with   |          | and the acknowledge falls only after| answered a STATUS read and a     |
|    | the read data overwritten by defaults.  |          | the synchronized request falls. The | write)                           |
|    |                                         |          | bridge's request clears at once only|                                  |
|    |                                         |          | while both domains are in reset.    |                                  |
+----+-----------------------------------------+----------+-------------------------------------+----------------------------------+
