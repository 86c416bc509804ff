Keep-out and power grid
=======================

The fuse-bank keep-out must be free of cells, routing, grid and fill. In the first floorplan pdngen ran its
TopMetal1 straps through the keep-out, because the blockages there were marked as fill obstructions, and a fill
obstruction bars only fill.

Plain routing obstructions on every routing layer, with separate fill obstructions beside them, keep the grid
out. cut_rows does not cut rows at a placement blockage, so the tapcell step cuts the rows at the keep-out
itself.

Core Metal5 stripes broke pdngen's channel repair between the macros::

    [ERROR PDN-0179]

The Metal5 stripes are therefore only in the memory grid, and the Metal1 rails go straight to TopMetal1.

Buffers that placement repair added had no supply connection until a global_connect ran before detailed
placement::

    FAIL supply_connections  554 supply pins unconnected wire6637/VDD wire6637/VSS wire6638/VDD

+----------------------------------+----------+----------+
| Floorplan check item             | Before   | After    |
+==================================+==========+==========+
| keepout_grid (supply shapes)     | FAIL     | PASS, 0  |
+----------------------------------+----------+----------+
| supply_connections               | 554 open | PASS, 0  |
+----------------------------------+----------+----------+

The grid's IR drop has not been analysed yet. It needs the routed design.
