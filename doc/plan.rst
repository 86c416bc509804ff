=====================================
IVTC analyzer: design specification
=====================================

The analyzer watches every field of a 1080i source that the scaler has
decimated to 480 x 270 luma, and decides per field whether it belongs to
film (3:2 or 2:2 pulldown) or to video. The deinterlacer downstream uses
that decision to weave two fields of one film frame instead of
interpolating them. The block is ``ivtc`` in IHP SG13G2. It runs on a
108 MHz core clock (``clk``, four times the 27 MHz studio reference) and a
50 MHz register clock (``reg_clk``), holds twelve kit SRAMs and about
31,000 placed cells.

The block is one flat level. The search loop crosses every unit, and a
metal-only ECO is far simpler on one database than across abstracts, so
the level's timing is the flat timing and no partition budgets exist.

The RTL is frozen at its state of commit c106e72, the last change to
``rtl/``. From the freeze on, an RTL change needs a reason from a report,
a review or a failing test, and the revision B changes stay patches in
``eco/`` on the frozen RTL.

Ports and registers are specified in :doc:`interface`, and the notes for
chip integration are in :doc:`integration`. The review of this plan is
kept in :doc:`design_review`.

Data flow
=========

Three field streams come in. The scaler sends field n on ``cur_*``
(west). The frame-store DMA returns field n-1 on ``prev_*`` and field n-2
on ``ref_*`` (north). Each stream is written into its own rolling line
band in SRAM.

Field n is cut into blocks of 16 x 4 pixels in raster order. At the full
size of 480 x 270 that is 30 block columns by 68 block rows, 2,040
blocks. The last block row holds lines 268 and 269 only. Its missing
lines repeat line 269, so within a block, line j of block row r is field
line ``y(j) = min(4r + j, H - 1)`` for a field of H lines.

For each block the search engine finds the vector to same-parity field
n-2. The residual unit then compares the block with opposite-parity field
n-1, once at zero displacement and once at half the vector, and gives the
block a verdict. The statistics unit bins the residual ratio and the
motion into the field's histograms. The record store writes the block's
record into the current-field record memory and streams it to the
deinterlacer on ``rec_*`` (east). At the end of the field the cadence
unit classifies the field from the verdict counts and the blocks' verdict
histories, updates its phase and lock, and sends one decision word on ``dec_*`` (east). Host software
reaches the registers through the request/acknowledge port ``reg_*``
(south) on ``reg_clk``.

Field size
----------

The active size is held in the FIELD_SIZE register as H lines (8 to 270)
and C block columns (2 to 30), so a line is 4C beats of four pixels and
the field has ``R = ceil(H / 4)`` block rows. The reset value is the
product size, 270 lines and 30 columns. The size is latched at each field
start. Smaller sizes serve short simulations and bring-up; every size rule
below uses H, C and ``W = 16C`` pixels.

Units
=====

+----------------------+---------------------------+------------------------------------------------+
| Unit                 | Module                    | Function                                       |
+======================+===========================+================================================+
| Field ingest (x3)    | ``field_ingest``          | AXI4-Stream slave, framing check, band write   |
|                      |                           | address, line counts, field start barrier      |
+----------------------+---------------------------+------------------------------------------------+
| Line bands           | ``band_memory``,          | 2P macros with write-clock gate, tie-offs and  |
|                      | ``sram_2p_512x32``        | read-data capture registers                    |
+----------------------+---------------------------+------------------------------------------------+
| Search engine        | ``search_engine``         | Block sequencer, ``window_fetch``,             |
|                      |                           | ``sad_array`` of ``sad_column``, ``argmin``,   |
|                      |                           | ``predictor``                                  |
+----------------------+---------------------------+------------------------------------------------+
| Residual unit        | ``residual_unit``         | Interpolation of field n-1, two residuals,     |
|                      |                           | ratio bin, block verdict                       |
+----------------------+---------------------------+------------------------------------------------+
| Statistics           | ``field_statistics``      | Ratio and motion histograms, verdict counts,   |
|                      |                           | double buffered for the host                   |
+----------------------+---------------------------+------------------------------------------------+
| Cadence unit         | ``cadence_detector``      | Field class, 3:2 and 2:2 phase, lock, decision |
+----------------------+---------------------------+------------------------------------------------+
| Record store         | ``record_store``,         | Ping-pong record memories, verdict history,    |
|                      | ``sram_1p_1024x64``       | co-located vector, record stream               |
+----------------------+---------------------------+------------------------------------------------+
| Decision link        | ``decision_out``          | One-deep valid/ready output register           |
+----------------------+---------------------------+------------------------------------------------+
| Registers            | ``register_file``,        | Register map and clear-on-read status (core    |
|                      | ``register_bridge``       | clock), request holding and handshake (register|
|                      |                           | clock)                                         |
+----------------------+---------------------------+------------------------------------------------+
| Cells behind         | ``clock_gate``,           | sg13g2_slgcp_1, two-flop synchronizer, reset   |
| wrappers             | ``sync_cell``,            | synchronizer                                   |
|                      | ``reset_sync``            |                                                |
+----------------------+---------------------------+------------------------------------------------+

The pipeline is engine, then residual unit, then record store with the
statistics unit beside it. Each stage hands a block to the next by a
valid/ready pair and holds it until taken. The residual unit runs one
block behind the search, and the record store one behind the residual
unit. Back-pressure on ``rec_*`` therefore stalls the residual unit, then
the engine, then the bands, and finally every ``tready``.

