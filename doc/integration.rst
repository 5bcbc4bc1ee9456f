Motueka-TSD integration notes
=============================

Motueka-TSD is delivered as one hard macro, ``motueka_tsd``, that contains 16
copies of the ACS tile and 18 SRAMs. A transmitter DSP places eight copies
side by side, each serving 16 lanes, for 134.4 GBd at 1.05 GHz. The copies
share nothing but supplies, clocks and the fabric bus, so each can be
integrated on its own. Port behaviour is specified in *Motueka-TSD
interface*. This note collects what the chip needs to place, wire, power,
time and test one copy.

Unless a line names another run, figures come from run 14. That is ``make
signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of commit
f519c5c and, on the same build, ``make signoff SIGNOFF_FLAGS=--release`` and
``make model-timing`` at commit 441ba2d, which adds the testbench's memory
read check and leaves the layout as it was. Port budgets and clock periods
come from the constraints. Run records are in ``runs/``. Both levels are
signed off, with SIGNOFF PASS in both runs. The flow's own gate still lists
three global-route items, which *Motueka-TSD release 1.1*, section Known
limits, describes.

Release 1.0 left the top's n-well check open, and these notes called that a
fault of the sign-off command. It was not. The top placed another tap master
than the tile, so the check took none of the tiles' taps for taps
(*Motueka-TSD design review*, row D7). Both levels now place
``TAPCELL_ASAP7_75t_L``.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline
     - 317.016 x 388.000 um (123,002 um2), origin at the south-west corner
   * - Rows
     - 0.54 um inside the outline on the west and south sides, 0.55 um on
       the north and 0.58 um on the east
   * - Orientation
     - R0 only. Mirrored copies have not been built or checked.
   * - Layers
     - Signals on M1 to M7, the power grid on M8 and M9
   * - Pins
     - On the outline, M4 on the west and east edges, M5 on the north and
       south edges, at two tracks a pin or more

The block uses every metal layer over its whole area, so the chip should
route nothing across it and place nothing inside it. It needs no halo of its
own, because its rows stop at least 0.54 um short of the outline and its
pins touch the outline. Its edge pins sit on its own M4 and M5 tracks, laid
by the kit's track pattern from the block's origin. Place each copy with its
origin on a point of the chip's M4 and M5 track grids, so that the pins land
on the chip's tracks.

The front end abuts the west edge, where the symbols enter, and the mapper
sits across a routing channel from the east edge.

Pins
----

There are 297 signal pins. The pin placer chose their order along each edge
to shorten the wires inside the block, so the order follows no bit order.
``make top-views`` writes the placed order of every pin, with its layer and
position, to ``build/motueka_tsd/views/motueka_tsd_pins.txt``. The table
below summarizes it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span along the edge
   * - West
     - M4
     - ``sym_data[127:0]``, ``sym_valid``, ``sym_first`` (130)
     - y = 98.4 to 293.9 um, with ``sym_valid`` and ``sym_first`` at the
       north end
   * - East
     - M4
     - ``lab_data[31:0]``, ``lab_valid``, ``lab_first`` (34)
     - y = 190.7 to 216.4 um, with ``lab_valid`` and ``lab_first`` at the
       north end
   * - North
     - M5
     - ``ahb_*`` (94), ``fabric_clk``, ``fabric_rst_n``
     - x = 16.1 to 174.3 um, ``fabric_clk`` at 156.6 um and
       ``fabric_rst_n`` at 158.8 um
   * - South
     - M5
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_in[16:0]``,
       ``scan_out[16:0]`` (37)
     - x = 114.5 to 194.3 um, ``core_clk`` at 151.0 um, ``scan_en`` at
       151.5 um and ``core_rst_n`` at 155.5 um

For example, in run 14 the file's first line for the west edge reads
``west 0 sym_data[81] M4 0.042 98.364``, which says that the southernmost
west pin is bit 81 of the symbol word, on M4, centred 98.364 um above the
origin.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Enters
     - Functional
     - Scan shift
     - Drives
   * - ``core_clk``
     - South edge, M5, x = 151.0 um
     - 952 ps (1.05 GHz)
     - 5 ns
     - Datapath, the 16 tiles, the SRAMs, the counters
   * - ``fabric_clk``
     - North edge, M5, x = 156.6 um
     - 2.5 ns (400 MHz)
     - 5 ns
     - AHB-Lite slave, ``CTRL`` and the fabric side of the crossings

