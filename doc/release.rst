Motueka-TSD release 1.3
=======================

Release 1.3 recovers the power of speed grade 1g16. A 130 GBd chip takes
eight copies of grade 1g05 or seven of grade 1g16; in release 1.2 the seven
drew 3,117 mW against the eight's 3,045 mW. A power recovery stage on both
levels' routed databases now gives cells with slack a smaller drive or a
higher threshold voltage, so that a copy of grade 1g16 draws 433.6 mW at TT
on the workload (445.3 mW in release 1.2) and seven copies 3,035 mW, within
the 3,045 mW of eight copies of grade 1g05. Release 1.3 is built from commit
a42a79a.

Both grades are signed off at both levels (run 17). ``make signoff`` and
``make signoff GRADE=1g16`` from clean checkouts of the release commit gave
SIGNOFF PASS for the tile and the top of each grade, with every goal met,
among them grade 1g16's ``power_mw_seven_copies``, and every check of the
project's own passed. Grade 1g05 is release 1.1's layout: both levels' GDS
(SHA-256 0752cf9e... and dc7f8686...), DEF and netlists are those of release
1.1 byte for byte, with release 1.1's figures. Under the release bars
(``--release``) grade 1g16's tile and top pass
(``runs/excerpts/17_release.txt``); grade 1g05's release runs of runs 14 and
16 stand, since nothing of it changed.

What is new
-----------

* Grade 1g16's layout runs a power recovery stage after the last repair at
  each level (``6_recover``). The tile gave 0.61 mW (20.74 to 20.13 mW a
  tile, SLVT 15.6% to 10.3% of its cells) and the top's own cells 1.78 mW
  (29.4 to 27.7 mW). The tile keeps its outline, pins and 64% floorplan
  utilization; function, scan, the power grid and the floorplan are those of
  release 1.2. *Motueka-TSD plan*, section Speed grade 0.860 ns, gives the
  stage's rules, and run record 17 the breakdown, each attempt and the
  figures before and after.
* Where the register tree's buffers gather far from a channel rail's strap,
  the recovery moves them towards it, which keeps the top's static drop at
  2.09% against 2.5% (VSS 2.05%).
* Grade 1g16's top limits take the power goal, seven copies at most 3,045
  mW, which ``make check-grade-limits`` admits as one of the grade's lines.
* ``make hop-slew`` reports the edges at the tiles' path metric inputs, and
  ``scripts/power_breakdown.py`` tables a sign-off power report by part,
  cell class and threshold voltage.

Grade 1g16's figures, run 17, against release 1.2 (run 16):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Power of a copy, TT, workload
     - 445.3 mW
     - 433.6 mW
   * - Seven copies
     - 3,117 mW
     - 3,035 mW
   * - Tile setup, hold (FF), sign-off
     - +4.7 ps, +4.9 ps
     - +2.4 ps, +4.7 ps
   * - Top setup, hold (FF), sign-off
     - +27.2 ps, +1.2 ps
     - +34.3 ps, +8.1 ps
   * - Flat loop setup (SS), hold (FF)
     - +48.5 ps, +42.2 ps
     - +39.1 ps, +42.4 ps
   * - Static IR drop, top and tile
     - 2.16%, 0.30%
     - 2.09%, 0.29%
   * - Tile leakage at SS
     - 0.349 mW
     - 0.294 mW

Hand-off views
--------------

``make handoff`` and ``make handoff GRADE=1g16`` gather the same 18 views as
release 1.1 (below) under ``build/handoff`` and ``build/1g16/handoff``, each
with its manifest; run 17 gathered all 18 of grade 1g16. Grade 1g16's views
are new, its tile's pins and outline unchanged; grade 1g05's views are
release 1.1's.

Known limits
------------

* Grade 1g16's margins are thinner after recovery: its tile has +2.4 ps of
  setup in sign-off, and its tile model reads up to 16.9 ps optimistic in
  setup and 7.00 ps in hold at one pin against flat timing, the hold figure
  at the grade's margin. An integrator timing on the models alone keeps
  20 ps of setup and 7 ps of hold for this grade.
* Grade 1g16's global route ends with 83, 70, 70 and 72 gcell edges over the
  adjusted capacity (the last after the recovery stage), each by one track,
  and the detailed router finishes with no violation.
