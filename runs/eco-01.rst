ECO stage on a routed block
===========================

``flow/eco.tcl`` repairs the routed block on its extracted parasitics and
routes the changed nets again. It had never run on a routed database, so we
ran it on route-05, the routed database behind final-01 (setup WNS
-818.0 ps, hold -105.3 ps, 587 routing violations), in a folder of its own
on 8 threads. The design there is the old RTL, so the figures show what the
stage can do and where it stalls, not where the new block will land.

Parasitics
----------

The first run stopped at the first repair::

    [ERROR EST-0104] inconsistent parasitics state
    Error: eco.tcl, 32 EST-0104

The script called ``estimate_parasitics -placement`` before reading the
SPEF, meaning the nets that the repair changes to fall back on placement
estimates. This OpenROAD refuses to mix the two. With the SPEF alone
``repair_design`` runs, and the new nets fall back on wire-load models
(``EST-0027``), as the closing notes of ``signoff help`` say.

The second run's setup repair spent 20 minutes in its first iteration. A
stack sample showed it in ``Search::findArrivals`` and ``findRequireds``
after every move, on the full RC networks of 79,528 nets (1,032,054
segments, 1,850,177 coupling capacitors). Reading the SPEF with
``-reduce`` made the repair finish (run eco-01). ``flow/extract.tcl`` now
passes options through to ``read_spef``.

Repair on extracted parasitics
------------------------------

============================  ============  ==============  ============
figure                        route-05      after repair    run
============================  ============  ==============  ============
setup WNS, func SS and FF     -818.0 ps     -141.2 ps       eco-01, 2050c97
setup TNS                     -437.9 ns     -10.2 ns        eco-01, 2050c97
violating endpoints           2,830         311             eco-01, 2050c97
hold WNS                      -105.3 ps     +5.0 ps         eco-01, 2050c97
============================  ============  ==============  ============

``repair_design`` fixed all 1,061 slew and 19 load misses with 858
buffers and 312 resized cells in about five minutes, which alone took
setup WNS from -818 to -309 ps. ``repair_timing -setup
-max_iterations 300`` then resized 941 cells and cloned 9 in 1,172 s
(``RSZ-0062``: not every violation repaired), and hold repair added 2,115
buffers.

Incremental routing
-------------------

The repair moved or changed cells on 7,323 nets, whose wires the stage
removes before ``global_route -end_incremental``. That call did not
finish: after 80 minutes a stack sample still showed it in
``FastRouteCore::mazeRouteMSMD`` on one thread, rerouting the dirty nets
against the overflow of the crowded centre column. A third run (eco-02) with
``-allow_congestion -congestion_iterations 3`` on that call (7,653 nets,
after the signal wire figures of ``runs/parasitics-01.rst`` changed the
repair a little) was still there after 30 minutes and was stopped. So the
stage has repaired but not yet routed a block, and no detailed routing or
extraction after an ECO was measured.

The stage is meant for the last few violations, where the closing notes
saw 40 hold buffers route clean in 15 minutes. The changes of this pass
that should bring the routed block close enough for that are in
``runs/place-11.rst``: repair with margins and measured wire figures from
global placement on, a bounded setup repair after the tree, the BIST
compare beside each macro and a lower placement density. The bound on
the incremental routing's overflow passes stays in the stage, since it
does no harm, but it did not shorten this run.
