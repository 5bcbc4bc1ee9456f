Power recovery of grade 1g16
============================

A 130 GBd chip takes eight copies of grade 1g05 or seven of grade 1g16. In
run 16, seven copies of grade 1g16 drew 7 x 445.32 = 3,117 mW at TT on the
workload, against 8 x 380.64 = 3,045 mW for eight of grade 1g05. The locked
limits of grade 1g16's top now hold ``power_mw_seven_copies = power_mw *
7.0`` to at most 3,045 mW, 435.0 mW a copy. This run found where grade
1g16's power goes, added a power recovery stage on the routed database of
each level of that grade, and signed both grades off again. Grade 1g05 is
release 1.1's layout byte for byte. Every build ran with ``THREADS=8``
unless a row says otherwise.

The limits
----------

``signoff/motueka_tsd_1g16.limits.toml`` is the locked file, copied
unchanged; ``signoff/acs_tile_1g16.limits.toml`` was already the locked one.
``make check-grade-limits`` admits the appended goal only with its exact
figure, value and bound, and the throughput goal's comment, and fails on
six edited copies (``excerpts/17_grade_limits.txt``): a bound of 3,100, a
factor of 6, another figure name, an extra key, an added limit after the
goal, and an edited comment elsewhere. The check does not hold the text of
the comment directly above the throughput goal, which it lets differ.

Where the power goes
--------------------