Field ingest
============

Each stream carries one field as H lines of 4C beats. ``tuser`` marks the
first beat of the field and ``tlast`` the last beat of each line. Pixel 0
of a beat is in bits 7:0.

Each ingest is in one of four states.

+------------+--------------------------------------------------------------+
| State      | Behaviour                                                    |
+============+==============================================================+
| DISCARD    | Beats without ``tuser`` are accepted and dropped. A beat     |
|            | with ``tuser`` is not accepted, and the ingest moves to WAIT.|
+------------+--------------------------------------------------------------+
| WAIT       | ``tready`` is low while a ``tuser`` beat waits at the head.  |
+------------+--------------------------------------------------------------+
| ACTIVE     | Lines are written into the band, subject to band space.      |
+------------+--------------------------------------------------------------+
| DONE       | All H lines are written. The next beat must carry ``tuser``. |
+------------+--------------------------------------------------------------+

An ingest looks at each beat before it takes it. While ``tready`` is low
it judges the beat at the head, and if it takes the beat it raises
``tready`` for the next cycle, in which the source still holds it. So
``tready`` is a register output, no path runs from an input port to an
output port, and each stream moves at most one beat every two cycles. A
full field of 32,400 beats then needs 64,800 cycles of the 718,080 that
its blocks take.

A field starts on all three streams in the same cycle. The start is taken
when all three ingests hold a valid ``tuser`` beat at their heads, the
previous field has been fully processed (its decision word is in the
decision link and its last record in the record store), and the core is
out of reset. An ingest enters WAIT in the cycle after its ``tuser`` beat
reaches the head, and the start is taken in the first cycle in which all
three are in WAIT. In the next cycle all three ``tready`` are high, the three
``tuser`` beats are written as pixels 0 to 3 of line 0, and the ingests
enter ACTIVE. Because no stream can take a ``tuser`` beat ahead of the
others, the three streams always stay on one field set, and the DMA's
fields n-1 and n-2 always belong to the scaler's field n.

After a core reset every ingest starts in DISCARD. A stream that was in
the middle of a field drops the rest of it. A stream already waiting with
its next ``tuser`` beat keeps it. Either way the three meet at the next
common field start.

Framing errors
--------------

In ACTIVE, each of these is a framing error of the stream:

* ``tlast`` on a beat that is not the last of its line (short line),
* no ``tlast`` on the last beat of a line (long line),
* ``tuser`` on any beat but the first of the field (early ``tuser``).

Each check is made on the beat at the head, before it is taken. A beat
that waits for band space is checked once its line has a free slot. A
``tuser`` beat that carries ``tlast`` is a short line: the field starts,
counts, and is abandoned at once. A framing error abandons the field in every unit. All three ingests go to
DISCARD in the next cycle. The stream whose ``tuser`` came early does not
accept that beat, so it is already at the head of the next field. A
missing ``tuser`` on a stream that is already in DISCARD cannot be told
from the rest of a dropped field, because the streams carry no field
number, so that stream stays one field ahead until the sources restart on
a common field. The
bands are emptied, the engine, residual unit and record store drop their
blocks in flight, no further record of the field is sent, and no decision
word is sent for it. The current-field record memory is not swapped in, so
the next field reads zero co-located vectors and "no data" history. The
cadence unit drops lock (setting the cadence-break flag of the decision
and of the STATUS register if it was locked) and clears its class
history.

In DONE, a beat without ``tuser`` is a missing ``tuser``. It is a framing
error of that stream, the stream moves to DISCARD, and each of the other
two streams is marked to skip one field: when it next reaches a ``tuser``
beat it accepts it and discards that whole field. All three then meet at
the field after the broken one. The field that was already complete is
not affected.

STATUS holds one clear-on-read framing-error bit per stream and a bit for
an abandoned field.

Field parity
------------

The parity of field n (0 for a top field, 1 for a bottom field) decides
the interpolation of field n-1. At the first field start after a core
reset, or after a write of CONTROL, the parity in use is loaded from
CONTROL.START_PARITY. At every later field start it toggles. A field
skipped for a missing ``tuser`` on the current-field stream, or a field
abandoned after it started, counts as a field, so the parity stays in step
with the source. The parity in use is reported in STATUS and in each
decision word.

Line bands
==========

+--------+----------------------------+----------+------------------------------------------+
| Band   | Macros                     | Lines    | Organization                             |
+========+============================+==========+==========================================+
| ref    | 4 x RM_IHPSG13_2P_512x32   | 16       | Macro k holds word 4g+k of each line at  |
| (n-2)  | _c2_bm_bist                |          | address {slot[3:0], g[4:0]}, so one read |
|        |                            |          | gives 16 pixels (group g)                |
+--------+----------------------------+----------+------------------------------------------+
| prev   | 4 x the same               | 16       | As ref                                   |
| (n-1)  |                            |          |                                          |
+--------+----------------------------+----------+------------------------------------------+
| cur    | 2 x the same               | 8        | Macro k holds word 2g+k at address       |
| (n)    |                            |          | {slot[2:0], g[5:0]}, so one read gives 8 |
|        |                            |          | pixels                                   |
+--------+----------------------------+----------+------------------------------------------+

