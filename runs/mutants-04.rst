Faults in the victim choice and the array write merge
=====================================================

Two one-line faults in the RTL passed all 12 bench runs on 0d6b506. Each
now has a test in an existing run, so the bench keeps its 12 runs, and the
RTL is unchanged. The faults are kept as patches that apply to ``rtl/`` with
``patch -d rtl -p1``.

.. list-table::
   :header-rows: 1
   :widths: 30 32 38

   * - patch
     - change
     - effect
   * - ``tests/cases/mutant_pending_any_slot.patch``
     - ``komarom_datapath.sv`` line 490, ``queue_valid_q[slot] &&`` becomes
       ``queue_valid_q[slot] ||``
     - every valid queued data job keeps its way out of P1's victim choice,
       whatever its set, and so does an invalid slot that still holds a read
       of the set being looked up
   * - ``tests/cases/mutant_merge_bit31_dropped.patch``
     - ``komarom_bist_compare.sv`` line 45, the row read of the words not
       selected narrowed to 31 bits
     - an ``ARRAY_DATA`` write of one word into a data way or tag macro
       clears bit 31 of every other word of that row

Victim choice
-------------

The Komarom-LLC bank interface (Home behaviour, Miss) lets a miss pass over
only the ways that a table entry holds or that a queued data read or write
of its own set still needs. The victim is then the invalid way of lowest
index, else the way of highest LRU rank. With the fault, a read hit of way 0
in set T that waits in the job queue for ``rsp`` credits moves the victim of
a miss in set S from way 0 to the next-oldest way.

The bench missed it because the model does not predict the victim. It only
refuses a ``MEM_RD`` for a line that the bank must still hold, and that
check is off once a set has had more than eight lines. The directed checks
on the victim (the LRU rounds of ``test=races`` and the egress hold cases of
``test=deadlock``) offer each miss after every earlier read has been
answered, so no data job waits when the miss is looked up.

The new test is the last block of ``test=datapath``:

1. ``victim_set`` fills a fresh set S. The first line, owned dirty by one
   cluster, goes to way 0 and ends at LRU rank 7. Seven lines read by a
   second cluster fill ways 1 to 7, and the one in way 1 ends at rank 6.
2. The router withholds ``rsp`` credits, and eight ``PUTS`` spend the
   bank's eight.
3. A home-cluster core reads a line in way 0 of another set (the first line
   of the memory fill streams). The test checks that the flit was taken and
   not answered 8 cycles after it reached the port, so its read is queued.
4. A ``GETS`` miss in S follows. Within 100 cycles the bank must send
   ``SNP_INV`` for the way 0 line to its owner's agent and none for the
   rank 6 line.
5. With the credits back, a read of the rank 6 line must hit (no
   ``MEM_RD``) and a read of the way 0 line must go to memory.

The queued read waits as long as the credits are withheld, so the gap
between the hit and the miss does not matter as long as the read is queued
first. One gap was run, and no sweep of gaps was needed. The block takes the
last set that ``fresh_set`` can give in this run.

On the unmodified RTL the ``SNP_INV`` of the way 0 line leaves 5 cycles
after the miss reached the port, and ``test=datapath`` passes in 6,572
cycles (6,300 before the block was added). With the patch it fails with 3
bench errors and no model errors::

  ERROR 6808.158 ns cycle 5790: victim choice: miss in set 124 with a read of way 0 in set 80 queued did not evict line afbee40ff00 of LRU rank 7
  ERROR 6808.158 ns cycle 5790: victim choice: miss in set 124 evicted line 9e76310bf00 of LRU rank 6
  ERROR 6923.406 ns cycle 5888: victim choice: line 9e76310bf00 of LRU rank 6 was read from memory after the miss

Array write merge
-----------------

Data ways 0 to 7 and tag macros 8 and 9 have no write mask. An array write
reads the row and writes it back with the addressed word replaced, and the
bank interface (Memory BIST and array access) requires the other words to stay
unchanged. With the fault, bit 31 of every word that was not addressed is
written as 0. March writes select every word, so BIST does not see it.

The array loop of ``test=bist`` writes patterns whose bit 31 is clear, and
checks the neighbouring word only while it is 0, so the fault passed.

The new checks run right after that loop, while the bank is still held and
not live. In data macro 6, row 200, and in tag macro 9, row 50 (set 114),
words 1, 4 and 6 are written with 0x80000000, 0xffffffff and 0xc5a39e17
xor the macro number, then word 2 with 0x0f1e2d3c, and all eight words are
read back. The written words are set back to 0 afterwards. These rows are
clear of the tag rows that the later parts of ``test=bist`` write, and word
0 is never written, so no stuck bit is planted.

