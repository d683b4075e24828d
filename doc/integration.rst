Integration notes
=================

The bank is one tile of the chip's 128-bank array, delivered as a hard block
with 14 SRAM macros inside. These notes give what the chip must provide to it
and what it may rely on. Every figure comes from the final database of run
final-01 (commit 555d20f) and its sign-off run, or from the hand-off views
written from that database. The block is **not signed off** (sign-off verdict
FAIL), so its timing, drop and layout figures will move, and the open items
at the end say where.

Views
-----

``make handoff`` writes the views into ``build/handoff/`` from the final
database, netlist, parasitics and GDS, and copies power and IR drop from
sign-off's own run, so ``make signoff`` must have run on the same database
first. ``make check-handoff`` checks the views (results below).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``komarom_bank.gds``
     - The routed and filled block merged with the kit's cells. The kit has no
       layout for the three SRAM types, so their cells keep their names and
       carry only their LEF outline on the boundary layer (100/0), ready for a
       real layout to be merged by name.
   * - ``komarom_bank.lef``
     - Abstract of the block: outline, signal pins, obstructions over M1 to M7,
       the supply straps on M8 and M9 as obstructions, and VDD and VSS pins on
       M9 at the bump sites.
   * - ``komarom_bank_SS.lib``, ``komarom_bank_FF.lib``
     - Timing models in ``func`` mode on the extracted parasitics, each
       written in a session of its own corner. The supplies are pg_pins.
   * - ``komarom_bank.v``
     - Netlist for simulation, without fillers and taps. It is the netlist
       that sign-off's gate-level runs read.
   * - ``komarom_bank_lvs.v``
     - Netlist for LVS, with fillers, taps and the VDD and VSS connections.
   * - ``komarom_bank_SS.spef``, ``komarom_bank_FF.spef``
     - Parasitics of the routed block. The kit's extraction rules hold a
       single RC corner, so both files are the same extraction, and neither
       is a true maximum or minimum RC corner.
   * - ``sdc/komarom_bank_func.sdc``, ``_shift.sdc``, ``_bist.sdc``
     - The constraints of each mode as the flow read them on the final
       database, written out by the timer. The reference registers of the
       port budgets and the BIST select register are named outright, so the
       files serve a flat run of the chip with the block's netlist and SPEF
       under the bank's instance path.
   * - ``reports/``
     - Worst paths of each mode at SS and FF (``timing_MODE.rpt``), clock
       latencies and skew (``clock_latency_MODE.rpt``), the power of the peak
       window (``power.rpt``), and the static drop of each rail (``ir.rpt``,
       ``ir_NET.log``) with its drop map, the voltage at every supply pin
       (``ir_NET_voltage.csv``).

Outline and layers
------------------

The die is 305.316 x 218.700 um (66,773 um2) with the core 1.08 um inside it
on every side. Every tile must be placed unrotated and unmirrored (R0), so
that a tile's east link pins meet its east neighbour's west link pins.

=========  ===============================================================
layer      use at the chip level
=========  ===============================================================
M1 to M7   The block's signals. The LEF obstructs them over the whole block.
M8         Supply straps in pairs beside each bump row, obstructions in the
           LEF. The tracks between the pairs are free.
M9         Supply straps in pairs under each bump column. The strap of the
           bump's own net under each pad is a pin, and the rest are
           obstructions.
=========  ===============================================================

Pins
----

The pins sit on the edges below. Positions are the pin centres along the
edge, measured from the west end (north and south edges) or the south end
(west and east edges) of final-01's LEF.

=====  ====================================  ==============  ======
edge   pins, in order along the edge         position (um)   layers
=====  ====================================  ==============  ======
north  ``mesh_req_in_*``                     29.7 to 49.6    M5, M7
north  ``mesh_rsp_in_*``                     79.2 to 99.1    M5, M7
north  ``mesh_rsp_out_*``                    129.5 to 148.6  M5, M7
north  ``rst_n``, ``clk``                    152.7           M5
north  ``mesh_snp_out_*``                    154.7 to 176.5  M5, M7
north  ``mesh_req_out_*``                    204.3 to 226.1  M5, M7
north  ``mesh_snp_in_*``                     253.8 to 301.3  M5, M7
south  ``ring_*``                            138.4 to 146.6  M5, M7
south  ``scan_in``, ``scan_en``,             148.7 to 153.5  M5
       ``scan_out``, ``test_mode``,
       ``test_clk``
