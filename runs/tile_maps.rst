.. ============================================================================
.. tile_maps.rst
.. Density and drop of the tile around the keep-out corner
.. ============================================================================

=================================
Run: tile density and drop maps
=================================

The maps below were made by ``make tile-maps`` (which now writes to the build
unless ``TILE_MAPS_OUT=runs/eq_tile_map`` is given) from the tile's final DEF
and the VDD voltages of the whole sign-off run of the tile (workload activity,
TT). Each square is a 2 x 2 um bin, light for high. The pin edge is at the
bottom, the keep-out at the top right.

.. image:: eq_tile_map_density.png

.. image:: eq_tile_map_drop.png

The output slices above the pin-edge band were given equal free area, so the
slice beside the keep-out is 19.7 um wide against 12.15 um for the others
(``runs/placement.rst``). The cell density of each slice, over the full tile
height, is given in this table.

====== =========== ============== ===========
Slice  x (um)      Cells (um2)    Density
====== =========== ============== ===========
0      1.1-13.2    239.1          0.476
1      13.2-25.4   266.3          0.531
2      25.4-37.5   270.1          0.538
3      37.5-49.7   263.9          0.526
4      49.7-61.8   262.2          0.522
5      61.8-81.5   273.8          0.476
====== =========== ============== ===========

The slice beside the keep-out is no denser than the others. The worst drop of
the tile, 0.365% of the supply, lies in the band along the pin edge, where the
window, tap, delay-line and gradient registers and most hold buffers sit. The
worst drop within 24 um of the keep-out corner is 0.168%. The hot spot that
the plan expected beside the keep-out did not appear, so no strap or via was
added there.