The two clocks are asynchronous. Every path between them ends in a two-flop
synchronizer or in data that a synchronized handshake holds steady, and each
is constrained to one core period, so the chip may deliver them with any
phase and any relative drift. The block works with ``core_clk`` from 0.8 to
1.1 ns and ``fabric_clk`` at 2.5 ns, and 5 ns on both in shift. Other clocks
are not supported.

The chip's clock tree delivers each clock to its pin, and the block's own
trees take it from there. At the slow corner, the mean insertion delay to
the port registers is 377 ps for ``core_clk`` and 152 ps for ``fabric_clk``
(sign-off of run 14, clocks check). In the flat timing of run 14 the tiles'
registers clock at 402 to 416 ps, the top's registers at 344 to 409 ps and
the SRAM clock pins at 212 to 300 ps (``make clock-report``). The port
budgets below count from the mean arrival at the port registers, so the
chip's side of each path must count the block's insertion delay as well.
The hand-off constraints (``build/motueka_tsd/views/motueka_tsd_func.sdc``)
are written with the trees built and hold these references.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Enters
     - Kind
     - What it does alone
   * - ``core_rst_n``
     - South edge, M5, x = 155.5 um
     - Active low, asynchronous, at least 500 ps. Released through a reset
       synchronizer in the core, and seen by the slave as ``core_ready``
     - Loses every frame in flight, clears both counters and holds
       ``lab_valid`` and ``lab_data`` low until a new frame completes.
       ``CTRL`` keeps its value. The core is released at the second
       ``core_clk`` edge after the port rises, ignores symbols at edges 1 to
       7 and takes the symbol at edge 8. A counter read or clear while
       ``STATUS.core_ready`` is 0, or under way when it falls, ends as
       *Motueka-TSD interface*, section Core reset during an access, gives.
       Section Resets of one domain there gives ``core_ready``'s edges.
   * - ``fabric_rst_n``
     - North edge, M5, x = 158.8 um
     - AHB-Lite HRESETn, active low, asserted and released on a
       ``fabric_clk`` edge
     - Clears ``CTRL`` and drops a pending counter access without a
       response. The core finishes the frame in flight with its sampled
       enable and bypass, and the counters keep their values. A clear
       already passed to the core may still act. A transfer whose address
       phase is in the first cycle after release is taken.

``core_rst_n`` may be asserted at any time. Its paths to the core's reset
synchronizer and to the hold flop in front of ``core_ready``'s synchronizer
are held to one core period, and it has no hold check. Software should read
``STATUS.core_ready`` before it reads the error counters. While the core is
in reset the AHB-Lite slave keeps answering, as *Motueka-TSD interface*,
section Counter access time, describes.

Port budgets
------------

The block meets its timing with the following delays outside it, at SS,
0.63 V and 100 C, counted from the mean clock arrival at the block's port
registers. Each input is timed with a ``BUFx2_ASAP7_75t_L`` driver and each
output with a 10 fF load.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Functional mode
     - Scan shift
   * - Symbols
     - ``sym_*``
     - ``core_clk``
     - Inputs arrive at most 380 ps after the clock
     - Half the 5 ns period
   * - Labels
     - ``lab_*``
     - ``core_clk``
     - Outputs are needed 430 ps before the next clock
     - Half the 5 ns period
   * - AHB-Lite
     - ``ahb_*``, ``fabric_rst_n``
     - ``fabric_clk``
     - Half the fabric period, 1,250 ps, in and out
     - Half the 5 ns period
   * - Scan
     - ``scan_in``, ``scan_out``
     - The chain's clock
     - A tenth of the period outside, since nothing samples them
     - Half the 5 ns period
   * - Core reset
     - ``core_rst_n``
     - none
     - Asynchronous, at most 952 ps from the pin to the synchronizers
     - The same

A counter read or clear holds the bus for at most 12 fabric cycles, or 13
when it ends in ERROR (*Motueka-TSD interface*, section Counter access time).

Power
-----

