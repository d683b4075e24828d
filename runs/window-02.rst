BIST start and array access at the end of March
===============================================

Cause
-----

BIST leaves its drain state with a one-cycle done pulse. In that cycle the
BIST block is idle, so ``bist_running`` is low, while the sequencer is still
ready and takes the pulse as the start of the closing sweep. The core
registers accepted a ``BIST_CMD`` or array write decoded there, because
their condition was only ready, not live and no BIST running. The interface
(Memory BIST and array access) says that BIST ends with the directory
sweep, so the cycle still belongs to BIST.

An accepted array access then holds the macros' test select for its read,
or its merge and write, in the first cycles of the sweep. The sweep's
writes of rows 1 and 2 go nowhere, and those rows of all four directory
register files keep the zeros that March left: every entry invalid and all
eight LRU ranks 0. A second BIST start taken in that cycle runs March
beside the sweep, and ``STATUS`` reads 0x4 (BIST running, bank not ready).
With ``HOLD`` set no credit is returned, so the bank interface shows
nothing until the directory is read.

Fix
---

The core registers no longer accept a BIST start or array access in the
cycle of the done pulse. Their maintenance condition became ready, not
live, no BIST running and no done pulse (``komarom_core_regs.sv``). An
access decoded there is answered ``RING_ERROR``, as one decoded a cycle
earlier (drain) or later (sweep) already was.

The test
--------

``+test=bist`` gained these cases after the end-of-run writes, so the bench
keeps its 12 runs. Each step is one BIST run in a held bank, built by the
same task as the end-of-run cases. ``HOLD`` is set, the core is reset,
BIST is started once the sweep is done, and then one more access is sent
on the ring with its frame placed to the picosecond. Every step starts
where the edges of ``clk`` and ``ring_clk`` repeat their pattern (every
1,470 ns), so moving the frame by one core period moves its decode by
exactly one cycle.

The aim is measured, not assumed. The end-of-run cases already find the
frame time that hits the ready cycle after the closing sweep, and the done
pulse lies ``SETS`` + 1 cycles (129) before it. At each of two ring phases
(the frame moved by 0 and by half a core period) we first send ``STATUS``
reads at -2 to +2 core periods around the aim. In the steps around the
done pulse every write is refused on the mended RTL, because BIST runs in
the cycle before and the sweep in the cycle after. Answers alone therefore
cannot show that a sweep of writes crossed the pulse. The reads can,
because a ``STATUS`` read decodes in the same cycle as a write sent at the
same time:

===========================  ===========================
decode cycle                 ``STATUS`` bits 2:0
===========================  ===========================
drain (BIST running)         0x5
done pulse                   0x1
first cycles of the sweep    0x0
===========================  ===========================

A phase counts as crossing the pulse only when one step reads 0x1 with
0x5 on the step before and 0x0 on the step after. A phase without that
pattern fails, and no write is tried there. ``ARRAY_ADDR`` (macro 12, row
100, word 1), ``ARRAY_DATA`` (0x5a5aa5a5) and a second ``BIST_CMD`` write of
1 are then each sent at -2 to +2 cycles from the step that read 0x1.

Every step, the reads included, must then satisfy the first two checks
below, and every write step all of them:

- ``STATUS`` is polled without a pause until BIST and its sweep are over.
  No poll may show BIST running in a bank that is not ready (0x4) or the
  bank live, and the run must end with ``STATUS`` 0x09 under mask 0x1f and
  ``BIST_RESULT`` done and not failed.
- A refused write must leave the run its usual length (over within
  3 x ``SETS`` cycles of the answer, far less than a March of about 2,600
  cycles) and change nothing: ``ARRAY_ADDR`` and ``ARRAY_DATA`` read 0, as
  they do after a core reset and a BIST run.
- A taken array write must read back (``ARRAY_ADDR`` or ``ARRAY_DATA``).
- Rows 0 to 5 of macros 10 to 13 (both words), read through
  ``ARRAY_ADDR`` and ``ARRAY_DATA``, must each hold eight invalid entries
  of even parity whose LRU ranks are 0 to 7 once each.

