==============================
IVTC analyzer: integration
==============================

``ivtc`` is hardened as one block in IHP SG13G2. Its signals route on
Metal1 to Metal5, its supply pins are TopMetal1 straps, and TopMetal2 over
it belongs to the chip. The ports, registers and their timing are in
:doc:`interface`, and the floorplan and clocking in :doc:`plan`.

Outline
=======

+--------------------------+--------------------------------------------------+
| Item                     | Value                                            |
+==========================+==================================================+
| Die                      | 2,980.80 x 2,135.70 um, 6,366,095 um2            |
+--------------------------+--------------------------------------------------+
| Core                     | 10.08 to 2,970.72 um in x, 11.34 to 2,124.36 um  |
|                          | in y (6,168 sites by 559 rows)                   |
+--------------------------+--------------------------------------------------+
| Keep-out (fuse bank)     | 300 x 300 um at the south-east die corner, from  |
|                          | x 2,680.80 um and up to y 300 um. The block puts |
|                          | no cell, wire, supply shape or fill there.       |
+--------------------------+--------------------------------------------------+
| Signal layers            | Metal1 to Metal5                                 |
+--------------------------+--------------------------------------------------+
| Supply pins              | TopMetal1 straps, VDD and VSS                    |
+--------------------------+--------------------------------------------------+

The pins sit on the sides that the plan gives: DMA streams at the north
ends of the corridors, records and decisions on the east edge, the current
field on the west edge, and the register port, clocks, resets and test
pins on the south edge west of the keep-out.

Supply
======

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

The chip's TopMetal2 straps are assumed to run east-west across the block,
10 um wide, with one VDD and one VSS strap every 150 um. In block
coordinates the VDD straps are centered at y = 75 + 150 k um and the VSS
straps at y = 150 + 150 k um, and a TopVia2 array joins each crossing of
two straps of the same net. The static IR-drop analysis feeds each rail at
exactly these crossings (538 VDD and 540 VSS points), which
``make power-sources`` writes to ``signoff/ivtc.sources.toml`` from the
routed database. A chip grid with a wider pitch or narrower straps than
these must be analyzed again with its own crossings. The limit is a 3%
static drop on each rail.

Clocks and resets
=================

``clk`` (108 MHz) and ``reg_clk`` (50 MHz) each enter at the south edge
and drive their own tree inside the block. The port budgets count from the
mean clock arrival at the registers, so the chip's tree must balance to the
block's insertion delay, which ``make clock-skew`` reports per clock and
corner from the routed database. Both resets are asynchronous at the pins
and are released inside the block through its own synchronizers.

Test
====

In shift mode ``scan_en`` and ``test_mode`` are 1, every clock gate is
open and every reset synchronizer output is held released. Both clocks
then run at 25 MHz. Chains 0 to 7 are clocked by ``clk`` and chain 8 by
``reg_clk``, each from ``scan_in[i]`` to ``scan_out[i]``.
