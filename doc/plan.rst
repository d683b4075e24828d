Komarom-LLC bank specification
==============================

Komarom-LLC is one bank of the shared last-level cache of a 64-core server
processor. The chip has 128 banks (8 MB) in eight clusters of 16, joined by a
mesh whose clock is the bank's core clock, 850 MHz. A bank is home for the
lines that the chip's address hash sends to it, and it also keeps replicas of
other banks' hot lines for the cores of its own cluster, following the
selective replication scheme of "Selective Cache Line Replication Scheme in
Shared Last Level Cache" (section 4). This document is the plan of the bank:
its units, pipeline, memories, clocks, floorplan and power grid, with the
sizes and margins derived. What is seen at the ports and registers is
specified in ``doc/interface.rst``.

The bank holds 64 KB in eight ways of 64-byte lines, so 128 sets. It is
built as one flat block in ASAP7 with 14 SRAM macros. The first estimate
of about 50,000 placed cells was low: synthesis of commit a1f5646 gives
56,045 cells, its placed database (run place-18) holds 67,666 instances
with the port and repair buffers but without the 6,272 taps, and the clock
tree and hold repair take that to 70,935 at global routing (groute-10).

Units
-----

=======================  ===================================================
unit                     job
=======================  ===================================================
mesh port                ingress FIFOs of ``INGRESS_DEPTH`` flits and egress
                         buffers of two flits for each of ``req``, ``rsp``
                         and ``snp``, with credit counters both ways
tag-directory pipeline   arbitration, tag compare with parity, protocol
                         decisions, directory write with forwarding, LRU,
                         and the 16-entry transaction table
data path                data macro scheduling, half-line writes from the
                         ingress beats, the way multiplexer, egress staging
replication controller   reuse counting, the replica decision, replica fills
                         and invalidations at the holding bank
link stage               one register stage each way for the 289-bit
                         east-west link
ring slave and BIST      ring frames, configuration and status registers,
                         the crossing to the core clock, memory BIST and
                         direct array access
=======================  ===================================================

Each mesh network is its own physical channel, so a lookup a cycle on
``req`` and a line every two cycles on ``rsp`` can run together.

Memories
--------

======================  ===================  =====  ==========================================
use                     macro                count  organisation
======================  ===================  =====  ==========================================
data, one way each      fakeram7_256x256     8      row ``{set, half}``, 256 bits = half a line
tags                    fakeram7_64x256      2      set bit 6 picks the macro, row = set bits
                                                    5:0, eight ways of 31-bit tag and parity
directory               fakeregfile_128x64   4      row = set, two ways of 32 bits each, two
                                                    ports with a bit write mask
======================  ===================  =====  ==========================================

A directory entry is 32 bits: line state (3), cluster sharer vector (8),
replica bit (1), eight 2-bit reuse counts (16), LRU rank (3) and parity (1).
Every macro sits behind a wrapper that also holds its BIST multiplexer and
its share of the BIST (below). The kit ships an empty model for the 64x256
macro and a register-file model with the wrong ports, so ``models/`` holds
our own simulation models of all three.

The macros' Liberty views are typical-only, so every timing figure that
crosses a macro is an estimate. Sign-off derates them by 10% instead of 5%.

Memory BIST
~~~~~~~~~~~

The BIST sequencer sits in the south band beside the ring slave. It steps
March C- through the rows and sends every wrapper the same row, March flag,
expected value, word select and 32-bit test word, each from a flop, plus the
macro's own enables. A macro's read data goes only to its way or tag logic
and to its own wrapper, so no read data net crosses the block for the sake
of test.

Each wrapper compares a March read in the cycle after it, against its own
registered copy of the expected value. Because the words are all zeros or
all ones, the compare is an AND or an OR of the row. The wrapper registers
one fail bit, and the sequencer combines the fourteen fail bits two cycles
after the read, when the row of that read has passed through two registers
of its own. A failure is therefore recorded with the row whose read found
it.

