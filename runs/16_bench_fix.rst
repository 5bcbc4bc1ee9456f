Top bench: no step held across a join
======================================

Run 15 left grade 1g16's top at SIGNOFF OPEN on one run of the top
testbench. Its ``resets`` run (seed 5) sends four frames in one branch of a
fork beside a fabric sequence of about 927 ns in the other. The frames branch
ended on its last step, and nothing lowered ``sym_valid`` until the join. At
952 ps the frames take 975 ns and end last. At 860 ps they end 55 core cycles
before the join, and the design counts the held step 55 times as an orphan
step, as the interface specifies; the run's fixed count of 9 then fails
(*Motueka-TSD design review*, row D12). This run fixed the bench at that
cause, looked at every fork of the bench for the same hazard, ran every run
at four core periods, and signed both grades off again. The RTL and both
grades' layouts are unchanged.

The failing input
-----------------

Release 1.1's bench (commit ce4870d), every run on the RTL with the fabric
clock at 2.5 ns, one folder a period:

.. list-table::
   :header-rows: 1

   * - Core period
     - Runs passing
     - ``resets`` run
   * - 0.800 ns
     - 8 of 9
     - ``BENCH FAIL at 5001.551 ns: counter model at 0-0 and 146-146, the
       sequence gives 0 and 9`` (137 held steps)
   * - 0.860 ns
     - 8 of 9
     - ``BENCH FAIL at 5129.051 ns: counter model at 0-0 and 64-64, the
       sequence gives 0 and 9`` (55 held steps), as in run 15
   * - 0.952 ns
     - 9 of 9
     - passes
   * - 1.100 ns
     - 9 of 9
     - passes

The fix
-------

Every fork of the top bench was read for a branch that drives the symbol
port and can end before the other branch. Six such branches ended on a valid
step: the counter clear under 120 orphan steps (``framing``), the frame
beside a CTRL write and the three frames beside a late CTRL write
(``control``), the frame cut by a core reset and the four bypassed frames
beside the fabric reset (``resets``), and the 65,539 orphan steps beside the
counter reads (``saturate``). Only the fabric reset's held steps changed a
fixed expectation at the periods above; the others were held inside a core
reset, ran into a saturated counter or were read with no fixed count. Each
branch now ends with one idle cycle, and after each of the nine joins that
have a symbol branch, ``expect_symbols_idle`` fails the run if ``sym_valid``
is still high. That check does not depend on which branch ends first, so it
fails at any clock ratio.

The held steps at 860 ps had arrived partly while the fabric side was in
reset, which no other run covers. That case is now sent on purpose, after
the count of 9 is checked: five orphan steps sent once a 12-cycle fabric
reset is low, a check that they end inside it, and the counters expected at
exactly 0 and 14 two fabric cycles after the release. Every other
expectation and check is as it was; none was removed or widened.

The idle cycle at the join moves the resets run's later events by one core
cycle. The eight rounds of fabric resets during counter reads then no longer
met the one phase at which the core's acknowledge is still on its way when
the other counter's read starts, and one mutant of the sign-off draw, which
release 1.1's bench had caught, survived::

    survivor 92 (control): rtl/ahb_regs.v:76: u_regs.settle_count[2] stuck at 0

That mutant drops the four-cycle settle wait after a fabric reset. The first
round (fabric reset in the first cycle of the handshake, the other counter's
read queued at once) is now repeated across the phases of the core clock:
each attempt notes the phase of the first core edge after the fabric edge
that starts the request, in eighths of a core period, and the attempts go on,
up to 15 fabric cycles apart, until every eighth has been met three times
(cap 400). The mutant, applied by hand to a copy of the RTL, then fails the
run at 0.860 ns (3 errors), 0.952 ns (12) and 1.100 ns (32), each a counter
read returning the other counter's value. At 0.800 ns the core takes the new
request before the fabric reads the snapshot at every phase, so the read is
right and the run passes.

Checks seen to fail on a bad input:

