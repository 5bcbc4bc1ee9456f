Motueka-TSD plan
================

Motueka-TSD is the trellis shaping decoder of a coherent transmitter DSP. For
each of 16 lanes and every 256-step frame, it finds the least-energy codeword
of the 64-state rate-1/2 code (generators 171 and 133 octal) and sends the
codeword labels to the mapper. It is a hard macro on ASAP7 with one datapath
clock, ``core_clk``, at 1.05 GHz (952 ps) at SS, 0.63 V and 100 C, and an
AHB-Lite port on ``fabric_clk`` at 400 MHz. The top level ``motueka_tsd``
contains 16 copies of one hardened partition, ``acs_tile``, and 18 SRAMs, for
about 300,000 placed cells.

This document is the specification with its floorplan and clocking. Port
behaviour, registers, framing and the exact latency are specified in
*Motueka-TSD interface*, and this plan does not repeat them.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - ``core_clk``
     - 952 ps at SS, 0.63 V, 100 C. Setup uncertainty 3% of the period, hold 8 ps
   * - ``fabric_clk``
     - 2.5 ns, asynchronous to ``core_clk``
   * - Scan shift
     - 5 ns on both clocks
   * - Input delay
     - ``sym_*`` 380 ps (the front end abuts), AHB-Lite half the fabric period
   * - Output delay
     - ``lab_*`` 430 ps (the mapper sits across a channel), AHB-Lite half the
       fabric period
   * - Throughput
     - 16 steps a cycle, so eight copies serve at least 130 GBd
   * - Latency
     - First label at most 280 cycles after a frame's last symbol
   * - Tile
     - One macro placed 16 times, mirroring allowed, M1 to M5, 64% utilization
   * - Top
     - M1 to M7 for signals, M8 and M9 for power, aspect within 1.25
   * - Channels
     - Plain channels between tiles at most 10 um
   * - Threshold voltage
     - SLVT at most 25% of cells, LVT unrestricted
   * - Static IR drop
     - 3% per rail, split between the levels

Function
--------

A state is the last six encoder inputs with the newest in the most significant
bit, so state s with input u goes to state (u << 5) | (s >> 1). Butterfly j
(0 to 31) takes predecessors 2j and 2j+1 and produces states j and j+32. The
two branches that leave one predecessor carry complementary labels, so each
add-compare-select (ACS) unit needs the metrics of a label L and of L ^ 3 only.

Tile k holds butterflies k and k+16 for every lane, so its states are k, k+16,
k+32 and k+48. It sends states {k, k+32} to tile k >> 1 and {k+16, k+48} to
tile (k >> 1) + 8, and receives {2k, 2k+32} and {2k+1, 2k+33} from tiles
2k mod 16 and (2k+1) mod 16. For example, tile 5 holds states 5, 21, 37 and 53.
It sends {5, 37} to tile 2 and {21, 53} to tile 10, and receives {10, 42} from
tile 10 and {11, 43} from tile 11. Only tile 0 (states 0 and 32 to itself) and
tile 15 (states 31 and 63 to itself) feed themselves. A bus carries two 13-bit
metrics for 16 lanes (416 bits), and the 32 buses carry 13,312 bits, so
12,480 bits cross between tiles every cycle.

Each tile needs the branch metrics of all four labels. The top wires them to
each tile in a tile-specific slot order, so one tile netlist serves every
position, and a strap (``cfg_origin``) tells tile 0 that it holds state 0.
Every tile sends 4 decision bits a lane (64 bits) to the SRAM spine, so
1,024 decision bits leave the tiles each cycle. A lane pair's 128-bit decision
word gathers 8 bits from each tile.

Branch and path metrics
~~~~~~~~~~~~~~~~~~~~~~~

With the amplitudes 1, 3, 5 and 7, flipping an amplitude-label MSB changes a
squared amplitude by 24 or 40. A branch label flips two of them, so the
energies of the four labels differ by multiples of 16. Every branch metric is
therefore a multiple of 16 from 0 to 160 (two pairs of 40 give 80 + 80), and
the start metrics 0 and 1,536 are multiples of 16 too. At the top level, BM
bits 3:0 and PM bits 3:0 never toggle. The tile is still built for full
8-bit branch metrics and 13-bit path metrics, and is to be verified with
arbitrary ones.

The 13-bit modulo compare is exact while two candidates differ by less than
4,096. A brute-force model of 300 random frames gave a largest candidate
difference of 1,776 with shaped symbols (an estimate from the architecture
work, not a project run). With
any 8-bit branch metrics the worst case is about 3,070 (the start offset of
1,536 plus six steps of 255 before state 0 reaches every state). Both leave at
least 1,000 of margin.

Tile order
~~~~~~~~~~

The ring ordering of butterfly pairs follows Sparsø et al., "A Fully Parallel
VLSI-implementation of the Viterbi Decoding Algorithm" (Proceedings of the
15th European Solid-State Circuits Conference, 1989). They lay the pairs out as
one directed cycle in which one outgoing bus of each pair goes to its
neighbour, so half the buses are neighbour links. Our bus map (k to k >> 1
and k to (k >> 1) + 8) is a shuffle graph of the same kind, so a ring through
all 16 tiles exists. We fold it onto a 4 x 4 array split by the SRAM spine.