For array access a wrapper keeps the addressed 32-bit word in a register,
and only that word of the addressed macro comes to the centre. A data or tag
macro has no write mask, so an ``ARRAY_DATA`` write reads the row in one
cycle and writes it back in the next with the new word merged in beside the
macro. A directory register file writes the word alone through its mask.

==============  ====  ==========================================================
wrapper flop    bits  holds
==============  ====  ==========================================================
``compare_q``   1     the last cycle was a March read of this macro
``expected_q``  1     the expected value of that read, loaded with each read
``fail_q``      1     that read found a wrong bit
``capture_q``   1     the last cycle was an array read of this macro
``word_q``      32    the addressed word, or the word last written
==============  ====  ==========================================================

The fourteen wrappers hold 504 flops. The expected value is loaded only with
a read, because fourteen copies loaded every cycle from one source would be
merged into one flop by synthesis.

Pipeline and latency
--------------------

A read hit runs through these stages, counted from the cycle in which its
request flit is on the port.

=====  =====  =================================================================
cycle  stage  work
=====  =====  =================================================================
0      IN     flit written into the ingress FIFO
1      P0     arbitration, set index, read address to the tag macro and the
              four directory register files
2      P1     tag compare and parity, directory decode with forwarding,
              table match, protocol decision
3      P2     directory write, tag write on allocation, data macro address of
              beat 0
4      D0     data macro output through a 4:1 multiplexer in its group's
              channel, then a 2:1 at the centre, into the data register
5      D1     data register into the ``rsp`` egress buffer, beat 1 in the
              data register
6      OUT    beat 0 on ``mesh_rsp_out_flit``
=====  =====  =================================================================

This meets the six-cycle limit with no cycle to spare, so no stage can be
added on this path. A lookup of the same set one cycle behind reads the
directory before the P2 write lands, so that write is forwarded into P1, and
so is the write of the cycle before, because a register-file read and write
of one row in the same cycle return the old data.

Tags are written only on allocation. The tag macros have one port and no
write mask, so a P2 tag write rewrites the whole row from the P1 copy and
owns its macro for that cycle. P0 then issues a lookup for the other tag
macro or leaves a bubble. A lookup of the same set that is in P1 during the
tag write read the old row, so it is replayed and its directory and tag
writes are dropped. Lookups issued after the write read the new row and need
no replay.

A lookup that finds its other resources busy at P2 (the job queue, a write
context) is replayed as well, since those free within a few cycles. A table
entry's memory write waits for ``req`` egress instead, which the router may
hold for as long as it likes. The table offers the step only with three
``req`` credits free, and a step that finds fewer at P2 goes back to the
table rather than to the replay register, so held ``req`` egress never takes
P0 from the ``req`` and ``snp`` heads.

