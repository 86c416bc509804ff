Outline from the placed cell area
=================================

The outline is sized so that the standard cells, spares included, and the macros fill 53% of the core less the
keep-out's part of it. Run 003 measured the placed and repaired design at the specification's outline::

    FAIL utilization  63.5% of the core less the keep-out (target 53%), 62.4% of the whole core as sign-off counts; cells 1080894 um2, macros 2034394 um2
    FAIL spare_share  1260 spare cells in 124 groups, 1.82% of 69082 instances (2 to 3%), and 501 ties for their inputs

Derivation
----------

The spare share had to rise to about 2.5%, which is about 49 more groups. A group of ten cells and its four
ties takes 238 um2, so the cells come to 1.081 + 0.012 = 1.093 mm2. The keep-out is measured from the die edge,
so 289.92 x 288.66 um of it (0.084 mm2) lies in the core.

+-----------------------------+---------------------------------------------+
| Quantity                    | Value                                       |
+=============================+=============================================+
| Standard cells, A_cells     | 1.093 mm2                                   |
+-----------------------------+---------------------------------------------+
| Macros, A_macros            | 2.034 mm2 (ten 2P 512x32, two 1P 1024x64)   |
+-----------------------------+---------------------------------------------+
| Keep-out in the core, A_ko  | 0.084 mm2                                   |
+-----------------------------+---------------------------------------------+
| Core area                   | (A_cells + A_macros) / 0.53 + A_ko          |
|                             | = 5.984 mm2                                 |
+-----------------------------+---------------------------------------------+
| Core at 1.4:1               | 2,894.40 x 2,067.66 um (6,030 sites by 547  |
|                             | rows)                                       |
+-----------------------------+---------------------------------------------+
| Die                         | 2,914.56 x 2,090.34 um                      |
+-----------------------------+---------------------------------------------+

The floorplan keeps its structure. The macros keep their size, orientation and pin sides, and flow/bands.tcl
shares the remaining width between the 140 um corridor and the main corridor as 140 : 343, and the remaining
height between the south, residual, back and SAD bands as 360 : 220 : 67 : 360. At the new outline the
corridors are 214 and 525 um wide and the SAD band is about 423 um tall. The pins follow the bands, and the floorplan
check holds the macros to the new places.

The macro places in core coordinates (lower-left corner, snapped down to the site and row grid) are:

+----------+------------+------------+---------------+
| Macro    | x (um)     | y (um)     | Orientation   |
+==========+============+============+===============+
| ref0     | 0          | 1,844.64   | R0            |
+----------+------------+------------+---------------+
| ref1     | 899.52     | 1,844.64   | R0            |
+----------+------------+------------+---------------+
| rec0     | 2,109.60   | 1,727.46   | R0            |
+----------+------------+------------+---------------+
| rec1     | 2,109.60   | 1,236.06   | MX            |
+----------+------------+------------+---------------+
| ref2     | 0          | 1,202.04   | MX            |
+----------+------------+------------+---------------+
| ref3     | 899.52     | 1,202.04   | MX            |
+----------+------------+------------+---------------+
| cur0     | 0          | 903.42     | R0            |
+----------+------------+------------+---------------+
| cur1     | 899.52     | 903.42     | R0            |
+----------+------------+------------+---------------+
| prev3    | 2,109.60   | 903.42     | R0            |
+----------+------------+------------+---------------+
| prev0    | 0          | 423.36     | MX            |
+----------+------------+------------+---------------+
| prev1    | 899.52     | 423.36     | MX            |
+----------+------------+------------+---------------+
| prev2    | 2,109.60   | 423.36     | MX            |
+----------+------------+------------+---------------+

Result
------

Run 004 was the first at this outline, with a spare pitch of 185 um. The RTL had changed in the meantime (the
window fetch re-pipelined, synthesis now 50,902 logic cells), so the flow started from synthesis::

    PASS utilization  52.9% of the core less the keep-out (target 53% within a point), 52.2% of the whole core as sign-off counts; cells 1088820 um2, macros 2034394 um2
    FAIL spare_share  1370 spare cells in 135 groups, 1.93% of 70864 instances (2 to 3%), and 545 ties for their inputs

The groups did not grow with the core as expected, because a grid square gets a group only when it holds 20
logic cells, and large parts of the core hold none. Run 005 takes the pitch down to 160 um.

+-------------------------------+--------------------+--------------------+
| Figure                        | Run 003            | Run 004            |
+===============================+====================+====================+
| Core                          | 2,640 x 1,890 um   | 2,894.4 x 2,067.7  |
+-------------------------------+--------------------+--------------------+
| Utilization, core less        | 63.5%              | 52.9%              |
| keep-out                      |                    |                    |
+-------------------------------+--------------------+--------------------+
| Utilization, whole core       | 62.4%              | 52.2%              |
+-------------------------------+--------------------+--------------------+
| Spare share                   | 1.82%              | 1.93%              |
+-------------------------------+--------------------+--------------------+
| Setup WNS, slow corner        | +0.179 ns          | +0.205 ns          |
+-------------------------------+--------------------+--------------------+
| Vector stage slack            | +5.20 ns           | +2.895 ns          |
+-------------------------------+--------------------+--------------------+

The vector stage fell below its 3 ns reserve in run 004. Its path ran from u_predictor.center_x[0] through an
sg13g2_inv_1 with seven loads (1.255 ns) and a tree of seven buffers, and repair left it alone because its slack
was positive. Run 005 adds a reserve to the repair.

The outline will be derived again at RTL freeze from the same formula, since the RTL is still changing.
