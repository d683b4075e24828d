Mutants after the fifth pass's RTL changes
==========================================

The RTL changes of this pass (the registered way selects, the registered
free flags and the bench's planted memory faults) drew a new set of
mutants. The run on commit ce30127 (``signoff run signoff/komarom_bank.toml
--only bench,coverage,mutants -j 4``, 892 s for the mutants) passed with
98.3% of lines and 97.6% of branches covered, 28 of 30 mutants caught over
all modules and 18 of 20 in control logic. The way 0 compare mutant that
survived at 17ea3af is caught now that ``test=bist`` plants stuck bits
through the SRAM models. Four mutants survived.

=====  ===============================================  ========  ==========================================
id     mutant                                           now       reason
=====  ===============================================  ========  ==========================================
23     ``komarom_datapath.sv:235``, priority between    caught    ``test=datapath`` queues 12 write-backs
       ``req`` and ``snp`` beat writes inverted                   and 12 fills for the same write bus and
                                                                  checks that they finish within 6 cycles
                                                                  of each other (51 and 50 cycles, 57 and
                                                                  43 under the mutant)
20     ``komarom_core_pkg.sv:137``, one bit of the      survives  the home flag of a ``snp`` lookup is
       home hash of ``snp`` lookups inverted                      read only for ``req`` lookups
94     ``komarom_egress_queue.sv:66``, second slot of   survives  the table holds its ``snp`` messages
       ``snp`` egress stuck empty                                 while a fill's flits are sent, so the
                                                                  slot never loads
109    ``komarom_transaction_table.sv:628``, a free     survives  only rewrites the fixed fields of a free
       entry's fields loaded without an allocation                entry, which nothing reads
=====  ===============================================  ========  ==========================================

Mutant 23 is the former survivor 22 of ``runs/mutants-01.rst``. We had
called the order of the two networks' writes free, but the mutant lets the
fills win every tie and leaves the write-backs about 14 cycles behind. The
interface now states that the two are written in turn (commit 4a2c4cf), and
the bench checks it (54bda0c). The run on 54bda0c caught 29 of 30 and 18 of
20, with survivors 20, 94 and 109.

Those three point at logic that no legal input reaches in this RTL, as in
the earlier run. A copy of the tree with an assertion for each of the three
arguments passed all 12 bench runs without one firing. That supports the
arguments but does not prove them, and the assertions were not kept. The
design is not changed to remove a mutant.

After the sixth pass's RTL changes
----------------------------------

The mutant sites are drawn from the synthesized netlist, so a changed RTL
draws a new sample. CI's function step on a clean clone of a1f5646 caught
29 of 30 and 17 of 20 (98.4% of lines, 97.6% of branches). Survivors 20 and
94 are those above, 107 is the former 109, and 109 is new:

=====  ===============================================  ========  ==========================================
id     mutant                                           now       reason
=====  ===============================================  ========  ==========================================
109    ``komarom_replication.sv:94``, the match of      caught    ``test=bist`` plants an owned line whose
       ``WORD_FINAL_FILL_SHARE`` stuck at 1 in                    directory entry keeps the replica bit,
       ``replica_next``: the bit is rewritten as                  then reads and writes it, and checks the
       ``fill`` on every operation that should keep               replica invalidations to both sharer
       it                                                         clusters ahead of any snoop (0274ca9)
=====  ===============================================  ========  ==========================================

Ordinary traffic cannot reach mutant 109, because every write clears the
replica bit and an owned line then never has it set. The new check fails
on ``tests/cases/mutant_replica_bit_dropped.patch``, which makes the same
change in the source (no ``REP_INV`` to banks 53 and 69), and passes on the
unmodified RTL. ``test=bist`` takes 54,425 cycles (54,017 before) and the
other 11 runs are unchanged.

CI's function step on a clean clone of 0274ca9 then caught 29 of 30 and 18
of 20 (98.4% of lines, 97.6% of branches), with survivors 20, 94 and 107,
the three argued above.