The order is found by search (``scripts/tile_order.py``). The search keeps at
most two spine-crossing buses in each row band, scores the load of every row
cut in each half and over the spine, and then minimizes the longest hop. Each
bus end that cannot face its partner after mirroring adds its detour to the
cut loads. The search is run again with the real tile size and pin map, and
its report goes to ``runs/``. The first order, found without the per-half
score, put six of the eight buses between rows 1 and 2 into the east half (see
*Motueka-TSD design review*, case C1).

With the path metric pins on the grid over the tiles, a bus ends over its
tile and the search scores the M6 and M7 over each tile as well. It returned
the plan's order with the west half mirrored in x. The top now ties path
metric bits 3:0 low at every tile input instead of routing them, since every
metric is a multiple of 16, so each bus carries 288 wires (run record 10).
No tile is mirrored in x any more: ASAP7 holds M3 wires to their tracks, and
a tile mirrored in x cannot have both its M3 edge pins and its M5 grid pins
on the top's tracks (run record 11). The order stays, and the rows alternate
R0 and MX so that every tile's branch metric edge faces its band:

=====  =======  =======  =====  =======  =======
Row    Col 0    Col 1    Spine  Col 2    Col 3
=====  =======  =======  =====  =======  =======
0      10       5        SRAM   4        2
1      13 (MX)  11 (MX)  SRAM   6 (MX)   9 (MX)
2      14       7        SRAM   12       3
3      15 (MX)  0 (MX)   SRAM   8 (MX)   1 (MX)
=====  =======  =======  =====  =======  =======

Row 0 is the north row. Two hops (tile 2 to tile 1 and tile 8 to tile 4)
span three rows, and the hop from tile 2 to tile 1 is the top's worst path.

Pipeline and latency
--------------------

E is the edge at which a symbol is sampled into the input registers. W is the
edge at which the decision word of the frame's last step is written.

=======  ===========  =============================================
Edge     Where        Registered
=======  ===========  =============================================
E        West edge    ``sym_*``, step counter and frame checks
E+1      BMU bands    Symbol word and step controls
E+2      BMU bands    Branch metrics
E+3      Tile inputs  Branch metrics and step controls
E+4      Tile         ACS, path metric and decision registers
E+5      Spine        Decisions
E+6 = W  Spine        Decision word written at address = step index
=======  ===========  =============================================

Traceback of a frame reads one word a cycle from W+1 to W+256, addresses 255
down to 0. Each lane's traceback writes its two label bits for step t to the
reorder bank at address t, from W+3 to W+258. The output reads that bank in
forward order from W+259, the cycle after the step-0 write, and drives the
labels from W+260. The mapper samples step 0 at W+261 = E+267, so the latency
is 267 cycles against 280 allowed, a margin of 13 cycles. Input gaps do not
change it, because every stage after the ACS counts from W.

Memories
--------

=========  =====================  =====  ==========  ================
Use        Macro                  Count  Size (um)   Power (estimate)
=========  =====================  =====  ==========  ================
Decisions  ``fakeram_256x128``    16     16.72 x 84  1.5 mW each
Reorder    ``fakeram7_256x32``    2      8.36 x 42   0.4 mW each
=========  =====================  =====  ==========  ================

The SRAMs add about 24.8 mW. Both macros sit behind wrappers with our own
simulation models, because the kit's model ORs writes and its Liberty is a
single typical view. Every SRAM timing and power figure in this document rests
on that view and is an estimate.

Decision banks
~~~~~~~~~~~~~~

Each lane pair has two banks in ping-pong. A bank holds one 128-bit word a
step (2 lanes x 64 states). Banks alternate only on complete frames, so a
dropped frame reuses its bank. With gap-free input, frame f writes steps 0 to
255 from W-255 to W, and frame f+2 writes the same bank from W+257. Traceback
reads address 0 at W+256, one cycle before that, so it must start at W+1.

Reorder banks
~~~~~~~~~~~~~

The two reorder banks also alternate per frame. The output of frame f reads
its bank from W+259 to W+514, and the traceback of frame f+2 writes the same
bank from W+515. There is no spare cycle. An output start one cycle later would
read and write address 255 in one cycle on a single-port macro. The output
therefore starts exactly at W+259, and the wrapper models assert that no macro
is read and written in one cycle.

Clocks, resets and modes
------------------------

==============  ======  =====  ================================
Clock           func    shift  Drives
==============  ======  =====  ================================
``core_clk``    952 ps  5 ns   Datapath, tiles, SRAMs, counters
``fabric_clk``  2.5 ns  5 ns   AHB-Lite slave and ``CTRL``
==============  ======  =====  ================================

The clocks are asynchronous. Enable and bypass cross to the core as levels,
each through a two-flop synchronizer, and the core takes a new pair only after
it has been steady for two core cycles. Counter reads and clears use a
request and acknowledge handshake with a snapshot. The core reads the clear
and select bits with a request and has no flop of its own for them, so the
slave changes them only at the edge that raises the request, and its fabric
reset leaves them alone. A request that a fabric reset abandons can still act,
and the pair then holds until the handshake has settled. Every crossing is
constrained to one core period.

