Komarom-LLC bank interface
==========================

This document specifies what is seen at the ports and registers of one bank,
fully enough to verify the bank from the outside. Names of fields and opcodes
are those of ``rtl/komarom_pkg.sv``. Times are counted in cycles of ``clk``
unless a ring cycle (``ring_clk``) is named.

Chip context
------------

The chip has 128 banks in eight clusters of 16. Bank ``b`` sits in cluster
``b[6:4]`` at index ``b[3:0]``. The bank learns its own number from the strap
``cfg_bank_id``, which is static while either reset is released.

Node numbers are 8 bits wide:

============  =========  ==============================================
nodes         kind       cluster
============  =========  ==============================================
0 to 127      bank       ``node[6:4]``
128 to 191    core       ``(node - 128) / 8``, eight cores a cluster
192 to 199    memory     memory controller ``node - 192``
200 to 207    agent      the snoop agent of cluster ``node - 200``
============  =========  ==============================================

Physical addresses are 44 bits. A line is 64 bytes, so the tag is address
bits 43:13 and the set is bits 12:6. The home bank of a line is

``home = a[19:13] ^ a[26:20] ^ a[33:27] ^ a[40:34] ^ {4'b0, a[43:41]}``

so the set bits take part in no bank choice and every set of a bank is used.
The memory controller of every line whose home is bank ``h`` is node
``192 + h[2:0]``.

A core sends its reads and writes (``GETS``, ``GETX``, ``UPGR``) to its local
bank, the bank of its own cluster with the home's index,
``{cluster, home[3:0]}``. When that bank is the home it serves the request
itself. Otherwise it answers a ``GETS`` from a replica when it holds one, and
sends every other request on to the home unchanged. Write-backs and evictions
(``PUTX``, ``PUTS``) go straight to the home.

Ports
-----

=====================================  ======  ======  ========================================
port                                   dir     width   use
=====================================  ======  ======  ========================================
``clk``                                in      1       core and mesh clock, 850 MHz
``rst_n``                              in      1       core reset, active low, asynchronous
``mesh_V_in_valid``                    in      1       a flit for the bank on network ``V``
``mesh_V_in_flit``                     in      288     the flit
``mesh_V_in_credit``                   out     1       one pulse for each freed ingress slot
``mesh_V_out_valid``                   out     1       a flit from the bank on network ``V``
``mesh_V_out_flit``                    out     288     the flit
``mesh_V_out_credit``                  in      1       one pulse for each slot the router frees
``link_west_in_valid``, ``_flit``      in      1, 288  eastbound link from the west neighbour
``link_east_out_valid``, ``_flit``     out     1, 288  eastbound link to the east neighbour
``link_east_in_valid``, ``_flit``      in      1, 288  westbound link from the east neighbour
``link_west_out_valid``, ``_flit``     out     1, 288  westbound link to the west neighbour
``ring_clk``                           in      1       configuration ring clock, 100 MHz
``ring_rst_n``                         in      1       ring reset, active low, asynchronous
``ring_in_valid``, ``ring_in_data``    in      1, 52   ring frame from the previous slave
``ring_out_valid``, ``ring_out_data``  out     1, 52   ring frame to the next slave
``test_clk``                           in      1       scan shift clock, 100 MHz
``test_mode``                          in      1       1 in scan test: clocks from ``test_clk``
``scan_en``                            in      1       1 while scan chains shift
``scan_in``, ``scan_out``              in/out  16      scan chains (stitched in layout)
``cfg_bank_id``                        in      7       strap: this bank's number
=====================================  ======  ======  ========================================

``V`` is one of ``req``, ``rsp`` and ``snp``. Every output is driven from a
flip-flop. In functional operation ``test_mode`` and ``scan_en`` are 0.

Flits and messages
------------------

A flit is a 32-bit header in bits 287:256 and a 256-bit body in bits 255:0.

======  ======  ==================================================
bits    field   meaning
======  ======  ==================================================
31:24   dest    destination node
23:16   src     sending node
15:10   opcode  message type
9:2     txn     transaction number
1:0     seq     0 head, 1 first data beat, 2 second data beat
======  ======  ==================================================

The body of a head flit carries the line address in bits 43:0 (bits 5:0 are
zero), the requesting core in bits 51:44 and the core's transaction number in
bits 59:52. Other body bits are zero. A data beat's body is 32 bytes of the
line: beat 1 (``seq`` 1) holds bytes 0 to 31, beat 2 bytes 32 to 63.

Messages have one of three shapes: a head flit alone, a head followed by two
beats (three flits), or two beats alone whose headers carry the transaction
number. The flits of one message are sent on consecutive cycles whenever the
sender has the credits, but a receiver must accept gaps between them.

==============  ==  =======  =======  ==================  ===============================================
message         op  network  flits    from, to            meaning
==============  ==  =======  =======  ==================  ===============================================
``GETS``        1   req      1        core or bank, bank  read a shared copy
``GETX``        2   req      1        core or bank, bank  read with ownership
``UPGR``        3   req      1        core or bank, bank  ownership of a line the cluster shares
``PUTX``        4   req      3        core, home          write-back of a dirty line
``PUTS``        5   req      1        core, home          the cluster dropped a clean line
``MEM_RD``      8   req      1        home, memory        read a line from memory
``MEM_WR``      9   req      3        home, memory        write a line to memory
``DATA_S``      16  rsp      2 beats  bank, core          shared data
``DATA_X``      17  rsp      2 beats  home, core          data with ownership
``GRANT``       18  rsp      1        home, core          ownership without data
``RETRY``       19  rsp      1        bank, core          request refused, send it again later
``PUT_ACK``     20  rsp      1        home, core          ``PUTX`` or ``PUTS`` taken
``MEM_DATA``    21  rsp      2 beats  memory, home        line read from memory
``SNP_ACK``     22  rsp      1        agent, home         snoop done, the cluster holds no dirty data
``SNP_DATA``    23  rsp      2 beats  agent, home         snoop done, with the cluster's dirty line
``SNP_ACK_WB``  24  rsp      1        agent, home         snoop done, a ``PUTX`` of the line is under way
``REP_ACK``     25  rsp      1        bank, home          replica invalidation done
``SNP_SHR``     32  snp      1        home, agent         keep at most a shared copy, return dirty data
``SNP_INV``     33  snp      1        home, agent         drop the line, return dirty data
``REP_FILL``    34  snp      3        home, bank          install a replica
``REP_INV``     35  snp      1        home, bank          remove a replica
==============  ==  =======  =======  ==================  ===============================================

Transaction numbers follow the requester. A core's request carries its own
number in the header and again in the body. A bank that sends a request on
copies the body and puts the core's number in the header too. Every answer to
a core (``DATA_S``, ``DATA_X``, ``GRANT``, ``RETRY``, ``PUT_ACK``) goes to the
body's requesting core with the body's transaction number, whichever bank
sends it. Requests that the home makes itself (``MEM_RD``, ``MEM_WR``,
``SNP_SHR``, ``SNP_INV``, ``REP_INV``) carry the index of its
transaction-table entry (0 to 15), and their answers echo it. A ``REP_FILL``
sent with a miss's answer carries that miss's entry index, and one sent at a
read hit carries 0. A ``SNP_INV`` names in its requester field the core that
keeps its copy, or ``8'hff`` for none, and a write's ``REP_INV`` names the
same core and its transaction number. ``SNP_SHR`` names the reading core.

Credits
-------

Each network has its own credits in each direction. The bank has
``INGRESS_DEPTH`` (3) ingress slots a network and pulses ``mesh_V_in_credit``
for one cycle each time it frees one. The router may send a flit only while
it holds a credit, and may use a credit from the cycle after its pulse. The
port budgets allow for no router that uses it in the cycle of the pulse.
After a core reset the router holds none, and the bank returns
``INGRESS_DEPTH`` credits a network, one a cycle, once it is ready. With
``HOLD`` clear the first pulses come 132 cycles after ``rst_n`` rises, unless
a BIST start or array access is accepted just before. The pulses then wait
until the access is done, or until BIST and its closing sweep are. A
flit sent in the cycle of that first pulse is taken, but it costs the router
a credit until the next core reset, because the bank normally frees its slot
in a cycle that already returns a credit and sends one pulse for both.

The bank has two egress flits a network. Its egress credit counter starts at
``ROUTER_DEPTH`` (8) after a core reset, falls by one for each flit sent and
rises by one for each ``mesh_V_out_credit`` pulse. The router pulses only for
slots that it frees. A router that returns each credit within two cycles of
taking the flit lets every egress send one flit a cycle.

Progress rules:

- a ``rsp`` flit is always consumed without waiting for egress space;
- consuming a ``req`` or ``snp`` flit may wait for ``rsp`` egress space only;
- requests that the bank sends (to memory, to a home, snoops and replica
  messages) wait in the transaction table for ``req`` or ``snp`` space.

So the bank never holds a ``rsp`` flit for want of credits, and a withheld
``rsp`` egress credit stalls only ``req`` and ``snp`` ingress.

Directory
---------

Each way of each set has a directory entry, one 32-bit word.

=====  ==============================================================
bits   field
=====  ==============================================================
2:0    line state
10:3   cluster sharer vector, cluster ``c`` in bit ``3 + c``
11     replica bit
27:12  2-bit reuse counts, cluster ``c`` in bits ``13 + 2c:12 + 2c``
30:28  the way's LRU rank, 0 most recent and 7 least
31     even parity of the word
=====  ==============================================================

===================  ==  ======================================================
state                    meaning
===================  ==  ======================================================
``ST_INVALID``       0   the way is free
``ST_REPLICA``       1   a clean copy of another bank's line, for this cluster
``ST_SHARED``        2   home line, this copy equals memory, sharers listed
``ST_SHARED_DIRTY``  3   home line, this copy is newer than memory
``ST_OWNED``         4   home line owned by the one cluster in the vector
``ST_OWNED_DIRTY``   5   as ``ST_OWNED``, and this copy is newer than memory
===================  ==  ======================================================

An owned line's copy here may be older than the owner's. The replica bit says
that a replica of the line may exist in the local bank of some sharer
cluster. The threshold of replication is ``CTRL[1:0]``, 3 after reset; 0
turns replication off.

Home behaviour
--------------

A request at the home first checks the transaction table. If an entry holds
the line, as its own line or as the victim it is clearing, the line is busy.
An entry holds its line until its final step is decided, before the answer
leaves. It holds a dirty victim until the victim's ``MEM_WR`` head is sent,
and a clean one until its ``MEM_RD`` is sent. ``GETS``, ``GETX`` and
``UPGR`` to a busy line get ``RETRY``. So does a request that needs a table
entry when all 16 are taken, and a miss whose set has no way that it may
take as a victim (below). ``c`` below is the requesting core's cluster
and ``hc`` the home's own cluster, ``cfg_bank_id[6:4]``.

``GETS`` hit, state shared or shared-dirty
  ``DATA_S`` at once (the read hit). ``c`` joins the sharers and its reuse
  count rises by one, saturating at 3. If ``c`` is not ``hc``, the threshold
  is not 0 and the new count is at least the threshold, the home sends
  ``REP_FILL`` to bank ``{c, cfg_bank_id[3:0]}``, sets the replica bit and
  sets the count of ``c`` to 1. It sends the fill only if ``snp`` egress has
  room at that moment and no earlier fill still waits for its data read.
  Otherwise it sends none and the count keeps its new value, so a later read
  hit tries again. The fill's two beats are the same data as the ``DATA_S``
  beats. The fill's body names the reading core and its transaction number.

``GETS`` hit, owned
  The home takes a table entry and sends ``SNP_SHR`` to the owner's agent.
  With ``SNP_DATA`` it writes the data, and the owner stays a sharer
  (``ST_SHARED_DIRTY``). With ``SNP_ACK`` the owner stays a sharer and the
  state becomes shared (shared-dirty if it was owned-dirty). With
  ``SNP_ACK_WB`` it waits for the ``PUTX`` too, and the owner leaves the
  sharers and the line ends shared-dirty. Then ``c`` joins the sharers and
  the home sends ``DATA_S``. The reuse count does not change on this path.

``GETX``, or ``UPGR`` from a cluster that is not a sharer
  With no sharers and the replica bit clear: ``DATA_X`` at once, the state
  becomes owned by ``c`` (owned-dirty if it was shared-dirty) and the reuse
  counts are left as they are. Otherwise the
  home takes a table entry. If the replica bit is set it first sends
  ``REP_INV`` to bank ``{s, cfg_bank_id[3:0]}`` of every sharer cluster
  ``s`` other than ``hc`` and waits for all their ``REP_ACK``. Only then does
  it send ``SNP_INV`` to the agent of every sharer cluster, the owner
  included, and ``c`` too if ``c`` is a sharer, naming the requesting core as
  the one that keeps its copy. When every snoop is answered (and every
  ``PUTX`` announced by ``SNP_ACK_WB`` has arrived) it sends ``DATA_X``. The
  line becomes owned by ``c``, dirty if any dirty data came back or it was
  dirty before, the replica bit is cleared and every other cluster's reuse
  count is set to 0.

``UPGR`` from a sharer cluster
  As ``GETX``, but the answer is ``GRANT`` instead of ``DATA_X``. Because the
  requester's own cluster is always snooped, an upgrade always takes a table
  entry. Whether the answer is ``GRANT`` or ``DATA_X`` is decided from the
  sharer vector when the ``UPGR`` is looked up.

Miss
  The home chooses a victim among the ways of the set that no table entry
  holds and no queued data read or write still needs: the invalid way of
  lowest index, else the way of highest LRU rank. So a miss right behind the
  ``PUTX`` of the least recently used line, while that data waits for its
  macro, evicts the next-oldest line. The home writes the new tag into the
  victim way in the same lookup and takes a table entry. A replica victim is
  dropped silently. A home-line victim is cleared first: if its
  replica bit is set, ``REP_INV`` to the local bank of every sharer cluster
  other than ``hc`` and all ``REP_ACK``; then ``SNP_INV`` (naming no core)
  to every sharer's agent and all answers; then, if the line is dirty here or
  a snoop returned data, ``MEM_WR`` with the line. Then ``MEM_RD``. The
  ``MEM_DATA`` beats are written into the way and the home answers as for a
  hit on a line with no sharers: ``DATA_S`` (state shared, sharers ``{c}``,
  reuse count of ``c`` raised from 0 to 1, so a threshold of 1 sends a fill
  at once) or ``DATA_X`` (owned by ``c``). A victim's ``REP_INV``,
  ``SNP_INV`` and ``MEM_WR`` carry requester ``8'hff`` and transaction 0 in
  their body. The body of ``MEM_RD`` names the requesting core and its
  transaction number. ``REP_ACK`` echoes the body of its ``REP_INV``.

``PUTX`` from cluster ``c``
  Never refused. If the line is present and ``c`` owns it, in the directory
  or in the record of the busy entry, the data is written and the home
  answers ``PUT_ACK``. When the line is not busy it becomes shared-dirty with
  no sharers. When it is busy, the entry notes the write-back and goes on.
  A ``PUTX`` taken by a busy entry counts as dirty data returned, so the
  line ends dirty and a later eviction writes it to memory. The entry keeps
  the line's owner, sharers, replica bit and dirty state from its lookup, and
  takes a ``PUTX`` from that owner for as long as it holds the line. For a
  victim this lasts until its ``MEM_WR`` is sent, and the data goes into the
  way, which still holds the victim until ``MEM_DATA`` arrives. A ``PUTX``
  from a cluster that does not own the line is answered with ``PUT_ACK`` and
  its data dropped.

``PUTS`` from cluster ``c``
  Never refused, answered with ``PUT_ACK``. When the line is not busy: an
  owner's ``PUTS`` makes the line shared (shared-dirty if it was owned-dirty)
  with no sharers; a sharer's ``PUTS`` removes ``c`` from the sharers unless
  the replica bit is set, because the replica bank of ``c`` may still hold
  the line. When the line is busy, or absent, nothing else changes.

A lookup of a request or snoop checks the parity of the tags of the valid
ways of its set and of the directory entries of all eight ways. An entry's
final step checks the directory entries only. An error is reported in
``STATUS`` and counted, and the lookup carries on. A lookup counts one error
however many it finds, and is checked again on each replay. The pass that is
replayed behind a tag write checks no tag, and a lookup whose directory row
is forwarded from the write of a lookup just ahead of it checks no directory
entry.

The LRU ranks change on read hits, replica hits, ``DATA_X`` sent at once,
allocations and ``REP_FILL`` messages taken (also one that replaces a
replica's data), and on nothing else. The answers of table entries, memory
fills included, leave them.

Replica bank behaviour
----------------------

A bank that is not the line's home keeps replicas for its own cluster.

``GETS`` that hits a replica
  ``DATA_S`` from the replica, with the same timing as a read hit at a home.

``GETS`` that misses, ``GETX``, ``UPGR``
  Sent on to the home on ``req``, the body unchanged. It is sent at once when
  ``req`` egress has a credit, else kept in a table entry, which is freed
  when the request is sent. With no credit and the table full, the core gets
  ``RETRY``.

``REP_FILL``
  If the line is already a replica its data is replaced. Otherwise it goes
  into the invalid way of highest index, else over the replica of highest LRU
  rank, taking no way that a table entry holds or a queued data read or write
  still needs. If no way qualifies it is dropped, so a fill whose only
  replica candidate has a read waiting for ``rsp`` egress is dropped. No
  answer is sent. Taking free ways from the top keeps fills and home
  allocations, which take free ways from the bottom, in different data
  macros.

``REP_INV``
  The replica, if any, is removed, and ``REP_ACK`` goes to the sender.

A replica is clean and is dropped silently when its way is chosen as a
victim. ``REP_FILL`` and ``REP_INV`` from one home arrive in the order sent,
because the mesh keeps one network in order between one source and one
destination. An invalidation therefore never overtakes the fill it removes.

Outside agents
--------------

The bank relies on these rules of the cores and agents, which the testbench
follows.

- A cluster sends no request for a line while its ``PUTX`` or ``PUTS`` of
  that line awaits ``PUT_ACK``, and sends no ``PUTX`` or ``PUTS`` for a line
  while one of its cores has a request outstanding on it. Without the second
  rule a ``PUTS`` could remove a cluster from the sharers after the home had
  served another of its cores, and an agent could announce a ``PUTX`` that
  the home had already taken.
- A cluster sends ``PUTS`` only for its last copy. A clean copy may also be
  dropped silently.
- An agent answers ``SNP_SHR`` or ``SNP_INV`` with ``SNP_DATA`` when its
  cluster holds the line dirty, with ``SNP_ACK_WB`` when a ``PUTX`` of the
  line has been sent and not acknowledged, and with ``SNP_ACK`` otherwise.
- An agent holds a snoop while a core of its cluster other than the one the
  snoop names has a request outstanding on that line, until that request's
  data, grant or retry has arrived. Without this a snoop could overtake read
  data or a grant sent earlier on ``rsp`` and leave a stale copy or two
  owners. A snoop that names the requesting core itself is never held,
  because its answer is what the request waits for.
- A core keeps its shared copy while its ``UPGR`` is outstanding. If the
  ``UPGR`` gets ``RETRY`` and the copy was invalidated meanwhile, the core
  asks again with ``GETX``.
- A core that gets ``RETRY`` sends the request again later.

Order where requests meet
-------------------------

=====================================================  =====================================================
case                                                   outcome
=====================================================  =====================================================
two lookups of one set on consecutive cycles           the second sees the first's directory and tag
                                                       writes, unless the first is replayed
a miss writes a tag while another lookup of the set    the second is replayed inside the bank and then sees
is already past its tag read                           the new tag; neither write is lost. Lookups already
                                                       issued behind the replayed one may take effect
                                                       before it
a victim's ``MEM_WR`` and a later ``MEM_RD`` of the     memory sees them in the order sent, because ``req``
same line                                              keeps order between the home and its controller
a lookup of the other set of the same tag macro        served in order; the tag write owns the macro for
while a tag is written                                 one cycle and the lookup waits one cycle
a request to a line that the table holds               ``RETRY`` (``PUTX``, ``PUTS`` excepted)
``PUTX`` meets the snoop of its own cluster            taken; the entry completes once both the snoop
                                                       answer and the ``PUTX`` have arrived
a replica fill and a write to the same line            the fill is earlier on ``snp`` than the write's
                                                       ``REP_INV``, so the invalidation removes it
a replica read and a write to the same line            a read that the replica bank takes before the
                                                       ``REP_INV`` returns the old line; the agent holds
                                                       the write's ``SNP_INV`` until that data has
                                                       reached the core
a home miss picks a line with replicas                 replicas are invalidated before the agents
BIST request while the bank carries traffic            refused with ``RING_ERROR``
a lookup waits for ``rsp`` egress space                later lookups of either network that need none may
                                                       pass it, and the outcome is that of the order in
                                                       which they take effect
a ``CTRL`` write while lookups run                     the threshold changes between the write's request
                                                       frame and its response, and lookups in that span
                                                       may see either threshold
two requests on different networks at one cycle        order free; each is answered as if alone
=====================================================  =====================================================

Read-hit latency and throughput
-------------------------------

A ``GETS`` that hits with no contention, whose head flit is on
``mesh_req_in_flit`` with ``mesh_req_in_valid`` in cycle 0, puts the first
``DATA_S`` beat on ``mesh_rsp_out_flit`` in cycle 6 at the latest, and the
second beat in the next cycle. The same holds for a replica hit.

With ``INGRESS_DEPTH`` 3 and a router that returns credits within two
cycles, the bank sustains

- one lookup a cycle, for lookups that move no data and take no table entry
  (``PUTS`` at the home, ``GETS`` that miss a replica and are sent on, and
  ``REP_INV``);
- one line out every two cycles, for back-to-back read hits;
- one line in every two cycles, for ``PUTX`` on ``req`` and ``REP_FILL`` on
  ``snp`` arriving together, written in turn where they wait for the same
  data macros, so that neither network falls behind the other;
- memory fills at 0.35 to 0.42 lines a cycle, for a ``GETS`` miss offered
  every two cycles with consecutive misses taking ways 0, 1, 2 and 3 in turn,
  memory answering after 20 cycles and refused misses retried after 6 to 30
  cycles. The rate divides the answers whose first beat falls after that of
  request 40 of the stream and up to that of request 189 (counting from 0)
  by the cycles between those two beats.

Memory fills that fall on one or two ways come slower on average. With a miss
offered every two cycles, memory answering after 20 cycles and refused misses
retried after 1 to 4 cycles, the answers counted over 1,000 cycles give 0.31
to 0.37 lines a cycle for misses to random sets of an empty bank, and 0.32 to
0.38 in a full bank of clean lines whose victims need no clearing. Each range
spans 32 random draws of its workload. A miss that finds all 16 entries taken
gets ``RETRY``.

With a depth below 4 the other rates scale by depth / 4. The memory fill
rates were measured at depth 3 only, and no scaling is claimed for them.

Link stage
----------

``link_east_out_valid`` and ``link_east_out_flit`` are ``link_west_in_valid``
and ``link_west_in_flit`` one ``clk`` cycle later, every cycle, and the
westbound pair likewise. The link stage has no reset, so a core reset never
drops or delays link flits.

Configuration ring
------------------

The ring is a chain of slaves clocked by ``ring_clk``. A frame is 52 bits:

======  ======  =================================================
bits    field   meaning
======  ======  =================================================
51:50   kind    0 idle, 1 request, 2 response
49:43   bank    the addressed bank
42      write   1 write, 0 read
41:34   reg     register address
33:32   status  response only: 0 ``RING_OK``, 1 ``RING_NOT_READY``, 2 ``RING_ERROR``
31:0    data    write data, or read data in a response
======  ======  =================================================

The slave forwards every valid frame that is not a request to its own bank
unchanged, one ring cycle later. It takes a request whose bank equals
``cfg_bank_id``, forwards nothing for it, and sends a response frame (the
request's bank, write and register fields, with status and data) when the
access is done. A write's response echoes the written data. A frame to
forward has priority, and the response then waits a cycle. The ring master
has at most one request outstanding on the whole ring.

Ring-domain registers answer within two ring cycles. A core-domain register
is reached by a request and acknowledge handshake, and answers within 16
ring cycles. While the core is in reset, a core-domain register answers at
once with ``RING_NOT_READY`` and nothing changes. ``RING_STATUS`` bit 0 and
this answer follow ``rst_n`` through a two-flop synchronizer on
``ring_clk``, so for up to four ring cycles after either edge of ``rst_n``
an access may get the answer of the state before the edge.

============  ============  ====  ====================================================
address       name          kind  fields
============  ============  ====  ====================================================
0x00          ID            ring  RO: ``32'h4b4c0000 | cfg_bank_id``
0x01          HOLD          ring  RW bit 0, reset 0: withhold the first credits
0x02          RING_STATUS   ring  RO bit 0: the core is in reset
0x10          CTRL          core  RW bits 1:0 replication threshold, reset 3
0x11          STATUS        core  RO bit 0 ready (sweep done), 1 live (credits
                                  returned), 2 BIST running, 3 BIST done, 4 BIST
                                  failed, 5 tag parity error seen, 6 directory
                                  parity error seen
0x12          BIST_CMD      core  W bit 0 = 1 starts BIST; reads 0
0x13          BIST_RESULT   core  RO bit 0 done, 1 failed, 7:4 first failing macro,
                                  15:8 its row
0x20          ARRAY_ADDR    core  RW 3:0 macro, 11:4 row, 14:12 word
0x21          ARRAY_DATA    core  RW the addressed 32-bit word
0x30 to 0x36  counters      core  RO, 32 bits each, wrapping (below)
============  ============  ====  ====================================================

An unknown address, and a write to a read-only register, answer
``RING_ERROR`` and change nothing. Register bits without a field read 0, and
writes to them are dropped. Parity error bits and counters clear only with a
core reset.

=======  =============  ======================================================
address  counter        counts
=======  =============  ======================================================
0x30     lookups        ``req`` and ``snp`` lookups, once each however often
                        replayed (``rsp`` flits are not lookups)
0x31     read hits      home ``GETS`` answered at once with ``DATA_S``
0x32     misses         home misses that take a way
0x33     replica fills  ``REP_FILL`` messages sent
0x34     replica hits   ``GETS`` answered from a replica
0x35     retries        every ``RETRY`` sent, including those for requests
                        that could not be sent on
0x36     parity errors  lookups that find any parity error, once a pass
=======  =============  ======================================================

``HOLD`` acts only between a core reset and the first credit return: while
it is 1 the bank, once ready, keeps its credits and stays out of traffic.
Clearing it lets the bank return its credits. Setting it later has no effect.

Memory BIST and array access
----------------------------

A write of 1 to ``BIST_CMD`` is accepted (``RING_OK``) only while the bank is
ready (``STATUS`` bit 0, the directory sweep done), not live and running no
BIST. Otherwise it answers ``RING_ERROR``, because BIST would erase dirty
lines and sharer state. A write of 0 starts nothing and is answered as a
write of 1 would be. With ``HOLD`` set first, the bank waits once its sweep
is done, and BIST can be started then.

BIST runs a March C- test (up w0; up r0 w1; up r1 w0; down r0 w1; down r1
w0; down r0) on every row of all 14 macros together, the data words all
zeros or all ones. It records the first failing macro and row, the lowest
macro number when several fail in the same read, ends with the directory
sweep, and sets ``STATUS`` bit 3 (and bit 4 on a failure). The bank then
returns its credits unless ``HOLD`` is set.

The array registers reach any macro directly under the same condition
(ready, not live and no BIST running), and otherwise answer ``RING_ERROR``
to reads and writes. Macros 0 to 7 are the data ways (row ``{set, half}``),
8 and 9 the tag macros for set bit 6 equal to 0 and 1 (row set bits 5:0),
10 to 13 the directory register files for ways 0-1, 2-3, 4-5 and 6-7
(row = set). A row is read in 32-bit words, word ``k`` holding bits
``32k+31:32k``. Half 0 of a data row holds the beat with ``seq`` 1, and a
data row holds the beat's body bits unchanged, so word ``k`` is body bits
``32k+31:32k``. Tag rows hold way ``w`` in bits ``32w+31:32w``, tag in bits
30:0 and even parity of the tag in bit 31. Word 0 of a directory row is the
entry of the even way and word 1 that of the odd way (Directory).

A write of ``ARRAY_ADDR`` reads the addressed word, and a read of
``ARRAY_DATA`` returns it. A write of ``ARRAY_DATA`` writes that word into
the row, leaves the row's other words unchanged, and is returned by later
reads of ``ARRAY_DATA``. A directory row has words 0 and 1 only, so words 2
to 7 of a directory row read 0 and a write to them changes no macro, though
``ARRAY_DATA`` still returns the value written. Macro numbers 14 and 15 have
no macro behind them, so ``ARRAY_DATA`` reads 0 there, including after a
write, which changes nothing. After a core reset or a BIST
run, ``ARRAY_DATA`` reads 0 until ``ARRAY_ADDR`` or ``ARRAY_DATA`` is
written.

Resets
------

The two resets are asynchronous in assertion and released through
synchronizers, so each domain leaves reset on its own clock two cycles after
its pin rises. The mesh valid and credit outputs and ``ring_out_valid`` fall
as soon as their domain's reset pin falls, without waiting for a clock edge.

``rst_n`` alone
  The core domain is reset: tables, queues, directory pipeline, registers of
  the core domain (``CTRL`` back to 3), counters. While in reset the bank
  ignores flits on every ``mesh_V_in`` port, drives no ``mesh_V_out_valid``
  and no credits. The router's side of the port is reset by the same pin.
  After reset the bank writes every directory entry invalid (128 cycles),
  then returns ``INGRESS_DEPTH`` credits on each network unless ``HOLD`` is
  set, and its egress counters start at ``ROUTER_DEPTH``. The link stage
  and the ring domain keep running; core-domain register accesses meanwhile
  answer ``RING_NOT_READY``.

``ring_rst_n`` alone
  The ring slave is reset: ``HOLD`` is 0, ``ring_out_valid`` is 0 and frames
  arriving are dropped. A half-done access returns to idle on both sides of
  the crossing. The core keeps running with its configuration.

Both
  Each domain behaves as above.

Test modes
----------

``test_mode`` selects ``test_clk`` for every flip-flop and bypasses the
reset synchronizers, so both resets then act directly. With ``scan_en`` set
the sixteen chains shift: chain 15 holds the ring domain and chains 0 to 14
the core. Clock gates are enabled while ``scan_en`` is set.
