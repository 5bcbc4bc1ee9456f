Motueka-TSD design review
=========================

The plan was reviewed before design work by reviewers who had no part in it
and had only the requirements and the plan. They worked concrete cases
through it step by step, recomputed its budgets, and reported only faults
they could show with a failing case (R1 to R8). A second review of the
corrected plan found three more cases (C1 to C3). Every fix below is in
*Motueka-TSD plan* and *Motueka-TSD interface*. The last column names the
test or run that covers each case and what it showed. Run records are in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The SRAMs block M1 to M4 and M5 and M7 run north to south, so only M6
       crossed the spine east to west. About 4,100 bits met some 5,390 M6
       tracks (76%, and 102% after the default global-route layer adjustment of 0.25). The
       first tile order put four crossing buses in one row band (1,664 bits
       on 1,375 tracks).
     - High
     - Gaps of 10 to 12 um between SRAM rows, lined up with the array's
       channels, let M2 and M4 cross. The tile order search allows at most
       two crossing buses per row band.
     - Per-band load in the tile order report, spine overflow at the top's
       global routes (runs 02 to 04). Two buses cross each spine row; the
       spine cut still reads 105.7% of its supply in the search (open)
   * - R2
     - A BMU (642 scan flops and about 2,400 gates, some 650 um2) does not
       fit a 10 x 10 um channel crossing. Sending branch metrics north to
       row 0 would put 1,024 bits on M7 over row-1 tiles that already carry
       832 PM bits in about 900 tracks.
     - High
     - Two 12 um logic bands, between rows 0 and 1 and between rows 2 and 3,
       hold the four BMUs. Every tile faces a band with its ``bm_in`` edge.
     - Top placement and global routes (runs 02 to 04). The worst overflow
       sat where the bands cross the column channels, from the constant
       branch metric pins' ties, until runs of four pins shared one tie
       under the band edge (run 04)
   * - R3
     - With port buffers the estimate is 19,000 cells a tile and 33,000 in
       the top (337,000 in all). The LANES rule then picked 14 lanes, which
       give 8 x 14 x 1.05 = 117.6 GBd against 130.
     - High
     - LANES is chosen only among values that keep the throughput target,
       which leaves 16. A count off the estimate corrects the planned size.
     - First synthesis of both levels (runs 01 and 02: 11,824 cells a tile,
       11,484 in the top), 16.0 steps per cycle in the workload run
   * - R4
     - Enable and bypass crossed as one toggle. Writing enable and then
       bypass toggled it back, and a reset of either domain alone left the
       core with values the register no longer held.
     - High
     - Both bits cross as levels through two-flop synchronizers, and the
       core takes a pair only after two steady core cycles.
     - Testbench runs ``control`` (one to four CTRL writes before a frame)
       and ``resets`` (each domain reset alone in mid-traffic), passing
   * - R5
     - With a synchronizer on ``fabric_rst_n``, the slave left reset two
       edges after the bus. A write in the first cycle completed OKAY but was
       lost, and a read returned 0.
     - High
     - ``fabric_rst_n`` is taken as HRESETn, a synchronous input. The
       interface states the first core cycle that takes a symbol after
       ``core_rst_n``.
     - Testbench runs ``resets`` (AHB write and read in the first cycle
       after the fabric reset, fabric reset during a waited counter read)
       and ``ahb``, passing
   * - R6
     - A 416-bit bus needs 40 um of edge and ``bm_in`` fits no short edge.
       Over all assignments and mirrorings only 2 of 16 positions faced all
       four PM buses to their partners, and 24 of 62 bus ends faced away,
       each adding 40 to 80 um.
     - Medium
     - Pins are assigned by slot count, two PM buses on each long edge and
       ``bm_in`` on the band edge. Order, mirroring and pin sides are
       searched together, and ends that still face away add to the cut loads.
       The fallback is an M5 pin grid over the tile.
     - The first top placement showed the edge pins failing (run 02), and
       the path metric pins moved onto the M5 grid (run 03)
   * - R7
     - SDFH clock to QN is 64 to 78 ps in LVT at SS, so the 100 ps launch
       budget could not hold the flop and an output buffer. A 250 um hop is
       only 45 to 60 ps of wire delay, so the wire had too much.
     - Medium
     - The loop budget is 130 ps launch, 200 ps wire, 450 ps ACS, 29 ps
       uncertainty and 143 ps of derates and skew, with the loop in LVT.
     - Tile launch 117 ps of 130 at placement (run 01); loop estimate on the
       top's global routes -40.8 ps (run 04). Flat timing across the
       hierarchy is not run yet
   * - R8
     - With gap-free frames the output reads a reorder bank up to the cycle
       before frame f+2's traceback writes it. An output start one cycle
       later reads and writes address 255 in one cycle.
     - Low
     - The output starts in the cycle after the step-0 write, and the SRAM
       wrapper models assert that no macro is read and written in one cycle.
     - Testbench run ``workload``, gap-free, with the wrapper assertions
       on, passing
   * - C1
     - With the plan's tile order, six of the eight PM buses between tile
       rows 1 and 2 fall in the east half. That is 2,496 wires against about
       2,690 tracks, 93% before power and clocks.
     - High
     - The tile order search scores every row cut in each half and over the
       spine, not only the busiest cut line.
     - Report of ``scripts/tile_order.py`` (runs 02 to 09). With edge pins
       the plan's order gave 106% over the spine and 74% in the east half
       between rows 1 and 2. With the pin grid over the tiles the search
       returns the plan's order with the west half mirrored, and the east
       half still carries most of the global-route overflow (33,225, run
       07c), because two three-row hops share the M7 over the east tiles.
       Orders without them routed worse (run 09). Closed by run 10: the top
       no longer routes path metric bits 3:0, which are always zero there,
       and the overflow fell to 124 tracks. Run 11 then took every column
       unmirrored in x so that the tiles' M3 pins meet the top's tracks, and
       the top routed with no router violation.
   * - C2
     - After a core reset alone, the first frame could start before the core
       had loaded the synchronized pair, and so run with the reset values of
       enable and bypass.
     - Medium
     - Symbols are ignored until the core has loaded the pair. The first
       symbol taken is the one sampled at edge 8 after ``core_rst_n`` rises.
     - Testbench run ``resets``: symbols at edges 1 to 7 ignored, a frame
       at edge 8 taken with the register's enable and bypass, passing
   * - C3
     - The result of a frame that starts with enable low was undefined, and
       the error rules could be read two ways for its steps.
     - Medium
     - Such a frame is a normal 256-step frame that produces no labels. Its
       steps are not orphans, and the short-frame checks still apply.
     - Testbench runs ``control`` and ``framing``, passing

