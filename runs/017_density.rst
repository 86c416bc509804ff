Run 017: density windows and the fill stage
===========================================

Run 016's sign-off failed the kit's density rules on three metals: global Metal2 28.64%, Metal3 31.63% and
Metal4 34.49% against a minimum of 35% (M2.j, M3.j, M4.j), and 800 x 800 um windows under 25% coverage, 11 on
Metal2 (M2Fil.h) and one on Metal3 (M3Fil.h, centred at (2000, 1200)). The kit's deck counts drawn metal and
fill (datatype 22) together, less slits, and it counts the memories' own metal, since their GDS is merged
into the final GDS. Its windows step by 400 um from the die's lower left corner, with an extra column and row
flush with the east and north edges, so the die of 2,980.80 x 2,135.70 um has 35 windows.

The figures below are run 017's, measured on a GDS streamed from the routed database 5_2_route.odb with the
flow's metal fill from flow/fill.json, and with fill taken out of the keep-out as flow/fill_keepout.tcl does.
That database is ahead of the routed-database ECO and the decap and filler cells, which change Activ,
GatPoly and Metal1 but hardly the upper metals. The global figures match run 016 to within 0.1%
(Metal2 28.74%, Metal3 31.61%, Metal4 34.48%), and the windows under 25% are the same count.

Where the windows lie
---------------------

Every failing window lies in the middle of the die, over the standard-cell area between the memory columns,
where the memories cover only 16 to 36% of the window. The memories carry 39 to 40% Metal2, 42 to 46% Metal3
and 47 to 48% Metal4 of their own area, so windows with more memory in them pass, and the keep-out (one
window, 14% of it) is not the cause.

+-------------------+--------+--------+--------+--------+--------------------------+
| Window, lower     | Memory | Metal1 | Metal2 | Metal3 | Metal4                   |
| left (um)         | share  |        |        |        |                          |
+===================+========+========+========+========+==========================+
| (400, 1200)       | 28.2%  | 32.39% | 22.51% | 26.76% | 28.85%                   |
+-------------------+--------+--------+--------+--------+--------------------------+
| (400, 1335.7)     | 30.8%  | 31.02% | 23.06% | 27.93% | 29.27%                   |
+-------------------+--------+--------+--------+--------+--------------------------+
| (800, 1200)       | 33.4%  | 33.59% | 22.89% | 27.43% | 29.81%                   |
+-------------------+--------+--------+--------+--------+--------------------------+
| (800, 1335.7)     | 36.4%  | 32.48% | 23.17% | 28.60% | 30.07%                   |
+-------------------+--------+--------+--------+--------+--------------------------+
| (1200, 400)       | 28.5%  | 30.88% | 23.95% | 26.40% | 30.24%                   |
+-------------------+--------+--------+--------+--------+--------------------------+
| (1200, 800)       | 28.5%  | 32.56% | 21.83% | 25.48% | 28.30%                   |
+-------------------+--------+--------+--------+--------+--------------------------+
| (1200, 1200)      | 20.6%  | 30.16% | 21.68% | 25.48% | 26.90%                   |
+-------------------+--------+--------+--------+--------+--------------------------+
| (1200, 1335.7)    | 22.5%  | 28.21% | 23.53% | 27.57% | 27.95%                   |
+-------------------+--------+--------+--------+--------+--------------------------+
| (1600, 400)       | 15.7%  | 27.54% | 23.55% | 25.45% | 28.01%                   |
+-------------------+--------+--------+--------+--------+--------------------------+
| (1600, 800)       | 18.9%  | 30.82% | 19.91% | 22.42% | 25.80%                   |
+-------------------+--------+--------+--------+--------+--------------------------+
| (1600, 1200)      | 19.2%  | 28.02% | 23.73% | 26.70% | 29.28%                   |
+-------------------+--------+--------+--------+--------+--------------------------+

The window at (1600, 800) is the Metal3 one (centre (2000, 1200)) and the lowest on Metal2.

Why the flow's fill falls short
-------------------------------

density_fill places one shape size per layer (5 x 2 um on Metal1 to Metal5), 1.2 um apart and 1.0 um from
any wire. Between routed standard cells the free gaps on Metal2 and Metal3 are seldom 4 um wide, so those
areas keep little more than their routing. The kit's own generators, run in batch, do little better: they
place 3.5 or 4 um squares and 1 um squares, 1.5 or 2 um apart, and added only 1.1% of Metal2 (global 29.80%,
Metal3 31.90%, Metal4 35.07%). Both fall well short of the kit's limits, which allow fill 1 um wide, 0.42 um
from other fill and from wires (MnFil.a1, MnFil.b, MnFil.c).