A line's slot is its line number modulo the band depth. Port A writes and
port B reads. The macros have no collision handling, so a slot is never
written while any line held in it can still be read. Each ingest keeps a
count of the lines it has completed in the current field. Each reader
gives a release line, the lowest line it may still read, and the ingest
writes line L only when ``L < release + depth``. Every read port is
followed by a capture register placed next to the macro, because the
macro's clock-to-data time is 6.6 ns at the slow corner, so a read takes
two cycles from address to data. Every ``*_DLY`` pin is tied to 1 and
every BIST input to 0.

The readers and the lines that they need are as follows.

+--------+-----------------------+--------------------------------+----------------------+
| Band   | Reader                | Lines for block row r          | Release line         |
+========+=======================+================================+======================+
| ref    | search engine         | 4r-4 to 4r+7, clamped          | max(0, 4r-4)         |
+--------+-----------------------+--------------------------------+----------------------+
| prev   | residual unit         | 4r-3 to 4r+6, clamped          | max(0, 4r-3)         |
+--------+-----------------------+--------------------------------+----------------------+
| cur    | search engine         | 4r to 4r+3, clamped            | 4r                   |
+--------+-----------------------+--------------------------------+----------------------+

The 16-line ref band holds the 12 lines of row r and the four lines of row
r+1, which the DMA writes during row r into the slots that row r-1 freed.
The prev band holds the 10 lines of the row that the residual unit works
on and the next four. The cur band double-buffers block rows. A reader
starts a block row only when the ingest's line count covers every line
that the row needs, clamped to H - 1.

The band write clock of each macro is gated by a ``clock_gate`` whose
enable is the ingest's write strobe, so an idle band draws no write-port
clock power.

Search engine
=============

The engine has SAD_COLUMNS columns. The product value is 33, and the RTL
also accepts 17 (two passes per search row) and 66 (two search rows per
pass), the values that tile a 33-offset row. Column k of a pass holds
horizontal offset k - 16 from the search center. A pass takes 64 cycles,
one block pixel per cycle in raster order, and every column accumulates
the absolute difference between that pixel and its own window pixel.

Candidates and scan order
-------------------------

A candidate is a displacement (dx, dy) of the block into field n-2 with
``dx = cx + o`` and ``dy = cy + d``, where (cx, cy) is the search center,
o runs from -16 to +16 and d is one of -2, +2, -1, +1, 0. The scan order
is by d in exactly that order, then by o from -16 to +16, so the center
row comes last. Its SAD is

``SAD(dx, dy) = sum over j = 0..3, i = 0..15 of |N(y(j), x0 + i) - F(clampY(y(j) + dy), clampX(x0 + i + dx))|``

where N is field n, F is field n-2, x0 = 16c for block column c,
``clampX`` limits to 0 to W-1 and ``clampY`` to 0 to H-1. Window pixels
outside the field therefore repeat the nearest edge pixel. A SAD is at
most 64 x 255 = 16,320 and needs 14 bits.

The best candidate is the first minimum in scan order. The argmin keeps
the earlier candidate on equal SAD. The engine records it as offset
indices (column 0 to 32 and row index 0 to 4 in scan order), and the
vector is formed one stage later as ``(cx + column - 16, cy + d(row))``.

Predictor
---------

The center is the component-wise median of the left block's vector, the
co-located vector of the previous field and zero, clamped to plus or
minus 16 pixels and plus or minus 2 lines. The first block of a row uses
zero for the left vector. The co-located vector is zero while the
previous field's records are not valid. A vector therefore lies within
plus or minus 32 pixels and plus or minus 4 lines.

For each component, the median of (a, b, 0) lies between 0 and b. The
co-located vector of the next block is known from the record memory
before the current block ends, so every center that the median can give
is known before the vector is.

Loop and prefetch
-----------------

The argmin of one block sets the window of the next. From the last
accumulation of one block to the first window pixel of the next entering
the columns the loop takes at most 8 cycles, and the RTL asserts it.

+-------+------------------------------------------------------------------+
| Cycle | Stage                                                            |
+=======+==================================================================+
| 0     | Last accumulation of the center row                              |
+-------+------------------------------------------------------------------+
| 1     | Argmin tree, first levels                                        |
+-------+------------------------------------------------------------------+
| 2     | Argmin tree, last levels, merge with the running minimum into the|
|       | best-offset and best-SAD registers                               |
+-------+------------------------------------------------------------------+
| 3     | Vector from the best offset and the current center into the      |
|       | vector register                                                  |
+-------+------------------------------------------------------------------+
| 4     | Median and clamp into the next center register                   |
+-------+------------------------------------------------------------------+
| 5     | Line select and pixel alignment from the prefetch buffer into    |
|       | the line register                                                |
+-------+------------------------------------------------------------------+
| 6     | First block pixel from the block buffer, line register holds     |
+-------+------------------------------------------------------------------+
| 7     | First window pixel at the columns                                |
+-------+------------------------------------------------------------------+
| 8     | Spare                                                            |
+-------+------------------------------------------------------------------+

The alignment has a cycle of its own (cycle 5), because the shifter from
the prefetch buffer to the line register was the slowest path of the
first placement (-1.39 ns). The loop therefore takes 7 cycles with one
spare.

The SRAM stays out of the loop. The first accumulation needs 48 window
pixels of one line, and a pixel group of the ref band is 16 pixels, so an
unaligned line spans up to four reads of one macro set. During the
center-row pass the engine therefore reads, into a prefetch buffer, the
first window line of the next block's first pass for every center that
the median can give. That is at most 3 lines (the vertical center lies
between 0 and the clamped co-located value) of 64 pixels (the horizontal
center spans 17 values), so 3 lines of up to five 16-pixel groups. At 66
columns the first pass covers two search rows and the buffer holds six
lines.