The block has one supply, VDD, and ground, VSS. The sign-off power analysis
of run 14 gives 380.6 mW on the testbench's workload run at TT (0.7 V,
``core_clk`` at 952 ps and 16 steps a cycle).

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
     - Source
   * - 16 ACS tiles
     - 280.9
     - 17.56 mW a tile, from the tile's own sign-off in run 14
   * - 18 SRAMs
     - 78.2
     - 53.4 from the kit's typical view and 24.8 from the specification's
       estimates (1.5 mW a 256x128 and 0.4 mW a 256x32 memory), which the
       analysis adds together (run 14)
   * - The top's own cells
     - 21.5
     - Run 14
   * - Total
     - 380.6
     - Run 14

Both rails carry the same current in run 14, 380.6 mW / 0.7 V = 544 mA on
VDD and 544 mA back on VSS.

The grid assumes an area bump array over the die, with VDD and VSS bumps each
on a 50 um pitch with 16 um pads. That gives 7 x 8 VDD bumps and 7 x 7 VSS
bumps, centred on the die, with the VSS rows half a pitch above the VDD rows
in the same columns. Each bump lands on every M9 strap of its own net under
its pad. M9 carries 4 um straps, a VDD and VSS pair every 10 um, and M8 carries
0.96 um straps, VDD and VSS alternating every 2 um. Via stacks join M8 to the
tiles' M5 straps, so the top keeps no supply metal on M6 or M7. On average
a VDD bump carries 544 / 56 = 9.7 mA and a VSS bump 544 / 49 = 11.1 mA. The
analysis does not report each bump's own current, so these are averages
only. The pitch and pad size are an
assumption of this block and must match the chip's bump plan.
``scripts/bump_sources.py`` writes the analysis's feed points from them.

The static IR drop budget is 3% per rail, split between the levels because
their drops add. The analysis runs at TT, 0.7 V, on the workload's power.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured
     - Run
   * - Top, bumps to the tiles' power pins
     - 2.5%
     - Grade 1g05: 1.78% on VDD (12.5 mV, in ``u_tile_7``) and 1.74% on
       VSS (12.2 mV, in ``u_tile_15``). Grade 1g16: 2.07% on VDD (14.5 mV)
       and 2.02% on VSS (14.1 mV), at the same tiles
     - 18
   * - Tile, power pins to cells
     - 0.5%
     - Grade 1g05: 0.25% on VDD (1.76 mV) and 0.24% on VSS (1.70 mV).
       Grade 1g16: 0.28% on both (1.95 and 1.93 mV)
     - 18

The drop check joins a tile's current to each of its M5 straps at the
strap's midpoint, so the top feeds every strap 1 um from there, and every
4 um along it. *Motueka-TSD plan*, section Power, gives the budget by
segment.

A chip of 130 GBd takes eight copies of grade 1g05 or seven of grade 1g16
(section Speed grade 1g16 below). Both draw less than a chip's budget of
3,045 mW, with the SRAM estimates included. Both grades pass their routed
databases through the power recovery stage:

.. list-table::
   :header-rows: 1

   * - Grade
     - Copies
     - A copy, TT, workload
     - Chip of 130 GBd
     - Run
   * - 1g05, 952 ps
     - eight, 134.4 GBd
     - 373.2 mW
     - 2,985 mW
     - 18 (380.6 mW and 3,045 mW in runs 14 to 17)
   * - 1g16, 860 ps
     - seven, 130.2 GBd
     - 430.4 mW
     - 3,013 mW
     - 18 (433.6 mW and 3,035 mW in run 17)

SRAMs
-----

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
   * - Decision banks
     - ``fakeram_256x128``
     - 16
     - 16.72 x 84
   * - Reorder banks
     - ``fakeram7_256x32``
     - 2
     - 8.36 x 42

Both are the kit's example memories. The kit gives an abstract with pins and
blockages but no layout, one typical timing view that we use at every
corner, and a simulation model that ORs writes. So the top's GDS holds each
SRAM as the pins of its abstract, our constraints
derate the typical view by 10% in place of the usual 5%, and each SRAM sits
behind a wrapper with a simulation model of our own. The memory that the
chip uses must bring its own layout, abstract, timing views at SS, TT and FF,
power figures and simulation model, and these replace the kit's views.

The following figures rest on the kit's views, and are therefore estimates
until the real memory is in.

* The top's setup and hold at every corner on the paths into and out of the
  SRAMs. The top's worst slack at sign-off in run 14 is +17.2 ps of setup
  and +6.2 ps of hold. The clock buffer beside each SRAM clocks it at least
  60 ps ahead of its write registers (63 to 73 ps in run 14), to cover a
  hold time of about 50 ps that is itself read from the typical view.
