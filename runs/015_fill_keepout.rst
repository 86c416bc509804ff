Run 015: metal fill out of the keep-out
=======================================

Run 015 is a copy of run 013's routed database taken again through fill, the final report and the GDS
with flow/fill_keepout.tcl (commit 46011f7). The floorplan check on run 013's final database failed one
item, since density_fill does not read the keep-out's fill blockages::

    FAIL keepout_metal_fill       22735 fill shapes in the keep-out

The hook takes the fill shapes out of the keep-out and writes 6_1_fill.odb again::

    [INFO FLW-0961] 22735 fill shapes taken out of the keep-out.

On run 016, which rebuilds the same database from a clean checkout, the item passes with 0 shapes in the
keep-out (016_check_floorplan.txt).
