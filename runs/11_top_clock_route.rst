Top clock tree and first detailed routes
=========================================

The top had not been through a clock tree or a detailed route before. Each
attempt below ran ``make top THREADS=8`` from the committed state of its
day, on the tile views of run 08 and later the tile of this run; the first
ones stopped at the clock tree stage, whose figures are on placement
parasitics at the slow (setup) and fast (hold) corners.

Clock tree
----------

* SRAMs on the tree. The tree builder puts SRAMs and the tiles on one
  macro tree, so the SRAM clock pins are taken off before the tree is built
  and hung on it afterwards. Hung straight on a leaf net, the pins on the far
  corner of the macros got up to 345 ps of wire, and hold repair stopped at
  its limit of 4,875 buffers with -209.9 ps left. A buffer of each SRAM's
  own beside its pin, fed two levels above the leaf of most of its write
  registers, left 3,226 hold buffers; fed from the nearest leaf's input,
  2,672. The kept version takes the deepest tree net that arrives 60 ps
  ahead of the SRAM's earliest write register, then buffers long clock
  wires: 734 hold buffers, 625 of them on the symbol inputs, which the
  constraints time from the mean clock arrival.
* Tiles on a tree of their own. With the registers, the tiles' clock pins
  lay within 31 ps of each other on placement parasitics but 100 ps apart on
  the global routes (u_tile_2 at 468 ps against u_tile_1 at 369 ps), and the
  three-row hop between them missed by 145 ps. The flat timing stand-in also
  showed about 37 ps of the loop lost to derates on the clock paths that two
  tiles do not share. A buffer at the clock port now feeds only the 16 tile
  clock pins, and the tree builder balances that net apart from the
  registers' net, which has a buffer of its own at the port. A first try
  hung the tiles' buffer on the registers' net, which made it a sink of the
  registers' tree and clocked the tiles 330 ps late. Kept: tile clock pins
  within 7 ps (281 to 288 ps at the slow corner), their registers about
  20 ps from the top's, and 499 hold buffers.
* Clock nets route on M4 to M7, where the tree is estimated.

Routing
-------

* Tile edge pins. With M1 to M4 blocked over the whole tile in its
  abstract, the router found no access point on 7,080 tile pins on M3
  (DRT-0073). M3 now opens a window round each edge pin. The pins still
  lay off the top's M3 tracks, which ASAP7 requires on M3: a tile mirrored
  in x cannot have both its M3 edge pins and its M5 grid pins on the top's
  tracks, since the two layers' track offsets do not mirror alike. Pins
  three tracks wide broke the layer's width table (590 markers in the tile).
  The tile order now keeps every column unmirrored in x
  (``make top-order ORDER_ARGS=--unmirrored``), and each tile moves by less
  than 144 nm until both layers' pins meet the top's tracks. The floorplan
  checks all 36,048 pins.
* Scan ports. With the chains stitched, the worst paths on the global
  routes were the idle scan ports in functional mode (-53.8 ps out, -54.7 ps
  in), each chain starting and ending up to 400 um from its port. Their
  functional budget outside the block is now a tenth of the period.
* The shuffle's layers. Held to M6 and M7 from placement on, the shuffle's
  repeaters of the vertical hops stood in the column channels and the east
  margin, and their wires had only M7 there: the detailed router began with
  917,895 violations and rested at 182,495, nearly all shorts on M7 and M6
  in those channels. The routing stages now give the shuffle back every
  layer: the first detailed pass had 9,531 violations.
* Global-route adjustments on M2 and M4 fell from 0.5 and 0.15 to 0.35 and
  0.1; the overfull edges left were horizontal ones in the middle channel
  beside the spine, where the tiles of rows 1 and 2 send their decisions.
  About 100 gcell edges with no capacity at all carry one net to a tile path
  metric pin under an M6 strap pair and are counted apart.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Hold buffers (clock tree)
     - WNS global route (ps)
     - Router violations
   * - a
     - one tree, SRAMs on leaves
     - 4,875 (limit), -209.9 ps left
     - 
     - 
   * - b
     - SRAM taps by arrival, separate tile tree
     - 499
     - -107.0 (before repair)
     - stopped at pin access (DRT-0073)
   * - c
     - scan stitched, M3 windows, unmirrored tiles
     - 880
     - -54.7
     - 182,495 (rested)
   * - d
     - shuffle free of M6 and M7 in routing, scan budgets
     - see run 12
     - -18.3
     - see run 12
