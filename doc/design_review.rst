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
