======================
IVTC unit interfaces
======================

Every core unit runs on ``clk`` with the synchronized core reset
``rst_n`` (active low, asynchronous at the flop, asserted and released on
a clock edge by ``reset_sync``). Widths are given where they are not one
bit. A valid/ready pair transfers when both are high, and the sender holds
its data until then.

Field context
=============

``register_file`` latches these one cycle ahead of ``field_start``, from
the start condition ``field_start_next``, and holds them for the field, so
every unit sees the new field's values in the ``field_start`` cycle. Every unit that needs them takes them from there.

+------------------------+--------+--------------------------------------------------+
| Signal                 | Width  | Meaning                                          |
+========================+========+==================================================+
| ``field_start``        | 1      | Pulse: all three streams take their ``tuser``    |
|                        |        | beat in this cycle                               |
+------------------------+--------+--------------------------------------------------+
| ``field_abort``        | 1      | Pulse: a framing error abandons the field. Every |
|                        |        | unit drops its field state in the next cycle     |
+------------------------+--------+--------------------------------------------------+
| ``field_lines``        | 9      | H, clamped to 8 to 270                           |
+------------------------+--------+--------------------------------------------------+
| ``field_columns``      | 5      | C, clamped to 2 to 30                            |
+------------------------+--------+--------------------------------------------------+
| ``field_parity``       | 1      | Parity of field n                                |
+------------------------+--------+--------------------------------------------------+
| ``field_count``        | 16     | FIELD_COUNT of this field                        |
+------------------------+--------+--------------------------------------------------+
| ``field_no_data``      | 1      | First or second field after a core reset         |
+------------------------+--------+--------------------------------------------------+
| ``field_new_size``     | 1      | Size differs from the previous field's           |
+------------------------+--------+--------------------------------------------------+
| ``field_flat_limit``   | 16     | FLAT_LIMIT                                       |
+------------------------+--------+--------------------------------------------------+
| ``field_class_min``    | 12     | CLASS_MIN                                        |
+------------------------+--------+--------------------------------------------------+
| ``field_lock_fields``  | 4      | LOCK_FIELDS, clamped to 1 to 15                  |
+------------------------+--------+--------------------------------------------------+

The top level forms ``field_start_next`` as the AND of the three
ingests' ``waiting`` outputs and no field being active, and registers it
as ``field_start``. The ingests raise ``tready`` in the ``field_start``
cycle from ``field_start_next``. The OR of the ingests' ``framing_error``
outputs while a field is active aborts the field: the ingests see it at
once and the other units one cycle later as ``field_abort``. A field is
active from ``field_start`` until the abort or the cadence unit's
``field_done``.

field_ingest
============

Parameters: ``SLOT_BITS`` (4 for ref and prev, 3 for cur) and
``BANK_BITS`` (2 for ref and prev, 1 for cur).

+-----------------------+-----+-------+--------------------------------------------------+
| Signal                | Dir | Width | Meaning                                          |
+=======================+=====+=======+==================================================+
| ``s_tdata``,          | in  | 32    | Stream slave                                     |
| ``s_tvalid``,         |     |       |                                                  |
| ``s_tuser``,          |     |       |                                                  |
| ``s_tlast``           |     |       |                                                  |
+-----------------------+-----+-------+--------------------------------------------------+
| ``s_tready``          | out |       |                                                  |
+-----------------------+-----+-------+--------------------------------------------------+
| ``field_start_next``, | in  |       | From the top level and ``register_file``         |
| ``field_start``,      |     |       |                                                  |
| ``field_abort``,      |     |       |                                                  |
| ``field_lines``,      |     |       |                                                  |
| ``field_columns``     |     |       |                                                  |
+-----------------------+-----+-------+--------------------------------------------------+
| ``skip_field``        | in  |       | Pulse: another stream had a missing ``tuser``,   |
|                       |     |       | so discard one whole field                       |
+-----------------------+-----+-------+--------------------------------------------------+
| ``release_line``      | in  | 9     | Lowest line the reader may still read            |
+-----------------------+-----+-------+--------------------------------------------------+
| ``waiting``           | out |       | In WAIT with a valid ``tuser`` beat at the head  |
|                       |     |       | and no skip pending                              |
+-----------------------+-----+-------+--------------------------------------------------+
| ``framing_error``     | out |       | Pulse: short line, long line or early ``tuser``  |
|                       |     |       | in ACTIVE                                        |
+-----------------------+-----+-------+--------------------------------------------------+
| ``missing_tuser``     | out |       | Pulse: a beat without ``tuser`` in DONE          |
+-----------------------+-----+-------+--------------------------------------------------+
| ``field_skipped``     | out |       | Pulse: a field was skipped or its ``tuser`` was  |
|                       |     |       | missing (parity counts it)                       |
+-----------------------+-----+-------+--------------------------------------------------+
| ``lines_done``        | out | 9     | Lines of the current field completely written    |
+-----------------------+-----+-------+--------------------------------------------------+
| ``wr_en``             | out |       | Band write                                       |
+-----------------------+-----+-------+--------------------------------------------------+
| ``wr_bank``           | out | BANK  | Macro index, beat modulo the macro count         |
+-----------------------+-----+-------+--------------------------------------------------+
| ``wr_addr``           | out | 9     | {slot, group}                                    |
+-----------------------+-----+-------+--------------------------------------------------+
| ``wr_data``           | out | 32    | The beat                                         |
+-----------------------+-----+-------+--------------------------------------------------+

