Motueka-TSD interface
=====================

Motueka-TSD takes one dual-polarization 64-QAM symbol per lane per cycle from
the front end, finds the least-energy codeword of the 64-state rate-1/2 code
(generators 171 and 133 octal) for every 256-step frame, and sends the codeword
labels to the mapper. This document gives everything that is seen at the ports
and in the registers, for the top level ``motueka_tsd`` and for the hardened
partition ``acs_tile``. The numbers here are the ones the testbench checks.

LANES is 16. Every width below is written for LANES = 16 and scales with it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``core_clk``
     - in
     - Datapath clock, 952 ps (1.05 GHz) in functional mode, 5 ns in scan shift.
   * - ``core_rst_n``
     - in
     - Core reset, active low, asynchronous, at least 500 ps long. A reset
       synchronizer inside the block releases the core logic two
       ``core_clk`` edges after the port rises.
   * - ``fabric_clk``
     - in
     - AHB-Lite clock, 2.5 ns (400 MHz), asynchronous to ``core_clk``.
   * - ``fabric_rst_n``
     - in
     - AHB-Lite HRESETn, active low, asserted and released synchronously to
       ``fabric_clk`` and timed like the other AHB-Lite inputs.

The function and the access bounds below hold for ``core_clk`` from 0.8 to
1.1 ns with ``fabric_clk`` at 2.5 ns, and 5 ns on both in shift, with any
phase between the clocks. Other clocks are not supported.

Cycle numbering. In this document, "edge n" is a rising edge of ``core_clk``.
An input is sampled at an edge, and an output that is "driven from edge n"
changes just after edge n and is sampled by the receiver at edge n+1. The
testbench drives inputs shortly after an edge and samples outputs at the next
edge.

Symbol input (west edge)
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``sym_data``
     - in
     - 128
     - One symbol per lane. Lane l uses bits ``8l+7 .. 8l``.
   * - ``sym_valid``
     - in
     - 1
     - The word is a trellis step. There is no backpressure.
   * - ``sym_first``
     - in
     - 1
     - Step 0 of a frame. Read only with ``sym_valid``.

Each lane's byte holds four 2-bit natural-binary amplitude labels:

.. list-table::
   :header-rows: 1

   * - Bits of the lane byte
     - Amplitude label
     - Flipped by
   * - 1:0
     - X polarization, in phase
     - c1 on bit 1
   * - 3:2
     - X polarization, quadrature
     - c1 on bit 3
   * - 5:4
     - Y polarization, in phase
     - c2 on bit 5
   * - 7:6
     - Y polarization, quadrature
     - c2 on bit 7

An amplitude label a stands for the odd amplitude 2a+1 (1, 3, 5 or 7).

Framing rules
~~~~~~~~~~~~~

A frame is 256 valid steps. Steps need not be in consecutive cycles, and
``sym_valid`` can be low for any number of cycles inside or between frames.

* A valid step with ``sym_first`` high opens a frame and is its step 0.
* The next 255 valid steps without ``sym_first`` are steps 1 to 255. The
  frame completes with step 255 and is closed.
* A valid step with ``sym_first`` high while a frame is open (steps 0 to 254
  received so far, so also in the cycle where step 255 was expected) drops
  the open frame, adds one to ``SHORT_FRAMES``, and opens a new frame with
  this step as step 0. A dropped frame produces no labels and no other effect.
* A valid step without ``sym_first`` while no frame is open is an orphan step.
  It is dropped and adds one to ``ORPHAN_STEPS``.
* Enable and bypass are sampled with step 0 and hold for the whole frame.

After ``core_rst_n`` rises, symbols sampled at edges 1 to 7 are ignored and not
counted. The symbol sampled at edge 8 is the first that the block takes.
By then the core has loaded the enable and bypass values from the register
``CTRL``, so the first frame after a core reset uses the value that ``CTRL``
holds when ``core_rst_n`` rises. A later write follows the rule of Enable and
bypass.

Label output (east edge)
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``lab_data``
     - out
     - 32
     - Two label bits per lane. Bit 2l is c1 of lane l and bit 2l+1 is c2.
       Zero whenever ``lab_valid`` is low.
   * - ``lab_valid``
     - out
     - 1
     - The word is a label step.
   * - ``lab_first``
     - out
     - 1
     - Step 0 of an output frame. Only with ``lab_valid``.

