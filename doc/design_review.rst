Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and again later from the requirements and the plan
alone. Each fault below was shown with a failing case. The fix is in the plan
and in the specification (``doc/plan.rst`` and ``doc/interface.rst``), and the
last column names the test or run that covers it. Bench runs are named by
their plusargs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A miss allocates in set 0x05 and writes tag macro 0 in P2, while a
       lookup of set 0x21 in P0 needs the same single port, so the write or
       the read is lost.
     - high
     - The P2 tag write rewrites the whole row from the P1 copy and owns its
       macro for that cycle. P0 issues for the other tag macro or a bubble.
       The lookup rate is measured with a mix that allocates nothing.
     - pipeline model; bench ``test=races``
   * - R2
     - Two banks each hold a memory fill at the head of ``rsp`` ingress whose
       reply needs ``rsp`` egress toward the other bank, with no credit. Both
       stall for good.
     - high
     - Every ``rsp`` flit is consumed without egress space. Fills write their
       reserved way and the reply is sent later from the table entry.
     - message model; bench ``test=deadlock``
   * - R3
     - A replica fill on ``rsp`` is overtaken by a write's invalidation on
       ``snp``, which finds nothing. The fill then installs old data.
     - high
     - Fills travel on ``snp``, in order with the invalidations, and are sent
       only when ``snp`` egress has room at P2.
     - message model; bench ``test=races``
   * - R4
     - Two cores of one cluster share a line and one writes. With "every
       other sharer cluster" snooped, nobody is, and the other core keeps a
       stale copy.
     - high
     - The writer's own cluster is snooped too, naming the writer, which
       keeps its copy.
     - message model; bench ``test=races``
   * - R5
     - A write snoops an agent first. Its core misses again and the local
       bank answers from a replica whose invalidation is still queued.
     - high
     - Replica banks are invalidated first, agents only after every replica
       acknowledgement.
     - message model; bench ``test=races``
   * - R6
     - Taking the bank from the low address bits, as the reference scheme
       does, puts all of a bank's lines in one set.
     - high
     - The home hash folds only address bits 43:13, so the set bits stay
       uniform in every bank.
     - bench ``test=races`` (home lines over all sets)
   * - R7
     - BIST after traffic overwrites dirty data and the closing sweep clears
       sharer vectors, leaving stale copies and lost data.
     - high
     - BIST is accepted only before the first credit return after a core
       reset, otherwise ``RING_ERROR``.
     - bench ``test=bist``
   * - R8
     - The router leaves reset a cycle before the bank and grants slots that
       the bank drops, so the bank's egress counter stays short.
     - medium
     - Egress counters reset to ``ROUTER_DEPTH``, the router returns only
       freed slots, and the bank sends nothing during its sweep.
     - bench ``test=resets``
   * - R9
     - A core reset clears the link stage and drops other tiles' link flits.
     - medium
     - The link stage has no reset and copies its inputs every cycle.
     - bench ``test=resets``
   * - R10
     - Three-flit write-backs and fills give one network a line every three
       cycles, and eight table entries give 0.22 memory fills a cycle.
     - medium
     - Lines in are measured with write-backs on ``req`` and replica fills on
       ``snp`` together. The table has 16 entries, and the memory round trip
       of the bench is stated.
     - bench ``test=workload`` figures
   * - R11
     - The macro views charge clock-pin energy and leakage on top of the
       stated SRAM power, so the SRAMs count five times over.
     - medium
     - The power check gets run-time copies of the macro views without power
       groups, and ``macro_mw`` carries the stated figures times the measured
       access rates.
     - power run of the full sign-off
   * - R12
     - Two macro groups and the centre column need 301 um, more than the
       298 um that 53% utilization gives.
     - medium
     - The bands are derived from the outline after the first synthesis.
     - floorplan check script

Second review
-------------

