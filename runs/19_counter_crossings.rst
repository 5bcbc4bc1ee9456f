Counter handshake crossings
===========================

Two faults sat in the crossings of the counter handshake. ``core_ready`` fell
into the AHB-Lite slave straight from ``core_rst_n``, and the clear and
select bits that the core reads with a request changed while the core could
still act on it. This run mends both in the RTL and builds the tops of both
grades again from synthesis. The tiles' inputs did not change, and their GDS
and DEF came out as release 1.4's. Every figure below comes from ``make
signoff THREADS=8 SIGNOFF_FLAGS=--record`` and ``make signoff GRADE=1g16
THREADS=8 SIGNOFF_FLAGS=--record`` on a clean checkout of commit 06e34c1,
unless it names another build.

Cause
-----

``u_core_ready`` was a reset synchronizer on ``fabric_clk``. Its asynchronous
clear dropped both stages the moment ``core_rst_n`` fell, so only the rise was
synchronized. The slave used ``core_ready`` in its address decode, its settle
counter and its state machine, and drove it onto ``ahb_hrdata[0]`` in a
``STATUS`` read. A fall late in a fabric cycle therefore changed the read data
less than half a period before the master sampled it, and a fall near an edge
could split the state flops.

The locked top testbench now checks that the AHB-Lite outputs hold through
the second half of every fabric cycle. On the RTL before the mend (commit
7704ee3, the bench taken from the locked set) its ``resets`` run failed at
all four core periods of ``make test-periods``:

.. code-block:: text

   BENCH FAIL at 10489.051 ns: AHB-Lite outputs changed in the second half of the cycle: hrdata 00000001 to 00000000, hreadyout 1 to 1, hresp 0 to 0

The slave cleared ``count_clear`` and ``count_select`` in its fabric reset and
wrote them in the address phase of every counter read. The core reads both
with no flop of its own, so a fabric reset that abandoned a request, or a
counter read in the first cycle after the reset, could change them inside the
window in which the core still acts on that request. A simulation without
delays shows that only as a change of the pair, which the new own check
``make check-count-hold`` looks for.

Mend
----

* ``rtl/ready_sync.v``: a hold flop on ``fabric_clk`` that ``core_rst_n``
  clears at once and that loads 1 at the first edge after the release,
  followed by a two-flop synchronizer. ``core_ready`` falls at the second
  fabric edge after ``core_rst_n`` falls and rises at the third after it
  rises (the second before). A pulse between two fabric edges still makes it
  fall.
* ``rtl/ahb_regs.v``: the pair changes only at the edge that raises
  ``count_request``, and the fabric reset leaves it alone. A read that waits
  for the last handshake to settle keeps its select bit in ``want_select``.
* ``rtl/sym_input.v``: the core takes a counter request from edge 19 after
  the release (edge 8 before). The slave withdraws a request only once it
  sees ``core_ready`` low, which can now come after a short core reset has
  ended, and the longer window covers that for every core period from
  0.80 ns. *Motueka-TSD interface*, section Core reset during an access,
  gives the derivation.
* The func SDC's note on ``core_rst_n``, the crossing reasons in the top's
  sign-off configurations, the interface, the plan and the integration notes
  follow.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Before the mend (7704ee3)
     - After
   * - Locked top bench, ``resets`` run, core periods 0.800 to 1.100 ns
     - fails at all four
     - passes at all four, every other run too
   * - ``make check-count-hold`` at 0.800, 0.952 and 1.100 ns
     - 9 of 81 scenarios pass at each period
     - 81 of 81 at each period
   * - Counter wait states in the ``resets`` run at 0.952 ns
     - at most 8, 5 with the handshake idle
     - the same
   * - Sign-off ``crossings``, top
     - 6 of 6
     - 6 of 6, with the new reasons
   * - Sign-off ``mutants``, top, grade 1g05
     - 
     - 50 caught, 3 equivalent, 2 set aside, no survivor

The own check fails on the old RTL for the reason the mend addresses. The
first failures read:

.. code-block:: text

   FAIL clear_reset_0_then_short_try_0: count_clear 1 count_select 0 became count_clear 0 count_select 0 at 131.551 ns, an edge where count_request went 1 to 0 (fabric_rst_n 0) (and 1 more)
   FAIL short_reset_0_then_orphan_try_0: count_clear 0 count_select 0 became count_clear 0 count_select 1 at 634.051 ns, an edge where count_request went 0 to 0 (fabric_rst_n 1)

A probe of the request window found a weakness of the benches. With the window
cut back to edge 8 in a copy of the RTL, the locked bench's ``resets`` run
still passes at 0.800, 0.952 and 1.100 ns. In a simulation without delays the
slave withdraws a request three fabric periods after the fall at the latest,
and the request synchronizer passes that at once, so a request taken at edge 8
is taken before any event has been counted and clears nothing. The window
rests on the derivation, and ``tb/pending`` lists the weakness.

``tb/pending`` now holds the locked list, whose first row lets the project
list any item, and the project's rows that stood in ``signoff/pending``.
Sign-off stopped with ``SIGNOFF ERROR: there are two lists of open items``
while both files were there.