band_memory
===========

Parameter ``BANKS`` (4 or 2). Inputs ``test_mode``, ``wr_en``,
``wr_bank``, ``wr_addr``, ``wr_data``, ``rd_en`` and ``rd_addr[8:0]``
(one address for every macro). Output ``rd_data[32*BANKS-1:0]``, macro k
in bits 32k+31:32k, valid two cycles after ``rd_en`` and held until the
next read. Macro instances are ``g_bank[k].u_sram``.

search_engine
=============

Parameter ``SAD_COLUMNS`` (17, 33 or 66).

+-----------------------+-----+-------+--------------------------------------------------+
| Signal                | Dir | Width | Meaning                                          |
+=======================+=====+=======+==================================================+
| ``test_mode``         | in  |       | Opens the array's clock gate                     |
+-----------------------+-----+-------+--------------------------------------------------+
| ``field_start``,      | in  |       | Field context                                    |
| ``field_abort``,      |     |       |                                                  |
| ``field_lines``,      |     |       |                                                  |
| ``field_columns``     |     |       |                                                  |
+-----------------------+-----+-------+--------------------------------------------------+
| ``ref_lines_done``,   | in  | 9     | Line counts of the ref and cur ingests           |
| ``cur_lines_done``    |     |       |                                                  |
+-----------------------+-----+-------+--------------------------------------------------+
| ``ref_rd_en``,        | out | 1, 9  | ref band read                                    |
| ``ref_rd_addr``       |     |       |                                                  |
+-----------------------+-----+-------+--------------------------------------------------+
| ``ref_rd_data``       | in  | 128   | Pixels 16g to 16g+15, pixel 16g in bits 7:0      |
+-----------------------+-----+-------+--------------------------------------------------+
| ``cur_rd_en``,        | out | 1, 9  | cur band read                                    |
| ``cur_rd_addr``       |     |       |                                                  |
+-----------------------+-----+-------+--------------------------------------------------+
| ``cur_rd_data``       | in  | 64    | Pixels 8g to 8g+7                                |
+-----------------------+-----+-------+--------------------------------------------------+
| ``ref_release``,      | out | 9     | Release lines                                    |
| ``cur_release``       |     |       |                                                  |
+-----------------------+-----+-------+--------------------------------------------------+
| ``colo_req``          | out |       | Pulse: request the co-located vector of          |
|                       |     |       | ``colo_block``                                   |
+-----------------------+-----+-------+--------------------------------------------------+
| ``colo_block``        | out | 11    | Block index, row times C plus column             |
+-----------------------+-----+-------+--------------------------------------------------+
| ``colo_ack``          | in  |       | Pulse, at most 8 cycles after ``colo_req``       |
+-----------------------+-----+-------+--------------------------------------------------+
| ``colo_vx``,          | in  | 7, 4  | Co-located vector, zero while the previous       |
| ``colo_vy``           |     |       | field's records are invalid                      |
+-----------------------+-----+-------+--------------------------------------------------+
| ``blk_valid``,        | out |       | Block hand-off to the residual unit              |
| ``blk_ready``         | in  |       |                                                  |
+-----------------------+-----+-------+--------------------------------------------------+
| ``blk_row``,          | out | 7, 5  | Block position                                   |
| ``blk_col``           |     |       |                                                  |
+-----------------------+-----+-------+--------------------------------------------------+
| ``blk_last``          | out |       | Last block of the field                          |
+-----------------------+-----+-------+--------------------------------------------------+
| ``blk_vx``,           | out | 7, 4  | Vector                                           |
| ``blk_vy``            |     |       |                                                  |
+-----------------------+-----+-------+--------------------------------------------------+
| ``blk_sad``           | out | 14    | Best SAD                                         |
+-----------------------+-----+-------+--------------------------------------------------+
| ``blk_pixels``        | out | 512   | Block pixel (j, i) in bits 8(16j+i)+7:8(16j+i),  |
|                       |     |       | line j already the field line y(j)               |
+-----------------------+-----+-------+--------------------------------------------------+
| ``busy``              | out |       | A field is in progress in the engine             |
+-----------------------+-----+-------+--------------------------------------------------+

residual_unit
=============