Flops reset synchronously, because ASAP7 has no scan flop with an asynchronous
reset. ``core_rst_n`` passes a reset synchronizer that releases the core at
edge 2 after the port rises. Five more edges let the synchronized enable and
bypass pair settle and load, so the first symbol taken is the one sampled at
edge 8, and the first frame uses the register's values. ``fabric_rst_n`` is
HRESETn, released synchronously to ``fabric_clk``, so the AHB-Lite slave takes
it as an ordinary synchronous input and accepts a transfer in the first cycle
after release. The core never sees ``fabric_rst_n`` and follows ``CTRL``
through the enable and bypass synchronizers.

``core_ready`` is the core reset as the slave sees it. ``core_rst_n`` clears
a hold flop on ``fabric_clk`` at once, and the flop loads 1 again at the first
edge after the release, so even a pulse between two fabric edges is kept.
Both edges of the hold flop then pass a two-flop synchronizer, so
``core_ready`` falls two fabric edges after the reset and rises three after
the release, and the slave, ``STATUS`` and the read data only ever see it
change just after a fabric edge. How a counter access under way when
``core_ready`` falls ends, and why the core takes counter requests only from
edge 19 after the release, is given in *Motueka-TSD interface*, section Core
reset during an access.

A core reset alone loses the frames in flight, clears the counters and holds
the outputs low until a new frame completes, while ``CTRL`` keeps its value.
A fabric reset alone clears ``CTRL`` and drops a pending counter access, while
the core finishes the frame in flight with its sampled pair. The exact rules
are in *Motueka-TSD interface*, section Resets of one domain. No port takes a
transfer while the logic behind it is in reset.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 5 ns and
``scan_en`` is high.

Sizes
-----

LANES
~~~~~

LANES may run from 10 to 16 in even steps. It is set nearest the planned size
among the values that keep the throughput target. Eight copies at 1.05 GHz
need 130 / (8 x 1.05) = 15.5 lanes, so only 16 qualifies
(8 x 16 x 1.05 = 134.4 GBd, against 117.6 GBd for 14). LANES stays 16 unless a
level no longer fits the sign-off machine (about 110,000 synthesized cells a
level). A cell count off the estimate corrects the planned size instead. The
workload run must show at least 15.47 steps a cycle (130 x 0.952 / 8), and
at least 15.97 in the 860 ps grade with seven copies (130 x 0.860 / 7).

Cells
~~~~~

=================  =========  ======  =====================
Unit               Level      Copies  Cells each (estimate)
=================  =========  ======  =====================
``acs_tile``       partition  16      17,000
``sym_input``      top        1       1,000
``bmu``            top        4       3,000
``survivor_bank``  top        8       300
``traceback``      top        16      300
``reorder``        top        1       500
``ahb_regs``       top        1       1,500
=================  =========  ======  =====================

The top's own units add up to about 22,000 cells, and we plan 30,000 with
its clock tree and repeaters. Sign-off wants a buffer at every switching port,
which adds about 2,250 cells to each tile (2,254 pins). With those the count is
nearer 19,000 a tile and 33,000 in the top, about 337,000 in all. Both levels
stay well under the sign-off machine's limit. The first synthesis of each level
replaces these figures.

Tile outline
~~~~~~~~~~~~

A tile has about 2,000 flops (512 branch metrics, 576 branch metric
differences, 832 path metrics, 64 decisions and the step controls). As scan
flops (SDFHx1, 0.365 um2) they take about 730 um2. About 15,000 other cells at
0.1 um2 on average add 1,500 um2, so the tile needs about 2,230 um2 of cells,
or 3,490 um2 at 64% utilization. We planned an outline of 44 x 84 um
(3,696 um2), so a tile row is as tall as an SRAM row. The floorplan now sets
the width from the synthesized netlist at 64%, which gives 41.18 x 84 um
with the path metric pin grid (run record 03).

Tile pins
~~~~~~~~~

The plan first put the path metric pins on the tile's long edges, two buses
an edge at two tracks a pin. The first top placement showed why that fails
(run record 02): every one of a tile's 1,664 path metric pins had to climb
from M4 to M6 or M7 inside a 10 um channel, and the channels then carried
both the via stacks and the repair buffers. So the path metric pins moved onto
an M5 grid over the tile, the fallback that the architecture plan names.

.. list-table::
   :header-rows: 1

   * - Pins
     - Where
   * - ``pm_even_in``, ``pm_odd_in``, ``pm_lo_out``, ``pm_hi_out`` (1,664)
     - M5 shapes of 1.6 um over the tile, in 16 lane bands of 5.25 um with
       lane 0 at the south. A band holds four staggered rows of 26 pins:
       even and odd inputs, then outputs.
   * - ``bm_in``, ``ctl_step``, ``ctl_first`` (514)
     - The band edge (south in R0), on M3 at two tracks a pin
   * - ``dec_out``, clock, reset, ``cfg_origin``, scan (76)
     - The far edge, on M3 at four tracks a pin

