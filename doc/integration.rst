==============================
IVTC analyzer: integration
==============================

``ivtc`` is hardened as one flat block in IHP SG13G2 and placed once on
the chip. It holds about 76,000 placed cells and twelve SRAM macros, runs
its core on ``clk`` (108 MHz) and its register port on ``reg_clk``
(50 MHz), and routes its signals on Metal1 to Metal5. Its supply pins are
TopMetal1 straps, and TopMetal2 over it belongs to the chip. The ports,
registers and their behaviour are given in :doc:`interface`, and the
floorplan and clocking in :doc:`plan`. The block is not signed off yet,
and the open items are listed in the README. The figures below come from
run 040, the layout of release 1.1. The RTL of commits a5f492c and c106e72
changes the residual unit and the cadence unit. Its latest finished layout,
run 052, carries an antenna diode beside every memory input and every gate
that a memory output drives; its revision A sign-off is open on the
TopMetal2 row alone, but it fails three of the project's checks
(utilization, register clock spread and one clock leaf's pin count, listed
in the README), so it is not released, and its hand-off figures are not
given here. The flow of commit 56a9617, which places those diodes before
the clock tree, has not yet been taken through sign-off.

Two revisions are handed off. Revision A is the block as built from the
frozen RTL. Revision B is a metal-only ECO on revision A's routed
database, with the two changes of :doc:`plan` (Revision B). Both have the
same outline, pins and obstructions.

Views
=====

``make handoff`` writes the views of both revisions to
``build/handoff/revision_a`` and ``build/handoff/revision_b`` and then
checks them. Revision A is read from the flow's results folder and
revision B from the results folder of its ECO stage. Either folder can be
set on the command line (``HANDOFF_A_RESULTS``, ``HANDOFF_B_RESULTS``),
and so can a GDS that is filled after the flow (``HANDOFF_GDS``).

+-----------------------------+---------------------------------------------------------+
| File                        | Contents                                                |
+=============================+=========================================================+
| ``ivtc.gds``                | Layout, with the kit's SRAM cells and metal fill        |
+-----------------------------+---------------------------------------------------------+
| ``ivtc.lef``                | Abstract: pins, obstructions and supply straps          |
+-----------------------------+---------------------------------------------------------+
| ``ivtc_slow.lib``,          | Timing models at the slow, typical and fast corners,    |
| ``ivtc_typ.lib``,           | functional mode                                         |
| ``ivtc_fast.lib``           |                                                         |
+-----------------------------+---------------------------------------------------------+
| ``ivtc.v``                  | Netlist without supply pins, and without fill, decap    |
|                             | and antenna cells, for timing and simulation            |
+-----------------------------+---------------------------------------------------------+
| ``ivtc_pg.v``               | Netlist with supply pins and every cell, for LVS        |
+-----------------------------+---------------------------------------------------------+
| ``ivtc_slow.spef``,         | Extracted parasitics at each corner                     |
| ``ivtc_typ.spef``,          |                                                         |
| ``ivtc_fast.spef``          |                                                         |
+-----------------------------+---------------------------------------------------------+
| ``ivtc_func.sdc``,          | Constraints of each mode as one file, with every port   |
| ``ivtc_shift.sdc``          | budget resolved                                         |
+-----------------------------+---------------------------------------------------------+
| ``revb_eco.tcl``            | Revision B only: the ECO script that made it            |
+-----------------------------+---------------------------------------------------------+

The corners are those of sign-off.

+---------+---------------------------+---------------------------+-------------------+
| Corner  | Standard cells            | SRAMs                     | Wire capacitance  |
+=========+===========================+===========================+===================+
| slow    | 1.08 V, 125 C             | 1.08 V, 125 C             | nominal x 1.12    |
+---------+---------------------------+---------------------------+-------------------+
| typical | 1.20 V, 25 C              | 1.20 V, 25 C              | nominal           |
+---------+---------------------------+---------------------------+-------------------+
| fast    | 1.32 V, -40 C             | 1.32 V, -55 C             | nominal x 0.88    |
+---------+---------------------------+---------------------------+-------------------+

The parasitics come from one extraction with the kit's nominal rules and
the technology LEF's cut resistances, which is how sign-off and the
routed-database ECO extract. The slow and fast files scale every wire
capacitance of it by 1.12 and 0.88, and leave the resistances alone.