* 78.2 mW of the 380.6 mW in run 14, and with it the IR drop.
* The DRC check, which takes each SRAM as a black box with the pins of its
  abstract and finds no error in run 14. The deck ran on 250 of the die's
  1,248 windows, and 189,413 markers in 16 rules that stock blocks
  break too were not judged.
* The connectivity check, which traces the GDS to the SRAM pins and no
  further.

Scan
----

The block has 17 scan chains, all shifted with ``scan_en`` high and both
clocks at 5 ns. The scan ports are on the south edge, on M5.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length (flops)
     - Input, output
   * - 0 to 15
     - ``core_clk``
     - 2,188
     - ``scan_in[k]``, ``scan_out[k]``
   * - 16
     - ``fabric_clk``
     - 36
     - ``scan_in[16]``, ``scan_out[16]``

That is 35,044 scan flops (run 19). A full load takes 2,188 shift cycles, 10.9 us at
5 ns. Core chain k runs through its share of the top's flops and then through
the four chains of tile k (497, 497, 497 and 496 flops, stitched inside the
tile) to ``scan_out[k]``. Chain 16 holds the fabric registers. The scan flops
have only an inverted output, so a chain inverts the data it shifts when it
holds an odd number of flops. The reset synchronizers are on no chain, and
the clock gates take ``scan_en`` so that gated flops shift. These lengths are
those that ``make check-scan-top`` shifted through on the routed top netlist
of run 14, with the routed tile netlist in every tile.

Spare cells
-----------

Both levels hold spare cells for changes made in metal only. They stand in
groups of eleven: an inverter, a buffer, NAND2, NOR2, AOI22, OAI22, XOR2, a
scan flop (SDFHx1), a tie-high and a tie-low cell, and the group's own tie
cell, all LVT. The tile has 16 groups, so every copy carries 176 spare cells
(20.3 um2), and the top has 20 groups of its own, 220 cells (25.4 um2). The
tile keeps its outline, pins and pin map.

.. list-table::
   :header-rows: 1

   * - Name
     - What it is
   * - ``spare_NN_KIND``
     - Spare cell of kind KIND (``inv``, ``buf``, ``nand2``, ``nor2``,
       ``aoi22``, ``oai22``, ``xor2``, ``dff``, ``tiehi``, ``tielo``) in
       group NN
   * - ``spare_NN_tie``
     - TIELOx1 that holds every input of group NN low, the flop's clock and
       scan pins too
   * - ``spare_NN_tied``
     - The net of that tie cell

Every spare output is open, and every spare and tie net is dont_touch. In a
tile copy the names carry the copy's instance, as in
``u_tile_3/spare_05_nand2``. The hand-off folder lists each level's spares
with their cell, lower left corner and orientation (``acs_tile_spares.txt``
and ``motueka_tsd_spares.txt``).

To use a spare, take its inputs off ``spare_NN_tied`` and wire them and its
output in metal. A spare flop takes no clock: connect its clock pin to the
nearest leaf net of the branch it needs, and its scan pins to a chain or to a
tie. The frozen-layout check of such a change then lists that flop as an added
sink of the clock tree. A used flop that stays off the chains is not scanned.

The spares were placed after placement repair at sites spread over the
placed cells, so that a change anywhere finds every kind nearby. The floorplan
check measures, on the placed layout of each level, how far the farthest
standard cell lies from the nearest spare of each kind (Manhattan distance
between cell centres):

=================  ===========  ===========
Level              Grade 1g05   Grade 1g16
=================  ===========  ===========
Tile               15.6 to      15.8 to
                   18.7 um      18.9 um
Top                83.1 to      79.9 to
                   84.2 um      81.5 um
=================  ===========  ===========

These are the figures of run 18. In a tile the farthest cells lie between
groups; at the top they are logic in the spine and along the column
channels, some 80 um of wire from a spare.

The scan checks count the spare flops apart, the equivalence checks prove the
netlists with the spares in them, and the floorplan check and the flow gate
fail when a later stage removes, resizes or loads a spare.

Views and how to rebuild them
-----------------------------

From a clean checkout, with the tools that *Tools*, section Versions, lists
installed and the ASAP7 platform under ``$FLOW_HOME``, these commands build
every view:

.. code-block:: sh

   make tile
   make top
   make signoff