south  ``cfg_bank_id``                       184.7 to 185.5  M7
west   ``link_west_out_*`` (westbound)       72.5 to 109.3   M6
west   ``link_west_in_*`` (eastbound)        109.5 to 146.3  M6
east   ``link_east_in_*`` (westbound)        72.5 to 109.3   M6
east   ``link_east_out_*`` (eastbound)       109.5 to 146.3  M6
=====  ====================================  ==============  ======

Each ``mesh_*`` group holds the network's ``valid``, 288-bit ``flit`` and
``credit``, and each link group its ``valid`` and 288-bit ``flit``. The groups
keep their edges and spans, but final-01 keeps no bus in bit order (none of
the 15 buses), and only 10 of the 1,156 link pin pairs line up across an
abutment, the worst 22.5 um apart. Pin placement is being fixed. Until the
LEF check passes, abutting tiles do not join their link pins by abutment
alone.

Power
-----

The grid is fed only from the bumps, on a 50 um pitch starting 25 um in from
the block's lower-left corner, VDD where column plus row is even. Each bump's
20 um pad covers one M9 strap of each net, and the LEF pin is the strap of
the bump's own net under the pad, 4 um wide and 20 um tall, centred 3 um west
of the bump for VDD and 3 um east for VSS.

=========  =====  =====  =====  =====  =====  =====
bump row   x 25   x 75   x 125  x 175  x 225  x 275
=========  =====  =====  =====  =====  =====  =====
y 175      VSS    VDD    VSS    VDD    VSS    VDD
y 125      VDD    VSS    VDD    VSS    VDD    VSS
y 75       VSS    VDD    VSS    VDD    VSS    VDD
y 25       VDD    VSS    VDD    VSS    VDD    VSS
=========  =====  =====  =====  =====  =====  =====

Each rail is fed by 12 bumps, which sign-off's drop analysis takes as five
feed points each along the strap under the pad (60 a rail, in
``signoff/komarom_bank.bumps.toml``).

Static drop adds across levels, so the chip's budget for each rail must hold
the bank's share on top of its own bump, package and grid drop. The bank's
share is 2.4% of 0.63 V (15.1 mV) at peak power, measured from the bumps at
SS, which is 3% (18.9 mV) at 1.25 times peak power.

====  ==============  ====================================================
rail  limit           final-01, sign-off ``ir`` at 39.4 mW peak power
====  ==============  ====================================================
VDD   2.4%, 15.1 mV   2.37% (14.9 mV) at (145.7, 216.8) um
VSS   2.4%, 15.1 mV   3.73% (23.5 mV) at (203.7, 132.3) um, **open**
====  ==============  ====================================================

The power figure is an estimate, because the SRAM power rests on the stated
per-access figures and the SRAM views are typical only. Until the VSS drop is
mended, the chip must allow 23.5 mV for the bank on VSS.

Clocks
------

``clk`` must be the mesh clock that also times the router's port, because the
mesh and link budgets count from the mean arrival of ``clk`` at the bank's
port registers. The chip's tree must therefore reach the bank's ``clk`` pin
earlier than the router's registers by the bank's mean insertion delay.
``ring_clk`` may have any phase to ``clk``. ``test_clk`` is used only in scan
shift.

.. list-table::
   :header-rows: 1
   :widths: 16 12 16 16 16 24

   * - clock
     - period
     - uncertainty, setup and hold
     - latency at SS (ps)
     - latency at FF (ps)
     - mean register arrival at SS and FF (ps)
   * - ``clk``
     - 1.176 ns
     - 35 and 8 ps
     - 400 to 636
     - 213 to 400
     - 457 and 252
   * - ``ring_clk``
     - 10 ns
     - 300 and 8 ps
     - 100 to 125
     - 55 to 70
     - 113 and 62
   * - ``test_clk``
     - 10 ns
     - 300 and 8 ps
     - 189 to 723
     - 90 to 452
     - 536 and 299