Layout
------

A new run, not an ECO: the tops of both grades were built again from
synthesis, and no ECO script or patch was written. The tiles rebuilt byte for
byte: tile GDS SHA-256 ad5c259d... (1g05) and a044865b... (1g16), as in
release 1.4. A second build in the working tree gave the same top GDS and DEF
as the clean checkout (1g05 GDS ae99cab2..., DEF 4d20f10d...).

.. list-table::
   :header-rows: 1

   * - Grade 1g05, top
     - Run 18 (3e39c82)
     - Run 19 (06e34c1)
   * - Sign-off setup, hold
     - +24.2 ps, +12.4 ps
     - +19.6 ps, +10.5 ps
   * - Flat loop setup (SS), every path hold (FF)
     - +27.7 ps, +8.9 ps
     - +11.4 ps, +8.9 ps
   * - Port register skew from the mean
     - 25.3 ps
     - 34.9 ps
   * - Placed cells, top
     - 19,186
     - 19,244
   * - Power, workload, TT, a copy
     - 373.2 mW
     - 373.3 mW
   * - Global-route edges over capacity
     - 18, 9, 42, 42
     - 20, 16, 40, 40
   * - Flow's own setup at SS
     - met
     - -17.7 ps, pending

The flow's own views read -17.7 ps from ``sym_first`` to
``u_input.step_count[0]``. That session counts the input budget from
``u_bmu_0.g_lane[11].metric_high[7]``, clocked at 439.3 ps, while sign-off
reads the same path at +26.4 ps and every path of the top at +19.6 ps or
more. The power recovery stage, which reads both corners, ended at +14.5 ps.
The path carries five hold buffers, about 170 ps at SS, and a BUFx2 that
drives 22.9 fF at a 185 ps slew. It stays a pending row of the flow gate.

.. list-table::
   :header-rows: 1

   * - Grade 1g16, top
     - Run 18 (3e39c82)
     - Run 19 (06e34c1)
   * - Sign-off setup, hold
     - +15.8 ps, +8.6 ps
     - +14.5 ps, +7.7 ps
   * - Flat loop setup (SS), every path setup (SS) and hold (FF)
     - +27.7 ps, +21.6 ps, +9.3 ps
     - +39.3 ps, +19.6 ps, +9.3 ps
   * - Port register skew from the mean
     - 26.5 ps
     - 19.9 ps
   * - Placed cells, top
     - 22,730
     - 22,058
   * - Power, workload, TT, a copy and seven copies
     - 430.4 mW, 3,013 mW
     - 429.3 mW, 3,005 mW
   * - Global-route edges over capacity
     - 135, 108, 108, 108
     - 41, 22, 22, 5
   * - SLVT share, top, routed
     - 9.0%
     - 8.4%

Grade 1g16's overflow fell with this placement, as run record 18 found it
moves between builds. The tile model comparison of grade 1g16 still fails
at the same tile input, now in another copy: 7.19 ps of hold optimism at SS
at ``u_tile_11/bm_in[141]`` against the 7 ps margin (7.20 ps at
``u_tile_5/bm_in[141]`` in run 18). The tile did not change, and the cause
is the one run record 18 gives.

Sign-off
--------

All four levels gave SIGNOFF PASS: 27 checks at each tile, 29 at each top,
with the lock compared. Verdict lines are in ``excerpts/19_*_signoff.txt``
and ``runs/signoff.csv`` holds the recorded figures.

Every check of the project's own passed in grade 1g05. In grade 1g16 all
passed except the tile model comparison above (``excerpts/19_own_checks.txt``):
equivalence of both routed netlists, the floorplan check, scan shift through
35,044 flops, the four-state reset run, the counter pair hold check, flat
timing, the clock report, the grade limits check and the flow gate, whose
misses are the pending rows.

``.ci/run`` on a clean clone of f60754b with an empty ``HOME`` passed every
step in about 17 minutes, building and checking both grades. Its four top and
tile GDS carry the sums of the sign-off build (1g16 top GDS 8ff61652...).

``make handoff`` and ``make handoff GRADE=1g16`` on the same build gathered
20 views each. Not run on this build: ``--release``, the DRC deck's draws with
``--seed 2`` and ``--seed 3``, and ``make hop-slew``.

Sign-off at f576059
-------------------

Commit f576059 changed the interface, integration notes and plan, and the
comment at the head of ``rtl/ahb_regs.v``. Synthesis gave both grades' top
netlists byte for byte as before, so every later stage stood. On a clean
checkout of it, ``make signoff THREADS=8`` and ``make signoff GRADE=1g16
THREADS=8`` without ``--record`` gave SIGNOFF PASS at all four levels, with
28, 30, 28 and 30 checks passed. The extra one at each level is the record
check, which found every figure within 2% of ``runs/signoff.csv``. All four
GDS and both top DEF carry run 19's sums, and the own checks gave the same
results, grade 1g16's tile model comparison failing again at 7.19 ps
(``excerpts/19_f576059_signoff.txt``).