Each timing model is written in an OpenROAD session of its own, with only
its corner loaded. With several corners in one session the fast model
gets the slow corner's clock-to-output, which would hide hold misses at
the chip. The models are written from the functional constraints without
their ``set_driving_cell`` lines, because ``write_timing_model`` adds the
driving cell's delay to every arc. They contain the clock tree's
insertion as the clock pins' clock-tree path and no source latency. Note
that ``scan_en`` and ``test_mode`` are held at 0 in the functional mode,
so the models have no arcs from those two ports, and the scan data ports
are timed at the functional clock rates. Shift mode, with both clocks at
25 MHz, is timed from ``ivtc_shift.sdc`` with the netlist and
parasitics.

The check (``scripts/check_handoff.py``) fails the target when a view is
missing or empty, when any pin or obstruction of the abstract reaches
into the keep-out, when a pin is off its planned edge, when OpenSTA can't
read a Liberty file or finds a port that the abstract does not have, when
the clock-to-output does not rise from the fast to the slow model, and
when the parasitics are not scaled as above. ``make handoff-fault`` runs
it on a copy of revision A's views with one pin moved into the keep-out
and the typical model removed, and passes only if the check names both.

Outline and keep-out
====================

+--------------------------+--------------------------------------------------+
| Item                     | Value                                            |
+==========================+==================================================+
| Die                      | 2,980.80 x 2,135.70 um, 6,366,095 um2            |
+--------------------------+--------------------------------------------------+
| Core                     | 10.08 to 2,970.72 um in x, 11.34 to 2,124.36 um  |
|                          | in y (6,168 sites by 559 rows)                   |
+--------------------------+--------------------------------------------------+
| Keep-out (fuse bank)     | 300 x 300 um at the south-east die corner, from  |
|                          | x 2,680.80 um and up to y 300 um                 |
+--------------------------+--------------------------------------------------+
| Signal layers            | Metal1 to Metal5                                 |
+--------------------------+--------------------------------------------------+
| Supply pins              | TopMetal1 straps, VDD and VSS                    |
+--------------------------+--------------------------------------------------+
| Obstructions             | Metal1 to Metal5 over the die less the keep-out, |
|                          | TopMetal1 between the straps                     |
+--------------------------+--------------------------------------------------+

The keep-out is left to the chip's fuse bank, which sits there beside its
programming pad. The block places no cell, wire, supply shape or metal
fill in it, and its abstract has no pin and no obstruction there on any
layer, so the chip may use every layer of the keep-out. The obstructions
run up to the keep-out's edge, so the fuse bank's shapes keep the kit's
spacing from that edge. The block's TopMetal1 carries metal fill between
the straps, which is why TopMetal1 is obstructed there too.

Pins
====

Every signal pin is 0.2 um wide and sits on the die edge, on Metal3 on
the east and west edges and on Metal2 on the north and south edges.
Positions are pin centers along the edge, as placed in run 017.

The port budgets are those of the constraints. They count from the mean
clock arrival at the block's registers, not from the clock port. An input
budget is the latest time after that clock edge at which the signal may
arrive at the pin, and the block's own path from the pin fits in the rest
of the period. An output budget is the time that the chip's path from the
pin to its capturing register may take. Every minimum is 0 ns. An input
may change at the clock edge itself, and an output changes no earlier
than that edge, so any hold time that the chip's capturing register
needs must come from the chip's own path. Drive and load are what the
block was closed against.

+-------+--------------------------------+------------------------+---------+-------------+----------------+
| Side  | Ports                          | Position (um)          | Clock   | Budget, in  | Drive, load    |
|       |                                |                        |         | and out (ns)|                |
+=======+================================+========================+=========+=============+================+
| West  | ``cur_*`` (36)                 | y 680.8 to 933.2       | clk     | 3.7, 3.7    | buf_2, 10 fF   |
+-------+--------------------------------+------------------------+---------+-------------+----------------+
| North | ``ref_*`` (36)                 | x 704.6 to 919.7       | clk     | 4.6, 4.6    | buf_4, 20 fF   |
+-------+--------------------------------+------------------------+---------+-------------+----------------+
| North | ``prev_*`` (36)                | x 1,634.9 to 2,165.8   | clk     | 4.6, 4.6    | buf_4, 20 fF   |
+-------+--------------------------------+------------------------+---------+-------------+----------------+
| East  | ``dec_*`` (34)                 | y 1,626.7 to 1,703.5   | clk     | 3.7, 3.7    | buf_2, 10 fF   |
+-------+--------------------------------+------------------------+---------+-------------+----------------+
| East  | ``rec_*`` (36)                 | y 1,707.7 to 1,785.0   | clk     | 3.7, 3.7    | buf_2, 10 fF   |
+-------+--------------------------------+------------------------+---------+-------------+----------------+
| South | ``reg_*`` (75)                 | x 29.3 to 676.3        | reg_clk | 9.0, 9.0    | buf_2, 10 fF   |
+-------+--------------------------------+------------------------+---------+-------------+----------------+
| South | ``scan_en``, ``scan_in[8:0]``, | x 707.0 to 917.3       | clk,    | 4.0, 4.0    | buf_2, 10 fF   |
|       | ``scan_out[8:0]``,             |                        | reg_clk | (scan data) |                |
|       | ``test_mode``                  |                        |         |             |                |
+-------+--------------------------------+------------------------+---------+-------------+----------------+
| South | ``clk``, ``reg_clk``,          | x 1,866.7, 1,889.3,    |         | see below   | buf_4 (clocks),|
|       | ``reg_rst_n``, ``rst_n``       | 1,911.4, 1,933.9       |         |             | buf_2          |
+-------+--------------------------------+------------------------+---------+-------------+----------------+