Each grid pin sits on an M5 track under a free M6 track, clear of the tile's
M5 supply straps, so the top drops a V5 via onto it from M6. The abstract
blocks M1 to M4 and leaves a window on M5 round each pin. The top shifts each
tile copy by less than one M5 pitch so that its pins land on the top's
tracks, and its floorplan stops if one does not. Grouping the pins by lane
lets the placer keep a lane's ACS units under its own band. The path
metric outputs are driven by BUFx8 port buffers, because each drives up to
350 um of M6 or M7 straight from its pin.

Floorplan
~~~~~~~~~

The 16 tiles form a 4 x 4 array split into a west and an east half by a
vertical spine that holds the 16 decision SRAMs. The spine has four SRAM rows,
each 84 um tall and lined up with a tile row. A row holds two facing pairs
(4 x 16.72 = 66.9 um) with a logic channel of about 12.5 um in each pair. That
channel holds the lane pair's write registers and its two traceback units.
The spine is 92 um wide.

Between rows 0 and 1 and between rows 2 and 3 lie logic bands of 12 um that
hold the BMUs, one for each half of each band. A BMU (642 flops and about
2,400 gates, some 650 um2 at 64%) would not fit a channel crossing, and from
the bands every tile faces a BMU with its ``bm_in`` edge, so no branch metric
wire crosses a tile. Rows 1 and 2 are parted by a plain channel of 10 um, and
the columns by plain channels of 10 um. The gaps between SRAM rows line up with
the bands and the channel. They let M2 and M4 cross the spine, which the SRAMs
block from M1 to M4.

====================  ===========
South to north        Height (um)
====================  ===========
Clock and scan strip  10
Tile row 3            84
Band B                12
Tile row 2            84
Channel               10
Tile row 1            84
Band A                12
Tile row 0            84
AHB-Lite strip        10
Die                   390
====================  ===========

==================================  ==========
West to east                        Width (um)
==================================  ==========
Input registers                     12
Two tile columns and their channel  98
Channel to the spine                10
SRAM spine                          92
Channel to the spine                10
Two tile columns and their channel  98
Reorder SRAMs and output registers  20
Die                                 340
==================================  ==========

The die is about 340 x 390 um, an aspect of 1.15 against the limit of 1.25.
Symbols enter on the west edge, and the input registers carry the 128-bit word
east along both bands. Labels leave on the east edge. The AHB-Lite block sits
on the north edge. ``core_clk``, ``core_rst_n`` and scan are on the south
edge, and ``fabric_clk`` and ``fabric_rst_n`` on the north edge.

The top owns M6 and M7 over the tiles and M5 to M7 over the SRAMs. About 4,100
bits cross the spine (8 PM buses of 3,328 bits, 512 decision bits, two symbol
words and the labels). They meet about 5,780 M6 tracks (370 um at 64 nm) and
about 1,600 M2 and M4 tracks in the three gaps, a load of about 55%. This is
the first routing risk of the block and is judged at the top's first global
route.

Loop timing
-----------

The ACS recursion is one cycle. A path metric leaves one tile, crosses the
shuffle to another and is added, compared and selected there within 952 ps.

.. list-table::
   :header-rows: 1

   * - Segment of the loop
     - Budget (ps)
   * - Clock to output of the scan flop (64 to 78 ps in LVT at SS) and the
       tile output buffer
     - 130
   * - Shuffle wire and top buffers, longest hop (about 290 um plus pin
       detours)
     - 200
   * - Tile input buffer to register (ACS, start forcing, scan mux, setup)
     - 450
   * - Setup uncertainty, 3%
     - 29
   * - Derates (5%) and clock skew between tiles
     - 143
   * - Period
     - 952

The 5% derate over one period is about 48 ps, which leaves about 95 ps for
skew between the clock pins of two tiles. The ACS is about 400 ps of LVT gates
at SS and about 570 ps in RVT, so the loop is built in LVT, with SLVT where it
pays. The ACS compares the difference of the two path metrics against a branch
metric difference registered a cycle early, so the sign is found alongside the
two additions. Clock gates hold the path metric registers through input gaps,
which keeps an enable mux out of the loop.

The tile's own port budgets follow from this table:

* A PM input arrives 130 + 200 = 330 ps after the clock. That leaves
  952 - 330 = 622 ps inside the receiving tile, which covers the ACS (450),
  uncertainty (29) and derates and skew (143).
* A PM output must leave within 130 ps of the clock. The receiving tile checks
  its own setup against the uncertainty, so the output delay of the tile's
  constraints is 952 - 130 - 28.6 = 793.4 ps. Counting the uncertainty and the
  143 ps allowance on both sides of a hop would spend them twice, which the
  first tile placement showed as a 169 ps launch (run record 01).

The other tile ports (``bm_in``, ``ctl_*``, ``dec_out``) go straight to or
from registers and take the same budgets with room to spare. The placed trial
netlist must meet slow-corner timing within 5% of the period before the RTL is
frozen, and the flat timing of the loop across the hierarchy decides the
result at both corners.

Speed grade 0.860 ns
--------------------