The checks add 6,250 cycles to ``test=bist`` (293,069 to 299,319). That is
352 us of simulated time against the run's watchdog at 420 us. On the
unmodified RTL the run passes. With the patch it fails with 6 bench errors
and no model errors::

  ERROR 56206.300 ns cycle 47795: macro 6 row 200 word 1 reads 00000000, expected 80000000
  ERROR 56806.300 ns cycle 48305: macro 6 row 200 word 4 reads 7fffffff, expected ffffffff
  ERROR 57206.300 ns cycle 48645: macro 6 row 200 word 6 reads 45a39e11, expected c5a39e11
  ERROR 59426.300 ns cycle 50533: macro 9 row 50 word 1 reads 00000000, expected 80000000
  ERROR 60026.300 ns cycle 51043: macro 9 row 50 word 4 reads 7fffffff, expected ffffffff
  ERROR 60426.300 ns cycle 51383: macro 9 row 50 word 6 reads 45a39e1e, expected c5a39e1e

Runs
----

Every run was built by ``scripts/run_bench.sh`` (Verilator 5.046, 4 build
jobs, about 8 minutes a build) at ``+period_ns=1.176``. The patched RTL ran
in separate git worktrees of 0d6b506 with the bench of this change copied
in. That copy differs from the final bench only in one comment.

===================================  ====================  ====================================
RTL                                  runs                  result
===================================  ====================  ====================================
0d6b506                              all 12                12 passed, 4.02 s in total
0d6b506 with the victim choice       ``+test=datapath``    failed, the three errors above
patch
0d6b506 with the array merge patch   ``+test=bist``        failed, the six errors above
===================================  ====================  ====================================

Times of the 12 runs on the unmodified RTL:

====================  ======  ====================  ======
run                   time    run                   time
====================  ======  ====================  ======
``test=workload``     0.14 s  ``test=races``        0.12 s
``test=latency``      0.04 s  ``test=datapath``     0.09 s
``test=random`` 1     0.17 s  ``test=deadlock``     0.08 s
``test=random`` 2     0.13 s  ``test=resets``       0.06 s
``test=random`` 3     0.12 s  ``test=ring``         0.07 s
``test=random`` 4     0.32 s  ``test=bist``         2.52 s
====================  ======  ====================  ======

An earlier copy of the bench, which also differed in the text of one
message, was run in all 12 runs on each patched tree. Only
``test=datapath`` failed with the victim choice patch and only ``test=bist``
with the array merge patch, each with the same errors as above. With the
victim choice patch ``test=workload`` passed with 39.2 memory fills per 100
cycles against 41.0 on the unmodified RTL.

Both patches applied together to a worktree of c716e7c, the commit of
these tests, gave the same three errors in ``test=datapath`` and the same
first five errors in ``test=bist`` (the runner prints five). CI's function
step on a clean clone of c716e7c (``signoff run signoff/komarom_bank.toml
--only lock,design,bench,coverage,mutants``, 247 s) passed with the bench at
12 of 12 runs, 98.39% of lines and 97.61% of branches covered, and 29 of 30
mutants caught over all modules and 18 of 20 in control logic. Its
survivors are 20, 94 and 108, for the reasons in ``runs/mutants-03.rst``,
and mutant 106 is proved equivalent as before. The whole of CI (``.ci/run``
on that clean clone with an empty HOME) passed 9 of 9 steps. No simulator other than
Verilator was run, and the gate-level bench was not run for this change.

Weaknesses of the bench
-----------------------

- The model does not predict which way a miss evicts. Faults in the victim
  choice of full sets are found only where a directed test names the line
  it expects to be snooped or written back, as the LRU rounds, the egress
  hold cases and the new block do.
- The new block covers the part of the fault that acts on valid slots of
  another set. No test isolates an invalid slot that still holds a read of
  the set being looked up, and a fault limited to that part was not tried.
- With the fault, the last check of the block (the way 0 line read from
  memory) still passes, because the read of the rank 6 line misses and
  evicts way 0. That check is meaningful only on a correct RTL.
- ``test=datapath`` now takes all 128 sets through ``fresh_set``. A further
  test in that run that needs a fresh set will stop at the bound in
  ``fresh_set`` with a message.
- The array checks cover one data way and one tag macro, because all of
  them share one compare module. The directory register files have a write
  mask and are not part of these checks.