The east pins lie north of the keep-out and the south pins west of it.
The DMA pins sit at the north ends of the block's two corridors, and the
clock pins at the foot of the main corridor, so the chip should bring
each bus to that stretch of the edge. Chain 8 of the scan data
(``scan_in[8]``, ``scan_out[8]``) is on ``reg_clk`` and the others on
``clk``.

Clocks and resets
=================

``clk`` and ``reg_clk`` each drive their own tree inside the block. The
port budgets count from the mean arrival at the registers, so the chip's
tree must deliver the clock to the block's pin earlier than to its own
registers by the block's insertion delay. The timing models give that
insertion as the clock pins' clock-tree path, so a chip tree that reads
them balances the block with the chip's own registers.

+---------+------------------------------+-----------------------+---------------------------+
| Corner  | ``clk`` insertion (ns),      | ``reg_clk`` insertion | Source                    |
|         | registers min, mean, max     | (ns)                  |                           |
+=========+==============================+=======================+===========================+
| slow    | 2.440, 2.579, 2.858          | 0.384, 0.398, 0.420   | run 040, timing model     |
+---------+------------------------------+-----------------------+---------------------------+
| typical | 1.593, 1.686, 1.912          | 0.256, 0.266, 0.281   | run 040, timing model     |
+---------+------------------------------+-----------------------+---------------------------+
| fast    | 1.111, 1.191, 1.387          | 0.183, 0.192, 0.202   | run 040, timing model     |
+---------+------------------------------+-----------------------+---------------------------+
| slow    | 2.711, 2.858, 3.152          | 0.551, 0.565, 0.586   | run 040, make clock-skew  |
+---------+------------------------------+-----------------------+---------------------------+
| fast    | 1.273, 1.365, 1.592          | 0.251, 0.261, 0.273   | run 040, make clock-skew  |
+---------+------------------------------+-----------------------+---------------------------+

The timing model rows are printed by the session that writes each model
(``timing_CORNER.log`` in the hand-off's work folder), from the same
parasitics that the model reads, on run 040's revision A database. Like the
models, they leave out the driving cell of the clock port, which ``make
clock-skew`` counts, and which adds 0.279 ns to the mean at the slow
corner (2.858 against 2.579 ns). ``make clock-skew`` measures the slow and
fast corners only. The spread of the ``clk`` registers is 0.441 ns at the
slow corner in run 040, within the plan's 0.5 ns, and 0.319 ns at the fast
corner. Revision B keeps revision A's clock tree. The two clocks are asynchronous to each other,
and every crossing between them is inside the block.

Both resets are asynchronous at their pins and are asserted and released
inside the block through its own two-flop synchronizers. Their paths to
the synchronizers are bounded at 9.0 ns (one core period), and no hold
check applies. The synchronizers sample the pins as data, so a shorter
pulse can be missed. With both clocks running, each reset alone must stay
asserted for at least two periods of its own clock (18.5 ns for ``rst_n``,
40 ns for ``reg_rst_n``).

Both resets together must stay asserted for at least 8 ``reg_clk`` periods
(160 ns). The bridge clears a request in flight only once the core's
in-reset flag has reached it, and the core's request synchronizer has no
reset, so the cleared request must pass it before the core reset ends, or
the core performs the request that it still sees. At the rated clocks,
with one cycle of uncertainty at each synchronizer, the core reset takes
up to 27.8 ns to reach the core, the in-reset flag up to 60 ns to reach the
bridge, the bridge clears at the next ``reg_clk`` edge (20 ns), and the
cleared request takes 18.5 ns to pass the core's synchronizer, about 126 ns
in all.

Supply and IR drop
==================

The block's grid is Metal1 rails, Metal5 stripes over the memories and
TopMetal1 straps, which are the block's supply pins.

+-----+----------------+-------------------------------+--------------------------------+
| Net | Width          | Centers (x, um)               | Extent (y, um)                 |
+=====+================+===============================+================================+
| VSS | 4.0 um         | 28.98 + 75.6 k, k = 0 to 38   | 10.71 to 2,124.58              |
+-----+----------------+-------------------------------+--------------------------------+
| VDD | 4.0 um         | 66.78 + 75.6 k, k = 0 to 38   | 11.12 to 2,124.58              |
+-----+----------------+-------------------------------+--------------------------------+

Straps over the keep-out start at y 301.64 um instead.

The chip feeds the block from its TopMetal2 straps, which must run
east-west across the block, 10 um wide, with one VDD and one VSS strap
every 150 um. In block coordinates the VDD straps are centered at
y = 75 + 150 k um and the VSS straps at y = 150 + 150 k um, and a TopVia2
array joins each crossing of two straps of the same net. The static
IR-drop analysis feeds each rail at exactly these crossings (538 VDD and
540 VSS points), which ``make power-sources`` writes to
``signoff/ivtc.sources.toml`` from the routed database. A chip grid with
a wider pitch or narrower straps than these must be analyzed again with
its own crossings.

The block carries no TopMetal2 at all, fill included, since TopMetal2
belongs to the chip (requirements, section 6). The kit's global TopMetal2
density rule (TM2.c, at least 25%) therefore fails on the block's own GDS
(run 023) and is the chip's to meet: its straps above (20 um of every
150 um, 13.3%) and its TopMetal2 fill over the block must reach 25%
together.

