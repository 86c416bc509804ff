==========================
IVTC analyzer: interface
==========================

This page gives what is seen at the ports and registers of ``ivtc``. The
function behind them is in :doc:`plan`.

Ports
=====

+-----------------------+-----+-------+------------+--------------------------------------------+
| Port                  | Dir | Width | Clock      | Function                                   |
+=======================+=====+=======+============+============================================+
| ``clk``               | in  | 1     |            | Core clock, 108 MHz                        |
+-----------------------+-----+-------+------------+--------------------------------------------+
| ``rst_n``             | in  | 1     | async      | Core reset, active low                     |
+-----------------------+-----+-------+------------+--------------------------------------------+
| ``reg_clk``           | in  | 1     |            | Register clock, 50 MHz                     |
+-----------------------+-----+-------+------------+--------------------------------------------+
| ``reg_rst_n``         | in  | 1     | async      | Register-domain reset, active low          |
+-----------------------+-----+-------+------------+--------------------------------------------+
| ``cur_tdata``         | in  | 32    | clk        | Field n, four pixels, pixel 0 in bits 7:0  |
+-----------------------+-----+-------+------------+--------------------------------------------+
| ``cur_tvalid``        | in  | 1     | clk        |                                            |
+-----------------------+-----+-------+------------+--------------------------------------------+
| ``cur_tready``        | out | 1     | clk        |                                            |
+-----------------------+-----+-------+------------+--------------------------------------------+
| ``cur_tuser``         | in  | 1     | clk        | First beat of a field                      |
+-----------------------+-----+-------+------------+--------------------------------------------+
| ``cur_tlast``         | in  | 1     | clk        | Last beat of a line                        |
+-----------------------+-----+-------+------------+--------------------------------------------+
| ``prev_*``            |     |       | clk        | Field n-1, as ``cur_*``                    |
+-----------------------+-----+-------+------------+--------------------------------------------+
| ``ref_*``             |     |       | clk        | Field n-2, as ``cur_*``                    |
+-----------------------+-----+-------+------------+--------------------------------------------+
| ``rec_tdata``         | out | 32    | clk        | Block record                               |
+-----------------------+-----+-------+------------+--------------------------------------------+
| ``rec_tvalid``        | out | 1     | clk        |                                            |
+-----------------------+-----+-------+------------+--------------------------------------------+
| ``rec_tready``        | in  | 1     | clk        |                                            |
+-----------------------+-----+-------+------------+--------------------------------------------+
| ``rec_tuser``         | out | 1     | clk        | First record of a field                    |
+-----------------------+-----+-------+------------+--------------------------------------------+
| ``rec_tlast``         | out | 1     | clk        | Last record of a block row                 |
+-----------------------+-----+-------+------------+--------------------------------------------+
| ``dec_data``          | out | 32    | clk        | Decision word                              |
+-----------------------+-----+-------+------------+--------------------------------------------+
| ``dec_valid``         | out | 1     | clk        |                                            |
+-----------------------+-----+-------+------------+--------------------------------------------+
| ``dec_ready``         | in  | 1     | clk        |                                            |
+-----------------------+-----+-------+------------+--------------------------------------------+
| ``reg_req``           | in  | 1     | reg_clk    | Access request, held until ``reg_ack``     |
+-----------------------+-----+-------+------------+--------------------------------------------+
| ``reg_we``            | in  | 1     | reg_clk    | 1 for a write                              |
+-----------------------+-----+-------+------------+--------------------------------------------+
| ``reg_addr``          | in  | 8     | reg_clk    | Word address                               |
+-----------------------+-----+-------+------------+--------------------------------------------+
| ``reg_wdata``         | in  | 32    | reg_clk    | Write data                                 |
+-----------------------+-----+-------+------------+--------------------------------------------+
| ``reg_ack``           | out | 1     | reg_clk    | One-cycle acknowledge                      |
+-----------------------+-----+-------+------------+--------------------------------------------+
| ``reg_rdata``         | out | 32    | reg_clk    | Read data, valid with ``reg_ack``          |
+-----------------------+-----+-------+------------+--------------------------------------------+
| ``scan_en``           | in  | 1     | static     | Scan shift enable                          |
+-----------------------+-----+-------+------------+--------------------------------------------+
| ``test_mode``         | in  | 1     | static     | Opens clock gates, bypasses reset          |
|                       |     |       |            | synchronizers                              |
+-----------------------+-----+-------+------------+--------------------------------------------+
| ``scan_in``           | in  | 9     | clk,       | Chain inputs, chain 8 on ``reg_clk``       |
|                       |     |       | reg_clk    |                                            |
+-----------------------+-----+-------+------------+--------------------------------------------+
| ``scan_out``          | out | 9     | clk,       | Chain outputs, low until the chains are    |
|                       |     |       | reg_clk    | stitched                                   |
+-----------------------+-----+-------+------------+--------------------------------------------+

