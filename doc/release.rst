Motueka-TSD release 1.1
=======================

Release 1.1 is the trellis shaping decoder as a hard macro on ASAP7: the top
level ``motueka_tsd`` with 16 copies of the hardened ACS tile and 18 SRAMs.
It is built from commit 441ba2d, and both levels are signed off. ``make
signoff`` from a clean checkout (run 14, commit f519c5c, whose layout
commit 441ba2d rebuilds byte for byte) gave SIGNOFF PASS for the tile and
the top, and every check of the project's own passed. On the build of commit
441ba2d, ``make signoff SIGNOFF_FLAGS=--release`` gave SIGNOFF PASS at both
levels under the release bars (``runs/excerpts/14_release.txt``, run
record 14).

Changes from release 1.0
------------------------

In the layout, only the top's tap master changed. The top now places the
tile's ``TAPCELL_ASAP7_75t_L`` in place of ``TAPCELL_ASAP7_75t_R``, at the
same places. The n-well check knows a tap by its master, so with two masters
it had seen none of the tiles' taps and reported their 2,480 n-wells, which
release 1.0 listed as a fault of the sign-off command. That was wrong, and
the check now passes. Fill cells follow their neighbours' threshold voltage,
so much of the top's fill is now LVT. Fill has no timing or power view, and
every timing, power and IR drop figure is that of release 1.0. The tile is
the tile of release 1.0, byte for byte.

Besides the layout, the testbench's decision memory model now checks when a
bank is read, as the interface states it (*Motueka-TSD interface*, section
Decision memories), which catches the last surviving mutant. The floorplan
check fails when the two levels' tap masters differ. The tile model
comparison now asks for 4 ps of hold margin, up from 3 ps, because run 14
read 3.08 ps at one pin. The review table, the integration notes and the run
records give the figures of run 14. ``make handoff`` on the release build,
at commit b25630b, gathered all 18 views.

Hand-off views
--------------

``make handoff`` gathers these views under ``build/handoff`` with a manifest
of sizes, SHA-256 sums and the commit. *Motueka-TSD integration notes* tell
how to place, power, clock, time and test the block with them.

.. list-table::
   :header-rows: 1

   * - Level
     - Views
   * - ``acs_tile``
     - GDS, LEF abstract, Liberty at SS, TT and FF (each written in a session
       of its own, from constraints without driving cells), netlist, SPEF at
       each corner, pin order
   * - ``motueka_tsd``
     - GDS (the tiles' own GDS in every copy, the SRAMs as empty cells),
       netlist, SPEF at each corner, SDC for the ``func`` and ``shift`` modes,
       pin order

Known limits
------------

* The SRAMs are the kit's abstracts, with no layout and a typical-only timing
  view. Every figure that rests on them (SRAM paths, power, IR drop) is an
  estimate. The integrator merges the memories' own layouts into the empty
  cells of the GDS and must time and power the block again with their views.
* The global router ends with a few gcell edges over the capacity that the
  layer adjustments leave, each by one track and none over the physical
  capacity. The detailed router finishes with no violation.
* The top has no abstract or timing model of its own. The routed DEF and the
  pin order stand in for the abstract.
* The IR drop figures assume a bump array of 50 um pitch with 16 um pads
  over the die, which chip integration must confirm.
* A tile's timing model is up to 17.9 ps optimistic in setup and 3.08 ps in
  hold at a single pin, against flat timing (run 14). An integrator timing
  on the models alone keeps 20 ps of setup and 4 ps of hold. The top's own
  sign-off, on the models, reads +17.2 ps of setup on the loop, where flat
  timing reads +23.1 ps.
* The top's DRC deck samples 250 of its 1,248 windows a run. The release
  run and two further draws found no error, in at most 750 windows.

Release 1.0
-----------

Release 1.0 was built from commit 93f967c (run 13b). Its tile was signed
off. Its top passed every check but the n-well check, so ``make signoff``
gave SIGNOFF OPEN and ``signoff run --release`` gave SIGNOFF FAIL on that
item alone (``runs/excerpts/13b_release.txt``). Release 1.1 mends that item.