``make tile`` builds the tile and its views, and ``make top`` builds the top
on them, then its GDS and its views. ``make signoff`` runs both sign-off
configurations and the project's own checks. ``make top-views`` and
``make top-gds`` remake only the top's views or GDS from its final database.

.. list-table::
   :header-rows: 1

   * - View
     - Top
     - Tile
   * - Netlist
     - ``build/motueka_tsd/views/motueka_tsd.v`` (routed)
     - ``build/acs_tile/views/acs_tile.v`` (routed)
   * - Parasitics, SS, TT and FF
     - ``build/motueka_tsd/views/motueka_tsd_{ss,tt,ff}.spef``
     - ``build/acs_tile/views/acs_tile_{ss,tt,ff}.spef``
   * - Constraints
     - ``build/motueka_tsd/views/motueka_tsd_{func,shift}.sdc``
     - ``constraints/acs_tile_{func,shift}.sdc``
   * - Pin order
     - ``build/motueka_tsd/views/motueka_tsd_pins.txt``
     - ``build/acs_tile/views/acs_tile_pins.txt``
   * - Layout
     - ``build/motueka_tsd/6_final.gds`` and ``6_final.def``
     - ``build/acs_tile/6_final.gds``
   * - Abstract
     - not written yet
     - ``build/acs_tile/views/acs_tile.lef``
   * - Timing model, SS, TT and FF
     - not written yet
     - ``build/acs_tile/views/acs_tile_{ss,tt,ff}.lib``

The top's GDS holds the tile's own GDS in every copy and each SRAM as an
empty cell, as the kit's own flow streams a memory with no layout, so the
integrator merges the memory's layout into that cell. The top's constraints
are written from its final database with the clock trees built, so each port
delay counts from a register's clock pin. The tile's timing views come from
its routed database with its tree built, so their arcs include the tile's
insertion delay. Each corner's view is written in a session of its own, from
an SDC without driving cells, because a session with several
corners loaded gives the fast view the slow clock-to-output.

The chip needs an abstract and timing models of the top, which are not
written yet. Until they are, the routed DEF and the pin order file give the
outline and the pins, and the hand-off netlist with its parasitics gives the
timing.

Hand-off folder
---------------

``make handoff`` copies the views of both levels into ``build/handoff``,
one folder a level, and writes ``build/handoff/MANIFEST`` with each file's
size, its SHA-256, the build file it came from and the commit checked out.
It builds nothing, so run it after ``make tile`` and ``make top`` in the same
checkout. When a view is missing or empty it stops and leaves no folder. It
also lists each level's spare cells from its final DEF
(``scripts/spare_list.py``), and stops when a level has none.
Nothing in the folder is committed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``acs_tile/acs_tile.gds``
     - The tile's layout, with the kit's cell layouts merged in
   * - ``acs_tile/acs_tile.lef``
     - The tile's abstract
   * - ``acs_tile/acs_tile_{ss,tt,ff}.lib``
     - Timing model at each corner, each written in a session of its own
       from the tile's func constraints without their driving cells
   * - ``acs_tile/acs_tile.v``
     - Routed netlist
   * - ``acs_tile/acs_tile_{ss,tt,ff}.spef``
     - Parasitics from the flow's extraction
   * - ``acs_tile/acs_tile_pins.txt``
     - Pin order
   * - ``acs_tile/acs_tile_spares.txt``
     - Spare cells: instance, cell, lower left corner in um and orientation
   * - ``motueka_tsd/motueka_tsd.gds``
     - The top's layout, with the tile's GDS in every copy and each SRAM as
       an empty cell
   * - ``motueka_tsd/motueka_tsd.v``
     - Routed netlist
   * - ``motueka_tsd/motueka_tsd_{ss,tt,ff}.spef``
     - Parasitics from the flow's extraction
   * - ``motueka_tsd/motueka_tsd_{func,shift}.sdc``
     - Constraints of each mode, written with the clock trees built
   * - ``motueka_tsd/motueka_tsd_pins.txt``
     - Pin order along each edge
   * - ``motueka_tsd/motueka_tsd_spares.txt``
     - Spare cells of the top, as for the tile

The manifest cannot tell whether the build is older than the commit it
names. It does say whether tracked files had changes when it was written.

How far the tile's timing models hold
-------------------------------------

