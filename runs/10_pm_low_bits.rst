Top global route: path metric bits 3:0 tied at the tiles
==========================================================

Run 07c left 33,225 tracks of global-route overflow, most of it where the
two three-row hops of the east half share M7 over column 3: about 560
shuffle wires cross there against a supply of about 600 tracks after the
power straps. Orders without those hops routed worse (run 09). The figures
below come from ``make top THREADS=8`` at commit 7ad99e7, on the tile views
of run 08.

Cause and fix
-------------

Every branch metric and both start metrics are multiples of 16, so bits 3:0
of every path metric are zero at the top (*Motueka-TSD plan*, section Branch
and path metrics). Synthesis had already found the branch metric bits 3:0
constant and tied them, but it cannot see through the hardened tile, so the
shuffle still carried all 13 bits of every metric. The top now ties bits 3:0
of each tile's path metric inputs low and leaves those outputs unloaded. A
bus shrinks from 416 to 288 wires, and 3,840 of the 12,480 bits between
tiles leave the routes. The two buses over column 3 now need 576 tracks.

The tile is unchanged and still takes any 13-bit metric. The top's bench,
the model and the equivalence check pass as before, and ``shuffle_nets`` now
holds the 9,216 routed tile outputs and stops the flow if a low bit is
wired. The constant inputs share 1,696 ties placed beside the tiles.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - WNS placed (ps)
     - WNS / TNS global route
     - Overflow M2 / M3 / M4 / M5 / M6 / M7 (total)
   * - 07c
     - +72.0
     - -61.8 ps / -0.56 ns
     - 1,902 / 16,888 / 355 / 2,023 / 4,146 / 7,911 (33,225)
   * - 10
     - +75.4
     - -49.2 ps / -0.10 ns
     - 4 / 0 / 1 / 96 / 20 / 3 (124)

Usage of M6 and M7 fell from 96% and 74% to 53% and 44%. The worst path is
still the hop from u_tile_2 to u_tile_1, now through four inverters that
the repair on the global routes only resized.

Open
----

* Of the 124 tracks left, 111 gcell edges have no capacity at all and carry
  one net each: a tile's path metric pin whose gcell lies under an M6 strap
  pair of the top's grid. The rest of each 1.6 um pin is clear of the
  straps, and the flow counts these edges apart (run 11).
* The trial route above had ideal clocks. The clock tree and the detailed
  route follow in run 11.
