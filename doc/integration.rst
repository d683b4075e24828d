Integration notes
=================

The bank is one tile of a 128-bank array. These notes give what the chip
around it must provide and what it can rely on. The outline is that of the
frozen RTL (run place-09). The block is globally routed but not yet
detail-routed or signed off, so its timing figures may still move. The
flow's last stages write the GDS, netlist and SPEF (``make final gds``).
The block's own LEF abstract and Liberty timing views are not built yet.

Outline and pins
----------------

The die is 305.316 x 218.700 um (66,773 um2) with the core 1.08 um inside
it on every side. Signals use M1 to M7. M8 and M9 belong to the power grid alone, so the
chip routes nothing of its own over the block on those layers without
leaving room for the straps.

=====  ==============================================  ============
edge   pins                                            layers
=====  ==============================================  ============
north  ``mesh_*`` of all three networks, ``clk``,      M5, M7
       ``rst_n``
west   ``link_west_in_*``, ``link_west_out_*``, at     M6
       mid-height
east   ``link_east_in_*``, ``link_east_out_*``, at     M6
       mid-height
south  ``ring_*``, ``test_*``, ``scan_*``,             M5, M7
       ``cfg_bank_id``
=====  ==============================================  ============

The pins keep their edge but not yet the order of bus bits, so the tile's
router and neighbours must not assume a bit order until the pin placement
is frozen.

Clocks and resets
-----------------

``clk`` is the mesh clock at 850 MHz and must be the same clock that times
the router's port, because the mesh budgets (470 ps in and out) count from
the mean clock arrival at the bank's port registers. ``ring_clk`` runs at
100 MHz and may have any phase to ``clk``. ``test_clk`` is used only in scan
test. Both resets are active low and may be asserted at any time. A core
reset must also reset the router's side of the mesh port, because the bank's
egress credit counters restart at ``ROUTER_DEPTH`` and the router must hold
no credit of the bank's ingress.

The router's input buffer must hold ``ROUTER_DEPTH`` (8) flits on each
network and return each credit within two cycles of taking the flit, or the
bank cannot send a flit every cycle.

Link
----

Each direction of the east-west link passes through exactly one register
stage, so a chain of tiles adds one cycle a tile. The stage has no reset and
keeps running while the bank's core is in reset. Link inputs arrive with up
to 590 ps of the cycle used outside, and link outputs leave from a register
with 590 ps left for the neighbour.

Ring and strap
--------------

The ring slaves form a daisy chain on ``ring_in``/``ring_out``, and the ring
master keeps at most one request outstanding. Each slave adds one ring cycle
to a frame that passes it. ``cfg_bank_id`` must be tied at the tile to the
bank's number and must not change while either reset is released.

Power
-----

The grid is fed only from the bumps, on a 50 um pitch starting 25 um in from
the block's lower-left corner, VDD where column plus row is even. The bank's
static drop budget is 2.4% of 0.63 V at peak power, measured from the bumps.
The chip's own bump, package and top-level drops come on top of it, so the
chip's budget must leave this share to the bank.

Test
----

Sixteen scan chains are stitched in layout (chain 15 for the ring domain,
chains 0 to 14 for the core), shifted on ``test_clk`` with ``test_mode`` and
``scan_en`` high. The core chains hold 720 or 721 flops and the ring chain
139 (run place-09). Every chain inverts, because the scan flop has only an
inverted output, so a chain of odd length returns its input inverted.
``scan_en`` sees one buffer at its pin, which drives a buffer tree to the
10,949 scan flops and 29 clock gates, so the chip's test controller drives one input load. Each
chain starts and ends at the south edge. Memory BIST is started over the ring (``BIST_CMD``), after
a core reset and before the bank's first credit return, or at any time before
that return while ``HOLD`` is set.