The latencies run from the earliest register with the 5% early derate to the
latest with the late derate (``reports/clock_latency_*.rpt``). The means are
sign-off's register arrivals. The core tree misses its own budgets in
final-01 (see open items), so these figures will move.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer, so each domain leaves reset two of its own clock edges
after its pin rises. In ``test_mode`` the synchronizers are bypassed.

.. list-table::
   :header-rows: 1
   :widths: 14 40 20 26

   * - reset alone
     - what it resets
     - keeps running
     - the chip must
   * - ``rst_n``
     - Tables, queues, directory pipeline, core registers (``CTRL`` back to
       3) and counters. The bank takes no flit and drives no valid and no
       credit. Core register accesses answer ``RING_NOT_READY``.
     - link stage, ring slave with ``HOLD``
     - reset the router's side of the mesh port with the same pin
   * - ``ring_rst_n``
     - The ring slave. ``HOLD`` returns to 0, ``ring_out_valid`` is 0, frames
       arriving are dropped and a half-done access returns to idle.
     - the core with its configuration
     - send no frame while it is low, because the frames of every later
       slave pass through this one

After ``rst_n`` rises, the bank writes every directory entry invalid (128
cycles) and then returns ``INGRESS_DEPTH`` credits on each network, one a
cycle, unless ``HOLD`` is set. Either reset may be released first. To
configure the bank or run BIST before it takes traffic, release
``ring_rst_n`` first, write ``HOLD`` to 1, then release ``rst_n``. Clearing
``HOLD`` later lets the bank return its credits. A ring reset alone clears
``HOLD``, so a bank held out of traffic then goes live. ``cfg_bank_id`` must
be tied to the bank's number and stable before either reset is released.

Port budgets
------------

A budget is the part of the cycle that the chip may use outside the bank,
counted from the mean clock arrival at the bank's registers. The bank was
timed with every input driven by a ``BUFx4_ASAP7_75t_R`` and every output
loaded with 5 fF, so the chip's drivers must be no weaker and its loads no
heavier. The minimum delay is 0 for every budget, so the chip must not change
an input before the mean clock arrival.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - ports
     - ``func`` and ``bist``
     - ``shift``
   * - ``mesh_*``
     - 470 ps against ``clk``, in and out
     - 4.5 ns against ``test_clk``
   * - ``link_*``
     - 590 ps against ``clk``
     - 4.5 ns
   * - ``ring_in_*``, ``ring_out_*``
     - 4.5 ns against ``ring_clk``
     - 4.5 ns
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - 588 ps against ``clk``
     - 4.5 ns
   * - ``scan_in[15]``, ``scan_out[15]``
     - 4.5 ns against ``ring_clk``
     - 4.5 ns
   * - ``rst_n``, ``ring_rst_n``, ``cfg_bank_id``
     - a bound of 1.176 ns from the pin to the first register inside the
       block, with no hold requirement
     - 4.5 ns
   * - ``test_mode``, ``scan_en``
     - held at 0
     - held at 1

The mode is set at the pins alone. ``func`` also holds the BIST select
register at 0, which is true of a live bank, since it refuses every BIST
start and array access. ``bist`` leaves the select free, because it switches
at the start and end of every BIST run and array access.

Mesh port and router
--------------------

=============================  ============================================
item                           value
=============================  ============================================
router input buffer            ``ROUTER_DEPTH`` = 8 flits on each network
credit return by the router    within 2 cycles of taking the flit, or the
                               bank cannot send a flit every cycle
credits the bank returns       ``INGRESS_DEPTH`` = 3 on each network after
after a core reset             a core reset (the value built into final-01)
bank egress buffer             2 flits on each network
=============================  ============================================

A core reset restarts the bank's egress credit counter at ``ROUTER_DEPTH``
and its ingress credits from none, so the same reset must empty the router's
input buffer and clear any credit the router holds for the bank.

Link
----

Each direction of the east-west link passes through exactly one register
stage, so a chain of tiles adds one cycle a tile. The stage has no reset and
keeps running while the bank's core is in reset.