The flow's fill therefore needs smaller shapes closer together on Metal1 to Metal4. The change to
flow/fill.json is, for each of Metal1, Metal2, Metal3 and Metal4 in its non-opc block::

    "width": [5.0, 3.0, 2.0, 1.0],
    "height": [5.0, 3.0, 2.0, 1.0],
    "space_to_fill": 0.6,
    "space_to_non_fill": 0.6

Metal5 and TopMetal1 stay as they are. With the same dense rules on Metal5, its global density reached
60.24%, over the maximum of 60% (M5.k).

The fill stage
--------------

``make fill`` writes 6_filled.gds beside 6_final.gds. It reads the keep-out's fill obstructions and
placement blockage and the memories' outlines from 6_final.odb (flow/fill_zones.tcl), and runs the kit's
fill script in place on work copies of 6_final.gds (scripts/fill_gds.py). We add an EdgeSeal frame to each
copy, because the kit's generators fill only inside a seal ring, and we mark the keep-out, the memories and
TopMetal2 with the kit's nofill layers. Only the fill cells are kept from the script's output, in one cell
for the base layers (``ivtc_fill_base``) and one for the metals (``ivtc_fill_metal``) under the top cell.

* Base layers (Activ, GatPoly): off every cell and memory by 2 um, outside the keep-out, 2 um inside the die.
  Revision B copies ``ivtc_fill_base`` from revision A's 6_filled.gds unchanged with ``make fill-metal
  FILL_BASE_FROM=...``; on a trial the two base layers compared equal.
* Metals (Metal1 to TopMetal1): over the standard cells, off the memories on Metal1 to Metal4 by 2 um,
  over them on Metal5 and TopMetal1, which the memories do not use. Six tiles run three at a time, with a
  3.2 um seam between tiles.

+----------------------+---------------+----------------------+-------------------------+
| Layer (limit)        | Run 016       | Run 017, flow fill   | Run 017, dense flow     |
|                      |               | only                 | fill and fill stage     |
+======================+===============+======================+=========================+
| Activ (35 to 55%)    | passed        | 21.29%               | 36.04%, windows 30.95%  |
|                      |               |                      | and up                  |
+----------------------+---------------+----------------------+-------------------------+
| GatPoly (15% min)    | passed        | 9.42%                | 18.35%                  |
+----------------------+---------------+----------------------+-------------------------+
| Metal1 (35 to 60%)   | passed        | 27.30%               | 43.60%                  |
+----------------------+---------------+----------------------+-------------------------+
| Metal2 (35 to 60%)   | 28.64%,       | 28.74%, 11 windows   | 42.55%, windows 30.52%  |
|                      | 11 windows    | under 25%            | and up                  |
+----------------------+---------------+----------------------+-------------------------+
| Metal3 (35 to 60%)   | 31.63%,       | 31.61%, 1 window     | 43.58%, windows 32.13%  |
|                      | 1 window      | under 25%            | and up                  |
+----------------------+---------------+----------------------+-------------------------+
| Metal4 (35 to 60%)   | 34.49%        | 34.48%               | 51.14%, windows 60.87%  |
|                      |               |                      | at most                 |
+----------------------+---------------+----------------------+-------------------------+
| Metal5 (35 to 60%)   | passed        | 36.19%               | 36.62%                  |
+----------------------+---------------+----------------------+-------------------------+
| TopMetal1 (25 to 70%)| passed        | 39.26%               | 39.37%                  |
+----------------------+---------------+----------------------+-------------------------+
| TopMetal2 (25 to 70%)| not reported  | 0%                   | 0%                      |
+----------------------+---------------+----------------------+-------------------------+

Run 017's Activ, GatPoly and Metal1 figures lack the decap and filler cells, which run 016 had. Window
maxima stay under 75% on every metal and under 65% on Activ.

On run 017's routed database the fill stage took 1 min 42 s with three threads (zones, base-layer fill in
one tile, metal fill in six tiles, merge), and density_fill with the dense rules 1 min 45 s with the writing
of the database. The fill lies nowhere in the keep-out, touches no drawn shape on its own layer, and none is
on TopMetal2.

Open
----

* TopMetal2 holds nothing, so the kit's TM2.c (25% minimum) fails on the block. TopMetal2 belongs to the
  chip, and its fill is the chip's.
* ``signoff run signoff/ivtc.toml --only drc`` ran on the trial GDS, filled by both, beside the trial
  database. The kit's main deck found no marker in the front-end tables (Activ and GatPoly fill among them,
  41 rules) nor in the back end (540 rules, the metal fill rules among them). The well rules gave 6,801 NW.b
  markers. The fill draws no NWell, so they are the trial layout's, which lacks the ECO's filler cells,
  but they were not examined. The density deck had not finished, so the global and window figures here are the
  project's own coverage count, which matches run 016's deck figures, and not sign-off's.
* The stage has not run on a 6_final.gds, and flow/fill.json is unchanged. Activ must be checked again
  against its maximum of 55% once the decap cells are in.