* The power figures include the SRAMs' estimated power, 24.8 mW a copy,
  and the SRAMs' typical-only views.
* The limits of release 1.1 below hold for both grades.

Release 1.2
-----------

Release 1.2 adds a speed grade to the trellis shaping decoder. Grade 1g16
runs ``core_clk`` at 860 ps (1.163 GHz), so seven copies serve 130.2 GBd
where eight copies of grade 1g05, at 952 ps, serve 134.4 GBd. Both grades
come from one RTL, one tile netlist and one floorplan, with the same outlines,
pins, power grid and bump plan, and are built from commit 1285d6a.
``make`` builds grade 1g05 and ``make GRADE=1g16`` grade 1g16, each in a
folder of its own.

Both grades are signed off at both levels (run 16). ``make signoff`` and
``make signoff GRADE=1g16`` from clean checkouts of the release commit gave
SIGNOFF PASS for the tile and the top of each grade, and every check of the
project's own passed. Grade 1g05 is release 1.1's layout: both levels' GDS,
DEF and netlists are those of release 1.1 byte for byte, with release 1.1's
figures. Grade 1g16's layout is that of run 15, byte for byte. Under the
release bars (``--release``) both tops pass
(``runs/excerpts/16_release.txt``). The tiles' benches did not change, so
their release runs stand: grade 1g05's tile in release 1.1 (run 14) and grade
1g16's tile in run 15.

Release 1.2 also fixes the top testbench. Its ``resets`` run held the last
step of a fork's frames on ``sym_valid`` until the join, which at core
periods under about 0.93 ns counted as more orphan steps than the run's fixed
count of 9, and so failed grade 1g16's top in run 15 (*Motueka-TSD design
review*, row D12). Every fork branch that drives the symbol port now ends
with the input idle, a check at each join holds it so, and every run of the
top bench passes at 0.800, 0.860, 0.952 and 1.100 ns (run record 16).

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

* The period and the loop's shares of each grade are set once in
  ``constraints/grade_*.sdc``, and each level's grade settings sit beside its
  stage scripts (``flow/*/grade_*``).
* Grade 1g16 plans the shuffle's repeaters by hop length, routes the clock
  trunks on M6 and M7, feeds the 18 SRAM clock buffers through a trunk buffer
  of their own, and closes the tile at 860 ps with SLVT on its late paths
  (15.6% of its cells). Flat timing of the loop has +48.5 ps of setup at SS
  and +42.2 ps of hold at FF. *Motueka-TSD plan*, section Speed grade
  0.860 ns, gives the loop budget and the measures, and run record 15 the
  runs that chose them.
* Each grade's limits are its level's limits with the clock lines, the
  longest max delay and the throughput goal changed, which ``make
  check-grade-limits`` holds them to.
* ``make tile-leakage`` gives the routed tile's leakage at SS: 0.170 mW in
  grade 1g05 and 0.349 mW in grade 1g16.
* The top testbench: no fork branch holds a step across a join; orphan steps
  inside a fabric reset are a case of their own with an exact count; the
  fabric reset in a counter read's first handshake cycle is repeated across
  the phases of the core clock. ``make test`` runs the top bench at four
  core periods (``make test-periods``).

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` and ``make handoff GRADE=1g16`` gather the same 18 views as
release 1.1 (below) under ``build/handoff`` and ``build/1g16/handoff``, each
with its manifest. The tile's pins and outline are the same in both grades.

Known limits
~~~~~~~~~~~~

* Grade 1g16's top has +1.2 ps of hold at FF in its sign-off, and its tile
  model reads up to 6.07 ps optimistic in hold against flat timing; an
  integrator timing on the models alone keeps 20 ps of setup and 7 ps of
  hold for this grade.
* Grade 1g16's global route ends with 106, 76 and 76 gcell edges over the
  adjusted capacity, each by one track, and the detailed router finishes with
  no violation.
* Grade 1g16 draws 445.3 mW a copy at TT on the workload, 3,117 mW for the
  seven copies of a chip against 3,045 mW for eight copies of grade 1g05.
  These figures include the SRAMs' estimated power.
* The limits of release 1.1 below hold for both grades.

Release 1.1
-----------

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
~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~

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
~~~~~~~~~~~~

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