Ring, HOLD and BIST
-------------------

The ring slaves form a daisy chain from ``ring_in_*`` to ``ring_out_*``. The
master keeps at most one request outstanding on the whole ring, and each
slave adds one ring cycle to every frame that passes it. Frames and fields
are given in ``doc/interface.rst`` (Configuration ring).

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - address
     - register
     - use at the chip level
   * - 0x00
     - ``ID``
     - reads ``32'h4b4c0000 | cfg_bank_id``
   * - 0x01
     - ``HOLD``
     - bit 0 set keeps the bank out of traffic after a core reset until it
       is cleared
   * - 0x02
     - ``RING_STATUS``
     - bit 0 says that the core is in reset
   * - 0x10
     - ``CTRL``
     - bits 1:0 replication threshold, 3 after reset
   * - 0x11
     - ``STATUS``
     - bit 0 ready, 1 live, 2 BIST running, 3 BIST done, 4 BIST failed, 5 and
       6 parity errors seen
   * - 0x12
     - ``BIST_CMD``
     - a write of 1 starts BIST
   * - 0x13
     - ``BIST_RESULT``
     - bit 0 done, 1 failed, 7:4 first failing macro, 15:8 its row
   * - 0x20, 0x21
     - ``ARRAY_ADDR``, ``ARRAY_DATA``
     - direct access to any macro row while the bank is ready, not live and
       running no BIST
   * - 0x30 to 0x36
     - counters
     - lookups, read hits, misses, replica fills, replica hits, retries,
       parity errors

A write of 1 to ``BIST_CMD`` is accepted only while the bank is ready
(``STATUS`` bit 0, the directory sweep done), not live and running no BIST,
and answers ``RING_ERROR`` otherwise. Unless ``HOLD`` is set the bank goes
live as soon as its sweep is done, so the chip must set ``HOLD`` first and
start BIST once ``STATUS`` bit 0 is set. BIST runs March C- on
all 14 macros, ends with the directory sweep and sets ``STATUS`` bit 3 (and
bit 4 on a failure). The bank then returns its credits unless ``HOLD`` is
still set.

Scan
----

Sixteen chains are stitched in layout and shift on ``test_clk`` with
``test_mode`` and ``scan_en`` at 1. Every flop except the reset
synchronizers' is on a chain, and every chain inverts, because the scan flop
has only an inverted output. ``scan_en`` meets one buffer at its pin, so the
tester drives one input load.

=======  ======  ==================  ==================================
chain    domain  flops               ports
=======  ======  ==================  ==================================
0 to 14  core    720 or 721 each     ``scan_in[14:0]``, ``scan_out[14:0]``
15       ring    139                 ``scan_in[15]``, ``scan_out[15]``
=======  ======  ==================  ==================================

The chains hold 10,949 flops, and ``scripts/check_scan.sh`` shifted all 16
on final-01's netlist (793 cycles).

Using the timing models
-----------------------

``write_timing_model`` leaves the 5% derates out of its arcs, so the models
are nominal. The Liberty check times each model in a parent of its own
against the block's own port timing under the same port constraints, and
records the differences in ``build/handoff/checks/liberty_CORNER/``. The
table gives the model's slack less the block's, in ps, for final-01.

==============  ===============  ===============  ===============
ports           against the      margin to the    margin to the
                nominal block    signed-off       signed-off
                (SS, FF)         block at SS      block at FF
==============  ===============  ===============  ===============
input setup     0.0, 0.0         up to 40.4       up to 23.7
input hold      0.0, 0.0         up to 33.5       up to 22.4
output setup    up to 16.9,      25.9 to 59.4     13.1 to 45.0
                up to 20.1
output hold     not compared     33.2 to 68.9     9.4 to 39.0
==============  ===============  ===============  ===============

The chip must take the margins off the slack that it reads with the models,
or time the bank's ports flat with the netlist, SPEF and SDC. Output hold
needs the most care, because a model has one clock-to-output delay for each
edge and uses the slow one for hold too. The outputs that differ from the
nominal block by more than 5 ps (117 at SS, 126 at FF) are link outputs whose
long wires already fail sign-off's slew limit. ``rst_n``, ``ring_rst_n`` and
``cfg_bank_id`` are bounded inside the block without clock latency, which a
model cannot express, so the chip times them by the bound above.