A second reading of the plan and the requirements, with nothing run, found
five more cases. Each held for the plan as written.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A read's data to core P is delayed on ``rsp`` while a write from
       another cluster snoops P's agent, which answers at once. P then keeps
       the old data as a valid copy, or with a delayed grant two clusters own
       the line.
     - high
     - An agent holds a snoop while a core of its cluster other than the one
       the snoop names has a request outstanding on the line, until that
       request's data, grant or retry arrives.
     - message model (``protocol_no_snoop_hold`` fails without the rule);
       bench agents follow it in every run
   * - S2
     - A home miss evicts a line whose replica bit is set. Only the agents
       are snooped, the replica survives untracked, and a later read in that
       cluster hits it after another cluster's write.
     - high
     - A victim with its replica bit set first gets ``REP_INV`` to the
       replica bank of every sharer cluster, and the agents are snooped only
       after all acknowledgements.
     - message model (two-line run); bench ``test=races``
   * - S3
     - An owner's write-back is in flight when a read from another cluster
       makes the line busy. A retried write-back loses the data, or a stale
       one is later taken as the new owner's.
     - high
     - A ``PUTX`` is never retried. One from the recorded owner of a busy
       line is taken, the agent answers the snoop with ``SNP_ACK_WB``, and the
       entry finishes only when both have arrived. The taken data counts as
       dirty.
     - message model; bench ``test=races``
   * - S4
     - BIST is accepted only before the first credit return, which comes 128
       cycles (about 15 ring cycles) after a core reset, too short a window
       for a tester to hit dependably.
     - medium
     - A ring-domain ``HOLD`` bit, writable while the core is in reset, keeps
       the bank from returning its first credits until it is cleared, so BIST
       can be started at any time before then.
     - bench ``test=bist``
   * - S5
     - Lookup B allocates in the same set one cycle behind allocating lookup
       A. B read the tag row before A's write and rewrites the whole row from
       its old copy, restoring the old tag in A's way. The plan replayed only
       lookups issued after the write.
     - high
     - The lookup of the same set that is in P1 during a tag write is
       replayed with its tag and directory writes dropped. Lookups issued
       later read the new row.
     - pipeline model (``pipeline_no_replay`` fails without the rule); bench
       ``test=races``

Model findings
--------------

The Murphi message model found four faults in the specification as first
written. Each is fixed in ``doc/interface.rst`` and kept in ``model/`` as a
variant that must fail.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - An agent that holds every snoop while its cluster has a request
       outstanding deadlocks an upgrade: the home's ``SNP_INV`` naming the
       upgrading core waits behind that core's own ``UPGR``.
     - high
     - A snoop that names the requesting core is never held.
     - ``protocol_hold_every_snoop``
   * - M2
     - A cluster's ``PUTS`` crosses another of its cores' ``GETS``. The home
       serves the read, then the ``PUTS`` removes the cluster from the
       sharers while a core still holds the line.
     - high
     - No ``PUTX`` or ``PUTS`` for a line while a core of the cluster has a
       request outstanding on it.
     - ``protocol_put_beside_request``
   * - M3
     - A ``PUTX`` taken before another core's read leaves the agent
       announcing a write-back with ``SNP_ACK_WB`` that the home already took,
       so the entry waits for ever.
     - high
     - Same rule as M2.
     - ``protocol_putx_beside_request``
   * - M4
     - A ``PUTX`` taken by a busy entry left the line marked clean, so a
       later eviction skipped the ``MEM_WR`` and the store was lost.
     - high
     - A ``PUTX`` taken by a busy entry counts as dirty data returned.
     - ``protocol_taken_putx_clean``

BIST change review
------------------

Commit 6a0555f moves the March compare and the array word into the macro
wrappers. Each wrapper compares its own reads against a registered copy of
the expected value and sends one registered fail bit to the sequencer, and an
array access keeps the addressed 32-bit word beside its macro. What the ring
sees of BIST and array access was meant to stay as it was. We reviewed the
change from the requirements, the plan, ``doc/interface.rst`` and the commit
alone, and tried to break it with probe simulations.