A line feeds the columns for 16 cycles, and the next line needs three or
four group reads. The line register is therefore double-buffered, and
every later line of a block is read from the band while the previous one
is in use. Each later line is shifted into place inside its staging buffer
in the cycle after its last group arrives, so loading the line register is
a plain copy. The line registers have a clock gate of their own, beside
the one on the SAD array. The current block's 64 pixels are read from the cur band ahead
of time into a block buffer.

Throughput
----------

At 33 columns a block takes five passes of 64 cycles, 320 cycles of
accumulation, plus the loop, 327 cycles in all. The budget is 352 cycles per block, so a
full field of 2,040 blocks takes at most 718,080 cycles, 6.65 ms of the
16.7 ms field period of 1080i59.94 (0.72 M of 1.80 M cycles). Cycles per
block scale inversely with the column count: 17 columns need ten passes
(about 650 cycles) and miss the budget. 66 columns need three passes
(about 200 cycles), but the residual unit then takes 204 cycles a block,
and about 224 when the horizontal half vector is not 0.

Residual unit
=============

Field n-1 has the opposite parity. With p the parity of field n, field
n-1 is interpolated at the position of field n's line y as

``I(y, x) = (P(clampY(y - 1 + p), clampX(x)) + P(clampY(y + p), clampX(x)) + 1) >> 1``

where P is field n-1. For a top field (p = 0) this averages field n-1's
lines y-1 and y, which lie just above and below frame line 2y. For a
bottom field it averages lines y and y+1.

With the block's vector (vx, vy), half the vector (hx, hy) is rounded
half away from zero, ``hx = (vx + 1) >>> 1`` for vx > 0 and
``hx = vx >>> 1`` otherwise, and hy alike. A vector of +3 or -3 gives +2 or
-2, and +1 or -1 gives +1 or -1. Both signs must round alike, because a
picture and its mirror image must be classed alike. That holds where each
block has one best candidate. Where several tie, as on a grating with a
period of 32 pixels or less, the search keeps the first in scan order and
the two can still class differently. On film the first field
of a new frame is a whole vector v away from field n-1, so R1 sees a
displacement of ``|v - hx|``, which is at most ``|v| / 2`` only with this
rounding. The two residuals are

``R0 = sum over j, i of |N(y(j), x0 + i) - I(y(j), x0 + i)|``

``R1 = sum over j, i of |N(y(j), x0 + i) - I(y(j) + hy, x0 + i + hx)|``

Each is at most 16,320. R0 is small when field n shows the same film
frame as field n-1, and R1 is small when field n is a new instant that
moved by half the vector since field n-1. Block row r reads field n-1
lines 4r-3 to 4r+6.

Ratio bin and verdict
---------------------

With ``S = R0 + R1``, the block is flat when S is below FLAT_LIMIT or S is
0. Otherwise its ratio bin is ``b = min(15, floor(16 x R0 / S))``.

+---------+-----------------------+--------------------------------------------+
| Verdict | Name                  | Rule                                       |
+=========+=======================+============================================+
| 0       | no data               | First or second field after a core reset   |
+---------+-----------------------+--------------------------------------------+
| 1       | same frame            | Not flat and b at most 5                   |
+---------+-----------------------+--------------------------------------------+
| 2       | new instant           | Not flat and b at least 10                 |
+---------+-----------------------+--------------------------------------------+
| 3       | flat                  | Flat, or b from 6 to 9 (no preference)     |
+---------+-----------------------+--------------------------------------------+

The first two field starts after a core reset give "no data", abandoned
fields included, because their fields n-1 and n-2 may have been sent
before the reset.

Statistics
==========

The statistics unit keeps two histograms of 16 bins for the field in
progress.

* Ratio histogram: bin b counts the blocks with verdict other than 0 that
  are not flat.
* Motion histogram: bin ``min(15, (|vx| + |vy|) >> 1)`` counts every block.

It also counts the blocks with verdict 1 (n_same) and verdict 2 (n_new),
and the blocks whose history marks them as video (n_video) or film
(n_film, see Field class). Counts are 12 bits. At the end of each complete field the histograms and
counts swap into the host's copy, together with the field's count, and
the working copy clears. It also clears at every field start, so an
abandoned field's counts are dropped. A read of the histograms that spans a swap can
be detected by reading HIST_FIELD before and after. An abandoned field
does not swap.

Cadence decision
================

Field class
-----------

At the end of a complete field the cadence unit classifies it from the
verdict counts and the blocks' verdict histories. Both history counts read
the last three verdicts of a block, bits 27:22 of the record written in
this field. Film never gives a block a new instant in two fields running,
and it pairs a moving block with field n-1 at least once in any three
fields. So a block whose last three verdicts are all 2 (``10 10 10``) is
video (n_video), and a block with a 1 among them is film (n_film). With
``n_moved = n_new - n_video`` the field is

* V (video) when n_video is at least CLASS_MIN and ``n_video > n_film``,
* U (undecided) when ``n_same + n_moved`` is below CLASS_MIN,
* S (same frame as field n-1) when ``n_same > 3 x n_moved``,
* N (new frame) when ``n_moved > 3 x n_same``,
* U otherwise.