Changes at closure
------------------

The first whole sign-off of the top (run 12b), its flat timing and the
release run of 1.0 (run 13b) found the faults below. Each fix changed the design or how it is checked, and the
last column gives the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Static drop of 6.57% on VDD and 6.09% on VSS against 2.5%. The drop
       check joins each tile's current to its straps at mid-height, and the
       nearest feed, an M6 strap pair every 10.8 um, stood up to 5.4 um away
       on a 0.12 um strap.
     - High
     - A grid derived from a budget (plan, Power): a dense M8 and M9 mesh
       and via stacks from M8 to every M5 strap every 4 um, with no supply
       on M6 or M7. The M8 offset puts each tile's mid-height 1 um from a
       strap of each rail.
     - Run record 13: six grids compared on the routed top, the kept one
       taken through the flow and the top's whole sign-off (run 13b, 1.82%
       on VDD and 1.79% on VSS)
   * - D2
     - A stack onto a 0.12 um tile strap holds one column of cuts (5.6 ohm),
       and the strap itself is 3.9 ohm/um.
     - High
     - Tile M5 straps 0.312 um wide at the same pitch, so each stack holds
       three columns and the strap is 1.5 ohm/um. The tile's pin grid keeps
       its clearance from the wider straps.
     - Tile's whole sign-off (run 13), flat timing of the loop at SS and FF
   * - D3
     - 9,226 of the tiles' 26,624 grid pins lay under the top's M6 or M7
       supply straps, and about 100 global-route edges at those pins had
       no capacity.
     - Medium
     - No supply metal on M6 or M7 over a pin: the stacks' pads stand on
       the tiles' strap corridors. The grid stage stops, and the floorplan
       check fails, on any pin under supply metal from M5 to M7.
     - ``pins_under_supply.rpt`` of run 13b (0 pins), seen to fail on run
       12b's grid (9,226 pins)
   * - D4
     - 608 DRC markers of M4.S.2, each between an SRAM abstract's own pin
       and rail, which the GDS drew as metal.
     - Medium
     - The SRAMs are streamed as empty cells, as the kit's flow streams a
       memory with no layout, and sign-off checks them as black boxes.
     - drc and lvs of run 13b, no DRC error; on run 12b's layout none of the
       304 gaps held the top's wiring
   * - D5
     - Flat timing read -1.1 ps of hold at seven ``lab_data`` outputs,
       because its port budget reference took in the tiles' registers.
     - Low
     - Flat timing takes the reference register that the top alone picks,
       as the top's sign-off does.
     - ``make flat-timing``, run 13b: output hold +64.1 ps at FF
   * - D6
     - A bus master could not set a time-out from "about eight fabric
       cycles" for a counter access.
     - Low
     - The interface bounds a counter read or clear at 12 fabric cycles (13
       ending in ERROR) and gives the bus behaviour while the core is in
       reset.
     - Testbench runs ``ahb`` and ``resets`` assert the bound; mutant 112
       is caught
   * - D7
     - The top's n-well check reported 2,480 n-wells with no tap, 155 in
       each tile copy, although all 773 taps of each copy are in the GDS.
       The check knows a tap by its master, taken from the top's own
       database, and the top placed the RVT tap while the tile places the
       LVT one.
     - High
     - One tap master for the whole block: the top places the tile's
       (``TAPCELL_ASAP7_75t_L``), set once in its floorplan settings. The
       two masters share outline and supply pins, so no tap moved. The
       floorplan check fails when the two levels' tap masters differ.
     - The top's whole sign-off in run 14; the floorplan check, seen to
       fail on the top as run 13b built it
   * - D8
     - Grade 1g16: left to repair, the shuffle's long hops got slew buffers
       (BUFx2 and BUFx4) that drove 25 to 44 fF at 110 to 150 ps slews, and a
       one-row hop took 234 ps of wire and a 92 ps input buffer; the flat
       loop missed 860 ps by 40.7 ps.
     - High
     - Repeaters planned by hop length (one BUFx12f for each 160 um beyond
       the first, in the channels the hop crosses), and repair barred from
       buffers and inverters under x4, which had rebuilt the planned hops
       as chains of INVx1 to INVx3.
     - Run record 15, runs 15a to 15e; flat loop +48.5 ps at SS in run 15
   * - D9
     - Grade 1g16: the tiles' clock branches, balanced to 5 ps by the tree
       builder, came out up to 59 ps apart at the global route, because the
       router mixed M4 with M7, whose resistance differs threefold.
     - Medium
     - The tiles' tree and the registers' tree above its leaves are held to
       M6 and M7 from the clock tree stage on.
     - Run record 15, runs 15d to 15f; tile clock pins within 4 ps in the
       flat clock report
   * - D10
     - Grade 1g16: all 18 SRAM clock buffers hung on the root's net of the
       register tree, whose far SRAM buffers then saw 336 ps of slew against
       320 ps, and the loaded root spread the port registers up to 51 ps from
       their mean against 43 ps (5% of 860 ps).
     - High
     - SRAM clock buffers that share a tap net take it through a trunk buffer
       of their own, beside the tap's driver.
     - Run record 15, runs 15e to 15g; electrical and clocks checks of the
       grade's top sign-off
   * - D11
     - Grade 1g16: the tile's netlist synthesized to 860 ps took 41% of its
       cells to SLVT, or without SLVT 2,320 um2, 72% of the outline that both
       grades share against the specification's 64%.
     - Medium
     - The grade's tile is synthesized as grade 1g05's, to 952 ps, so both
       grades share one netlist at 63.5%, and its layout closes 860 ps by
       sizing and SLVT (15.6% routed).
     - Run record 15, run 15h; the floorplan check of grade 1g16
   * - D12
     - The top testbench's ``resets`` run counted 9 orphan steps, a figure
       that held only for core periods above about 0.93 ns. In its fork
       "fabric reset while a bypassed frame is in flight", the branch of four
       frames ended on a valid step, and nothing lowered ``sym_valid`` until
       the join. At 860 ps the frames end 55 core cycles before the fabric
       sequence beside them, so the held step counted 55 times more (64, as
       the bench's own counter model also said); at 800 ps, 137 more. The
       failing case is the resets run of release 1.1's bench at 860 ps.
     - Medium
     - In the bench, not the design: every fork branch that drives the
       symbol port ends with one idle cycle, and a check after each of the
       nine joins fails a run whose ``sym_valid`` is still high, at any clock
       ratio. The orphan steps that had arrived inside a fabric reset are
       sent on purpose: five, inside a 12-cycle fabric reset, with the
       counters expected at exactly 0 and 14. The fabric reset in a counter
       read's first handshake cycle is repeated across the phases of the
       core clock, which keeps the settle-wait mutant that release 1.1's
       bench caught.
     - Run record 16: every top bench run at 0.800, 0.860, 0.952 and
       1.100 ns (``make test-periods``), both grades' mutant draws and
       coverage, and grade 1g16's top sign-off
   * - D13
     - Grade 1g16: the tile's timing model is up to 6.07 ps optimistic in
       hold at a branch metric input at SS, against the 4 ps margin given for
       grade 1g05.
     - Low
     - The integration notes give 7 ps of hold margin for grade 1g16.
     - ``make model-timing GRADE=1g16`` in run 15

The reviews also worked through the state numbering and code taps, the tie
rule, the bus map, the 13-bit modulo compare, the decision bank schedule, the
frame error handling, the latency and the throughput of eight copies, and
found them sound. They did not check the IR drop magnitude (no bump pitch was
set), the SLVT share, the scan chain lengths or the counter widths. Those are
left to the sign-off runs and the testbench.