* ``expect_symbols_idle``: the bench with the fabric reset fork's idle cycle
  removed fails the resets run at 0.952 ns and at 0.860 ns with ``sym_valid
  held high at the join of the fabric reset with bypassed frames``.
* The fabric-reset orphan case: with the fabric reset shortened to one
  cycle, the resets run fails at 1.100 ns with ``the orphan steps meant for a
  fabric reset outlasted it``.
* The phase sweep's bound: a first version with gaps of 0 to 4 fabric cycles
  met the fifth eighth of the period in none of 400 attempts at 0.952 ns
  (the read ends on the core's acknowledge, so each attempt's phase followed
  the one before) and failed the run; the gaps now reach 15 cycles.

Runs at four core periods
-------------------------

``make test-periods`` runs every run of the top bench at core periods of
0.800, 0.860, 0.952 and 1.100 ns with the fabric clock at 2.5 ns, and ``make
test`` now includes it. With the fixed bench (commit 1285d6a) all 36 runs
pass. The phase sweep took 50, 34, 43 and 37 attempts at the four periods.
No run failed at any period on another fixed expectation.

Sign-off
--------

Run 16 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` and ``make
signoff GRADE=1g16 THREADS=8 SIGNOFF_FLAGS=--record``, each on a clean
checkout of commit 1285d6a, where the sign-off command compared the
locked files (``excerpts/16_acs_tile_signoff.txt``,
``excerpts/16_motueka_tsd_signoff.txt``,
``excerpts/16_acs_tile_1g16_signoff.txt``,
``excerpts/16_motueka_tsd_1g16_signoff.txt``, and the project's own checks
in ``excerpts/16_own_checks.txt``). The two runs took 32 and 37 minutes, the
second beside the release run of grade 1g05. ``make handoff`` and ``make handoff GRADE=1g16`` then gathered
the 18 views of each grade.

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade 1g05
     - Grade 1g16
   * - Tile verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 27 checks
   * - Top verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks; bench 13 of 13, gatesim 18 of 18, coverage
       and mutants pass
   * - Mutant draw of the top
     - 50 of 50 caught (30 over all modules, 20 in control logic)
     - the same 50 caught
   * - GDS SHA-256, tile and top
     - 0752cf9e..., dc7f8686... (release 1.1's)
     - e8a40d1c..., c02241cb... (run 15's)
   * - Top setup, hold (sign-off)
     - +17.2 ps, +6.2 ps
     - +27.2 ps, +1.2 ps
   * - Flat loop setup (SS), hold (FF)
     - +23.1 ps, +43.3 ps
     - +48.5 ps, +42.2 ps
   * - Own checks
     - all pass; flow gate 19 passed, 3 pending (overflow)
     - all pass; flow gate 19 passed, 3 pending (overflow)

Both runs wrote the same figures as run 15 to ``signoff.csv``, which is
therefore unchanged: the layouts are the same, and the bench's recorded
figures (cycles of the workload run, steps a cycle, latency) come from the
workload run, which the fix did not change.

The release bars were applied to both tops on the same builds, each in a
folder of its own (``excerpts/16_release.txt``): ``signoff run
signoff/motueka_tsd.toml --release`` and ``signoff run
signoff/motueka_tsd_1g16.toml --release`` each gave SIGNOFF PASS, with 30
checks passing and the record check 21 of 21.

A clean-clone run of ``.ci/run`` with an empty ``HOME`` (``env -i``) passed
every step in 12 min 53 s at commit cf0539b, building and checking both
grades. Its function checks now include mutants and coverage of both grade
1g16 configurations (both pass), and its ``make test`` step ran the 36 runs
at four core periods and the 12 runs of both benches, all passing. That clone
had no locked files beside it, so its lock check read N/A.

Not run: ``--release`` on the tiles, whose benches did not change, so their
release runs stand (grade 1g05's tile in run 14, for release 1.1; grade
1g16's in run 15); further DRC draws of the tops, which runs 14 and 15 drew
three times each on the same layouts; the settle-wait mutant probe at other
seeds; the top bench at other fabric periods.