The bench reads the directory on the ring only, because it must not reach
inside the design. A write taken in the done pulse leaves rows 1 and 2
unswept, as the runs without the fix show. By the same mechanism a write
taken s cycles later (s up to 2) would leave rows s + 1 and s + 2, so rows
0 to 5 cover every step. That is reasoned, not run, since no write after
the pulse was ever taken. The ``STATUS`` reads that find the done pulse send
no write and read no rows. A read-back lengthens its step by about 10.3 us
of simulated time, more than twice a step without it (4.4 us).

The 40 steps and 30 read-backs add about 485 us to ``+test=bist``, which
now ends at 837 us. Its watchdog went from 420 us to 1,000 us.

Runs
----

Built by ``scripts/run_bench.sh`` (Verilator 5.046) and run at
``+period_ns=1.176``. The RTL without the fix is the mended tree with
``tests/cases/bist_done_window_open.patch`` applied to ``rtl/``.

=====================================  ==================================
RTL                                    ``+test=bist``
=====================================  ==================================
mended, before the case was added      passes, 299,319 cycles, 352 us,
                                       2.5 s
mended                                 passes, 711,521 cycles, 837 us,
                                       5.8 s
without the fix                        fails: 10 bench errors, 0 model
                                       errors, 716,521 cycles, 843 us
=====================================  ==================================

With ``+verilator+noassert`` both runs print the same checks and the same
result, so no RTL assertion takes part (run on the build before the last
edit of the bench, which reworded two comments). The assertion that BIST's select is
never high in a live bank cannot fire here, because ``HOLD`` keeps the bank
out of traffic. The whole bench on the mended RTL passed, 12 of 12 runs
(7.2 s for all of them).

The ``STATUS`` reads found the done pulse at step 0 of the aim in both
phases (0x5, 0x5, 0x1, 0x0, 0x0 from step -2 to +2). The writes were
answered as follows, the same at both phases:

============  ==========================  ==========================
register      mended                      without the fix
============  ==========================  ==========================
ARRAY_ADDR    refused at -2 to +2         taken at 0, refused at the
                                          others
ARRAY_DATA    refused at -2 to +2         taken at 0, refused at the
                                          others
BIST_CMD      refused at -2 to +2         taken at 0, refused at the
                                          others
============  ==========================  ==========================

The 10 errors are two for each taken array write (rows 1 and 2 read back
on the ring) and one for each taken BIST start. The first of them::

  ERROR 411212.448 ns cycle 349671: ARRAY_ADDR 0 cycles from the done pulse, ring phase 0: directory row 1 on the ring: LRU ranks 0 0 0 0 0 0 0 0
  ERROR 412822.448 ns cycle 351040: ARRAY_ADDR 0 cycles from the done pulse, ring phase 0: directory row 2 on the ring: LRU ranks 0 0 0 0 0 0 0 0
  ERROR 484712.448 ns cycle 412171: ARRAY_DATA 0 cycles from the done pulse, ring phase 0: directory row 1 on the ring: LRU ranks 0 0 0 0 0 0 0 0
  ERROR 554672.448 ns cycle 471661: BIST_CMD 0 cycles from the done pulse, ring phase 0: STATUS 00000004, BIST running in a bank that is not ready

The taken BIST start left no row of 0 to 5 unswept, so only the ``STATUS``
poll catches it. All 10 errors come from the new steps, so every check
that ``+test=bist`` had before passed on the RTL without the fix.

Not covered
-----------

- The aim comes from the lead measured in the reset sweep and the end-of-run
  cases, so these cases run only if those found a taken write. Both phases
  hit the done pulse at the same step, because half a core period did not
  move the decode across a ``clk`` edge. The steps therefore do not show a
  frame that lands on the other side of the synchronizer's edge.
- The writes cover 2 cycles either side of the done pulse only. Later
  cycles of the sweep are refused by the ready bit, which the reset cases
  already cover, and the end-of-run cases cover the cycle after the sweep.
- Only ``HOLD`` set is stepped. With ``HOLD`` clear the same cycle is
  refused by the same condition, but the case does not run it.
- Only rows 0 to 5 of the directory are read. A fault that left a later
  row unswept would not be seen.
- ``STATUS`` reads at -2 to +2 around the aim cover an error in the aim of
  one cycle. A larger error fails the case instead of widening the search.
- The offsets assume the 10 ns ring period.
