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