Checks of the views
-------------------

The checks ran on the views of final-01. Each was also seen to fail on its
bad input in ``tests/cases/`` (``make check-handoff-bad``).

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - view
     - check
     - final-01
   * - LEF
     - Read back into OpenROAD and placed between a west and an east
       neighbour of its own. Every pin on its designed edge and layers, every
       bus in bit order, every link pin lined up with its partner.
     - **fails**, with no bus in bit order and 1,146 of 1,156 link pairs
       apart by up to 22.5 um
   * - Liberty
     - Every port timed through the model against the block's own timing,
       within 5 ps of the nominal block on inputs and on output setup.
     - **fails** at SS and FF on the long-wire link outputs (table above)
   * - GDS
     - Every instance of the LVS netlist placed, nothing outside the outline.
     - passes (968,149 instances of 176 cells)
   * - netlist
     - The simulation netlist equals the one sign-off simulates.
     - passes (75,195 instances)

Open items
----------

The figures below are of final-02 (commit a1f5646, routed, sign-off groups
run side by side, ``runs/route-06.rst``) where a row names it, and else of
final-01 and its sign-off run. Neither is signed off. ``signoff/pending`` and
the README hold the causes. The hand-off's own
timing reports use the flow's library set and read hold up to 18 ps worse
than sign-off (-105.3 ps at SS and -77.9 ps at FF in ``func``), so sign-off's
figures are the reference.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - figure
   * - setup
     - final-02: -147.3 ps in ``func`` at SS on 1,099 of 25,101 endpoints,
       -460.9 ps in ``bist``
   * - output setup
     - final-02: passes
   * - hold
     - final-02: -15.1 ps at FF on 33 to 37 endpoints in each mode
   * - removal
     - final-02: -2.6 ps at FF in ``shift``, ``rst_n`` to the core reset
       synchronizer
   * - output hold in ``shift``
     - final-02: -15.2 ps at FF on 12 outputs (``ring_out_data[32]``)
   * - slew and load
     - final-02: 627 pins over 320 ps at SS (worst the ring clock's leaf,
       806.8 ps), one pin over its load limit
   * - netlist equivalence
     - final-02: 35 registers differ from the synthesised netlist, caused by
       the tree stage's scan stitch, fixed in f9b436c but not yet through a
       whole chain
   * - clock tree
     - register skew 180.6 ps against 58.8, SRAM clock pins up to 606.6 ps
       against an insertion budget of 350 ps
   * - port register skew
     - ``u_bist.data_group_q[66]`` 71.4 ps after the mean at SS (limit 58.8)
   * - clock pin slew
     - 31 of 10,953 pins over 60 ps at TT, worst 356.7 ps
   * - static drop
     - final-02: VDD 1.62% and VSS 1.58% against 2.4% (estimates), within the
       limit
   * - layout
     - final-02: 5 router violations after iteration 9, no LVS short, and
       no DRC marker on the windows that the deck samples
   * - gate-level bench
     - fails at cycle 2 of a core reset on both netlists (an RTL reset fault)
   * - unread inputs
     - ``mesh_rsp_in_flit[275]`` and ``[279]`` reach no logic
   * - scan input buffer
     - final-02: every port has its buffer
   * - memory fill rate
     - 0.35 to 0.42 lines a cycle with misses to ways 0 to 3 in turn, 0.31
       to 0.37 for random sets of an empty bank and 0.32 to 0.38 in a full
       bank of clean lines (bench, 32 seeds each, on 15daeef), against the
       plan's 0.5
   * - size
     - 75,181 cells besides taps against about 50,000
   * - pin placement
     - no bus in bit order, link pins not aligned (LEF check)
   * - timing models
     - up to 20.1 ps optimistic on long-wire link outputs, and optimistic at
       output hold (table above)
   * - SRAM views
     - no layout in the kit, and typical-only timing with a 10% derate