In functional use ``scan_en`` and ``test_mode`` are held at 0.

Streams
=======

The three field streams are AXI4-Stream slaves. A beat transfers in a
cycle where ``tvalid`` and ``tready`` are both high. A field is H lines of
4C beats (120 beats at the full size). ``tuser`` is high on the first beat
of a field only, and ``tlast`` on the last beat of each line. The source
may hold ``tvalid`` low at any time.

Each ingest looks at a beat while ``tready`` is low and raises
``tready`` for one cycle in the next cycle if it takes the beat, so
``tready`` comes straight from a register and a stream transfers at most
one beat every two cycles. That leaves the port budgets to the wires,
since no path runs from an input to ``tready``, and it is several times the
rate that a field needs. A beat is not taken while the core is in reset,
while the stream waits at a field start for the other two, and while the
band has no free slot for the line being written. In DISCARD every beat
without ``tuser`` is taken and dropped.

The record stream is an AXI4-Stream master. A record, once valid, is held
with its ``tuser`` and ``tlast`` until taken, and ``rec_tvalid`` never
falls without a transfer except at a core reset. When a field is
abandoned, the record already offered on ``rec_*`` (``rec_tvalid`` high)
is still sent and no later record of that field is. The records of an
abandoned field are therefore a leading part of the records that the
complete field would have given, and the next field's first record
carries ``rec_tuser``. The decision link works
the same way with ``dec_valid`` and ``dec_ready``. It is one word deep. If
the word of one field has not been taken when the next field's would be
sent, the pipeline waits, and the streams are back-pressured.

Record
------

+--------+--------------------------------------------------------------+
| Bits   | Field                                                        |
+========+==============================================================+
| 6:0    | Horizontal vector, pixels, two's complement, -32 to +32      |
+--------+--------------------------------------------------------------+
| 10:7   | Vertical vector, lines, two's complement, -4 to +4           |
+--------+--------------------------------------------------------------+
| 21:11  | Best SAD divided by 8 (rounded down)                         |
+--------+--------------------------------------------------------------+
| 23:22  | Verdict of this field                                        |
+--------+--------------------------------------------------------------+
| 31:24  | Verdicts of the four previous fields for the co-located      |
|        | block, newest in 25:24                                       |
+--------+--------------------------------------------------------------+

Verdicts are 0 no data, 1 same frame as field n-1, 2 new instant and
3 flat.

The vector is that of the best candidate of the search. Candidates are
scanned by search row, with vertical offsets -2, +2, -1, +1 and 0 from
the search center, so the center row comes last, and within a row from
horizontal offset -16 to +16. Revision A takes the first minimum in scan
order. Revision B takes the center candidate (offset 0 in the center row)
whenever its SAD equals the minimum, and otherwise the first minimum.

A tie that the center is not part of is decided as in revision A, by scan
order. In a flat block every candidate has the same SAD, so revision A
reports offset (-16, -2) from the search center and revision B (0, 0).
Offset (0, -1) is not the center and loses a tie with an earlier
candidate in both revisions, and offset (+16, 0) loses a tie with the
center in both revisions.

Decision word
-------------

+--------+--------------------------------------------------------------+
| Bits   | Field                                                        |
+========+==============================================================+
| 1:0    | Pairing: 0 neither, 1 previous field, 2 next field           |
+--------+--------------------------------------------------------------+
| 3:2    | Cadence: 0 none, 1 3:2, 2 2:2                                |
+--------+--------------------------------------------------------------+
| 6:4    | Phase (0 to 4 for 3:2, 0 to 1 for 2:2, 0 when unlocked)      |
+--------+--------------------------------------------------------------+
| 7      | Lock                                                         |
+--------+--------------------------------------------------------------+
| 8      | Field parity in use (0 top, 1 bottom)                        |
+--------+--------------------------------------------------------------+
| 10:9   | Field class: 0 U, 1 S, 2 N, 3 V                              |
+--------+--------------------------------------------------------------+
| 11     | Cadence break: the lock dropped at this field                |
+--------+--------------------------------------------------------------+
| 15:12  | 0                                                            |
+--------+--------------------------------------------------------------+
| 31:16  | Field count of this field (FIELD_COUNT at its start)         |
+--------+--------------------------------------------------------------+

Register port
=============