The probes ran in a scratch copy and are not part of the repository. Their
macro models can hold a stuck bit at a chosen row. The full-bank probes reuse
the bench's ring master and reference model in Verilator and were run on both
6a0555f and its parent, so a ring-visible difference shows up as a difference
in the logged ring answers. A four-state probe in Icarus drove the sequencer
and the fourteen wrappers alone.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - probe
     - cases
     - result on 6a0555f
   * - planted faults
     - A stuck bit in each macro kind at its first and last row and in data
       ways at rows 64, 128 and 200, which the tag or directory macros lack,
       each of these 14 runs followed by a clean one. A stuck bit in each of
       the 14 macros in turn. Two macros failing in one read, two failing
       rows in one macro, and faults that appear only in element 3 or only
       in the last read of the run (52 BIST runs in all).
     - Every ``BIST_RESULT`` and ``STATUS`` as expected. Each fail bit rose
       only in the compare cycles of its own fault, with the right row, and
       never outside a compare or after a run.
   * - every bit
     - One stuck bit at a time in each of the 256 bits of data way 0 and tag
       macro 9 and the 64 bits of directory file 13 (576 runs, four-state,
       starting from arrays that hold X).
     - Each fault recorded with its macro and row. No fail bit was unknown
       in any cycle.
   * - BIST after traffic
     - Traffic drained, then a core reset with ``HOLD`` set and three runs
       (clean, one fault, clean). A core reset in mid-traffic, then BIST.
       Array writes to all 14 macros, then BIST. Then 3,000 cycles of live
       traffic checked by the reference model, and every home line read
       back.
     - All passed. ``ARRAY_DATA`` read 0 after BIST, and so did the data and
       tag words written before it.
   * - resets in mid-run
     - A core reset after a failure was recorded, in element 0, in the drain
       and in the closing sweep, each followed by a run with a new fault. A
       ring reset in element 2, both resets together, and a ring reset while
       the ``BIST_CMD`` write was on the ring.
     - After every core reset ``STATUS`` read 0x01 and ``BIST_RESULT`` 0,
       and the next run recorded only its own fault. A ring reset left the
       recorded result in place once ``HOLD`` was set again.
   * - array access
     - Every word of a data, tag and directory row, words 2 to 7 of a
       directory row, the tag and directory row aliases, two ``ARRAY_DATA``
       writes with no new ``ARRAY_ADDR``, macros 14 and 15, access during
       BIST and during the closing sweep, and ``ARRAY_DATA`` after a core
       reset and after BIST.
     - As the interface describes, except for macros 14 and 15 (B1). Access
       during BIST and during the sweep answered ``RING_ERROR``.
   * - answer time
     - Every core-domain access of the array probe.
     - At most 9 ring cycles for an ``ARRAY_DATA`` write (8 on the parent),
       where 16 are allowed.
   * - bench
     - The 12 bench runs and the four-state reset check, on 6a0555f.
     - All passed (the reset check made 408 checks).

We found no stuck or missing fail bit and no stale result after either
reset. The ring logs of the two versions differed in four reads only. Two are
B1 and one is B2 below. In the fourth the parent was wrong and the change is
right. After a core reset the parent's row buffer still held the last row
read, and an ``ARRAY_DATA`` write with no new ``ARRAY_ADDR`` copied that
stale row into the addressed macro (0x44444444, written to word 4 of row 44 of
macro 2, appeared in word 4 of row 0 of macro 0). The change merges the word
into the addressed row instead.