Film at 3:2 gives the repeating class pattern N, S, N, S, S (frames of
two and three fields) and film at 2:2 gives N, S. Video gives N in its
first two fields and V once its blocks have three new instants in their
histories. Film with a keyed video area, such as a crawl or a caption,
still gives the film's pattern while the video blocks are fewer than the
film blocks, because they are left out of n_moved. Counted as new, a crawl
over more than a quarter of the moving blocks would make every field that
repeats a frame U, and the film would never lock. A "no data" verdict
counts in neither history count, so after a core reset, an abandoned
field or a size change n_video stays 0 until the records hold three
verdicts of complete fields.

Phase and lock
--------------

The 3:2 pattern is ``P32 = (N, S, N, S, S)`` and the 2:2 pattern is
``P22 = (N, S)``, indexed by phase. The unit keeps the classes of the last
five complete fields, h0 (this field) to h4.

* A 3:2 match at phase q holds when ``h(i) = P32((q - i) mod 5)`` for
  i = 0 to 4, where the place of phase 4 also takes U. The five rotations
  differ, and at most one place takes U, so q is unique.
* A 2:2 match at phase q holds when ``h(i) = P22((q - i) mod 2)`` for
  i = 0 to 3.

Phase 4 is the third field of a three-field frame. It repeats the first
field of its frame, which is field n-2, so the search finds a zero vector,
R0 equals R1 and its blocks come out flat. That field is therefore U on
clean film and is allowed to be. The next field's co-located vectors are
then zero, so its search is centered on zero, and 3:2 film locks only
while it moves at most 16 pixels and 2 lines a film frame. Everywhere else U never matches, and V
matches no place. While
unlocked, each cadence keeps a run count. A match
whose phase is one after the phase of a match in the previous field adds
one (saturating at 15). Any other match sets the count to 1, and no match
sets it to 0. When the 3:2 count reaches LOCK_FIELDS, and at least 2, the
unit locks to 3:2 at that phase. Otherwise, when the 2:2 count reaches
LOCK_FIELDS, and at least 3, it locks to 2:2. The floors follow from the
two patterns. A 2:2 stream gives a 3:2 match at phase 3 in every S field
(S, N, S, N, S read back from phase 3), but never two in a row, and a 3:2
stream gives two 2:2 matches in a row (phases 2 and 3) but never three.
With the floors, LOCK_FIELDS 1 and 2 lock 3:2 film after its second
match and 2:2 film after its third, and clean film of one cadence never
locks to the other. Where edited material takes both counts to their
thresholds in one field, 3:2 wins.

While locked, the phase advances by one every field and the run counts
hold. A V field, or a field whose class is S or N and differs from the
pattern at the new phase, breaks the lock: the unit unlocks, both counts clear, and the
decision word and STATUS report a cadence break. A U field keeps the lock.

An abandoned field clears the class history and both run counts and drops
the lock. A cleared place reads as U, as after a core reset. It sends no decision word, so a lock dropped this way is
reported by the cadence-break bit of the next decision word. STATUS shows
the lock dropped at once (lock 0, cadence none, phase 0). Otherwise lock,
phase and cadence change in STATUS in the cycle the decision word is
loaded, so the two agree.

Decision
--------

+-------------------+---------------------+-------------------------------------+
| State after field | Pairing             | Cadence, phase                      |
+===================+=====================+=====================================+
| Locked, pattern S | previous            | locked cadence, phase               |
+-------------------+---------------------+-------------------------------------+
| Locked, pattern N | next                | locked cadence, phase               |
+-------------------+---------------------+-------------------------------------+
| Unlocked          | neither             | none, 0                             |
+-------------------+---------------------+-------------------------------------+

A field that is N in the pattern pairs with the next field, which repeats
its frame. A field that is S pairs with the previous one. Video stays
unlocked and pairs with neither. The decision word is given in
:doc:`interface`. It is sent once per complete field, after the field's
last record has been written.

Record store
============

A record is 32 bits: the vector (bits 6:0 horizontal, 10:7 vertical, two's
complement), the best SAD divided by 8 (bits 21:11) and five 2-bit
verdicts (bits 31:22, newest in bits 23:22). The history is the
co-located record's bits 29:22 shifted up by one verdict, with this
field's verdict below them.

The two RM_IHPSG13_1P_1024x64_c2_bm_bist memories hold the current and
the previous field. Block b is in word b/2, the low half for even b,
written by bit mask. At the end of a complete field the roles swap, and
the previous-field memory becomes valid. It stays invalid after a core
reset, after an abandoned field, and after a field whose size differs from
the one before, until one whole field has been written. While it is
invalid the co-located vector reads as zero and the co-located history as
"no data".

Records leave on ``rec_*`` in block order. ``rec_tuser`` marks the first
record of a field and ``rec_tlast`` the last record of each block row.

Clocks, resets and modes
========================

+----------+-------------+---------------------------+-----------+-------------------+
| Clock    | Port        | Functional                | Shift     | Uncertainty       |
|          |             |                           |           | (setup, hold)     |
+==========+=============+===========================+===========+===================+
| Core     | ``clk``     | 108 MHz (9.259 ns)        | 25 MHz    | 250 ps, 50 ps     |
+----------+-------------+---------------------------+-----------+-------------------+
| Register | ``reg_clk`` | 50 MHz, asynchronous to   | 25 MHz    | 500 ps, 50 ps     |
|          |             | the core                  |           |                   |
+----------+-------------+---------------------------+-----------+-------------------+