+-----------------------+-----+-------+--------------------------------------------------+
| Signal                | Dir | Width | Meaning                                          |
+=======================+=====+=======+==================================================+
| ``field_*``           | in  |       | start, abort, lines, columns, parity, no_data,   |
|                       |     |       | flat_limit                                       |
+-----------------------+-----+-------+--------------------------------------------------+
| ``prev_lines_done``   | in  | 9     |                                                  |
+-----------------------+-----+-------+--------------------------------------------------+
| ``prev_rd_en``,       | out | 1, 9  | prev band read                                   |
| ``prev_rd_addr``      |     |       |                                                  |
+-----------------------+-----+-------+--------------------------------------------------+
| ``prev_rd_data``      | in  | 128   |                                                  |
+-----------------------+-----+-------+--------------------------------------------------+
| ``prev_release``      | out | 9     |                                                  |
+-----------------------+-----+-------+--------------------------------------------------+
| ``blk_*``             | in  |       | From the engine, ``blk_ready`` out               |
+-----------------------+-----+-------+--------------------------------------------------+
| ``res_valid``,        | out |       | Result hand-off to the record store and the      |
| ``res_ready``         | in  |       | statistics unit                                  |
+-----------------------+-----+-------+--------------------------------------------------+
| ``res_row``,          | out | 7, 5, | Block position, last block of the field          |
| ``res_col``,          |     | 1     |                                                  |
| ``res_last``          |     |       |                                                  |
+-----------------------+-----+-------+--------------------------------------------------+
| ``res_vx``,           | out | 7, 4, | Vector and best SAD                              |
| ``res_vy``,           |     | 14    |                                                  |
| ``res_sad``           |     |       |                                                  |
+-----------------------+-----+-------+--------------------------------------------------+
| ``res_r0``,           | out | 14    | Residuals                                        |
| ``res_r1``            |     |       |                                                  |
+-----------------------+-----+-------+--------------------------------------------------+
| ``res_bin``           | out | 4     | Ratio bin (0 when flat)                          |
+-----------------------+-----+-------+--------------------------------------------------+
| ``res_flat``          | out |       | R0 + R1 below FLAT_LIMIT, or 0                   |
+-----------------------+-----+-------+--------------------------------------------------+
| ``res_verdict``       | out | 2     |                                                  |
+-----------------------+-----+-------+--------------------------------------------------+

record_store
============

Inputs ``field_start``, ``field_abort``, ``field_columns``,
``field_new_size``, the ``res_*`` hand-off (it drives ``res_ready`` and
takes the column, last flag, vector, best SAD and verdict), ``colo_req`` and ``colo_block``, and ``rec_tready``.
Outputs ``colo_ack``, ``colo_vx``, ``colo_vy``, the ``rec_*`` stream,
``video_block`` and ``film_block``, pulses for each block whose record bits
27:22 are three new-instant verdicts or hold a same-frame verdict, and
``field_end``, a pulse once the field's last record has been written to
memory and taken by ``rec_*``. The memories are ``g_bank[0..1].u_sram``.

field_statistics
================

Inputs ``field_start``, ``field_abort``, ``field_count``, ``stat_valid``
(the cycle a result transfers to the record store), ``stat_verdict``,
``stat_bin``, ``stat_flat``, ``stat_vx``, ``stat_vy``, ``stat_video``
and ``stat_film`` (``video_block`` and ``film_block`` of the record store),
``field_end`` and
``hist_addr[4:0]`` (bins 0 to 15 ratio, 16 to 31 motion). Outputs
``hist_data[11:0]`` (registered, one cycle after the address), the host
copies ``last_same[11:0]``, ``last_new[11:0]``, ``last_video[11:0]``
(n_video), ``last_film[11:0]`` (n_film), ``hist_field[15:0]``,
``hist_valid``, and ``swap_done``, a pulse in the cycle after the swap.

cadence_detector
================

Inputs ``field_abort``, ``swap_done``, ``last_same``, ``last_new``,
``last_video``, ``last_film``,
``field_class_min``, ``field_lock_fields``, ``field_parity``,
``field_count`` and ``dec_empty`` from ``decision_out``. Outputs
``dec_load`` and ``dec_word[31:0]``, ``field_done`` (pulse, the decision
is loaded), ``lock``, ``phase[2:0]``, ``cadence[1:0]`` and
``cadence_break`` (pulse when lock drops, by a class mismatch or an
abandoned field).

decision_out
============

Inputs ``dec_load``, ``dec_word``, ``dec_ready``. Outputs ``dec_data``,
``dec_valid`` and ``dec_empty``.

register_file
=============

Takes the bridge's held request (``req_level``, ``req_we``,
``req_addr``, ``req_wdata``), synchronizes ``req_level`` with a
``sync_cell`` that has no reset, and drives ``ack_level`` and
``rdata[31:0]``, neither of which is reset. Also takes the status inputs
(lock, phase, cadence, busy, each ingest's ``framing_error``,
``field_abort``, ``field_skipped`` of the cur ingest, and for revision B
``cadence_break``), the field start, and the statistics read port. Drives
the field context.

register_bridge
===============

On ``reg_clk`` with its synchronized reset. Takes the ``reg_*`` port,
``ack_level`` and ``rdata`` from the core and ``core_in_reset`` (the
inverted synchronized core reset), synchronizing the two levels with
``sync_cell``. Drives ``req_level``, ``req_we``, ``req_addr``,
``req_wdata``, ``reg_ack`` and ``reg_rdata``.