The top's sign-off times each tile copy on the tile's Liberty model. To see
what the model misses, ``make model-timing`` times every pin of the 16 tile
copies twice, at SS and FF in func mode. The first session takes the top
alone with the tile's Liberty, as the top's sign-off does. The second is
flat, with the tile's routed netlist and SPEF in every copy, as
``make flat-timing`` is. Both use the parasitics of the flow's extraction,
not the sign-off run's own, and the same port budget reference register.
The slack at a pin is that of the worst path through it, which the script
checks against the path itself at the worst pin of each class.

.. list-table::
   :header-rows: 1

   * - Class
     - Tile pins
     - Paths
   * - Loop
     - ``pm_even_in``, ``pm_odd_in``
     - From a tile's register out through its ``pm_lo_out`` or
       ``pm_hi_out`` and the shuffle into another tile's register
   * - Top to tile
     - ``bm_in``, ``ctl_step``, ``ctl_first``, ``core_rst_n``, ``scan_in``
     - From the top's registers into the tile's registers
   * - Tile to top
     - ``dec_out``, ``scan_out``
     - From the tile's registers into the survivor banks' registers, and
       along the scan chains to the ``scan_out`` ports

Each row below compares the worst slack of a class on the model and flat,
and gives the largest amount by which the model was optimistic at any one
pin. Above zero the model is optimistic. Tile inputs that the top ties to a
constant have no path on either side and are left out. These are 4,096 path
metric inputs, which leaves 9,216 loop pins, and 4,096 ``bm_in`` pins with
``cfg_origin`` and ``scan_en``, which leaves 4,208 pins from the top.

The figures below are from ``make model-timing`` on the build of run 14, in
picoseconds.

.. list-table::
   :header-rows: 1

   * - Corner
     - Class
     - Check
     - Model worst
     - Flat worst
     - Model less flat, at the worst
     - Most optimistic pin
   * - SS
     - Loop
     - Setup
     - 24.9
     - 23.1
     - +1.8
     - +17.9
   * - SS
     - Loop
     - Hold
     - 99.8
     - 100.2
     - -0.4
     - +0.2
   * - SS
     - Top to tile
     - Setup
     - 213.8
     - 244.9
     - -31.2
     - +10.8
   * - SS
     - Top to tile
     - Hold
     - 89.7
     - 89.8
     - -0.1
     - +1.4
   * - SS
     - Tile to top
     - Setup
     - 217.3
     - 217.8
     - -0.5
     - -0.1
   * - SS
     - Tile to top
     - Hold
     - 116.1
     - 116.0
     - +0.1
     - +2.6
   * - FF
     - Loop
     - Setup
     - 404.8
     - 401.4
     - +3.4
     - +11.6
   * - FF
     - Loop
     - Hold
     - 43.1
     - 43.3
     - -0.2
     - +3.1
   * - FF
     - Top to tile
     - Setup
     - 562.0
     - 577.6
     - -15.5
     - +6.1
   * - FF
     - Top to tile
     - Hold
     - 25.6
     - 25.6
     - 0.0
     - +1.4
   * - FF
     - Tile to top
     - Setup
     - 469.0
     - 468.6
     - +0.4
     - +4.6
   * - FF
     - Tile to top
     - Hold
     - 57.1
     - 57.2
     - -0.1
     - +1.2

At the worst pin of each class the model is at most 3.4 ps optimistic, on
the loop's setup at FF. Away from the worst it errs further. The largest
optimism at one pin is 17.9 ps of setup, at a loop input of tile 7 at SS,
and 3.08 ps of hold, at a loop input of tile 4 at FF. Anyone who times the block on the tile's models alone should
therefore keep 20 ps of setup slack and 4 ps of hold slack on every path
through a tile pin, over and above the constraints' clock uncertainty.
``make model-timing`` fails when a build needs more than these margins. On
run 14 it failed at the 3 ps of hold that these notes gave after run 13,
whose worst pin read 2.2 ps, and the hold margin is now 4 ps.

The top's own sign-off, which times the tiles on their models with its own
extraction, reads +17.2 ps of setup on a loop path from ``u_tile_8`` to
``u_tile_4`` at SS, which is under the 20 ps margin. Flat timing of the same
build reads +23.1 ps on the loop at SS, so the loop holds with the tiles'
own netlists. A chip that times the block on the models alone should take
the flat figure for the loop.

Speed grade 1g16
----------------