The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
``reg_wdata`` stable, and holds all four until it samples ``reg_ack``
high. ``reg_ack`` is high for exactly one ``reg_clk`` cycle, and for a
read ``reg_rdata`` carries the data in that cycle and keeps it until the
next acknowledge. The host lowers ``reg_req`` in the cycle after it sees
``reg_ack``. The bridge takes a new request only after it has sampled
``reg_req`` low, so a request held high after its acknowledge is not taken
twice. An access takes about eight ``reg_clk`` cycles.

While ``reg_rst_n`` is asserted, and until a transfer in flight at that
reset has drained, ``reg_ack`` is low and ``reg_req`` is ignored. While
``rst_n`` alone is asserted the bridge takes a request, and the core
performs it after the core reset ends.

Registers
=========

Addresses are word addresses. Reads of unmapped addresses return 0, and
writes to read-only or unmapped addresses are ignored. Every register is in
the core domain and returns to its reset value at a core reset.

+---------+-------------------+--------+----------------+------------------------------------------+
| Address | Name              | Access | Reset          | Contents                                 |
+=========+===================+========+================+==========================================+
| 0x00    | ID                | R      | 0x49565443     | Block identifier ("IVTC")                |
+---------+-------------------+--------+----------------+------------------------------------------+
| 0x01    | CONTROL           | RW     | 0x00000000     | Bit 0 START_PARITY                       |
+---------+-------------------+--------+----------------+------------------------------------------+
| 0x02    | STATUS            | R, RC  | 0x00000000     | See below                                |
+---------+-------------------+--------+----------------+------------------------------------------+
| 0x03    | FIELD_SIZE        | RW     | 0x001E010E     | Bits 8:0 LINES (8 to 270), bits 20:16    |
|         |                   |        |                | COLUMNS (2 to 30)                        |
+---------+-------------------+--------+----------------+------------------------------------------+
| 0x04    | FLAT_LIMIT        | RW     | 0x00000100     | Bits 15:0, flat when R0 + R1 is below it |
+---------+-------------------+--------+----------------+------------------------------------------+
| 0x05    | CADENCE_CONFIG    | RW     | 0x000A0020     | Bits 11:0 CLASS_MIN, bits 19:16          |
|         |                   |        |                | LOCK_FIELDS (1 to 15; a 3:2 lock takes   |
|         |                   |        |                | at least 2 matches and a 2:2 lock at     |
|         |                   |        |                | least 3)                                 |
+---------+-------------------+--------+----------------+------------------------------------------+
| 0x06    | FIELD_COUNT       | R      | 0x00000000     | Bits 15:0, field starts since core reset |
+---------+-------------------+--------+----------------+------------------------------------------+
| 0x07    | VERDICT_COUNT     | R      | 0x00000000     | Bits 11:0 n_same, bits 27:16 n_new of    |
|         |                   |        |                | the last complete field (n_new includes  |
|         |                   |        |                | the blocks that the class leaves out as  |
|         |                   |        |                | video)                                   |
+---------+-------------------+--------+----------------+------------------------------------------+
| 0x08    | HIST_FIELD        | R      | 0x00000000     | Bits 15:0, field count of the histograms |
|         |                   |        |                | in view; bit 16 set once a field has     |
|         |                   |        |                | swapped in                               |
+---------+-------------------+--------+----------------+------------------------------------------+
| 0x10 to | RATIO_HIST        | R      | 0              | Bits 11:0, ratio bin 0 to 15             |
| 0x1F    |                   |        |                |                                          |
+---------+-------------------+--------+----------------+------------------------------------------+
| 0x20 to | MOTION_HIST       | R      | 0              | Bits 11:0, motion bin 0 to 15            |
| 0x2F    |                   |        |                |                                          |
+---------+-------------------+--------+----------------+------------------------------------------+

Values written outside a field's legal range are clamped when the field
starts: LINES to 8 to 270, COLUMNS to 2 to 30, LOCK_FIELDS to 1 to 15.
The fields of a register read back as written, unclamped, and other bits
read 0.

STATUS
------

