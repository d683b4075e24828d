BIST start and array access where the bank goes live
====================================================

Cause
-----

The core registers accepted a ``BIST_CMD`` or array write in their decode
cycle whenever the bank was ready, not live and running no BIST. The
sequencer, in the same cycle, took the bank live if ``HOLD`` was clear and
no BIST ran. Neither saw the other's decision, and the registered start
reached the BIST block a cycle later, when the bank was already live. With
``HOLD`` clear the sequencer is ready and not live for exactly one cycle,
cycle 131 after ``rst_n`` rises, and again for one cycle after every BIST
closing sweep. A ring write driven 122 or 123 ``clk`` cycles after ``rst_n``
rose (which of the two depends on the ring clock's phase) was decoded in that
cycle, answered ``RING_OK`` and run in a live bank. ``STATUS`` then read
0x7, BIST ran for about 2,960 cycles while the bank took flits, and the
assertion "BIST select high in a live bank" fired.

Fix (7b7f670)
-------------

The core registers raise ``claim`` from the decode cycle of an accepted
BIST start (a write of 1) or array write until BIST runs or the array
access is done, and the sequencer does not go live while ``claim`` is high.
A BIST start taken in the last ready cycle therefore holds the first
credits back until BIST and its closing sweep are done, and an array access
until it is done. This also covers ``HOLD`` falling in the cycle after an
access was taken, since the claim lasts until ``bist_running`` or the
array's busy flag takes over. The Credits section of the interface states
the delay.

The test
--------

``+test=bist`` now runs the BIST tests and then these cases, all with
``HOLD`` clear and a core reset for each write:

- a ``BIST_CMD`` write of 1 at each offset from 110 to 140 ``clk`` edges
  between ``rst_n`` rising and the ring frame, at two ring clock phases
  half a core period apart;
- ``ARRAY_ADDR`` writes at the same offsets and both phases, and
  ``ARRAY_DATA`` writes at one phase;
- a second ``BIST_CMD`` write at -4 to +4 cycles around the end of a
  first BIST run's closing sweep, placed to the picosecond by holding the
  ring clock low once.

Each case starts where the edges of ``clk`` and ``ring_clk`` repeat their
pattern (every 1,470 ns), so the offsets step by exactly one core cycle. A
refused write must leave the first credit on its usual cycle and ``STATUS``
at 0x3 (0xb after BIST). A taken BIST start must find no credit yet and
``STATUS`` running and not live, no ``STATUS`` poll may show the bank live
while BIST or its sweep is on, and the first credit must follow the last
poll that showed either. A taken array write must push the first credit
later than usual. Every sweep must take at least one write.

Runs
----

Built by ``scripts/run_bench.sh`` (Verilator) and run at
``+period_ns=1.176``, ``+test=bist`` with and without Verilator's
``+verilator+noassert``, so that the bench's own checks are seen apart from
the RTL assertion.

=======================================  ==================================
RTL                                      ``+test=bist``
=======================================  ==================================
7b7f670 with                             fails: 15 bench errors with the
``tests/cases/bist_window_claim_cut.``   assertion off; with it on, the
``patch`` (the sequencer ignores         assertion stops the run
``claim``)
7b7f670                                  passes, 293,069 cycles, 3.9 s
=======================================  ==================================

The 15 errors of the patched RTL: four for each ``BIST_CMD`` sweep at
offset 123 (the write taken with the first credit already out, ``STATUS``
0x7 just after it and again during BIST, and the first credit before the
last busy poll), one for each of the three array sweeps at offset 123 (the
first credit on its usual cycle), and four for the second write at step 0
of the end-of-run cases. On 7b7f670 exactly offset 123 is taken in every
sweep, and step 0 at the end of a run.

The whole bench passed on 7b7f670 in ``signoff run --only
lock,design,bench`` before the case was added (17 of 17 items). The first
version of the case was a thirteenth bench run (``+test=bist_window``),
which the ``design`` check refuses (at most 12 runs), so it was folded into
``+test=bist``, whose watchdog allows 420 us. That first version also failed
on 9a7a41a, before the fix, with the same 15 errors.

After final-09's sign-off runs had built their benches, the answer checks
were gathered into two shared tasks, which changed only the wording of two
messages. The bench then ran again as above: 293,069 cycles on 7b7f670, and
the same 15 errors with the patch and the assertion off.

Not covered
-----------

- The array cases see only that the first credit comes late. The ports do
  not show that the access ended before the bank went live, so that rests
  on the RTL assertion, which the runs keep on.
- ``HOLD`` set and then cleared just at the first credit return, and an
  array access at the end of a BIST run, are not stepped.
- The end-of-run writes are aimed from the lead measured in the reset
  sweep and cover only 4 cycles either side. A sweep that takes no write
  fails.
- The offsets assume the 10 ns ring period.