The modes are ``func`` and ``shift``. ``shift`` sets ``scan_en`` and
``test_mode`` to 1. ``test_mode`` opens every clock gate and holds every
reset synchronizer output released, so the scan chains shift through every
flop. Scan is full: every flop but the synchronizers' first stages is in a
chain. Chains 0 to 7 are on ``clk`` and chain 8 on ``reg_clk``.

Resets
------

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain.
Each passes through a two-flop ``reset_sync`` on its own clock, so a reset
asserts and releases on a clock edge and no port changes between edges.
The clocks run during reset.

A core reset alone clears all core state and every register to its
default. While it lasts every stream ``tready`` is low, and ``rec_tvalid``
and ``dec_valid`` are low. The core's read-data register and its
acknowledge flop are exempt, so that a register access in flight is never
repeated or lost (below).

A register reset alone clears the bridge's port state and leaves the core
and the register values untouched. While it lasts ``reg_ack`` is low and
no request is taken.

Register handshake
------------------

The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
``reg_wdata`` and holds them until ``reg_ack`` is high for one cycle,
which also carries ``reg_rdata`` for a read. The bridge holds the request
in its own registers and passes it to the core by a four-phase handshake
through ``sync_cell`` synchronizers. The core performs the access once,
when it sees the synchronized request rise, loads the read-data register
and raises its acknowledge. The acknowledge stays high until the
synchronized request falls. The bridge then lowers the request, waits for
the acknowledge to fall, and only then is idle again. The read data stays
stable from before the acknowledge rises until the next access, so the
bridge samples it without a synchronizer.

A transfer in flight is closed through the handshake, never cut by a
reset.

* A core reset after the core has answered leaves the acknowledge and the
  read data alone, so the transfer completes with the data read, once.
* A request that the core has not yet answered waits and is performed once
  the core reset ends.
* A register reset alone keeps the bridge's handshake state, lets the
  transfer in flight drain, and keeps the port closed until it has. That
  transfer's answer, with any bits its read cleared, is lost.
* The bridge's request is cleared at once only while both domains are in
  reset, as at power-up. A core-in-reset flag is synchronized into the
  register domain for this.

The core's read-data register, its acknowledge and the bridge's request
fields have no reset. The acknowledge falls within two cycles whenever the
synchronized request is low, so it is defined after power-up.

Crossings
---------

The only crossings are the bridge's request level into the core, the
core's acknowledge and in-reset flag into the register domain, and the
two reset inputs, each through a two-flop synchronizer, plus the request
fields and read data, which are held stable across the handshake.
Timing bounds each of these with a maximum delay of one core period.

Floorplan
=========

Utilization is the area of the standard cells (spares included) and the
macros over the core area less the keep-out, and the outline is sized for
53% at RTL freeze. The keep-out belongs to the chip's fuse bank, so it is
not the block's area. Sign-off's own figure divides by the whole core and
reads about one point lower. The check script reports both.

The first outline was sized from the planned 0.6 mm2 of cells and 2.03
mm2 of macros, about 2,640 x 1,890 um at an aspect of 1.4:1, long
east-west. At RTL freeze the outline is derived again from the routed cell
area of run 011 (detailed routing on the previous outline): 1.240 mm2 of
standard cells, with spares, clock tree, hold buffers and antenna diodes
but no fill, and 2.034 mm2 of macros. At 53% that is 6.178 mm2, and the
keep-out's part of the core adds 0.084 mm2. At 1.4:1 the core is 2,960.64
x 2,113.02 um (6,168 sites by 559 rows), and the die, with 10.08 um east
and west and 11.34 um north and south for the rails, is 2,980.80 x
2,135.70 um, 6,366,095 um2. The band table below keeps the first outline's
coordinates. The floorplan scripts scale every band and corridor with the
outline, so the macro places move with it and the macros keep their size.
The macros stay in R0 or MX with their pins (on the bottom edge) facing
the logic that they serve.

+---------------+-----------------+----------------------+------------------+-------------------------+
| Band          | Rows (y, um)    | Column A             | Column B         | Column C                |
|               |                 | (x 0 to 686)         | (x 826 to 1,512) | (x 1,855 to 2,640)      |
+===============+=================+======================+==================+=========================+
| North edge    | 1,667 to 1,887  | ref0 R0              | ref1 R0          | rec0 R0,                |
|               |                 |                      |                  | y 1,550 to 1,887        |
+---------------+-----------------+----------------------+------------------+-------------------------+
| SAD band      | 1,307 to 1,667  | search engine        | search engine    | record band,            |
|               |                 |                      |                  | y 1,416 to 1,550        |
+---------------+-----------------+----------------------+------------------+-------------------------+
|               | 1,087 to 1,307  | ref2 MX              | ref3 MX          | rec1 MX,                |
|               |                 |                      |                  | y 1,080 to 1,416        |
+---------------+-----------------+----------------------+------------------+-------------------------+
| Back band     | 1,020 to 1,087  | current block fetch  | routing          |                         |
+---------------+-----------------+----------------------+------------------+-------------------------+
|               | 800 to 1,020    | cur0 R0              | cur1 R0          | prev3 R0                |
+---------------+-----------------+----------------------+------------------+-------------------------+
| Residual band | 580 to 800      | field n ingest       | residual unit    | residual unit           |
+---------------+-----------------+----------------------+------------------+-------------------------+
|               | 360 to 580      | prev0 MX             | prev1 MX         | prev2 MX,               |
|               |                 |                      |                  | x 1,855 to 2,541        |
+---------------+-----------------+----------------------+------------------+-------------------------+
| South band    | 0 to 360        | register bridge,     | register file,   | keep-out                |
|               |                 | test                 | statistics,      |                         |
|               |                 |                      | cadence          |                         |
+---------------+-----------------+----------------------+------------------+-------------------------+