+--------+--------+---------------------------------------------------------+
| Bits   | Access | Field                                                   |
+========+========+=========================================================+
| 2:0    | R      | Phase (as the last decision word)                       |
+--------+--------+---------------------------------------------------------+
| 4:3    | R      | Cadence (as the last decision word)                     |
+--------+--------+---------------------------------------------------------+
| 5      | R      | Lock                                                    |
+--------+--------+---------------------------------------------------------+
| 6      | R      | Field parity in use                                     |
+--------+--------+---------------------------------------------------------+
| 7      | R      | A field is in progress                                  |
+--------+--------+---------------------------------------------------------+
| 8      | RC     | Framing error on ``cur_*``                              |
+--------+--------+---------------------------------------------------------+
| 9      | RC     | Framing error on ``prev_*``                             |
+--------+--------+---------------------------------------------------------+
| 10     | RC     | Framing error on ``ref_*``                              |
+--------+--------+---------------------------------------------------------+
| 11     | RC     | A field was abandoned                                   |
+--------+--------+---------------------------------------------------------+
| 14:12  | R      | 0                                                       |
+--------+--------+---------------------------------------------------------+
| 15     | RC     | Revision B: the lock dropped (sticky cadence break).    |
|        |        | Revision A: reserved, 0                                 |
+--------+--------+---------------------------------------------------------+
| 31:16  | R      | 0                                                       |
+--------+--------+---------------------------------------------------------+

RC bits are set by the hardware and cleared by a read of STATUS. The read
returns the bits as they were before the clear. In revision B, bit 15 is
set in the cycle after the lock drops, whether a field breaks the locked
pattern or a field is abandoned while locked. Two drops before a read show
as one.

Requests that meet
==================

+----------------------------------------+-------------------------------------------------+
| Case                                   | Outcome                                         |
+========================================+=================================================+
| STATUS read in the cycle an RC bit is  | The read returns the old value and the bit is   |
| set                                    | set after the read (the set wins)               |
+----------------------------------------+-------------------------------------------------+
| STATUS read in the cycle the lock      | The read returns lock 0 with bit 15 as it was,  |
| drops (revision B)                     | and bit 15 is set after the read                |
+----------------------------------------+-------------------------------------------------+
| CONTROL written in the cycle of a      | The field starts with the old START_PARITY, and |
| field start                            | the written value is loaded at the next start   |
+----------------------------------------+-------------------------------------------------+
| FIELD_SIZE, FLAT_LIMIT or              | The field in progress keeps the values latched  |
| CADENCE_CONFIG written during a field  | at its start, and the next field uses the new   |
|                                        | ones                                            |
+----------------------------------------+-------------------------------------------------+
| Histogram read across a field end      | Each word read is from one field. HIST_FIELD    |
|                                        | read before and after shows a swap between them |
+----------------------------------------+-------------------------------------------------+
| Band write and band read on one macro  | Never on one slot: the release line keeps the   |
|                                        | writer out of every slot that can still be read |
+----------------------------------------+-------------------------------------------------+
| FIELD_COUNT read in the cycle after a  | The read returns the count before that start,   |
| field start                            | since the counter steps one cycle later         |
+----------------------------------------+-------------------------------------------------+
| Framing errors on two streams in one   | One abandon, both error bits set                |
| cycle                                  |                                                 |
+----------------------------------------+-------------------------------------------------+
| Framing error and field end in one     | The error wins and the field is abandoned. A    |
| cycle                                  | missing ``tuser`` never abandons a field        |
+----------------------------------------+-------------------------------------------------+
| Core reset during a stream transfer    | ``tready`` falls with the synchronized reset,   |
|                                        | so no beat transfers while it lasts. The field  |
|                                        | is dropped and every stream discards to its     |
|                                        | next ``tuser``                                  |
+----------------------------------------+-------------------------------------------------+
| Core reset with a record or decision   | ``rec_tvalid`` and ``dec_valid`` fall with the  |
| waiting                                | synchronized reset. The word is lost            |
+----------------------------------------+-------------------------------------------------+
| Core reset after the core answered a   | The access completes once with the data read;   |
| register access                        | a write is not repeated                         |
+----------------------------------------+-------------------------------------------------+
| Core reset before the core answered    | The access waits and is performed once after    |
|                                        | the core reset ends, on the reset registers     |
+----------------------------------------+-------------------------------------------------+
| Register reset during an access        | The access completes inside the block, its      |
|                                        | answer is not given, and the port stays closed  |
|                                        | until it has drained                            |
+----------------------------------------+-------------------------------------------------+
| Both resets together                   | The bridge's request clears at once, and no     |
|                                        | access is performed                             |
+----------------------------------------+-------------------------------------------------+

With both clocks running, each reset alone must stay asserted for at least
two periods of its own clock, and both resets together for at least 8
``reg_clk`` periods (160 ns). A shorter pulse can be missed by the reset
synchronizers, or, for both together, end before the bridge's cleared
request has reached the core.

An access may be offered in the first cycle after a reset ends. A stream
beat offered in the first ``clk`` cycle after the core reset synchronizer
releases is judged in that cycle and taken in the next, as every beat is.
A register request offered in the first ``reg_clk`` cycle after the
register reset synchronizer releases is taken in that cycle, when no
transfer is draining.