Note that ``STATUS`` bit 3 stays set after the bank goes live, in both
versions, and the interface does not say when it clears. One traffic probe
expected it clear and failed on that alone. It passed once the expectation
was corrected.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - ``ARRAY_ADDR`` 0x0000003e (macro 14, row 3, word 0), then an
       ``ARRAY_DATA`` write of 0x5a5a000e. A read of ``ARRAY_DATA`` returns
       0, where the parent returned 0x5a5a000e and the new interface text
       says the written word is returned. Macro 15 behaves the same, because
       no wrapper holds a word for a macro number that does not exist.
     - low
     - The interface now states that macros 14 and 15 read 0, also after
       a write. The RTL is unchanged.
     - review probe only
   * - B2
     - ``ARRAY_ADDR`` 0x0000109b (directory file 11, row 9, word 1), a BIST
       run, then an ``ARRAY_DATA`` write of 0x5a5a5a5a with no new
       ``ARRAY_ADDR``. Word 0 of that row then reads 0xa0000000, the entry
       the closing sweep wrote, where the parent wrote 0 over it from its
       row buffer. The commit names this difference and the interface was
       rewritten to match, although the change was to leave ring-visible
       behaviour as it was.
     - low
     - None in the RTL. The new behaviour is the one the interface now
       states, and the parent's came from a row buffer whose contents after
       BIST the old text never defined. The interface text was changed
       to say so (ea9f89f).
     - review probe only
   * - B3
     - The bench never sees a failing BIST, because no bench run plants a
       fault. With the tag fail bits swapped in ``komarom_bank``
       (``{dir_fail, tag_fail[0], tag_fail[1], data_fail}``) ``test=bist``
       still passes, while a stuck bit in tag macro 8 is reported as macro 9
       and one in macro 9 as macro 8. The rule this change added to the
       interface, the lowest macro number when several fail in one read, is
       not tested either.
     - medium
     - Fixed in the bench (ed5f31e). ``test=bist`` plants a stuck bit
       through the SRAM models in data, tag and directory macros at their
       first and last rows and in two data macros in one read, and checks
       ``STATUS`` and ``BIST_RESULT``.
     - ``test=bist``, which fails on both patches
       (``tests/cases/bist_tag_fail_swapped.patch``,
       ``tests/cases/bist_compare_read_inverted.patch``)

BIST was not simulated on a netlist of this change. The commit's flop and
cell counts and its timing and routing claims were not checked.

Write register review
---------------------

Commit 0734c34 puts each macro group's granted write into a write register
and writes the macro a cycle after the grant, so that the grant no longer
drives the data pins of four macros. A read start is held while the
register holds a write to its way, and the grant no longer waits for the
second beat of a read. We reviewed the change from the requirements, the
plan, ``doc/interface.rst`` and the commit, worked the cases below by hand,
and ran directed simulations of the data path alone in Icarus on 0734c34
and on its parent. The directed runs were in a scratch copy and are not part
of the repository.

.. list-table::
   :header-rows: 1
   :widths: 6 44 10 22 18

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - A replica bank after a core reset has way 7 free in every set, so
       every ``REP_FILL`` that opens a set is written into way 7, two beats
       in every three cycles. A read of way 7 is held by the ready beat in
       the first two cycles and by the write register in the third, so it
       waits for the whole stream. In a directed run of 20 fills the read
       started in cycle 62, where the parent started it in cycle 10.
     - medium
     - A read that only the write register holds keeps new writes off its
       way for the next cycle (f24f875). The same run starts the read in
       cycle 11.
     - ``test=datapath``, which fails on 0734c34 (replica hits answered
       after 68 and 54 cycles) and passes on f24f875 (8 and 7 cycles).
   * - W3
     - Found while writing the test of W1 for memory fills. Their beats
       arrive on ``rsp`` into way 0 one a cycle with no head between
       fills, so a write to the way is ready in every cycle and the fix of
       W1, which acted only when the write register alone held the read,
       never fired. Read hits of way 0 answered after 36 to 65 cycles, at
       the end of the stream. This also held before 0734c34.
     - medium
     - A read that any write of its way holds keeps new writes off the way
       in the next cycle (4e38ccb).
     - ``test=datapath``, two memory fill streams into way 0, which fail on
       f24f875 and pass on 4e38ccb (hits after 8 to 15 cycles)
   * - W2
     - The registers' clock gates took the write grant as their enable.
       That is the late cone that the change moved off the macro pins, and
       a gate's enable is due before the registers' data (the grant-enabled
       gates of cts-01 missed by 186 ps).
     - medium
     - The gates open whenever a beat is staged (f24f875).
     - not measured on 0734c34; the chain of f24f875 is in
       ``runs/route-06.rst``

The cases that did not fail were a read of the same way and row right after
a write of beat 0 or beat 1 on each network, reads queued before a write
context, the reply read after memory fill beats, snoop data, two writes to
one group in consecutive cycles, BIST and array access (accepted only while
the bank is not live, when the register is empty), a core reset with a write
in the register, ``scan_en`` with the new gates, and ``pending_ways`` for the
victim choice. The assertion that no way is read and written in one cycle
held in every run.