The drops of the two levels add, so the limit of 3% a rail is shared
between the chip and the block. The block's own static drop from the
TopMetal2 crossings to its cells is 0.198% (2.37 mV on VDD, 1.73 mV on
VSS) in run 040, as in runs 027 and 037, with the workload's power of 104.9 mW. That takes 6.6%
of the 3% budget and leaves 2.80% to the chip, from its supply pads to
the TopMetal2 straps over the block.

Test
====

In shift mode ``scan_en`` and ``test_mode`` are 1, every clock gate is
open and every reset synchronizer output is held released. Both clocks
then run at 25 MHz. Each chain runs from ``scan_in[i]`` to
``scan_out[i]``, and ``scan_out`` is driven from the chain's last flop
through a port buffer.

+-------+---------+--------------------+
| Chain | Clock   | Flops, run 040     |
+=======+=========+====================+
| 0 to 7| clk     | 1,104 to 1,105 each|
+-------+---------+--------------------+
| 8     | reg_clk | 67                 |
+-------+---------+--------------------+
| All   |         | 8,900              |
+-------+---------+--------------------+

The lengths are from the floorplan check on run 040's final database, and
``make scan-shift`` and its fault case pass on its netlist.
The chain order is fixed by placement and changes with every run, so the
pattern generator must read it from the final netlist.

Revisions
=========

The two revisions differ only in metal and vias. Revision B's ECO
rewires spare cells that revision A already contains, moves no cell and
leaves the pins alone, so its abstract is the same as revision A's and
the chip is floorplanned and routed once for both.

+-------------------+-----------------------------------------------------------+
| View              | Revision B against revision A                             |
+===================+===========================================================+
| GDS               | Changed on the metal and via layers only                  |
+-------------------+-----------------------------------------------------------+
| Abstract          | The same                                                  |
+-------------------+-----------------------------------------------------------+
| Netlists          | The tie-break and sticky-bit spares connected, the        |
|                   | replaced connections gone                                 |
+-------------------+-----------------------------------------------------------+
| Timing models     | Any arc can move a little, because the ECO routes nets    |
|                   | again and makes the metal fill anew                       |
+-------------------+-----------------------------------------------------------+
| Parasitics        | New values on the nets that the ECO routed again and      |
|                   | beside the new fill                                       |
+-------------------+-----------------------------------------------------------+
| Behaviour         | The center candidate kept on a tie, and STATUS bit 15 a   |
|                   | sticky cadence break (read-clear)                         |
+-------------------+-----------------------------------------------------------+

Revision B is the one to tape out once the broadcaster approves the
tie-break and revision B passes its own sign-off. Host software that
reads STATUS bit 15 needs revision B, because that bit reads 0 in
revision A. Until then revision A stands, and both sets of views are kept
so that the choice can be made late: only the GDS, the netlists, the
timing models and the parasitics change between them. The chip must be
timed with the views of the revision that it tapes out.