The SAD band lies between the four ref macros and is 360 um tall, because
the search engine with its prefetch buffer is about 0.37 mm2 of cells.
The residual band lies between the four prev macros and the two cur
macros. A 140 um corridor between columns A and B and a 343 um main
corridor between B and C run the full height. The DMA pins sit at the
north ends of the corridors, the record and decision pins on the east
edge of the record band, and the current-field pins on the west edge of
the residual band. The register, clock, reset and test pins are on the
south edge west of the keep-out, the clock ports at the foot of the main
corridor.

The search engine came out at about 0.74 mm2 of placed cells, twice the
0.37 mm2 planned for it: the window fetch takes 0.36 mm2, the block fetch
0.16, the SAD columns 0.15 and the argmin 0.05 (run 017, at placement). The
window fetch fills the SAD band and spreads into both corridors and the back
band. The argmin reduces the 33 pass results through four compare levels in
one cycle, so the columns and the tree have to sit together. Left to itself,
the placer spread the columns over about 1,300 x 650 um of the main
corridor, the back band and the ref2 and ref3 row, and the tree's nets had
to go around the macros on Metal5 (run 016 missed setup by 1.77 ns on them).
The columns, the argmin and the vector stage are therefore held during
global placement in a region over the main corridor, from the top of the cur
row up to the north macro row (572 x 743 um at this outline), where every
routing layer is free. ``flow/search_region.tcl`` finds its members by
query: the registers of the columns, the argmin and the vector stage, and
their fan-in cones back to the previous registers (12,573 cells, 44% of the
region's area). The region is released before detailed placement, so only
global placement is bound by it.

The keep-out is 300 x 300 um at the south-east die corner in die
coordinates, blocked for cells, routing, grid and fill. Signals use
Metal1 to Metal5. The macros block Metal1 to Metal4, so Metal5 is the
only signal layer over them. The grid has Metal1 rails, Metal5 stripes
that also cross each macro's Metal4 supply pins, and TopMetal1 straps,
which are the block's supply pins. The chip feeds them from its TopMetal2
straps.

Clock tree
----------

The core clock enters at the foot of the main corridor, and its sinks lie
in four places: the SAD band with the search region beside it (about 5,500
registers, most behind the array and line clock gates), the bands beside
the macros, where each memory's capture registers sit within 100 um of its
pins, the residual band, and the south band. The tree builder makes an
H-tree over the core from sg13g2_buf_16 buffers. Buffers stand every 200
um, since a 200 um segment of clock wire adds about 20 ps at the slow corner
to a buffer's 90 ps, and the spacing of 100 um used before gave 20 buffers
on the shortest path for 14 now. Leaf clusters hold at most eight sinks
within 50 um, because the kit's fanout limit of 8 binds clock nets too.
Buffers are kept off the macros, and the branches behind the clock gates
are balanced in levels with the free ones.

Each memory's read clock pin hangs on the nearest register leaf with room
once the tree is built. A write port's clock comes through its band's clock
gate, which adds about 0.3 ns, so after the tree ``flow/cts.tcl`` moves any
memory pin, or the gate in front of it, that arrives more than 0.1 ns after
the registers within 150 um of the pin onto the net that drives its leaf
buffer, one buffer earlier, while that net stays within the fanout limit.
The tree builder also leaves a few registers on nets that drive the next
level's buffers, where the wire to the buffers can run a millimetre, so
each of them moves to the nearest leaf of its own tree. Routing shifts the
memory clocks by up to 0.15 ns against their registers, so the ECO on the
routed database repeats the memory pin move on extracted parasitics,
towards an earlier or a later net of the tree within 400 um. Routing
also makes the east branches late, where the tree's level buffers stand
far from their sinks beside the macros, so in its first round the ECO
moves a buffer whose registers arrive more than 0.43 ns after the
earliest to an earlier net of the same tree within 400 um.

The targets, at the slow corner on extracted parasitics, are a mean
insertion delay of at most 3.5 ns, a spread of at most 0.5 ns between the
functional registers, and every memory clock pin within 0.25 ns of the mean
of the registers within 150 um of it, at both corners. ``make clock-skew``
reports all three.

Spare cells
-----------

Spare groups of about 10 cells (two scan flops on core clock leaves and
in the chains, inverters, NAND2, NOR2, XNOR2, AND4, MUX2, A21OI) sit on a
grid over every logic band, with more at the north ends of the corridors.
No logic cell's center is farther than 150 um in a straight line from a
spare group. A tie-break cluster of about 30 cells (14 XNOR2, AND4, AND2,
OR2, inverters) sits beside the best-SAD, pass-result and best-offset
registers. Together they are 2 to 3% of the instances.

Revision B
==========

Revision B changes two things by a metal-only ECO on revision A's routed
database.

* Tie-break. The center candidate (column 16, row index 4) wins whenever
  its SAD equals the minimum. In the argmin it is the later operand of
  two compares only: columns 16 to 31 against columns 0 to 15 in the
  center pass, and the center pass's winner against the running minimum.
  It is the earlier operand everywhere else, and the center row is
  scanned last. Both compares become "less than or equal" where their
  later operand is the center, and every other compare stays strict. In
  the netlist each compare is a borrow chain, and only its least
  significant stage changes, from "greater" to "greater or equal" while
  the center is the operand. The gates that take bit 0 into the SAD muxes
  keep their inputs, so the kept SAD is revision A's.
* Sticky cadence break. STATUS bit 15 is set when lock drops and cleared
  when STATUS is read. A set in the cycle of a read wins.

Each change uses at most 30 gates, all of them spares or existing cells.
The changes are kept as RTL patches in ``eco/``.

Size
====

The estimate below was made for 33 columns before the RTL was written.
Beside it stand the cells of each unit as synthesized from the frozen RTL
with the module hierarchy kept (``make unit-cells``, run 017), counted
without buffers and ties. The flow's own flat synthesis maps the same RTL
to 51,155 logic cells (run 017, buffers and ties aside), 24% more than the
hierarchical run, with its own ABC script and settings. Only the flat
netlist is placed, and it keeps no unit names except on its registers, so
the split by unit is the hierarchical run's.

+-----------------------------------------------+--------------+------------------+-----------+
| Unit                                          | Estimate     | Synthesized,     | Of which  |
|                                               |              | run 017          | flops     |
+===============================================+==============+==================+===========+
| Search engine (array, tree, window, prefetch, | 14,500       | 30,365           | 5,548     |
| predictor)                                    |              |                  |           |
+-----------------------------------------------+--------------+------------------+-----------+
| Residual unit                                 | 2,500        | 4,616            | 965       |
+-----------------------------------------------+--------------+------------------+-----------+
| Statistics and cadence                        | 3,000        | 3,306            | 918       |
+-----------------------------------------------+--------------+------------------+-----------+
| Ingest, record store, decision link           | 2,500        | 1,732            | 550       |
+-----------------------------------------------+--------------+------------------+-----------+
| Registers and bridge                          | 2,000        | 766              | 241       |
+-----------------------------------------------+--------------+------------------+-----------+
| Line bands (capture registers, clock gates)   |              | 361              | 320       |
+-----------------------------------------------+--------------+------------------+-----------+
| Top level and reset synchronizers             |              | 28               | 11        |
+-----------------------------------------------+--------------+------------------+-----------+
| Logic                                         | 24,500       | 41,174           | 8,553     |
+-----------------------------------------------+--------------+------------------+-----------+

The search engine is twice its estimate because of the fetch side. The
window fetch alone takes 15,778 cells, more than the engine's estimate,
since its prefetch buffer, staging buffers and the shifters that align
each line to the window start are wide multiplexers over 8-bit pixels.
The block fetch adds 3,595 cells for its three 512-bit block buffers.
The residual unit is nearly twice its estimate because its rotating
512-bit block register and its 128-bit line register hold two thirds of
its 965 flops. The registers and bridge come in at well under half,
because the histograms and counts are kept in the statistics unit and the
register file only selects them for reading. The ingests, record store and
decision link are a third under, since the records themselves sit in the
record memories.

The placed cells are counted by kind by ``scripts/cell_kinds.tcl``
(``make cell-kinds`` reads the final database), which sorts them by the
names that each step of the flow gives its cells.

+-----------------------------------------------+--------------+------------------+
| Kind                                          | Estimate     | Placed, run 017  |
+===============================================+==============+==================+
| Logic from synthesis                          | 24,500       | 51,152           |
+-----------------------------------------------+--------------+------------------+
| Tie cells                                     |              | 9,593            |
+-----------------------------------------------+--------------+------------------+
| Spares, with the ties of their inputs         | 700          | 2,223            |
+-----------------------------------------------+--------------+------------------+
| Clock tree                                    |              | 3,273            |
+-----------------------------------------------+--------------+------------------+
| Hold buffers                                  |              | 985              |
+-----------------------------------------------+--------------+------------------+
| Repair buffers (placement, ports, ECO)        |              | 8,661            |
+-----------------------------------------------+--------------+------------------+
| Antenna diodes                                |              | 183              |
+-----------------------------------------------+--------------+------------------+
| Taps                                          |              | 0                |
+-----------------------------------------------+--------------+------------------+
| Buffers, clock tree, ties and diodes          | 6,000        | 22,695           |
+-----------------------------------------------+--------------+------------------+
| Total                                         | about 31,000 | 76,070           |
+-----------------------------------------------+--------------+------------------+
| Fill and decap cells                          |              | none before ECO  |
+-----------------------------------------------+--------------+------------------+

The placed cells are from run 017's routed database before the
routed-database ECO, since that ECO stopped on a pin without access
(DRT-1231) in run 017 and no final database was written. In run 016 the
ECO added 271 new or resized cells, 183 of them hold buffers, and then
filled the rows with decap and filler cells, which the total leaves out.

The total of 76,070 cells is about two and a half times the estimate. The
logic from synthesis accounts for more than half of the gap, for the
reasons given with the units above. The flow adds 22,695 cells where
6,000 were planned, for two reasons. Every flop has a reset pin, so each
flop without a reset gets a tie cell of its own, and so does every tied
memory pin (6,738 flop resets and 2,848 memory pins, run 017). The repair
during placement buffers the long nets that cross the macro rows, with
8,165 of the 8,661 repair buffers (run 017).

The column count was set by trial synthesis of the legal values before
these counts existed. Of the two that meet the throughput, 33 columns lie
nearest to 31,000 placed cells, and the block stays at 33.