``scripts/power_breakdown.py`` tabulates a sign-off run's power report
(``report.json`` and ``power/instances.tsv``) by part, cell class and
threshold voltage. ``excerpts/17_power_breakdown_run16.txt`` holds its
tables for run 16, with grade 1g05's figures also scaled by the frequency
ratio 0.952 / 0.860 = 1.107 (the SRAMs' set estimates not scaled). At that
ratio grade 1g05 would draw 418.7 mW; grade 1g16 drew 445.3, so 26.6 mW come
from beyond frequency:

.. list-table::
   :header-rows: 1

   * - Part (run 16)
     - 1g05 x 1.107 (mW)
     - 1g16 (mW)
     - Beyond frequency (mW)
   * - 16 tiles
     - 311.0 (19.44 a tile)
     - 331.8 (20.74 a tile)
     - +20.8
   * - SRAMs, Liberty and estimates
     - 83.9
     - 84.1
     - +0.2
   * - The top's own cells
     - 23.8
     - 29.4
     - +5.6

In the tile (cells / mW, run 16; 1g05 scaled): the repair at 860 ps added
setup rebuffers (877 / 0.58 against 2,034 / 1.44) and rebuilt logic (662 /
0.30 against 3,097 / 1.45, replacing 700 synthesized gates), and took 3,053
cells (15.6%) to SLVT, whose internal power per switch is 30 to 40% above
LVT's in the kit's tables (INVx2: 0.299 against 0.213 at the table's
middle); port buffers (+0.22), hold buffers (+0.13) and slew repair (+0.12)
add a little, while the registers drew 0.67 mW less than scaled. By
threshold voltage the tile's SLVT cells drew 3.44 mW in grade 1g16 against
0.19 scaled.

In the top: the setup rebuffers of the loop's hops (3,872 / 6.70), the
planned shuffle repeaters (2,345 / 2.85) and slew repair (792 / 1.58) stand
where grade 1g05 had slew repair alone (3,826 / 7.53 scaled): +3.6 mW. The
grade's repair keeps buffers and inverters under x4 out, so 2,209
synthesized INVx1 that drive the SRAMs' write data and the tiles' branch
metrics became INVx4 (5.06 mW for the synthesized inverters against 3.88
scaled), and the hold buffers became BUFx4 (1.13 against 0.67). Most of an
inverter's power there is its wire's switching, so smaller drives win less
than their input capacitance suggests (below).

The edges at the tiles' path metric inputs over all 9,216 driven hops
(``make hop-slew GRADE=1g16``, on run 16's layout): at TT 57.3 ps at the
median, 98.0 at the 90th percentile, 157.6 at the 99th and 239.7 at most;
at SS 71.0, 119.4, 170.5 and 284.0, with 279 pins over 144 ps. Slow edges
cost short-circuit power in each tile's input buffers, which the tile's own
figure, driven by a BUFx2 at every port, does not hold; the judged figure
does not see them.

Attempts
--------

Each attempt was judged on the routed layout with the flow's own
extraction, timing at SS and FF beside the power at TT. Power was estimated
with run 16's (later run 17's) sign-off activity on the attempt's netlist
and parasitics (OpenSTA ``report_power``, outputs annotated, the rest
propagated); the estimate read run 16's tile at 20.96 mW against sign-off's
20.735, and the changes in power carried over to sign-off within 0.1 mW a
tile and 1 mW a top.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - 0
     - The router's own power recovery, ``repair_timing -recover_power
       100``, on the tile at global route and on the routed tile
     - No cell changed
   * - 1
     - Own recovery stage on the routed tile: cells with slack take a
       smaller drive, then SLVT to LVT to RVT, each change kept only where
       the paths through the cell keep 3 ps and the worst setup and hold
       slack stay; then legalize and route again
     - Tile 19.95 mW at sign-off (-0.78), but the top's loop fell to 13.8
       ps in the flow's timing (about -8 ps at sign-off): the tile's port
       paths gave all their slack. Tile sign-off failed on 940 scan enable
       pins over the slew limit (its tree, constant under case analysis,
       had been downsized) and on shift hold (-1.0 ps)
   * - 2
     - Cells that no timed path reaches keep their cells; hold judged in
       both modes; every port's worst path held at its slack
     - Tile -0.27 mW a tile; about 441 mW a copy
   * - 3
     - Path metric ports may give 8 ps of their worst path's slack (the
       loop crosses two); other ports free; top recovery with 30 ps of
       setup margin, edges capped at 60 ps
     - Tile -0.61; top loop 7.9 ps in the flow after its repair stage added
       a BUFx4 (RVT) on a hop; about 437 mW
   * - 4
     - Top edge cap 150 ps (the synthesized INVx4 above had 80 to 220 ps
       edges at 60), margin 40 ps; hop repeaters keep their size
     - Top's own cells -1.7 mW; downsized hops had lost 10 to 20 ps once
       routed again, and now kept it. Tile ports held with 0, 4 and 8 ps:
       437.5, 435.8 and 433.9 mW estimated
   * - 5
     - Attempt 4 with 8 ps: whole sign-off (trial ``x3``)
     - Tile SIGNOFF PASS, 20.126 mW; top 433.05 mW, 3,031 mW for seven
       copies, but setup +1.1 ps on a hop whose repeaters had gone from
       SLVT to RVT (33 ps in the flow's timing), and 16 scan enable pins
       over the slew limit at the top
   * - 6
     - Hop repeaters keep their threshold voltage too; the top's recovery
       repairs slew and load with the scan enable free (clean checkout of
       1417991)
     - Tile PASS, top 433.61 mW and setup +31.3 ps, but static drop 2.5003%
       against 2.5% at a stretch of channel rows
   * - 7
     - The recovery keeps the far part of a channel row free while it
       legalizes, where clock buffers far from the row's VDD strap add up to
       a drive of 16 (clean checkout of 6e932d6)
     - Tile PASS; top 433.61 mW and setup +31.0 ps, VDD drop 2.09% (at the
       tiles), but VSS 2.5423% against 2.5% one rail lower in the same
       stretch
   * - 8
     - Each rail is judged with both rows that it feeds, VDD and VSS; the
       far clock buffers of a rail over the drive move to within 1.35 um of
       its strap on their own rows, both rows' far part is kept free, and the
       rails are judged again after each legalization (release commit
       a42a79a)
     - SIGNOFF PASS at both levels of both grades: 433.62 mW a copy, 3,035.3
       mW for seven copies; drop 2.09% on VDD and 2.05% on VSS, both at the
       tiles (results below)

The stretch of attempt 6 lies at the top end of the channel between tile
columns 1 and 2, below the fenced BMU band: rows from x = 59.3 to 65.1 um that
the top feeds from one VDD strap at x = 60.24 um over 18 nm rails. CTS stood
15 buffers of the register tree there. The rail at y = 281.61 um read 1.24%
at the strap and 2.50% at its east end, 3 to 5 um away; one row up, 0.57%.
Moving those buffers to the band was refused by the fence, Vt swaps of the
clock buffers cut little of their current (their nets' switching dominates),
and padding all clock buffers by four sites moved 34 cells up to 49 um and
lost 15 ps of hold. Keeping the far part of the rows free moved 11 rows'
far cells to rows beside them. A static drop analysis with run 17's power
(the sign-off script's method, on the flow's parasitics; it read attempt
6's spot at 2.577%, 0.077 above sign-off) then put the worst drop at the
tiles, 2.09%; that analysis looked at VDD only.

Attempt 7's sign-off found the VSS rail at y = 280.80 um at 2.5423% at its
east end (x = 64.96 um). The rows kept free had sent their buffers one row
down: a BUFx16f of the register tree's fifth level in the row below that
rail and a BUFx8 and a BUFx4 in the row above it, 3 to 4 um east of the
strap, so that one VSS rail fed a drive of 28. Along that channel the drop
at the strap itself rises from 0.13% at y = 251 um to 1.01% at y = 280 um,
so the stretch's rails start high and a few milliwatts at their far end
take them over. A rail feeds the two rows beside it, so attempt 8 judges
rails, not rows, on both nets. Keeping both rows of each such rail free
moved the buffers one row a round (a trial: four rounds, 166 row parts kept free, 30 still over), so
the buffers are now moved towards the strap, and the far part is kept free
behind them. After one round of 25 rails none was left. Run with attempt
7's sign-off instance power on the candidate layout, the sign-off script's
method gave 2.09% on VDD and 2.05% on VSS, both at the tiles; on attempt 7's
own layout it gave 2.5423%, sign-off's figure to the digit.

What the stage does
-------------------

``flow/power_recovery.tcl`` holds the passes, which both levels' stage
``6_recover.tcl`` run on the routed database with both corners loaded and
the flow's extraction. Grade 1g16's final stages read ``6_recover``
(``TILE_ROUTED``, ``TOP_ROUTED`` in ``flow/*/grade_1g16.mk``); grade 1g05's
read ``6_route`` and ``6_eco`` as before.

* Cells are taken from the most slack down. A change stays where every path
  through the cell keeps the setup margin, its output edge stays within the
  cap at SS, and the design's worst setup and hold slack stay at their
  floors (the margin or the slack that the design had, whichever is less).
* The tile: margin 3 ps; path metric ports give at most 8 ps of their worst
  path (their external delays are raised by the rest of their slack for the
  stage); hold is held in both modes, the inputs' hold delay set so that
  scan shift's worst input path reads as functional mode's worst path;
  registers and clock gates keep their cells; edge cap 60 ps.
* The top: margin 40 ps; the shuffle's 4,660 hop repeaters keep their
  cells; the weak buffers and inverters are free elsewhere; edge cap 150
  ps; then slew and load repair with the scan enable free, legalization,
  the rail rule above (reach 2.7 um, drive 16, at most four rounds, each
  followed by legalization) and an incremental route.

Results
-------

Release commit a42a79a. On clean checkouts of it, ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` and ``make signoff GRADE=1g16 THREADS=8
SIGNOFF_FLAGS=--record`` ran side by side: SIGNOFF PASS for ``acs_tile``,
``motueka_tsd``, ``acs_tile_1g16`` and ``motueka_tsd_1g16``
(``excerpts/17_*_signoff.txt``), every goal passing, among them
``power_mw_seven_copies`` at 3,035.3 against at most 3,045.0. Every check
of the project's own passed in both grades (``excerpts/17_own_checks.txt``):
the floorplan check, scan shift through the routed tile's 4 chains and the
top's 17 chains, the four-state reset run, flat timing, the clock report,
the tile model comparison, the grade limits check, and the flow gate (19
passed and 3 pending in grade 1g05, 21 passed and 4 pending in grade 1g16,
the pending items being the global-route overflow rows of
``signoff/pending``); equivalence of both levels' last netlists with the
RTL gave EQUIVALENT in both grades. ``runs/signoff.csv`` holds the figures
that the grade 1g16 run recorded; grade 1g05's rows did not change.

Grade 1g05 is release 1.1's layout: GDS SHA-256 0752cf9e... (tile) and
dc7f8686... (top), DEFs f3880442... and 9cff3ada..., all unchanged, and its
sign-off figures are those of run 16. Grade 1g16's tile GDS is fa3edf3b...
and its top's e6a8999b....

``signoff run --release`` on ``acs_tile_1g16`` and on ``motueka_tsd_1g16``,
each in its own ``--out`` on the grade 1g16 build: SIGNOFF PASS for both,
28 and 30 checks passed (``excerpts/17_release.txt``). Grade 1g05's release
runs (runs 14 and 16) stand, since its layout and benches did not change. ``make handoff GRADE=1g16`` gathered all 18
views. ``make model-timing GRADE=1g16`` passed within make signoff.

Before and after, grade 1g16 (run 16 on commit 1285d6a; run 17 on a42a79a;
sign-off figures unless the row names a check of the project's own):

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Run 16
     - Run 17
   * - ``core_clk`` period, uncertainty, derates
     - 860 ps, 3% and 8 ps, 5%
     - the same
     - the same
   * - Tile setup (SS)
     - 0
     - +4.7 ps
     - +2.4 ps
   * - Tile hold (FF, worst of both modes)
     - 0
     - +4.9 ps
     - +4.7 ps (shift; func +9.5 ps)
   * - Top setup and hold, tiles on their models
     - 0
     - +27.2 ps, +1.2 ps
     - +34.3 ps, +8.1 ps
   * - Flat loop: setup (SS), hold (FF)
     - 0
     - +48.5 ps, +42.2 ps
     - +39.1 ps, +42.4 ps
   * - Flat, every path: setup (SS), hold (FF)
     - 0
     - +48.5 ps, +9.6 ps
     - +28.8 ps, +9.6 ps
   * - Tile model against flat, most optimistic pin
     - 20 ps setup, 7 ps hold
     - 16.0 ps, 6.07 ps
     - 16.9 ps, 7.00 ps
   * - Port registers from their mean
     - 43 ps
     - 13.3 ps
     - 18.9 ps
   * - Static IR drop, top and tile
     - 2.5%, 0.5%
     - 2.16%, 0.30%
     - 2.09% (VDD; VSS 2.05%), 0.29%
   * - DRC and LVS
     - clean
     - clean
     - clean at both levels
   * - Scan shift on the routed netlists
     - every chain
     - passed
     - passed
   * - SLVT, routed, tile and top
     - 25%
     - 15.6%, 10.6%
     - 10.3%, 10.0%
   * - Placed cells, tile and top's own
     -
     - 19,526, 22,392
     - 19,526, 21,761
   * - Tile routed utilization (flow's count)
     -
     - 82.0%
     - 80.4%
   * - Tile leakage at SS (``make tile-leakage``)
     -
     - 0.349 mW
     - 0.294 mW
   * - Power of a tile, TT
     -
     - 20.735 mW
     - 20.126 mW
   * - Power of a copy, TT
     -
     - 445.32 mW
     - 433.62 mW
   * - Seven copies
     - 3,045 mW
     - 3,117.3 mW
     - 3,035.3 mW

Every limit holds; the margins that shrank are the tile's setup (2.3 ps),
the flat paths' setup (19.7 ps on every path, 9.4 on the loop) and the
model's hold optimism, now at the 7 ps margin exactly. That pin,
``u_tile_1/pm_even_in[85]`` at FF, has 157 ps of hold slack flat; the pins
with the least hold agree within 0.2 ps.

``excerpts/17_power_breakdown_run17.txt`` gives the tables for run 17. At
the frequency ratio grade 1g05 would draw 418.7 mW, so 14.9 mW now come
from beyond frequency, against 26.6 in run 16:

.. list-table::
   :header-rows: 1

   * - Part
     - 1g05 x 1.107 (mW)
     - 1g16, run 16 (mW)
     - 1g16, run 17 (mW)
   * - 16 tiles
     - 311.0
     - 331.8
     - 322.0 (20.13 a tile)
   * - SRAMs, Liberty and estimates
     - 83.9
     - 84.1
     - 83.9
   * - The top's own cells
     - 23.8
     - 29.4
     - 27.7

The tile gave 0.61 mW, nearly all combinational: 1,039 cells left SLVT,
LVT fell by 2,654 cells and RVT rose by 3,693 (SLVT 3.44 to 3.05 mW, LVT
12.37 to 10.68), and every repair class drew less (rebuilt logic -0.09,
setup rebuffers -0.12, hold buffers -0.06, slew repair -0.05 mW). The top's
own cells gave 1.78 mW: setup rebuffers -0.72, hold buffers -0.72 (1,022
against 1,674, in a layout that is built again from synthesis on the
recovered tile's views), slew repair -0.21 and the synthesized inverters
-0.14; its clock tree drew 0.15 mW more, with 317 buffers from CTS where
run 16's class held 218, which this run did not look into.

What is left beyond frequency: in each tile, the logic that repair rebuilt
and its setup rebuffers draw 1.80 mW more than grade 1g05's scaled, the
registers and synthesized logic 1.22 mW less, and the port buffers 0.16
more (+0.69 mW a tile, +11.0 for 16). At the top, the hop repeaters, setup
rebuffers and slew repair draw 10.29 mW against grade 1g05's 7.53 of slew
repair alone, the synthesized inverters 1.03 more and the clock tree 0.36
more (+3.8 mW).

The edges at the tiles' path metric inputs (``make hop-slew GRADE=1g16``, run
17): TT 56.5 ps at the median, 96.1 at the 90th percentile, 162.4 at the
99th and 223.4 at most; SS 70.0, 117.7, 175.4 and 236.4, with 292 pins over
144 ps (279 in run 16). The hop repeaters keep their cells, so these moved
only with the routing.

Measures that would help grade 1g05 too, for a later job; none is applied
to it:

* The recovery stage on the tile: grade 1g05's tile has 13.2 ps of setup at
  sign-off and 70% of its cells in LVT, so smaller drives and RVT would
  recover power as they did here (0.61 mW a tile at 2.4 ps left, about 10
  mW a copy).
* The recovery stage on the top: the top's own cells in grade 1g05 include
  3,826 slew and length repair buffers (6.8 mW) that the passes could
  downsize where slack allows.
* Slow edges at the tiles' path metric inputs, which the tile's own power
  figure does not see.

A clean-clone run of ``.ci/run`` with an empty ``HOME`` (``env -i``) passed
every step in 13 min 54 s at commit 99eb0a8 (the release commit with this
record and the documents), building and checking both grades; its builds
gave the same GDS SHA-256 sums as run 17 at both levels of grade 1g16 and at
grade 1g05's top.

Not run: the top's DRC deck in the other windows of grade 1g16's new
layout. It samples 250 of 1,248 windows a run, and the sign-off and release
runs used the default draw, so they may have read the same 250; no further
draw (``--seed``) was run on this layout.