Every completed frame that started with enable set leaves as one burst of 256
consecutive cycles with ``lab_valid`` high, step 0 first, whatever gaps the
input had. Steps leave in forward order. If the frame's last symbol was sampled
at edge n, step 0 of its labels is sampled by the mapper at edge n+267, and
step k at edge n+267+k. This latency of 267 cycles does not depend on gaps in
the input.

A frame that started with enable low is decoded in the same slot but leaves
nothing: ``lab_valid`` stays low for those 256 cycles. A frame that started
with enable and bypass high leaves with the same timing and ``lab_data`` all
zero.

Labels
~~~~~~

For each lane and frame, the block outputs the codeword labels (c1, c2) of
the path through the trellis that ends in state 0 after step 255 and has the
least total branch metric, with the tie rule below. The mapper XORs c1 onto
both X amplitude-label MSBs and c2 onto both Y ones.

State numbering. A state is the last six encoder inputs with the newest in the
most significant bit, so state s with input u goes to state (u << 5) | (s >> 1).
With the encoder register (u, m1 ... m6), where s = (m1 m2 m3 m4 m5 m6) and m1
is bit 5 of s:

* c1 = u ^ m1 ^ m2 ^ m3 ^ m6 (171 octal)
* c2 = u ^ m2 ^ m3 ^ m5 ^ m6 (133 octal)

A branch label is the 2-bit value {c1, c2}, so label 2 means c1 = 1 and
c2 = 0.

Branch metric. For branch label (c1, c2) and a lane's four amplitude labels,
the energy is the sum of (2a+1)^2 over the four labels after c1 is XORed onto
bits 1 and 3 and c2 onto bits 5 and 7. The branch metric is that energy less
the smallest of the four labels' energies. It lies between 0 and 160 and is
always a multiple of 16.

Path metrics. At step 0 the path metric is 0 for state 0 and 1,536 for every
other state. At each step, new state t = (u << 5) | j is reached from the two
predecessors 2j and 2j+1, each with its branch metric added. The smaller sum
survives. When the two sums are equal, predecessor 2j survives. Path metrics
are 13-bit modulo values. Two sums are compared by the sign of their 13-bit
difference, which is exact while they differ by less than 4,096.

Traceback starts from state 0 after step 255 and follows the survivors back to
step 0. The label of step k is the label of the surviving branch into the
state after step k.

AHB-Lite (north edge)
---------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ahb_hsel``
     - in
     - 1
     - Slave select.
   * - ``ahb_haddr``
     - in
     - 12
     - Byte address within the block's 4 KB window.
   * - ``ahb_htrans``
     - in
     - 2
     - IDLE and BUSY complete with zero wait and OKAY. NONSEQ and SEQ are
       transfers.
   * - ``ahb_hwrite``
     - in
     - 1
     - Write when high.
   * - ``ahb_hsize``
     - in
     - 3
     - Only word transfers (2) are supported.
   * - ``ahb_hburst``, ``ahb_hprot``, ``ahb_hmastlock``
     - in
     - 3, 4, 1
     - Not used. A burst is taken as single transfers.
   * - ``ahb_hready``
     - in
     - 1
     - The previous transfer on the bus has completed.
   * - ``ahb_hwdata``
     - in
     - 32
     - Write data, in the data phase.
   * - ``ahb_hrdata``
     - out
     - 32
     - Read data, valid in the last cycle of a read's data phase with OKAY.
       Zero otherwise.
   * - ``ahb_hreadyout``
     - out
     - 1
     - Low while the block inserts wait states.
   * - ``ahb_hresp``
     - out
     - 1
     - 0 for OKAY, 1 for ERROR.

