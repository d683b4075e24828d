Mutants after the survivor tests
================================

The first mutants run that passed (commit 1d9e0b5) caught 26 of 30 mutants
over all modules and 17 of 20 in control logic, with seven survivors. The
bench then got a test for each survivor whose change shows at the ports.
The run on commit d817895 (``signoff run signoff/komarom_bank.toml --only
bench,mutants``) caught 27 of 30 and 18 of 20.

=====  ===============================================  ========  ==========================================
id     mutant                                           now       reason
=====  ===============================================  ========  ==========================================
7      ``komarom_replication.sv:42``, way 3 never       caught    ``test=races`` fills a set so that way 4
       looks free to a replica fill                               is the only free way and reads all four
                                                                  replicas back locally
102    ``komarom_datapath.sv:163``, set compare of      caught    ``test=datapath`` holds a PUTX's beats
       ``read_ahead`` inverted                                    behind a write's read of the line
6      ``komarom_bist.sv:287``, reset value of          survives  only disables the compare of data macro
       ``issued_q[1]``                                            1, and no fault can be planted in a macro
                                                                  from the ports
19     ``komarom_core_pkg.sv:127``, one bit of the      survives  the home flag of a ``snp`` lookup is
       home hash of ``snp`` lookups inverted                      never read, so no input shows it
22     ``komarom_datapath.sv:235``, priority between    survives  changes only which network's beat writes
       ``req`` and ``snp`` beat writes                            first; the order across networks is free
                                                                  and the lines-in rate is unchanged
94     ``komarom_egress_queue.sv:58``, second slot of   survives  the table holds its ``snp`` messages while
       ``snp`` egress stuck empty                                 a fill is under way, so this RTL never
                                                                  loads that slot
109    ``komarom_transaction_table.sv:573``, a free     survives  only rewrites the fixed fields of a free
       entry's fields loaded without an allocation                entry, which nothing reads
=====  ===============================================  ========  ==========================================

Survivors 19, 94 and 109 point at logic that no input can reach in this
RTL (an unread flag, an unused egress slot, an idle load). They are kept
as found, because a design change made only to remove a mutant is not
allowed here. Survivor 6 needs a macro model that can be given a fault,
which the bench cannot do without reaching inside the design.
