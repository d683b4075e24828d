Fifth pass to global routing
============================

This pass started from the setup paths of groute-05, the best block of the
fourth pass (``runs/place-11.rst``), and fixed what they showed at the
cause: two RTL paths, the clock tree, the placement and the missing repair
on routed wire lengths. Each fix was judged at placement or global routing
on its own chain. Nothing was routed in detail, because setup is still far
from met at global routing.

The chain that the fourth pass's record calls place-13 (long-net wire
figures) ended with its session after the tree stage, at WNS -554 ps on
placement estimates with those figures, and was not carried on. The names
place-13 onward belong to this pass.

What the paths of groute-05 showed
----------------------------------

We timed groute-05's database at SS on global-route parasitics with
propagated clocks and grouped the 3,486 failing endpoints of ``clk`` by
register. The worst classes were:

=========================================  =========  ==========  ==========
endpoints                                  count      worst (ps)  mean (ps)
=========================================  =========  ==========  ==========
``u_datapath.data_q``                      242        -336        -155
``u_table.operation``                      76         -267        -204
``u_datapath.u_wayN.u_ram/wd_in`` (8)      1,250      -248        -50
mesh egress ``out_flit`` and ``tail_q``    1,100      -234        -183
``u_table.entry_q``                        442        -209        -120
=========================================  =========  ==========  ==========

Of the 300 worst paths, 73 ran from ``u_datapath.e1_valid_q`` through the
way select decode to the 256 ``data_q`` bits, and 212 started at a valid
bit of ``u_table.entry_q`` and ran through the OR trees of the table's free
flags (about 150 ps) into P2's commit decision. Every one of them also lost
about 100 ps to clock skew (launch at 536 ps, capture at 433 ps), and the
last stages of many were cells sized for placement wire lengths, such as an
``OR3x1`` driving 32 fF with a 510 ps slew.

What went in
------------

- RTL d6403ae: the way multiplexer's selects and the data register's load
  come from registers set a cycle ahead from what E1 and E2 will hold.
  The 12 bench runs keep their cycle counts.
- RTL 9313a5b and ce30127: the table's ``free_one`` and ``free_two`` come
  from registers loaded with a lookahead, checked against the old
  expression by an assertion in every bench run (it fires on
  ``tests/cases/free_flags_lookahead_wrong.patch`` in 7 of 12 runs). The
  cycle counts are unchanged.
- Clock tree: SLVT buffers (ee1bf33), then the hand-placed trunk of
  ``runs/cts-03.rst`` (2517af2).
- Timing-driven global placement (83e6e7b), after place-14.
- Repair on global-route parasitics (83e6563), after groute-07.

Placement and the first chain
-----------------------------

place-13 (commits d6403ae and ee1bf33, 8 threads) carried the first RTL
change and the SLVT buffers. place-14 ran the same netlist and grid with
``-timing_driven`` added to global placement, in a folder of its own.

===================  ===========  ===========
figure               place-13     place-14
===================  ===========  ===========
global placement     693 s        1,644 s
placement            1,331 s      1,807 s
setup WNS            -198.2 ps    -144.6 ps
setup TNS            -380.8 ns    -230.6 ns
hold WNS             15.8 ps      15.4 ps
instances            66,150       68,366
===================  ===========  ===========

Figures are the stages' own reports on placement estimates at SS.
Instances are counted without taps. Timing-driven placement had lost to
plain placement at a density of 0.6 (place-04 in ``runs/runs.csv``). At
0.4 it wins, so it went into the flow.

The chain of place-13 went on through its tree (cts-05) and global routing
(groute-06). The data register paths left the list of worst paths, but the
block read no better than groute-05 (-350.8 ps against -336.2 ps). The
tree still had a register skew of 114.7 ps and arrivals up to 531.8 ps on
placement estimates, and new worst paths appeared behind it: the array word
capture beside each way (``u_bist.word_select_q`` through a long wire to
``u_way1.u_compare.test_word``, -351 ps) and the write data of the data
macros (``allocate_way`` to ``u_way2.u_ram/wd_in``, -295 ps, ending in an
``AO21x1`` that drives 33 fF with a 537 ps slew).

Repair on global-route parasitics
---------------------------------

Placement repair sizes cells for the placement estimate, and the routes are
longer. Repair after global routing had been tried before on the router's
own estimates and given up, because every inserted buffer made the router
update its routes and congestion, and ``repair_design`` had not done a
thousand nets in fifteen minutes. This time the routing stage writes its
estimate out as a SPEF (``estimate_parasitics -global_routing
-spef_file``), and a new session reads it reduced and repairs on it like an
ECO, then routes the block again. Read in full, the first pass of setup
repair had not ended after 12 minutes; reduced, setup repair took 51 s.

On groute-06 (groute-07, 6 threads):

====================================  ===========  ===========
figure                                groute-06    groute-07
====================================  ===========  ===========
setup WNS on the SPEF before repair   -343.1 ps
after slew and setup repair           -187.7 ps
setup WNS after routing again         -350.8 ps    -273.8 ps
setup TNS after routing again         -454.2 ns    -426.2 ns
hold WNS (SS only in groute-07)       -23.9 ps     -10.1 ps
slew repair                                        169 nets, 159 buffers
setup repair                                       414 cells, 407 to SLVT
second global routing                              827 s
====================================  ===========  ===========

The repair promised -188 ps, and the new routes gave back 86 ps of it,
since the upsized cells route differently. It is now a stage of the flow
(``flow/groute_repair.tcl``).

The chain of place-15
---------------------

place-15 (commit 83e6e7b and the new tree of ``runs/cts-03.rst``, 8
threads) carried the registered free flags and timing-driven global
placement. Its tree stage (cts-06) read setup WNS -202.5 ps and TNS
-275 ns, hold -1.4 ps, with a register skew of 103.8 ps and insertion up to
512.7 ps on the platform's wire estimates. Its global routing and the new
repair stage were stopped by the end of the session, before they reported,
and the folder was lost with the machine. The chain runs again from
synthesis on the code of 76cf9fa (place-16 onward, below).
