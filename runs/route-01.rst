First pass to routing
=====================

This pass took the frozen RTL (commit db7e408) through scan, the clock
tree and global routing, on eight threads. Detailed routing was started on
the global route below and had not finished when the pass ended (its first
iteration took about 20 minutes), so ``flow/detail_route.tcl``,
``flow/final.tcl`` and the GDS rule have not yet run to the end, and no
``signoff run`` of the routed block exists.

Scan and placement
------------------

The floorplan swapped 10,963 flops to ``SDFHx1`` before sizing the core,
so the outline grew to 305.316 x 218.700 um at 53%::

    outline: cells 8185 um2, macros 26580 um2, core 303.156 x 216.540 um, die 305.316 x 218.700 um
    scan chains: lengths 720 721 721 720 721 721 720 721 721 720 721 721 720 721 721 139, 10810 core and 139 ring flops

Placement ended at -10.4 ps (TNS -38 ps) with ideal clocks, against -1.1
ps before scan (place-08).

Clock tree
----------

With the SRAMs on register-tree leaves, the core clock's latency at SS on
placement estimates ran from 212 to 534 ps. The tree stage repaired hold
only, and the mode stages repaired hold in ``bist`` and ``shift``::

    [INFO RSZ-0032] Inserted 8907 hold buffers.      (func, mostly the scan inputs)
    [INFO RSZ-0032] Inserted 639 hold buffers.       (bist, the SRAM inputs behind the BIST multiplexers)
    [INFO RSZ-0032] Inserted 1221 hold buffers.      (shift, 108 endpoints down to -255 ps)

The func stage saw the scan inputs' hold checks because the SDFH view
checks SI hold whatever ``scan_en`` holds. In ``shift`` both trees run on
``test_clk``, so the handshake registers between the ring and the core,
which are a bounded crossing in ``func``, became same-clock paths with
the two trees' latency between them (about 100 against 500 ps). The
stage ended with 75,660 cells besides 6,256 taps, 10,767 of them hold
buffers, and setup at -136.9 ps (TNS -18.4 ns), the table entries' clock
gate enables being the worst.

Global routing
--------------

The graded reserve of ``runs/groute-01.rst`` was kept. Fifty overflow
iterations at two to three minutes each had not ended after an hour, and a
run of twelve left 22 edges of overflow after 30 minutes, after which
``repair_design`` on the routed parasitics had not finished its first pass
over 80,000 nets in another 30 minutes. Both were stopped. The committed
stage runs five iterations and leaves the rest to detailed routing::

    M4    1188120    507839    42.74%    4 / 0 / 1050
    M6    1402233    742714    52.97%    5 / 0 / 2478
    Total 7867077   2873492    36.53%   13 / 7 / 3638
    tns max -107668.88
    wns max -396.49
    worst slack min -43.68

The worst setup paths are unrepaired long nets, for example BIST data
nets with 99.9 fF on a ``BUFx2_ASAP7_75t_SL`` and 437 ps of slew, which
``repair_design`` would resize or buffer. Timing repair on the routed block
is the next step, as an ECO stage.

==========================  ============  ============  ============
figure                      place         clock tree    global route
==========================  ============  ============  ============
setup WNS at SS (ps)        -10.4         -136.9        -396.5
setup TNS at SS (ns)        -0.04         -18.4         -107.7
hold WNS (ps)               +15.6         +8.9          -43.7
cells besides taps          63,638        75,660        75,660
overflow                                                3,638
==========================  ============  ============  ============

Clock-tree and placement slack use placement estimates, and the global
route column uses the routed parasitics. Hold at placement is with ideal
clocks.