A faster grade of the same block runs ``core_clk`` at 860 ps (1.163 GHz),
with 25.8 ps of setup uncertainty (3%). Seven copies then serve
16 x 7 / 0.860 = 130.2 GBd, so a chip needs one copy fewer than at 952 ps.
The RTL, both outlines, the floorplan, the pins and every other target are
those of the 952 ps grade. The grade is selected by ``GRADE=1g16`` and builds
in ``build/1g16``. Its period and loop shares are set once, in
``constraints/grade_1g16.sdc``, and its layout settings in
``flow/acs_tile/grade_1g16.*`` and ``flow/motueka_tsd/grade_1g16.tcl``,
beside the stage scripts that both grades share.

At 952 ps the worst loop path of release 1.1 had 23.1 ps of slack, so the
same layout would miss 860 ps by about 66 ps. The loop is budgeted again term
by term below. The plan's numbers are shares; the measured ones are those of
the worst loop path in flat timing at SS of run 15, each with its 5% derate.

.. list-table::
   :header-rows: 1

   * - Segment of the loop
     - 952 ps plan
     - 860 ps plan
     - Measured at 860 ps
     - Measure
   * - Clock to output of the scan flop, inverter and tile output buffer
     - 130
     - 130
     - 96.6
     - SLVT on the launching flop where the tile's paths need it; BUFx8 port
       buffer as at 952 ps (100.5 there)
   * - Shuffle wire and repeaters, longest hop (about 365 um), with the slope
       they leave at the tile's input buffer
     - 200
     - 150
     - 206.4
     - Repeaters planned by hop length (below)
   * - Tile input buffer to register (ACS, start forcing, scan mux, setup),
       behind a sharp edge
     - 450
     - 420
     - 456.8
     - SLVT on the tile's late paths, driven by a tighter input budget
   * - Setup uncertainty, 3%
     - 29
     - 26
     - 25.8
     -
   * - Derates and clock skew between tiles
     - 143
     - 134
     - 25.8
     - Clock trunks on M6 and M7
   * - Period
     - 952
     - 860
     - 811.4 (48.5 ps of slack)
     -

The worst path runs from tile 12 to tile 6, one row apart. Its hop is
shorter than 160 um and has no planned repeater; repair added a BUFx4 that
drives 44 fF at a 144 ps slew (109.3 ps), and the tile's input buffer then
takes 132.1 ps, against about 35 ps behind the BUFx2 edge that the tile's own
constraints assume. The 97 ps of slope cost are counted in the wire row,
which overruns its share by 56 ps. The tile row holds 35 ps of input buffer,
401.0 ps of ACS and 20.8 ps of setup, each with its derate, and overruns by
37 ps. The clock row holds only the clock's share: the launching tile clocks
at 466.6 ps, the capturing one at 400.8 ps (both with derates), and 40.0 ps
come back as reconvergence pessimism. So the loop closes on the clock
allowance that the tree leaves unused: with this wire and tile, the tiles'
clocks may lie about 74 ps apart, not 134. The tile's standalone timing does
not see the slow edge, so the flat timing of the loop, at both corners, is
what decides the grade.

The tile's port budgets keep the 952 ps split in form: a PM input is due the
launch share plus a top share after the mean clock arrival. The top share is
220 ps, the 150 ps wire share with 70 ps of the skew and derates between
tiles, so an input is due 130 + 220 = 350 ps after the mean clock arrival.
That leaves 860 - 25.8 - 350 = 484.2 ps inside the receiving tile, 109 ps
less than at 952 ps, which drives the tile's SLVT on the late paths. With the
wire at its share and derated by 5% (157.5 ps), 220 ps leave about 62 ps
between the mean clock arrivals of two tiles. A PM output must leave within
130 ps, so its output delay is 860 - 25.8 - 130 = 704.2 ps. Scan ports keep
half the period. ``bm_in``, ``ctl_*`` and ``dec_out`` keep their absolute
budgets of 500 and 550 ps, which they meet with room to spare. Throughput
needs 130 x 0.860 / 7 = 15.97 steps a cycle from the workload run, which
gives 16.

The measures, each judged at placement and global route (run record 15):

* Shuffle repeaters. Each hop is taken as an L from the driving pin along its
  row and then along the load's column. A hop gets one BUFx12f repeater for
  each 160 um of its length beyond the first: 6,105 hops none, 2,931 one and
  180 two. Each repeater goes to the point on the L nearest its even share
  that no macro covers, so those of a three-row hop stand in the two bands and
  the middle channel it crosses. Repair ahead of routing may resize them but
  takes no buffer or inverter weaker than x4, because it had replaced them
  with chains of INVx1 to INVx3 at slews of 110 to 150 ps. A spacing of
  120 um placed 5,174 repeaters and took the global route's overflow from 99
  to 212 edges, mostly in the middle channel.
* SLVT in the tile. The tile is synthesized exactly as in the 952 ps grade,
  to the 952 ps constraints, so both grades share one netlist and the kept
  outline holds it at 63.5%. Synthesized to 860 ps, the netlist took 41% of
  its cells to SLVT, or without SLVT grew to 2,320 um2, 72% of the core.
  The layout flow sizes the cells and swaps to SLVT those of the paths that
  still miss, up to 24% of the tile's cells. The routed tile has 15.6% SLVT
  and the top 10.6%, against 25% (run 15); after power recovery, 10.3% and
  10.0% (run 17).