The data macros have one port. Reads and writes take two-cycle slots on one
macro, so a line moves in two cycles. Lookups that move no data and allocate
nothing (clean evictions, replica misses sent on, replica invalidations) go
one a cycle. Lines in are measured with write-backs on ``req`` and replica
fills on ``snp`` arriving together, because each is a three-flit message and
one network alone brings a line every three cycles. A memory fill holds a
table entry for the round trip ``R`` to memory plus the bank's own cycles, so
16 entries allow ``16 / (B + R)`` lines a cycle. We planned on ``B`` of about
7, which at the testbench's ``R`` of 20 would leave the two-beat answers on
``rsp`` (0.5 lines a cycle) to bind first. The RTL takes about 17 (5 from the
request to ``MEM_RD`` and 11 from ``MEM_DATA`` to the first answer beat, plus
the table's own steps), which allows at most 0.43 lines a cycle. A granted
write lands a cycle later from its group's write register and need not wait
for the second beat of a read of its way. A read that a write of its way
holds keeps new writes off the way for a cycle, which keeps the answer reads
of fills from waiting behind a stream of fill beats.

The workload run offers a ``GETS`` miss every two cycles, steers consecutive
misses to ways 0, 1, 2 and 3 in turn and retries those that find the table
full after 6 to 30 cycles. Over 32 seeds the bank sustains 0.35 to 0.42
lines a cycle, counting the answers whose first beat falls after that of
request 40 and up to that of request 189 (counting from 0) over the cycles
between those two beats. The run's figure (``memory_fills_per_100_cycles``)
divides a fixed 149 answers by that span instead. Fills that fall on one or
two ways come slower on average. With refused misses retried after 1 to 4
cycles and the answers counted over 1,000 cycles, misses to random sets of an
empty bank give 0.31 to 0.37 lines a cycle, and a full bank of clean lines
0.32 to 0.38, each over 32 seeds. These miss the plan's 0.5, which is listed
as open.

Egress credits
~~~~~~~~~~~~~~

The bank has two egress flits a network, fewer than the flits a read hit
keeps in flight between its decision and the port. A read is therefore
committed only when the egress credit counter covers every flit already
committed and not yet sent, plus its own. Every committed flit then leaves in
the cycle after it reaches the buffer, and the two slots never overflow. With
one flit a cycle leaving and credits coming back within two cycles, about six
flits are committed at once, so the router's input depth ``ROUTER_DEPTH`` is
8.

Protocol
--------

The protocol is given in full in ``doc/interface.rst``. Sharers are tracked
per cluster, and a snoop goes to the cluster's snoop agent, which answers
once for the cluster. A write first invalidates the replica bank of every
sharer cluster, when the replica bit is set, and only after all their
acknowledgements snoops the sharer clusters' agents, the writer's own cluster
included. Replica fills and invalidations both travel on ``snp``, in order
between one home and one replica bank. Both rules were checked with the
message model in ``model/`` before the pipeline RTL was written.

Clocks, resets and modes
------------------------

=============  ========  ==========================================================
clock          period    use
=============  ========  ==========================================================
``clk``        1.176 ns  core and mesh, through the core clock multiplexer below
                         the ``clk`` pin in the north band
``ring_clk``   10 ns     ring slave, through its own multiplexer near the slave,
                         asynchronous to ``clk``
``test_clk``   10 ns     scan shift, selected by ``test_mode`` in both multiplexers
=============  ========  ==========================================================

Registers reset synchronously from a reset synchronizer in each domain. The
exceptions are the seven flops that drive the mesh valid and credit outputs
and ``ring_out_valid``. Their domain's synchronized reset clears them
asynchronously, so these outputs fall as soon as the reset pin does, even
when the pin falls at a clock edge. With the synchronizers they are the only
asynchronous flops, and all of them are left out of scan, because ASAP7 has
no scan flop with an asynchronous reset. The synchronizers are bypassed in
``test_mode``. Clock gates are ICG cells in a wrapper, with the test
enable on ``scan_en``. The ring registers reach the core by a request and
acknowledge handshake with held data, the two single-bit handshake signals
through two-flop synchronizers. Signals that cross are bounded by
``set_max_delay`` of one core period.

=========  =====================================================================
mode       setting
=========  =====================================================================
``func``   the live bank: ``test_mode`` 0, ``scan_en`` 0, BIST select 0, ``clk`` and ``ring_clk``
``bist``   the bank before it goes live: as ``func`` with the BIST select free
``shift``  ``test_mode`` 1, ``scan_en`` 1, ``test_clk`` only
=========  =====================================================================

The BIST select register follows the BIST sequencer's state. It rises when a
BIST run or an array access starts and falls when the sequencer returns to
idle, on the same clock edge as the test controls that it passes to the
macros, so ``bist`` times its switching like any other register. A live bank
answers every BIST start and array access with ``RING_ERROR``, and a bank
that is taking one does not go live until it is done, so in ``func`` the
select stays 0. An assertion in ``komarom_bank`` checks this in every
testbench run.

Sixteen scan chains are stitched after placement. Chain 15 holds the ring
domain, chains 0 to 14 the core. Every flop but the asynchronous ones is a scan
flop (``SDFHx1``, which has only an inverted output, so each chain inverts).

The core clock tree starts with a buffer at the ``clk`` pin on the north edge.
The core clock multiplexer is placed just below it, in the north band,
because at the centre the trunk to it and back took about 27 ps at the root
and 90 ps on the north band's branches (``runs/cts-03.rst``). From the
multiplexer a hand-placed trunk of SLVT buffers feeds six hubs (north-west,
north-east, table, centre, west and east). Each hub drives regional drivers
for the free registers, one branch for each clock gate and one buffer beside
each SRAM clock pin, and the tree builder builds only the trees below the
regional drivers and the gates. The branches are then balanced with delay
buffers ahead of the early ones. The tree builder would otherwise give the
SRAMs a tree of their own, clocked well ahead of the registers around them.
Clock gates sit where the enable is known early in the cycle (ingress
slots, table entries and data path stages). A gate is clocked a subtree and
its own delay ahead of its registers, so the egress slots,
whose load enables come out of the credit and grant logic at the end of the
cycle, are not gated and load every cycle. Timing is repaired after the tree
in ``func``, then in ``bist`` and ``shift`` (hold on the scan paths), at SS
and FF together.

Floorplan
---------

The outline is a rectangle 1.4 times as wide as tall, sized so that the
synthesized cells and the macros fill 53% of the core. The macros cover

``8 x 33.25 x 84 + 2 x 33.25 x 46.8 + 4 x 8.36 x 33.6 = 26,580 um2``

so for a cell area ``A`` the core is ``(26,580 + A) / 0.53`` and its height
``sqrt(area / 1.4)``. The first estimate, ``A`` near 7,000 um2, gave a core
near 298 x 213 um. The core is sized for the netlist that is placed, with
every flop already swapped to its scan twin, because scan flops are about
10% larger than plain ones. The synthesized netlist at ingress depth 3 has
7,409 um2 of cells, and 8,208 um2 once its 10,963 flops are scan flops, so
the core is 65,645 um2, or 303.156 x 216.540 um, and the die adds a margin
of 1.08 um on each side (305.316 x 218.700 um, 66,773 um2, run place-09).

The middle band is two data macros tall, 168 um, and leaves 36.5 um for the
north band above a 12 um south band. Each macro group is two macro columns
of 33.25 um with a 22 um channel between them, 88.5 um in all, so the centre
column is ``303.156 - 2 x 88.5 = 126.16 um`` wide. The plan's first estimate
of the groups and a 120 um centre needed 301 um, more than the core, which
is why the bands follow the outline.

From south to north:

- a south band of about 12 um holds the ring slave, BIST, configuration, the
  reset synchronizers, and the ring and test pins;
- the middle band, two data macros tall (2 x 84 um plus a gap), holds two
  macro groups and a centre column. The west group holds ways 0 to 3 in two
  columns of two stacked macros, mirrored (R0 and MY) so that their pin edges
  face a shared channel. That channel holds the write-data fan-out and the
  first 4:1 of the way multiplexer. The east group holds ways 4 to 7 alike.
  The centre column holds the tag macros, the directory register files, the
  pipeline, the transaction table, the final 2:1 of the way multiplexer, and
  the link stage at the block's centre;
- a north band of about 28 um holds the mesh port, with ``rsp`` egress near
  the centre above the data path.

============  =====================================================  =====
edge          pins                                                   count
============  =====================================================  =====
north         three networks of ``valid``, 288-bit flit and credit,  1742
              in and out (3 x 2 x 290), ``clk``, ``rst_n``
west          ``link_west_in`` and ``link_west_out`` (2 x 289)       578
east          ``link_east_in`` and ``link_east_out`` (2 x 289)       578
south         ring (108), test and scan (35), ``cfg_bank_id`` (7)    150
============  =====================================================  =====

The link pins sit at mid-height on M6 and cross the macro groups on M6,
because the macros block only M1 to M4. Macros are placed R0 or MY on the
manufacturing grid, flush with the core edge where a short row would
otherwise lose its taps.

The floorplan stage removes the buffers that synthesis inserted, except the
trees in the BIST registers' fanout, whose nets are constant in ``func``
(flow/floorplan.tcl); the netlist then fills 53.57% of the core against
54.01% with every buffer kept. In front of each tag macro's read-data pins
a keep-out 10 um deep, from 1 um above the pins to 6 um below the macro,
is a placement blockage during global placement and holds no rows after it
(flow/read_pin_keepout.tcl).

Power grid
----------

Signals use M1 to M7, and M8 and M9 carry only power. Rails run on M1 and
M2, with straps on M5 every 5.4 um and on M6 and M7 every 16.2 um. The
bumps sit on a 50 um pitch starting 25 um in from the block's lower-left
corner, VDD where column plus row is even, and are the grid's only sources.
M9 strap pairs run every 12.5 um, one pair under each bump column, and M8
pairs every 8.33 um, so that each 20 um pad covers straps of both nets and
feeds the one of its own net. The M5 pitch is set by the directory register
files, which are 8.36 um wide and need a strap of each net across them. The
M6 and M7 pitches are the widest that keep both rails under nine tenths of
the limit below in the drop analysis of ``runs/ir-01.rst``.

The drop limit is 3% of 0.63 V at 1.25 times peak power. Drop is linear in
current, so the limit at peak power is ``3% / 1.25 = 2.4%``, 15.1 mV, at the
SS corner. The bank is one level of the chip, so the chip's own grid and
package drop come on top of this budget.

Peak power is the testbench's workload window of back-to-back read hits with
replicas going out and random link data every cycle. SRAM power is the
stated figure for a macro accessed every cycle (4.0 mW for a 256x256,
1.5 mW for a 64x256, 1.2 mW for a two-port 128x64) times each macro type's
access rate in that window, as the workload run prints it. The kit's macro
views carry their own clock-pin energy and leakage, which would count the
SRAMs about five times over, so the power check reads run-time copies of
those views without power groups.

The workload run (``test=workload``) spreads its peak lines over all eight
ways, eight lines in each of eight sets that alternate between the tag
macros, and counts every macro's accesses at its enable pins over the
300-cycle window. A data way takes 36 to 38 reads, a tag macro 74 or 76, and
every directory file 150 reads and 150 writes, because each lookup reads a
row of all four files and each directory write goes to all four. A read and
a write of a two-port file count as one access each, so the stated 1.2 mW
is taken to be the power of one access a cycle. Each macro type is given the
rate of its busiest instance: 0.1267 for a data way (0.507 mW), 0.2533 for a
tag macro (0.38 mW) and 1.0 for a directory file (1.2 mW), 9.6 mW for the
14 macros, as ``macro_mw`` in the sign-off configuration. These figures are
estimates that rest on the stated SRAM power, and ``make views`` writes the
view copies that go with them.

Budgets
-------

Timing is checked at SS (0.63 V, 100 C) with 5% OCV, 10% on the
typical-only SRAM views, and hold also at FF. Setup uncertainty is 35 ps on
``clk`` and 300 ps on ``ring_clk`` and ``test_clk``, and hold uncertainty is
8 ps. Port budgets against the mean clock arrival are 470 ps for the mesh,
590 ps for the link and 4.5 ns for the ring (and every port in ``shift``).
Drivers are ``BUFx4_ASAP7_75t_R`` with 5 fF loads. SLVT cells are at most
28% of all cells, for leakage.

At SS the core clock tree is held to a skew of 59 ps (5% of the period)
across the core's registers, because placement closed the register paths
with ideal clocks and little slack to spare. Its insertion delay is held to
350 ps, because the 5% early and late derates cost up to 10% of the tree's
unshared part on each path, or 35 ps at that length.