Grade 1g16 runs ``core_clk`` at 860 ps (1.163 GHz), so seven copies serve
130.2 GBd. It is built with ``GRADE=1g16`` into ``build/1g16``, and its
hand-off folder, ``build/1g16/handoff``, holds the same views and spare lists with a
manifest of its own. Everything above holds for it except what this section
gives. Figures are from run 18, ``make signoff GRADE=1g16 THREADS=8
SIGNOFF_FLAGS=--record`` on a clean checkout of commit 3e39c82, and the
project's own checks on that build.

The grade is signed off at both levels (run 18). Its layout has a power
recovery stage on each level's routed database, which gives cells with slack
a smaller drive or a higher threshold voltage (run record 17); grade 1g05
has the same stage since run 18. The views below are those of that layout.

Outline, pins and power grid are those of grade 1g05, so one floorplan of a
chip serves both grades. The tile's netlist is grade 1g05's too; its layout
differs, with 11.7% of its cells in SLVT and 44.2% in RVT.

Clocks. ``fabric_clk`` and scan shift are unchanged. The tile alone has an
insertion delay of 161.5 to 172.2 ps at SS (skew 10.8 ps) and 98.0 to
107.0 ps at FF. Flat, the 35,025 registers of ``core_clk`` clock at 276.5 to
416.8 ps at SS (mean 403.9 ps). Port registers lie within 26.5 ps of their mean at every corner,
against 43 ps (5% of 860 ps). The registers' tree drives at most 32
registers a leaf (run record 18).
The tiles' clock tree and the registers' trunks are routed on M6 and M7.

Port budgets. The top's ports keep their budgets in picoseconds: symbols
380 ps, labels 430 ps, AHB-Lite half the fabric period. Crossings and the
core reset are bounded to one core period, 860 ps. Inside the tile, a path
metric input is due 350 ps after the mean clock arrival and an output leaves
within 130 ps (delay 704.2 ps).

Power and IR drop, TT, workload run of the testbench:

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade 1g05
     - Grade 1g16
   * - Power of one copy, SRAM estimates included
     - 373.2 mW
     - 430.4 mW
   * - Power of one tile
     - 17.12 mW
     - 19.88 mW
   * - Chip of 130 GBd
     - eight copies, 2,985 mW
     - seven copies, 3,013 mW
   * - Tile leakage at SS, 100 C (``make tile-leakage``)
     - 0.203 mW
     - 0.312 mW
   * - Static IR drop, top and tile
     - 1.78% and 0.25%
     - 2.07% and 0.28%

The drop stays within the top's 2.5% and the tile's 0.5%, and their sum
within 3%, on the same bump plan.

The tile's timing model against flat timing, ``make model-timing
GRADE=1g16``, in picoseconds (run 18):

.. list-table::
   :header-rows: 1

   * - Corner
     - Class
     - Check
     - Model worst
     - Flat worst
     - Most optimistic at one pin
   * - SS
     - Loop
     - setup
     - 33.6
     - 27.6
     - 14.4 (``pm_odd_in``)
   * - SS
     - Top to tile
     - hold
     - 86.8
     - 86.8
     - 7.2 (``bm_in``)
   * - FF
     - Loop
     - setup
     - 356.5
     - 356.4
     - 11.0 (``pm_odd_in``)
   * - FF
     - Loop
     - hold
     - 42.7
     - 43.0
     - 3.2 (``pm_even_in``)
   * - FF
     - Top to tile
     - hold
     - 28.6
     - 28.6
     - 1.7 (``scan_in``)

An integrator timing the grade on the models alone keeps 20 ps of setup and
7 ps of hold margin, up from 4 ps of hold in grade 1g05. In run 18 one pin
is over that hold margin: ``u_tile_5/bm_in[141]`` reads 7.20 ps optimistic
at SS, at 86.8 ps of hold slack in its class. At the pins with the least
hold the model and flat timing agree within 0.3 ps, and at FF, where hold
binds, no pin is over 3.2 ps. The check fails and the item is open (run
record 18): the pin falls there into a full adder's input, an arc that is
not unate, and the model writer gives that pin's falling hold constraint
near the mean of the register's two senses, 7.1 ps under the worse one at
every input slew. Other inputs that reach the tile's full adders can carry
the same optimism in hold; the rising sense reads within 1.4 ps. The top's own sign-off reads +8.6 ps of hold, so a chip that
adds skew at the block's clock port should time it flat.