* Clock. The tiles' tree and the registers' tree above its leaves are routed
  on M6 and M7, whose resistance is the lowest below the supply layers. Left
  to M4 to M7, tile clock pins that the tree builder had balanced to 5 ps
  came out up to 59 ps apart at the global route. All 18 SRAM clock buffers
  hang on the root's net, so they get a trunk buffer of their own beside the
  root's first buffer. Without it their slew reached 336 ps against the
  320 ps limit and the register tree spread the port registers up to 51 ps
  from their mean against 43 ps; with it they lie within 13.3 ps. No
  useful skew is built: with the trees balanced, flat timing of the loop
  meets the period at SS (+48.5 ps) and FF (+355.7 ps setup, +42.2 ps hold).
* Outline and pins. The tile keeps the 41.184 x 84 um outline of the 952 ps
  grade, set in its grade file, so that a change of the grade's netlist
  cannot move it, and the same pin map, so the top's floorplan, grid and bump
  plan serve both grades.
* Power recovery. Seven copies of this grade must draw no more than eight
  of the 952 ps grade, 3,045 mW, so at most 435.0 mW a copy; run 16 drew
  445.3. A stage on each level's routed database (``6_recover``) takes the
  cells with the most slack first and gives each a smaller drive, then a
  higher threshold voltage, where every path through it keeps its margin at
  SS on extracted parasitics, its edge stays within a cap, and the worst
  setup and hold slack at both corners (hold in both modes) stay; then it
  legalizes and routes the moved cells again. The tile keeps 3 ps, its
  registers and clock gates, and its ports' worst paths within 8 ps of the
  slack they had, since the loop crosses two tiles' ports. The top keeps
  40 ps, which covers the 22 ps by which sign-off read the routed loop worse
  than the flow, leaves the shuffle's hop repeaters as they are, and
  repairs slew with the scan enable free. It leaves the clock tree's
  buffers where they stand, since every stretch of channel rows holds two
  strap pairs (see Power). Run 17 drew 433.6 mW a copy (run record 17).

The RTL is unchanged: no report showed a path that the layout could not
bring within the period.

Power
-----

Power comes from a bump array through a mesh on M9 and M8, and via stacks
carry it from M8 straight down to every M5 strap: the tiles' own straps, the
straps that the top lays over the SRAMs' M4 rails, and the straps over the cell
rows. M6 and M7 hold no supply metal beyond the pads of those stacks, so they
are left to the shuffle, and no tile pin lies under supply metal. We assume
VDD and VSS bumps each on a 50 um pitch with 16 um pads, 7 x 8 of VDD and
7 x 7 of VSS, VSS rows half a pitch from VDD rows. This plan is an assumption
that chip integration must confirm, and the integration notes carry it.

The static IR drop limit of 3% per rail is split between the levels, because
their drops add. The drop check reads it at the typical corner, 0.7 V.

=======================  =====  =======
Level                    Share  At 0.7 V
=======================  =====  =======
Top, bumps to tile pins  2.5%   17.5 mV
Tile, pins to cells      0.5%   3.5 mV
=======================  =====  =======

Currents
~~~~~~~~

The drop check takes power from the workload run at 0.7 V, 380.4 mW in run
12b, so each rail carries 543 mA, 9.7 mA per VDD bump and 11.1 mA per VSS bump
on average. The SRAM figures hold the 1.5 mW and 0.4 mW of the specification's
estimates on top of the kit's view, so they are high.

=======================  ======  ========  ==================================
Load                     Count   Each      Note
=======================  ======  ========  ==================================
``acs_tile``             16      24.9 mA   3.1 mA on each of its 8 straps a rail
``fakeram_256x128``      16      6.4 mA    estimate
``fakeram7_256x32``      2       4.8 mA    estimate
Top's cells              1       32.7 mA   bands, channels and edge strips
=======================  ======  ========  ==================================

A tile draws 5 W/mm2, 1.6 times the die's mean, so the tiles decide the grid.
The check joins a hardened block's current to each of its supply pins at the
pin's midpoint, so each tile strap takes its 3.1 mA at mid-height, 42 um from
either end. The grid feeds every strap near that point and along its length.

Layers and cuts
~~~~~~~~~~~~~~~

These are the kit's figures, as the drop check uses them.

=====  ================  ==================================================
Layer  Resistance        Use
=====  ================  ==================================================
M9     0.401 ohm/sq      4 um straps, a VDD and VSS pair every 10 um
V8     6.3 ohm a cut     8 x 35 cuts at each M8 and M9 crossing (0.02 ohm)
M8     0.401 ohm/sq      0.96 um straps, VDD and VSS alternating every 2 um
V7     8.2 ohm a cut     stack pad, 2 x 3 cuts on a tile strap (1.4 ohm)
V6     8.2 ohm a cut     stack pad, 2 x 3 cuts on a tile strap (1.4 ohm)
V5     11.8 ohm a cut    2 x 3 cuts onto a tile strap (2.0 ohm)
M5     0.463 ohm/sq      tile straps 0.312 um wide, 1.5 ohm/um
=====  ================  ==================================================