A transfer is taken in a cycle with ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` all high. An ERROR takes the usual two cycles: the first
with ``ahb_hreadyout`` low and ``ahb_hresp`` high, the second with both high.
From the first ``fabric_clk`` edge that samples ``fabric_rst_n`` low until the
edge that samples it high, ``ahb_hreadyout`` is 1, ``ahb_hresp`` is 0 and no
transfer is taken. A transfer whose address phase is in the first cycle
after ``fabric_rst_n`` rises is taken normally.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - read, write
     - 0
     - Bit 0 enable, bit 1 bypass. Other bits read 0 and ignore writes.
   * - 0x004
     - ``STATUS``
     - read
     - 0
     - Bit 0 ``core_ready``: the core is out of reset, as seen from the
       fabric clock. A read returns ``core_ready`` as it is in the read's
       data phase. Other bits read 0.
   * - 0x008
     - ``SHORT_FRAMES``
     - read
     - 0
     - Bits 15:0, frames dropped because a frame start came before step 255.
       Saturates at 65,535. Other bits read 0.
   * - 0x00C
     - ``ORPHAN_STEPS``
     - read
     - 0
     - Bits 15:0, valid steps dropped outside a frame. Saturates at 65,535.
       Other bits read 0.
   * - 0x010
     - ``COUNT_CLEAR``
     - write, read as 0
     - 0
     - Writing 1 to bit 0 clears both counters. Writing 0 does nothing.

These transfers get an ERROR response and change nothing:

* any address other than the five above, including unaligned ones;
* any ``ahb_hsize`` other than 2;
* a write to ``STATUS``, ``SHORT_FRAMES`` or ``ORPHAN_STEPS``;
* a read of a counter, or a write of 1 to ``COUNT_CLEAR``, while
  ``core_ready`` is 0 in its address phase, or one under way when
  ``core_ready`` falls, which ends as Core reset during an access gives.

A transfer to another address or of another size, a write to a read-only
register and a counter read while ``core_ready`` is 0 in its address phase
answer with the two ERROR cycles at once.

``CTRL``, ``STATUS`` and a read of ``COUNT_CLEAR`` complete with no wait
state. A ``CTRL`` write takes effect at the end of its data phase, so a read in
the next transfer returns the new value. A write to ``COUNT_CLEAR`` always
inserts one OKAY wait state first, because bit 0 is only known in the data
phase. A write of 0 then completes with OKAY, and a write of 1 goes on to the
handshake below or to the ERROR response.

Counter reads and clears cross to the core clock and back through a
four-phase request and acknowledge handshake, with a two-flop synchronizer at
each end, and insert wait states until it completes (see Counter access time
below). A read returns a snapshot taken in one core cycle, so
``SHORT_FRAMES`` and ``ORPHAN_STEPS`` read back to back come from different
snapshots. A clear completes once the core has cleared both counters. An
orphan step or a dropped frame is counted at the ``core_clk`` edge after the
one that samples its symbol, and a clear acts at one ``core_clk`` edge
between its address phase and the end of its transfer. When a counter event
and a clear fall in the same core cycle, the clear wins and that event is not
counted.

Counter access time
~~~~~~~~~~~~~~~~~~~

A bus master sets its time-out from the worst case, so here are the bounds
for ``fabric_clk`` at 2.5 ns and ``core_clk`` anywhere from 0.8 to 1.1 ns,
with any phase between the two. A data phase counts from the cycle after the
address phase up to and including the cycle in which ``ahb_hreadyout`` is
high.

.. list-table::
   :header-rows: 1

   * - Transfer
     - OKAY wait states, at most
     - Data phase, at most
   * - Counter read, handshake idle
     - 6
     - 7 cycles, 17.5 ns
   * - ``COUNT_CLEAR`` write of 1, handshake idle
     - 7
     - 8 cycles, 20.0 ns
   * - Counter read or ``COUNT_CLEAR`` write of 1, at any time
     - 11
     - 12 cycles, 30.0 ns
   * - The same, ending in ERROR as Core reset during an access gives
     - 11, then the two ERROR cycles
     - 13 cycles, 32.5 ns

So ``ahb_hreadyout`` is never low for more than 12 cycles in a row. The
handshake is idle when the address phase is sampled at least five
``fabric_clk`` edges after the edge that ends the last counter read or clear,
after the edge at which ``core_ready`` rises and after the first edge that
samples ``fabric_rst_n`` high.
Until then, the acknowledge of the last handshake may still be on its way
back to zero, and a new request waits for it.

The bounds come from counting clock edges. The constraints let each crossing
take up to one core period, and a two-flop synchronizer passes a change at
the second or third edge of its own clock after the change arrives. The
request leaves the fabric side at the end of the address phase and reaches
the core within one core period. Its synchronizer passes it within three more
core periods, and the core registers the acknowledge one period after that.
The acknowledge then takes up to one core period back, so it arrives at most
six core periods after the address phase (5,712 ps at 952 ps, 6,600 ps at
1.1 ns), inside the third fabric cycle. The fabric synchronizer passes it by
the fifth fabric edge after the address phase, the slave leaves its wait
states at the sixth, and the data phase ends at the seventh. A clear spends one more cycle seeing its data first. A request
that must wait for the last acknowledge to fall starts up to five cycles
later, which gives the 12 cycles of the busy case.

In the simulator, with no delay on the crossings, the testbench's ``resets``
run sees at most 5 wait states with the handshake idle and 8 without.

The next table gives what the bus sees while ``core_ready`` is 0.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Response
   * - ``CTRL`` read or write, ``STATUS`` read, ``COUNT_CLEAR`` read
     - OKAY with no wait state, as usual. ``STATUS`` reads 0, and ``CTRL``
       keeps and takes its value.
   * - Counter read
     - ERROR at once, one cycle with ``ahb_hreadyout`` low and
       ``ahb_hresp`` high and then one with both high
   * - ``COUNT_CLEAR`` write
     - One OKAY wait state, then OKAY for a 0 or ERROR for a 1
   * - Counter read or clear already waiting when ``core_ready`` falls
     - See Core reset during an access

``ahb_hrdata`` is 0 in all of these cycles except the last cycle of an OKAY
read of ``CTRL`` or ``STATUS``. Once ``core_ready`` has risen again, the
next counter read waits for the handshake to settle within the bounds above
and returns the counts since the reset.

Core reset during an access
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A counter read or ``COUNT_CLEAR`` write of 1 that has not completed by the
first ``fabric_clk`` edge that samples ``core_ready`` at 0 ends with ERROR.
That edge starts the first of the two ERROR cycles, so no wait state follows
it, and the slave withdraws the transfer's request at the same edge. The
request then has no effect after the reset, for every pulse of
``core_rst_n``. A transfer that completed with OKAY at an earlier edge has
taken effect, and a clear whose request the core took before its reset has
cleared the counters, which the reset clears anyway.

The core takes a counter request only from edge 19 after ``core_rst_n``
rises, which is what keeps a withdrawn request from acting. The slave can
raise a request up to the edge at which ``core_ready`` falls. That edge is at
most one core period plus three fabric periods after ``core_rst_n`` falls,
allowing for the port's path and a synchronizer stage that resolves late, and
the withdrawal follows one fabric period later. The withdrawal reaches the core
within one core period and passes its synchronizer within four more, so the
core sees the request low from 4 x 2.5 ns + 6 core periods after the fall.
Edge 19 comes more than 18 core periods after the rise, and so more than
0.5 ns + 18 core periods after the fall, which is later for core periods of
0.80 ns and more. The window costs no access time. The slave raises no new
request until ``core_ready`` has risen and four more edges have passed, at
least seven fabric periods (17.5 ns) after the release, and edge 19 comes at
most 20 core periods after the release. For core periods up to 1.16 ns the
core therefore takes a new request no later than the derivation in Counter
access time allows, and the bounds there hold.

In the testbench, with no delay on ``core_rst_n``, the first edge that samples
``core_ready`` at 0 is at most three fabric periods after ``core_rst_n``
falls, and the testbench holds every counter read and clear to no wait state
from then on. Its ``resets`` run drops a core reset into each of the first
eight cycles of a read or clear and then reads the counters at the idle
bound.

Enable and bypass
~~~~~~~~~~~~~~~~~

The two ``CTRL`` bits cross into the core together. The core takes a new pair
once it has been steady for two core cycles, so a write of both bits can never
be seen half done. A frame whose step 0 is sampled 12 or more core cycles after
the ``CTRL`` write completes uses the new pair, counted from the
``fabric_clk`` edge that ends the write's data phase to the ``core_clk`` edge
that samples step 0. A frame that starts earlier
uses the old or the new pair, and which one is free. Writes during a frame
change nothing in that frame.

.. list-table::
   :header-rows: 1

   * - enable
     - bypass
     - Frame output
   * - 0
     - any
     - None, ``lab_valid`` stays low in the frame's slot
   * - 1
     - 0
     - Decoded labels
   * - 1
     - 1
     - All-zero labels with ``lab_valid`` and ``lab_first``

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

* ``core_rst_n`` alone: every frame in flight is lost, both counters clear,
  and the outputs go to ``lab_valid = 0`` and ``lab_data = 0`` and stay there
  until a new frame has completed. ``CTRL`` keeps its value, and the first
  frame after the reset uses it. How a counter read or clear ends while
  ``core_ready`` is 0, or when it falls, is given under Registers and in Core
  reset during an access. ``core_ready`` changes only just after a rising edge
  of ``fabric_clk``. It falls at the second edge after ``core_rst_n`` falls,
  or the third where the fall arrives inside a synchronizer stage's setup
  window, and every pulse of ``core_rst_n`` makes it fall. It rises at the
  third edge after ``core_rst_n`` rises, so it stays 0 for at least one
  fabric cycle.
* ``fabric_rst_n`` alone: ``CTRL`` returns to 0 and any pending counter
  access is dropped without a response (the bus is in reset). The core keeps
  decoding the frame in flight with its sampled enable and bypass, and later
  frames use the reset values as the rule above says. The counters keep their
  values. A clear already passed to the core may still act.

Decision memories
-----------------

Each lane pair keeps its decisions in two ``fakeram_256x128`` banks. The word
of step k is written at address k of the bank being written, and the banks
swap once a frame's step 255 has been written, so a dropped frame is
overwritten by the next frame in the same bank.

A bank is read only after a frame's step 255 has been written to it, as one
run of 256 reads on consecutive cycles from address 255 down to 0. Every word
of a run has been written since the bank's previous run. Nothing is read
before the first frame is complete or between frames. A core reset can stop a
run early, and that frame is lost like the others in flight.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - Shift when high. Low in functional mode.
   * - ``scan_in``
     - in
     - 17
     - Chain inputs. Chains 0 to 15 are on ``core_clk``, chain 16 on
       ``fabric_clk``.
   * - ``scan_out``
     - out
     - 17
     - Chain outputs.

The chains are inserted by the layout flow. In the RTL, ``scan_out`` is tied
low. The scan flops have only an inverted output, so a chain may invert the
data it shifts. Both clocks run at 5 ns during shift. The reset synchronizers
are not on any chain.

ACS tile partition
------------------

``acs_tile`` is the hardened partition, placed 16 times. Tile k holds
butterflies k and k+16 for all lanes, so its states are k, k+16, k+32 and k+48.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Core clock.
   * - ``core_rst_n``
     - in
     - 1
     - Synchronized core reset, active low, synchronous.
   * - ``ctl_step``
     - in
     - 1
     - ``bm_in`` carries a valid step.
   * - ``ctl_first``
     - in
     - 1
     - The step is step 0 of a frame.
   * - ``cfg_origin``
     - in
     - 1
     - Strap, high only on tile 0, whose even predecessor input carries
       state 0.
   * - ``bm_in``
     - in
     - 512
     - Four branch metrics a lane, 8 bits each. Lane l, slot i at bits
       ``32l+8i+7 .. 32l+8i``.
   * - ``pm_even_in``
     - in
     - 416
     - Path metrics of states 2k and 2k+32. Lane l: state 2k at bits
       ``26l+12 .. 26l``, state 2k+32 at ``26l+25 .. 26l+13``.
   * - ``pm_odd_in``
     - in
     - 416
     - States 2k+1 and 2k+33, laid out the same way.
   * - ``pm_lo_out``
     - out
     - 416
     - States k and k+32, laid out the same way.
   * - ``pm_hi_out``
     - out
     - 416
     - States k+16 and k+48.
   * - ``dec_out``
     - out
     - 64
     - Decisions. Lane l at bits ``4l+3 .. 4l`` for states k, k+16, k+32 and
       k+48, in that order. A 1 means that the odd predecessor survived.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - Four scan chains, inserted by the layout flow.

Branch metric slots. With L the label of butterfly k from its even predecessor
(c1 = k4 ^ k3 ^ k2 and c2 = k3 ^ k2 ^ k0 over the bits of k), slot 0 carries
the metric of label L, slot 1 of L ^ 3, slot 2 of L ^ 2 and slot 3 of L ^ 1.
The top wires each tile's slots in that order, so the tile itself does not
depend on k. Inside the tile:

.. list-table::
   :header-rows: 1

   * - New state
     - Even candidate
     - Odd candidate
   * - k
     - PM(2k) + slot 0
     - PM(2k+1) + slot 1
   * - k+32
     - PM(2k) + slot 1
     - PM(2k+1) + slot 0
   * - k+16
     - PM(2k+32) + slot 2
     - PM(2k+33) + slot 3
   * - k+48
     - PM(2k+32) + slot 3
     - PM(2k+33) + slot 2

Timing. ``bm_in``, ``ctl_step`` and ``ctl_first`` are registered at the tile's
input. The path metric and decision registers update one edge later, and only
when that registered ``ctl_step`` is high. With the registered ``ctl_first``
high, the tile replaces the predecessor metrics by the start values (0 for
state 0 when ``cfg_origin`` is high, 1,536 for all others). ``pm_*_out`` and
``dec_out`` come straight from those registers, and ``dec_out`` holds the
decisions of the last valid step.

Bus map. Tile k sends ``pm_lo_out`` to tile k >> 1 and ``pm_hi_out`` to tile
(k >> 1) + 8. There it arrives as ``pm_even_in`` when k is even and
``pm_odd_in`` when k is odd. Tiles 0 and 15 feed themselves.