A stack stands wherever an M8 strap crosses an M5 strap of its rail, every
4 um along each strap. A stack on a tile strap is 4.7 ohm. The straps that
the top lays over its cell rows and SRAMs are 0.12 um wide and take one column
of cuts, 14 ohm a stack, for far smaller currents. Over the SRAMs they stand
every 5.4 um. Over the cell rows they stand every 2.7 um, because the rows
between tiles and SRAMs come in stretches only 5.7 to 7.9 um wide. At 5.4 um
such a stretch held a single pair near one of its ends, so 18 nm rails
reached up to 5 um from their strap, and the few stacks on that pair carried
the whole stretch. Where cells crowd at the end of a channel below a BMU
band, that took a rail to 1.85% of drop in run 17. At 2.7 um every stretch
holds at least two pairs, and the offset of 1.08 um centres them on the
stretches of this floorplan, so that no rail end lies more than 2 um from a
strap of its net (run record 18). The M8 offset puts every
tile's mid-height 1 um from a VDD strap and 1 um from a VSS strap, whichever
row the tile stands in, so the current that the check joins there passes
1 um of tile strap and one stack next to it.

Budget by segment
~~~~~~~~~~~~~~~~~

The budget follows the path to the worst tile. The measured column is the
exploration on the routed top of run 12b with this grid (run record 13),
the drop check's model with each segment's layers made ideal in turn.

============================================  =======  ========
Segment, to the worst tile                    Budget   Measured
============================================  =======  ========
Bump pad and M9, spreading from the pad       4.0 mV   2.8 mV
M8 and the M8 to M9 cuts                      2.0 mV   1.1 mV
Stack V7, M7 pad and V6                       3.5 mV   2.6 mV
V5 and the tile strap to its mid-height       6.5 mV   6.3 mV
Margin                                        1.5 mV
Total                                         17.5 mV  12.8 mV
============================================  =======  ========

The top's own cells draw from 0.12 um straps through the row rails, which
take 6 to 7 mV of their 10 to 11 mV in the same exploration. The sign-off of
the routed grid reads 12.8 mV on VDD and 12.5 mV on VSS (run 13b).

Cost to routing
~~~~~~~~~~~~~~~

A stack holds two rows and three columns of cuts, so its pads are 0.13 um
tall on M6 and 0.2 um wide on M7. A horizontal M6 track meets pads only in
the rows where an M8 strap of the rail crosses, 2 x 0.13 of every 4 um, so
6.7% of the M6 tracks lose passage at the tiles' strap columns, against the
12% that the earlier M6 strap pairs blocked outright. Over the tiles the M7
pads stand on the strap corridors, which hold no pins, and take about 4% of
the M7 tracks, against 12% for the earlier M7 straps. Inside the tile the
wider straps take 0.696 um of every 5.4 um of M5, 13% of its tracks, against
6% before. Over the top's cell rows the straps take 0.312 um of every 2.7 um
of M5, 12% of its tracks, where the global route uses about 15% of M5. Run
record 13 compares six grids, among them wider pads, which cost the global
route more than they saved in drop.

SLVT cells are held to at most 25% of the cells of each level.

Clock tree
----------

``core_clk`` enters at the south end of the spine and splits at once into
two trees, each from a buffer of its own beside the port. One feeds only the
16 tile clock pins, so that any two tiles share most of their clock paths
and the derates on the parts they do not share cost the loop little. The
other feeds the top's registers and is balanced against the tiles, taking
each tile's own insertion delay from its timing model, so that the tiles'
registers and the top's clock within a few tens of picoseconds of each
other. The loop allows about 95 ps between any two tiles at 952 ps (see Loop
timing) and about 62 ps at 860 ps (see Speed grade 0.860 ns).
``fabric_clk`` enters on the north edge and drives only the AHB-Lite slave
and the fabric side of the crossings.

The SRAMs join the register tree after the tree is built. Their inputs need
about 50 ps of hold at every corner (estimate from the typical-only view).
Rather than pad about 2,200 data, address and control inputs with delay cells,
each SRAM gets a clock buffer beside its clock pin, fed from the deepest tree
net that arrives at least 60 ps ahead of its earliest write register, so that
the registers launch after the hold window. The write paths are short, so
they can give up that skew, and the read paths gain it.

In both grades every SRAM's deepest such net is the root's net of the
register tree, so all 18 SRAM clock buffers hang there. In the 860 ps grade
they share a trunk buffer of their own beside the root's first buffer (see
Speed grade 0.860 ns). Measured on the routed tops at the slow corner (run 15,
flat timing), the tiles' registers clock at 402 to 416 ps and 424 to 437 ps,
the top's at 344 to 409 ps and 348 to 377 ps, and the SRAMs at 212 to 300 ps
and 270 to 293 ps, in the 952 ps and 860 ps grades.

Scan
----

Each tile has 4 scan chains. The top stitches them with its own flops into 16
chains on ``core_clk``, so chain k runs from ``scan_in[k]`` through an equal
share of the top's core flops, those nearest tile k, and then through the four
chains of tile k to ``scan_out[k]``. A seventeenth chain holds the flops on
``fabric_clk``. The placement flow stitches the chains by location after
global placement. The lengths below are those of the stitched placement.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Top flops
     - Tile flops
     - Length
   * - 0 to 15
     - ``core_clk``
     - 201
     - 1,987
     - 2,188
   * - 16
     - ``fabric_clk``
     - 36
     - none
     - 36

A tile's chains hold 497, 497, 497 and 496 flops. In all, 35,044 scan flops
sit on the chains, and the longest chain shifts in 10.9 us at 5 ns. No chain
ends on the first stage of a synchronizer.

The scan flop SDFH has only the inverted output QN, so a chain may invert the
data it shifts, and the scan shift simulation allows for that. Clock gates
take ``scan_en`` on their SE pin, so gated flops shift. The reset
synchronizers stay off the chains, and so do the spare flops (see Spare
cells), which the scan checks count apart.

Spare cells
-----------

Once the masks of a release are made, a change of function is made in the
metal and via layers alone, with spare cells that the base layers already hold.
Both levels therefore carry groups of spare cells. A group holds one cell of
each kind below, enough for a small change in the register block, a crossing
or the datapath: a gate or two of logic, a flop, and tie cells for new constant
inputs. All are LVT, the flavour of most of the tile's cells.

=========  ========================  ==========  ===========
Kind       Cell                      Inputs      Area (um2)
=========  ========================  ==========  ===========
``inv``    ``INVx2_ASAP7_75t_L``     1           0.058
``buf``    ``BUFx2_ASAP7_75t_L``     1           0.073
``nand2``  ``NAND2x1_ASAP7_75t_L``   2           0.088
``nor2``   ``NOR2x1_ASAP7_75t_L``    2           0.088
``aoi22``  ``AOI22x1_ASAP7_75t_L``   4           0.146
``oai22``  ``OAI22x1_ASAP7_75t_L``   4           0.146
``xor2``   ``XOR2x1_ASAP7_75t_L``    2           0.175
``dff``    ``SDFHx1_ASAP7_75t_L``    4           0.365
``tiehi``  ``TIEHIx1_ASAP7_75t_L``   none        0.044
``tielo``  ``TIELOx1_ASAP7_75t_L``   none        0.044
``tie``    ``TIELOx1_ASAP7_75t_L``   none        0.044
=========  ========================  ==========  ===========

The last row is not a spare. It is the group's own tie cell, whose net holds
every input of the group low. A group takes 11 cells and 1.27 um2. The cells
of group NN are named ``spare_NN_KIND``, the tie ``spare_NN_tie`` and its net
``spare_NN_tied``, so that a list or a check finds them by name. Every spare
is dont_touch, and so is the tie net, so no repair, clock tree or recovery
stage resizes, moves across the die or removes one. Their outputs stay open.

We give each level about one group for every 1,000 cells:

===========  ======  =====  ===========  ==================
Level        Groups  Cells  Area (um2)   Share of the cells
===========  ======  =====  ===========  ==================
Tile         16      176    20.3         1.0 to 0.9%
Top          20      220    25.4         1.2 to 1.0%
===========  ======  =====  ===========  ==================

The share runs from grade 1g05 to grade 1g16, whose layouts hold more cells.
All 16 copies of the tile carry the tile's groups.

The groups are placed after placement repair, before legalization. Their
sites are picked from the placed cells. The first is the cell nearest the
cells' centroid, and each further one the cell farthest from the sites so far.
Each site then moves to the cell nearest the middle of the cells that it
serves, for as long as that lowers the largest distance from a cell to its
nearest site. Legalization moves the group's cells into free sites nearby, and
a group whose site lies in a BMU region joins that region. At the top the
sites fall where the top's own cells are, so they stand in the column and
middle channels, the BMU bands, along the spine and in the edge strips with
the input, output and AHB registers. The farthest distance from a placed cell
to the nearest spare of each kind is measured on each level's placed layout
by the floorplan check and given in the integration notes (section Spare
cells).

The spare flops take no clock and sit on no scan chain. Their clock pin is
tied low with the other inputs. A clocked spare loads the tree every cycle,
about 2 uW a flop, or some 0.5 mW a copy for the 276 spare flops of a copy,
where grade 1g16 had 1.4 mW a copy in hand against its power goal in release
1.3. A
change that uses a spare flop connects its clock pin in metal to the nearest
leaf net of the branch it needs (gated or free), and the frozen-layout check
then lists that flop as an added sink. The chains stay as the scan tests
expect them. A used spare flop can join a chain in metal, since SDFH has its
scan pins, where the change needs it to be scanned.

The tile keeps its outline of 41.184 x 84 um. Its floorplan utilization (the
synthesized netlist and taps) is 63.5% without the spares and 64.1% with
them, 0.1 points over the specification's 64%. We keep the whole pool. With
16 groups no placed cell of the tile is more than about 12 um from a group
site, a wire of a few ps on M4 or M5. Half the groups would leave 21 um, and
twice as many would gain only 4 um for another 0.6 points (farthest-point
sites on the placed tile of grade 1g05).
